// ============================================================================
// zlbp_cmult_merge.v : five rows to carry-save, 3:2 compressors
// ============================================================================

module zlbp_cmult_merge #(
  parameter W = 33
) (
  input  [W-1:0] row_0,
  input  [W-1:0] row_1,
  input  [W-1:0] row_2,
  input  [W-1:0] row_3,
  input  [W-1:0] row_4,
  output [W-1:0] sum,
  output [W-1:0] carry
);

  wire [W-1:0] first_sum;
  wire [W-1:0] first_carry;
  wire [W-1:0] second_sum;
  wire [W-1:0] second_carry;

  // row_4 is the constant, so the last level is mostly inverters
  assign first_sum    = row_0 ^ row_1 ^ row_2;
  assign first_carry  = {(row_0[W-2:0] & row_1[W-2:0]) | (row_0[W-2:0] & row_2[W-2:0]) | (row_1[W-2:0] & row_2[W-2:0]), 1'b0};

  assign second_sum   = first_sum ^ first_carry ^ row_3;
  assign second_carry = {(first_sum[W-2:0] & first_carry[W-2:0]) | (first_sum[W-2:0] & row_3[W-2:0]) | (first_carry[W-2:0] & row_3[W-2:0]), 1'b0};

  assign sum          = second_sum ^ second_carry ^ row_4;
  assign carry        = {(second_sum[W-2:0] & second_carry[W-2:0]) | (second_sum[W-2:0] & row_4[W-2:0]) | (second_carry[W-2:0] & row_4[W-2:0]), 1'b0};

endmodule
