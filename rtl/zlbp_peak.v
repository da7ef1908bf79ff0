// ============================================================================
// zlbp_peak.v : sorted top-eight local maxima of one spectrum
// ============================================================================

module zlbp_peak (
  input          clk,
  input          rst,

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

  // --------------------------------------------------------------------------
  // Rising side
  // --------------------------------------------------------------------------

  // A bin has risen when it beats the bin below it, and bin 0 compares with
  // zero. Whether it also holds against the bin above is settled one cycle
  // later, when that bin arrives.
  reg        current_valid;
  reg [9:0]  current_bin;
  reg [2:0]  current_slot;
  reg [31:0] current_value;
  reg [31:0] current_left;
  reg        current_rise;

  wire [31:0] below;

  assign below = (spec_bin == 10'd0) ? 32'd0 : current_value;

  always @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= spec_valid;
    end
  end

  always @(posedge clk) begin
    current_bin   <= spec_bin;
    current_slot  <= spec_slot;
    current_value <= spec_value;
    current_left  <= below;
    current_rise  <= spec_value > below;
  end

  // --------------------------------------------------------------------------
  // Falling side and candidate
  // --------------------------------------------------------------------------

  // Bin 1,023 compares with zero whatever arrives next, which may already be
  // bin 0 of the next frame.
  reg        candidate_peak;
  reg        candidate_first;
  reg        candidate_last;
  reg [9:0]  candidate_bin;
  reg [2:0]  candidate_slot;
  reg [31:0] candidate_mag;
  reg [31:0] candidate_left;
  reg [31:0] candidate_right;

  wire        last_bin;
  wire [31:0] above;

  assign last_bin = current_bin == 10'd1023;
  assign above    = last_bin ? 32'd0 : spec_value;

  always @(posedge clk) begin
    if (rst) begin
      candidate_peak  <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last  <= 1'b0;
    end else begin
      candidate_peak  <= current_valid && current_rise && current_value >= above;
      candidate_first <= current_valid && current_bin == 10'd0;
      candidate_last  <= current_valid && last_bin;
    end
  end

  always @(posedge clk) begin
    candidate_bin   <= current_bin;
    candidate_slot  <= current_slot;
    candidate_mag   <= current_value;
    candidate_left  <= current_left;
    candidate_right <= above;
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  // Candidates are at least two bins apart, so the list is up to date when a
  // candidate reaches this stage. The only exception is the clear at the
  // start of a frame, which may be one stage ahead and still pending, so a
  // stale list is treated as empty here. Entries past the count are zero, and
  // a candidate is never zero, so it always lands ahead of them.
  reg        insert_peak;
  reg        insert_first;
  reg        insert_last;
  reg [9:0]  insert_bin;
  reg [2:0]  insert_slot;
  reg [31:0] insert_mag;
  reg [31:0] insert_left;
  reg [31:0] insert_right;
  reg [7:0]  insert_ahead;

  wire       stale;
  wire [7:0] ahead;

  assign stale = candidate_first || insert_first;

  always @(posedge clk) begin
    if (rst) begin
      insert_peak  <= 1'b0;
      insert_first <= 1'b0;
      insert_last  <= 1'b0;
    end else begin
      insert_peak  <= candidate_peak;
      insert_first <= candidate_first;
      insert_last  <= candidate_last;
    end
  end

  always @(posedge clk) begin
    insert_bin   <= candidate_bin;
    insert_slot  <= candidate_slot;
    insert_mag   <= candidate_mag;
    insert_left  <= candidate_left;
    insert_right <= candidate_right;
    insert_ahead <= ahead;
  end

  // --------------------------------------------------------------------------
  // Sorted list and shift stage
  // --------------------------------------------------------------------------

  // An entry takes the candidate where the candidate first ranks ahead, and
  // the entry above it further down. With frames back to back the next
  // frame's clear lands at the end of the done cycle, so the list must be
  // taken in that cycle.
  wire [7:0] take_above;

  assign take_above = {insert_ahead[6:0], 1'b0};

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : list
      reg  [9:0]  bin;
      reg  [31:0] mag;
      reg  [31:0] left;
      reg  [31:0] right;
      wire [9:0]  above_bin;
      wire [31:0] above_mag;
      wire [31:0] above_left;
      wire [31:0] above_right;

      if (position == 0) begin : top
        assign above_bin   = insert_bin;
        assign above_mag   = insert_mag;
        assign above_left  = insert_left;
        assign above_right = insert_right;
      end else begin : lower
        assign above_bin   = list[position-1].bin;
        assign above_mag   = list[position-1].mag;
        assign above_left  = list[position-1].left;
        assign above_right = list[position-1].right;
      end

      assign ahead[position] = stale || candidate_mag > mag;

      always @(posedge clk) begin
        if (insert_first) begin
          if (position == 0 && insert_peak) begin
            bin   <= insert_bin;
            mag   <= insert_mag;
            left  <= insert_left;
            right <= insert_right;
          end else begin
            bin   <= 10'd0;
            mag   <= 32'd0;
            left  <= 32'd0;
            right <= 32'd0;
          end
        end else if (insert_peak && insert_ahead[position]) begin
          if (take_above[position]) begin
            bin   <= above_bin;
            mag   <= above_mag;
            left  <= above_left;
            right <= above_right;
          end else begin
            bin   <= insert_bin;
            mag   <= insert_mag;
            left  <= insert_left;
            right <= insert_right;
          end
        end
      end

      assign peak_bin[10*position +: 10]   = bin;
      assign peak_mag[32*position +: 32]   = mag;
      assign peak_left[32*position +: 32]  = left;
      assign peak_right[32*position +: 32] = right;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Count and completion
  // --------------------------------------------------------------------------

  reg [3:0] count;
  reg       done;
  reg [2:0] done_slot;

  always @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      done  <= 1'b0;
    end else begin
      if (insert_first) begin
        count <= {3'b000, insert_peak};
      end else if (insert_peak && count != 4'd8) begin
        count <= count + 4'd1;
      end
      done <= insert_last;
    end
  end

  always @(posedge clk) begin
    if (insert_last) begin
      done_slot <= insert_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign peak_done  = done;
  assign peak_slot  = done_slot;
  assign peak_count = count;

endmodule
