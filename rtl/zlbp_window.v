// ============================================================================
// zlbp_window.v : window multiply with coefficients from the shared table
// ============================================================================

module zlbp_window (
  input             clk,
  input             rst,

  input             rot_valid,
  input      [9:0]  rot_pos,
  input      [2:0]  rot_slot,
  input      [15:0] rot_i,
  input      [15:0] rot_q,

  output reg        table_fetch,
  output reg [7:0]  table_addr,
  input      [31:0] table_word,
  input      [63:0] table_head,

  output            win_valid,
  output     [9:0]  win_pos,
  output     [2:0]  win_slot,
  output reg [15:0] win_i,
  output reg [15:0] win_q
);

  localparam STAGES = 6;

  // --------------------------------------------------------------------------
  // Sample tags
  // --------------------------------------------------------------------------

  reg [STAGES-1:0]    tag_valid;
  reg [10*STAGES-1:0] tag_pos;
  reg [3*STAGES-1:0]  tag_slot;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= {STAGES{1'b0}};
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], rot_valid};
    end
  end

  always @(posedge clk) begin
    tag_pos  <= {tag_pos[10*(STAGES-1)-1:0], rot_pos};
    tag_slot <= {tag_slot[3*(STAGES-1)-1:0], rot_slot};
  end

  assign win_valid = tag_valid[STAGES-1];
  assign win_pos   = tag_pos[10*STAGES-1 -: 10];
  assign win_slot  = tag_slot[3*STAGES-1 -: 3];

  // --------------------------------------------------------------------------
  // Coefficient fetch
  // --------------------------------------------------------------------------

  // Samples 2u and 2u+1 share table word u (u < 256) or 511 - u. The word
  // for pair u + 2 is requested as pair u arrives and held for two cycles, so
  // the port serves it in exactly one of them whatever the lane's turn, and
  // it is on table_word in the fifth cycle after the request. Pairs 0 and 1
  // come too early for any request and use the copy on table_head.
  wire [8:0] next_pair;
  wire       issue;

  assign next_pair = rot_pos[9:1] + 9'd2;
  assign issue     = rot_valid && !rot_pos[0] && rot_pos[9:1] < 9'd510;

  reg issue_held;

  always @(posedge clk) begin
    if (rst) begin
      issue_held  <= 1'b0;
      table_fetch <= 1'b0;
    end else begin
      issue_held  <= issue;
      table_fetch <= issue || issue_held;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      table_addr <= next_pair[8] ? ~next_pair[7:0] : next_pair[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Word of the current pair
  // --------------------------------------------------------------------------

  wire [8:0] stage_pair;

  assign stage_pair = tag_pos[9:1];

  reg [31:0] pair_word;

  always @(posedge clk) begin
    if (tag_valid[0] && !tag_pos[0]) begin
      case (stage_pair)
        9'd0    : pair_word <= table_head[31:0];
        9'd1    : pair_word <= table_head[63:32];
        default : pair_word <= table_word;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient select and sample delay
  // --------------------------------------------------------------------------

  // The second half mirrors the first: sample n >= 512 takes T(1023 - n),
  // which is the upper half-word for even n.
  wire upper_half;

  assign upper_half = tag_pos[10] ^ tag_pos[19];

  reg [15:0] coefficient;

  always @(posedge clk) begin
    coefficient <= upper_half ? pair_word[31:16] : pair_word[15:0];
  end

  reg [3*16-1:0] line_i;
  reg [3*16-1:0] line_q;

  always @(posedge clk) begin
    line_i <= {line_i[2*16-1:0], rot_i};
    line_q <= {line_q[2*16-1:0], rot_q};
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  localparam WIDTH = 33;
  localparam [WIDTH-1:0] ROUND = 33'd1 << 14;

  wire [WIDTH-1:0] i_sum;
  wire [WIDTH-1:0] i_carry;
  wire [WIDTH-1:0] q_sum;
  wire [WIDTH-1:0] q_carry;

  zlbp_booth_mult #(.AW(17), .BW(16)) u_i_mult (
    .clk   (clk),
    .a     ({1'b0, coefficient}),
    .b     (line_i[3*16-1 -: 16]),
    .sum   (i_sum),
    .carry (i_carry)
  );

  zlbp_booth_mult #(.AW(17), .BW(16)) u_q_mult (
    .clk   (clk),
    .a     ({1'b0, coefficient}),
    .b     (line_q[3*16-1 -: 16]),
    .sum   (q_sum),
    .carry (q_carry)
  );

  // --------------------------------------------------------------------------
  // Merge with the rounding constant
  // --------------------------------------------------------------------------

  reg [WIDTH-1:0] i_merged_sum;
  reg [WIDTH-1:0] i_merged_carry;
  reg [WIDTH-1:0] q_merged_sum;
  reg [WIDTH-1:0] q_merged_carry;

  always @(posedge clk) begin
    i_merged_sum   <= i_sum ^ i_carry ^ ROUND;
    i_merged_carry <= ((i_sum & i_carry) | (i_sum & ROUND) | (i_carry & ROUND)) << 1;
    q_merged_sum   <= q_sum ^ q_carry ^ ROUND;
    q_merged_carry <= ((q_sum & q_carry) | (q_sum & ROUND) | (q_carry & ROUND)) << 1;
  end

  // --------------------------------------------------------------------------
  // Final add and saturation
  // --------------------------------------------------------------------------

  wire [WIDTH-1:0] i_total;
  wire [WIDTH-1:0] q_total;
  wire [17:0]      i_wide;
  wire [17:0]      q_wide;

  assign i_total = i_merged_sum + i_merged_carry;
  assign q_total = q_merged_sum + q_merged_carry;
  assign i_wide  = i_total[WIDTH-1:15];
  assign q_wide  = q_total[WIDTH-1:15];

  always @(posedge clk) begin
    if (i_wide[17:15] != {3{i_wide[17]}}) begin
      win_i <= i_wide[17] ? 16'h8000 : 16'h7fff;
    end else begin
      win_i <= i_wide[15:0];
    end

    if (q_wide[17:15] != {3{q_wide[17]}}) begin
      win_q <= q_wide[17] ? 16'h8000 : 16'h7fff;
    end else begin
      win_q <= q_wide[15:0];
    end
  end

endmodule
