// ============================================================================
// thp_par_fault_tb.sv  Table parity check against forced address faults
// ============================================================================

`timescale 1ns/1ps

module thp_par_fault_tb;

  localparam logic [7:0] AddressParCtrl   = 8'h18;
  localparam logic [7:0] AddressParStatus = 8'h1C;
  localparam logic [7:0] AddressParCount  = 8'h20;

  localparam logic [7:0] StatusDone = 8'h01;

  // Lane 0 sends symbol code 5 throughout, which maps to level index 6, so
  // every read of the lane is of table address 0x66.
  localparam logic [3:0] Symbol       = 4'd5;
  localparam logic [7:0] TableAddress = 8'h66;

  localparam int FaultCycles = 40;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        dsp_clk;
  logic        dsp_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [15:0] pcs_symbol;
  logic [3:0]  pcs_training;
  wire  [63:0] dac_sample;
  logic        bc_valid;
  logic [31:0] bc_data;
  wire         bc_ready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  thp_top_par dut (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .pcs_symbol     (pcs_symbol),
    .pcs_training   (pcs_training),
    .dac_sample     (dac_sample),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_ready       (bc_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures and random words
  // ==========================================================================
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string reason);
    $display("FAULT TEST FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // ==========================================================================
  // Back channel
  // ==========================================================================
  task automatic send(logic [31:0] message);
    @(negedge dsp_clk);
    while (!bc_ready) begin
      @(negedge dsp_clk);
    end
    bc_valid = 1'b1;
    bc_data  = message;
    @(negedge dsp_clk);
    bc_valid = 1'b0;
  endtask

  // All 256 words of lane 0's shadow bank, in two halves each
  task automatic load_table();
    logic [31:0] word;
    for (int address = 0; address < 256; address++) begin
      word = next_random();
      send({4'h1, 2'd0, 8'(address), 2'b00, word[15:0]});
      send({4'h2, 2'd0, 8'(address), 2'b00, word[31:16]});
    end
  endtask

  // The swap index lies 200 symbols ahead, inside the lead window
  task automatic swap_lane();
    logic [15:0] index;
    index = dut.symbol_count + 16'd200;
    send({4'h5, 2'd0, 10'd0, index});
    repeat (260) @(negedge dsp_clk);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  task automatic ring_access(logic write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    logic [7:0] frame [5];
    logic [7:0] answer [5];
    int         cycles;

    frame = '{write ? 8'h40 : 8'h00, address, data[15:8], data[7:0], 8'h00};
    for (int k = 0; k < 5; k++) begin
      @(negedge cfg_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[k];
    end
    @(negedge cfg_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    cycles = 0;
    while (!ring_out_valid) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > 20) begin
        fail($sformatf("no answer on the ring to the access of %02h", address));
      end
    end
    for (int k = 0; k < 5; k++) begin
      answer[k] = ring_out_data;
      @(negedge cfg_clk);
    end
    if (answer[4] != StatusDone) begin
      fail($sformatf("access of %02h gave status %02h", address, answer[4]));
    end
    value = {answer[2], answer[3]};
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic expect_status(string fault, logic [15:0] status, int count_low, int count_high);
    logic [15:0] value;
    ring_access(1'b0, AddressParStatus, 16'h0000, value);
    $display("%s: PAR_STATUS_0 %04h, expected %04h", fault, value, status);
    if (value !== status) begin
      fail($sformatf("%s: PAR_STATUS_0 reads %04h, expected %04h", fault, value, status));
    end
    ring_access(1'b0, AddressParCount, 16'h0000, value);
    $display("%s: PAR_COUNT_0 %0d, expected %0d to %0d", fault, value, count_low, count_high);
    if (value < 16'(count_low) || value > 16'(count_high)) begin
      fail($sformatf("%s: PAR_COUNT_0 reads %0d, expected %0d to %0d", fault, value, count_low, count_high));
    end
  endtask

  task automatic clear_status();
    ring_write(AddressParStatus, 16'h8000);
    expect_status("after the clear", 16'h0000, 0, 0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    dsp_clk       = 1'b0;
    cfg_clk       = 1'b0;
    dsp_rst_n     = 1'b0;
    cfg_rst_n     = 1'b0;
    pcs_symbol    = {4{Symbol}};
    pcs_training  = '0;
    bc_valid      = 1'b0;
    bc_data       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    random_state  = 32'h1234_5679;

    fork
      forever #0.5 dsp_clk = ~dsp_clk;
      begin
        #3.3;
        forever #5.0 cfg_clk = ~cfg_clk;
      end
      begin
        #200000.0;
        fail("watchdog: the run did not end within 200 us");
      end
    join_none

    #60.3;
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    while (!bc_ready) begin
      @(negedge dsp_clk);
    end
    repeat (6) @(negedge cfg_clk);

    // Bank 1 loaded and active, bank 0 loaded as the shadow
    load_table();
    swap_lane();
    load_table();
    if (dut.u_precoder0.u_table.check_address_q !== TableAddress) begin
      fail($sformatf("lane 0 reads address %02h, expected %02h", dut.u_precoder0.u_table.check_address_q,
                     TableAddress));
    end

    // No fault: no report
    ring_write(AddressParCtrl, 16'h0001);
    repeat (200) @(negedge dsp_clk);
    expect_status("no fault", 16'h0000, 0, 0);

    // Read address: bit 0 of bank 1's address register stuck at 1
    @(negedge dsp_clk);
    force dut.u_precoder0.u_table.g_bank[1].u_sram.address_q[0] = 1'b1;
    repeat (FaultCycles) @(negedge dsp_clk);
    release dut.u_precoder0.u_table.g_bank[1].u_sram.address_q[0];
    repeat (20) @(negedge dsp_clk);
    expect_status("read address fault", {1'b1, 6'd0, 1'b1, TableAddress}, FaultCycles - 2, FaultCycles + 2);
    clear_status();

    // Read bank select: bank 0 enabled and selected in place of bank 1
    @(negedge dsp_clk);
    force dut.u_precoder0.u_table.g_bank[0].bank_enable = 1'b1;
    force dut.u_precoder0.u_table.g_bank[1].bank_enable = 1'b0;
    force dut.u_precoder0.u_table.select_bank = 1'b0;
    repeat (FaultCycles) @(negedge dsp_clk);
    release dut.u_precoder0.u_table.g_bank[0].bank_enable;
    release dut.u_precoder0.u_table.g_bank[1].bank_enable;
    release dut.u_precoder0.u_table.select_bank;
    repeat (20) @(negedge dsp_clk);
    expect_status("read bank fault", {1'b1, 6'd0, 1'b1, TableAddress}, FaultCycles - 4, FaultCycles + 4);
    clear_status();

    // Write address: bit 0 of the precoder's write address copy stuck at 0
    // while bank 0 is reloaded, so that address 0x66 takes the word of 0x67
    force dut.u_precoder0.wr_addr_q[0] = 1'b0;
    load_table();
    release dut.u_precoder0.wr_addr_q[0];
    repeat (20) @(negedge dsp_clk);
    expect_status("write address fault before the swap", 16'h0000, 0, 0);
    swap_lane();
    ring_write(AddressParCtrl, 16'h0000);
    repeat (20) @(negedge dsp_clk);
    expect_status("write address fault", {1'b1, 6'd0, 1'b0, TableAddress}, 100, 1000);

    $display("FAULT TEST PASS");
    $finish;
  end

endmodule
