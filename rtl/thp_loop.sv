// ============================================================================
// thp_loop.sv  Modulo feedback loop of the precoder
// ============================================================================

module thp_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] p_term,
  input  logic [31:0] table_word,
  input  logic [9:0]  b1,
  input  logic [11:0] b1_triple,
  input  logic [7:0]  b1_negative,
  output logic [7:0]  y_history,
  output logic [7:0]  y_tap2,
  output logic [7:0]  y_output
);

  // --------------------------------------------------------------------------
  // Operands independent of y[n-1]
  // --------------------------------------------------------------------------

  logic [13:0] multiple_1;
  logic [13:0] multiple_2;
  logic [13:0] multiple_3;
  logic [7:0]  top_plus_1;
  logic [7:0]  top_minus_1;
  logic [7:0]  top_minus_2;

  assign multiple_1  = {{4{b1[9]}}, b1};
  assign multiple_2  = {{3{b1[9]}}, b1, 1'b0};
  assign multiple_3  = {{2{b1_triple[11]}}, b1_triple};
  assign top_plus_1  = b1[7:0];
  assign top_minus_1 = b1_negative;
  assign top_minus_2 = {b1_negative[6:0], 1'b0};

  // --------------------------------------------------------------------------
  // Selection by the digits of y[n-1]
  // --------------------------------------------------------------------------

  // b_1 y[n-1] is the sum of four radix-4 digits of y[n-1], each of which
  // selects a multiple of b_1 that was stored when b_1 was written.

  logic [7:0]  y_loop_q;
  logic [13:0] digit_0;
  logic [13:0] digit_1;
  logic [13:0] digit_2;
  logic [7:0]  digit_3;
  logic [7:0]  correction;

  function automatic logic [13:0] select_multiple(
    input logic [1:0]  digit,
    input logic [13:0] one,
    input logic [13:0] two,
    input logic [13:0] three
  );
    case (digit)
      2'd1:    return one;
      2'd2:    return two;
      2'd3:    return three;
      default: return 14'd0;
    endcase
  endfunction

  assign digit_0 = select_multiple(y_loop_q[1:0], multiple_1, multiple_2, multiple_3);
  assign digit_1 = select_multiple(y_loop_q[3:2], multiple_1, multiple_2, multiple_3);
  assign digit_2 = select_multiple(y_loop_q[5:4], multiple_1, multiple_2, multiple_3);

  // The top digit is signed (0, 1, -2, -1) and has the two bits of the region
  always_comb begin
    case (y_loop_q[7:6])
      2'd1:    digit_3 = top_plus_1;
      2'd2:    digit_3 = top_minus_2;
      2'd3:    digit_3 = top_minus_1;
      default: digit_3 = 8'd0;
    endcase
  end

  always_comb begin
    case (y_loop_q[7:6])
      2'd1:    correction = table_word[15:8];
      2'd2:    correction = table_word[23:16];
      2'd3:    correction = table_word[31:24];
      default: correction = table_word[7:0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Carry-save merge of six operands
  // --------------------------------------------------------------------------

  logic [13:0] operand [6];

  assign operand[0] = p_term;
  assign operand[1] = {{4{correction[7]}}, correction, 2'b00};
  assign operand[2] = digit_0;
  assign operand[3] = digit_1 << 2;
  assign operand[4] = digit_2 << 4;
  assign operand[5] = {digit_3, 6'b000000};

  function automatic logic [13:0] csa_sum(
    input logic [13:0] a,
    input logic [13:0] b,
    input logic [13:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [13:0] csa_carry(
    input logic [13:0] a,
    input logic [13:0] b,
    input logic [13:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [13:0] level1_sum_a;
  logic [13:0] level1_carry_a;
  logic [13:0] level1_sum_b;
  logic [13:0] level1_carry_b;
  logic [13:0] level2_sum;
  logic [13:0] level2_carry;
  logic [13:0] level3_sum;
  logic [13:0] level3_carry;

  assign level1_sum_a   = csa_sum(operand[0], operand[1], operand[2]);
  assign level1_carry_a = csa_carry(operand[0], operand[1], operand[2]);
  assign level1_sum_b   = csa_sum(operand[3], operand[4], operand[5]);
  assign level1_carry_b = csa_carry(operand[3], operand[4], operand[5]);

  assign level2_sum     = csa_sum(level1_sum_a, level1_carry_a, level1_sum_b);
  assign level2_carry   = csa_carry(level1_sum_a, level1_carry_a, level1_sum_b);

  assign level3_sum     = csa_sum(level2_sum, level2_carry, level1_carry_b);
  assign level3_carry   = csa_carry(level2_sum, level2_carry, level1_carry_b);

  // --------------------------------------------------------------------------
  // Carry-propagate add and wrap
  // --------------------------------------------------------------------------

  logic [13:0] v_next;
  logic [7:0]  y_next;

  assign v_next = level3_sum + level3_carry;
  assign y_next = 8'(v_next >> 6);

  // --------------------------------------------------------------------------
  // y[n] and its copies
  // --------------------------------------------------------------------------

  logic [7:0] y_history_q;
  logic [7:0] y_tap2_q;
  logic [7:0] y_output_q;

  // The copies keep the history, tap 2 and the output off the loop's own net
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

  assign y_history = y_history_q;
  assign y_tap2    = y_tap2_q;
  assign y_output  = y_output_q;

endmodule
