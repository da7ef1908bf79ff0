// ============================================================================
// zlbp_mag.v : squared magnitude of one FFT output
// ============================================================================

module zlbp_mag (
  input         clk,
  input         rst,

  input         fft_valid,
  input  [9:0]  fft_index,
  input  [2:0]  fft_slot,
  input  [15:0] fft_i,
  input  [15:0] fft_q,

  output        mag_valid,
  output [9:0]  mag_index,
  output [2:0]  mag_slot,
  output [31:0] mag_value
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // The squares start from registers beside the squarers, because the
  // partial-product stage takes nearly the whole period.
  reg [15:0] sample_i;
  reg [15:0] sample_q;

  always @(posedge clk) begin
    sample_i <= fft_i;
    sample_q <= fft_q;
  end

  // --------------------------------------------------------------------------
  // Squares in carry-save form
  // --------------------------------------------------------------------------

  wire [31:0] square_i_sum;
  wire [31:0] square_i_carry;
  wire [31:0] square_q_sum;
  wire [31:0] square_q_carry;

  zlbp_square #(
    .AW (16)
  ) u_square_i (
    .clk   (clk),
    .a     (sample_i),
    .sum   (square_i_sum),
    .carry (square_i_carry)
  );

  zlbp_square #(
    .AW (16)
  ) u_square_q (
    .clk   (clk),
    .a     (sample_q),
    .sum   (square_q_sum),
    .carry (square_q_carry)
  );

  // --------------------------------------------------------------------------
  // Merge four rows to two
  // --------------------------------------------------------------------------

  // The rows add up modulo 2^32 and the true sum is at most 2^31, so no row
  // needs a sign or a carry beyond bit 31.
  wire [31:0] first_sum;
  wire [31:0] first_carry;
  wire [31:0] second_sum;
  wire [31:0] second_carry;

  assign first_sum    = square_i_sum ^ square_i_carry ^ square_q_sum;
  assign first_carry  = {(square_i_sum[30:0] & square_i_carry[30:0]) |
                         (square_i_sum[30:0] & square_q_sum[30:0]) |
                         (square_i_carry[30:0] & square_q_sum[30:0]), 1'b0};

  assign second_sum   = first_sum ^ first_carry ^ square_q_carry;
  assign second_carry = {(first_sum[30:0] & first_carry[30:0]) |
                         (first_sum[30:0] & square_q_carry[30:0]) |
                         (first_carry[30:0] & square_q_carry[30:0]), 1'b0};

  reg [31:0] merged_sum;
  reg [31:0] merged_carry;

  always @(posedge clk) begin
    merged_sum   <= second_sum;
    merged_carry <= second_carry;
  end

  // --------------------------------------------------------------------------
  // Final add
  // --------------------------------------------------------------------------

  reg [31:0] value_out;

  always @(posedge clk) begin
    value_out <= merged_sum + merged_carry;
  end

  // --------------------------------------------------------------------------
  // Sample tag
  // --------------------------------------------------------------------------

  reg [3:0]  valid_delay;
  reg [9:0]  index_delay [0:3];
  reg [2:0]  slot_delay [0:3];

  integer stage;

  always @(posedge clk) begin
    if (rst) begin
      valid_delay <= 4'b0;
    end else begin
      valid_delay <= {valid_delay[2:0], fft_valid};
    end
  end

  always @(posedge clk) begin
    index_delay[0] <= fft_index;
    slot_delay[0]  <= fft_slot;
    for (stage = 1; stage < 4; stage = stage + 1) begin
      index_delay[stage] <= index_delay[stage-1];
      slot_delay[stage]  <= slot_delay[stage-1];
    end
  end

  assign mag_valid = valid_delay[3];
  assign mag_index = index_delay[3];
  assign mag_slot  = slot_delay[3];
  assign mag_value = value_out;

endmodule
