// ============================================================================
// thp_pcs_input.sv  PCS port register, pipeline stage 1
// ============================================================================

module thp_pcs_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pcs_symbol,
  input  logic [3:0]  pcs_training,
  output logic [15:0] symbol,
  output logic [3:0]  training
);

  logic [15:0] symbol_q;
  logic [3:0]  training_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_q   <= '0;
      training_q <= '0;
    end else begin
      symbol_q   <= pcs_symbol;
      training_q <= pcs_training;
    end
  end

  assign symbol   = symbol_q;
  assign training = training_q;

endmodule
