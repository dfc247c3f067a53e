// ============================================================================
// thp_eq_lane.sv  Two-phase four-tap pre-emphasis lane
// ============================================================================

module thp_eq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  in_sample,
  input  logic        in_swap,
  input  logic        wr_enable,
  input  logic        wr_phase,
  input  logic [1:0]  wr_tap,
  input  logic [7:0]  wr_data,
  output logic [15:0] out_sample
);

  // --------------------------------------------------------------------------
  // Stage 7: input register and history
  // --------------------------------------------------------------------------

  logic signed [7:0] sample_q [4];
  logic              swap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        sample_q[j] <= '0;
      end
      swap_q <= 1'b0;
    end else begin
      sample_q[0] <= in_sample;
      for (int j = 1; j < 4; j++) begin
        sample_q[j] <= sample_q[j-1];
      end
      swap_q <= in_swap;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  logic [7:0] coefficient [2][4];

  thp_eq_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .swap        (swap_q),
    .wr_enable   (wr_enable),
    .wr_phase    (wr_phase),
    .wr_tap      (wr_tap),
    .wr_data     (wr_data),
    .coefficient (coefficient)
  );

  // --------------------------------------------------------------------------
  // Stage 8: tap products, summed in pairs
  // --------------------------------------------------------------------------

  // Each product of two 8-bit words lies within +-2^14, so the sum of taps
  // 0 and 1 (the low pair) and that of taps 2 and 3 (the high pair) each fit
  // in 17 bits, and the sum of the two pairs in 18. Registering the two pair
  // sums in place of the four products leaves the phase-sum stage one add of
  // two words. Each pair sum is a register of its own for each phase, so
  // that its bits have the same names in the RTL and in the netlist.
  logic signed [15:0] product     [2][4];
  logic signed [16:0] pair_low_q  [2];
  logic signed [16:0] pair_high_q [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        product[h][j] = signed'(coefficient[h][j]) * sample_q[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        pair_low_q[h]  <= '0;
        pair_high_q[h] <= '0;
      end else begin
        pair_low_q[h]  <= 17'(product[h][0]) + 17'(product[h][1]);
        pair_high_q[h] <= 17'(product[h][2]) + 17'(product[h][3]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: phase sums
  // --------------------------------------------------------------------------

  // The sum is exact over 18 bits, but only its floor after the shift by 6 is
  // registered.
  logic signed [17:0] phase_sum    [2];
  logic signed [11:0] scaled_sum_q [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      phase_sum[h] = 18'(pair_low_q[h]) + 18'(pair_high_q[h]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        scaled_sum_q[h] <= '0;
      end else begin
        scaled_sum_q[h] <= 12'(phase_sum[h] >>> 6);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: saturation
  // --------------------------------------------------------------------------

  logic signed [7:0] saturated [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (scaled_sum_q[h] > 12'sd127) begin
        saturated[h] = 8'sd127;
      end else if (scaled_sum_q[h] < -12'sd128) begin
        saturated[h] = -8'sd128;
      end else begin
        saturated[h] = scaled_sum_q[h][7:0];
      end
    end
  end

  logic [7:0] out_sample_q [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        out_sample_q[h] <= '0;
      end else begin
        out_sample_q[h] <= saturated[h];
      end
    end
  end

  assign out_sample = {out_sample_q[1], out_sample_q[0]};

endmodule
