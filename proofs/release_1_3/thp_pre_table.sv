// ============================================================================
// thp_pre_table.sv  Pattern table banks and correction word
// ============================================================================

module thp_pre_table (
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

  // --------------------------------------------------------------------------
  // Banks, addressed at stage 3
  // --------------------------------------------------------------------------

  logic [1:0]       loaded;
  logic [1:0][31:0] read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_address;
    logic       loaded_q;

    // A write is given the macro even if a read wants it, so it is never lost
    assign bank_write   = write && write_bank == 1'(bank);
    assign bank_enable  = bank_write || read_bank == 1'(bank);
    assign bank_address = bank_write ? write_address : {level, previous_level};

    thp_sram_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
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

  logic [31:0] table_word_q;

  // An unloaded bank, a training symbol and an empty slot get no correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_word_q <= '0;
    end else if (loaded[select_bank] && !bypass) begin
      table_word_q <= read_data[select_bank];
    end else begin
      table_word_q <= '0;
    end
  end

  assign table_word = table_word_q;

endmodule
