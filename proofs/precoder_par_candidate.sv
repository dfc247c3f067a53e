// ============================================================================
// precoder_par_candidate.sv  Derivative precoder seen at its data outputs
// ============================================================================

module thp_precoder_par_data (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic [3:0]  in_level,
  input  logic        in_training,
  input  logic        in_swap,
  input  logic        wr_valid,
  input  logic        wr_table,
  input  logic [7:0]  wr_addr,
  input  logic [33:0] wr_data,
  input  logic        par_check,
  input  logic        par_invert,
  output logic [7:0]  out_sample,
  output logic        out_swap
);

  thp_precoder_par u_precoder (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_level    (in_level),
    .in_training (in_training),
    .in_swap     (in_swap),
    .wr_valid    (wr_valid),
    .wr_table    (wr_table),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .par_check   (par_check),
    .par_invert  (par_invert),
    .out_sample  (out_sample),
    .out_swap    (out_swap),
    .par_error   (),
    .par_address ()
  );

endmodule
