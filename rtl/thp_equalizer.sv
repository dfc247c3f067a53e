// ============================================================================
// thp_equalizer.sv  Equalizer partition, four pre-emphasis lanes
// ============================================================================

module thp_equalizer (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,
  // Chains are stitched by the layout flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [31:0] in_sample,
  input  logic [3:0]  in_swap,
  input  logic        wr_valid,
  input  logic [1:0]  wr_lane,
  input  logic        wr_phase,
  input  logic [1:0]  wr_tap,
  input  logic [7:0]  wr_data,
  output logic [63:0] out_sample
);

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge dsp_clk) begin
    rst_n_q <= dsp_rst_n;
  end

  logic       wr_valid_q;
  logic [1:0] wr_lane_q;
  logic       wr_phase_q;
  logic [1:0] wr_tap_q;
  logic [7:0] wr_data_q;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      wr_lane_q  <= '0;
      wr_phase_q <= 1'b0;
      wr_tap_q   <= '0;
      wr_data_q  <= '0;
    end else begin
      wr_valid_q <= wr_valid;
      wr_lane_q  <= wr_lane;
      wr_phase_q <= wr_phase;
      wr_tap_q   <= wr_tap;
      wr_data_q  <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [3:0] wr_enable;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      wr_enable[p] = wr_valid_q && (wr_lane_q == 2'(p));
    end
  end

  thp_eq_lane u_lane0 (
    .clk        (dsp_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .in_sample  (in_sample[7:0]),
    .in_swap    (in_swap[0]),
    .wr_enable  (wr_enable[0]),
    .wr_phase   (wr_phase_q),
    .wr_tap     (wr_tap_q),
    .wr_data    (wr_data_q),
    .out_sample (out_sample[15:0])
  );

  thp_eq_lane u_lane1 (
    .clk        (dsp_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .in_sample  (in_sample[15:8]),
    .in_swap    (in_swap[1]),
    .wr_enable  (wr_enable[1]),
    .wr_phase   (wr_phase_q),
    .wr_tap     (wr_tap_q),
    .wr_data    (wr_data_q),
    .out_sample (out_sample[31:16])
  );

  thp_eq_lane u_lane2 (
    .clk        (dsp_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .in_sample  (in_sample[23:16]),
    .in_swap    (in_swap[2]),
    .wr_enable  (wr_enable[2]),
    .wr_phase   (wr_phase_q),
    .wr_tap     (wr_tap_q),
    .wr_data    (wr_data_q),
    .out_sample (out_sample[47:32])
  );

  thp_eq_lane u_lane3 (
    .clk        (dsp_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .in_sample  (in_sample[31:24]),
    .in_swap    (in_swap[3]),
    .wr_enable  (wr_enable[3]),
    .wr_phase   (wr_phase_q),
    .wr_tap     (wr_tap_q),
    .wr_data    (wr_data_q),
    .out_sample (out_sample[63:48])
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
