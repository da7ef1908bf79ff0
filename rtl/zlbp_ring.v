// ============================================================================
// zlbp_ring.v : configuration ring node, packet framing and execution
// ============================================================================

module zlbp_ring (
  input         clk,
  input         rst,
  input  [8:0]  ring_in,
  output [8:0]  ring_out,
  output        take,
  output        take_write,
  output [15:0] take_address,
  output [63:0] take_data,
  output        fetch,
  input         ready,
  input         error,
  input         overrun,
  input         busy,
  input  [63:0] answer_data
);

  localparam OPERATION_FETCH = 2'd2;

  reg [8:0]  byte_in;
  reg        accept;
  reg [3:0]  position;
  reg        execute;
  reg [1:0]  operation;
  reg [71:0] gather;
  reg [8:0]  byte_out;

  wire [8:0] current;
  wire       packet;
  wire       fetching;
  wire       shift;
  reg  [8:0] forward;

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  // No reset on the pin register, so only buffers sit between pin and flop.
  // The byte is masked instead during the reset and one cycle after it, which
  // drops the byte that arrived in the last cycle of the reset.
  always @(posedge clk) begin
    byte_in <= ring_in;
  end

  always @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
    end
    else begin
      accept <= 1'b1;
    end
  end

  assign current = accept ? byte_in : 9'd0;
  assign packet = current[8];

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst || !packet) begin
      position <= 4'd0;
    end
    else if (position != 4'd15) begin
      position <= position + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
    end
    else if (packet && position == 4'd0) begin
      execute <= ~current[7] & (current[6:0] == 7'd0);
    end
  end

  always @(posedge clk) begin
    if (packet && execute && position == 4'd1) begin
      operation <= current[7:6];
    end
  end

  // --------------------------------------------------------------------------
  // Request gathering and fetch answer
  // --------------------------------------------------------------------------

  // Bytes 2 to 10 of a write or read shift in from the top. A fetch loads its
  // answer with the status byte instead and shifts it out from byte 4 on, so
  // the data always belong to the status that the fetch returned.
  assign fetching = execute & (operation == OPERATION_FETCH);
  assign fetch = packet & execute & (position == 4'd1) & (current[7:6] == OPERATION_FETCH);
  assign shift = packet & execute & (position >= 4'd2) & ~(fetching & (position < 4'd4));

  always @(posedge clk) begin
    if (fetch) begin
      gather <= {8'd0, answer_data};
    end
    else if (shift) begin
      gather <= {current[7:0], gather[71:8]};
    end
  end

  assign take = packet & execute & (position == 4'd11) & ~operation[1];
  assign take_write = ~operation[0];
  assign take_address = {gather[7:0], gather[15:8]};
  assign take_data = {current[7:0], gather[71:16]};

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  always @(*) begin
    forward = current;
    if (packet && position == 4'd0 && !current[7]) begin
      if (current[6:0] == 7'd0) begin
        forward = 9'h180;
      end
      else begin
        forward = current - 9'd1;
      end
    end
    else if (fetch) begin
      forward = {1'b1, OPERATION_FETCH, ready, error, overrun, busy, 2'b00};
    end
    else if (packet && fetching && position >= 4'd4 && position <= 4'd11) begin
      forward = {1'b1, gather[7:0]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      byte_out <= 9'd0;
    end
    else begin
      byte_out <= forward;
    end
  end

  assign ring_out = byte_out;

endmodule
