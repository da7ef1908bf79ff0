// ============================================================================
// header_spacing.sv : list headers of one lane at least eight cycles apart
// ============================================================================

module header_spacing (
  input          clk,
  input          rst,
  input          clear,
  input          peak_done,
  input  [2:0]   peak_slot,
  input  [3:0]   peak_count,
  input  [79:0]  peak_bin,
  input  [255:0] peak_mag,
  input  [49:0]  queue_steer,
  input          loop_active,
  input  [2:0]   loop_position
);

  wire [47:0] list_word;
  wire        header;
  wire        spaced;
  wire        first_cycle;

  // judged from a reset on, as the bench does
  reset_start u_start (.clk(clk), .rst(rst), .first_cycle(first_cycle));

  zlbp_ghost_own u_own (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .peak_done      (peak_done),
    .peak_slot      (peak_slot),
    .peak_count     (peak_count),
    .peak_bin       (peak_bin),
    .peak_mag       (peak_mag),
    .queue_steer    (queue_steer),
    .loop_active    (loop_active),
    .loop_position  (loop_position),
    .list_word      (list_word),
    .read_compare   (),
    .read_bin       (),
    .read_magnitude (),
    .newest_valid   (),
    .newest_age     (),
    .newest_slot    (),
    .newest_bin     (),
    .judged_valid   (),
    .judged_age     (),
    .judged_slot    (),
    .judged_count   (),
    .judged_steer   (),
    .judged_bin     (),
    .judged_mag     ()
  );

  header_age u_age (.clk(clk), .word(list_word), .header(header), .spaced(spaced));

  always @(*) begin
    if (header && !first_cycle) begin
      assert (spaced);
    end
  end

endmodule
