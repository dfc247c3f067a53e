// ============================================================================
// thp_ring_node.sv  Register ring node with fixed eight-cycle delay
// ============================================================================

module thp_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        dsp_rst_n,
  output logic        request,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [15:0] response_data,
  input  logic        response_error
);

  localparam logic [2:0] StatusDone      = 3'h1;
  localparam logic [2:0] StatusReset     = 3'h2;
  localparam logic [2:0] StatusBusy      = 3'h3;
  localparam logic [2:0] StatusRefused   = 3'h4;
  localparam logic [2:0] StatusOperation = 3'h5;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic dsp_running;
  logic acknowledge_sync;

  thp_sync #(
    .WIDTH (1)
  ) u_dsp_reset_sync (
    .clk (clk),
    .d   (dsp_rst_n),
    .q   (dsp_running)
  );

  thp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Byte delay line
  // --------------------------------------------------------------------------

  // Stage 0 is the input register and the output register follows stage 7,
  // so a byte captured at edge t is driven after edge t + 8. Bytes change in
  // three places only: the hop count of B0 entering stage 5, and B4, B3 and
  // B2 of an answered frame entering stage 6, stage 7 and the output.
  logic [7:0] line_valid_q;
  logic [7:0] line_data_q [8];
  logic       out_valid_q;
  logic [7:0] out_data_q;

  logic [7:0] head_next;
  logic [7:0] status_next;
  logic [7:0] low_next;
  logic [7:0] high_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
      for (int k = 0; k < 8; k++) begin
        line_data_q[k] <= '0;
      end
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      line_valid_q   <= {line_valid_q[6:0], ring_in_valid};
      line_data_q[0] <= ring_in_data;
      line_data_q[1] <= line_data_q[0];
      line_data_q[2] <= line_data_q[1];
      line_data_q[3] <= line_data_q[2];
      line_data_q[4] <= line_data_q[3];
      line_data_q[5] <= head_next;
      line_data_q[6] <= status_next;
      line_data_q[7] <= low_next;
      out_valid_q    <= line_valid_q[7];
      out_data_q     <= high_next;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Frame detection
  // --------------------------------------------------------------------------

  // A frame is found when its B4 is in stage 0 and B0 in stage 4, with an
  // idle byte or the end of a reset in stage 5.
  logic       frame;
  logic [1:0] operation;
  logic [5:0] hops;
  logic       addressed;
  logic       forward;

  assign frame     = (&line_valid_q[4:0]) && !line_valid_q[5];
  assign operation = line_data_q[4][7:6];
  assign hops      = line_data_q[4][5:0];
  assign addressed = frame && (hops == 6'd0) && (line_data_q[0] == 8'h00);
  assign forward   = frame && !addressed && (hops != 6'd0);

  assign head_next = forward ? {operation, hops - 6'd1} : line_data_q[4];

  // --------------------------------------------------------------------------
  // Access to the dsp domain
  // --------------------------------------------------------------------------

  logic        busy;
  logic        issue;
  logic        request_q;
  logic [7:0]  request_address_q;
  logic        request_write_q;
  logic [15:0] request_data_q;
  logic        done_q;
  logic [15:0] response_data_q;
  logic        response_error_q;

  // An acknowledge still high after a reset of this domain keeps the node
  // busy until the dsp side has seen the request fall.
  assign busy  = request_q || acknowledge_sync;
  assign issue = addressed && dsp_running && !operation[1] && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q         <= 1'b0;
      request_address_q <= '0;
      request_write_q   <= 1'b0;
      request_data_q    <= '0;
      done_q            <= 1'b0;
      response_data_q   <= '0;
      response_error_q  <= 1'b0;
    end else if (issue) begin
      request_q         <= 1'b1;
      request_address_q <= line_data_q[3];
      request_write_q   <= operation[0];
      request_data_q    <= {line_data_q[2], line_data_q[1]};
      done_q            <= 1'b0;
    end else if (request_q && acknowledge_sync) begin
      request_q        <= 1'b0;
      done_q           <= 1'b1;
      response_data_q  <= response_data;
      response_error_q <= response_error;
    end else if (request_q && !dsp_running) begin
      request_q <= 1'b0;
    end
  end

  assign request         = request_q;
  assign request_address = request_address_q;
  assign request_write   = request_write_q;
  assign request_data    = request_data_q;

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  // The tag follows B2 of an addressed frame from stage 3 to stage 7. The
  // answer is written when it arrives there, four cfg_clk cycles after the
  // request rose, which leaves one cycle of margin over the handshake.
  logic [7:3] answer_tag_q;
  logic       answer_access_q;
  logic       answer_read_q;
  logic [2:0] answer_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_tag_q    <= '0;
      answer_access_q <= 1'b0;
      answer_read_q   <= 1'b0;
      answer_status_q <= '0;
    end else begin
      answer_tag_q <= {answer_tag_q[6:3], addressed};
      if (addressed) begin
        answer_access_q <= issue;
        answer_read_q   <= (operation == 2'd0);
        if (!dsp_running) begin
          answer_status_q <= StatusReset;
        end else if (operation[1]) begin
          answer_status_q <= StatusOperation;
        end else begin
          answer_status_q <= StatusBusy;
        end
      end
    end
  end

  // An access that is not acknowledged by then was cut by a dsp reset.
  logic       answering;
  logic [2:0] status;
  logic       insert_data;

  assign answering = answer_tag_q[7];

  always_comb begin
    if (!answer_access_q) begin
      status = answer_status_q;
    end else if (!done_q) begin
      status = StatusReset;
    end else if (response_error_q) begin
      status = StatusRefused;
    end else begin
      status = StatusDone;
    end
  end

  assign insert_data = answering && answer_access_q && done_q && answer_read_q;

  assign status_next = answering ? {5'd0, status} : line_data_q[5];
  assign low_next    = insert_data ? response_data_q[7:0] : line_data_q[6];
  assign high_next   = insert_data ? response_data_q[15:8] : line_data_q[7];

endmodule
