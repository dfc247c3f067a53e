// ============================================================================
// thp_pre_multiples.sv  Multiples of the leading feedback tap
// ============================================================================

module thp_pre_multiples (
  input  logic [9:0]  b1,
  output logic [11:0] b1_triple,
  output logic [7:0]  b1_negative
);

  // Only the low eight bits of the negative are kept, because the loop
  // uses it in the top digit alone, where it is shifted left by six.
  assign b1_triple   = {{2{b1[9]}}, b1} + {b1[9], b1, 1'b0};
  assign b1_negative = 8'd0 - b1[7:0];

endmodule
