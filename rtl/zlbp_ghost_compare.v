// ============================================================================
// zlbp_ghost_compare.v : neighbour peak against eight candidates
// ============================================================================

module zlbp_ghost_compare (
  input          valid,
  input  [9:0]   bin,
  input  [31:0]  magnitude,
  input  [79:0]  entry_bin,
  input  [255:0] entry_limit,
  output [7:0]   hit
);

  genvar e;

  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      wire [10:0] difference;
      wire        near;

      assign difference = {1'b0, bin} - {1'b0, entry_bin[10*e +: 10]};
      assign near       = (difference == 11'd0) | (difference == 11'd1) | (difference == 11'h7ff);
      assign hit[e]     = valid & near & (magnitude > entry_limit[32*e +: 32]);
    end
  endgenerate

endmodule
