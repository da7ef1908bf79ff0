// ============================================================================
// zlbp_rotator.v : complex rotation and gain of the beat samples
// ============================================================================

module zlbp_rotator (
  input             clk,
  input             rst,

  input             ing_valid,
  input      [9:0]  ing_pos,
  input      [2:0]  ing_slot,
  input      [11:0] ing_i,
  input      [11:0] ing_q,

  input      [15:0] nco_cos,
  input      [15:0] nco_sin,
  input      [15:0] nco_sin_negated,

  input      [15:0] cal_gain,

  output            rot_valid,
  output     [9:0]  rot_pos,
  output     [2:0]  rot_slot,
  output reg [15:0] rot_i,
  output reg [15:0] rot_q
);

  localparam STAGES = 12;

  // --------------------------------------------------------------------------
  // Sample tags, one entry per cycle of latency
  // --------------------------------------------------------------------------

  reg [STAGES-1:0]   tag_valid;
  reg [10*STAGES-1:0] tag_pos;
  reg [3*STAGES-1:0]  tag_slot;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= {STAGES{1'b0}};
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], ing_valid};
    end
  end

  always @(posedge clk) begin
    tag_pos  <= {tag_pos[10*(STAGES-1)-1:0], ing_pos};
    tag_slot <= {tag_slot[3*(STAGES-1)-1:0], ing_slot};
  end

  assign rot_valid = tag_valid[STAGES-1];
  assign rot_pos   = tag_pos[10*STAGES-1 -: 10];
  assign rot_slot  = tag_slot[3*STAGES-1 -: 3];

  // --------------------------------------------------------------------------
  // Sample delay to meet the NCO output
  // --------------------------------------------------------------------------

  reg [6*12-1:0] line_i;
  reg [6*12-1:0] line_q;

  always @(posedge clk) begin
    line_i <= {line_i[5*12-1:0], ing_i};
    line_q <= {line_q[5*12-1:0], ing_q};
  end

  wire signed [11:0] sample_i;
  wire signed [11:0] sample_q;

  assign sample_i = line_i[6*12-1 -: 12];
  assign sample_q = line_q[6*12-1 -: 12];

  // --------------------------------------------------------------------------
  // Rotation products
  // --------------------------------------------------------------------------

  // The input is widened by 16, so (X * c + 2^14) >> 15 equals
  // (x * c + 2^10) >> 11 with the 12-bit sample x.
  localparam ROTATE_WIDTH = 28;
  localparam [ROTATE_WIDTH-1:0] ROTATE_ROUND = 28'd1 << 10;

  wire [ROTATE_WIDTH-1:0] i_cos_sum;
  wire [ROTATE_WIDTH-1:0] i_cos_carry;
  wire [ROTATE_WIDTH-1:0] q_sin_sum;
  wire [ROTATE_WIDTH-1:0] q_sin_carry;
  wire [ROTATE_WIDTH-1:0] q_cos_sum;
  wire [ROTATE_WIDTH-1:0] q_cos_carry;
  wire [ROTATE_WIDTH-1:0] i_sin_sum;
  wire [ROTATE_WIDTH-1:0] i_sin_carry;

  zlbp_booth_mult #(.AW(16), .BW(12)) u_i_cos (
    .clk   (clk),
    .a     (nco_cos),
    .b     (sample_i),
    .sum   (i_cos_sum),
    .carry (i_cos_carry)
  );

  zlbp_booth_mult #(.AW(16), .BW(12)) u_q_sin (
    .clk   (clk),
    .a     (nco_sin),
    .b     (sample_q),
    .sum   (q_sin_sum),
    .carry (q_sin_carry)
  );

  zlbp_booth_mult #(.AW(16), .BW(12)) u_q_cos (
    .clk   (clk),
    .a     (nco_cos),
    .b     (sample_q),
    .sum   (q_cos_sum),
    .carry (q_cos_carry)
  );

  zlbp_booth_mult #(.AW(16), .BW(12)) u_i_sin (
    .clk   (clk),
    .a     (nco_sin_negated),
    .b     (sample_i),
    .sum   (i_sin_sum),
    .carry (i_sin_carry)
  );

  // --------------------------------------------------------------------------
  // Rotation merge with the rounding constant
  // --------------------------------------------------------------------------

  wire [ROTATE_WIDTH-1:0] i_first_sum;
  wire [ROTATE_WIDTH-1:0] i_first_carry;
  wire [ROTATE_WIDTH-1:0] i_second_sum;
  wire [ROTATE_WIDTH-1:0] i_second_carry;
  wire [ROTATE_WIDTH-1:0] q_first_sum;
  wire [ROTATE_WIDTH-1:0] q_first_carry;
  wire [ROTATE_WIDTH-1:0] q_second_sum;
  wire [ROTATE_WIDTH-1:0] q_second_carry;

  assign i_first_sum    = i_cos_sum ^ i_cos_carry ^ ROTATE_ROUND;
  assign i_first_carry  = ((i_cos_sum & i_cos_carry) | (i_cos_sum & ROTATE_ROUND) | (i_cos_carry & ROTATE_ROUND)) << 1;
  assign i_second_sum   = i_first_sum ^ i_first_carry ^ q_sin_sum;
  assign i_second_carry = ((i_first_sum & i_first_carry) | (i_first_sum & q_sin_sum) | (i_first_carry & q_sin_sum)) << 1;

  assign q_first_sum    = q_cos_sum ^ q_cos_carry ^ ROTATE_ROUND;
  assign q_first_carry  = ((q_cos_sum & q_cos_carry) | (q_cos_sum & ROTATE_ROUND) | (q_cos_carry & ROTATE_ROUND)) << 1;
  assign q_second_sum   = q_first_sum ^ q_first_carry ^ i_sin_sum;
  assign q_second_carry = ((q_first_sum & q_first_carry) | (q_first_sum & i_sin_sum) | (q_first_carry & i_sin_sum)) << 1;

  reg [ROTATE_WIDTH-1:0] i_merged_sum;
  reg [ROTATE_WIDTH-1:0] i_merged_carry;
  reg [ROTATE_WIDTH-1:0] q_merged_sum;
  reg [ROTATE_WIDTH-1:0] q_merged_carry;

  always @(posedge clk) begin
    i_merged_sum   <= i_second_sum ^ i_second_carry ^ q_sin_carry;
    i_merged_carry <= ((i_second_sum & i_second_carry) | (i_second_sum & q_sin_carry) | (i_second_carry & q_sin_carry)) << 1;
    q_merged_sum   <= q_second_sum ^ q_second_carry ^ i_sin_carry;
    q_merged_carry <= ((q_second_sum & q_second_carry) | (q_second_sum & i_sin_carry) | (q_second_carry & i_sin_carry)) << 1;
  end

  // --------------------------------------------------------------------------
  // Rotation final add and saturation
  // --------------------------------------------------------------------------

  wire [ROTATE_WIDTH-1:0] i_rotated_total;
  wire [ROTATE_WIDTH-1:0] q_rotated_total;
  wire [16:0]             i_rotated_wide;
  wire [16:0]             q_rotated_wide;

  assign i_rotated_total = i_merged_sum + i_merged_carry;
  assign q_rotated_total = q_merged_sum + q_merged_carry;
  assign i_rotated_wide  = i_rotated_total[ROTATE_WIDTH-1:11];
  assign q_rotated_wide  = q_rotated_total[ROTATE_WIDTH-1:11];

  reg signed [15:0] rotated_i;
  reg signed [15:0] rotated_q;

  always @(posedge clk) begin
    if (i_rotated_wide[16] != i_rotated_wide[15]) begin
      rotated_i <= i_rotated_wide[16] ? 16'h8000 : 16'h7fff;
    end else begin
      rotated_i <= i_rotated_wide[15:0];
    end

    if (q_rotated_wide[16] != q_rotated_wide[15]) begin
      rotated_q <= q_rotated_wide[16] ? 16'h8000 : 16'h7fff;
    end else begin
      rotated_q <= q_rotated_wide[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Gain of the frame
  // --------------------------------------------------------------------------

  // The calibration result changes under the tail of a frame when beams run
  // back to back, so the gain is taken as the frame's first sample arrives.
  reg [15:0] gain;

  always @(posedge clk) begin
    if (tag_valid[7] && tag_pos[79:70] == 10'd0) begin
      gain <= cal_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Gain products
  // --------------------------------------------------------------------------

  localparam GAIN_WIDTH = 33;
  localparam [GAIN_WIDTH-1:0] GAIN_ROUND = 33'd1 << 13;

  wire [GAIN_WIDTH-1:0] i_gain_sum;
  wire [GAIN_WIDTH-1:0] i_gain_carry;
  wire [GAIN_WIDTH-1:0] q_gain_sum;
  wire [GAIN_WIDTH-1:0] q_gain_carry;

  zlbp_booth_mult #(.AW(17), .BW(16)) u_i_gain (
    .clk   (clk),
    .a     ({1'b0, gain}),
    .b     (rotated_i),
    .sum   (i_gain_sum),
    .carry (i_gain_carry)
  );

  zlbp_booth_mult #(.AW(17), .BW(16)) u_q_gain (
    .clk   (clk),
    .a     ({1'b0, gain}),
    .b     (rotated_q),
    .sum   (q_gain_sum),
    .carry (q_gain_carry)
  );

  // --------------------------------------------------------------------------
  // Gain merge with the rounding constant
  // --------------------------------------------------------------------------

  reg [GAIN_WIDTH-1:0] i_gained_sum;
  reg [GAIN_WIDTH-1:0] i_gained_carry;
  reg [GAIN_WIDTH-1:0] q_gained_sum;
  reg [GAIN_WIDTH-1:0] q_gained_carry;

  always @(posedge clk) begin
    i_gained_sum   <= i_gain_sum ^ i_gain_carry ^ GAIN_ROUND;
    i_gained_carry <= ((i_gain_sum & i_gain_carry) | (i_gain_sum & GAIN_ROUND) | (i_gain_carry & GAIN_ROUND)) << 1;
    q_gained_sum   <= q_gain_sum ^ q_gain_carry ^ GAIN_ROUND;
    q_gained_carry <= ((q_gain_sum & q_gain_carry) | (q_gain_sum & GAIN_ROUND) | (q_gain_carry & GAIN_ROUND)) << 1;
  end

  // --------------------------------------------------------------------------
  // Gain final add and saturation
  // --------------------------------------------------------------------------

  wire [GAIN_WIDTH-1:0] i_gained_total;
  wire [GAIN_WIDTH-1:0] q_gained_total;
  wire [18:0]           i_gained_wide;
  wire [18:0]           q_gained_wide;

  assign i_gained_total = i_gained_sum + i_gained_carry;
  assign q_gained_total = q_gained_sum + q_gained_carry;
  assign i_gained_wide  = i_gained_total[GAIN_WIDTH-1:14];
  assign q_gained_wide  = q_gained_total[GAIN_WIDTH-1:14];

  always @(posedge clk) begin
    if (i_gained_wide[18:15] != {4{i_gained_wide[18]}}) begin
      rot_i <= i_gained_wide[18] ? 16'h8000 : 16'h7fff;
    end else begin
      rot_i <= i_gained_wide[15:0];
    end

    if (q_gained_wide[18:15] != {4{q_gained_wide[18]}}) begin
      rot_q <= q_gained_wide[18] ? 16'h8000 : 16'h7fff;
    end else begin
      rot_q <= q_gained_wide[15:0];
    end
  end

endmodule
