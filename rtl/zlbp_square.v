// ============================================================================
// zlbp_square.v : signed squarer, folded partial products, carry-save output
// ============================================================================

module zlbp_square #(
  parameter AW = 16
) (
  input                clk,
  input  [AW-1:0]      a,
  output [2*AW-1:0]    sum,
  output [2*AW-1:0]    carry
);

  localparam W    = 2 * AW;
  localparam SIGN = AW - 1;

  // Term kinds of the folded array
  localparam KIND_NONE     = 0;
  localparam KIND_DIAGONAL = 1;
  localparam KIND_CROSS    = 2;
  localparam KIND_SIGN     = 3;
  localparam KIND_SIGN_NOT = 4;
  localparam KIND_TOP      = 5;
  localparam KIND_ONE      = 6;

  // --------------------------------------------------------------------------
  // Folded array
  // --------------------------------------------------------------------------

  // With a = u - s 2^(AW-1), a^2 = u^2 + s 2^(2AW-2) - s u 2^AW. The square
  // of u keeps one bit a_i on the diagonal and doubles every cross term, so
  // a_i a_j (i < j) sits in column i + j + 1. Each negated bit s a_i becomes
  // ~(s a_i) less one unit, and these units are paid by the constant
  // 2^(2AW-1) + 2^AW modulo 2^(2AW). The 2^AW would make column AW the
  // tallest, so it is merged with ~(s a_0) in that column: s a_0 stays in
  // column AW and ~(s a_0) moves to column AW + 1.
  //
  // A term code is kind * 4096 + i * 64 + j. Terms are stacked from row 0
  // upwards in every column, so that the row-wise reduction below works on
  // the real column heights.
  function integer term_code;
    input integer column;
    input integer row;
    integer n;
    integer i;
    integer j;
    begin
      term_code = KIND_NONE;
      n = 0;

      if (column % 2 == 0 && column / 2 < SIGN) begin
        if (n == row) begin
          term_code = KIND_DIAGONAL * 4096 + (column / 2) * 64;
        end
        n = n + 1;
      end

      for (i = 0; i < SIGN; i = i + 1) begin
        j = column - 1 - i;
        if (i < j && j < SIGN) begin
          if (n == row) begin
            term_code = KIND_CROSS * 4096 + i * 64 + j;
          end
          n = n + 1;
        end
      end

      if (column == AW) begin
        if (n == row) begin
          term_code = KIND_SIGN * 4096;
        end
        n = n + 1;
      end
      if (column == AW + 1) begin
        if (n == row) begin
          term_code = KIND_SIGN_NOT * 4096;
        end
        n = n + 1;
      end
      if (column > AW && column <= W - 2) begin
        if (n == row) begin
          term_code = KIND_SIGN_NOT * 4096 + (column - AW) * 64;
        end
        n = n + 1;
      end

      if (column == W - 2) begin
        if (n == row) begin
          term_code = KIND_TOP * 4096;
        end
        n = n + 1;
      end
      if (column == W - 1) begin
        if (n == row) begin
          term_code = KIND_ONE * 4096;
        end
        n = n + 1;
      end
    end
  endfunction

  function integer tallest_column;
    input integer columns;
    integer column;
    integer row;
    integer height;
    begin
      tallest_column = 0;
      for (column = 0; column < columns; column = column + 1) begin
        height = 0;
        for (row = 0; row < columns; row = row + 1) begin
          if (term_code(column, row) != KIND_NONE) begin
            height = row + 1;
          end
        end
        if (height > tallest_column) begin
          tallest_column = height;
        end
      end
    end
  endfunction

  localparam ROWS = tallest_column(W);

  wire [W*ROWS-1:0] partial_rows;

  genvar c;
  genvar k;
  generate
    for (k = 0; k < ROWS; k = k + 1) begin : row
      for (c = 0; c < W; c = c + 1) begin : column
        localparam CODE = term_code(c, k);
        localparam KIND = CODE / 4096;
        localparam I    = (CODE / 64) % 64;
        localparam J    = CODE % 64;

        if (KIND == KIND_DIAGONAL) begin : diagonal
          assign partial_rows[W*k+c] = a[I];
        end else if (KIND == KIND_CROSS) begin : cross_product
          assign partial_rows[W*k+c] = a[I] & a[J];
        end else if (KIND == KIND_SIGN) begin : sign
          assign partial_rows[W*k+c] = a[SIGN] & a[I];
        end else if (KIND == KIND_SIGN_NOT) begin : sign_inverted
          assign partial_rows[W*k+c] = ~(a[SIGN] & a[I]);
        end else if (KIND == KIND_TOP) begin : top
          assign partial_rows[W*k+c] = a[SIGN];
        end else if (KIND == KIND_ONE) begin : one
          assign partial_rows[W*k+c] = 1'b1;
        end else begin : zero
          assign partial_rows[W*k+c] = 1'b0;
        end
      end
    end
  endgenerate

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
