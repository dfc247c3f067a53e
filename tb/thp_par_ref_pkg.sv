// ============================================================================
// thp_par_ref_pkg.sv
// Parity derivative reference of datapath, messages and registers
// ============================================================================

package thp_par_ref_pkg;

  localparam int LANES     = 4;
  localparam int TAPS      = 26;
  localparam int LEAD      = 64;
  localparam int SWAP_HOLD = 12;

  // Added to P[n]: 0 truncates y[n], 32 rounds it half up
  localparam int ROUND_BIAS = 0;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_SCRATCH      = 8'h01;
  localparam logic [7:0] REG_SYMBOL_COUNT = 8'h02;
  localparam logic [7:0] REG_SWAP_PENDING = 8'h03;
  localparam logic [7:0] REG_BAD_OPCODE   = 8'h04;
  localparam logic [7:0] REG_SWAPS        = 8'h10;
  localparam logic [7:0] REG_REJECTED     = 8'h14;
  localparam logic [7:0] REG_PAR_CTRL     = 8'h18;
  localparam logic [7:0] REG_PAR_STATUS   = 8'h1C;
  localparam logic [7:0] REG_PAR_COUNT    = 8'h20;
  localparam logic [15:0] ID_VALUE        = 16'h7448;

  // --------------------------------------------------------------------------
  // Message opcodes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_TABLE_LO = 4'h1;
  localparam logic [3:0] OP_TABLE_HI = 4'h2;
  localparam logic [3:0] OP_PRE_TAP  = 4'h3;
  localparam logic [3:0] OP_EQ_TAP   = 4'h4;
  localparam logic [3:0] OP_SWAP     = 4'h5;

  function automatic logic [31:0] msg_table_lo(int lane, int addr, logic [15:0] data);
    return {OP_TABLE_LO, 2'(lane), 8'(addr), 2'b00, data};
  endfunction

  function automatic logic [31:0] msg_table_hi(int lane, int addr, logic [15:0] data);
    return {OP_TABLE_HI, 2'(lane), 8'(addr), 2'b00, data};
  endfunction

  function automatic logic [31:0] msg_pre_tap(int lane, int tap, logic [9:0] value);
    return {OP_PRE_TAP, 2'(lane), 5'b0, 5'(tap), 6'b0, value};
  endfunction

  function automatic logic [31:0] msg_eq_tap(int lane, int phase, int tap, logic [7:0] value);
    return {OP_EQ_TAP, 2'(lane), 7'b0, 1'(phase), 2'(tap), 8'b0, value};
  endfunction

  function automatic logic [31:0] msg_swap(int lane, logic [15:0] index);
    return {OP_SWAP, 2'(lane), 10'b0, index};
  endfunction

  function automatic bit reg_mapped(logic [7:0] addr);
    return addr <= 8'h04 || (addr >= 8'h10 && addr <= 8'h23);
  endfunction

  function automatic bit reg_writable(logic [7:0] addr);
    return addr == REG_SCRATCH || (addr >= REG_PAR_CTRL && addr < REG_PAR_COUNT);
  endfunction

  // Gray-coded PCS symbol to level index
  function automatic logic [3:0] gray_to_level(logic [3:0] s);
    logic [3:0] i;
    i[3] = s[3];
    i[2] = s[3] ^ s[2];
    i[1] = s[3] ^ s[2] ^ s[1];
    i[0] = s[3] ^ s[2] ^ s[1] ^ s[0];
    return i;
  endfunction

  function automatic logic [3:0] level_to_gray(logic [3:0] i);
    return i ^ (i >> 1);
  endfunction

  // ==========================================================================
  // Parity status of one port, as bounds
  // ==========================================================================
  // The dsp edge of a ring write is known only to a window, so ERROR and
  // PAR_COUNT are kept as the lowest and highest values they can hold, and
  // the captured macro index and address as a short list of candidates.
  localparam int CANDIDATES = 4;

  typedef struct packed {
    logic                       error_low;
    logic                       error_high;
    logic [15:0]                count_low;
    logic [15:0]                count_high;
    logic                       address_any;
    logic [2:0]                 address_count;
    logic [CANDIDATES-1:0][8:0] address;
  } parity_state_t;

  // Outcome of a ring write as the bench sees it
  localparam int WRITE_NONE  = 0;
  localparam int WRITE_MADE  = 1;
  localparam int WRITE_MAYBE = 2;

  function automatic parity_state_t parity_cleared();
    parity_state_t s;
    s = '0;
    return s;
  endfunction

  function automatic parity_state_t parity_add_address(parity_state_t s, logic [8:0] address);
    if (s.address_any)
      return s;
    for (int i = 0; i < int'(s.address_count); i++)
      if (s.address[i] == address)
        return s;
    if (int'(s.address_count) == CANDIDATES) begin
      s.address_any = 1;
      return s;
    end
    s.address[s.address_count] = address;
    s.address_count++;
    return s;
  endfunction

  // One failing read that is certain or only possible
  function automatic parity_state_t parity_report(parity_state_t s, bit possible, bit certain,
                                                 logic [8:0] address);
    if (!possible)
      return s;
    if (!s.error_low)
      s = parity_add_address(s, address);
    s.error_high = 1;
    if (s.count_high != 16'hFFFF)
      s.count_high++;
    if (certain) begin
      s.error_low = 1;
      if (s.count_low != 16'hFFFF)
        s.count_low++;
    end
    return s;
  endfunction

  function automatic parity_state_t parity_union(parity_state_t a, parity_state_t b);
    parity_state_t s;
    s            = a;
    s.error_low  = a.error_low && b.error_low;
    s.error_high = a.error_high || b.error_high;
    s.count_low  = (a.count_low < b.count_low) ? a.count_low : b.count_low;
    s.count_high = (a.count_high > b.count_high) ? a.count_high : b.count_high;
    if (b.address_any)
      s.address_any = 1;
    for (int i = 0; i < int'(b.address_count); i++)
      s = parity_add_address(s, b.address[i]);
    return s;
  endfunction

  // Whether a read fails under any and under every control value of a set
  function automatic void parity_fail(logic [3:0] controls, bit loaded, bit known,
                                      output bit possible, output bit certain);
    possible = 0;
    certain  = 1;
    for (int v = 0; v < 4; v++) begin
      bit check;
      bit invert;
      if (!controls[v])
        continue;
      check  = v[0];
      invert = v[1];
      if (check && loaded && (invert || !known))
        possible = 1;
      if (!(check && loaded && known && invert))
        certain = 0;
    end
    if (!possible)
      certain = 0;
  endfunction

  function automatic bit status_matches(parity_state_t s, logic [15:0] value);
    if (value[14:9] != '0)
      return 0;
    if (!value[15])
      return !s.error_low && value[8:0] == '0;
    if (!s.error_high)
      return 0;
    if (s.address_any)
      return 1;
    for (int i = 0; i < int'(s.address_count); i++)
      if (s.address[i] == value[8:0])
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Register values at one dsp_clk edge
  // ==========================================================================
  // par_control[p] has bit v set when PAR_CTRL_p may hold v.
  typedef struct packed {
    logic [63:0]              scratch;
    logic [2:0]               scratch_count;
    logic [15:0]              symbol_count;
    logic [3:0]               swap_pending;
    logic [15:0]              bad_opcode;
    logic [63:0]              swaps;
    logic [63:0]              rejected;
    logic [3:0][3:0]          par_control;
    parity_state_t [3:0]      par_state;
  } reg_view_t;

  // Returns 1 when value is what the register held in this view
  function automatic bit view_matches(reg_view_t v, logic [7:0] addr, logic [15:0] value);
    case (addr)
      REG_ID:           return value == ID_VALUE;
      REG_SCRATCH: begin
        for (int i = 0; i < 4; i++)
          if (i < int'(v.scratch_count) && value == v.scratch[16*i +: 16])
            return 1;
        return 0;
      end
      REG_SYMBOL_COUNT: return value == v.symbol_count;
      REG_SWAP_PENDING: return value == {12'b0, v.swap_pending};
      REG_BAD_OPCODE:   return value == v.bad_opcode;
      8'h10, 8'h11, 8'h12, 8'h13: return value == v.swaps[16*(addr-8'h10) +: 16];
      8'h14, 8'h15, 8'h16, 8'h17: return value == v.rejected[16*(addr-8'h14) +: 16];
      8'h18, 8'h19, 8'h1A, 8'h1B:
        return value[15:2] == '0 && v.par_control[addr-REG_PAR_CTRL][value[1:0]];
      8'h1C, 8'h1D, 8'h1E, 8'h1F:
        return status_matches(v.par_state[addr-REG_PAR_STATUS], value);
      8'h20, 8'h21, 8'h22, 8'h23:
        return value >= v.par_state[addr-REG_PAR_COUNT].count_low
            && value <= v.par_state[addr-REG_PAR_COUNT].count_high;
      default:          return value == 16'h0000;
    endcase
  endfunction

  // ==========================================================================
  // Model of the dsp domain
  // ==========================================================================
  class thp_model;

    // Banks, by physical bank; active[p] is the bank the next symbol reads
    logic [9:0]  pre_tap    [LANES][2][TAPS+1];
    logic [7:0]  eq_tap     [LANES][2][2][4];
    logic [31:0] table_word [LANES][2][256];
    bit          word_known [LANES][2][256];
    bit          loaded     [LANES][2];
    int          active     [LANES];

    // Swap control
    bit          swap_waiting [LANES];
    bit          swap_live    [LANES];
    logic [15:0] swap_index   [LANES];

    // Pending low halves
    bit          low_valid [LANES];
    logic [7:0]  low_addr  [LANES];
    logic [15:0] low_data  [LANES];

    // Loop state; history[p][k] is y[n-k]
    logic [7:0]  history        [LANES][TAPS+1];
    logic [3:0]  previous_level [LANES];
    logic [10:0] prbs           [LANES];
    bit          poisoned       [LANES];

    // Last symbol of each lane: v[n] without ROUND_BIAS, and whether it is
    // a data symbol that the feedback filter acts on and that the equalizer
    // sends unchanged
    logic [13:0] unquantized    [LANES];
    bit          plain_output   [LANES];

    // Table read of the last symbol of each lane: {macro, i[n], i[n-1]}
    bit          read_loaded  [LANES];
    bit          read_known   [LANES];
    logic [8:0]  read_address [LANES];

    // Registers
    logic [15:0] symbol_count;
    logic [15:0] swaps    [LANES];
    logic [15:0] rejected [LANES];
    logic [15:0] bad_opcode;

    // Parity status. par_cleared is the status if the clear under way is
    // made at some edge of its window, and par_prior the status that the
    // registers may still reach between a dsp reset at the pin and its
    // effect, for symbols of the previous epoch.
    parity_state_t par_main    [LANES];
    parity_state_t par_cleared [LANES];
    parity_state_t par_prior   [LANES];
    logic [3:0]    prior_control [LANES];
    longint        checked_reads [LANES];
    bit            prior_live;
    longint        prior_until;
    int            epoch;

    // PAR_CTRL as sets of values: control_settled once the writes under way
    // have ended, control_range for the edges until then
    logic [3:0]    control_settled     [LANES];
    logic [3:0]    control_range       [LANES];
    logic [1:0]    control_queue       [LANES][$];
    int            control_crossed     [LANES];
    longint        control_settle_edge [LANES];

    // Clears of PAR_STATUS under way
    int            clear_frames      [LANES];
    bit            clear_open        [LANES];
    bit            clear_made        [LANES];
    bit            clear_maybe       [LANES];
    longint        clear_settle_edge [LANES];

    // SCRATCH, as the set of values it may hold after accesses whose
    // outcome the specification leaves open
    logic [15:0] scratch [4];
    int          scratch_count;

    // Cases the specification leaves open, seen in the traffic
    int          open_cases;

    function new();
      for (int p = 0; p < LANES; p++)
        for (int b = 0; b < 2; b++)
          for (int a = 0; a < 256; a++) begin
            table_word[p][b][a] = '0;
            word_known[p][b][a] = 0;
          end
      open_cases = 0;
      epoch      = 0;
      for (int p = 0; p < LANES; p++) begin
        checked_reads[p] = 0;
        control_queue[p].delete();
        control_settle_edge[p] = -1;
        clear_frames[p]        = 0;
        clear_open[p]          = 0;
        clear_settle_edge[p]   = -1;
      end
      reset();
      prior_live = 0;
    endfunction

    // ------------------------------------------------------------------------
    // dsp reset
    // ------------------------------------------------------------------------
    // Table contents are kept by the SRAMs, but which macro becomes the
    // active bank after a reset is not specified, so every word is taken as
    // unknown again.
    function void reset();
      for (int p = 0; p < LANES; p++) begin
        for (int b = 0; b < 2; b++) begin
          for (int k = 0; k <= TAPS; k++)
            pre_tap[p][b][k] = '0;
          for (int h = 0; h < 2; h++)
            for (int j = 0; j < 4; j++)
              eq_tap[p][b][h][j] = (j == 0) ? 8'd64 : 8'd0;
          for (int a = 0; a < 256; a++)
            word_known[p][b][a] = 0;
          loaded[p][b] = 0;
        end
        active[p]         = 0;
        swap_waiting[p]   = 0;
        swap_live[p]      = 0;
        swap_index[p]     = '0;
        low_valid[p]      = 0;
        low_addr[p]       = '0;
        low_data[p]       = '0;
        for (int k = 0; k <= TAPS; k++)
          history[p][k] = '0;
        previous_level[p] = '0;
        prbs[p]           = 11'h7FF - 11'(p);
        poisoned[p]       = 0;
        unquantized[p]    = '0;
        plain_output[p]   = 0;
        swaps[p]          = '0;
        rejected[p]       = '0;
        read_loaded[p]    = 0;
        read_known[p]     = 0;
        read_address[p]   = '0;
      end
      symbol_count      = '0;
      bad_opcode        = '0;
      scratch_only(16'h0000);
      parity_reset();
    endfunction

    // Writes of PAR_CTRL still under way may land before the reset, and be
    // cleared, or after it.
    function void parity_reset();
      for (int p = 0; p < LANES; p++) begin
        par_prior[p]     = parity_state(p);
        prior_control[p] = control_range[p];
        par_main[p]      = parity_cleared();
        par_cleared[p]   = parity_cleared();
        control_settled[p] = 4'b0001;
        control_range[p]   = 4'b0001;
        foreach (control_queue[p][i])
          control_range[p][control_queue[p][i]] = 1;
        control_crossed[p] = control_queue[p].size();
      end
      prior_live  = 1;
      prior_until = 0;
      epoch++;
    endfunction

    function void scratch_only(logic [15:0] value);
      scratch[0]    = value;
      scratch_count = 1;
    endfunction

    function void scratch_add(logic [15:0] value);
      for (int i = 0; i < scratch_count; i++)
        if (scratch[i] == value)
          return;
      if (scratch_count < 4) begin
        scratch[scratch_count] = value;
        scratch_count++;
      end else begin
        scratch[3] = value;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the traffic generators
    // ------------------------------------------------------------------------
    function bit pending(int p);
      return swap_waiting[p] || swap_live[p];
    endfunction

    function int shadow(int p);
      return 1 - active[p];
    endfunction

    function bit shadow_loaded(int p);
      return loaded[p][shadow(p)];
    endfunction

    function bit shadow_complete(int p);
      for (int a = 0; a < 256; a++)
        if (!word_known[p][shadow(p)][a])
          return 0;
      return 1;
    endfunction

    function bit feedback_active(int p, int bank);
      for (int k = 1; k <= TAPS; k++)
        if (pre_tap[p][bank][k] != '0)
          return 1;
      return 0;
    endfunction

    function bit identity_equalizer(int p, int bank);
      for (int h = 0; h < 2; h++)
        for (int j = 0; j < 4; j++)
          if (eq_tap[p][bank][h][j] != ((j == 0) ? 8'd64 : 8'd0))
            return 0;
      return 1;
    endfunction

    function reg_view_t view();
      reg_view_t v;
      v.scratch       = {scratch[3], scratch[2], scratch[1], scratch[0]};
      v.scratch_count = 3'(scratch_count);
      v.symbol_count  = symbol_count;
      for (int p = 0; p < LANES; p++) begin
        v.swap_pending[p]      = pending(p);
        v.swaps[16*p +: 16]    = swaps[p];
        v.rejected[16*p +: 16] = rejected[p];
        v.par_control[p]       = control_range[p];
        v.par_state[p]         = parity_state(p);
        if (prior_live) begin
          v.par_control[p] |= prior_control[p];
          v.par_state[p]    = parity_union(v.par_state[p], par_prior[p]);
        end
      end
      v.bad_opcode = bad_opcode;
      return v;
    endfunction

    function parity_state_t parity_state(int p);
      if (clear_open[p])
        return parity_union(par_main[p], par_cleared[p]);
      return par_main[p];
    endfunction

    // Status and count are exact when no write is under way and every
    // recorded read was certain
    function bit parity_exact(int p);
      parity_state_t s;
      s = parity_state(p);
      if (prior_live || clear_open[p] || control_range[p] != control_settled[p])
        return 0;
      if (s.count_low != s.count_high || s.error_low != s.error_high)
        return 0;
      return !s.error_high || (!s.address_any && s.address_count == 3'd1);
    endfunction

    function logic [15:0] parity_status_value(int p);
      if (!par_main[p].error_high)
        return 16'h0000;
      return {7'b1000000, par_main[p].address[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Parity check and recording
    // ------------------------------------------------------------------------
    // A read recorded at this edge, of a symbol captured in the given epoch
    function void parity_read(int p, int symbol_epoch, bit loaded, bit known, logic [8:0] address);
      bit possible;
      bit certain;
      if (symbol_epoch == epoch) begin
        if (loaded && (control_range[p] & 4'b0101) == '0)
          checked_reads[p]++;
        parity_fail(control_range[p], loaded, known, possible, certain);
        par_main[p] = parity_report(par_main[p], possible, certain, address);
        if (clear_open[p])
          par_cleared[p] = parity_report(par_cleared[p], possible, 0, address);
      end else if (prior_live && symbol_epoch == epoch - 1) begin
        parity_fail(prior_control[p], loaded, known, possible, certain);
        par_prior[p] = parity_report(par_prior[p], possible, certain, address);
      end
    endfunction

    // Ends the windows of writes whose last frame has been answered
    function void parity_advance(longint edge_now);
      for (int p = 0; p < LANES; p++) begin
        if (control_settle_edge[p] >= 0 && edge_now >= control_settle_edge[p]) begin
          control_range[p]       = control_settled[p];
          control_settle_edge[p] = -1;
        end
        if (clear_open[p] && clear_settle_edge[p] >= 0 && edge_now >= clear_settle_edge[p]) begin
          if (clear_made[p])
            par_main[p] = par_cleared[p];
          else if (clear_maybe[p])
            par_main[p] = parity_union(par_main[p], par_cleared[p]);
          clear_open[p]        = 0;
          clear_settle_edge[p] = -1;
        end
      end
      if (prior_live && edge_now > prior_until)
        prior_live = 0;
    endfunction

    function void control_begin(int p, logic [1:0] value);
      control_queue[p].push_back(value);
      control_range[p][value] = 1;
      control_settle_edge[p]  = -1;
    endfunction

    // A write that was under way at a dsp reset may have landed before it
    function void control_end(int p, int outcome, longint edge_now);
      logic [1:0] value;
      if (control_queue[p].size() == 0)
        return;
      value = control_queue[p].pop_front();
      if (control_crossed[p] > 0) begin
        control_crossed[p]--;
        if (outcome == WRITE_MADE)
          outcome = WRITE_MAYBE;
      end
      if (outcome == WRITE_MADE)
        control_settled[p] = 4'b0001 << value;
      else if (outcome == WRITE_MAYBE)
        control_settled[p][value] = 1;
      control_range[p] |= control_settled[p];
      if (control_queue[p].size() == 0)
        control_settle_edge[p] = edge_now + 4;
    endfunction

    function void clear_begin(int p);
      if (!clear_open[p]) begin
        clear_open[p]  = 1;
        clear_made[p]  = 0;
        clear_maybe[p] = 0;
        par_cleared[p] = parity_cleared();
      end
      clear_frames[p]++;
      clear_settle_edge[p] = -1;
    endfunction

    function void clear_end(int p, int outcome, longint edge_now);
      if (clear_frames[p] == 0)
        return;
      clear_frames[p]--;
      if (outcome == WRITE_MADE)
        clear_made[p] = 1;
      else if (outcome == WRITE_MAYBE)
        clear_maybe[p] = 1;
      if (clear_frames[p] == 0)
        clear_settle_edge[p] = edge_now + 2;
    endfunction

    // ------------------------------------------------------------------------
    // Back-channel message captured with the symbol of the given index
    // ------------------------------------------------------------------------
    function void message(logic [31:0] m, logic [15:0] index);
      logic [3:0]  opcode;
      int          lane;
      int          bank;
      int          tap;
      logic [15:0] lead;
      opcode = m[31:28];
      lane   = int'(m[27:26]);
      bank   = shadow(lane);

      if (opcode == 4'h0 || opcode > OP_SWAP) begin
        if (pending(lane))
          open_cases++;
        bad_opcode++;
        return;
      end

      if (pending(lane)) begin
        rejected[lane]++;
        return;
      end

      case (opcode)
        OP_TABLE_LO: begin
          low_valid[lane] = 1;
          low_addr[lane]  = m[25:18];
          low_data[lane]  = m[15:0];
        end
        OP_TABLE_HI: begin
          if (low_valid[lane] && low_addr[lane] == m[25:18]) begin
            table_word[lane][bank][m[25:18]] = {m[15:0], low_data[lane]};
            word_known[lane][bank][m[25:18]] = 1;
            loaded[lane][bank]               = 1;
            low_valid[lane]                  = 0;
          end else begin
            rejected[lane]++;
          end
        end
        OP_PRE_TAP: begin
          tap = int'(m[20:16]);
          if (tap < 1 || tap > TAPS)
            rejected[lane]++;
          else
            pre_tap[lane][bank][tap] = m[9:0];
        end
        OP_EQ_TAP: begin
          eq_tap[lane][bank][m[18]][m[17:16]] = m[7:0];
        end
        default: begin
          lead = m[15:0] - index;
          if (lead >= 16'(LEAD) && lead <= 16'd32767) begin
            swaps[lane]++;
            swap_waiting[lane] = 1;
            swap_index[lane]   = m[15:0];
          end else begin
            rejected[lane]++;
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // One symbol on every port: message first, then the datapath
    // ------------------------------------------------------------------------
    function void step(input logic [15:0] symbols, input logic [3:0] training,
                       input bit message_valid, input logic [31:0] m,
                       output logic [63:0] samples, output logic [3:0] known);
      logic [15:0] index;
      index = symbol_count;

      // Swap flags
      for (int p = 0; p < LANES; p++)
        if (swap_waiting[p] && swap_index[p] == index) begin
          active[p]       = 1 - active[p];
          swap_waiting[p] = 0;
          swap_live[p]    = 1;
        end

      if (message_valid)
        message(m, index);

      for (int p = 0; p < LANES; p++)
        if (swap_live[p] && index == swap_index[p] + 16'(SWAP_HOLD))
          swap_live[p] = 0;

      // Lanes
      for (int p = 0; p < LANES; p++) begin
        logic [15:0] lane_samples;
        lane_symbol(p, symbols[4*p +: 4], training[p], lane_samples);
        samples[16*p +: 16] = lane_samples;
        known[p] = !poisoned[p];
      end

      symbol_count = index + 16'd1;
    endfunction

    function void lane_symbol(input int p, input logic [3:0] symbol, input bit training,
                              output logic [15:0] lane_samples);
      int          bank;
      logic [3:0]  level;
      int          x;
      int          sum;
      int          correction;
      logic [1:0]  region;
      logic [7:0]  address;
      logic [31:0] word;
      logic [7:0]  y;
      bank = active[p];

      // Mapper and training generator
      if (training) begin
        level   = prbs[p][10] ? 4'd15 : 4'd0;
        prbs[p] = {prbs[p][9:0], prbs[p][10] ^ prbs[p][8]};
      end else begin
        level = gray_to_level(symbol);
      end
      x = 8 * (2 * int'(level) - 15);

      // Table read, checked for data and training symbols alike
      read_loaded[p]  = loaded[p][bank];
      read_known[p]   = word_known[p][bank][{level, previous_level[p]}];
      read_address[p] = {1'(bank), level, previous_level[p]};

      // Precoder
      plain_output[p] = 0;
      if (training) begin
        y = 8'(x);
      end else begin
        sum = x * 64 + ROUND_BIAS;
        for (int k = 1; k <= TAPS; k++)
          sum += int'($signed(pre_tap[p][bank][k])) * int'($signed(history[p][k]));
        if (loaded[p][bank]) begin
          region  = history[p][1][7:6];
          address = {level, previous_level[p]};
          if (!word_known[p][bank][address])
            poisoned[p] = 1;
          word       = table_word[p][bank][address];
          correction = int'($signed(word[8*region +: 8]));
          sum += correction * 4;
        end
        y = sum[13:6];
        unquantized[p]  = 14'(sum - ROUND_BIAS);
        plain_output[p] = feedback_active(p, bank) && identity_equalizer(p, bank);
      end

      for (int k = TAPS; k >= 2; k--)
        history[p][k] = history[p][k-1];
      history[p][1]     = y;
      previous_level[p] = level;

      // Equalizer over y[n] .. y[n-3]
      for (int h = 0; h < 2; h++) begin
        int acc;
        int q;
        acc = 0;
        for (int j = 0; j < 4; j++)
          acc += int'($signed(eq_tap[p][bank][h][j])) * int'($signed(history[p][j+1]));
        q = acc >>> 6;
        if (q > 127)
          q = 127;
        if (q < -128)
          q = -128;
        lane_samples[8*h +: 8] = 8'(q);
      end
    endfunction

  endclass

endpackage
