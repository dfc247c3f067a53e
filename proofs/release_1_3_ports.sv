// ============================================================================
// release_1_3_ports.sv  Release 1.3 modules with the scan_en port
// ============================================================================

// The equivalence checker refuses a candidate input that the golden lacks,
// so each release 1.3 module that had no clock gate takes scan_en here and
// leaves it unread.

/* verilator lint_off UNUSEDSIGNAL */

module thp_swap_control_release_1_3 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] symbol_count,
  input  logic        accept,
  input  logic [15:0] accept_index,
  output logic        pending,
  output logic        swap
);

  thp_swap_control u_release (.*);

endmodule

module thp_training_gen_release_1_3 #(
  parameter logic [10:0] SEED = 11'h7FF
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  output logic level_bit
);

  thp_training_gen #(.SEED (SEED)) u_release (.*);

endmodule

module thp_mapper_release_1_3 #(
  parameter logic [10:0] TRAINING_SEED = 11'h7FF
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] symbol,
  input  logic       training,
  input  logic       swap,
  output logic [3:0] level,
  output logic       level_training,
  output logic       level_swap
);

  thp_mapper #(.TRAINING_SEED (TRAINING_SEED)) u_release (.*);

endmodule

module thp_msg_handler_release_1_3 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  output logic        bc_ready,
  input  logic [15:0] symbol_count,
  input  logic [3:0]  swap_pending,
  output logic [3:0]  swap_accept,
  output logic [15:0] swap_index,
  output logic [3:0]  pre_wr_valid,
  output logic        pre_wr_table,
  output logic [7:0]  pre_wr_addr,
  output logic [31:0] pre_wr_data,
  output logic        eq_wr_valid,
  output logic [1:0]  eq_wr_lane,
  output logic        eq_wr_phase,
  output logic [1:0]  eq_wr_tap,
  output logic [7:0]  eq_wr_data,
  output logic [3:0]  count_swap,
  output logic [3:0]  count_reject,
  output logic        count_bad
);

  thp_msg_handler u_release (.*);

endmodule

module thp_reg_access_release_1_3 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [7:0]  request_address,
  input  logic        request_write,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [15:0] response_data,
  output logic        response_error,
  output logic        access,
  output logic [7:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  input  logic [15:0] read_data,
  input  logic        error
);

  thp_reg_access u_release (.*);

endmodule

module thp_sram_256x32_release_1_3 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  thp_sram_256x32 u_release (.*);

endmodule

module thp_pre_table_release_1_3 (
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

  thp_pre_table u_release (.*);

endmodule

/* verilator lint_on UNUSEDSIGNAL */
