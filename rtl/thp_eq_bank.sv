// ============================================================================
// thp_eq_bank.sv  Shadow and active coefficient banks of one lane
// ============================================================================

module thp_eq_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        swap,
  input  logic        wr_enable,
  input  logic        wr_phase,
  input  logic [1:0]  wr_tap,
  input  logic [7:0]  wr_data,
  output logic [7:0]  coefficient [2][4]
);

  // --------------------------------------------------------------------------
  // Active bank pointer
  // --------------------------------------------------------------------------

  logic active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active_q ^ swap;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient storage
  // --------------------------------------------------------------------------

  // Every coefficient has its own clock gate, so all registers share one data
  // bus. The gate opens during reset to load the reset value.
  logic [7:0] zero_data;
  logic [7:0] unity_data;

  assign zero_data  = rst_n ? wr_data : 8'd0;
  assign unity_data = rst_n ? wr_data : 8'd64;

  logic [7:0] stored [2][2][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_phase
      for (genvar j = 0; j < 4; j++) begin : g_tap
        logic       write_hit;
        logic       enable;
        logic       gated_clk;
        logic [7:0] value_q;

        assign write_hit = wr_enable && (active_q != 1'(b)) && (wr_phase == 1'(h)) && (wr_tap == 2'(j));
        assign enable    = !rst_n || write_hit;

        thp_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value_q <= (j == 0) ? unity_data : zero_data;
        end

        assign stored[b][h][j] = value_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  // The symbol that carries the swap flag already reads the other bank.
  logic select;

  assign select = active_q ^ swap;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        coefficient[h][j] = select ? stored[1][h][j] : stored[0][h][j];
      end
    end
  end

endmodule
