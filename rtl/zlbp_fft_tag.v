// ============================================================================
// zlbp_fft_tag.v : frame tag delayed by a fixed count
// ============================================================================

module zlbp_fft_tag #(
  parameter DELAY = 1
) (
  input        clk,
  input        rst,
  input        in_valid,
  input  [9:0] in_pos,
  input  [2:0] in_slot,
  output       out_valid,
  output [9:0] out_pos,
  output [2:0] out_slot
);

  localparam integer START_COUNT = DELAY - 1;
  localparam [9:0]   START       = START_COUNT[9:0];
  localparam [9:0]   LAST        = 10'd1023;

  reg       valid_q;
  reg [9:0] pos_q;
  reg [2:0] slot_q;

  // A frame is 1,024 contiguous samples, so the delayed frame starts when the
  // input reaches position DELAY - 1 and is then counted out here. Between
  // frames the position rests at 1023.
  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      pos_q   <= LAST;
      slot_q  <= 3'd0;
    end else if (in_valid && in_pos == START) begin
      valid_q <= 1'b1;
      pos_q   <= 10'd0;
      slot_q  <= in_slot;
    end else if (valid_q && pos_q == LAST) begin
      valid_q <= 1'b0;
    end else if (valid_q) begin
      pos_q <= pos_q + 10'd1;
    end
  end

  assign out_valid = valid_q;
  assign out_pos   = pos_q;
  assign out_slot  = slot_q;

endmodule
