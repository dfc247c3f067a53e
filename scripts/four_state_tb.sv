// ============================================================================
// four_state_tb.sv  No unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

// A derivative names its own top and scan width in a file read ahead of
// this one.
`ifndef FOUR_STATE_TOP
`define FOUR_STATE_TOP thp_top
`endif
`ifndef FOUR_STATE_CHAINS
`define FOUR_STATE_CHAINS 19
`endif

module four_state_tb;

  localparam real DSP_PERIOD = 1.0;
  localparam real CFG_PERIOD = 10.0;
  localparam int  LATENCY    = 10;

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
  logic [`FOUR_STATE_CHAINS-1:0] scan_in;
  wire  [`FOUR_STATE_CHAINS-1:0] scan_out;

  `FOUR_STATE_TOP dut (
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

  initial begin
    dsp_clk = 1'b0;
    forever #(DSP_PERIOD / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Control outputs are judged once the first reset has reached every
  // register of their domain, and dac_sample once the first symbols after
  // the release have come through.
  int  errors;
  int  dsp_checks;
  int  dac_checks;
  int  cfg_checks;
  bit  dsp_judged;
  bit  dac_judged;
  bit  cfg_judged;

  function automatic void unknown(string name, logic [63:0] value);
    if (errors < 10)
      $display("%0.3f ns: %s is %h", $realtime, name, value);
    errors++;
  endfunction

  always @(negedge dsp_clk) begin
    if (dsp_judged) begin
      dsp_checks++;
      if ($isunknown(bc_ready))
        unknown("bc_ready", 64'(bc_ready));
    end
    if (dac_judged) begin
      dac_checks++;
      if ($isunknown(dac_sample))
        unknown("dac_sample", dac_sample);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judged) begin
      cfg_checks++;
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", 64'(ring_out_valid));
      if ($isunknown(ring_out_data))
        unknown("ring_out_data", 64'(ring_out_data));
    end
  end

  // --------------------------------------------------------------------------
  // PCS symbols
  // --------------------------------------------------------------------------

  bit          pcs_running;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    return random_state;
  endfunction

  always @(negedge dsp_clk) begin
    if (pcs_running) begin
      logic [31:0] draw;
      draw         = next_random();
      pcs_symbol   = draw[15:0];
      pcs_training = (draw[31:28] == 4'h0) ? draw[19:16] : 4'h0;
    end
  end

  // --------------------------------------------------------------------------
  // Back channel and ring
  // --------------------------------------------------------------------------

  task automatic send(logic [31:0] message);
    @(negedge dsp_clk);
    while (bc_ready !== 1'b1)
      @(negedge dsp_clk);
    bc_valid = 1'b1;
    bc_data  = message;
    @(negedge dsp_clk);
    bc_valid = 1'b0;
    bc_data  = '0;
  endtask

  task automatic ring_frame(logic [7:0] b0, logic [7:0] b1, logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{b0, b1, data[15:8], data[7:0], 8'h00};
    foreach (bytes[index]) begin
      @(negedge cfg_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(negedge cfg_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h5A;
  endtask

  // Every word of the lane 0 table and every tap of the lane take about 1100
  // cycles from the release, so the swap names symbol 1300, well ahead.
  task automatic load_lane0();
    for (int address = 0; address < 256; address++) begin
      logic [31:0] word;
      word = next_random();
      send({4'h1, 2'd0, 8'(address), 2'b00, word[15:0]});
      send({4'h2, 2'd0, 8'(address), 2'b00, word[31:16]});
    end
    for (int tap = 1; tap <= 26; tap++)
      send({4'h3, 2'd0, 5'd0, 5'(tap), 6'd0, 10'(next_random())});
    for (int tap = 0; tap < 8; tap++)
      send({4'h4, 2'd0, 7'd0, 3'(tap), 8'd0, 8'(next_random())});
    send({4'hF, 28'h0ABCDEF});
    send({4'h5, 2'd0, 10'd0, 16'd1300});
  endtask

  task automatic ring_traffic(int frames);
    for (int frame = 0; frame < frames; frame++) begin
      case (frame % 3)
        0: ring_frame(8'h00, 8'h00, 16'h0000);
        1: ring_frame(8'h40, 8'h01, 16'(next_random()));
        2: ring_frame(8'h03, 8'h02, 16'h1234);
      endcase
      repeat (4) @(negedge cfg_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors       = 0;
    dsp_checks   = 0;
    dac_checks   = 0;
    cfg_checks   = 0;
    dsp_judged   = 0;
    dac_judged   = 0;
    cfg_judged   = 0;
    pcs_running  = 0;
    random_state = 32'h6C07_8965;

    // All unknown but the resets and the scan mode
    dsp_rst_n     = 1'b0;
    cfg_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    pcs_symbol    = 'x;
    pcs_training  = 'x;
    bc_valid      = 1'bx;
    bc_data       = 'x;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;

    #20.0;
    dsp_judged = 1;
    #30.0;
    cfg_judged = 1;
    #10.0;
    pcs_running   = 1;
    bc_valid      = 1'b0;
    bc_data       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    #40.0;

    // Both domains leave reset, under traffic
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fork
      begin
        repeat (LATENCY + 5) @(negedge dsp_clk);
        dac_judged = 1;
      end
      load_lane0();
      ring_traffic(12);
    join

    // dsp domain alone, at the minimum length
    repeat (20) @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    #40.0;
    dsp_rst_n = 1'b1;
    fork
      load_lane0();
      ring_traffic(6);
    join

    // cfg domain alone, at the minimum length
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #40.0;
    cfg_rst_n = 1'b1;
    ring_traffic(6);
    repeat (200) @(negedge dsp_clk);

    $display("%0d dsp, %0d dac_sample and %0d cfg samples, %0d unknown", dsp_checks, dac_checks, cfg_checks,
             errors);
    if (errors != 0 || dsp_checks == 0 || dac_checks == 0 || cfg_checks == 0) begin
      $error("four-state: a control output was unknown after reset, or went unchecked");
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
