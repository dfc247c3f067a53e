// ============================================================================
// precoder_units_masked.sv  Table and tap banks with masked write ports
// ============================================================================

// The precoder's write bus copy now loads only with wr_valid, so the
// address and data that reach the pattern table and the tap banks differ
// from release 1.3 on cycles without a write. Neither unit reads them then.
// For the precoder's proof each unit stands in both designs as a black box
// behind this mask; make power-proofs shows, by thp_pre_table_masked and
// thp_pre_coefficients_masked, that each unit equals itself with its write
// ports masked.

/* verilator lint_off UNUSEDSIGNAL */

module thp_pre_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  level,
  input  logic [3:0]  previous_level,
  input  logic        read_bank,
  input  logic        select_bank,
  input  logic        bypass,
  input  logic        write,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] table_word
);

  thp_pre_table_box u_box (
    .clk            (clk),
    .rst_n          (rst_n),
    .level          (level),
    .previous_level (previous_level),
    .read_bank      (read_bank),
    .select_bank    (select_bank),
    .bypass         (bypass),
    .write          (write),
    .write_bank     (write_bank),
    .write_address  (write_address & {8{write}}),
    .write_data     (write_data & {32{write}}),
    .table_word     (table_word)
  );

endmodule

module thp_pre_table_box (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  level,
  input  logic [3:0]  previous_level,
  input  logic        read_bank,
  input  logic        select_bank,
  input  logic        bypass,
  input  logic        write,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] table_word
);
endmodule

module thp_pre_coefficients (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [7:0]         tap,
  input  logic [9:0]         coefficient,
  input  logic               write_bank,
  input  logic [26:3]        filter_bank,
  input  logic               tap2_bank,
  input  logic               tap2_bypass,
  input  logic               loop_bank,
  input  logic               loop_bypass,
  output logic [26:3][9:0]   filter_coefficients,
  output logic [9:0]         tap2_coefficient,
  output logic [9:0]         b1,
  output logic [11:0]        b1_triple,
  output logic [7:0]         b1_negative
);

  thp_pre_coefficients_box u_box (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write               (write),
    .tap                 (tap & {8{write}}),
    .coefficient         (coefficient & {10{write}}),
    .write_bank          (write_bank),
    .filter_bank         (filter_bank),
    .tap2_bank           (tap2_bank),
    .tap2_bypass         (tap2_bypass),
    .loop_bank           (loop_bank),
    .loop_bypass         (loop_bypass),
    .filter_coefficients (filter_coefficients),
    .tap2_coefficient    (tap2_coefficient),
    .b1                  (b1),
    .b1_triple           (b1_triple),
    .b1_negative         (b1_negative)
  );

endmodule

module thp_pre_coefficients_box (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write,
  input  logic [7:0]         tap,
  input  logic [9:0]         coefficient,
  input  logic               write_bank,
  input  logic [26:3]        filter_bank,
  input  logic               tap2_bank,
  input  logic               tap2_bypass,
  input  logic               loop_bank,
  input  logic               loop_bypass,
  output logic [26:3][9:0]   filter_coefficients,
  output logic [9:0]         tap2_coefficient,
  output logic [9:0]         b1,
  output logic [11:0]        b1_triple,
  output logic [7:0]         b1_negative
);
endmodule
