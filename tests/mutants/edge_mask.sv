// ============================================================================
// edge_mask.sv : west macro sources with the edge mask held open
// ============================================================================

// Top words of a slot, those already shifted in since it was allocated
`define TOP_EQUAL(A, B, WORDS) (((A) ^ (B)) & ~({336{1'b1}} >> (42 * (WORDS)))) == 336'd0

// Source outputs, read as the judge reads them, and the state behind them
`define SOURCE_CHECKS(DESIGNED, OPEN, STALE, GAP, OPEN_GAP) \
  always @(*) begin \
    if (checked && DESIGNED.writing) assert (GAP.u_age.since_header == DESIGNED.write_index); \
    if (checked && OPEN.writing) assert (OPEN_GAP.u_age.since_header == OPEN.write_index); \
    if (checked) begin \
      assert (OPEN.peak_valid == DESIGNED.peak_valid); \
      assert (OPEN.missing == DESIGNED.missing); \
      if (DESIGNED.peak_valid) assert (OPEN.peak == DESIGNED.peak); \
      assert (OPEN.selected == DESIGNED.selected); \
      assert (OPEN.early_found == DESIGNED.early_found); \
      assert (OPEN.late_taken == DESIGNED.late_taken); \
      assert (OPEN.streaming == DESIGNED.streaming); \
      if (DESIGNED.streaming) assert (OPEN.stream_index == DESIGNED.stream_index); \
      if (DESIGNED.streaming) assert (OPEN.stream_count == DESIGNED.stream_count); \
    end \
    if (checked && !quiet[lane]) begin \
      assert (OPEN.write_slot == DESIGNED.write_slot); \
      assert (OPEN.writing == DESIGNED.writing); \
      if (DESIGNED.writing) assert (OPEN.write_index == DESIGNED.write_index); \
      assert (OPEN.slot[0].valid == DESIGNED.slot[0].valid); \
      assert (OPEN.slot[1].valid == DESIGNED.slot[1].valid); \
      assert (OPEN.slot[2].valid == DESIGNED.slot[2].valid); \
      assert (OPEN.slot[0].age == DESIGNED.slot[0].age); \
      assert (OPEN.slot[1].age == DESIGNED.slot[1].age); \
      assert (OPEN.slot[2].age == DESIGNED.slot[2].age); \
      if (DESIGNED.slot[0].valid) assert (OPEN.slot[0].steer == DESIGNED.slot[0].steer && OPEN.slot[0].count == DESIGNED.slot[0].count); \
      if (DESIGNED.slot[1].valid) assert (OPEN.slot[1].steer == DESIGNED.slot[1].steer && OPEN.slot[1].count == DESIGNED.slot[1].count); \
      if (DESIGNED.slot[2].valid) assert (OPEN.slot[2].steer == DESIGNED.slot[2].steer && OPEN.slot[2].count == DESIGNED.slot[2].count); \
      if (!STALE[0]) assert (OPEN.slot[0].data == DESIGNED.slot[0].data); \
      if (!STALE[1]) assert (OPEN.slot[1].data == DESIGNED.slot[1].data); \
      if (!STALE[2]) assert (OPEN.slot[2].data == DESIGNED.slot[2].data); \
      if (STALE[0] && DESIGNED.writing && DESIGNED.write_slot == 2'd0) assert (`TOP_EQUAL(OPEN.slot[0].data, DESIGNED.slot[0].data, DESIGNED.write_index)); \
      if (STALE[1] && DESIGNED.writing && DESIGNED.write_slot == 2'd1) assert (`TOP_EQUAL(OPEN.slot[1].data, DESIGNED.slot[1].data, DESIGNED.write_index)); \
      if (STALE[2] && DESIGNED.writing && DESIGNED.write_slot == 2'd2) assert (`TOP_EQUAL(OPEN.slot[2].data, DESIGNED.slot[2].data, DESIGNED.write_index)); \
      if (DESIGNED.slot[0].valid && STALE[0]) assert (DESIGNED.writing && DESIGNED.write_slot == 2'd0); \
      if (DESIGNED.slot[1].valid && STALE[1]) assert (DESIGNED.writing && DESIGNED.write_slot == 2'd1); \
      if (DESIGNED.slot[2].valid && STALE[2]) assert (DESIGNED.writing && DESIGNED.write_slot == 2'd2); \
      if (DESIGNED.selected[0] && STALE[0]) assert (DESIGNED.write_index >= since_select); \
      if (DESIGNED.selected[1] && STALE[1]) assert (DESIGNED.write_index >= since_select); \
      if (DESIGNED.selected[2] && STALE[2]) assert (DESIGNED.write_index >= since_select); \
      if (DESIGNED.reading) assert ((DESIGNED.selected & STALE) == 3'd0); \
    end \
    if (checked) begin \
      assert ((DESIGNED.selected & ~{DESIGNED.slot[2].valid, DESIGNED.slot[1].valid, DESIGNED.slot[0].valid}) == 3'd0); \
      if (quiet[lane]) assert (DESIGNED.selected == 3'd0 && !DESIGNED.early_found && !DESIGNED.late_taken && !DESIGNED.streaming); \
    end \
  end

module edge_mask (
  input          clk,
  input          rst,
  input  [47:0]  nbrw_in,
  input  [47:0]  nbre_in,
  input  [95:0]  list_word,
  input  [1:0]   clear_start,
  input  [1:0]   peak_done,
  input  [5:0]   peak_slot,
  input  [7:0]   peak_count,
  input  [159:0] peak_bin,
  input  [511:0] peak_mag,
  input  [99:0]  queue_steer,
  input  [159:0] queue_ratio,
  input  [39:0]  queue_decay,
  input  [1:0]   tbl_en,
  input  [1:0]   tbl_we,
  input  [15:0]  tbl_addr,
  input  [127:0] tbl_wdata
);

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------

  reset_start u_start (.clk(clk), .rst(rst), .first_cycle());

  // A lane has no beam from a core reset until its start clears it
  reg [1:0] quiet;

  always @(posedge clk) begin
    if (rst) begin
      quiet <= 2'b11;
    end else begin
      quiet <= quiet & ~clear_start;
    end
  end

  always @(*) begin
    assume (!(quiet[0] && peak_done[0]));
    assume (!(quiet[1] && peak_done[1]));
  end

  // --------------------------------------------------------------------------
  // Links, as designed and with the mask held open
  // --------------------------------------------------------------------------

  wire [95:0] source_a_word;
  wire [95:0] source_b_word;
  wire [95:0] open_a_word;
  wire [95:0] open_b_word;

  zlbp_nbr_link u_link (
    .clk           (clk),
    .rst           (rst),
    .nbrw_in       (nbrw_in),
    .nbre_in       (nbre_in),
    .nbrw_out      (),
    .nbre_out      (),
    .list_word     (list_word),
    .source_a_word (source_a_word),
    .source_b_word (source_b_word)
  );

  zlbp_nbr_link_open u_open (
    .clk           (clk),
    .rst           (rst),
    .nbrw_in       (nbrw_in),
    .nbre_in       (nbre_in),
    .nbrw_out      (),
    .nbre_out      (),
    .list_word     (list_word),
    .source_a_word (open_a_word),
    .source_b_word (open_b_word)
  );

  reg checked = 1'b0;

  always @(posedge clk) begin
    checked <= 1'b1;
  end

  integer stage;

  // Both links power up alike, and afterwards their registers follow the
  // same inputs
  always @(*) begin
    if (u_start.first_cycle) begin
      assume (u_link.west_in == u_open.west_in);
      assume (u_link.east_in == u_open.east_in);
      for (stage = 0; stage < 4; stage = stage + 1) begin
        assume (u_link.g_cross.east_bound[stage] == u_open.g_cross.east_bound[stage]);
        assume (u_link.g_cross.west_bound[stage] == u_open.g_cross.west_bound[stage]);
      end
    end
    if (!u_start.first_cycle) begin
      assert (u_link.west_in == u_open.west_in);
      assert (u_link.east_in == u_open.east_in);
      for (stage = 0; stage < 4; stage = stage + 1) begin
        assert (u_link.g_cross.east_bound[stage] == u_open.g_cross.east_bound[stage]);
        assert (u_link.g_cross.west_bound[stage] == u_open.g_cross.west_bound[stage]);
      end
    end
  end

  // Only the first cycle after a reset has the mask of the designed link shut
  always @(*) begin
    if (checked && !rst && !u_link.accept) begin
      assert (quiet == 2'b11);
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Each lane's ghost unit holds the designed sources. The sources of the
  // open link take the same schedule from it, which no source output feeds.
  genvar lane;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane

      zlbp_ghost u_ghost (
        .clk               (clk),
        .rst               (rst),
        .test_en           (1'b0),
        .clear_start       (clear_start[lane]),
        .peak_done         (peak_done[lane]),
        .peak_slot         (peak_slot[3*lane +: 3]),
        .peak_count        (peak_count[4*lane +: 4]),
        .peak_bin          (peak_bin[80*lane +: 80]),
        .peak_mag          (peak_mag[256*lane +: 256]),
        .queue_steer       (queue_steer[50*lane +: 50]),
        .queue_ratio       (queue_ratio[80*lane +: 80]),
        .queue_decay       (queue_decay[20*lane +: 20]),
        .list_word         (),
        .source_a_word     (source_a_word[48*lane +: 48]),
        .source_b_word     (source_b_word[48*lane +: 48]),
        .tbl_en            (tbl_en[lane]),
        .tbl_we            (tbl_we[lane]),
        .tbl_addr          (tbl_addr[8*lane +: 8]),
        .tbl_wdata         (tbl_wdata[64*lane +: 64]),
        .tbl_rdata         (),
        .decide            (),
        .decide_slot       (),
        .decide_count      (),
        .decide_accept     (),
        .decide_bin        (),
        .decide_mag        (),
        .missing_count_inc ()
      );

      // Every list source keeps its headers eight or more cycles apart, with
      // the mask open or not
      header_gap u_gap_a (.clk(clk), .word(source_a_word[48*lane +: 48]));
      header_gap u_gap_b (.clk(clk), .word(source_b_word[48*lane +: 48]));
      header_gap u_gap_open_a (.clk(clk), .word(open_a_word[48*lane +: 48]));
      header_gap u_gap_open_b (.clk(clk), .word(open_b_word[48*lane +: 48]));

      // Stale slots still hold words from before the last reset or clear
      wire [2:0] stale_a;
      wire [2:0] stale_b;

      stale_slots u_stale_a (
        .clk         (clk),
        .clear       (rst | clear_start[lane]),
        .writing     (u_ghost.u_source_a.writing),
        .write_slot  (u_ghost.u_source_a.write_slot),
        .write_index (u_ghost.u_source_a.write_index),
        .stale       (stale_a)
      );

      stale_slots u_stale_b (
        .clk         (clk),
        .clear       (rst | clear_start[lane]),
        .writing     (u_ghost.u_source_b.writing),
        .write_slot  (u_ghost.u_source_b.write_slot),
        .write_index (u_ghost.u_source_b.write_index),
        .stale       (stale_b)
      );

      zlbp_ghost_source u_open_a (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear_start[lane]),
        .word          (open_a_word[48*lane +: 48]),
        .beam_steer    (u_ghost.judged_steer),
        .select        (u_ghost.select),
        .late_window   (u_ghost.late_window),
        .read_window   (u_ghost.read_window),
        .read_position (u_ghost.read_position),
        .peak_valid    (),
        .peak          (),
        .missing       ()
      );

      zlbp_ghost_source u_open_b (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear_start[lane]),
        .word          (open_b_word[48*lane +: 48]),
        .beam_steer    (u_ghost.judged_steer),
        .select        (u_ghost.select),
        .late_window   (u_ghost.late_window),
        .read_window   (u_ghost.read_window),
        .read_position (u_ghost.read_position),
        .peak_valid    (),
        .peak          (),
        .missing       ()
      );

      // Cycles since the last selection, as the read window counts them
      reg [3:0] since_select;

      always @(posedge clk) begin
        if (rst || clear_start[lane]) begin
          since_select <= 4'd15;
        end else if (u_ghost.select) begin
          since_select <= 4'd1;
        end else if (since_select != 4'd15) begin
          since_select <= since_select + 4'd1;
        end
      end

      always @(*) begin
        if (checked && u_ghost.u_own.j_valid && u_ghost.u_own.j_age >= 11'd1064 && u_ghost.u_own.j_age <= 11'd1078) begin
          assert (since_select == u_ghost.u_own.j_age - 11'd1063);
        end
        if (checked && u_ghost.read_window) begin
          assert (since_select >= 4'd8);
        end
      end

      // No schedule runs while the lane is quiet
      always @(*) begin
        if (checked && quiet[lane]) begin
          assert (!u_ghost.u_own.n_valid && !u_ghost.u_own.j_valid && !u_ghost.u_own.transfer);
          assert (!u_ghost.select && !u_ghost.late_window && !u_ghost.read_window);
        end
      end

      `SOURCE_CHECKS(u_ghost.u_source_a, u_open_a, stale_a, u_gap_a, u_gap_open_a)
      `SOURCE_CHECKS(u_ghost.u_source_b, u_open_b, stale_b, u_gap_b, u_gap_open_b)

    end
  endgenerate

endmodule

module header_gap (
  input        clk,
  input [47:0] word
);

  wire header;
  wire spaced;

  header_age #(.SETTLED(1'b1)) u_age (.clk(clk), .word(word), .header(header), .spaced(spaced));

  always @(*) begin
    assume (!(header && !spaced));
  end

endmodule

module stale_slots (
  input            clk,
  input            clear,
  input            writing,
  input      [1:0] write_slot,
  input      [2:0] write_index,
  output reg [2:0] stale
);

  integer s;

  always @(posedge clk) begin
    if (clear) begin
      stale <= 3'b111;
    end else begin
      for (s = 0; s < 3; s = s + 1) begin
        if (writing && write_slot == s && write_index == 3'd7) begin
          stale[s] <= 1'b0;
        end
      end
    end
  end

endmodule
