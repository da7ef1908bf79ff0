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
  reg  [2:0]  since_header;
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

  assign header = list_word[47] & list_word[46];

  always @(posedge clk) begin
    if (header) begin
      since_header <= 3'd0;
    end else if (since_header != 3'd7) begin
      since_header <= since_header + 3'd1;
    end
  end

  always @(*) begin
    if (header && !first_cycle) begin
      assert (since_header == 3'd7);
    end
  end

endmodule
