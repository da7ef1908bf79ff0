// ============================================================================
// zlbp_lane_control.v : lane run, start clear and idle tracking
// ============================================================================

module zlbp_lane_control (
  input      clk,
  input      rst,
  input      control_run,
  input      start,
  input      beam_start,
  output reg clearing,
  output reg clear_start,
  output     status_clearing,
  output     idle,
  output     active
);

  localparam IDLE_CYCLES = 13'd4800;

  reg [7:0]  clear_count;
  reg [12:0] since;
  reg [2:0]  linger;
  wire       busy;

  // --------------------------------------------------------------------------
  // Start clear
  // --------------------------------------------------------------------------

  // The ingest judges a strobe one cycle after the pins, so its clear window
  // runs one cycle behind the one that STATUS reports.
  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_start <= 1'b0;
    end
    else begin
      clear_start <= start;
      if (start) begin
        clearing <= 1'b1;
      end
      else if (clearing && clear_count == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      clear_count <= 8'd0;
    end
    else if (clearing) begin
      clear_count <= clear_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      since <= IDLE_CYCLES;
    end
    else if (beam_start) begin
      since <= 13'd2;
    end
    else if (since != IDLE_CYCLES) begin
      since <= since + 13'd1;
    end
  end

  assign status_clearing = start | (clearing & (clear_count != 8'd255));
  assign idle = ~control_run & ~status_clearing & ~beam_start & (since == IDLE_CYCLES);

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  // The lane clock runs seven cycles past the last reason for it. That lets
  // the ingest take in a stop, ends a strobe-ignored pulse, and lets the floor
  // clear write its last words, which trail the clear window by two cycles.
  assign busy = ~idle | clearing;

  always @(posedge clk) begin
    if (rst) begin
      linger <= 3'd0;
    end
    else if (busy) begin
      linger <= 3'd7;
    end
    else if (linger != 3'd0) begin
      linger <= linger - 3'd1;
    end
  end

  assign active = busy | (linger != 3'd0);

endmodule
