// ============================================================================
// zlbp_core_handshake.v : core side of the request handshake
// ============================================================================

module zlbp_core_handshake (
  input             clk,
  input             rst,
  input             request,
  input             request_write,
  output            access,
  input             refused,
  input             table_access,
  input      [63:0] register_data,
  input      [63:0] table_data,
  output            table_capture,
  output reg        table_active,
  output reg        acknowledge,
  output reg        acknowledge_error,
  output reg [63:0] acknowledge_data
);

  localparam ACCESS_LAST = 3'd4;

  reg  [2:0] count;
  wire       request_sync;
  wire       waiting;

  zlbp_sync2 u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // IDLE is neither table_active nor acknowledge
  assign waiting = ~table_active & ~acknowledge;
  assign access = waiting & request_sync & ~rst;
  assign table_capture = table_active & (count == ACCESS_LAST - 3'd1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // In reset the state becomes IDLE with the synchronized request low and ACK
  // with it high, so the ring never sees the acknowledge or its data change
  // under it. table_active is cleared without looking at the request, because
  // the synchronizer has no reset and can still be unknown when the reset ends.
  always @(posedge clk) begin
    if (rst) begin
      table_active <= 1'b0;
      acknowledge <= request_sync;
    end
    else if (waiting) begin
      if (request_sync) begin
        if (rst || refused || !table_access) begin
          acknowledge <= 1'b1;
        end
        else begin
          table_active <= 1'b1;
        end
      end
    end
    else if (table_active) begin
      if (rst || count == ACCESS_LAST) begin
        table_active <= 1'b0;
        acknowledge <= 1'b1;
      end
    end
    else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (waiting) begin
      count <= 3'd0;
    end
    else if (table_active) begin
      count <= count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Writes and refusals answer with zero data
  always @(posedge clk) begin
    if (waiting && request_sync) begin
      acknowledge_error <= rst | refused;
      if (rst || refused || request_write) begin
        acknowledge_data <= 64'd0;
      end
      else begin
        acknowledge_data <= register_data;
      end
    end
    else if (table_active && (rst || count == ACCESS_LAST)) begin
      acknowledge_error <= rst;
      if (rst || request_write) begin
        acknowledge_data <= 64'd0;
      end
      else begin
        acknowledge_data <= table_data;
      end
    end
  end

endmodule
