// ============================================================================
// thp_pre_table_par.sv  Parity table banks, correction word and check
// ============================================================================

module thp_pre_table_par (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  level,
  input  logic [3:0]  previous_level,
  input  logic        read_bank,
  input  logic        select_bank,
  input  logic        bypass,
  input  logic        read_valid,
  input  logic        write,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [33:0] write_data,
  input  logic        check,
  input  logic        invert,
  output logic [31:0] table_word,
  output logic        error,
  output logic [8:0]  error_address
);

  // --------------------------------------------------------------------------
  // Banks, addressed at stage 3
  // --------------------------------------------------------------------------

  logic [1:0]       loaded;
  logic [1:0][33:0] read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_address;
    logic       loaded_q;

    // A write is given the macro even if a read wants it, so it is never lost
    assign bank_write   = write && write_bank == 1'(bank);
    assign bank_enable  = bank_write || read_bank == 1'(bank);
    assign bank_address = bank_write ? write_address : {level, previous_level};

    thp_sram_256x34 #(
      .MacroIndex (1'(bank))
    ) u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded_q <= 1'b0;
      end else if (bank_write) begin
        loaded_q <= 1'b1;
      end
    end

    assign loaded[bank] = loaded_q;
  end

  // --------------------------------------------------------------------------
  // Read data select at stage 4, word register at stage 5
  // --------------------------------------------------------------------------

  logic [33:0] selected;
  logic [31:0] table_word_q;

  assign selected = read_data[select_bank];

  // An unloaded bank, a training symbol and an empty slot get no correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_word_q <= '0;
    end else if (loaded[select_bank] && !bypass) begin
      table_word_q <= selected[31:0];
    end else begin
      table_word_q <= '0;
    end
  end

  assign table_word = table_word_q;

  // --------------------------------------------------------------------------
  // Expected address and bank
  // --------------------------------------------------------------------------

  // These copies are kept apart from the SRAM wrappers' address registers
  // and from the bank select, so that a fault in either is seen as a word
  // of the wrong address or bank.
  logic [7:0] read_address_q;
  logic       read_bank_q;
  logic [7:0] check_address_q;
  logic       check_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_q  <= '0;
      read_bank_q     <= 1'b0;
      check_address_q <= '0;
      check_bank_q    <= 1'b0;
    end else begin
      read_address_q  <= {level, previous_level};
      read_bank_q     <= read_bank;
      check_address_q <= read_address_q;
      check_bank_q    <= read_bank_q;
    end
  end

  // --------------------------------------------------------------------------
  // Parity check at stage 5
  // --------------------------------------------------------------------------

  logic expected;
  logic low_fail;
  logic high_fail;
  logic fail;

  assign expected  = ^check_address_q ^ check_bank_q ^ invert;
  assign low_fail  = ^selected[15:0] ^ selected[32] ^ expected;
  assign high_fail = ^selected[31:16] ^ selected[33] ^ expected;
  assign fail      = check && read_valid && loaded[check_bank_q] && (low_fail || high_fail);

  logic       error_q;
  logic [8:0] error_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_address_q <= '0;
    end else if (fail) begin
      error_address_q <= {check_bank_q, check_address_q};
    end
  end

  assign error         = error_q;
  assign error_address = error_address_q;

endmodule
