// ============================================================================
// thp_pre_coefficients.sv  Feedback tap banks and their selection by stage
// ============================================================================

module thp_pre_coefficients (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [7:0]         tap,
  input  logic [9:0]         coefficient,
  input  logic               write_bank,
  input  logic [26:3]        filter_bank,
  input  logic               tap2_bank,
  input  logic               tap2_bypass,
  input  logic               loop_bank,
  input  logic               loop_bypass,
  output logic [26:3][9:0]   filter_coefficients,
  output logic [9:0]         tap2_coefficient,
  output logic [9:0]         b1,
  output logic [11:0]        b1_triple,
  output logic [7:0]         b1_negative
);

  localparam int Taps = 26;

  // --------------------------------------------------------------------------
  // Banks behind clock gates
  // --------------------------------------------------------------------------

  logic [11:0] coefficient_triple;
  logic [7:0]  coefficient_negative;

  thp_pre_multiples u_multiples (
    .b1          (coefficient),
    .b1_triple   (coefficient_triple),
    .b1_negative (coefficient_negative)
  );

  logic [1:0][Taps:1][9:0] bank_value;
  logic [1:0][11:0]        triple_value;
  logic [1:0][7:0]         negative_value;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar k = 1; k <= Taps; k++) begin : g_tap
      logic       load;
      logic       gated_clk;
      logic [9:0] coefficient_q;

      // The gate opens in reset too, so that both banks clear to zero
      assign load = !rst_n || (write && write_bank == 1'(bank) && tap == 8'(k));

      thp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          coefficient_q <= '0;
        end else begin
          coefficient_q <= coefficient;
        end
      end

      assign bank_value[bank][k] = coefficient_q;

      // b_1 takes its multiples at the same write
      if (k == 1) begin : g_multiples
        logic [11:0] triple_q;
        logic [7:0]  negative_q;

        always_ff @(posedge gated_clk) begin
          if (!rst_n) begin
            triple_q   <= '0;
            negative_q <= '0;
          end else begin
            triple_q   <= coefficient_triple;
            negative_q <= coefficient_negative;
          end
        end

        assign triple_value[bank]   = triple_q;
        assign negative_value[bank] = negative_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank of the symbol in each reading stage
  // --------------------------------------------------------------------------

  for (genvar k = 3; k <= Taps; k++) begin : g_filter
    assign filter_coefficients[k] = filter_bank[k] ? bank_value[1][k] : bank_value[0][k];
  end

  // --------------------------------------------------------------------------
  // Change flags of the selected taps
  // --------------------------------------------------------------------------

  // Tap 2 and the leading tap change only when their symbol's bank or bypass
  // differs from the last cycle's, or after a write, so their registers are
  // clocked only then. A write reaches the bank registers one edge later.
  logic write_q;
  logic tap2_bank_q;
  logic tap2_bypass_q;
  logic loop_bank_q;
  logic loop_bypass_q;
  logic tap2_change;
  logic loop_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q       <= 1'b0;
      tap2_bank_q   <= 1'b0;
      tap2_bypass_q <= 1'b0;
      loop_bank_q   <= 1'b0;
      loop_bypass_q <= 1'b0;
    end else begin
      write_q       <= write;
      tap2_bank_q   <= tap2_bank;
      tap2_bypass_q <= tap2_bypass;
      loop_bank_q   <= loop_bank;
      loop_bypass_q <= loop_bypass;
    end
  end

  assign tap2_change = !rst_n || write_q || (tap2_bank != tap2_bank_q) || (tap2_bypass != tap2_bypass_q);
  assign loop_change = !rst_n || write_q || (loop_bank != loop_bank_q) || (loop_bypass != loop_bypass_q);

  // --------------------------------------------------------------------------
  // Tap 2 for stage 4
  // --------------------------------------------------------------------------

  // Selected and gated by the stage-3 symbol as it enters stage 4. No write
  // reaches its bank at this edge, because writes go to the bank that the
  // symbol in stage 3 does not use.
  logic [9:0] tap2_coefficient_q;
  logic       tap2_clk;

  thp_clock_gate u_tap2_gate (
    .clk         (clk),
    .enable      (tap2_change),
    .test_enable (scan_en),
    .gated_clk   (tap2_clk)
  );

  always_ff @(posedge tap2_clk) begin
    if (!rst_n || tap2_bypass) begin
      tap2_coefficient_q <= '0;
    end else begin
      tap2_coefficient_q <= tap2_bank ? bank_value[1][2] : bank_value[0][2];
    end
  end

  assign tap2_coefficient = tap2_coefficient_q;

  // --------------------------------------------------------------------------
  // Leading tap for the loop, stage 5
  // --------------------------------------------------------------------------

  // Selected and gated a stage early, so that the loop reads plain registers
  logic [9:0]  b1_q;
  logic [11:0] b1_triple_q;
  logic [7:0]  b1_negative_q;
  logic        loop_clk;

  thp_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_change),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n || loop_bypass) begin
      b1_q          <= '0;
      b1_triple_q   <= '0;
      b1_negative_q <= '0;
    end else begin
      b1_q          <= loop_bank ? bank_value[1][1] : bank_value[0][1];
      b1_triple_q   <= loop_bank ? triple_value[1] : triple_value[0];
      b1_negative_q <= loop_bank ? negative_value[1] : negative_value[0];
    end
  end

  assign b1          = b1_q;
  assign b1_triple   = b1_triple_q;
  assign b1_negative = b1_negative_q;

endmodule
