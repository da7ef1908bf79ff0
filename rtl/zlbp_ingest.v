// ============================================================================
// zlbp_ingest.v : ADC pin registers, strobe check and sample delay
// ============================================================================

module zlbp_ingest (
  input             clk,
  input             rst,

  input      [11:0] adc_i,
  input      [11:0] adc_q,
  input             adc_start,
  input      [9:0]  adc_steer,

  input             run,
  input             clearing,
  input      [4:0]  cal_delay,

  output            beam_start,
  output     [9:0]  beam_steer,
  output reg [2:0]  beam_slot,
  output reg [4:0]  beam_seq,
  output reg        strobe_ignored,

  output reg        ing_valid,
  output reg [9:0]  ing_pos,
  output reg [2:0]  ing_slot,
  output reg [11:0] ing_i,
  output reg [11:0] ing_q
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  reg [11:0] pin_i;
  reg [11:0] pin_q;
  reg [9:0]  pin_steer;
  reg        pin_start;
  reg        pin_run;

  always @(posedge clk) begin
    pin_i     <= adc_i;
    pin_q     <= adc_q;
    pin_steer <= adc_steer;
  end

  // The run bit is taken in the strobe's own cycle at the pins. The clearing
  // flag already trails the start write by one cycle, so it is used as it is.
  always @(posedge clk) begin
    if (rst) begin
      pin_start <= 1'b0;
      pin_run   <= 1'b0;
    end else begin
      pin_start <= adc_start;
      pin_run   <= run;
    end
  end

  // --------------------------------------------------------------------------
  // Strobe acceptance
  // --------------------------------------------------------------------------

  reg [9:0] block_count;
  wire      blocked;

  assign blocked    = block_count != 10'd0;
  assign beam_start = pin_start && pin_run && !clearing && !blocked;
  assign beam_steer = pin_steer;

  always @(posedge clk) begin
    if (rst) begin
      block_count    <= 10'd0;
      strobe_ignored <= 1'b0;
    end else begin
      strobe_ignored <= pin_start && pin_run && (clearing || blocked);
      if (beam_start) begin
        block_count <= 10'd1023;
      end else if (blocked) begin
        block_count <= block_count - 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot and sequence allocation
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      beam_slot <= 3'd0;
      beam_seq  <= 5'd0;
    end else if (beam_start) begin
      beam_slot <= (beam_slot == 3'd4) ? 3'd0 : beam_slot + 3'd1;
      beam_seq  <= beam_seq + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame timing
  // --------------------------------------------------------------------------

  // The frame leaves 33 cycles after the accepted strobe is seen here. The
  // wait ends in the cycle before, when the tap for the frame's delay is set.
  reg       waiting;
  reg [4:0] wait_count;
  reg [2:0] pending_slot;
  wire      frame_go;

  assign frame_go = waiting && wait_count == 5'd0;

  always @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (beam_start) begin
      waiting <= 1'b1;
    end else if (frame_go) begin
      waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (beam_start) begin
      wait_count   <= 5'd30;
      pending_slot <= beam_slot;
    end else if (waiting) begin
      wait_count   <= wait_count - 5'd1;
    end
  end

  reg       frame_active;
  reg [9:0] frame_pos;
  reg [2:0] frame_slot;
  reg [4:0] tap;

  always @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (frame_go) begin
      frame_active <= 1'b1;
    end else if (frame_pos == 10'd1023) begin
      frame_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (frame_go) begin
      frame_pos  <= 10'd0;
      frame_slot <= pending_slot;
      tap        <= ~cal_delay;
    end else if (frame_active) begin
      frame_pos  <= frame_pos + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tapped delay line
  // --------------------------------------------------------------------------

  // Stage k holds the pin sample of k + 2 cycles ago. Tap 31 - d gives the
  // frame sample n in cycle S + 33 + n for a delay d.
  reg [32*12-1:0] line_i;
  reg [32*12-1:0] line_q;

  always @(posedge clk) begin
    line_i <= {line_i[31*12-1:0], pin_i};
    line_q <= {line_q[31*12-1:0], pin_q};
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= frame_active;
    end
  end

  always @(posedge clk) begin
    ing_pos  <= frame_pos;
    ing_slot <= frame_slot;
    ing_i    <= line_i[12*tap +: 12];
    ing_q    <= line_q[12*tap +: 12];
  end

endmodule
