// ============================================================================
// thp_msg_handler_par.sv  Message decode and write buses with parity
// ============================================================================

module thp_msg_handler_par (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  output logic        bc_ready,

  input  logic [15:0] symbol_count,
  input  logic [3:0]  swap_pending,
  output logic [3:0]  swap_accept,
  output logic [15:0] swap_index,

  output logic [3:0]  pre_wr_valid,
  output logic        pre_wr_table,
  output logic [7:0]  pre_wr_addr,
  output logic [33:0] pre_wr_data,

  output logic        eq_wr_valid,
  output logic [1:0]  eq_wr_lane,
  output logic        eq_wr_phase,
  output logic [1:0]  eq_wr_tap,
  output logic [7:0]  eq_wr_data,

  output logic [3:0]  count_swap,
  output logic [3:0]  count_reject,
  output logic        count_bad
);

  localparam logic [3:0] OpTableLow  = 4'h1;
  localparam logic [3:0] OpTableHigh = 4'h2;
  localparam logic [3:0] OpPreTap    = 4'h3;
  localparam logic [3:0] OpEqTap     = 4'h4;
  localparam logic [3:0] OpSwap      = 4'h5;

  localparam logic [4:0]  LastTap     = 5'd26;
  localparam logic [15:0] LeadMinimum = 16'd64;
  localparam logic [15:0] LeadMaximum = 16'd32767;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // ready_seen_q is bc_ready as it stood at the capture edge, so a word
  // offered at the edge that leaves reset is not taken.
  logic        ready_q;
  logic        ready_seen_q;
  logic        valid_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      ready_seen_q <= 1'b0;
      valid_q      <= 1'b0;
      data_q       <= '0;
    end else begin
      ready_q      <= 1'b1;
      ready_seen_q <= ready_q;
      valid_q      <= bc_valid;
      data_q       <= bc_data;
    end
  end

  assign bc_ready = ready_q;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [3:0]  opcode;
  logic        message;
  logic [4:0]  tap_number;

  assign opcode     = data_q[31:28];
  assign message    = valid_q && ready_seen_q;
  assign tap_number = data_q[20:16];

  // The counter already holds the index after the message's own symbol, so
  // one is added back to get the lead I - s. The window is checked from the
  // registered lead in the next stage.
  logic [15:0] lead;

  assign lead = data_q[15:0] - symbol_count + 16'd1;

  logic        is_low_q;
  logic        is_high_q;
  logic        is_tap_q;
  logic        is_eq_q;
  logic        is_swap_q;
  logic        is_bad_q;
  logic        tap_fit_q;
  logic [15:0] lead_q;
  logic [1:0]  lane_q;
  logic [25:0] field_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_low_q  <= 1'b0;
      is_high_q <= 1'b0;
      is_tap_q  <= 1'b0;
      is_eq_q   <= 1'b0;
      is_swap_q <= 1'b0;
      is_bad_q  <= 1'b0;
      tap_fit_q <= 1'b0;
      lead_q    <= '0;
      lane_q    <= '0;
      field_q   <= '0;
    end else begin
      is_low_q  <= message && (opcode == OpTableLow);
      is_high_q <= message && (opcode == OpTableHigh);
      is_tap_q  <= message && (opcode == OpPreTap);
      is_eq_q   <= message && (opcode == OpEqTap);
      is_swap_q <= message && (opcode == OpSwap);
      is_bad_q  <= message && ((opcode < OpTableLow) || (opcode > OpSwap));
      tap_fit_q <= (tap_number != 5'd0) && (tap_number <= LastTap);
      lead_q    <= lead;
      lane_q    <= data_q[27:26];
      field_q   <= data_q[25:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [7:0]  table_address;
  logic [15:0] payload;

  assign table_address = field_q[25:18];
  assign payload       = field_q[15:0];

  logic        lead_fit;

  assign lead_fit = (lead_q >= LeadMinimum) && (lead_q <= LeadMaximum);

  logic [3:0]  lane_select;
  logic        lane_pending;
  logic [3:0]       low_valid_q;
  logic [3:0][7:0]  low_address;
  logic [3:0][15:0] low_data;
  logic             low_match;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_select[p] = (lane_q == 2'(p));
    end
  end

  assign lane_pending = swap_pending[lane_q];
  assign low_match    = low_valid_q[lane_q] && (low_address[lane_q] == table_address);

  logic accept_low;
  logic accept_high;
  logic accept_tap;
  logic accept_eq;
  logic accept_swap;
  logic accept_any;
  logic known;
  logic reject;

  assign accept_low  = is_low_q && !lane_pending;
  assign accept_high = is_high_q && !lane_pending && low_match;
  assign accept_tap  = is_tap_q && !lane_pending && tap_fit_q;
  assign accept_eq   = is_eq_q && !lane_pending;
  assign accept_swap = is_swap_q && !lane_pending && lead_fit;

  assign accept_any = accept_low || accept_high || accept_tap || accept_eq || accept_swap;
  assign known      = is_low_q || is_high_q || is_tap_q || is_eq_q || is_swap_q;
  assign reject     = known && !accept_any;

  // The swap control sets its pending flag at the same edge, so the next
  // message for the lane already sees it.
  assign swap_accept = {4{accept_swap}} & lane_select;
  assign swap_index  = payload;

  // --------------------------------------------------------------------------
  // Pending low halves
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (accept_low && lane_select[p]) begin
          low_valid_q[p] <= 1'b1;
        end else if (accept_high && lane_select[p]) begin
          low_valid_q[p] <= 1'b0;
        end
      end
    end
  end

  // A lane's low half is clocked only when that lane takes one
  for (genvar p = 0; p < 4; p++) begin : g_low
    logic        low_clk;
    logic [7:0]  low_address_q;
    logic [15:0] low_data_q;

    thp_clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((accept_low && lane_select[p]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low_address_q <= '0;
        low_data_q    <= '0;
      end else begin
        low_address_q <= table_address;
        low_data_q    <= payload;
      end
    end

    assign low_address[p] = low_address_q;
    assign low_data[p]    = low_data_q;
  end

  // --------------------------------------------------------------------------
  // Precoder write bus
  // --------------------------------------------------------------------------

  logic        pre_write;
  logic [3:0]  pre_valid_q;
  logic        pre_table_q;
  logic [7:0]  pre_addr_q;
  logic [33:0] pre_data_q;
  logic        address_parity;
  logic [1:0]  word_parity;

  assign pre_write = accept_high || accept_tap;

  // Each half's parity covers the table address too, so that a word that
  // reaches the wrong address fails its check.
  assign address_parity = ^table_address;
  assign word_parity    = {^payload ^ address_parity, ^low_data[lane_q] ^ address_parity};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid_q <= '0;
    end else begin
      pre_valid_q <= {4{pre_write}} & lane_select;
    end
  end

  // The bus words change only with a write
  logic pre_clk;

  thp_clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (pre_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    if (!rst_n) begin
      pre_table_q <= 1'b0;
      pre_addr_q  <= '0;
      pre_data_q  <= '0;
    end else if (accept_high) begin
      pre_table_q <= 1'b1;
      pre_addr_q  <= table_address;
      pre_data_q  <= {word_parity, payload, low_data[lane_q]};
    end else begin
      pre_table_q <= 1'b0;
      pre_addr_q  <= {3'b000, field_q[20:16]};
      pre_data_q  <= {24'd0, field_q[9:0]};
    end
  end

  assign pre_wr_valid = pre_valid_q;
  assign pre_wr_table = pre_table_q;
  assign pre_wr_addr  = pre_addr_q;
  assign pre_wr_data  = pre_data_q;

  // --------------------------------------------------------------------------
  // Equalizer write bus
  // --------------------------------------------------------------------------

  logic       eq_valid_q;
  logic [1:0] eq_lane_q;
  logic       eq_phase_q;
  logic [1:0] eq_tap_q;
  logic [7:0] eq_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid_q <= 1'b0;
    end else begin
      eq_valid_q <= accept_eq;
    end
  end

  logic eq_clk;

  thp_clock_gate u_eq_gate (
    .clk         (clk),
    .enable      (accept_eq || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (eq_clk)
  );

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      eq_lane_q  <= '0;
      eq_phase_q <= 1'b0;
      eq_tap_q   <= '0;
      eq_data_q  <= '0;
    end else begin
      eq_lane_q  <= lane_q;
      eq_phase_q <= field_q[18];
      eq_tap_q   <= field_q[17:16];
      eq_data_q  <= field_q[7:0];
    end
  end

  assign eq_wr_valid = eq_valid_q;
  assign eq_wr_lane  = eq_lane_q;
  assign eq_wr_phase = eq_phase_q;
  assign eq_wr_tap   = eq_tap_q;
  assign eq_wr_data  = eq_data_q;

  // --------------------------------------------------------------------------
  // Counter strobes
  // --------------------------------------------------------------------------

  logic [3:0] count_swap_q;
  logic [3:0] count_reject_q;
  logic       count_bad_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_swap_q   <= '0;
      count_reject_q <= '0;
      count_bad_q    <= 1'b0;
    end else begin
      count_swap_q   <= swap_accept;
      count_reject_q <= {4{reject}} & lane_select;
      count_bad_q    <= is_bad_q;
    end
  end

  assign count_swap   = count_swap_q;
  assign count_reject = count_reject_q;
  assign count_bad    = count_bad_q;

endmodule
