// ============================================================================
// fakeram7_256x34_masked.sv  Parity SRAM as the masked 32-bit box
// ============================================================================

// Stands in for the derivative's macro in its precoder proof against the
// base. Bits 31 to 0 go through the same masked box as the base's macro
// (fakeram7_masked.sv), so the two designs are compared at its pins. The
// parity bits are read only by the check, whose outputs the proof leaves
// out, so they read as 0 here.

/* verilator lint_off UNUSEDSIGNAL */

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram7_256x32_box u_box (
    .rd_out  (rd_out[31:0]),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in[31:0] & {32{we_in}}),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  assign rd_out[33:32] = 2'b00;

endmodule
