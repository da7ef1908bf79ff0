// ============================================================================
// zlbp_ghost_decay.v : two-stage decay of one floor code
// ============================================================================

module zlbp_ghost_decay (
  input         clk,
  input  [15:0] code,
  input  [3:0]  shift,
  output [15:0] decayed
);

  // --------------------------------------------------------------------------
  // Stage 1: significand and step
  // --------------------------------------------------------------------------

  wire [4:0]  exponent;
  wire [11:0] significand;
  wire [11:0] step_shifted;

  assign exponent     = code[15:11];
  assign significand  = {exponent != 5'd0, code[10:0]};
  assign step_shifted = significand >> shift;

  // Only a shift of 0 or a significand of 0 or 1 leaves nothing, and the
  // code is then 0.
  reg [4:0]  exponent_q;
  reg [11:0] significand_q;
  reg [11:0] step_q;
  reg        zero_q;

  always @(posedge clk) begin
    exponent_q    <= exponent;
    significand_q <= significand;
    step_q        <= (step_shifted == 12'd0) ? 12'd1 : step_shifted;
    zero_q        <= (shift == 4'd0) | (significand[11:1] == 11'd0);
  end

  // --------------------------------------------------------------------------
  // Stage 2: subtract and renormalize
  // --------------------------------------------------------------------------

  // A significand below 2,048 under an exponent above one is at least 1,024
  // for every shift but zero, so one left shift restores the hidden bit.
  wire [11:0] remainder;
  reg  [15:0] next_code;

  assign remainder = significand_q - step_q;

  always @(*) begin
    if (zero_q) begin
      next_code = 16'd0;
    end else if (exponent_q == 5'd0) begin
      next_code = {5'd0, remainder[10:0]};
    end else if (remainder[11]) begin
      next_code = {exponent_q, remainder[10:0]};
    end else if (exponent_q == 5'd1) begin
      next_code = {5'd0, remainder[10:0]};
    end else begin
      next_code = {exponent_q - 5'd1, remainder[9:0], 1'b0};
    end
  end

  reg [15:0] decayed_q;

  always @(posedge clk) begin
    decayed_q <= next_code;
  end

  assign decayed = decayed_q;

endmodule
