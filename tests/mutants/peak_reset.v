// ============================================================================
// peak_reset.v : peak unit with every reset two cycles or longer
// ============================================================================

module peak_reset (
  input          clk,
  input          reset_request,
  input          spec_valid,
  input  [9:0]   spec_bin,
  input  [2:0]   spec_slot,
  input  [31:0]  spec_value,
  output         peak_done,
  output [2:0]   peak_slot,
  output [3:0]   peak_count,
  output [79:0]  peak_bin,
  output [255:0] peak_mag,
  output [255:0] peak_left,
  output [255:0] peak_right
);

  // A request of one cycle still resets for two, and every reset of two or
  // more cycles can be requested, so the unit sees exactly those resets.
  reg reset_held;

  always @(posedge clk) begin
    reset_held <= reset_request;
  end

  zlbp_peak u_peak (
    .clk        (clk),
    .rst        (reset_request | reset_held),
    .spec_valid (spec_valid),
    .spec_bin   (spec_bin),
    .spec_slot  (spec_slot),
    .spec_value (spec_value),
    .peak_done  (peak_done),
    .peak_slot  (peak_slot),
    .peak_count (peak_count),
    .peak_bin   (peak_bin),
    .peak_mag   (peak_mag),
    .peak_left  (peak_left),
    .peak_right (peak_right)
  );

endmodule
