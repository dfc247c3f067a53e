// ============================================================================
// thp_training_gen.sv  Per-port PRBS11 training level generator
// ============================================================================

module thp_training_gen #(
  parameter logic [10:0] SEED = 11'h7FF
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  output logic level_bit
);

  // x^11 + x^9 + 1, shifted towards bit 10
  logic [10:0] state_q;

  // Clocked only by training symbols, 0.3% of a normal stream
  logic state_clk;

  thp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state_q <= SEED;
    end else begin
      state_q <= {state_q[9:0], state_q[10] ^ state_q[8]};
    end
  end

  assign level_bit = state_q[10];

endmodule
