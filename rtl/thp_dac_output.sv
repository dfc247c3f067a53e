// ============================================================================
// thp_dac_output.sv  DAC port register, pipeline stage 11
// ============================================================================

module thp_dac_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sample,
  output logic [63:0] dac_sample
);

  logic [63:0] sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample;
    end
  end

  assign dac_sample = sample_q;

endmodule
