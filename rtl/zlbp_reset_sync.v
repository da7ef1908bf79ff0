// ============================================================================
// zlbp_reset_sync.v : reset synchronizer, synchronous active-high reset out
// ============================================================================

module zlbp_reset_sync (
  input  clk,
  input  reset_n,
  output rst
);

  wire released;

  zlbp_sync2 u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
