`timescale 1ns/1ps
// ============================================================================
// thp_par_tb.sv
// Self-checking top-level testbench of thp_top_par
// ============================================================================

module thp_par_tb;

  import thp_par_ref_pkg::*;

  localparam int LATENCY    = 10;
  localparam int RING_DELAY = 8;

  // A table read is checked at stage 5 and recorded at the next edge
  localparam int RECORD_DELAY = 5;
  localparam int EXP_SIZE   = 8192;
  localparam int CASE_ROWS  = 131072;

  // Mean quantization error of uniform fractions in LSB, -63/128 when
  // truncating and +1/128 when rounding half up, judged on one case
  localparam string ERROR_CASE        = "quantization";
  localparam real   ERROR_MEAN        = (ROUND_BIAS != 0) ? 1.0 / 128.0 : -63.0 / 128.0;
  localparam real   ERROR_TOLERANCE   = 0.02;
  localparam int    ERROR_MIN_SAMPLES = 32000;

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
  // Run options, random numbers and failures
  // ==========================================================================
  string           test_name;
  int              seed;
  real             dsp_period;
  real             cfg_period;
  real             cfg_phase;
  longint unsigned rng;
  int              errors;
  bit              run_over;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Printed whatever the count, for the figures the run reports
  function automatic void fail_loud(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  thp_model model;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  event dsp_tick;
  event cfg_tick;

  longint dsp_edge;
  longint cfg_edge;
  real    cfg_edge_time [256];

  always @(posedge dsp_clk)
    dsp_edge = dsp_edge + 1;

  always @(posedge cfg_clk) begin
    cfg_edge = cfg_edge + 1;
    cfg_edge_time[cfg_edge % 256] = $realtime;
  end

  function automatic longint dsp_edge_at(real t);
    return longint'($floor(t / dsp_period + 0.5));
  endfunction

  // ==========================================================================
  // dsp side state
  // ==========================================================================
  // Reset tracking
  bit     dsp_judging;
  bit     dsp_in_reset;
  bit     dsp_live;
  bit     dsp_release_req;
  longint dsp_fall_edge;
  longint dsp_e3;
  real    dsp_fall_time;
  int     dsp_resets;
  real    reset_fall    [16];
  real    reset_release [16];
  real    reset_e3      [16];

  // Symbol source
  localparam int SYM_RANDOM = 0;
  localparam int SYM_CASE   = 1;
  localparam int SYM_QUIET  = 2;
  int          symbol_mode;
  int          training_permille;
  int          max_train_run;
  int          max_data_run;
  bit          train_now  [4];
  int          train_left [4];
  int          forced_level [int];
  int          held_level   [4];
  bit          held_training [4];

  // Message source
  localparam int DIR_RAW  = 0;
  localparam int DIR_LEAD = 1;
  localparam int DIR_GAP  = 2;
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] m;
    logic [15:0] lead;
    logic [15:0] tag;
  } directed_t;
  directed_t   directed_q [$];
  bit          held_valid;
  directed_t   held;
  int          gap_left;
  logic [15:0] captured_index [65536];
  bit          captured_flag  [65536];
  bit          auto_enable;
  int          auto_permille;
  int          noise_permille;
  int          min_lead;
  int          max_lead;
  int          plan_style;
  bit          flood_bad_opcode;
  longint      flood_sent;

  typedef struct packed {
    bit          swap;
    logic [15:0] lead;
    logic [31:0] m;
  } plan_item_t;
  plan_item_t  plan_q [4][$];

  // Case replay
  logic [55:0] case_stim   [CASE_ROWS];
  logic [63:0] case_expect [CASE_ROWS];
  int          case_rows;

  // Scoreboard
  logic [63:0] exp_sample [EXP_SIZE];
  logic [3:0]  exp_known  [EXP_SIZE];
  longint      exp_edge   [EXP_SIZE];
  reg_view_t   snap       [EXP_SIZE];
  longint      snap_edge  [EXP_SIZE];
  longint      samples_checked;
  longint      throughput_matches;
  longint      throughput_cycles;
  bit          throughput_enable;
  bit          poison_is_error;
  int          case_mismatch_reference;

  // Latency measured at the pins
  logic [63:0] lat_obs   [512];
  logic [63:0] lat_exp   [256];
  logic [3:0]  lat_known [256];
  bit          lat_done;
  bit          latency_printed;

  // Quantization error at the pins
  logic [3:0][13:0] exp_unquantized [EXP_SIZE];
  logic [3:0]       exp_plain       [EXP_SIZE];
  longint           error_sum;
  longint           error_samples;

  // Table reads by capture edge, for the parity records
  longint          read_edge    [EXP_SIZE];
  int              read_epoch   [EXP_SIZE];
  logic [3:0]      read_loaded  [EXP_SIZE];
  logic [3:0]      read_known   [EXP_SIZE];
  logic [3:0][8:0] read_address [EXP_SIZE];

  // ==========================================================================
  // cfg side state
  // ==========================================================================
  bit     cfg_judging;
  bit     cfg_in_reset;
  bit     cfg_release_req;
  longint cfg_fall_edge;
  longint cfg_c3;
  real    cfg_c3_time;

  // Ring master
  typedef struct packed {
    bit          valid;
    logic [7:0]  data;
    logic [15:0] tag;
  } slot_t;
  slot_t       ring_q [$];
  bit          ring_auto;
  bit          ring_into_reset;
  int          ring_auto_kind;
  int          ring_tag_next;
  bit          tag_done   [65536];
  int          tag_status [65536];
  logic [15:0] tag_data   [65536];
  real         tag_b0_time [65536];
  bit          tag_b0_seen [65536];

  // Expected ring output, by cfg edge
  longint      rx_edge  [64];
  bit          rx_valid [64];
  logic [7:0]  rx_data  [64];
  int          rx_frame [64];
  int          rx_slot  [64];

  // Input runs and frames
  int          run_length;
  logic [7:0]  run_bytes [5];
  logic [15:0] run_tag;
  int          frame_next;
  longint      fr_t0        [64];
  logic [7:0]  fr_sent      [64][5];
  logic [7:0]  fr_seen      [64][5];
  bit          fr_addressed [64];
  bit          fr_open      [64];
  logic [15:0] fr_tag       [64];
  real         last_addressed_time;
  int          frames_judged;
  int          status_seen [8];

  // Totals over every reset, for the summary
  int          total_swaps;
  int          total_rejected;
  int          total_bad_opcode;

  // ==========================================================================
  // dsp reset control
  // ==========================================================================
  task automatic dsp_reset_assert();
    dsp_rst_n     = 1'b0;
    dsp_fall_time = $realtime;
  endtask

  task automatic dsp_reset_release();
    dsp_release_req = 1;
    while (dsp_release_req)
      @(dsp_tick);
  endtask

  // Low for low_ns, released at the first falling dsp_clk edge after that
  task automatic dsp_reset_pulse(real low_ns);
    dsp_reset_assert();
    #(low_ns - 0.001);
    dsp_reset_release();
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n = 1'b0;
  endtask

  // Returns when a byte pushed next is captured at the first edge at which
  // the node is out of reset
  task automatic cfg_reset_release();
    cfg_release_req = 1;
    while (cfg_release_req)
      @(cfg_tick);
    @(cfg_tick);
  endtask

  task automatic cfg_reset_pulse(real low_ns);
    cfg_reset_assert();
    #(low_ns - 0.001);
    cfg_reset_release();
  endtask

  task automatic both_resets_pulse(real low_ns);
    fork
      dsp_reset_pulse(low_ns);
      cfg_reset_pulse(low_ns);
    join
  endtask

  task automatic dsp_wait(int n);
    repeat (n) @(dsp_tick);
  endtask

  task automatic cfg_wait(int n);
    repeat (n) @(cfg_tick);
  endtask

  task automatic wait_dsp_live();
    while (!(dsp_live && dsp_edge >= dsp_e3 + 1))
      @(dsp_tick);
  endtask

  // ==========================================================================
  // dsp side: reset seen at the pin
  // ==========================================================================
  function automatic void dsp_reset_seen(longint edge_now);
    int r;
    if (dsp_live && !lat_done && edge_now - dsp_e3 >= 60)
      measure_latency(edge_now - dsp_e3 - 40);
    dsp_in_reset  = 1;
    dsp_live      = 0;
    dsp_judging   = 1;
    dsp_fall_edge = edge_now - 1;
    add_totals();
    model.reset();
    model.prior_until = edge_now + 6;
    for (int p = 0; p < 4; p++)
      plan_q[p].delete();
    r = dsp_resets % 16;
    reset_fall[r]    = dsp_fall_time;
    reset_release[r] = 1.0e18;
    reset_e3[r]      = 1.0e18;
    dsp_resets++;
  endfunction

  function automatic void add_totals();
    for (int p = 0; p < 4; p++) begin
      total_swaps    += int'(model.swaps[p]);
      total_rejected += int'(model.rejected[p]);
    end
    total_bad_opcode += int'(model.bad_opcode);
  endfunction

  // ==========================================================================
  // dsp side: outputs launched at edge_now
  // ==========================================================================
  // Outputs are judged from the fifth edge after the pin falls, which covers
  // the two-stage synchronizer and the registers that it resets.
  function automatic void dsp_check(longint edge_now);
    int          slot;
    logic [15:0] seen;
    logic [15:0] want;
    int          matched;
    if (!dsp_judging || edge_now < dsp_fall_edge + 5)
      return;

    if (dsp_in_reset || edge_now < dsp_e3) begin
      if (bc_ready !== 1'b0)
        fail($sformatf("bc_ready is %b at edge %0d, the dsp domain is in reset", bc_ready, edge_now));
    end else if (bc_ready !== 1'b1) begin
      fail($sformatf("bc_ready is %b at edge %0d (symbol %0d), expected 1", bc_ready, edge_now, edge_now - dsp_e3));
    end

    if (!dsp_in_reset && edge_now >= dsp_e3 && edge_now < dsp_e3 + 512)
      lat_obs[edge_now - dsp_e3] = dac_sample;
    if (!dsp_in_reset && !lat_done && edge_now == dsp_e3 + 300)
      measure_latency(256);

    if (dsp_in_reset || edge_now < dsp_e3 + LATENCY) begin
      if (dac_sample !== 64'h0)
        fail($sformatf("dac_sample is %h at edge %0d before the first samples after reset", dac_sample, edge_now));
      return;
    end

    slot = int'(edge_now % EXP_SIZE);
    if (exp_edge[slot] != edge_now) begin
      fail($sformatf("no expectation for edge %0d", edge_now));
      return;
    end
    matched = 0;
    for (int p = 0; p < 4; p++) begin
      if (!exp_known[slot][p])
        continue;
      seen = dac_sample[16*p +: 16];
      want = exp_sample[slot][16*p +: 16];
      samples_checked++;
      if (seen !== want)
        fail($sformatf("dac_sample port %0d symbol %0d (edge %0d): expected %h, seen %h",
                       p, edge_now - LATENCY - dsp_e3, edge_now, want, seen));
      else
        matched++;
      if (exp_plain[slot][p])
        for (int h = 0; h < 2; h++)
          add_error(seen[8*h +: 8], exp_unquantized[slot][p]);
    end
    if (throughput_enable && exp_known[slot] == 4'hF) begin
      throughput_matches += matched;
      throughput_cycles++;
    end
  endfunction

  // The error of a DAC sample, in 1/64 LSB, is 64 times its code minus the
  // reference's v[n] without the rounding term, taken as a signed 14-bit
  // number, so modulo 256 steps. Truncation gives -63 to 0 and rounding
  // half up -31 to +32.
  function automatic void add_error(logic [7:0] code, logic [13:0] unquantized);
    logic [13:0] error;
    if ($isunknown(code))
      return;
    error = {code, 6'b0} - unquantized;
    error_sum += longint'($signed(error));
    error_samples++;
  endfunction

  function automatic void judge_error(string name);
    real mean;
    if (error_samples < ERROR_MIN_SAMPLES) begin
      fail_loud($sformatf("case %s: %0d samples for the mean error, at least %0d expected",
                          name, error_samples, ERROR_MIN_SAMPLES));
      return;
    end
    mean = real'(error_sum) / 64.0 / real'(error_samples);
    $display("case %s: mean error %0.4f LSB over %0d samples, expected %0.4f within %0.2f",
             name, mean, error_samples, ERROR_MEAN, ERROR_TOLERANCE);
    $display("FIGURE mean_error_lsb %0.4f", mean);
    if (mean > ERROR_MEAN + ERROR_TOLERANCE || mean < ERROR_MEAN - ERROR_TOLERANCE)
      fail_loud($sformatf("case %s: mean error %0.4f LSB, expected %0.4f within %0.2f",
                          name, mean, ERROR_MEAN, ERROR_TOLERANCE));
  endfunction

  // Finds the lag at which each port's samples follow its symbols
  function automatic void measure_latency(longint symbols);
    int lag_of [4];
    int latency;
    if (symbols > 256)
      symbols = 256;
    lat_done = 1;
    for (int p = 0; p < 4; p++) begin
      int hits;
      int counted;
      hits      = 0;
      lag_of[p] = -1;
      for (int lag = 0; lag <= 40; lag++) begin
        bit ok;
        ok      = 1;
        counted = 0;
        for (int k = 0; k < symbols; k++) begin
          if (!lat_known[k][p])
            continue;
          counted++;
          if (lat_obs[k + lag][16*p +: 16] !== lat_exp[k][16*p +: 16])
            ok = 0;
        end
        if (ok && counted > 0) begin
          hits++;
          lag_of[p] = lag;
        end
      end
      if (hits != 1)
        fail_loud($sformatf("port %0d: the samples follow the symbols at %0d lags (last %0d), expected exactly one",
                       p, hits, lag_of[p]));
    end
    latency = lag_of[0];
    for (int p = 1; p < 4; p++) begin
      if (lag_of[p] != lag_of[0])
        fail_loud($sformatf("latency differs between ports: port 0 %0d cycles, port %0d %0d cycles",
                            lag_of[0], p, lag_of[p]));
      if (lag_of[p] > latency)
        latency = lag_of[p];
    end
    if (latency != LATENCY)
      fail_loud($sformatf("latency %0d cycles at the pins, the specification gives %0d", latency, LATENCY));
    if (!latency_printed && latency >= 0) begin
      latency_printed = 1;
      for (int p = 0; p < 4; p++)
        $display("latency port %0d %0d cycles", p, lag_of[p]);
      $display("FIGURE latency_cycles %0d", latency);
    end
  endfunction

  // ==========================================================================
  // dsp side: symbols
  // ==========================================================================
  function automatic void pick_symbols(longint index, output logic [15:0] symbols, output logic [3:0] training);
    for (int p = 0; p < 4; p++) begin
      if (train_left[p] <= 0) begin
        train_now[p]  = rand_below(1000) < training_permille;
        train_left[p] = 1 + rand_below(train_now[p] ? max_train_run : max_data_run);
      end
      train_left[p]--;
      training[p]         = train_now[p];
      symbols[4*p +: 4]   = 4'(rand32());
      if (forced_level.exists(int'(index) * 4 + p)) begin
        int level;
        level = forced_level[int'(index) * 4 + p];
        training[p]       = 1'b0;
        symbols[4*p +: 4] = level_to_gray(4'(level));
      end
      if (held_level[p] >= 0) begin
        training[p]       = 1'b0;
        symbols[4*p +: 4] = level_to_gray(4'(held_level[p]));
      end
      if (held_training[p])
        training[p] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // dsp side: messages
  // ==========================================================================
  // Unnamed bits of each format are filled at random, because they must be
  // ignored.
  function automatic logic [31:0] fill_ignored(logic [31:0] m);
    logic [31:0] mask;
    case (m[31:28])
      OP_TABLE_LO, OP_TABLE_HI: mask = 32'h0003_0000;
      OP_PRE_TAP:               mask = 32'h03E0_FC00;
      OP_EQ_TAP:                mask = 32'h03F8_FF00;
      OP_SWAP:                  mask = 32'h03FF_0000;
      default:                  mask = 32'h0;
    endcase
    return m | (rand32() & mask);
  endfunction

  function automatic logic [9:0] pick_pre_tap(int style, int k);
    case (style)
      0: return 10'(rand32());
      1: begin
        if (k == 1)
          return 10'(rand_range(-48, 48));
        if (k <= 5)
          return 10'(rand_range(-16, 16));
        return 10'(rand_range(-4, 4));
      end
      default: begin
        case (rand_below(4))
          0: return 10'h1FF;
          1: return 10'h200;
          2: return 10'h3FF;
          default: return 10'h001;
        endcase
      end
    endcase
  endfunction

  function automatic logic [7:0] pick_eq_tap(int style, int j);
    case (style)
      0: return 8'(rand32());
      1: begin
        if (j == 0)
          return 8'(rand_range(40, 80));
        if (j == 1)
          return 8'(rand_range(-24, 0));
        return 8'(rand_range(-8, 8));
      end
      default: return rand_below(2) ? 8'h7F : 8'h80;
    endcase
  endfunction

  function automatic void plan_push(int p, logic [31:0] m);
    plan_item_t item;
    item.swap = 0;
    item.lead = '0;
    item.m    = m;
    plan_q[p].push_back(item);
  endfunction

  function automatic void plan_swap(int p, int lead);
    plan_item_t item;
    item.swap = 1;
    item.lead = 16'(lead);
    item.m    = '0;
    plan_q[p].push_back(item);
  endfunction

  function automatic void plan_taps(int p, int style, int share);
    for (int k = 1; k <= TAPS; k++)
      if (rand_below(100) < share)
        plan_push(p, msg_pre_tap(p, k, pick_pre_tap(style, k)));
    for (int h = 0; h < 2; h++)
      for (int j = 0; j < 4; j++)
        if (rand_below(100) < share)
          plan_push(p, msg_eq_tap(p, h, j, pick_eq_tap(style, j)));
  endfunction

  // Every table word and every tap, in random order
  function automatic void plan_full(int p, int style);
    int order [256];
    for (int a = 0; a < 256; a++)
      order[a] = a;
    for (int a = 255; a > 0; a--) begin
      int b;
      int t;
      b        = rand_below(a + 1);
      t        = order[a];
      order[a] = order[b];
      order[b] = t;
    end
    for (int a = 0; a < 256; a++) begin
      logic [31:0] word;
      word = rand32();
      plan_push(p, msg_table_lo(p, order[a], word[15:0]));
      if (rand_below(16) == 0)
        plan_push(p, msg_pre_tap(p, rand_range(1, TAPS), pick_pre_tap(style, 3)));
      plan_push(p, msg_table_hi(p, order[a], word[31:16]));
    end
    plan_taps(p, style, 100);
  endfunction

  function automatic void plan_partial(int p, int style);
    int words;
    words = rand_range(1, 12);
    for (int i = 0; i < words; i++) begin
      int          a;
      logic [31:0] word;
      a    = rand_below(256);
      word = rand32();
      plan_push(p, msg_table_lo(p, a, word[15:0]));
      plan_push(p, msg_table_hi(p, a, word[31:16]));
    end
    plan_taps(p, style, 25);
  endfunction

  // Next update of an idle lane
  function automatic void plan_next(int p);
    int style;
    int choice;
    style  = (plan_style >= 0) ? plan_style : rand_below(3);
    choice = rand_below(100);
    if (model.shadow_complete(p) && choice < 40)
      plan_partial(p, style);
    else if ((model.shadow_complete(p) || !model.shadow_loaded(p)) && choice < 55)
      plan_taps(p, style, 60);
    else
      plan_full(p, style);
    plan_swap(p, rand_below(3) == 0 ? min_lead : rand_range(min_lead, max_lead));
  endfunction

  function automatic bit pick_noise(output logic [31:0] m);
    int lane;
    int kind;
    lane = rand_below(4);
    kind = rand_below(5);
    case (kind)
      0: begin
        if (model.pending(lane))
          return 0;
        m = {(rand_below(2) ? 4'h0 : 4'(rand_range(6, 15))), 2'(lane), 26'(rand32())};
      end
      1: m = fill_ignored(msg_pre_tap(lane, rand_below(2) ? 0 : rand_range(TAPS + 1, 31), 10'(rand32())));
      2: begin
        int a;
        a = rand_below(256);
        if (model.low_valid[lane] && model.low_addr[lane] == 8'(a))
          a = (a + 1) % 256;
        m = fill_ignored(msg_table_hi(lane, a, 16'(rand32())));
      end
      3: begin
        int lead;
        lead = rand_below(2) ? rand_below(LEAD) : rand_range(32768, 65535);
        m = fill_ignored(msg_swap(lane, 16'(model.symbol_count + 16'(lead))));
      end
      default: begin
        if (!model.pending(lane))
          return 0;
        m = {4'(rand_range(1, 5)), 2'(lane), 26'(rand32())};
      end
    endcase
    return 1;
  endfunction

  function automatic bit pick_auto(output logic [31:0] m);
    int candidates [4];
    int count;
    if (rand_below(1000) >= auto_permille)
      return 0;
    if (rand_below(1000) < noise_permille)
      if (pick_noise(m))
        return 1;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      if (model.pending(p))
        continue;
      if (plan_q[p].size() == 0)
        plan_next(p);
      candidates[count] = p;
      count++;
    end
    if (count == 0)
      return 0;
    begin
      int         p;
      plan_item_t item;
      p    = candidates[rand_below(count)];
      item = plan_q[p].pop_front();
      if (item.swap)
        m = fill_ignored(msg_swap(p, model.symbol_count + item.lead));
      else
        m = fill_ignored(item.m);
    end
    return 1;
  endfunction

  // ==========================================================================
  // dsp side: one falling edge
  // ==========================================================================
  always @(negedge dsp_clk) begin
    dsp_cycle();
    -> dsp_tick;
  end

  function automatic void dsp_cycle();
    longint      edge_now;
    longint      next_edge;
    logic [15:0] symbols;
    logic [3:0]  training;
    bit          message_valid;
    logic [31:0] message;
    bit          captured;
    logic [63:0] samples;
    logic [3:0]  known;
    edge_now  = dsp_edge;
    next_edge = dsp_edge + 1;

    if (dsp_rst_n !== 1'b1 && !dsp_in_reset)
      dsp_reset_seen(edge_now);

    dsp_check(edge_now);

    if (dsp_release_req) begin
      if (dsp_in_reset) begin
        int r;
        dsp_rst_n    = 1'b1;
        dsp_in_reset = 0;
        dsp_live     = 1;
        dsp_e3       = edge_now + 3;
        lat_done     = 0;
        r = (dsp_resets - 1) % 16;
        reset_release[r] = $realtime;
        reset_e3[r]      = (dsp_e3 - 0.5) * dsp_period;
        for (int p = 0; p < 4; p++)
          train_left[p] = 0;
      end
      dsp_release_req = 0;
    end

    // Symbols for the next edge
    if (symbol_mode == SYM_CASE) begin
      longint row;
      row = next_edge - dsp_e3;
      if (dsp_live && row >= 0 && row < case_rows) begin
        symbols  = case_stim[row][55:40];
        training = case_stim[row][39:36];
      end else begin
        symbols  = '0;
        training = '0;
      end
    end else if (symbol_mode == SYM_QUIET) begin
      symbols  = '0;
      training = '0;
    end else begin
      pick_symbols(next_edge - dsp_e3, symbols, training);
    end

    // Message for the next edge
    message_valid = 0;
    message       = rand32();
    if (symbol_mode == SYM_CASE) begin
      longint row;
      row = next_edge - dsp_e3;
      if (dsp_live && row >= 0 && row < case_rows && case_stim[row][32]) begin
        message_valid = 1;
        message       = case_stim[row][31:0];
      end
      captured = message_valid && bc_ready === 1'b1;
    end else begin
      if (!held_valid && gap_left > 0) begin
        gap_left--;
      end else if (!held_valid && directed_q.size() != 0) begin
        directed_t entry;
        entry = directed_q.pop_front();
        if (entry.kind == 2'(DIR_GAP)) begin
          gap_left = int'(entry.lead) - 1;
        end else begin
          held_valid = 1;
          held       = entry;
        end
      end else if (!held_valid && flood_bad_opcode && dsp_live && next_edge >= dsp_e3) begin
        int lane;
        lane = rand_below(4);
        if (!model.pending(lane)) begin
          held_valid = 1;
          held.kind  = 2'(DIR_RAW);
          held.m     = {(rand_below(2) ? 4'h0 : 4'(rand_range(6, 15))), 2'(lane), 26'(rand32())};
          held.lead  = '0;
          held.tag   = '0;
          flood_sent++;
        end
      end else if (!held_valid && auto_enable && dsp_live && next_edge >= dsp_e3) begin
        logic [31:0] m;
        if (pick_auto(m)) begin
          held_valid = 1;
          held.kind  = 2'(DIR_RAW);
          held.m     = m;
          held.lead  = '0;
          held.tag   = '0;
        end
      end
      if (held_valid) begin
        message_valid = 1;
        if (held.kind == 2'(DIR_LEAD)) begin
          held.m    = fill_ignored(msg_swap(int'(held.m[27:26]), model.symbol_count + held.lead));
          held.kind = 2'(DIR_RAW);
        end
        message = held.m;
      end
      captured = message_valid && bc_ready === 1'b1;
      if (captured) begin
        if (held.tag != 0) begin
          captured_flag[held.tag]  = dsp_live && next_edge >= dsp_e3;
          captured_index[held.tag] = model.symbol_count;
        end
        held_valid = 0;
      end
    end

    pcs_symbol   = symbols;
    pcs_training = training;
    bc_valid     = message_valid;
    bc_data      = message;

    // Parity reports recorded at the next edge
    model.parity_advance(next_edge);
    if (next_edge >= RECORD_DELAY) begin
      int slot;
      slot = int'((next_edge - RECORD_DELAY) % EXP_SIZE);
      if (read_edge[slot] == next_edge - RECORD_DELAY)
        for (int p = 0; p < 4; p++)
          model.parity_read(p, read_epoch[slot], read_loaded[slot][p], read_known[slot][p],
                            read_address[slot][p]);
    end

    // Reference for the symbol captured at the next edge
    if (dsp_live && next_edge >= dsp_e3) begin
      int  slot;
      longint k;
      k = next_edge - dsp_e3;
      model.step(symbols, training, captured, message, samples, known);
      slot = int'(next_edge % EXP_SIZE);
      read_edge[slot]  = next_edge;
      read_epoch[slot] = model.epoch;
      for (int p = 0; p < 4; p++) begin
        read_loaded[slot][p]  = model.read_loaded[p];
        read_known[slot][p]   = model.read_known[p];
        read_address[slot][p] = model.read_address[p];
      end
      slot = int'((next_edge + LATENCY) % EXP_SIZE);
      exp_sample[slot] = samples;
      exp_known[slot]  = known;
      exp_edge[slot]   = next_edge + LATENCY;
      exp_plain[slot]  = '0;
      if (k < 256) begin
        lat_exp[k]   = samples;
        lat_known[k] = known;
      end
      if (known != 4'hF && poison_is_error)
        fail($sformatf("bench traffic read an unwritten table word (symbol %0d)", k));
      if (symbol_mode == SYM_CASE && k < case_rows) begin
        for (int p = 0; p < 4; p++)
          if (known[p] && samples[16*p +: 16] !== case_expect[k][16*p +: 16]) begin
            case_mismatch_reference++;
            if (case_mismatch_reference <= 10)
              fail($sformatf("case file and bench reference differ: port %0d symbol %0d, file %h, reference %h",
                             p, k, case_expect[k][16*p +: 16], samples[16*p +: 16]));
          end
        slot = int'((next_edge + LATENCY) % EXP_SIZE);
        exp_sample[slot] = case_expect[k];
        exp_known[slot]  = 4'hF;
        for (int p = 0; p < 4; p++) begin
          exp_plain[slot][p]       = known[p] && model.plain_output[p];
          exp_unquantized[slot][p] = model.unquantized[p];
        end
        if (k < 256) begin
          lat_exp[k]   = case_expect[k];
          lat_known[k] = 4'hF;
        end
      end
    end

    snap[int'(next_edge % EXP_SIZE)]      = model.view();
    snap_edge[int'(next_edge % EXP_SIZE)] = next_edge;
  endfunction

  // ==========================================================================
  // cfg side: ring checker
  // ==========================================================================
  function automatic void rx_set(longint at, bit valid, logic [7:0] data, int frame, int slot);
    int i;
    i = int'(at % 64);
    rx_edge[i]  = at;
    rx_valid[i] = valid;
    rx_data[i]  = data;
    rx_frame[i] = frame;
    rx_slot[i]  = slot;
  endfunction

  function automatic void cfg_reset_seen(longint edge_now);
    cfg_in_reset  = 1;
    cfg_judging   = 1;
    cfg_fall_edge = edge_now - 1;
    for (int i = 0; i < 64; i++)
      rx_edge[i] = -1;
    for (int f = 0; f < 64; f++)
      if (fr_open[f]) begin
        fr_open[f] = 0;
        if (fr_addressed[f] && fr_sent[f][0][7:6] == 2'd1 && fr_sent[f][1] == REG_SCRATCH)
          model.scratch_add({fr_sent[f][2], fr_sent[f][3]});
        if (fr_addressed[f] && fr_sent[f][0][7:6] == 2'd1)
          parity_write_end(fr_sent[f][1], {fr_sent[f][2], fr_sent[f][3]}, WRITE_MAYBE);
        if (fr_tag[f] != 0) begin
          tag_status[fr_tag[f]] = -1;
          tag_done[fr_tag[f]]   = 1;
        end
      end
    if (run_length > 0 && run_length < 5 && run_tag != 0) begin
      tag_status[run_tag] = -1;
      tag_done[run_tag]   = 1;
    end
    run_length = 0;
    if (ring_auto)
      ring_q.delete();
  endfunction

  // Byte captured at edge at, while the node is out of reset
  function automatic void ring_capture(longint at, bit valid, logic [7:0] data, logic [15:0] tag);
    if (!valid) begin
      run_length = 0;
      rx_set(at + RING_DELAY, 0, data, -1, 0);
      return;
    end
    if (run_length == 0)
      run_tag = tag;
    if (run_length < 5)
      run_bytes[run_length] = data;
    run_length++;
    rx_set(at + RING_DELAY, 1, data, -1, 0);
    if (run_length == 5) begin
      int f;
      f = frame_next % 64;
      frame_next++;
      fr_t0[f]        = at - 4;
      fr_addressed[f] = run_bytes[0][5:0] == 6'd0 && run_bytes[4] == 8'h00;
      fr_open[f]      = 1;
      fr_tag[f]       = run_tag;
      for (int s = 0; s < 5; s++) begin
        fr_sent[f][s] = run_bytes[s];
        fr_seen[f][s] = 'x;
        rx_set(at - 4 + s + RING_DELAY, 1, run_bytes[s], f, s);
      end
      if (fr_addressed[f] && run_bytes[0][7:6] == 2'd1)
        parity_write_begin(run_bytes[1], {run_bytes[2], run_bytes[3]});
      if (!fr_addressed[f] && run_bytes[0][5:0] != 6'd0)
        rx_set(at - 4 + RING_DELAY, 1, {run_bytes[0][7:6], run_bytes[0][5:0] - 6'd1}, f, 0);
    end
  endfunction

  // A write of a parity register opens a window that lasts until its answer
  // comes back, because the dsp edge of the write is not known closer.
  function automatic void parity_write_begin(logic [7:0] addr, logic [15:0] data);
    if (addr >= REG_PAR_CTRL && addr < REG_PAR_STATUS)
      model.control_begin(int'(addr - REG_PAR_CTRL), data[1:0]);
    else if (addr >= REG_PAR_STATUS && addr < REG_PAR_COUNT && data[15])
      model.clear_begin(int'(addr - REG_PAR_STATUS));
  endfunction

  function automatic void parity_write_end(logic [7:0] addr, logic [15:0] data, int outcome);
    if (addr >= REG_PAR_CTRL && addr < REG_PAR_STATUS)
      model.control_end(int'(addr - REG_PAR_CTRL), outcome, dsp_edge);
    else if (addr >= REG_PAR_STATUS && addr < REG_PAR_COUNT && data[15])
      model.clear_end(int'(addr - REG_PAR_STATUS), outcome, dsp_edge);
  endfunction

  function automatic real cfg_time(longint at);
    return cfg_edge_time[at % 256];
  endfunction

  // A read is right if the register held the value at some dsp edge of the
  // access. The window starts 20 edges early because the bench's reference
  // counts a message at its capture, before the handler's own pipeline does.
  function automatic bit read_value_ok(logic [7:0] addr, logic [15:0] value, real from_t, real to_t);
    longint k0;
    longint k1;
    k0 = dsp_edge_at(from_t) - 20;
    k1 = dsp_edge_at(to_t);
    for (longint k = k0; k <= k1; k++) begin
      int i;
      i = int'(k % EXP_SIZE);
      if (k < 0 || snap_edge[i] != k)
        continue;
      if (addr == REG_SYMBOL_COUNT) begin
        logic [15:0] diff;
        diff = value - snap[i].symbol_count;
        if (diff <= 16'd2 || diff >= 16'hFFFE)
          return 1;
      end else if (view_matches(snap[i], addr, value)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void judge_frame(int f);
    logic [1:0]  op;
    logic [7:0]  addr;
    logic [15:0] wdata;
    logic [15:0] rdata;
    int          status;
    int          clean;
    int          allowed;
    bit          near_reset;
    real         t0;
    real         t_end;
    op      = fr_sent[f][0][7:6];
    addr    = fr_sent[f][1];
    wdata   = {fr_sent[f][2], fr_sent[f][3]};
    rdata   = {fr_seen[f][2], fr_seen[f][3]};
    status  = int'(fr_seen[f][4]);
    t0      = cfg_time(fr_t0[f]);
    t_end   = cfg_time(fr_t0[f] + 12);
    fr_open[f] = 0;
    frames_judged++;

    if (op >= 2)
      clean = 5;
    else if (op == 0)
      clean = reg_mapped(addr) ? 1 : 4;
    else
      clean = reg_writable(addr) ? 1 : 4;
    allowed    = 1 << clean;
    near_reset = 0;

    // Frames that meet a dsp reset may see it or not. The reset state
    // reaches the node through a synchronizer, so 0x02 stays possible for
    // six cfg_clk cycles after the dsp domain leaves reset.
    for (int r = 0; r < 16 && r < dsp_resets; r++) begin
      real influence_end;
      influence_end = (reset_e3[r] > 1.0e17) ? 1.0e18 : reset_e3[r] + 6.0 * cfg_period;
      if (t_end >= reset_fall[r] && t0 <= influence_end) begin
        allowed |= 1 << 2;
        near_reset = 1;
      end
      if (t0 >= reset_fall[r] + 5.0 * cfg_period && t_end <= reset_release[r])
        allowed = 1 << 2;
    end

    // Busy only for close frames, or while an access cut by a cfg reset ends
    if (t0 - last_addressed_time < 10.0 * cfg_period - 0.01)
      allowed |= 1 << 3;
    if (t0 < cfg_c3_time + 15.0 * cfg_period)
      allowed |= 1 << 3;
    last_addressed_time = t0;

    if (op == 1)
      parity_write_end(addr, wdata, status == 1 ? WRITE_MADE : WRITE_NONE);

    if (status < 8)
      status_seen[status]++;
    if (status > 5 || !allowed[status])
      fail($sformatf("ring frame op %0d addr %h data %h: status %02h, allowed statuses %b (bit n is status n)",
                     op, addr, wdata, status, allowed[5:0]));

    if (status == 1 && op == 0) begin
      if (!read_value_ok(addr, rdata, cfg_time(fr_t0[f] + 4), cfg_time(fr_t0[f] + 10)))
        fail($sformatf("ring read of register %h returned %h, which it never held during the access",
                       addr, rdata));
      if (addr == REG_SCRATCH && !near_reset)
        model.scratch_only(rdata);
    end else if (status == 4 && op == 0) begin
      if (rdata !== 16'h0000)
        fail($sformatf("ring read of unmapped register %h returned %h, expected 0000", addr, rdata));
    end else if (rdata !== wdata) begin
      fail($sformatf("ring frame op %0d addr %h status %h changed data %h to %h",
                     op, addr, status, wdata, rdata));
    end

    if (status == 1 && op == 1 && addr == REG_SCRATCH) begin
      if (near_reset) begin
        model.scratch_add(wdata);
      end else begin
        longint k0;
        reg_view_t now_view;
        model.scratch_only(wdata);
        now_view = model.view();
        k0 = dsp_edge_at(cfg_time(fr_t0[f] + 11));
        for (longint k = k0; k <= dsp_edge + 1; k++)
          if (snap_edge[int'(k % EXP_SIZE)] == k) begin
            snap[int'(k % EXP_SIZE)].scratch       = now_view.scratch;
            snap[int'(k % EXP_SIZE)].scratch_count = now_view.scratch_count;
          end
      end
    end

    if (fr_tag[f] != 0) begin
      tag_status[fr_tag[f]] = status;
      tag_data[fr_tag[f]]   = rdata;
      tag_done[fr_tag[f]]   = 1;
    end
  endfunction

  function automatic void ring_check(longint edge_now);
    int i;
    if (!cfg_judging || (edge_now > cfg_fall_edge && edge_now < cfg_fall_edge + 4))
      return;
    // The data lane is cleared by the reset and stays 0x00 until the first
    // byte captured after it comes out.
    if (cfg_in_reset) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b during the cfg reset", ring_out_valid));
      if (ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data is %h during the cfg reset, expected 00", ring_out_data));
      return;
    end
    i = int'(edge_now % 64);
    if (rx_edge[i] != edge_now) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring byte %h out at cfg edge %0d with no byte in", ring_out_data, edge_now));
      else if (ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data is %h at cfg edge %0d, before the first byte after the cfg reset, expected 00",
                       ring_out_data, edge_now));
      return;
    end
    if (ring_out_valid !== rx_valid[i]) begin
      fail($sformatf("ring_out_valid is %b at cfg edge %0d, expected %b", ring_out_valid, edge_now, rx_valid[i]));
      return;
    end
    if (!rx_valid[i]) begin
      if (ring_out_data !== rx_data[i])
        fail($sformatf("ring data %h with valid low at cfg edge %0d, expected %h", ring_out_data, edge_now, rx_data[i]));
      return;
    end
    if (rx_frame[i] < 0) begin
      if (ring_out_data !== rx_data[i])
        fail($sformatf("ring byte %h out at cfg edge %0d, expected %h", ring_out_data, edge_now, rx_data[i]));
      return;
    end
    begin
      int f;
      int s;
      f = rx_frame[i];
      s = rx_slot[i];
      fr_seen[f][s] = ring_out_data;
      if (!fr_addressed[f] || s < 2)
        if (ring_out_data !== rx_data[i])
          fail($sformatf("ring frame byte B%0d out as %h, expected %h", s, ring_out_data, rx_data[i]));
      if (s == 4) begin
        if (fr_addressed[f]) begin
          judge_frame(f);
        end else begin
          fr_open[f] = 0;
          if (fr_tag[f] != 0) begin
            tag_status[fr_tag[f]] = int'(ring_out_data);
            tag_data[fr_tag[f]]   = {fr_seen[f][2], fr_seen[f][3]};
            tag_done[fr_tag[f]]   = 1;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // cfg side: ring master
  // ==========================================================================
  function automatic logic [15:0] new_tag();
    ring_tag_next = (ring_tag_next % 65535) + 1;
    tag_done[ring_tag_next]    = 0;
    tag_b0_seen[ring_tag_next] = 0;
    return 16'(ring_tag_next);
  endfunction

  function automatic void push_bytes(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3,
                                     logic [7:0] b4, int gap, logic [15:0] tag);
    slot_t s;
    s.valid = 1;
    s.tag   = tag;
    s.data  = b0;
    ring_q.push_back(s);
    s.tag   = '0;
    s.data  = b1;
    ring_q.push_back(s);
    s.data  = b2;
    ring_q.push_back(s);
    s.data  = b3;
    ring_q.push_back(s);
    s.data  = b4;
    ring_q.push_back(s);
    push_idle(gap);
  endfunction

  function automatic void push_idle(int cycles);
    slot_t s;
    s.valid = 0;
    s.tag   = '0;
    for (int i = 0; i < cycles; i++) begin
      s.data = 8'(rand32());
      ring_q.push_back(s);
    end
  endfunction

  function automatic void push_run(int length);
    slot_t s;
    s.valid = 1;
    s.tag   = '0;
    for (int i = 0; i < length; i++) begin
      s.data = 8'(rand32());
      if (i == 0)
        s.data[5:0] = rand_below(2) ? 6'd0 : 6'(rand32());
      if (i == 4)
        s.data = 8'h00;
      ring_q.push_back(s);
    end
    push_idle(1 + rand_below(3));
  endfunction

  task automatic ring_wait(logic [15:0] tag, output int status, output logic [15:0] data);
    while (!tag_done[tag])
      @(cfg_tick);
    status = tag_status[tag];
    data   = tag_data[tag];
  endtask

  task automatic ring_frame(logic [1:0] op, logic [5:0] hops, logic [7:0] addr, logic [15:0] data,
                            logic [7:0] status_in, output int status, output logic [15:0] result);
    logic [15:0] tag;
    tag = new_tag();
    push_bytes({op, hops}, addr, data[15:8], data[7:0], status_in, 5, tag);
    ring_wait(tag, status, result);
  endtask

  task automatic ring_read(logic [7:0] addr, output int status, output logic [15:0] value);
    ring_frame(2'd0, 6'd0, addr, 16'h0000, 8'h00, status, value);
  endtask

  task automatic ring_write(logic [7:0] addr, logic [15:0] value, output int status);
    logic [15:0] ignored;
    ring_frame(2'd1, 6'd0, addr, value, 8'h00, status, ignored);
  endtask

  task automatic ring_idle();
    while (ring_q.size() != 0)
      @(cfg_tick);
    cfg_wait(14);
  endtask

  // Traffic of the ring when no test drives it
  function automatic void ring_auto_frame();
    int          choice;
    logic [7:0]  addr;
    logic [15:0] tag;
    choice = rand_below(100);
    tag    = new_tag();
    if (ring_auto_kind == 2) begin
      parity_auto_frame(tag);
      return;
    end
    if (ring_auto_kind == 1 || choice < 65) begin
      case (rand_below(5))
        0: addr = REG_SYMBOL_COUNT;
        1: addr = REG_SWAP_PENDING;
        2: addr = REG_BAD_OPCODE;
        3: addr = REG_SWAPS + 8'(rand_below(4));
        default: addr = REG_REJECTED + 8'(rand_below(4));
      endcase
      push_bytes(8'h00, addr, 8'h00, 8'h00, 8'h00, rand_range(5, 8), tag);
    end else if (choice < 75) begin
      push_bytes(8'h40, REG_SCRATCH, 8'(rand32()), 8'(rand32()), 8'h00, rand_range(5, 8), tag);
    end else if (choice < 82) begin
      push_bytes(8'h00, rand_below(2) ? REG_SCRATCH : REG_ID, 8'h00, 8'h00, 8'h00, rand_range(5, 8), tag);
    end else if (choice < 88) begin
      addr = 8'(rand32());
      push_bytes(rand_below(2) ? 8'h40 : 8'h00, addr, 8'(rand32()), 8'(rand32()), 8'h00, rand_range(5, 8), tag);
    end else if (choice < 91) begin
      push_bytes({2'(rand_range(2, 3)), 6'd0}, 8'(rand32()), 8'(rand32()), 8'(rand32()), 8'h00, rand_range(5, 8), tag);
    end else if (choice < 96) begin
      push_bytes({2'(rand_below(4)), 6'(rand_range(1, 63))}, 8'(rand32()), 8'(rand32()), 8'(rand32()),
                 8'(rand32()), rand_range(1, 8), tag);
    end else if (choice < 98) begin
      push_bytes({2'(rand_below(2)), 6'd0}, 8'(rand32()), 8'(rand32()), 8'(rand32()),
                 8'(rand_range(1, 255)), rand_range(1, 8), tag);
    end else begin
      push_run(rand_range(1, 9));
    end
  endfunction

  // Parity registers at random: reads, control changes, clears, and writes
  // that must change nothing. Gaps below ten cycles give busy answers too.
  function automatic void parity_auto_frame(logic [15:0] tag);
    int          p;
    int          choice;
    logic [7:0]  b0;
    logic [7:0]  addr;
    logic [15:0] data;
    p      = rand_below(4);
    choice = rand_below(100);
    b0     = 8'h40;
    data   = 16'(rand32());
    if (choice < 45) begin
      b0   = 8'h00;
      addr = REG_PAR_CTRL + 8'(4 * rand_below(3) + p);
    end else if (choice < 53) begin
      b0   = 8'h00;
      addr = REG_SWAPS + 8'(rand_below(8));
    end else if (choice < 78) begin
      addr = REG_PAR_CTRL + 8'(p);
      case (rand_below(8))
        0:       data[1:0] = 2'd0;
        1:       data[1:0] = 2'd2;
        2, 3:    data[1:0] = 2'd3;
        default: data[1:0] = 2'd1;
      endcase
    end else if (choice < 89) begin
      addr     = REG_PAR_STATUS + 8'(p);
      data[15] = 1'b1;
    end else if (choice < 95) begin
      addr     = REG_PAR_STATUS + 8'(p);
      data[15] = 1'b0;
    end else begin
      addr = REG_PAR_COUNT + 8'(p);
    end
    push_bytes(b0, addr, data[15:8], data[7:0], 8'h00, rand_range(1, 8), tag);
  endfunction

  always @(negedge cfg_clk) begin
    cfg_cycle();
    -> cfg_tick;
  end

  // The node is taken to leave reset at the third cfg_clk edge after the
  // release, as the dsp domain does, since both resets pass the same kind
  // of two-stage synchronizer.
  function automatic void cfg_cycle();
    longint edge_now;
    slot_t  s;
    edge_now = cfg_edge;

    if (cfg_rst_n !== 1'b1 && !cfg_in_reset)
      cfg_reset_seen(edge_now);

    ring_check(edge_now);

    if (cfg_release_req) begin
      if (cfg_in_reset) begin
        cfg_rst_n    = 1'b1;
        cfg_in_reset = 0;
        cfg_c3       = edge_now + 3;
        cfg_c3_time  = $realtime + (2.5 * cfg_period);
        run_length   = 0;
      end
      cfg_release_req = 0;
    end

    if (ring_q.size() == 0 && ring_auto && !cfg_in_reset && edge_now + 1 >= cfg_c3)
      ring_auto_frame();
    if (ring_q.size() != 0 && (ring_into_reset || (!cfg_in_reset && edge_now + 1 >= cfg_c3))) begin
      s = ring_q.pop_front();
    end else begin
      s.valid = 0;
      s.data  = 8'(rand32());
      s.tag   = '0;
    end
    ring_in_valid = s.valid;
    ring_in_data  = s.data;
    if (s.tag != 0) begin
      tag_b0_seen[s.tag] = 1;
      tag_b0_time[s.tag] = $realtime + 0.5 * cfg_period;
    end

    if (!cfg_in_reset && edge_now + 1 >= cfg_c3)
      ring_capture(edge_now + 1, s.valid, s.data, s.tag);
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic send(logic [31:0] m);
    directed_t entry;
    entry.kind = 2'(DIR_RAW);
    entry.m    = m;
    entry.lead = '0;
    entry.tag  = '0;
    directed_q.push_back(entry);
  endtask

  // Sends and returns a handle to the symbol index at capture
  function automatic logic [15:0] send_tagged(logic [31:0] m, int kind, int lead);
    directed_t   entry;
    static int   next = 0;
    next = (next % 65535) + 1;
    captured_flag[next] = 0;
    entry.kind = 2'(kind);
    entry.m    = m;
    entry.lead = 16'(lead);
    entry.tag  = 16'(next);
    directed_q.push_back(entry);
    return 16'(next);
  endfunction

  task automatic send_gap(int cycles);
    directed_t entry;
    entry.kind = 2'(DIR_GAP);
    entry.m    = '0;
    entry.lead = 16'(cycles);
    entry.tag  = '0;
    directed_q.push_back(entry);
  endtask

  task automatic wait_sent();
    while (directed_q.size() != 0 || held_valid || gap_left != 0)
      @(dsp_tick);
  endtask

  task automatic wait_not_pending(int p);
    while (model.pending(p))
      @(dsp_tick);
  endtask

  task automatic wait_no_swaps();
    for (int p = 0; p < 4; p++)
      wait_not_pending(p);
  endtask

  // Complete set for one lane through the directed queue
  task automatic load_lane(int p, int style);
    plan_q[p].delete();
    plan_full(p, style);
    while (plan_q[p].size() != 0) begin
      plan_item_t item;
      item = plan_q[p].pop_front();
      if (!item.swap)
        send(fill_ignored(item.m));
    end
  endtask

  // A lane rejects its messages up to I+12 and takes them again from I+13
  task automatic check_window_end(int p);
    logic [15:0] tag;
    int          earlier;
    tag = send_tagged(msg_swap(p, 0), DIR_LEAD, LEAD);
    wait_sent();
    while (model.symbol_count != captured_index[tag] + 16'(LEAD) + 16'd12)
      @(dsp_tick);
    earlier = model.rejected[p];
    send(msg_pre_tap(p, 2, 10'h3F0));
    send(msg_pre_tap(p, 3, 10'h00F));
    wait_sent();
    check_model(model.rejected[p] == earlier + 1, $sformatf("window end on lane %0d", p));
    check_model(!model.pending(p), $sformatf("lane %0d still pending at I+13", p));
  endtask

  task automatic swap_lane(int p, int lead);
    directed_t entry;
    entry.kind = 2'(DIR_LEAD);
    entry.m    = msg_swap(p, 16'h0);
    entry.lead = 16'(lead);
    entry.tag  = '0;
    directed_q.push_back(entry);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [15:0] value);
    int          status;
    logic [15:0] seen;
    ring_read(addr, status, seen);
    if (status != 1 || seen !== value)
      fail($sformatf("register %h: status %0d value %h, expected status 1 value %h", addr, status, seen, value));
  endtask

  function automatic void check_model(bit condition, string text);
    if (!condition)
      fail({"bench reference: ", text});
  endfunction

  // ==========================================================================
  // Parity helpers
  // ==========================================================================
  task automatic expect_value(logic [7:0] addr, logic [15:0] value, string step);
    int          status;
    logic [15:0] seen;
    ring_read(addr, status, seen);
    if (status != 1 || seen !== value)
      fail($sformatf("%s: register %h status %0d value %h, expected status 1 value %h",
                     step, addr, status, seen, value));
  endtask

  task automatic write_reg(logic [7:0] addr, logic [15:0] value);
    int status;
    ring_write(addr, value, status);
    if (status != (reg_writable(addr) ? 1 : 4))
      fail($sformatf("write of %h to register %h: status %0d, expected %0d", value, addr, status,
                     reg_writable(addr) ? 1 : 4));
  endtask

  // Returns once the new bits act on every read that follows
  task automatic set_control(int p, logic [15:0] value);
    write_reg(REG_PAR_CTRL + 8'(p), value);
    dsp_wait(6);
  endtask

  task automatic set_controls(logic [15:0] value);
    for (int p = 0; p < 4; p++)
      set_control(p, value);
  endtask

  task automatic clear_status(int p);
    write_reg(REG_PAR_STATUS + 8'(p), 16'h8000);
    dsp_wait(4);
  endtask

  // Status and count of a port, read while nothing fails, against the
  // reference, which must then hold one value for each
  task automatic expect_parity(int p, string step);
    if (!model.parity_exact(p)) begin
      fail($sformatf("%s: bench reference of port %0d is not exact", step, p));
      return;
    end
    expect_value(REG_PAR_STATUS + 8'(p), model.parity_status_value(p), step);
    expect_value(REG_PAR_COUNT + 8'(p), model.par_main[p].count_low, step);
  endtask

  task automatic expect_quiet(string step);
    for (int p = 0; p < 4; p++) begin
      check_model(model.par_main[p].count_high == 0, $sformatf("%s: port %0d recorded a read", step, p));
      expect_parity(p, step);
    end
  endtask

  task automatic expect_controls(logic [15:0] value, string step);
    for (int p = 0; p < 4; p++)
      expect_value(REG_PAR_CTRL + 8'(p), value, step);
  endtask

  // Makes the active bank of every lane a loaded one
  task automatic activate_loaded(int style);
    bit swapped;
    swapped = 0;
    for (int p = 0; p < 4; p++)
      if (!model.loaded[p][model.active[p]]) begin
        load_lane(p, style);
        swap_lane(p, LEAD + p);
        swapped = 1;
      end
    wait_sent();
    wait_no_swaps();
    if (swapped)
      dsp_wait(LATENCY + RECORD_DELAY);
  endtask

  // Swaps every lane to its shadow and back, and returns the two indices
  task automatic swap_there_and_back(output logic [15:0] there [4], output logic [15:0] back [4]);
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD + 3 * p);
    wait_sent();
    for (int p = 0; p < 4; p++)
      there[p] = model.swap_index[p];
    wait_no_swaps();
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD + 11 * p);
    wait_sent();
    for (int p = 0; p < 4; p++)
      back[p] = model.swap_index[p];
    wait_no_swaps();
    dsp_wait(LATENCY + RECORD_DELAY);
  endtask

  // Holds a level on each lane for long enough that the previous index
  // equals it, sets INVERT for a while, then takes it off again
  task automatic invert_window(int levels [4], int cycles);
    for (int p = 0; p < 4; p++)
      held_level[p] = levels[p];
    dsp_wait(20);
    set_controls(16'h0003);
    dsp_wait(cycles);
    set_controls(16'h0001);
    dsp_wait(LATENCY + RECORD_DELAY);
  endtask

  task automatic expect_captured(int levels [4], string step);
    for (int p = 0; p < 4; p++) begin
      logic [15:0] want;
      int          status;
      logic [15:0] count;
      want = {7'b1000000, 1'(model.active[p]), 4'(levels[p]), 4'(levels[p])};
      check_model(model.par_main[p].error_low && !model.par_main[p].address_any
                  && model.par_main[p].address_count == 3'd1 && !model.clear_open[p],
                  $sformatf("%s: port %0d has no single first failing read", step, p));
      check_model(model.parity_status_value(p) == want,
                  $sformatf("%s: port %0d captured %h, expected %h", step, p, model.parity_status_value(p), want));
      expect_value(REG_PAR_STATUS + 8'(p), want, step);
      ring_read(REG_PAR_COUNT + 8'(p), status, count);
      if (status != 1 || count == 16'h0000)
        fail($sformatf("%s: PAR_COUNT of port %0d reads %h with status %0d after failing reads",
                       step, p, count, status));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic start_run();
    both_resets_pulse(60.0);
    wait_dsp_live();
  endtask

  task automatic settle();
    auto_enable = 0;
    ring_auto   = 0;
    wait_sent();
    ring_idle();
    wait_no_swaps();
    dsp_wait(LATENCY + 4);
  endtask

  // --------------------------------------------------------------------------
  // Replay of the generated cases
  // --------------------------------------------------------------------------
  task automatic run_cases();
    int    manifest;
    string name;
    int    count;
    bit    error_judged;
    manifest = $fopen("tests/cases/manifest.txt", "r");
    if (manifest == 0) begin
      fail("tests/cases/manifest.txt cannot be read");
      return;
    end
    count           = 0;
    error_judged    = 0;
    poison_is_error = 0;
    while ($fscanf(manifest, "%s", name) == 1) begin
      logic [31:0] length [1];
      logic [19:0] regs [1024];
      int          reg_lines;
      int          fd;
      fd = $fopen({"tests/cases/", name, ".stim.hex"}, "r");
      if (fd == 0) begin
        fail({"case ", name, ": stimulus file missing"});
        continue;
      end
      $fclose(fd);
      length[0] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", name, ".len.hex"}, length);
      if (length[0] == 32'hFFFF_FFFF || length[0] == 0 || length[0] > CASE_ROWS) begin
        fail($sformatf("case %s: length %h unreadable or out of range", name, length[0]));
        continue;
      end
      for (int i = 0; i < 1024; i++)
        regs[i] = 20'hFFFFF;
      $readmemh({"tests/cases/", name, ".stim.hex"}, case_stim, 0, int'(length[0]) - 1);
      $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect, 0, int'(length[0]) - 1);
      $readmemh({"tests/cases/", name, ".regs.hex"}, regs);
      reg_lines = 0;
      while (reg_lines < 1024 && regs[reg_lines] != 20'hFFFFF)
        reg_lines++;
      if (reg_lines % 2 != 0) begin
        fail({"case ", name, ": register file has an odd number of lines"});
        continue;
      end

      // The case source drives its rows only once the dsp domain is live
      case_rows     = int'(length[0]);
      symbol_mode   = SYM_CASE;
      error_sum     = 0;
      error_samples = 0;
      case_mismatch_reference = 0;
      both_resets_pulse(50.0);
      wait_dsp_live();
      while (dsp_edge < dsp_e3 + case_rows + LATENCY + 4)
        @(dsp_tick);
      symbol_mode = SYM_QUIET;
      if (name == ERROR_CASE) begin
        judge_error(name);
        error_judged = 1;
      end
      for (int i = 0; i < reg_lines; i += 2) begin
        int          status;
        logic [15:0] seen;
        ring_read(regs[i][7:0], status, seen);
        if (status != 1 || seen !== regs[i+1][15:0])
          fail($sformatf("case %s: register %h read %h with status %0d, the case expects %h",
                         name, regs[i][7:0], seen, status, regs[i+1][15:0]));
      end
      if (model.open_cases != 0)
        note($sformatf("case %s: %0d messages with an unknown opcode for a lane with a pending swap",
                       name, model.open_cases));
      $display("case %s: %0d rows, %0d registers", name, case_rows, reg_lines / 2);
      count++;
    end
    $fclose(manifest);
    if (count == 0)
      fail("the manifest names no case");
    else if (!error_judged)
      fail({"the manifest names no case ", ERROR_CASE});
    else if (!latency_printed)
      fail("no case was long enough to measure the latency");
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload on all four ports
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int cycles;
    cycles = 12000;
    start_run();
    training_permille = 30;
    max_train_run     = 40;
    max_data_run      = 400;
    auto_enable       = 1;
    auto_permille     = 1000;
    noise_permille    = 40;
    plan_style        = 1;
    min_lead          = LEAD;
    max_lead          = 160;
    ring_auto         = 1;
    ring_auto_kind    = 1;
    throughput_enable = 1;
    dsp_wait(cycles);
    throughput_enable = 0;
    settle();
    for (int p = 0; p < 4; p++) begin
      check_model(model.swaps[p] >= 3, $sformatf("lane %0d swapped only %0d times", p, model.swaps[p]));
      check_model(model.loaded[p][model.active[p]], $sformatf("lane %0d ends without a loaded table", p));
    end
    if (throughput_cycles == 0)
      fail("no cycle counted for throughput");
    else
      $display("FIGURE symbols_per_cycle %0.3f", real'(throughput_matches) / real'(throughput_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Random traffic against the reference
  // --------------------------------------------------------------------------
  task automatic run_random();
    start_run();
    training_permille = 150;
    max_train_run     = 30;
    max_data_run      = 120;
    auto_enable       = 1;
    auto_permille     = 700 + rand_below(300);
    noise_permille    = 150;
    plan_style        = -1;
    min_lead          = LEAD;
    max_lead          = 600;
    ring_auto         = 1;
    ring_auto_kind    = 0;
    dsp_wait(9000);
    settle();
    for (int a = 0; a < 8'h24; a++)
      if (reg_mapped(8'(a))) begin
        int          status;
        logic [15:0] value;
        ring_read(8'(a), status, value);
      end
  endtask

  // --------------------------------------------------------------------------
  // Swaps, their windows and the message rules
  // --------------------------------------------------------------------------
  task automatic run_swaps();
    logic [15:0] h;
    logic [15:0] s;
    int          earlier;
    int          status;
    logic [15:0] value;
    start_run();
    training_permille = 0;
    max_data_run      = 1000;

    // Full sets on every lane, one swap index for all four
    for (int p = 0; p < 4; p++)
      load_lane(p, 1);
    wait_sent();
    begin
      logic [15:0] at;
      at = model.symbol_count + 16'd200;
      for (int p = 0; p < 4; p++)
        send(msg_swap(p, at));
      wait_sent();
      for (int p = 0; p < 4; p++)
        check_model(model.swap_index[p] == at && model.pending(p), "common swap index not accepted");
    end
    wait_no_swaps();
    dsp_wait(50);

    // Second full set, then a partial update that brings back the first
    for (int p = 0; p < 4; p++)
      load_lane(p, 0);
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD + p);
    wait_sent();
    wait_no_swaps();
    dsp_wait(300);
    for (int p = 0; p < 4; p++) begin
      plan_q[p].delete();
      plan_partial(p, 2);
      while (plan_q[p].size() != 0) begin
        plan_item_t item;
        item = plan_q[p].pop_front();
        send(fill_ignored(item.m));
      end
      swap_lane(p, LEAD);
    end
    wait_sent();
    wait_no_swaps();
    dsp_wait(600);

    // Lead window on lane 1: D-1, D, back-to-back, in the past
    earlier = model.rejected[1];
    for (int p = 0; p < 4; p++)
      load_lane(p, 1);
    wait_sent();
    send(msg_pre_tap(1, 1, 10'h025));
    send(msg_table_lo(1, 8'h5A, 16'h1234));
    send(msg_table_hi(1, 8'h5A, 16'h8765));
    swap_lane(1, LEAD - 1);
    h = send_tagged(msg_swap(1, 0), DIR_LEAD, LEAD);
    send(msg_eq_tap(1, 0, 1, 8'h11));
    swap_lane(1, 200);
    wait_sent();
    check_model(model.rejected[1] == earlier + 3, "lead window on lane 1");
    check_model(captured_flag[h] && model.swap_index[1] == captured_index[h] + 16'(LEAD), "swap at D");

    // Table word and first tap used by the swap symbol itself
    forced_level[int'(captured_index[h] + 16'(LEAD) - 16'd1) * 4 + 1] = 10;
    forced_level[int'(captured_index[h] + 16'(LEAD)) * 4 + 1]         = 5;

    // Messages at I+12 are rejected and at I+13 taken again
    while (model.symbol_count != captured_index[h] + 16'(LEAD) + 16'd12)
      @(dsp_tick);
    earlier = model.rejected[1];
    send(msg_pre_tap(1, 2, 10'h3F0));
    send(msg_pre_tap(1, 3, 10'h00F));
    wait_sent();
    check_model(model.rejected[1] == earlier + 1, "window end on lane 1");
    check_model(!model.pending(1), "lane 1 still pending at I+13");

    // The same window end on every other lane
    for (int p = 0; p < 4; p++)
      if (p != 1)
        check_window_end(p);

    // Back-to-back accepted swaps on lane 2
    s = send_tagged(msg_swap(2, 0), DIR_LEAD, LEAD);
    wait_sent();
    while (model.pending(2))
      @(dsp_tick);
    s = send_tagged(msg_swap(2, 0), DIR_LEAD, LEAD);
    wait_sent();
    check_model(model.pending(2), "swap in the first cycle after the window");
    wait_no_swaps();

    // In the past, at the index itself, and at the far end of the window
    earlier = model.rejected[3];
    swap_lane(3, 16'hFFFF);
    swap_lane(3, 0);
    swap_lane(3, 32768);
    swap_lane(3, 40000);
    wait_sent();
    check_model(model.rejected[3] == earlier + 4 && !model.pending(3), "swaps out of the window on lane 3");

    // Lane 0 waits while lane 1 swaps, with no stall
    swap_lane(0, 3000);
    wait_sent();
    earlier = model.rejected[0];
    plan_q[1].delete();
    plan_partial(1, 1);
    while (plan_q[1].size() != 0) begin
      plan_item_t item;
      item = plan_q[1].pop_front();
      send(fill_ignored(item.m));
      if (rand_below(3) == 0)
        send(msg_eq_tap(0, 1, 2, 8'h33));
    end
    swap_lane(1, LEAD);
    send(msg_table_lo(0, 8'h01, 16'hFFFF));
    wait_sent();
    check_model(model.rejected[0] > earlier && model.pending(0) && model.pending(1), "lane 0 waits while lane 1 swaps");
    wait_not_pending(1);
    expect_reg(REG_SWAP_PENDING, 16'h0001);

    // Later low half pending, mismatched high half rejected
    earlier = model.rejected[2];
    send(msg_table_lo(2, 8'h10, 16'hAAAA));
    send(msg_table_lo(2, 8'h20, 16'hBBBB));
    send(msg_table_hi(2, 8'h10, 16'hCCCC));
    send(msg_table_hi(2, 8'h20, 16'hDDDD));
    send(msg_table_hi(2, 8'h20, 16'hEEEE));
    wait_sent();
    check_model(model.rejected[2] == earlier + 2, "low half rules on lane 2");

    // A pending low half survives a swap of its lane
    send(msg_table_lo(3, 8'h33, 16'h5555));
    s = send_tagged(msg_swap(3, 0), DIR_LEAD, LEAD);
    wait_sent();
    wait_not_pending(3);
    send(msg_table_hi(3, 8'h33, 16'h6666));
    wait_sent();
    wait_not_pending(0);

    // Full set on every lane again, swapped at the counter wrap, while
    // unknown opcodes take BAD_OPCODE through its own wrap
    for (int p = 0; p < 4; p++)
      load_lane(p, 0);
    wait_sent();
    earlier          = model.bad_opcode;
    flood_sent       = 0;
    flood_bad_opcode = 1;
    while (model.symbol_count < 16'hFF00) begin
      if (model.symbol_count < 16'hF000) begin
        symbol_mode = SYM_QUIET;
        dsp_wait(500);
      end else begin
        symbol_mode = SYM_RANDOM;
        @(dsp_tick);
      end
    end
    symbol_mode = SYM_RANDOM;
    for (int p = 0; p < 4; p++)
      swap_lane(p, 16'h0120 + 16'(p));
    wait_sent();
    for (int p = 0; p < 4; p++)
      check_model(model.pending(p) && model.swap_index[p] < 16'h0100, "swap across the counter wrap");
    wait_no_swaps();

    // Read in the upper half, where a carry into bit 15 shows
    while (model.bad_opcode < 16'hC000)
      @(dsp_tick);
    ring_read(REG_BAD_OPCODE, status, value);
    while (flood_sent < 65536 + 200 - earlier)
      @(dsp_tick);
    flood_bad_opcode = 0;
    dsp_wait(400);
    check_model(model.bad_opcode < 16'h0400, "BAD_OPCODE wrapped");
    expect_reg(REG_BAD_OPCODE, model.bad_opcode);
    expect_reg(REG_SWAP_PENDING, 16'h0000);

    // Longest lead is accepted, cleared only by a reset
    swap_lane(2, 32767);
    wait_sent();
    check_model(model.pending(2), "lead 32767 accepted");
    expect_reg(REG_SWAP_PENDING, 16'h0004);
    dsp_reset_pulse(40.0);
    wait_dsp_live();
    dsp_wait(20);
    expect_reg(REG_SWAP_PENDING, 16'h0000);
    dsp_wait(400);
  endtask

  // --------------------------------------------------------------------------
  // Training and data changes
  // --------------------------------------------------------------------------
  task automatic run_training();
    start_run();

    // Whole PRBS period on every port, unprecoded
    training_permille = 1000;
    max_train_run     = 3000;
    for (int p = 0; p < 4; p++)
      train_left[p] = 0;
    dsp_wait(2100);

    // Loaded sets, then quick changes between training and data
    training_permille = 500;
    max_train_run     = 4;
    max_data_run      = 4;
    for (int p = 0; p < 4; p++)
      train_left[p] = 0;
    for (int p = 0; p < 4; p++)
      load_lane(p, 1);
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD + 2 * p);
    wait_sent();
    wait_no_swaps();
    dsp_wait(400);

    // Long runs across swaps
    training_permille = 300;
    max_train_run     = 60;
    max_data_run      = 90;
    auto_enable       = 1;
    auto_permille     = 1000;
    noise_permille    = 20;
    plan_style        = 0;
    min_lead          = LEAD;
    max_lead          = 100;
    dsp_wait(4000);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // dsp reset alone
  // --------------------------------------------------------------------------
  task automatic run_dsp_reset();
    int          status;
    logic [15:0] value;
    int          step;
    start_run();
    training_permille = 50;
    max_train_run     = 20;
    max_data_run      = 200;

    // Mid-traffic, with tables loaded and messages flowing
    auto_enable    = 1;
    auto_permille  = 1000;
    noise_permille = 50;
    plan_style     = 1;
    min_lead       = LEAD;
    max_lead       = 120;
    ring_auto      = 1;
    ring_auto_kind = 0;
    dsp_wait(3000);
    #(0.37 * dsp_period);
    dsp_reset_pulse(40.0);
    wait_dsp_live();
    dsp_wait(1500);
    auto_enable = 0;
    wait_sent();

    // Mid message sequence, the sender goes on where it was
    load_lane(0, 0);
    while (directed_q.size() > 300 || directed_q[0].m[31:28] != OP_TABLE_HI)
      @(dsp_tick);
    dsp_reset_pulse(40.0);
    wait_dsp_live();
    wait_sent();
    check_model(model.rejected[0] <= 1, "messages after the reset are framed");
    load_lane(0, 0);
    swap_lane(0, LEAD);
    wait_sent();
    wait_no_swaps();
    dsp_wait(300);

    // Each step of a ring access
    ring_auto = 0;
    ring_idle();
    for (step = 0; step < 28; step++) begin
      logic [15:0] tag;
      logic [15:0] first;
      int          first_status;
      real         offset;
      tag = new_tag();
      if (step % 2 == 0)
        push_bytes(8'h40, REG_SCRATCH, 8'(step), 8'hA5, 8'h00, 5, tag);
      else
        push_bytes(8'h00, REG_REJECTED, 8'h00, 8'h00, 8'h00, 5, tag);
      while (!tag_b0_seen[tag])
        @(cfg_tick);
      offset = tag_b0_time[tag] + (step / 2) * cfg_period + 0.3 * step - $realtime;
      if (offset > 0)
        #(offset);
      dsp_reset_pulse(40.0);
      first = new_tag();
      if (step % 4 < 2)
        push_bytes(8'h40, REG_SCRATCH, 8'h5C, 8'(step), 8'h00, 5, first);
      else
        push_bytes(8'h00, REG_SCRATCH, 8'h00, 8'h00, 8'h00, 5, first);
      ring_wait(tag, status, value);
      ring_wait(first, first_status, value);
      ring_read(REG_SCRATCH, status, value);
      if (status != 1)
        fail($sformatf("read after a dsp reset at step %0d: status %0d", step, status));
      ring_idle();
    end

    // Long reset: every frame inside it is answered 0x02
    dsp_reset_assert();
    #(100.0);
    for (int i = 0; i < 6; i++) begin
      ring_frame(2'd1, 6'd0, REG_SCRATCH, 16'(i), 8'h00, status, value);
      ring_frame(2'd0, 6'd2, REG_SCRATCH, 16'h0, 8'h00, status, value);
    end
    dsp_reset_release();
    ring_write(REG_SCRATCH, 16'h7E7E, status);
    wait_dsp_live();
    dsp_wait(100);
    ring_read(REG_SCRATCH, status, value);
    ring_read(REG_ID, status, value);
    dsp_wait(300);
  endtask

  // --------------------------------------------------------------------------
  // cfg reset alone
  // --------------------------------------------------------------------------
  task automatic run_cfg_reset();
    int          status;
    logic [15:0] value;
    start_run();
    training_permille = 50;
    max_train_run     = 20;
    max_data_run      = 200;
    auto_enable       = 1;
    auto_permille     = 1000;
    noise_permille    = 50;
    plan_style        = 1;
    min_lead          = LEAD;
    max_lead          = 120;

    // Mid-traffic on the ring
    ring_auto      = 1;
    ring_auto_kind = 0;
    cfg_wait(60);
    #(3.1);
    ring_auto = 0;
    cfg_reset_pulse(40.0);
    ring_q.delete();
    ring_read(REG_ID, status, value);
    ring_read(REG_SCRATCH, status, value);

    // Each step of a ring access
    ring_idle();
    for (int step = 0; step < 28; step++) begin
      logic [15:0] tag;
      logic [15:0] first;
      int          first_status;
      real         offset;
      tag = new_tag();
      if (step % 2 == 0)
        push_bytes(8'h40, REG_SCRATCH, 8'h3C, 8'(step), 8'h00, 5, tag);
      else
        push_bytes(8'h00, REG_SWAPS, 8'h00, 8'h00, 8'h00, 5, tag);
      while (!tag_b0_seen[tag])
        @(cfg_tick);
      offset = tag_b0_time[tag] + (step / 2) * cfg_period + 0.7 * step - $realtime;
      if (offset > 0)
        #(offset);
      cfg_reset_pulse(40.0);
      ring_q.delete();
      first = new_tag();
      if (step % 4 < 2)
        push_bytes(8'h40, REG_SCRATCH, 8'hC3, 8'(step), 8'h00, 5, first);
      else
        push_bytes(8'h00, REG_SCRATCH, 8'h00, 8'h00, 8'h00, 5, first);
      ring_wait(tag, status, value);
      ring_wait(first, first_status, value);
      ring_read(REG_SCRATCH, status, value);
      if (status != 1)
        fail($sformatf("read after a cfg reset at step %0d: status %0d", step, status));
      ring_idle();
    end

    // Bytes during a long reset are dropped
    cfg_reset_assert();
    #(7.0);
    ring_into_reset = 1;
    push_bytes(8'h40, REG_SCRATCH, 8'hDE, 8'hAD, 8'h00, 3, 16'h0);
    push_bytes(8'h00, REG_ID, 8'h00, 8'h00, 8'h00, 3, 16'h0);
    #(180.0);
    ring_into_reset = 0;
    ring_q.delete();
    cfg_reset_release();
    ring_read(REG_SCRATCH, status, value);
    ring_auto = 1;
    dsp_wait(1500);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Resets at their minimum length, from a random start state
  // --------------------------------------------------------------------------
  task automatic run_min_resets();
    int          status;
    logic [15:0] value;

    // Both pins high over the random state, then both at the minimum
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(25.0);
    @(cfg_tick);
    fork
      cfg_reset_pulse(40.0);
      begin
        @(dsp_tick);
        dsp_reset_pulse(40.0);
      end
    join
    wait_dsp_live();

    training_permille = 80;
    max_train_run     = 20;
    max_data_run      = 100;
    auto_enable       = 1;
    auto_permille     = 1000;
    noise_permille    = 60;
    plan_style        = -1;
    min_lead          = LEAD;
    max_lead          = 150;
    ring_auto         = 1;
    ring_auto_kind    = 0;
    dsp_wait(2500);

    // Alone, together and staggered, at the minimum, each at a random phase
    for (int round = 0; round < 12; round++) begin
      #(0.113 * rand_below(100));
      case (round % 4)
        0: begin @(dsp_tick); dsp_reset_pulse(40.0); end
        1: begin @(cfg_tick); cfg_reset_pulse(40.0); end
        2: both_resets_pulse(40.0);
        default: begin
          fork
            begin @(dsp_tick); dsp_reset_pulse(40.0); end
            begin #(17.0); @(cfg_tick); cfg_reset_pulse(40.0); end
          join
        end
      endcase
      dsp_wait(600 + rand_below(400));
    end

    // Together, at each step of a ring access
    ring_auto = 0;
    ring_idle();
    for (int step = 0; step < 14; step++) begin
      logic [15:0] tag;
      real         offset;
      tag = new_tag();
      push_bytes(step % 2 ? 8'h00 : 8'h40, REG_SCRATCH, 8'h66, 8'(step), 8'h00, 5, tag);
      while (!tag_b0_seen[tag])
        @(cfg_tick);
      offset = tag_b0_time[tag] + step * cfg_period + 1.9 - $realtime;
      if (offset > 0)
        #(offset);
      both_resets_pulse(40.0);
      ring_q.delete();
      ring_wait(tag, status, value);
      ring_read(REG_SCRATCH, status, value);
      ring_idle();
    end
    ring_auto = 1;
    dsp_wait(1500);
    settle();
    for (int a = REG_PAR_CTRL; a <= REG_PAR_COUNT + 3; a++)
      ring_read(8'(a), status, value);
  endtask

  // --------------------------------------------------------------------------
  // Ring node and register map
  // --------------------------------------------------------------------------
  task automatic run_ring();
    int          status;
    logic [15:0] value;
    start_run();
    training_permille = 50;
    max_train_run     = 10;
    max_data_run      = 100;

    // Every address read after reset, then written, then read again
    begin
      logic [15:0] tags [256];
      for (int a = 0; a < 256; a++) begin
        tags[a] = new_tag();
        push_bytes(8'h00, 8'(a), 8'h00, 8'h00, 8'h00, 5, tags[a]);
      end
      for (int a = 0; a < 256; a++) begin
        ring_wait(tags[a], status, value);
        if (status != (reg_mapped(8'(a)) ? 1 : 4))
          fail($sformatf("read of %h after reset: status %0d", a, status));
        if (a != REG_SYMBOL_COUNT && value !== (a == REG_ID ? ID_VALUE : 16'h0000))
          fail($sformatf("read of %h after reset: %h", a, value));
      end
      for (int a = 0; a < 256; a++) begin
        tags[a] = new_tag();
        push_bytes(8'h40, 8'(a), 8'(a), 8'(~a), 8'h00, 5, tags[a]);
      end
      for (int a = 0; a < 256; a++) begin
        ring_wait(tags[a], status, value);
        if (status != (reg_writable(8'(a)) ? 1 : 4))
          fail($sformatf("write of %h: status %0d", a, status));
      end
    end
    for (int a = 0; a < 8'h24; a++)
      if (reg_mapped(8'(a)))
        ring_read(8'(a), status, value);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_SCRATCH, 16'h01FE);

    // PAR_CTRL holds bits 1:0 of its pattern. No PAR_STATUS pattern has bit 15
    // set, so nothing was cleared.
    for (int p = 0; p < 4; p++) begin
      expect_reg(REG_PAR_CTRL + 8'(p), {14'b0, ~2'(p)});
      expect_reg(REG_PAR_STATUS + 8'(p), 16'h0000);
      expect_reg(REG_PAR_COUNT + 8'(p), 16'h0000);
    end

    // Operations 2 and 3, frames for other nodes, answered frames
    for (int i = 0; i < 8; i++) begin
      ring_frame(2'(2 + i % 2), 6'd0, 8'(i), 16'(rand32()), 8'h00, status, value);
      if (status != 5)
        fail($sformatf("operation %0d answered %0d", 2 + i % 2, status));
    end
    for (int i = 0; i < 10; i++)
      ring_frame(2'd1, 6'(1 + rand_below(63)), REG_SCRATCH, 16'(rand32()), 8'h00, status, value);
    for (int i = 0; i < 10; i++)
      ring_frame(2'd1, 6'd0, REG_SCRATCH, 16'(rand32()), 8'(rand_range(1, 255)), status, value);
    expect_reg(REG_SCRATCH, 16'h01FE);
    ring_write(REG_SCRATCH, 16'hFFFF, status);
    expect_reg(REG_SCRATCH, 16'hFFFF);

    // Short and long runs
    for (int i = 1; i <= 12; i++)
      push_run(i);
    ring_idle();

    // Frames closer than ten cycles may be busy; a write is made only when done
    for (int i = 0; i < 40; i++) begin
      logic [15:0] tag;
      tag = new_tag();
      push_bytes(rand_below(2) ? 8'h40 : 8'h00, REG_SCRATCH, 8'(rand32()), 8'(rand32()), 8'h00,
                 rand_range(1, 4), tag);
    end
    ring_idle();
    ring_read(REG_SCRATCH, status, value);

    // Counters read while they change, across byte boundaries. Lane 3
    // takes a lead whose bit 13 alone lies above the minimum.
    swap_lane(0, 30000);
    swap_lane(1, 30000);
    swap_lane(3, 8192 + 16);
    wait_sent();
    check_model(model.pending(3), "lead 8208 accepted");
    ring_auto      = 1;
    ring_auto_kind = 1;
    for (int i = 0; i < 1400; i++) begin
      if (i % 2 == 0)
        send({4'(rand_range(1, 5)), 2'(rand_below(2)), 26'(rand32())});
      else
        send({4'(rand_range(6, 15)), 2'd2, 26'(rand32())});
    end
    wait_sent();
    ring_auto = 0;
    ring_idle();
    check_model(model.rejected[0] > 16'h00FF && model.bad_opcode > 16'h01FF, "counters crossed a byte");
    for (int a = 0; a < 8'h24; a++)
      if (reg_mapped(8'(a)))
        ring_read(8'(a), status, value);

    // Every address written with ones, then with zeros, and read after each
    for (int pass = 0; pass < 2; pass++) begin
      logic [15:0] pattern;
      logic [15:0] tags [256];
      pattern = (pass == 0) ? 16'hFFFF : 16'h0000;
      for (int a = 0; a < 256; a++) begin
        tags[a] = new_tag();
        push_bytes(8'h40, 8'(a), pattern[15:8], pattern[7:0], 8'h00, 5, tags[a]);
      end
      for (int a = 0; a < 256; a++) begin
        ring_wait(tags[a], status, value);
        if (status != (reg_writable(8'(a)) ? 1 : 4))
          fail($sformatf("write of %h to %h: status %0d", pattern, a, status));
      end
      for (int a = 0; a < 256; a++) begin
        tags[a] = new_tag();
        push_bytes(8'h00, 8'(a), 8'h00, 8'h00, 8'h00, 5, tags[a]);
      end
      for (int a = 0; a < 256; a++) begin
        ring_wait(tags[a], status, value);
        if (status != (reg_mapped(8'(a)) ? 1 : 4))
          fail($sformatf("read of %h after writing %h: status %0d", a, pattern, status));
      end
      expect_reg(REG_SCRATCH, pattern);
      expect_reg(REG_ID, ID_VALUE);
      for (int p = 0; p < 4; p++) begin
        expect_reg(REG_PAR_CTRL + 8'(p), pattern & 16'h0003);
        expect_reg(REG_PAR_STATUS + 8'(p), 16'h0000);
        expect_reg(REG_PAR_COUNT + 8'(p), 16'h0000);
      end
    end

    // Parity registers in frames for other nodes, answered frames and
    // operations 2 and 3
    for (int i = 0; i < 12; i++) begin
      logic [7:0] addr;
      addr = REG_PAR_CTRL + 8'(i);
      ring_frame(2'd1, 6'(1 + rand_below(63)), addr, 16'hFFFF, 8'h00, status, value);
      ring_frame(2'd1, 6'd0, addr, 16'hFFFF, 8'(rand_range(1, 255)), status, value);
      ring_frame(2'(2 + i % 2), 6'd0, addr, 16'hFFFF, 8'h00, status, value);
      if (status != 5)
        fail($sformatf("operation %0d on %h answered %0d", 2 + i % 2, addr, status));
    end
    for (int p = 0; p < 4; p++)
      expect_reg(REG_PAR_CTRL + 8'(p), 16'h0000);

    // A dsp reset clears the controls
    for (int p = 0; p < 4; p++)
      write_reg(REG_PAR_CTRL + 8'(p), 16'(p));
    dsp_reset_pulse(40.0);
    wait_dsp_live();
    dsp_wait(200);
    for (int a = REG_PAR_CTRL; a <= REG_PAR_COUNT + 3; a++)
      expect_reg(8'(a), 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Parity check, recording and its registers
  // --------------------------------------------------------------------------
  task automatic run_parity();
    int          status;
    logic [15:0] value;
    logic [15:0] there [4];
    logic [15:0] back  [4];
    int          first   [4];
    int          later   [4];
    int          other   [4];
    int          one_hot [4];
    int          swaps_before   [4];
    longint      checked_before [4];
    start_run();
    training_permille = 100;
    max_train_run     = 12;
    max_data_run      = 60;
    first   = '{5, 10, 3, 12};
    later   = '{15, 0, 9, 6};
    other   = '{10, 5, 12, 3};
    one_hot = '{1, 2, 4, 8};

    // Reset values, then CHECK and INVERT over unloaded banks
    expect_controls(16'h0000, "after reset");
    expect_quiet("after reset");
    set_controls(16'h0003);
    dsp_wait(400);
    expect_quiet("INVERT on an unloaded bank");

    // Macro 1 loaded while macro 0, the active bank, stays unloaded
    for (int p = 0; p < 4; p++)
      load_lane(p, 1);
    wait_sent();
    dsp_wait(LATENCY + RECORD_DELAY);
    expect_quiet("shadow loaded");

    // Every read of macro 1 fails between the two swaps, so the count is
    // the number of symbols between their indices
    swap_there_and_back(there, back);
    for (int p = 0; p < 4; p++) begin
      check_model(model.par_main[p].count_low == back[p] - there[p],
                  $sformatf("port %0d counted %0d reads between symbols %0d and %0d", p,
                            model.par_main[p].count_low, there[p], back[p]));
      check_model(model.par_main[p].address[0][8] == 1'b1, "first failing read on macro 1");
      expect_parity(p, "reads of macro 1 between two swaps");
      note($sformatf("port %0d: %0d failing reads of macro 1 from symbol %0d, first at %h", p,
                     model.par_main[p].count_low, there[p], model.par_main[p].address[0]));
    end

    // Writes that change nothing, and clears
    write_reg(REG_PAR_STATUS + 8'd1, 16'h7FFF);
    write_reg(REG_PAR_STATUS + 8'd1, 16'h0000);
    expect_parity(1, "PAR_STATUS written with bit 15 low");
    write_reg(REG_PAR_COUNT + 8'd2, 16'h0000);
    write_reg(REG_PAR_COUNT + 8'd3, 16'hFFFF);
    expect_parity(2, "PAR_COUNT written");
    expect_parity(3, "PAR_COUNT written");
    set_control(3, 16'hFFFC);
    expect_value(REG_PAR_CTRL + 8'd3, 16'h0000, "PAR_CTRL written with ones above bit 1");
    set_control(3, 16'h5557);
    expect_value(REG_PAR_CTRL + 8'd3, 16'h0003, "PAR_CTRL written with ones above bit 1");
    expect_parity(3, "PAR_CTRL written");
    clear_status(0);
    write_reg(REG_PAR_STATUS + 8'd2, 16'hFFFF);
    dsp_wait(4);
    expect_parity(0, "cleared");
    expect_parity(2, "cleared");
    check_model(model.par_main[1].count_low != 0 && model.par_main[3].count_low != 0,
                "ports 1 and 3 keep their counts");

    // cfg reset alone, mid-traffic, read by the first frame after it
    cfg_reset_pulse(40.0);
    for (int p = 0; p < 4; p++)
      expect_parity(p, "after a cfg reset");
    expect_controls(16'h0003, "after a cfg reset");

    // cfg reset at each step of a parity write
    ring_idle();
    for (int step = 0; step < 8; step++) begin
      logic [15:0] tag;
      real         offset;
      tag = new_tag();
      if (step % 2 == 0)
        push_bytes(8'h40, REG_PAR_CTRL, 8'h00, (step % 4 == 0) ? 8'h01 : 8'h02, 8'h00, 5, tag);
      else
        push_bytes(8'h40, REG_PAR_STATUS + 8'd1, 8'h80, 8'h00, 8'h00, 5, tag);
      while (!tag_b0_seen[tag])
        @(cfg_tick);
      offset = tag_b0_time[tag] + step * 1.5 * cfg_period + 0.7 * step - $realtime;
      if (offset > 0)
        #(offset);
      cfg_reset_pulse(40.0);
      ring_q.delete();
      ring_wait(tag, status, value);
      ring_read(REG_PAR_CTRL, status, value);
      ring_read(REG_PAR_STATUS + 8'd1, status, value);
      ring_read(REG_PAR_COUNT + 8'd1, status, value);
      ring_idle();
    end
    set_control(0, 16'h0003);
    clear_status(1);
    expect_parity(1, "clear after the cfg resets");

    // dsp reset alone, mid-traffic
    dsp_reset_pulse(40.0);
    ring_read(REG_PAR_STATUS + 8'd3, status, value);
    wait_dsp_live();
    dsp_wait(20);
    expect_controls(16'h0000, "after a dsp reset");
    expect_quiet("after a dsp reset");

    // Macro 0 loaded while macro 1 stays unloaded, then the same count
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD);
    wait_sent();
    wait_no_swaps();
    for (int p = 0; p < 4; p++)
      load_lane(p, 0);
    wait_sent();
    set_controls(16'h0003);
    dsp_wait(200);
    expect_quiet("INVERT on unloaded macro 1");

    // Lanes 0 and 1 send training symbols, so their first failing reads are
    // at {macro, 15 or 0, previous index}
    held_training[0] = 1;
    held_training[1] = 1;
    swap_there_and_back(there, back);
    held_training[0] = 0;
    held_training[1] = 0;
    for (int p = 0; p < 2; p++)
      check_model(model.par_main[p].address[0][7:4] == 4'd0 || model.par_main[p].address[0][7:4] == 4'd15,
                  $sformatf("port %0d: first failing read at %h is not a training read", p,
                            model.par_main[p].address[0]));
    for (int p = 0; p < 4; p++) begin
      check_model(model.par_main[p].count_low == back[p] - there[p],
                  $sformatf("port %0d counted %0d reads between symbols %0d and %0d", p,
                            model.par_main[p].count_low, there[p], back[p]));
      check_model(model.par_main[p].address[0][8] == 1'b0, "first failing read on macro 0");
      expect_parity(p, "reads of macro 0 between two swaps");
      note($sformatf("port %0d: %0d failing reads of macro 0 from symbol %0d, first at %h", p,
                     model.par_main[p].count_low, there[p], model.par_main[p].address[0]));
    end
    set_controls(16'h0001);
    for (int p = 0; p < 4; p++)
      clear_status(p);
    expect_quiet("cleared after macro 0");

    // CHECK over full and partial sets, swaps, training and rejected
    // messages. Words written by the far end never fail.
    for (int p = 0; p < 4; p++) begin
      swaps_before[p]   = model.swaps[p];
      checked_before[p] = model.checked_reads[p];
    end
    auto_enable    = 1;
    auto_permille  = 1000;
    noise_permille = 60;
    plan_style     = -1;
    min_lead       = LEAD;
    max_lead       = 200;
    ring_auto      = 1;
    ring_auto_kind = 1;
    dsp_wait(7000);
    settle();
    for (int p = 0; p < 4; p++) begin
      check_model(model.swaps[p] - swaps_before[p] >= 3,
                  $sformatf("lane %0d swapped %0d times under CHECK", p, model.swaps[p] - swaps_before[p]));
      check_model(model.checked_reads[p] - checked_before[p] >= 2000,
                  $sformatf("lane %0d had %0d checked reads in service", p, model.checked_reads[p] - checked_before[p]));
      note($sformatf("port %0d: %0d reads of loaded banks checked in service, %0d swaps", p,
                     model.checked_reads[p] - checked_before[p], model.swaps[p] - swaps_before[p]));
    end
    expect_quiet("CHECK in service");

    // INVERT without CHECK records nothing
    activate_loaded(1);
    set_controls(16'h0002);
    auto_enable = 1;
    ring_auto   = 1;
    dsp_wait(3000);
    settle();
    activate_loaded(1);
    dsp_wait(300);
    expect_quiet("INVERT without CHECK");
    set_controls(16'h0001);

    // First failing read under a held level, kept through later failures,
    // replaced after a clear
    invert_window(first, 300);
    expect_captured(first, "first failing read");
    invert_window(later, 200);
    expect_captured(first, "first failing read kept");
    for (int p = 0; p < 4; p++)
      clear_status(p);
    expect_quiet("cleared after the first failing read");
    invert_window(later, 200);
    expect_captured(later, "first failing read after a clear");
    for (int p = 0; p < 4; p++)
      clear_status(p);

    // The same on the other macro of every lane
    for (int p = 0; p < 4; p++) begin
      load_lane(p, 2);
      swap_lane(p, LEAD + p);
    end
    wait_sent();
    wait_no_swaps();
    dsp_wait(LATENCY + RECORD_DELAY);
    invert_window(other, 200);
    expect_captured(other, "first failing read on the other macro");
    for (int p = 0; p < 4; p++) begin
      clear_status(p);
      held_level[p] = -1;
    end
    expect_quiet("cleared on the other macro");

    // Controls and clears at random mid-traffic and around swaps
    auto_enable    = 1;
    ring_auto      = 1;
    ring_auto_kind = 2;
    dsp_wait(9000);
    settle();
    set_controls(16'h0001);
    for (int p = 0; p < 4; p++)
      clear_status(p);
    expect_quiet("random controls");

    // Saturation at 0xFFFF, then a clear
    activate_loaded(0);
    invert_window(one_hot, 65600);
    for (int p = 0; p < 4; p++) begin
      check_model(model.par_main[p].count_low == 16'hFFFF, $sformatf("port %0d short of saturation", p));
      expect_parity(p, "saturated");
    end
    for (int p = 0; p < 4; p++)
      clear_status(p);
    expect_quiet("cleared after saturation");

    // A clear while every read fails leaves ERROR set by the next one
    set_control(2, 16'h0003);
    dsp_wait(100);
    clear_status(2);
    dsp_wait(30);
    expect_value(REG_PAR_STATUS + 8'd2, {7'b1000000, 1'(model.active[2]), 4'(one_hot[2]), 4'(one_hot[2])},
                 "clear while reads fail");
    ring_read(REG_PAR_COUNT + 8'd2, status, value);
    set_control(2, 16'h0001);
    clear_status(2);
    for (int p = 0; p < 4; p++)
      held_level[p] = -1;

    // dsp reset at each step of a parity write, with reads failing
    set_controls(16'h0003);
    ring_idle();
    for (int step = 0; step < 8; step++) begin
      logic [15:0] tag;
      real         offset;
      activate_loaded(1);
      set_control(1, 16'h0003);
      tag = new_tag();
      if (step % 2 == 0)
        push_bytes(8'h40, REG_PAR_CTRL + 8'd1, 8'h00, 8'h01, 8'h00, 5, tag);
      else
        push_bytes(8'h40, REG_PAR_STATUS + 8'd1, 8'h80, 8'h00, 8'h00, 5, tag);
      while (!tag_b0_seen[tag])
        @(cfg_tick);
      offset = tag_b0_time[tag] + step * 1.5 * cfg_period + 0.3 * step - $realtime;
      if (offset > 0)
        #(offset);
      dsp_reset_pulse(40.0);
      ring_wait(tag, status, value);
      wait_dsp_live();
      ring_read(REG_PAR_CTRL + 8'd1, status, value);
      ring_read(REG_PAR_STATUS + 8'd1, status, value);
      ring_read(REG_PAR_COUNT + 8'd1, status, value);
      ring_idle();
    end
    settle();
    for (int a = REG_PAR_CTRL; a <= REG_PAR_COUNT + 3; a++)
      ring_read(8'(a), status, value);
  endtask

  // --------------------------------------------------------------------------
  // Power-up SRAM contents under the check
  // --------------------------------------------------------------------------
  task automatic run_power_up();
    int          status;
    logic [15:0] value;

    // Both pins high over the random state, then both at the minimum
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(25.0);
    @(cfg_tick);
    fork
      cfg_reset_pulse(40.0);
      begin
        @(dsp_tick);
        dsp_reset_pulse(40.0);
      end
    join
    wait_dsp_live();
    training_permille = 100;
    max_train_run     = 12;
    max_data_run      = 60;
    expect_controls(16'h0000, "after power-up");
    expect_quiet("after power-up");

    // A few words into macro 1, whose other words keep their power-up
    // contents, and reads of it with CHECK off. Data symbols that read
    // such words give unknown samples, which are not compared.
    poison_is_error = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++) begin
        int          a;
        logic [31:0] word;
        a    = rand_below(256);
        word = rand32();
        send(msg_table_lo(p, a, word[15:0]));
        send(msg_table_hi(p, a, word[31:16]));
      end
    set_control(2, 16'h0002);
    set_control(3, 16'hFFFE);
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD + p);
    wait_sent();
    wait_no_swaps();
    dsp_wait(2000);
    expect_quiet("power-up words with CHECK off");

    // CHECK on macro 0, never written since power-up
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD);
    wait_sent();
    wait_no_swaps();
    set_control(0, 16'h0001);
    set_control(1, 16'h0001);
    set_control(2, 16'h0003);
    set_control(3, 16'h0003);
    dsp_wait(2000);
    expect_quiet("CHECK on an unloaded bank");

    // CHECK on macro 1: a read of a power-up word may fail or not
    for (int p = 0; p < 4; p++)
      swap_lane(p, LEAD);
    set_controls(16'h0001);
    wait_sent();
    wait_no_swaps();
    dsp_wait(600);
    for (int a = REG_PAR_STATUS; a <= REG_PAR_COUNT + 3; a++)
      ring_read(8'(a), status, value);
    set_controls(16'h0000);
    for (int p = 0; p < 4; p++)
      clear_status(p);
    dsp_wait(100);
    expect_quiet("cleared after power-up words");

    // Full sets after a dsp reset, with CHECK on every port
    dsp_reset_pulse(40.0);
    wait_dsp_live();
    poison_is_error = 1;
    set_controls(16'h0001);
    auto_enable    = 1;
    auto_permille  = 1000;
    noise_permille = 40;
    plan_style     = -1;
    min_lead       = LEAD;
    max_lead       = 150;
    ring_auto      = 1;
    ring_auto_kind = 1;
    dsp_wait(5000);
    settle();
    expect_quiet("CHECK over full sets");

    // Both resets at the minimum
    both_resets_pulse(40.0);
    wait_dsp_live();
    dsp_wait(50);
    expect_controls(16'h0000, "after both resets");
    expect_quiet("after both resets");
  endtask

  // ==========================================================================
  // Main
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

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", dsp_period))
      dsp_period = 1.0;
    if (!$value$plusargs("cfg_ns=%f", cfg_period))
      cfg_period = 10.0;
    cfg_phase = 3.3 + 0.137 * (seed % 7);
    rng       = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng == 0)
      rng = 1;

    errors   = 0;
    run_over = 0;
    dsp_edge = 0;
    cfg_edge = 0;
    model    = new();

    dsp_judging     = 0;
    dsp_in_reset    = 0;
    dsp_live        = 0;
    dsp_release_req = 0;
    dsp_fall_edge   = 0;
    dsp_e3          = 0;
    dsp_fall_time   = 0.0;
    dsp_resets      = 0;
    symbol_mode     = SYM_RANDOM;
    training_permille = 0;
    max_train_run   = 1;
    max_data_run    = 1;
    for (int p = 0; p < 4; p++) begin
      train_now[p]     = 0;
      train_left[p]    = 0;
      held_level[p]    = -1;
      held_training[p] = 0;
    end
    held_valid      = 0;
    held            = '0;
    gap_left        = 0;
    auto_enable     = 0;
    auto_permille   = 0;
    noise_permille  = 0;
    min_lead        = LEAD;
    max_lead        = LEAD;
    plan_style      = 1;
    flood_bad_opcode = 0;
    flood_sent      = 0;
    case_rows       = 0;
    for (int i = 0; i < EXP_SIZE; i++) begin
      exp_edge[i]  = -1;
      snap_edge[i] = -1;
      read_edge[i] = -1;
    end
    samples_checked    = 0;
    error_sum          = 0;
    error_samples      = 0;
    throughput_matches = 0;
    throughput_cycles  = 0;
    throughput_enable  = 0;
    poison_is_error    = 1;
    case_mismatch_reference = 0;
    lat_done        = 1;
    latency_printed = 0;

    cfg_judging     = 0;
    cfg_in_reset    = 0;
    cfg_release_req = 0;
    cfg_fall_edge   = 0;
    cfg_c3          = 64'd1 << 40;
    cfg_c3_time     = 0.0;
    ring_auto       = 0;
    ring_into_reset = 0;
    ring_auto_kind  = 0;
    ring_tag_next   = 0;
    for (int i = 0; i < 65536; i++) begin
      tag_done[i]      = 0;
      tag_b0_seen[i]   = 0;
      captured_flag[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      rx_edge[i] = -1;
      fr_open[i] = 0;
    end
    run_length          = 0;
    frame_next          = 0;
    last_addressed_time = -1.0e9;
    frames_judged       = 0;
    total_swaps         = 0;
    total_rejected      = 0;
    total_bad_opcode    = 0;
    for (int i = 0; i < 8; i++)
      status_seen[i] = 0;

    $display("run %s, seed %0d, dsp_clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, dsp_period, cfg_period);

    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
      begin
        #(cfg_phase);
        forever begin
          cfg_clk = ~cfg_clk;
          #(cfg_period / 2.0);
        end
      end
      begin
        #(6.0e5);
        fail("watchdog: the run did not end within 600 us");
        finish_run();
      end
    join_none

    case (test_name)
      "cases":      run_cases();
      "workload":   run_workload();
      "random":     run_random();
      "swaps":      run_swaps();
      "training":   run_training();
      "dsp_reset":  run_dsp_reset();
      "cfg_reset":  run_cfg_reset();
      "min_resets": run_min_resets();
      "ring":       run_ring();
      "parity":     run_parity();
      "power_up":   run_power_up();
      default:      fail({"unknown test ", test_name});
    endcase
    settle();
    finish_run();
  end

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1;
    if (test_name != "cases" && !latency_printed)
      fail("the run ended before the latency was measured");
    if (test_name != "cases" && model.open_cases != 0)
      fail("bench traffic sent an unknown opcode to a lane with a pending swap");
    $display("%0d samples compared, %0d ring frames judged, statuses 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d, %0d dsp resets",
             samples_checked, frames_judged, status_seen[1], status_seen[2], status_seen[3], status_seen[4],
             status_seen[5], dsp_resets);
    add_totals();
    $display("%0d swaps accepted, %0d messages rejected, %0d unknown opcodes", total_swaps, total_rejected,
             total_bad_opcode);
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
