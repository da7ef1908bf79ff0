// ============================================================================
// zlbp_sync2.v : two-flop synchronizer for one bit
// ============================================================================

module zlbp_sync2 (
  input  clk,
  input  d,
  output q
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
