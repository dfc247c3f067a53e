// ============================================================================
// thp_precoder_par.sv  Precoder partition with table parity
// ============================================================================

module thp_precoder_par (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,
  // Scan is stitched by the layout flow, so the chains have no RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out,
  input  logic [3:0]  in_level,
  input  logic        in_training,
  input  logic        in_swap,
  input  logic        wr_valid,
  input  logic        wr_table,
  input  logic [7:0]  wr_addr,
  input  logic [33:0] wr_data,
  input  logic        par_check,
  input  logic        par_invert,
  output logic [7:0]  out_sample,
  output logic        out_swap,
  output logic        par_error,
  output logic [8:0]  par_address
);

  assign scan_out = 3'b000;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic        rst_n_q;
  logic        wr_valid_q;
  logic        wr_table_q;
  logic [7:0]  wr_addr_q;
  logic [33:0] wr_data_q;
  logic        par_check_q;
  logic        par_invert_q;

  always_ff @(posedge dsp_clk) begin
    rst_n_q <= dsp_rst_n;
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n_q) begin
      wr_valid_q   <= 1'b0;
      par_check_q  <= 1'b0;
      par_invert_q <= 1'b0;
    end else begin
      wr_valid_q   <= wr_valid;
      par_check_q  <= par_check;
      par_invert_q <= par_invert;
    end
  end

  // The bus carries every lane's writes, and this lane reads its copy only
  // when wr_valid_q is set, so the copy loads only with wr_valid.
  logic wr_bus_clk;

  thp_clock_gate u_wr_bus_gate (
    .clk         (dsp_clk),
    .enable      (wr_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (wr_bus_clk)
  );

  always_ff @(posedge wr_bus_clk) begin
    if (!rst_n_q) begin
      wr_table_q <= 1'b0;
      wr_addr_q  <= '0;
      wr_data_q  <= '0;
    end else begin
      wr_table_q <= wr_table;
      wr_addr_q  <= wr_addr;
      wr_data_q  <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol pipeline, stages 3 to 6
  // --------------------------------------------------------------------------

  logic       started_q;
  logic [3:0] stage3_level_q;
  logic       stage3_training_q;
  logic       stage3_swap_q;
  logic       stage3_bank_q;
  logic       stage3_valid_q;
  logic       stage3_bypass;
  logic [3:0] stage4_level_q;
  logic       stage4_training_q;
  logic       stage4_swap_q;
  logic       stage4_bank_q;
  logic       stage4_valid_q;
  logic       stage4_bypass;
  logic       stage5_swap_q;
  logic       stage6_swap_q;
  logic       input_bank;

  // Each filter tap has its own copy of the stage-3 bank flag, so that no
  // register drives all 240 coefficient selects.
  logic [26:3] stage3_tap_bank_q;

  // The symbol that carries the swap flag is the first on the other bank
  assign input_bank = stage3_bank_q ^ in_swap;

  // Training symbols and empty slots are sent as x[n] with no feedback terms
  assign stage3_bypass = stage3_training_q || !stage3_valid_q;
  assign stage4_bypass = stage4_training_q || !stage4_valid_q;

  // The first capture after reset takes the top's cleared stage 2, which is
  // no symbol. It and the cleared stages behind it are marked empty, so that
  // they send y = 0 and leave the history at zero.
  always_ff @(posedge dsp_clk) begin
    if (!rst_n_q) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n_q) begin
      stage3_level_q       <= '0;
      stage3_training_q    <= 1'b0;
      stage3_swap_q        <= 1'b0;
      stage3_bank_q        <= 1'b0;
      stage3_tap_bank_q    <= '0;
      stage3_valid_q       <= 1'b0;
      stage4_level_q       <= '0;
      stage4_training_q    <= 1'b0;
      stage4_swap_q        <= 1'b0;
      stage4_bank_q        <= 1'b0;
      stage4_valid_q       <= 1'b0;
      stage5_swap_q        <= 1'b0;
      stage6_swap_q        <= 1'b0;
    end else begin
      stage3_level_q       <= in_level;
      stage3_training_q    <= in_training;
      stage3_swap_q        <= in_swap;
      stage3_bank_q        <= input_bank;
      stage3_tap_bank_q    <= {24{input_bank}};
      stage3_valid_q       <= started_q;
      stage4_level_q       <= stage3_level_q;
      stage4_training_q    <= stage3_training_q;
      stage4_swap_q        <= stage3_swap_q;
      stage4_bank_q        <= stage3_bank_q;
      stage4_valid_q       <= stage3_valid_q;
      stage5_swap_q        <= stage4_swap_q;
      stage6_swap_q        <= stage5_swap_q;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow writes
  // --------------------------------------------------------------------------

  logic table_write;
  logic coefficient_write;
  logic shadow_bank;

  // No write arrives while a swap flag is in the partition, so the shadow is
  // the bank that the newest symbol does not use.
  assign table_write       = wr_valid_q && wr_table_q;
  assign coefficient_write = wr_valid_q && !wr_table_q;
  assign shadow_bank       = !stage3_bank_q;

  // --------------------------------------------------------------------------
  // Pattern table
  // --------------------------------------------------------------------------

  logic [31:0] table_word;
  logic [3:0]  previous_level;

  assign previous_level = stage3_valid_q ? stage3_level_q : 4'd0;

  // The SRAM address and chip enable registers belong to stage 3, so in_level
  // and in_swap reach them from the ports through the bank steering gates.
  thp_pre_table_par u_table (
    .clk            (dsp_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .level          (in_level),
    .previous_level (previous_level),
    .read_bank      (input_bank),
    .select_bank    (stage4_bank_q),
    .bypass         (stage4_bypass),
    .read_valid     (stage4_valid_q),
    .write          (table_write),
    .write_bank     (shadow_bank),
    .write_address  (wr_addr_q),
    .write_data     (wr_data_q),
    .check          (par_check_q),
    .invert         (par_invert_q),
    .table_word     (table_word),
    .error          (par_error),
    .error_address  (par_address)
  );

  // --------------------------------------------------------------------------
  // Feedback taps
  // --------------------------------------------------------------------------

  logic [26:3][9:0] filter_coefficients;
  logic [9:0]       tap2_coefficient;
  logic [9:0]       b1;
  logic [11:0]      b1_triple;
  logic [7:0]       b1_negative;

  thp_pre_coefficients u_coefficients (
    .clk          (dsp_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .write        (coefficient_write),
    .tap          (wr_addr_q),
    .coefficient  (wr_data_q[9:0]),
    .write_bank   (shadow_bank),
    .filter_bank  (stage3_tap_bank_q),
    .tap2_bank    (stage3_bank_q),
    .tap2_bypass  (stage3_bypass),
    .loop_bank    (stage4_bank_q),
    .loop_bypass  (stage4_bypass),
    .filter_coefficients (filter_coefficients),
    .tap2_coefficient    (tap2_coefficient),
    .b1           (b1),
    .b1_triple    (b1_triple),
    .b1_negative  (b1_negative)
  );

  // --------------------------------------------------------------------------
  // Filter and loop
  // --------------------------------------------------------------------------

  logic [13:0] p_term;
  logic [7:0]  y_history;
  logic [7:0]  y_tap2;
  logic [7:0]  y_output;

  thp_pre_taps u_taps (
    .clk          (dsp_clk),
    .rst_n        (rst_n_q),
    .level        (stage4_level_q),
    .bypass       (stage3_bypass),
    .valid        (stage4_valid_q),
    .filter_coefficients (filter_coefficients),
    .tap2_coefficient    (tap2_coefficient),
    .y_history    (y_history),
    .y_tap2       (y_tap2),
    .p_term       (p_term)
  );

  thp_loop u_loop (
    .clk         (dsp_clk),
    .rst_n       (rst_n_q),
    .p_term      (p_term),
    .table_word  (table_word),
    .b1          (b1),
    .b1_triple   (b1_triple),
    .b1_negative (b1_negative),
    .y_history   (y_history),
    .y_tap2      (y_tap2),
    .y_output    (y_output)
  );

  assign out_sample = y_output;
  assign out_swap   = stage6_swap_q;

endmodule
