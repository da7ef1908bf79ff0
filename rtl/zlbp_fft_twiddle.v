// ============================================================================
// zlbp_fft_twiddle.v : twiddle index and product of one pair
// ============================================================================

module zlbp_fft_twiddle #(
  parameter PAIR = 0
) (
  input         clk,
  input         rst,
  input  [9:0]  pos,
  input  [15:0] in_i,
  input  [15:0] in_q,
  output [15:0] out_i,
  output [15:0] out_q
);

  localparam OFFSET_BITS = 8 - 2 * PAIR;
  localparam INDEX_BITS  = 10 - 2 * PAIR;

  // --------------------------------------------------------------------------
  // Table index r * e(q), one cycle ahead of the sample
  // --------------------------------------------------------------------------

  // The index follows the position of the sample now at the input, so it is
  // ready for the sample of the next cycle. Between frames the position rests
  // at 1023 and the index at 0, which is right for a frame start.
  wire [1:0]             quarter;
  wire [OFFSET_BITS-1:0] offset;
  reg  [1:0]             step;
  reg  [INDEX_BITS-1:0]  index;

  assign quarter = pos[OFFSET_BITS+1:OFFSET_BITS];
  assign offset  = pos[OFFSET_BITS-1:0];

  always @(*) begin
    case (quarter)
      2'd0    : step = 2'd0;
      2'd1    : step = 2'd2;
      2'd2    : step = 2'd1;
      default : step = 2'd3;
    endcase
  end

  always @(posedge clk) begin
    if (rst || &offset) begin
      index <= {INDEX_BITS{1'b0}};
    end else begin
      index <= index + {{(INDEX_BITS-2){1'b0}}, step};
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Pair 3 has only seven twiddles and multiplies by shifts and adds. The
  // other pairs read a table into the general multiplier. The folded tables
  // take one cycle more, so the sample waits a cycle for them.
  generate
    if (PAIR == 3) begin : shift_add
      zlbp_fft_rotate3 u_rotate (
        .clk   (clk),
        .index (index),
        .in_i  (in_i),
        .in_q  (in_q),
        .out_i (out_i),
        .out_q (out_q)
      );
    end else begin : table_product
      wire [15:0] coef_cos;
      wire [16:0] coef_difference;
      wire [16:0] coef_negated_sum;
      wire [15:0] sample_i;
      wire [15:0] sample_q;

      if (PAIR < 2) begin : folded
        reg [15:0] wait_i;
        reg [15:0] wait_q;

        always @(posedge clk) begin
          wait_i <= in_i;
          wait_q <= in_q;
        end

        assign sample_i = wait_i;
        assign sample_q = wait_q;

        zlbp_fft_folded_rom #(
          .PAIR (PAIR)
        ) u_rom (
          .clk              (clk),
          .index            (index),
          .coef_cos         (coef_cos),
          .coef_difference  (coef_difference),
          .coef_negated_sum (coef_negated_sum)
        );
      end else begin : direct
        assign sample_i = in_i;
        assign sample_q = in_q;

        zlbp_fft_rom2 u_rom (
          .clk              (clk),
          .index            (index),
          .coef_cos         (coef_cos),
          .coef_difference  (coef_difference),
          .coef_negated_sum (coef_negated_sum)
        );
      end

      zlbp_cmult u_cmult (
        .clk              (clk),
        .in_i             (sample_i),
        .in_q             (sample_q),
        .coef_cos         (coef_cos),
        .coef_difference  (coef_difference),
        .coef_negated_sum (coef_negated_sum),
        .out_i            (out_i),
        .out_q            (out_q)
      );
    end
  endgenerate

endmodule
