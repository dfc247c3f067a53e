// ============================================================================
// thp_swap_control.sv  Pending swap and swap symbol match, one lane
// ============================================================================

module thp_swap_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] symbol_count,
  input  logic        accept,
  input  logic [15:0] accept_index,
  output logic        pending,
  output logic        swap
);

  // --------------------------------------------------------------------------
  // Swap symbol match
  // --------------------------------------------------------------------------

  // symbol_count is the index of the symbol captured at the coming edge, so
  // match_q marks the symbol now in the PCS port register.
  logic        pending_q;
  logic [15:0] index_q;
  logic        match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= pending_q && (symbol_count == index_q);
    end
  end

  // --------------------------------------------------------------------------
  // Closed window
  // --------------------------------------------------------------------------

  // The swap symbol is captured at edge t and match_q is set at t. The
  // handler decides a message two edges after its capture, so the pending
  // flag must fall at edge t + 14 for the first open message to be the one
  // captured at t + 13. Loading 13 at t + 1 and clearing on 1 gives that edge.
  localparam logic [3:0] CloseCount = 4'd13;

  logic [3:0] close_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_count_q <= '0;
    end else if (match_q) begin
      close_count_q <= CloseCount;
    end else if (close_count_q != '0) begin
      close_count_q <= close_count_q - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pending swap
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      index_q   <= '0;
    end else if (accept) begin
      pending_q <= 1'b1;
      index_q   <= accept_index;
    end else if (close_count_q == 4'd1) begin
      pending_q <= 1'b0;
    end
  end

  assign pending = pending_q;
  assign swap    = match_q;

endmodule
