// ============================================================================
// thp_loop_candidate.sv  Loop RTL with its b_1 multiples, for the proof
// ============================================================================

module thp_loop_candidate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] p_term,
  input  logic [31:0] table_word,
  input  logic [9:0]  b1,
  output logic [7:0]  y_history,
  output logic [7:0]  y_tap2,
  output logic [7:0]  y_output
);

  logic [11:0] b1_triple;
  logic [7:0]  b1_negative;

  // The coefficient bank stores these multiples beside b_1 at every write
  thp_pre_multiples u_multiples (
    .b1          (b1),
    .b1_triple   (b1_triple),
    .b1_negative (b1_negative)
  );

  thp_loop u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .p_term      (p_term),
    .table_word  (table_word),
    .b1          (b1),
    .b1_triple   (b1_triple),
    .b1_negative (b1_negative),
    .y_history   (y_history),
    .y_tap2      (y_tap2),
    .y_output    (y_output)
  );

endmodule
