// ============================================================================
// zlbp_booth_mult.v : radix-4 Booth multiplier, carry-save output
// ============================================================================

module zlbp_booth_mult #(
  parameter AW = 16,
  parameter BW = 16
) (
  input                    clk,
  input  signed [AW-1:0]   a,
  input  signed [BW-1:0]   b,
  output [AW+BW-1:0]       sum,
  output [AW+BW-1:0]       carry
);

  localparam W      = AW + BW;
  localparam DIGITS = (BW + 1) / 2;
  localparam ROWS   = DIGITS + 1;

  // --------------------------------------------------------------------------
  // Reduction schedule
  // --------------------------------------------------------------------------

  function integer rows_after;
    input integer rows;
    input integer levels;
    integer l;
    integer n;
    begin
      n = rows;
      for (l = 0; l < levels; l = l + 1) begin
        if (n > 2) begin
          n = 2 * (n / 3) + (n % 3);
        end
      end
      rows_after = n;
    end
  endfunction

  function integer level_count;
    input integer rows;
    integer n;
    integer l;
    begin
      n = rows;
      l = 0;
      while (n > 2) begin
        n = 2 * (n / 3) + (n % 3);
        l = l + 1;
      end
      level_count = l;
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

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
  // last one gets a row of its own.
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

    for (i = 0; i < W; i = i + 1) begin : bit_of_last_row
      if (i == 2 * DIGITS - 2) begin : increment
        assign partial_rows[W*DIGITS+i] = negative[DIGITS-1];
      end else begin : zero
        assign partial_rows[W*DIGITS+i] = 1'b0;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Carry-save reduction with 3:2 compressors
  // --------------------------------------------------------------------------

  genvar l;
  genvar g;
  genvar r;
  generate
    for (l = 0; l <= LEVELS; l = l + 1) begin : level
      localparam IN_ROWS  = rows_after(ROWS, l - 1);
      localparam GROUPS   = IN_ROWS / 3;
      localparam OUT_ROWS = rows_after(ROWS, l);

      wire [W*OUT_ROWS-1:0] rows;

      if (l == 0) begin : first
        assign rows = partial_rows;
      end else begin : reduce
        for (g = 0; g < GROUPS; g = g + 1) begin : compressor
          wire [W-1:0] x;
          wire [W-1:0] y;
          wire [W-1:0] z;

          assign x = level[l-1].rows[W*(3*g)   +: W];
          assign y = level[l-1].rows[W*(3*g+1) +: W];
          assign z = level[l-1].rows[W*(3*g+2) +: W];

          assign rows[W*(2*g)   +: W] = x ^ y ^ z;
          assign rows[W*(2*g+1) +: W] = {(x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]), 1'b0};
        end

        for (r = 3 * GROUPS; r < IN_ROWS; r = r + 1) begin : pass
          assign rows[W*(r-GROUPS) +: W] = level[l-1].rows[W*r +: W];
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  reg [W-1:0] sum_q;
  reg [W-1:0] carry_q;

  always @(posedge clk) begin
    sum_q   <= level[LEVELS].rows[0 +: W];
    carry_q <= level[LEVELS].rows[W +: W];
  end

  assign sum   = sum_q;
  assign carry = carry_q;

endmodule
