// ============================================================================
// thp_symbol_counter.sv  Shared 16-bit symbol index counter
// ============================================================================

module thp_symbol_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] count
);

  // Holds the index that the symbol captured at the next edge receives, so it
  // reads 0 up to the edge at which the domain leaves reset.
  logic [15:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 16'd1;
    end
  end

  assign count = count_q;

endmodule
