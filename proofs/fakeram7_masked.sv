// ============================================================================
// fakeram7_masked.sv  SRAM macro with write data masked, for proofs
// ============================================================================

// Stands in for the macro in both designs of a proof. Assumption: the macro
// ignores wd_in while we_in is low, so the write data is masked with we_in
// before it reaches the box, and only write data that a write takes is
// compared.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram7_256x32_box u_box (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in & {32{we_in}}),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

// Black box in both designs, compared at its pins
module fakeram7_256x32_box (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
