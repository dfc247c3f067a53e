// ============================================================================
// thp_loop_plain.sv  Plain form of the precoder recurrence
// ============================================================================

module thp_loop_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] p_term,
  input  logic [31:0] table_word,
  input  logic [9:0]  b1,
  output logic [7:0]  y_history,
  output logic [7:0]  y_tap2,
  output logic [7:0]  y_output
);

  logic signed [7:0]  y_previous;
  logic        [1:0]  region;
  logic signed [7:0]  correction;
  logic signed [13:0] feedback;
  logic        [13:0] v_next;
  logic        [7:0]  y_next;

  assign region     = y_previous[7:6];
  assign correction = table_word[8 * region +: 8];
  assign feedback   = $signed(b1) * y_previous;

  // v[n] = P[n] + b_1 y[n-1] + (c[n][r] << 2) modulo 2^14
  assign v_next = p_term + feedback + 14'(correction * 4);

  // y[n] = v[n][13:6]
  assign y_next = 8'(v_next >> 6);

  logic [7:0] y_loop_q;
  logic [7:0] y_history_q;
  logic [7:0] y_tap2_q;
  logic [7:0] y_output_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_loop_q    <= '0;
      y_history_q <= '0;
      y_tap2_q    <= '0;
      y_output_q  <= '0;
    end else begin
      y_loop_q    <= y_next;
      y_history_q <= y_next;
      y_tap2_q    <= y_next;
      y_output_q  <= y_next;
    end
  end

  assign y_previous = y_loop_q;
  assign y_history  = y_history_q;
  assign y_tap2     = y_tap2_q;
  assign y_output   = y_output_q;

endmodule
