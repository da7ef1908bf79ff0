// ============================================================================
// zlbp_ghost_own.v : own peak lists, beam ages and list output
// ============================================================================

module zlbp_ghost_own (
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
  input  [2:0]   loop_position,
  output [47:0]  list_word,
  output         read_compare,
  output [9:0]   read_bin,
  output [31:0]  read_magnitude,
  output         newest_valid,
  output [10:0]  newest_age,
  output [2:0]   newest_slot,
  output [79:0]  newest_bin,
  output         judged_valid,
  output [10:0]  judged_age,
  output [2:0]   judged_slot,
  output [3:0]   judged_count,
  output [9:0]   judged_steer,
  output [79:0]  judged_bin,
  output [255:0] judged_mag
);

  localparam [10:0] AGE_LIMIT    = 11'd2047;
  localparam [10:0] LINK_AGE     = 11'd1055;
  localparam [10:0] TRANSFER_AGE = 11'd960;

  // Ages count from zero in the cycle after peak_done. The newest list is
  // copied to the judged list at TRANSFER_AGE, after it has served as the
  // previous neighbour of the newest beam.

  // --------------------------------------------------------------------------
  // Newest list
  // --------------------------------------------------------------------------

  reg [79:0]  n_bin;
  reg [255:0] n_mag;
  reg [3:0]   n_count;
  reg [2:0]   n_slot;
  reg [9:0]   n_steer;
  reg         n_valid;
  reg         n_linked;
  reg [10:0]  n_age;
  reg [9:0]   peak_steer;

  reg  transfer;

  always @(*) begin
    case (peak_slot)
      3'd0:    peak_steer = queue_steer[9:0];
      3'd1:    peak_steer = queue_steer[19:10];
      3'd2:    peak_steer = queue_steer[29:20];
      3'd3:    peak_steer = queue_steer[39:30];
      default: peak_steer = queue_steer[49:40];
    endcase
  end


  always @(posedge clk) begin
    if (peak_done) begin
      n_bin   <= peak_bin;
      n_mag   <= peak_mag;
      n_count <= peak_count;
      n_slot  <= peak_slot;
      n_steer <= peak_steer;
    end
  end

  reg         j_valid;
  reg [10:0]  j_age;

  // Registered a cycle early, as it enables the whole judged list
  always @(posedge clk) begin
    if (rst | clear) begin
      transfer <= 1'b0;
    end else begin
      transfer <= n_valid & (n_age == TRANSFER_AGE - 11'd1);
    end
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      n_valid  <= 1'b0;
      n_linked <= 1'b0;
      n_age    <= AGE_LIMIT;
    end else if (peak_done) begin
      n_valid  <= 1'b1;
      n_linked <= j_valid & (j_age <= LINK_AGE);
      n_age    <= 11'd0;
    end else if (n_age != AGE_LIMIT) begin
      n_age    <= n_age + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Judged list
  // --------------------------------------------------------------------------

  // Held inverted. The flip-flops have only an inverted output, so the copy
  // and the outputs then need no inverter.
  reg [79:0]  j_bin_inverted;
  reg [255:0] j_mag_inverted;
  reg [3:0]   j_count;
  reg [2:0]   j_slot;
  reg [9:0]   j_steer;

  always @(posedge clk) begin
    if (transfer) begin
      j_bin_inverted <= ~n_bin;
      j_mag_inverted <= ~n_mag;
      j_count        <= n_count;
      j_slot         <= n_slot;
      j_steer        <= n_steer;
    end
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      j_valid <= 1'b0;
      j_age   <= AGE_LIMIT;
    end else if (transfer) begin
      j_valid <= 1'b1;
      j_age   <= TRANSFER_AGE + 11'd1;
    end else if (j_age != AGE_LIMIT) begin
      j_age   <= j_age + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Ages 0 to 7 read the newest list against the judged beam (next
  // neighbour), 8 to 15 send it, and 952 to 959 read the judged list against
  // the newest beam (previous neighbour).
  wire         next_window;
  wire         send_window;
  wire         previous_window;
  wire [2:0]   position;
  wire [9:0]   newest_read_bin;
  wire [31:0]  newest_read_mag;
  wire [9:0]   judged_read_bin;
  wire [31:0]  judged_read_mag;
  wire [3:0]   select_count;
  wire         position_valid;

  assign next_window     = n_valid & (n_age[10:3] == 8'd0);
  assign send_window     = n_valid & (n_age[10:3] == 8'd1);
  assign previous_window = n_valid & (n_age[10:3] == 8'd119);

  assign position        = loop_active ? loop_position : n_age[2:0];
  assign newest_read_bin = n_bin[10*position +: 10];
  assign newest_read_mag = n_mag[32*position +: 32];
  assign judged_read_bin = ~j_bin_inverted[10*position +: 10];
  assign judged_read_mag = ~j_mag_inverted[32*position +: 32];
  assign select_count    = previous_window ? j_count : n_count;
  assign position_valid  = {1'b0, position} < select_count;

  assign read_bin       = previous_window ? judged_read_bin : newest_read_bin;
  assign read_magnitude = previous_window ? judged_read_mag : newest_read_mag;
  assign read_compare   = n_linked & (next_window | previous_window) & position_valid;

  // --------------------------------------------------------------------------
  // List output
  // --------------------------------------------------------------------------

  reg [47:0] word_q;

  always @(posedge clk) begin
    if (rst | clear) begin
      word_q <= 48'd0;
    end else if (n_valid & (n_age == 11'd7)) begin
      word_q <= {2'b11, n_count, 32'd0, n_steer};
    end else if (send_window & position_valid) begin
      word_q <= {2'b10, 4'd0, read_bin, read_magnitude};
    end else begin
      word_q <= 48'd0;
    end
  end

  assign list_word = word_q;

  assign newest_valid = n_valid;
  assign newest_age   = n_age;
  assign newest_slot  = n_slot;
  assign newest_bin   = n_bin;
  assign judged_valid = j_valid;
  assign judged_age   = j_age;
  assign judged_slot  = j_slot;
  assign judged_count = j_count;
  assign judged_steer = j_steer;
  assign judged_bin   = ~j_bin_inverted;
  assign judged_mag   = ~j_mag_inverted;

endmodule
