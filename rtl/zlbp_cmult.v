// ============================================================================
// zlbp_cmult.v : complex Q1.15 multiplier, three real products
// ============================================================================

module zlbp_cmult (
  input         clk,
  input  [15:0] in_i,
  input  [15:0] in_q,
  input  [15:0] coef_cos,
  input  [16:0] coef_difference,
  input  [16:0] coef_negated_sum,
  output [15:0] out_i,
  output [15:0] out_q
);

  // The products are (i + q) cos, i (sin - cos) and -q (cos + sin), the
  // first with the rounding constant. The coefficients arrive one cycle after
  // the sample, from the table register, together with the pre-added sample.
  // Every result fits in 32 bits, so the sums are taken modulo 2^32.
  localparam W = 32;

  // --------------------------------------------------------------------------
  // Pre-add
  // --------------------------------------------------------------------------

  reg [16:0] pre_sum;
  reg [15:0] data_i;
  reg [15:0] data_q;

  always @(posedge clk) begin
    pre_sum <= {in_i[15], in_i} + {in_q[15], in_q};
    data_i  <= in_i;
    data_q  <= in_q;
  end

  // --------------------------------------------------------------------------
  // Products in carry-save form
  // --------------------------------------------------------------------------

  // The carry rows of the cross products skip the first level of the merge,
  // so they are held uninverted (see zlbp_fft_booth)
  wire [W-1:0] common_sum;
  wire [W-1:0] common_carry;
  wire [W-1:0] cross_i_sum;
  wire [W-1:0] cross_i_carry;
  wire [W-1:0] cross_q_sum;
  wire [W-1:0] cross_q_carry;

  zlbp_fft_booth #(
    .ADDEND (32'd16384)
  ) u_common (
    .clk   (clk),
    .a     (pre_sum),
    .b     (coef_cos),
    .sum   (common_sum),
    .carry (common_carry)
  );

  zlbp_fft_booth #(
    .INVERT_CARRY (0)
  ) u_cross_i (
    .clk   (clk),
    .a     (coef_difference),
    .b     (data_i),
    .sum   (cross_i_sum),
    .carry (cross_i_carry)
  );

  zlbp_fft_booth #(
    .INVERT_CARRY (0)
  ) u_cross_q (
    .clk   (clk),
    .a     (coef_negated_sum),
    .b     (data_q),
    .sum   (cross_q_sum),
    .carry (cross_q_carry)
  );

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  wire [W-1:0] real_merged_sum;
  wire [W-1:0] real_merged_carry;
  wire [W-1:0] imag_merged_sum;
  wire [W-1:0] imag_merged_carry;

  zlbp_fft_compress #(
    .ROWS (4),
    .W    (W)
  ) u_real_merge (
    .rows  ({cross_q_carry, cross_q_sum, common_carry, common_sum}),
    .sum   (real_merged_sum),
    .carry (real_merged_carry)
  );

  zlbp_fft_compress #(
    .ROWS (4),
    .W    (W)
  ) u_imag_merge (
    .rows  ({cross_i_carry, cross_i_sum, common_carry, common_sum}),
    .sum   (imag_merged_sum),
    .carry (imag_merged_carry)
  );

  // Of the 15 bits below the result only their carry is kept
  wire [15:0] real_low;
  wire [15:0] imag_low;

  assign real_low = {1'b0, real_merged_sum[14:0]} + {1'b0, real_merged_carry[14:0]};
  assign imag_low = {1'b0, imag_merged_sum[14:0]} + {1'b0, imag_merged_carry[14:0]};

  reg [W-1:15] real_sum;
  reg [W-1:15] real_carry;
  reg          real_round;
  reg [W-1:15] imag_sum;
  reg [W-1:15] imag_carry;
  reg          imag_round;

  always @(posedge clk) begin
    real_sum   <= real_merged_sum[W-1:15];
    real_carry <= real_merged_carry[W-1:15];
    real_round <= real_low[15];
    imag_sum   <= imag_merged_sum[W-1:15];
    imag_carry <= imag_merged_carry[W-1:15];
    imag_round <= imag_low[15];
  end

  // --------------------------------------------------------------------------
  // Final add and saturate
  // --------------------------------------------------------------------------

  // The upper bits are added for both carries from the lower ones, so that
  // no carry ripples across the whole result
  wire [10:0] real_lower;
  wire [10:0] imag_lower;
  wire [6:0]  real_upper;
  wire [6:0]  imag_upper;
  wire [6:0]  real_upper_carried;
  wire [6:0]  imag_upper_carried;
  wire [16:0] real_scaled;
  wire [16:0] imag_scaled;

  assign real_lower         = {1'b0, real_sum[24:15]} + {1'b0, real_carry[24:15]} + {10'd0, real_round};
  assign imag_lower         = {1'b0, imag_sum[24:15]} + {1'b0, imag_carry[24:15]} + {10'd0, imag_round};
  assign real_upper         = real_sum[W-1:25] + real_carry[W-1:25];
  assign imag_upper         = imag_sum[W-1:25] + imag_carry[W-1:25];
  assign real_upper_carried = real_sum[W-1:25] + real_carry[W-1:25] + 7'd1;
  assign imag_upper_carried = imag_sum[W-1:25] + imag_carry[W-1:25] + 7'd1;
  assign real_scaled        = {real_lower[10] ? real_upper_carried : real_upper, real_lower[9:0]};
  assign imag_scaled        = {imag_lower[10] ? imag_upper_carried : imag_upper, imag_lower[9:0]};

  reg [15:0] result_i;
  reg [15:0] result_q;

  always @(posedge clk) begin
    if (real_scaled[16] == real_scaled[15]) begin
      result_i <= real_scaled[15:0];
    end else begin
      result_i <= real_scaled[16] ? 16'h8000 : 16'h7fff;
    end
    if (imag_scaled[16] == imag_scaled[15]) begin
      result_q <= imag_scaled[15:0];
    end else begin
      result_q <= imag_scaled[16] ? 16'h8000 : 16'h7fff;
    end
  end

  assign out_i = result_i;
  assign out_q = result_q;

endmodule
