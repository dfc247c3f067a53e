// ============================================================================
// thp_regfile.sv  Status registers, counters and SCRATCH
// ============================================================================

module thp_regfile (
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
  input  logic        count_bad
);

  localparam logic [7:0] AddrId          = 8'h00;
  localparam logic [7:0] AddrScratch     = 8'h01;
  localparam logic [7:0] AddrSymbolCount = 8'h02;
  localparam logic [7:0] AddrSwapPending = 8'h03;
  localparam logic [7:0] AddrBadOpcode   = 8'h04;
  localparam logic [7:0] AddrSwaps       = 8'h10;
  localparam logic [7:0] AddrRejected    = 8'h14;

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
      default:             mapped = 1'b0;
    endcase
  end

  // Every register but SCRATCH is read-only
  assign read_data = value;
  assign error     = !mapped || (write && (address != AddrScratch));

endmodule
