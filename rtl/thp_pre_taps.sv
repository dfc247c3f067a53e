// ============================================================================
// thp_pre_taps.sv  Feedback filter history and prepared term P[n]
// ============================================================================

module thp_pre_taps (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       level,
  input  logic             bypass,
  input  logic             valid,
  input  logic [20:3][9:0] filter_coefficients,
  input  logic [9:0]       tap2_coefficient,
  input  logic [7:0]       y_history,
  input  logic [7:0]       y_tap2,
  output logic [13:0]      p_term
);

  localparam int   Taps      = 20;
  localparam int   SplitTap  = 11;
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
  // History y[n-3] to y[n-20] of the symbol in stage 3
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
  // Taps 3 to 20, stage 3 to stage 4
  // --------------------------------------------------------------------------

  logic [13:0] sum_low;
  logic [13:0] sum_high;
  logic [13:0] sum_low_q;
  logic [13:0] sum_high_q;

  always_comb begin
    sum_low  = '0;
    sum_high = '0;
    for (int k = 3; k <= Taps; k++) begin
      if (k <= SplitTap) begin
        sum_low = sum_low + tap_product(filter_coefficients[k], sample[k]);
      end else begin
        sum_high = sum_high + tap_product(filter_coefficients[k], sample[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_low_q  <= '0;
      sum_high_q <= '0;
    end else begin
      sum_low_q  <= sum_low;
      sum_high_q <= sum_high;
    end
  end

  // --------------------------------------------------------------------------
  // Tap 2 and P[n], stage 4 to stage 5
  // --------------------------------------------------------------------------

  logic        round_bias_q;
  logic [7:0]  x;
  logic [13:0] x_operand;
  logic [13:0] low_operand;
  logic [13:0] high_operand;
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

  // Training symbols and empty slots take no tap terms
  assign low_operand  = bypass ? 14'd0 : sum_low_q;
  assign high_operand = bypass ? 14'd0 : sum_high_q;
  assign tap2_operand = tap_product(bypass ? 10'd0 : tap2_coefficient, y_tap2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_term_q <= '0;
    end else begin
      p_term_q <= x_operand + low_operand + high_operand + tap2_operand;
    end
  end

  assign p_term = p_term_q;

endmodule
