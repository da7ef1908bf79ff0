// ============================================================================
// zlbp_fft_butterfly.v : radix-2 butterfly with halving and feedback mux
// ============================================================================

module zlbp_fft_butterfly #(
  parameter ROTATE = 0
) (
  input         clk,
  input         second,
  input         rotate,
  input  [15:0] a_i,
  input  [15:0] a_q,
  input  [15:0] b_i,
  input  [15:0] b_q,
  output [15:0] top_i,
  output [15:0] top_q,
  output [15:0] bottom_i,
  output [15:0] bottom_q
);

  // --------------------------------------------------------------------------
  // Sums, never saturate
  // --------------------------------------------------------------------------

  wire [16:0] sum_i;
  wire [16:0] sum_q;

  assign sum_i = {a_i[15], a_i} + {b_i[15], b_i} + 17'd1;
  assign sum_q = {a_q[15], a_q} + {b_q[15], b_q} + 17'd1;

  // --------------------------------------------------------------------------
  // Differences, saturate at +32768
  // --------------------------------------------------------------------------

  wire [17:0] difference_i;
  wire [17:0] difference_q;
  wire        saturate_i;
  wire        saturate_q;
  wire [15:0] half_difference_i;
  wire [15:0] half_difference_q;

  assign difference_i = {{2{a_i[15]}}, a_i} - {{2{b_i[15]}}, b_i} + 18'd1;
  assign difference_q = {{2{a_q[15]}}, a_q} - {{2{b_q[15]}}, b_q} + 18'd1;

  assign saturate_i        = (difference_i[17:16] == 2'b01);
  assign saturate_q        = (difference_q[17:16] == 2'b01);
  assign half_difference_i = saturate_i ? 16'h7fff : difference_i[16:1];
  assign half_difference_q = saturate_q ? 16'h7fff : difference_q[16:1];

  // --------------------------------------------------------------------------
  // Output selection
  // --------------------------------------------------------------------------

  reg  [15:0] top_i_q;
  reg  [15:0] top_q_q;
  reg  [15:0] bottom_i_q;
  reg  [15:0] bottom_q_q;
  wire [15:0] next_bottom_i;
  wire [15:0] next_bottom_q;

  generate
    if (ROTATE) begin : trivial_factor
      wire [16:0] reverse_i;
      wire [15:0] negated_i;

      // -H(a - b) equals (b - a) >> 1 without the rounding constant. Its
      // lowest value, -32768, comes only where H(a - b) saturates, and there
      // becomes -32767.
      assign reverse_i = {b_i[15], b_i} - {a_i[15], a_i};
      assign negated_i = {reverse_i[16:2], reverse_i[1] | saturate_i};

      assign next_bottom_i = !second ? b_i : (rotate ? half_difference_q : half_difference_i);
      assign next_bottom_q = !second ? b_q : (rotate ? negated_i : half_difference_q);
    end else begin : plain
      assign next_bottom_i = second ? half_difference_i : b_i;
      assign next_bottom_q = second ? half_difference_q : b_q;
    end
  endgenerate

  always @(posedge clk) begin
    top_i_q    <= second ? sum_i[16:1] : a_i;
    top_q_q    <= second ? sum_q[16:1] : a_q;
    bottom_i_q <= next_bottom_i;
    bottom_q_q <= next_bottom_q;
  end

  assign top_i    = top_i_q;
  assign top_q    = top_q_q;
  assign bottom_i = bottom_i_q;
  assign bottom_q = bottom_q_q;

endmodule
