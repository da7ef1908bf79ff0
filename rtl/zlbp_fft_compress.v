// ============================================================================
// zlbp_fft_compress.v : carry-save reduction of rows to two
// ============================================================================

module zlbp_fft_compress #(
  parameter ROWS = 3,
  parameter W    = 32
) (
  input  [ROWS*W-1:0] rows,
  output [W-1:0]      sum,
  output [W-1:0]      carry
);

  // --------------------------------------------------------------------------
  // Reduction schedule
  // --------------------------------------------------------------------------

  function integer rows_after;
    input integer count;
    input integer levels;
    integer l;
    integer n;
    begin
      n = count;
      for (l = 0; l < levels; l = l + 1) begin
        if (n > 2) begin
          n = 2 * (n / 3) + (n % 3);
        end
      end
      rows_after = n;
    end
  endfunction

  function integer level_count;
    input integer count;
    integer n;
    integer l;
    begin
      n = count;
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
  // Levels of 3:2 compressors
  // --------------------------------------------------------------------------

  genvar l;
  genvar g;
  genvar r;
  generate
    for (l = 0; l <= LEVELS; l = l + 1) begin : level
      localparam IN_ROWS  = rows_after(ROWS, l - 1);
      localparam GROUPS   = IN_ROWS / 3;
      localparam OUT_ROWS = rows_after(ROWS, l);

      wire [W*OUT_ROWS-1:0] rows_out;

      if (l == 0) begin : first
        assign rows_out = rows;
      end else begin : reduce
        for (g = 0; g < GROUPS; g = g + 1) begin : compressor
          wire [W-1:0] x;
          wire [W-1:0] y;
          wire [W-1:0] z;

          assign x = level[l-1].rows_out[W*(3*g)   +: W];
          assign y = level[l-1].rows_out[W*(3*g+1) +: W];
          assign z = level[l-1].rows_out[W*(3*g+2) +: W];

          assign rows_out[W*(2*g)   +: W] = x ^ y ^ z;
          assign rows_out[W*(2*g+1) +: W] = {(x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]), 1'b0};
        end

        for (r = 3 * GROUPS; r < IN_ROWS; r = r + 1) begin : pass
          assign rows_out[W*(r-GROUPS) +: W] = level[l-1].rows_out[W*r +: W];
        end
      end
    end
  endgenerate

  assign sum   = level[LEVELS].rows_out[0 +: W];
  assign carry = level[LEVELS].rows_out[W +: W];

endmodule
