// ============================================================================
// thp_ref_pkg.sv
// Bench reference of datapath, messages and registers
// ============================================================================

package thp_ref_pkg;

  localparam int LANES     = 4;
  localparam int TAPS      = 26;
  localparam int LEAD      = 64;
  localparam int SWAP_HOLD = 12;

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
    return addr <= 8'h04 || (addr >= 8'h10 && addr <= 8'h17);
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
  // Register values at one dsp_clk edge
  // ==========================================================================
  typedef struct packed {
    logic [63:0] scratch;
    logic [2:0]  scratch_count;
    logic [15:0] symbol_count;
    logic [3:0]  swap_pending;
    logic [15:0] bad_opcode;
    logic [63:0] swaps;
    logic [63:0] rejected;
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
      default:          return value == 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] view_value(reg_view_t v, logic [7:0] addr);
    case (addr)
      REG_ID:           return ID_VALUE;
      REG_SCRATCH:      return v.scratch[15:0];
      REG_SYMBOL_COUNT: return v.symbol_count;
      REG_SWAP_PENDING: return {12'b0, v.swap_pending};
      REG_BAD_OPCODE:   return v.bad_opcode;
      8'h10, 8'h11, 8'h12, 8'h13: return v.swaps[16*(addr-8'h10) +: 16];
      8'h14, 8'h15, 8'h16, 8'h17: return v.rejected[16*(addr-8'h14) +: 16];
      default:          return 16'h0000;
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

    // Registers
    logic [15:0] symbol_count;
    logic [15:0] swaps    [LANES];
    logic [15:0] rejected [LANES];
    logic [15:0] bad_opcode;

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
      reset();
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
        swaps[p]          = '0;
        rejected[p]       = '0;
      end
      symbol_count      = '0;
      bad_opcode        = '0;
      scratch_only(16'h0000);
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

    function reg_view_t view();
      reg_view_t v;
      v.scratch       = {scratch[3], scratch[2], scratch[1], scratch[0]};
      v.scratch_count = 3'(scratch_count);
      v.symbol_count  = symbol_count;
      for (int p = 0; p < LANES; p++) begin
        v.swap_pending[p]      = pending(p);
        v.swaps[16*p +: 16]    = swaps[p];
        v.rejected[16*p +: 16] = rejected[p];
      end
      v.bad_opcode = bad_opcode;
      return v;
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

      // Precoder
      if (training) begin
        y = 8'(x);
      end else begin
        sum = x * 64;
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
