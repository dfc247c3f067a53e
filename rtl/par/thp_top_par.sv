// ============================================================================
// thp_top_par.sv  Naranjilla-THP-P top level with table parity
// ============================================================================

module thp_top_par (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [15:0] pcs_symbol,
  input  logic [3:0]  pcs_training,
  output logic [63:0] dac_sample,

  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  output logic        bc_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  // Chains 0 to 3 of the top are stitched by the layout flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // The reset pins go to these two synchronizers and nowhere else. Every
  // register of a domain, the partitions included, is reset synchronously
  // from the second stage.
  logic dsp_reset_n;
  logic cfg_reset_n;

  thp_sync #(
    .WIDTH (1)
  ) u_dsp_reset_sync (
    .clk (dsp_clk),
    .d   (dsp_rst_n),
    .q   (dsp_reset_n)
  );

  thp_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Stage 1: PCS port register
  // --------------------------------------------------------------------------

  logic [15:0] port_symbol;
  logic [3:0]  port_training;

  thp_pcs_input u_pcs_input (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .pcs_symbol   (pcs_symbol),
    .pcs_training (pcs_training),
    .symbol       (port_symbol),
    .training     (port_training)
  );

  // --------------------------------------------------------------------------
  // Symbol counter
  // --------------------------------------------------------------------------

  logic [15:0] symbol_count;

  thp_symbol_counter u_symbol_counter (
    .clk   (dsp_clk),
    .rst_n (dsp_reset_n),
    .count (symbol_count)
  );

  // --------------------------------------------------------------------------
  // Swap control and stage 2 mappers
  // --------------------------------------------------------------------------

  logic [3:0]  swap_accept;
  logic [15:0] swap_index;
  logic [3:0]  swap_pending;
  logic [3:0]  swap_symbol;

  logic [3:0]  level [4];
  logic [3:0]  level_training;
  logic [3:0]  level_swap;

  for (genvar p = 0; p < 4; p++) begin : lane

    thp_swap_control u_swap_control (
      .clk          (dsp_clk),
      .rst_n        (dsp_reset_n),
      .scan_en      (scan_en),
      .symbol_count (symbol_count),
      .accept       (swap_accept[p]),
      .accept_index (swap_index),
      .pending      (swap_pending[p]),
      .swap         (swap_symbol[p])
    );

    thp_mapper #(
      .TRAINING_SEED (11'h7FF - 11'(p))
    ) u_mapper (
      .clk            (dsp_clk),
      .rst_n          (dsp_reset_n),
      .scan_en        (scan_en),
      .symbol         (port_symbol[4*p +: 4]),
      .training       (port_training[p]),
      .swap           (swap_symbol[p]),
      .level          (level[p]),
      .level_training (level_training[p]),
      .level_swap     (level_swap[p])
    );

  end

  // --------------------------------------------------------------------------
  // Back-channel message handler
  // --------------------------------------------------------------------------

  logic [3:0]  pre_wr_valid;
  logic        pre_wr_table;
  logic [7:0]  pre_wr_addr;
  logic [33:0] pre_wr_data;

  logic        eq_wr_valid;
  logic [1:0]  eq_wr_lane;
  logic        eq_wr_phase;
  logic [1:0]  eq_wr_tap;
  logic [7:0]  eq_wr_data;

  logic [3:0]  count_swap;
  logic [3:0]  count_reject;
  logic        count_bad;

  thp_msg_handler_par u_msg_handler (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_ready     (bc_ready),
    .symbol_count (symbol_count),
    .swap_pending (swap_pending),
    .swap_accept  (swap_accept),
    .swap_index   (swap_index),
    .pre_wr_valid (pre_wr_valid),
    .pre_wr_table (pre_wr_table),
    .pre_wr_addr  (pre_wr_addr),
    .pre_wr_data  (pre_wr_data),
    .eq_wr_valid  (eq_wr_valid),
    .eq_wr_lane   (eq_wr_lane),
    .eq_wr_phase  (eq_wr_phase),
    .eq_wr_tap    (eq_wr_tap),
    .eq_wr_data   (eq_wr_data),
    .count_swap   (count_swap),
    .count_reject (count_reject),
    .count_bad    (count_bad)
  );

  // --------------------------------------------------------------------------
  // Stages 3 to 6: precoders
  // --------------------------------------------------------------------------

  logic [31:0]     precoded;
  logic [3:0]      precoded_swap;
  logic [3:0]      par_check;
  logic [3:0]      par_invert;
  logic [3:0]      par_error;
  logic [3:0][8:0] par_address;

  thp_precoder_par u_precoder0 (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6:4]),
    .scan_out    (scan_out[6:4]),
    .in_level    (level[0]),
    .in_training (level_training[0]),
    .in_swap     (level_swap[0]),
    .wr_valid    (pre_wr_valid[0]),
    .wr_table    (pre_wr_table),
    .wr_addr     (pre_wr_addr),
    .wr_data     (pre_wr_data),
    .par_check   (par_check[0]),
    .par_invert  (par_invert[0]),
    .out_sample  (precoded[7:0]),
    .out_swap    (precoded_swap[0]),
    .par_error   (par_error[0]),
    .par_address (par_address[0])
  );

  thp_precoder_par u_precoder1 (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:7]),
    .scan_out    (scan_out[9:7]),
    .in_level    (level[1]),
    .in_training (level_training[1]),
    .in_swap     (level_swap[1]),
    .wr_valid    (pre_wr_valid[1]),
    .wr_table    (pre_wr_table),
    .wr_addr     (pre_wr_addr),
    .wr_data     (pre_wr_data),
    .par_check   (par_check[1]),
    .par_invert  (par_invert[1]),
    .out_sample  (precoded[15:8]),
    .out_swap    (precoded_swap[1]),
    .par_error   (par_error[1]),
    .par_address (par_address[1])
  );

  thp_precoder_par u_precoder2 (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12:10]),
    .scan_out    (scan_out[12:10]),
    .in_level    (level[2]),
    .in_training (level_training[2]),
    .in_swap     (level_swap[2]),
    .wr_valid    (pre_wr_valid[2]),
    .wr_table    (pre_wr_table),
    .wr_addr     (pre_wr_addr),
    .wr_data     (pre_wr_data),
    .par_check   (par_check[2]),
    .par_invert  (par_invert[2]),
    .out_sample  (precoded[23:16]),
    .out_swap    (precoded_swap[2]),
    .par_error   (par_error[2]),
    .par_address (par_address[2])
  );

  thp_precoder_par u_precoder3 (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:13]),
    .scan_out    (scan_out[15:13]),
    .in_level    (level[3]),
    .in_training (level_training[3]),
    .in_swap     (level_swap[3]),
    .wr_valid    (pre_wr_valid[3]),
    .wr_table    (pre_wr_table),
    .wr_addr     (pre_wr_addr),
    .wr_data     (pre_wr_data),
    .par_check   (par_check[3]),
    .par_invert  (par_invert[3]),
    .out_sample  (precoded[31:24]),
    .out_swap    (precoded_swap[3]),
    .par_error   (par_error[3]),
    .par_address (par_address[3])
  );

  // --------------------------------------------------------------------------
  // Stages 7 to 10: equalizer
  // --------------------------------------------------------------------------

  logic [63:0] emphasized;

  thp_equalizer u_equalizer (
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .in_sample  (precoded),
    .in_swap    (precoded_swap),
    .wr_valid   (eq_wr_valid),
    .wr_lane    (eq_wr_lane),
    .wr_phase   (eq_wr_phase),
    .wr_tap     (eq_wr_tap),
    .wr_data    (eq_wr_data),
    .out_sample (emphasized)
  );

  // --------------------------------------------------------------------------
  // Stage 11: DAC port register
  // --------------------------------------------------------------------------

  thp_dac_output u_dac_output (
    .clk        (dsp_clk),
    .rst_n      (dsp_reset_n),
    .sample     (emphasized),
    .dac_sample (dac_sample)
  );

  // --------------------------------------------------------------------------
  // Register file and access handshake
  // --------------------------------------------------------------------------

  logic        request;
  logic [7:0]  request_address;
  logic        request_write;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [15:0] response_data;
  logic        response_error;

  logic        access;
  logic [7:0]  access_address;
  logic        access_write;
  logic [15:0] access_write_data;
  logic [15:0] access_read_data;
  logic        access_error;

  thp_reg_access u_reg_access (
    .clk             (dsp_clk),
    .rst_n           (dsp_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .access          (access),
    .address         (access_address),
    .write           (access_write),
    .write_data      (access_write_data),
    .read_data       (access_read_data),
    .error           (access_error)
  );

  thp_regfile_par u_regfile (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .scan_en      (scan_en),
    .access       (access),
    .address      (access_address),
    .write        (access_write),
    .write_data   (access_write_data),
    .read_data    (access_read_data),
    .error        (access_error),
    .symbol_count (symbol_count),
    .swap_pending (swap_pending),
    .count_swap   (count_swap),
    .count_reject (count_reject),
    .count_bad    (count_bad),
    .par_error    (par_error),
    .par_address  (par_address),
    .par_check    (par_check),
    .par_invert   (par_invert)
  );

  // --------------------------------------------------------------------------
  // Ring node on cfg_clk
  // --------------------------------------------------------------------------

  thp_ring_node u_ring_node (
    .clk             (cfg_clk),
    .rst_n           (cfg_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .dsp_rst_n       (dsp_reset_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out[3:0] = '0;

endmodule
