// ============================================================================
// thp_mapper.sv  Gray decode and training select, stage 2
// ============================================================================

module thp_mapper #(
  parameter logic [10:0] TRAINING_SEED = 11'h7FF
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] symbol,
  input  logic       training,
  input  logic       swap,
  output logic [3:0] level,
  output logic       level_training,
  output logic       level_swap
);

  // --------------------------------------------------------------------------
  // Training generator
  // --------------------------------------------------------------------------

  logic training_bit;

  thp_training_gen #(
    .SEED (TRAINING_SEED)
  ) u_training_gen (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (training),
    .level_bit (training_bit)
  );

  // --------------------------------------------------------------------------
  // Gray decode
  // --------------------------------------------------------------------------

  logic [3:0] gray_level;

  assign gray_level[3] = symbol[3];
  assign gray_level[2] = ^symbol[3:2];
  assign gray_level[1] = ^symbol[3:1];
  assign gray_level[0] = ^symbol[3:0];

  // --------------------------------------------------------------------------
  // Stage 2 register
  // --------------------------------------------------------------------------

  logic [3:0] level_q;
  logic       training_q;
  logic       swap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q    <= '0;
      training_q <= 1'b0;
      swap_q     <= 1'b0;
    end else begin
      level_q    <= training ? {4{training_bit}} : gray_level;
      training_q <= training;
      swap_q     <= swap;
    end
  end

  assign level          = level_q;
  assign level_training = training_q;
  assign level_swap     = swap_q;

endmodule
