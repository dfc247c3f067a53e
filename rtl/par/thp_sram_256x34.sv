// ============================================================================
// thp_sram_256x34.sv  Registered-input wrapper of one parity table SRAM
// ============================================================================

module thp_sram_256x34 #(
  parameter logic MacroIndex = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [33:0] write_data_q;

  // Macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
    end else begin
      enable_q  <= enable;
      write_q   <= write;
      address_q <= address;
    end
  end

  // The macro reads wd_in only with we_in, so the data loads only for a
  // write. The macro index goes into both parity bits here, so that a word
  // read back from the other bank fails its check.
  logic data_clk;

  thp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= {write_data[33:32] ^ {2{MacroIndex}}, write_data[31:0]};
    end
  end

  fakeram7_256x34 u_ram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
