// ============================================================================
// icg_model.sv  Clock gate cell model for the lane's equivalence proof
// ============================================================================

// A latch that is open while the clock is low, as in the library's
// integrated clock gate. Both lanes of the proof use the same gates, so the
// model serves only to read them.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
