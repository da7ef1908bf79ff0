// ============================================================================
// zlbp_fft_booth.v : radix-4 Booth product, carry-save output
// ============================================================================

module zlbp_fft_booth #(
  parameter         AW           = 17,
  parameter         BW           = 16,
  parameter         W            = 32,
  parameter [W-1:0] ADDEND       = 0,
  parameter         INVERT_SUM   = 1,
  parameter         INVERT_CARRY = 1
) (
  input                  clk,
  input  signed [AW-1:0] a,
  input  signed [BW-1:0] b,
  output [W-1:0]         sum,
  output [W-1:0]         carry
);

  // The product and the addend are kept modulo 2^W, which may drop the top
  // bit of a full product.
  localparam DIGITS = (BW + 1) / 2;
  localparam ROWS   = DIGITS + 1;

  // --------------------------------------------------------------------------
  // Booth digits and partial products
  // --------------------------------------------------------------------------

  wire [2*DIGITS:0] b_ext;
  wire [AW:0]       a_one;
  wire [AW:0]       a_two;
  wire [DIGITS-1:0] negative;
  wire [W*ROWS-1:0] partial_rows;

  assign a_one = {a[AW-1], a};
  assign a_two = {a, 1'b0};

  // Sign extension is folded into the rows. The lowest row carries
  // {~s, s, s} and every other row {1, ~s} above its product bits. The
  // increment of a negated row k sits in the free bits of row k + 1, and the
  // last one shares a row with the addend.
  genvar k;
  genvar i;
  generate
    if (2 * DIGITS > BW) begin : odd_width
      assign b_ext = {b[BW-1], b, 1'b0};
    end else begin : even_width
      assign b_ext = {b, 1'b0};
    end

    for (k = 0; k < DIGITS; k = k + 1) begin : digit
      wire        plus_one;
      wire        minus_one;
      wire        plus_two;
      wire        minus_two;
      wire [AW:0] product;

      // Each product bit is one AND-OR of four terms, with -0 giving 0, so
      // the increment of a negated row is set only for -1 and -2.
      assign plus_one    = ~b_ext[2*k+2] & (b_ext[2*k+1] ^ b_ext[2*k]);
      assign minus_one   =  b_ext[2*k+2] & (b_ext[2*k+1] ^ b_ext[2*k]);
      assign plus_two    = ~b_ext[2*k+2] &  b_ext[2*k+1] &  b_ext[2*k];
      assign minus_two   =  b_ext[2*k+2] & ~b_ext[2*k+1] & ~b_ext[2*k];
      assign negative[k] = minus_one | minus_two;
      assign product     = ({(AW+1){plus_one}} & a_one) | ({(AW+1){minus_one}} & ~a_one)
                         | ({(AW+1){plus_two}} & a_two) | ({(AW+1){minus_two}} & ~a_two);

      for (i = 0; i < W; i = i + 1) begin : bit_of_row
        if (k == 0 && i <= AW) begin : low_product
          assign partial_rows[i] = product[i];
        end else if (k == 0 && i == AW + 1) begin : low_sign
          assign partial_rows[i] = product[AW];
        end else if (k == 0 && i == AW + 2) begin : low_sign_inverted
          assign partial_rows[i] = ~product[AW];
        end else if (k > 0 && i == 2 * k - 2) begin : increment
          assign partial_rows[W*k+i] = negative[k-1];
        end else if (k > 0 && i >= 2 * k && i < 2 * k + AW) begin : high_product
          assign partial_rows[W*k+i] = product[i-2*k];
        end else if (k > 0 && i == 2 * k + AW) begin : high_sign_inverted
          assign partial_rows[W*k+i] = ~product[AW];
        end else if (k > 0 && i == 2 * k + AW + 1) begin : high_one
          assign partial_rows[W*k+i] = 1'b1;
        end else begin : zero
          assign partial_rows[W*k+i] = 1'b0;
        end
      end
    end
  endgenerate

  // The last row holds the last increment and the addend
  assign partial_rows[W*DIGITS +: W] = ADDEND + ({{(W-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  wire [W-1:0] final_sum;
  wire [W-1:0] final_carry;

  zlbp_fft_compress #(
    .ROWS (ROWS),
    .W    (W)
  ) u_compress (
    .rows  (partial_rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // The flip-flops have only an inverted output. A row is held as its
  // complement (INVERT_SUM, INVERT_CARRY) where the reader takes it as it is,
  // and as it is where the reader wants it inverted, so that neither side
  // needs an inverter. The lowest carry bit is always 0 and is not held.
  reg [W-1:0] sum_q;
  reg [W-1:1] carry_q;

  always @(posedge clk) begin
    sum_q   <= INVERT_SUM ? ~final_sum : final_sum;
    carry_q <= INVERT_CARRY ? ~final_carry[W-1:1] : final_carry[W-1:1];
  end

  assign sum   = INVERT_SUM ? ~sum_q : sum_q;
  assign carry = {INVERT_CARRY ? ~carry_q : carry_q, 1'b0};

endmodule
