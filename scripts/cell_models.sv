// ============================================================================
// cell_models.sv  Kit cells that Liberty gives no function
// ============================================================================

// ----------------------------------------------------------------------------
// Integrated clock gates
// ----------------------------------------------------------------------------

// The enable latch is open while the clock is low, so the gated edge comes
// in the same time step as the free one, ahead of any register update.
`define THP_CLOCK_GATE_MODEL(NAME) \
  module NAME ( \
    input  logic CLK, \
    input  logic ENA, \
    input  logic SE, \
    output logic GCLK \
  ); \
    logic enable_q; \
    always_latch begin \
      if (!CLK) begin \
        enable_q <= ENA | SE; \
      end \
    end \
    assign GCLK = CLK & enable_q; \
  endmodule

`THP_CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_L)
`THP_CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_SL)
`THP_CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_R)

`undef THP_CLOCK_GATE_MODEL

// ----------------------------------------------------------------------------
// Physical cells
// ----------------------------------------------------------------------------

module TAPCELL_ASAP7_75t_L;
endmodule
