// ============================================================================
// thp_counter_tb.sv  BAD_OPCODE counter carried past 0x7FFF
// ============================================================================

`timescale 1ns/1ps

module thp_counter_tb;

  localparam logic [7:0] AddressId        = 8'h00;
  localparam logic [7:0] AddressBadOpcode = 8'h04;
  localparam logic [7:0] AddressSwaps     = 8'h10;
  localparam logic [7:0] AddressRejected  = 8'h14;

  localparam logic [15:0] BlockId = 16'h7448;

  localparam logic [7:0] StatusDone = 8'h01;

  localparam int BelowCarry   = 32767;
  localparam int MessageTotal = 33000;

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
  logic [18:0] scan_in;
  wire  [18:0] scan_out;

  thp_top dut (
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
  // Run options and failures
  // ==========================================================================
  int          seed;
  real         dsp_period;
  logic [31:0] random_state;
  int          messages_sent;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // ==========================================================================
  // Back channel
  // ==========================================================================

  // Opcode 0x0 or 0x6 to 0xF, any lane and field bits
  function automatic logic [31:0] bad_message();
    logic [31:0] message;
    logic [3:0]  choice;
    message = next_random();
    choice  = 4'(next_random() % 11);
    message[31:28] = (choice == 4'd0) ? 4'h0 : 4'h5 + choice;
    return message;
  endfunction

  // bc_ready changes only after a rising edge, so its value at the falling
  // edge decides whether the word driven there is taken at the next one.
  // Idle cycles still carry a bad opcode, which must not be counted.
  task automatic send_bad_opcodes(int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge dsp_clk);
      bc_data  = bad_message();
      bc_valid = (next_random() % 8) != 0;
      if (bc_valid && bc_ready) begin
        taken++;
      end
    end
    @(negedge dsp_clk);
    bc_valid = 1'b0;
    messages_sent += taken;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    logic [7:0] frame [5];
    logic [7:0] answer [5];
    int         cycles;

    frame = '{8'h00, address, 8'h00, 8'h00, 8'h00};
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
        fail($sformatf("no answer on the ring to the read of %02h", address));
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (!ring_out_valid) begin
        fail($sformatf("answer to the read of %02h ended after %0d bytes", address, k));
      end
      answer[k] = ring_out_data;
      @(negedge cfg_clk);
    end
    if (ring_out_valid) begin
      fail($sformatf("answer to the read of %02h is longer than five bytes", address));
    end

    if (answer[0] != 8'h00 || answer[1] != address) begin
      fail($sformatf("answer to the read of %02h came back with B0 %02h and B1 %02h", address, answer[0],
                     answer[1]));
    end
    if (answer[4] != StatusDone) begin
      fail($sformatf("read of %02h gave status %02h", address, answer[4]));
    end
    value = {answer[2], answer[3]};
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring_read(address, value);
    $display("%s (%02h) reads %04h after %0d bad opcodes", name, address, value, messages_sent);
    if (value !== expected) begin
      fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
    end
  endtask

  // Counter strobes trail the capture by a few dsp_clk cycles
  task automatic settle();
    repeat (16) @(negedge dsp_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    dsp_clk       = 1'b0;
    cfg_clk       = 1'b0;
    dsp_rst_n     = 1'b0;
    cfg_rst_n     = 1'b0;
    pcs_symbol    = '0;
    pcs_training  = '0;
    bc_valid      = 1'b0;
    bc_data       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    messages_sent = 0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", dsp_period)) begin
      dsp_period = 1.0;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    $display("run seed %0d, dsp_clk %0.3f ns, cfg_clk 10.000 ns", seed, dsp_period);

    // Clocks and watchdog
    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
      begin
        #3.3;
        forever #5.0 cfg_clk = ~cfg_clk;
      end
      begin
        #(100000.0 * dsp_period);
        fail("watchdog: the run did not end within 100000 dsp_clk cycles");
      end
    join_none

    // Both resets held past their 40 ns minimum
    #60.3;
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    while (!bc_ready) begin
      @(negedge dsp_clk);
    end
    repeat (6) @(negedge cfg_clk);

    expect_register(AddressId, BlockId, "ID");
    expect_register(AddressBadOpcode, 16'h0000, "BAD_OPCODE");

    // Up to the carry into bit 15
    send_bad_opcodes(BelowCarry);
    settle();
    expect_register(AddressBadOpcode, 16'(messages_sent), "BAD_OPCODE");

    // Across it
    send_bad_opcodes(MessageTotal - BelowCarry);
    settle();
    expect_register(AddressBadOpcode, 16'(messages_sent), "BAD_OPCODE");

    // Unknown opcodes touch no lane counter
    for (int p = 0; p < 4; p++) begin
      expect_register(AddressSwaps + 8'(p), 16'h0000, $sformatf("SWAPS_%0d", p));
      expect_register(AddressRejected + 8'(p), 16'h0000, $sformatf("REJECTED_%0d", p));
    end

    $display("%0d bad opcodes sent", messages_sent);
    $display("BENCH PASS");
    $finish;
  end

endmodule
