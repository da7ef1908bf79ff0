// ============================================================================
// zlbp_stitch.v : sub-bin offsets and point records
// ============================================================================

module zlbp_stitch #(
  parameter LANE_INDEX = 0
) (
  input          clk,
  input          rst,

  input          peak_done,
  input  [2:0]   peak_slot,
  input  [255:0] peak_mag,
  input  [255:0] peak_left,
  input  [255:0] peak_right,

  input          decide,
  input  [2:0]   decide_slot,
  input  [7:0]   decide_accept,
  input  [79:0]  decide_bin,
  input  [255:0] decide_mag,

  input  [24:0]  queue_seq,
  input  [49:0]  queue_steer,
  input  [24:0]  queue_delay,

  output         pt_valid,
  output [63:0]  pt_data
);

  // --------------------------------------------------------------------------
  // Beam store
  // --------------------------------------------------------------------------

  // The next beam's offsets are ready before this beam's decision, so two
  // beams of offsets are held, each tagged with its slot. Beams alternate
  // between the banks, and bank 1 counts only once it has been filled since
  // the reset.
  reg         fill_bank;
  reg         bank1_live;
  reg [2:0]   bank1_slot;
  reg [47:0]  bank0_offset;
  reg [47:0]  bank1_offset;

  // The magnitudes and neighbours are needed only while the divider runs, so
  // one copy will do. The records take bins and magnitudes from the ghost
  // unit's judged list, which holds the beam from D - 120 to D + 903.
  reg [255:0] work_mag;
  reg [255:0] work_left;
  reg [255:0] work_right;

  always @(posedge clk) begin
    if (rst) begin
      fill_bank  <= 1'b0;
      bank1_live <= 1'b0;
    end else if (peak_done) begin
      fill_bank <= ~fill_bank;
      if (fill_bank) begin
        bank1_live <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (peak_done) begin
      if (fill_bank) begin
        bank1_slot <= peak_slot;
      end
      work_mag   <= peak_mag;
      work_left  <= peak_left;
      work_right <= peak_right;
    end
  end

  // --------------------------------------------------------------------------
  // Divider sequence
  // --------------------------------------------------------------------------

  // With x = m - a, y = m - c and D = x + y, the offset plus 32 is
  // floor((128 x + D) / (2 D)), a quotient from 0 to 64. It is found by
  // restoring division, one bit a cycle against 128 D. Each entry
  // takes eleven steps: three to set up, seven quotient bits, one to store.
  localparam STEP_SELECT  = 4'd0;
  localparam STEP_SETUP   = 4'd1;
  localparam STEP_PREPARE = 4'd2;
  localparam STEP_STORE   = 4'd10;

  reg        divide_active;
  reg        divide_bank;
  reg [2:0]  divide_entry;
  reg [3:0]  divide_step;
  reg [31:0] entry_mag;
  reg [31:0] rise;
  reg [31:0] fall;
  reg [39:0] remainder;
  reg [32:0] divisor;
  reg [6:0]  quotient;

  always @(posedge clk) begin
    if (rst) begin
      divide_active <= 1'b0;
      divide_entry  <= 3'd0;
      divide_step   <= STEP_SELECT;
    end else if (peak_done) begin
      divide_active <= 1'b1;
      divide_entry  <= 3'd0;
      divide_step   <= STEP_SELECT;
    end else if (divide_active) begin
      if (divide_step == STEP_STORE) begin
        divide_step   <= STEP_SELECT;
        divide_entry  <= divide_entry + 3'd1;
        divide_active <= divide_entry != 3'd7;
      end else begin
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (peak_done) begin
      divide_bank <= fill_bank;
    end
  end

  // Entry select, then x and y
  always @(posedge clk) begin
    if (divide_active && divide_step == STEP_SELECT) begin
      entry_mag <= work_mag[32*divide_entry +: 32];
      rise      <= work_left[32*divide_entry +: 32];
      fall      <= work_right[32*divide_entry +: 32];
    end else if (divide_active && divide_step == STEP_SETUP) begin
      rise <= entry_mag - rise;
      fall <= entry_mag - fall;
    end
  end

  // Quotient bits. A reduced remainder is below 128 D, at most 2^39,
  // so it fits in 39 bits before the shift.
  wire [39:0] rise_wide;
  wire [39:0] fall_wide;
  wire [40:0] difference;
  wire        quotient_bit;
  wire [38:0] reduced;

  assign rise_wide    = {8'd0, rise};
  assign fall_wide    = {8'd0, fall};
  assign difference   = {1'b0, remainder} - {1'b0, divisor, 7'd0};
  assign quotient_bit = !difference[40];
  assign reduced      = quotient_bit ? difference[38:0] : remainder[38:0];

  always @(posedge clk) begin
    if (divide_active && divide_step == STEP_PREPARE) begin
      remainder <= (rise_wide << 7) + rise_wide + fall_wide;
      divisor   <= {1'b0, rise} + {1'b0, fall};
    end else if (divide_active && divide_step > STEP_PREPARE && divide_step < STEP_STORE) begin
      remainder <= {reduced, 1'b0};
      quotient  <= {quotient[5:0], quotient_bit};
    end
  end

  // Store, with +32 clamped to +31
  wire [5:0] offset;

  assign offset = quotient[6] ? 6'd31 : {~quotient[5], quotient[4:0]};

  // Plain registers rather than arrays, because a netlist reader took the
  // part-select accesses of an array element for whole-word memory accesses.
  integer store;

  always @(posedge clk) begin
    for (store = 0; store < 8; store = store + 1) begin
      if (divide_active && divide_step == STEP_STORE && divide_entry == store && !divide_bank) begin
        bank0_offset[6*store +: 6] <= offset;
      end
      if (divide_active && divide_step == STEP_STORE && divide_entry == store && divide_bank) begin
        bank1_offset[6*store +: 6] <= offset;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision and slot window
  // --------------------------------------------------------------------------

  // The frame's samples are at the pins d cycles after the strobe's slot, d
  // being the beam's sample delay, so the window opens d cycles after the
  // decision: the window step holds at 1 while d counts down. Slot cycles
  // D + d + 5 to D + d + 12 are loaded at the edges that end D + d + 4 to
  // D + d + 11, where the window step counts 4 to 11. A record leaves once
  // the records left fill the slots left, so n records take the last n slots.
  localparam WINDOW_FIRST = 4'd4;
  localparam WINDOW_END   = 4'd12;

  reg       send_bank;
  reg [7:0] send_mask;
  reg [3:0] send_left;
  reg [3:0] window_step;
  reg [9:0] send_steer;
  reg [4:0] send_seq;

  wire [3:0] accept_count;

  assign accept_count = {3'd0, decide_accept[0]} + {3'd0, decide_accept[1]} +
                        {3'd0, decide_accept[2]} + {3'd0, decide_accept[3]} +
                        {3'd0, decide_accept[4]} + {3'd0, decide_accept[5]} +
                        {3'd0, decide_accept[6]} + {3'd0, decide_accept[7]};

  // Queue entry of the slot
  reg [9:0] slot_steer;
  reg [4:0] slot_seq;
  reg [4:0] slot_delay;

  always @(*) begin
    case (decide_slot)
      3'd0: begin
        slot_steer = queue_steer[9:0];
        slot_seq   = queue_seq[4:0];
        slot_delay = queue_delay[4:0];
      end
      3'd1: begin
        slot_steer = queue_steer[19:10];
        slot_seq   = queue_seq[9:5];
        slot_delay = queue_delay[9:5];
      end
      3'd2: begin
        slot_steer = queue_steer[29:20];
        slot_seq   = queue_seq[14:10];
        slot_delay = queue_delay[14:10];
      end
      3'd3: begin
        slot_steer = queue_steer[39:30];
        slot_seq   = queue_seq[19:15];
        slot_delay = queue_delay[19:15];
      end
      default: begin
        slot_steer = queue_steer[49:40];
        slot_seq   = queue_seq[24:20];
        slot_delay = queue_delay[24:20];
      end
    endcase
  end

  reg  [4:0] window_wait;
  wire       window_hold;

  assign window_hold = window_step == 4'd1 && window_wait != 5'd0;

  always @(posedge clk) begin
    if (rst) begin
      window_step <= 4'd0;
    end else if (decide) begin
      window_step <= 4'd1;
    end else if (window_hold) begin
      window_step <= 4'd1;
    end else if (window_step == WINDOW_END - 4'd1) begin
      window_step <= 4'd0;
    end else if (window_step != 4'd0) begin
      window_step <= window_step + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      window_wait <= 5'd0;
    end else if (decide) begin
      window_wait <= slot_delay;
    end else if (window_hold) begin
      window_wait <= window_wait - 5'd1;
    end
  end

  // Next record in list order
  wire       send_now;
  wire [7:0] send_pick;

  assign send_now  = window_step >= WINDOW_FIRST && send_left == WINDOW_END - window_step;
  assign send_pick = send_mask & (~send_mask + 8'd1);

  always @(posedge clk) begin
    if (decide) begin
      send_bank  <= bank1_live && bank1_slot == decide_slot;
      send_mask  <= decide_accept;
      send_left  <= accept_count;
      send_steer <= slot_steer;
      send_seq   <= slot_seq;
    end else if (send_now) begin
      send_mask <= send_mask & ~send_pick;
      send_left <= send_left - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Record format
  // --------------------------------------------------------------------------

  reg [9:0]  pick_bin;
  reg [5:0]  pick_offset;
  reg [31:0] pick_mag;

  integer entry;

  always @(*) begin
    pick_bin    = 10'd0;
    pick_offset = 6'd0;
    pick_mag    = 32'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (send_pick[entry]) begin
        pick_bin    = decide_bin[10*entry +: 10];
        pick_offset = send_bank ? bank1_offset[6*entry +: 6] : bank0_offset[6*entry +: 6];
        pick_mag    = decide_mag[32*entry +: 32];
      end
    end
  end

  reg        record_valid;
  reg [63:0] record_data;

  wire       lane_bit;

  assign lane_bit = LANE_INDEX != 0;

  always @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_data  <= 64'd0;
    end else if (send_now) begin
      record_valid <= 1'b1;
      record_data  <= {send_steer, lane_bit, pick_bin, pick_offset, pick_mag, send_seq};
    end else begin
      record_valid <= 1'b0;
      record_data  <= 64'd0;
    end
  end

  assign pt_valid = record_valid;
  assign pt_data  = record_data;

endmodule
