// ============================================================================
// late_take.sv : ghost unit with cross-lane headers four cycles apart
// ============================================================================

module late_take (
  input          clk,
  input          rst,
  input          clear_start,
  input          peak_done,
  input  [2:0]   peak_slot,
  input  [3:0]   peak_count,
  input  [79:0]  peak_bin,
  input  [255:0] peak_mag,
  input  [49:0]  queue_steer,
  input  [79:0]  queue_ratio,
  input  [19:0]  queue_decay,
  input  [47:0]  lane_word,
  input  [47:0]  edge_word,
  input          tbl_en,
  input          tbl_we,
  input  [7:0]   tbl_addr,
  input  [63:0]  tbl_wdata
);

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------

  reset_start u_start (.clk(clk), .rst(rst), .first_cycle());

  // A header that comes within three cycles of the last one is dropped, so
  // each source sees every sequence whose headers lie four or more apart.
  wire [47:0] source_a_word;
  wire [47:0] source_b_word;

  spacing_filter u_lane_filter (.clk(clk), .word_in(lane_word), .word_out(source_a_word));
  spacing_filter u_edge_filter (.clk(clk), .word_in(edge_word), .word_out(source_b_word));

  // --------------------------------------------------------------------------
  // Ghost unit
  // --------------------------------------------------------------------------

  zlbp_ghost u_ghost (
    .clk               (clk),
    .rst               (rst),
    .test_en           (1'b0),
    .clear_start       (clear_start),
    .peak_done         (peak_done),
    .peak_slot         (peak_slot),
    .peak_count        (peak_count),
    .peak_bin          (peak_bin),
    .peak_mag          (peak_mag),
    .queue_steer       (queue_steer),
    .queue_ratio       (queue_ratio),
    .queue_decay       (queue_decay),
    .list_word         (),
    .source_a_word     (source_a_word),
    .source_b_word     (source_b_word),
    .tbl_en            (tbl_en),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rdata         (),
    .decide            (),
    .decide_slot       (),
    .decide_count      (),
    .decide_accept     (),
    .decide_bin        (),
    .decide_mag        (),
    .missing_count_inc ()
  );

endmodule

module spacing_filter (
  input         clk,
  input  [47:0] word_in,
  output [47:0] word_out
);

  wire spaced;
  wire early;

  header_age #(.GAP(4)) u_age (.clk(clk), .word(word_out), .header(), .spaced(spaced));

  assign early    = word_in[47] & word_in[46] & !spaced;
  assign word_out = early ? 48'd0 : word_in;

endmodule
