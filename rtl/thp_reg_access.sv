// ============================================================================
// thp_reg_access.sv  Register access handshake, dsp_clk side
// ============================================================================

module thp_reg_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [7:0]  request_address,
  input  logic        request_write,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [15:0] response_data,
  output logic        response_error,

  output logic        access,
  output logic [7:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  input  logic [15:0] read_data,
  input  logic        error
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic request_sync;

  thp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // request_last_q resets to 1, so a request still high from before this
  // domain's reset must be seen low before it counts again. Otherwise an
  // access cut by the reset could be made twice.
  logic request_last_q;
  logic take;

  assign take = request_sync && !request_last_q;

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  // Address, write flag and data are held by the ring node from the rise of
  // the request, so they are sampled at take and not before.
  logic        access_q;
  logic [7:0]  address_q;
  logic        write_q;
  logic [15:0] write_data_q;
  logic        acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last_q <= 1'b1;
      access_q       <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      request_last_q <= request_sync;
      access_q       <= take;
      if (access_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  logic request_clk;

  thp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      address_q    <= '0;
      write_q      <= 1'b0;
      write_data_q <= '0;
    end else begin
      address_q    <= request_address;
      write_q      <= request_write;
      write_data_q <= request_data;
    end
  end

  assign access     = access_q;
  assign address    = address_q;
  assign write      = write_q;
  assign write_data = write_data_q;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // No reset here. The ring node may still be sampling an earlier response
  // while this domain is reset, so the word changes only with a new access.
  logic [15:0] response_data_q;
  logic        response_error_q;
  logic        response_clk;

  thp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q  <= read_data;
    response_error_q <= error;
  end

  assign acknowledge    = acknowledge_q;
  assign response_data  = response_data_q;
  assign response_error = response_error_q;

endmodule
