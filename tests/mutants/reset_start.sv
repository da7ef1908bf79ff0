// ============================================================================
// reset_start.sv : proofs start in reset
// ============================================================================

module reset_start (
  input  clk,
  input  rst,
  output first_cycle
);

  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (rst);
    end
  end

  assign first_cycle = first;

endmodule
