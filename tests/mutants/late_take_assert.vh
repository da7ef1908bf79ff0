// ============================================================================
// late_take_assert.vh : late take guard check, included in the source unit
// ============================================================================

  // Judged from the cycle after the first reset edge
  reg judged = 1'b0;

  always @(posedge clk) begin
    judged <= 1'b1;
  end

  // Read with late_window and a header, the guard of a late take is never low
  always @(*) begin
    if (judged) begin
      assert (!(late_window & header & ~select & late_taken));
    end
  end
