// ============================================================================
// zlbp_cmult.v : complex Q1.15 multiplier, three real products
// ============================================================================

module zlbp_cmult (
  input         clk,
  input  [15:0] in_i,
  input  [15:0] in_q,
  input  [15:0] coef_cos,
  input  [16:0] coef_difference,
  input  [16:0] coef_sum,
  output [15:0] out_i,
  output [15:0] out_q
);

  // The products are (i + q) cos, i (sin - cos) and q (cos + sin). The
  // coefficients arrive one cycle after the sample, from the table register,
  // together with the pre-added sample.
  localparam W = 33;

  localparam [W-1:0] ROUND          = 33'd16384;
  localparam [W-1:0] ROUND_NEGATED  = 33'd16386;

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

  wire [W-1:0] common_sum;
  wire [W-1:0] common_carry;
  wire [W-1:0] cross_i_sum;
  wire [W-1:0] cross_i_carry;
  wire [W-1:0] cross_q_sum;
  wire [W-1:0] cross_q_carry;

  zlbp_booth_mult #(
    .AW (17),
    .BW (16)
  ) u_common (
    .clk   (clk),
    .a     (pre_sum),
    .b     (coef_cos),
    .sum   (common_sum),
    .carry (common_carry)
  );

  zlbp_booth_mult #(
    .AW (17),
    .BW (16)
  ) u_cross_i (
    .clk   (clk),
    .a     (coef_difference),
    .b     (data_i),
    .sum   (cross_i_sum),
    .carry (cross_i_carry)
  );

  zlbp_booth_mult #(
    .AW (17),
    .BW (16)
  ) u_cross_q (
    .clk   (clk),
    .a     (coef_sum),
    .b     (data_q),
    .sum   (cross_q_sum),
    .carry (cross_q_carry)
  );

  // --------------------------------------------------------------------------
  // Merge with the rounding constant
  // --------------------------------------------------------------------------

  // Real part: common - cross_q, the subtrahend inverted with +2 in the
  // constant. Imaginary part: common + cross_i.
  wire [W-1:0] real_rows [0:4];
  wire [W-1:0] imag_rows [0:4];

  assign real_rows[0] = common_sum;
  assign real_rows[1] = common_carry;
  assign real_rows[2] = ~cross_q_sum;
  assign real_rows[3] = ~cross_q_carry;
  assign real_rows[4] = ROUND_NEGATED;

  assign imag_rows[0] = common_sum;
  assign imag_rows[1] = common_carry;
  assign imag_rows[2] = cross_i_sum;
  assign imag_rows[3] = cross_i_carry;
  assign imag_rows[4] = ROUND;

  wire [W-1:0] real_merged_sum;
  wire [W-1:0] real_merged_carry;
  wire [W-1:0] imag_merged_sum;
  wire [W-1:0] imag_merged_carry;

  zlbp_cmult_merge u_real_merge (
    .row_0 (real_rows[0]),
    .row_1 (real_rows[1]),
    .row_2 (real_rows[2]),
    .row_3 (real_rows[3]),
    .row_4 (real_rows[4]),
    .sum   (real_merged_sum),
    .carry (real_merged_carry)
  );

  zlbp_cmult_merge u_imag_merge (
    .row_0 (imag_rows[0]),
    .row_1 (imag_rows[1]),
    .row_2 (imag_rows[2]),
    .row_3 (imag_rows[3]),
    .row_4 (imag_rows[4]),
    .sum   (imag_merged_sum),
    .carry (imag_merged_carry)
  );

  reg [W-1:0] real_sum;
  reg [W-1:0] real_carry;
  reg [W-1:0] imag_sum;
  reg [W-1:0] imag_carry;

  always @(posedge clk) begin
    real_sum   <= real_merged_sum;
    real_carry <= real_merged_carry;
    imag_sum   <= imag_merged_sum;
    imag_carry <= imag_merged_carry;
  end

  // --------------------------------------------------------------------------
  // Final add, scale and saturate
  // --------------------------------------------------------------------------

  wire [W-1:0] real_total;
  wire [W-1:0] imag_total;
  wire [17:0]  real_scaled;
  wire [17:0]  imag_scaled;

  assign real_total  = real_sum + real_carry;
  assign imag_total  = imag_sum + imag_carry;
  assign real_scaled = real_total[W-1:15];
  assign imag_scaled = imag_total[W-1:15];

  reg [15:0] result_i;
  reg [15:0] result_q;

  always @(posedge clk) begin
    if (real_scaled[17:15] == 3'b000 || real_scaled[17:15] == 3'b111) begin
      result_i <= real_scaled[15:0];
    end else begin
      result_i <= real_scaled[17] ? 16'h8000 : 16'h7fff;
    end
    if (imag_scaled[17:15] == 3'b000 || imag_scaled[17:15] == 3'b111) begin
      result_q <= imag_scaled[15:0];
    end else begin
      result_q <= imag_scaled[17] ? 16'h8000 : 16'h7fff;
    end
  end

  assign out_i = result_i;
  assign out_q = result_q;

endmodule
