// ============================================================================
// zlbp_ring_handshake.v : ring side of the request handshake
// ============================================================================

module zlbp_ring_handshake (
  input             clk,
  input             rst,
  input             take,
  input             take_write,
  input      [15:0] take_address,
  input      [63:0] take_data,
  input             fetch,
  output reg        request,
  output reg        request_write,
  output reg [15:0] request_address,
  output reg [63:0] request_data,
  input             acknowledge,
  input             acknowledge_error,
  input      [63:0] acknowledge_data,
  output reg        ready,
  output reg        error,
  output reg        overrun,
  output            busy,
  output reg [63:0] answer_data
);

  reg  waiting;
  wire acknowledge_sync;
  wire accepted;

  zlbp_sync2 u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // IDLE is neither request nor waiting, REQ is request, WAIT is waiting
  assign busy = request | waiting;
  assign accepted = take & ~busy & ~acknowledge_sync;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end
    else if (accepted) begin
      request <= 1'b1;
    end
    else if (request && acknowledge_sync) begin
      request <= 1'b0;
      waiting <= 1'b1;
    end
    else if (waiting && !acknowledge_sync) begin
      waiting <= 1'b0;
    end
  end

  // Held stable while the request is high
  always @(posedge clk) begin
    if (accepted) begin
      request_write <= take_write;
      request_address <= take_address;
      request_data <= take_data;
    end
  end

  // --------------------------------------------------------------------------
  // Answer and status
  // --------------------------------------------------------------------------

  // The previous answer stays until the next one arrives, so a fetch while
  // busy returns it with ready low.
  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      error <= 1'b0;
      answer_data <= 64'd0;
    end
    else if (accepted) begin
      ready <= 1'b0;
    end
    else if (request && acknowledge_sync) begin
      ready <= 1'b1;
      error <= acknowledge_error;
      answer_data <= acknowledge_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end
    else if (take && !accepted) begin
      overrun <= 1'b1;
    end
    else if (fetch) begin
      overrun <= 1'b0;
    end
  end

endmodule
