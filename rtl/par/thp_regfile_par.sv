// ============================================================================
// thp_regfile_par.sv  Status, counters, SCRATCH and parity registers
// ============================================================================

module thp_regfile_par (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic [7:0]  address,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        error,

  input  logic [15:0] symbol_count,
  input  logic [3:0]  swap_pending,
  input  logic [3:0]  count_swap,
  input  logic [3:0]  count_reject,
  input  logic        count_bad,

  input  logic [3:0]       par_error,
  input  logic [3:0][8:0]  par_address,
  output logic [3:0]       par_check,
  output logic [3:0]       par_invert
);

  localparam logic [7:0] AddrId          = 8'h00;
  localparam logic [7:0] AddrScratch     = 8'h01;
  localparam logic [7:0] AddrSymbolCount = 8'h02;
  localparam logic [7:0] AddrSwapPending = 8'h03;
  localparam logic [7:0] AddrBadOpcode   = 8'h04;
  localparam logic [7:0] AddrSwaps       = 8'h10;
  localparam logic [7:0] AddrRejected    = 8'h14;
  localparam logic [7:0] AddrParCtrl     = 8'h18;
  localparam logic [7:0] AddrParStatus   = 8'h1C;
  localparam logic [7:0] AddrParCount    = 8'h20;

  localparam logic [15:0] BlockId = 16'h7448;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Each counter is clocked only on its event and in reset
  logic [3:0][15:0] swaps;
  logic [3:0][15:0] rejected;
  logic [15:0]      bad_opcode_q;

  for (genvar p = 0; p < 4; p++) begin : g_counter
    logic        swap_clk;
    logic        reject_clk;
    logic [15:0] swaps_q;
    logic [15:0] rejected_q;

    thp_clock_gate u_swap_gate (
      .clk         (clk),
      .enable      (count_swap[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (swap_clk)
    );

    thp_clock_gate u_reject_gate (
      .clk         (clk),
      .enable      (count_reject[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (reject_clk)
    );

    always_ff @(posedge swap_clk) begin
      if (!rst_n) begin
        swaps_q <= '0;
      end else begin
        swaps_q <= swaps_q + 16'd1;
      end
    end

    always_ff @(posedge reject_clk) begin
      if (!rst_n) begin
        rejected_q <= '0;
      end else begin
        rejected_q <= rejected_q + 16'd1;
      end
    end

    assign swaps[p]    = swaps_q;
    assign rejected[p] = rejected_q;
  end

  logic bad_opcode_clk;

  thp_clock_gate u_bad_opcode_gate (
    .clk         (clk),
    .enable      (count_bad || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bad_opcode_clk)
  );

  always_ff @(posedge bad_opcode_clk) begin
    if (!rst_n) begin
      bad_opcode_q <= '0;
    end else begin
      bad_opcode_q <= bad_opcode_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // SCRATCH
  // --------------------------------------------------------------------------

  // The gate stays open during reset, so the register clears with the
  // domain even though no write enables it.
  logic        scratch_write;
  logic        scratch_clk;
  logic [15:0] scratch_q;

  assign scratch_write = access && write && (address == AddrScratch);

  thp_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Parity controls and status
  // --------------------------------------------------------------------------

  logic [3:0][1:0]  par_control;
  logic [3:0][15:0] par_status;
  logic [3:0][15:0] par_count;
  logic [3:0]       par_register;

  for (genvar p = 0; p < 4; p++) begin : g_parity
    logic        control_write;
    logic        clear;
    logic        control_clk;
    logic        status_clk;
    logic [1:0]  control_q;
    logic        flag_q;
    logic [15:0] count_q;
    logic [8:0]  first_q;

    assign control_write = access && write && (address == AddrParCtrl + 8'(p));
    assign clear         = access && write && (address == AddrParStatus + 8'(p)) && write_data[15];

    thp_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (control_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= write_data[1:0];
      end
    end

    // A report in the cycle of a clearing write is recorded after the clear
    thp_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (par_error[p] || clear || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        flag_q  <= 1'b0;
        count_q <= '0;
        first_q <= '0;
      end else if (clear) begin
        flag_q  <= par_error[p];
        count_q <= {15'd0, par_error[p]};
        first_q <= par_error[p] ? par_address[p] : 9'd0;
      end else begin
        flag_q  <= 1'b1;
        count_q <= (count_q == 16'hFFFF) ? count_q : count_q + 16'd1;
        first_q <= flag_q ? first_q : par_address[p];
      end
    end

    assign par_control[p]  = control_q;
    assign par_status[p]   = {flag_q, 6'd0, first_q};
    assign par_count[p]    = count_q;
    assign par_check[p]    = control_q[0];
    assign par_invert[p]   = control_q[1];
    assign par_register[p] = (address == AddrParCtrl + 8'(p)) || (address == AddrParStatus + 8'(p));
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  logic [15:0] value;
  logic        mapped;

  always_comb begin
    value  = '0;
    mapped = 1'b1;
    case (address)
      AddrId:              value = BlockId;
      AddrScratch:         value = scratch_q;
      AddrSymbolCount:     value = symbol_count;
      AddrSwapPending:     value = {12'd0, swap_pending};
      AddrBadOpcode:       value = bad_opcode_q;
      AddrSwaps + 8'd0:    value = swaps[0];
      AddrSwaps + 8'd1:    value = swaps[1];
      AddrSwaps + 8'd2:    value = swaps[2];
      AddrSwaps + 8'd3:    value = swaps[3];
      AddrRejected + 8'd0: value = rejected[0];
      AddrRejected + 8'd1: value = rejected[1];
      AddrRejected + 8'd2: value = rejected[2];
      AddrRejected + 8'd3: value = rejected[3];
      AddrParCtrl + 8'd0:   value = {14'd0, par_control[0]};
      AddrParCtrl + 8'd1:   value = {14'd0, par_control[1]};
      AddrParCtrl + 8'd2:   value = {14'd0, par_control[2]};
      AddrParCtrl + 8'd3:   value = {14'd0, par_control[3]};
      AddrParStatus + 8'd0: value = par_status[0];
      AddrParStatus + 8'd1: value = par_status[1];
      AddrParStatus + 8'd2: value = par_status[2];
      AddrParStatus + 8'd3: value = par_status[3];
      AddrParCount + 8'd0:  value = par_count[0];
      AddrParCount + 8'd1:  value = par_count[1];
      AddrParCount + 8'd2:  value = par_count[2];
      AddrParCount + 8'd3:  value = par_count[3];
      default:             mapped = 1'b0;
    endcase
  end

  // SCRATCH and the parity controls and status take writes, the rest are
  // read-only
  assign read_data = value;
  assign error     = !mapped || (write && (address != AddrScratch) && !(|par_register));

endmodule
