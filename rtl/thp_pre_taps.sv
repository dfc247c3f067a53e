// ============================================================================
// thp_pre_taps.sv  Feedback filter history and prepared term P[n]
// ============================================================================

module thp_pre_taps (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       level,
  input  logic             bypass,
  input  logic             valid,
  input  logic [26:3][9:0] filter_coefficients,
  input  logic [9:0]       tap2_coefficient,
  input  logic [7:0]       y_history,
  input  logic [7:0]       y_tap2,
  output logic [13:0]      p_term
);

  localparam int   Taps      = 26;
  localparam int   GroupTaps = 4;
  localparam int   Groups    = (Taps - 2) / GroupTaps;
  localparam logic RoundBias = 1'b0;

  function automatic logic [13:0] tap_product(
    input logic [9:0] coefficient,
    input logic [7:0] sample
  );
    logic signed [13:0] product;
    product = $signed(coefficient) * $signed(sample);
    return product;
  endfunction

  // --------------------------------------------------------------------------
  // History y[n-3] to y[n-26] of the symbol in stage 3
  // --------------------------------------------------------------------------

  logic [Taps:3][7:0] sample;
  logic [Taps:4][7:0] history_q;

  assign sample[3] = y_history;

  for (genvar k = 4; k <= Taps; k++) begin : g_history
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history_q[k] <= '0;
      end else begin
        history_q[k] <= sample[k-1];
      end
    end

    assign sample[k] = history_q[k];
  end

  // --------------------------------------------------------------------------
  // Taps 3 to 26 in six groups of four, stage 3 to stage 4
  // --------------------------------------------------------------------------

  logic [Groups-1:0][13:0] group_sum;
  logic [Groups-1:0][13:0] group_sum_q;

  for (genvar group = 0; group < Groups; group++) begin : g_group
    localparam int First = 3 + GroupTaps * group;

    always_comb begin
      group_sum[group] = '0;
      for (int k = First; k < First + GroupTaps; k++) begin
        group_sum[group] = group_sum[group] + tap_product(filter_coefficients[k], sample[k]);
      end
    end

    // Training symbols and empty slots take no tap terms
    always_ff @(posedge clk) begin
      if (!rst_n || bypass) begin
        group_sum_q[group] <= '0;
      end else begin
        group_sum_q[group] <= group_sum[group];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap 2 and P[n], stage 4 to stage 5
  // --------------------------------------------------------------------------

  logic        round_bias_q;
  logic [7:0]  x;
  logic [13:0] x_operand;
  logic [13:0] filter_operand;
  logic [13:0] tap2_operand;
  logic [13:0] p_term_q;

  // Rounding ECO point: the rounded revision loads 1, adding 2^(F-1) to P[n]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_bias_q <= 1'b0;
    end else begin
      round_bias_q <= RoundBias;
    end
  end

  // x = 16 i - 120, and zero in an empty slot
  assign x         = valid ? {~level[3], level[2:0], 4'b1000} : 8'd0;
  assign x_operand = {x, round_bias_q, 5'b00000};

  always_comb begin
    filter_operand = '0;
    for (int group = 0; group < Groups; group++) begin
      filter_operand = filter_operand + group_sum_q[group];
    end
  end

  assign tap2_operand = tap_product(tap2_coefficient, y_tap2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_term_q <= '0;
    end else begin
      p_term_q <= x_operand + filter_operand + tap2_operand;
    end
  end

  assign p_term = p_term_q;

endmodule
