// ============================================================================
// zlbp_xreset_tb.sv : reset from an unknown state, four-state check
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One start from the unknown state
// ============================================================================

module zlbp_xreset_run #(
  parameter string NAME              = "minimum reset",
  parameter int    LANE              = 0,
  parameter int    CORE_RESET_CYCLES = 4,
  parameter int    RING_RESET_CYCLES = 4
);

  localparam int          RESET_ACTS     = 3;        // pin low in cycle c, outputs reset in cycle c + 3
  localparam int          HEADER_DELAY   = 3184;
  localparam int          SLOT_LAST      = 4268;
  localparam int          IDLE_DELAY     = 4800;
  localparam int          FETCH_WAIT     = 10;
  localparam int          RING_HISTORY   = 1 << 14;
  localparam int          CORE_RESET_END = CORE_RESET_CYCLES + 2;
  localparam int          RING_RESET_END = RING_RESET_CYCLES + 2;

  localparam logic [9:0]  STEER          = 10'h104;
  localparam int          TONE_BIN       = 100;
  localparam real         TONE_AMPLITUDE = 1000.0;
  localparam logic [63:0] ID_VALUE       = 64'h0000_0002_5A4C_4250;
  localparam logic [63:0] WINDOW_WORD    = 64'h8000_8000;       // T = 1.0 in both halves
  localparam logic [63:0] CAL_WORD       = 64'h4000;            // gain 1.0, no offset, trim or delay

  localparam logic [3:0]  CAL_SPACE      = 4'd1 + LANE[3:0];
  localparam logic [63:0] RUN_BIT        = 64'd1 << LANE;

  localparam logic [1:0]  OP_WRITE       = 2'd0;
  localparam logic [1:0]  OP_READ        = 2'd1;
  localparam logic [1:0]  OP_FETCH       = 2'd2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [23:0]  adc_i     = '0;
  logic [23:0]  adc_q     = '0;
  logic [1:0]   adc_start = '0;
  logic [19:0]  adc_steer = '0;
  logic [47:0]  nbrw_in   = '0;
  logic [47:0]  nbre_in   = '0;
  logic [8:0]   ring_in   = '0;
  logic [35:0]  scan_in   = '0;

  wire  [1:0]   pt_valid;
  wire  [127:0] pt_data;
  wire  [47:0]  nbrw_out;
  wire  [47:0]  nbre_out;
  wire  [8:0]   ring_out;
  wire  [35:0]  scan_out;

  zlbp dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_start (adc_start),
    .adc_steer (adc_steer),
    .pt_valid  (pt_valid),
    .pt_data   (pt_data),
    .nbrw_in   (nbrw_in),
    .nbrw_out  (nbrw_out),
    .nbre_in   (nbre_in),
    .nbre_out  (nbre_out),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  // Edge k of clk is at 347 + 694k ps and edge r of cfg_clk at 5642 + 10000r ps,
  // so the two never coincide. Cycle c runs from edge c to edge c + 1.
  always #0.347 clk = ~clk;

  initial begin
    #0.642;
    forever #5 cfg_clk = ~cfg_clk;
  end

  int core_cycle = -1;
  int ring_cycle = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Stopped lanes with closed clock gates
  // ==========================================================================

  // Every register starts unknown except the few that decide the lane clock
  // enables. Those are set to a stopped, idle lane out of reset, so each lane
  // clock gate closes at time 0 and only the reset can open it again. The
  // held ring address points at the registers, which keeps the table access
  // term low without touching the handshake state.
  initial begin
    dut.u_reset_core.u_sync.first = 1'b1;
    dut.u_reset_core.u_sync.second = 1'b1;
    dut.u_ring_handshake.request_address = 16'h0000;
    dut.u_regs.run = 2'b00;
    dut.u_regs.start = 2'b00;

    dut.g_lane[0].u_lane.u_control.clearing = 1'b0;
    dut.g_lane[0].u_lane.u_control.since = IDLE_DELAY[12:0];
    dut.g_lane[0].u_lane.u_control.linger = 3'd0;
    dut.g_lane[0].u_lane.u_ingest.pin_start = 1'b0;

    dut.g_lane[1].u_lane.u_control.clearing = 1'b0;
    dut.g_lane[1].u_lane.u_control.since = IDLE_DELAY[12:0];
    dut.g_lane[1].u_lane.u_control.linger = 3'd0;
    dut.g_lane[1].u_lane.u_ingest.pin_start = 1'b0;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  bit done   = 1'b0;

  task automatic verdict(input string check, input bit good, input string detail);
    if (good) begin
      passed++;
      $display("PASS %s: %s", NAME, check);
    end
    else begin
      failed++;
      $display("FAIL %s: %s (%s)", NAME, check, detail);
    end
  endtask

  // ==========================================================================
  // Core output monitor
  // ==========================================================================

  // Lane 0 sends its lists west and lane 1 east
  wire [47:0] own_list    = (LANE == 0) ? nbrw_out : nbre_out;
  wire [47:0] other_list  = (LANE == 0) ? nbre_out : nbrw_out;
  wire        own_valid   = pt_valid[LANE];
  wire [63:0] own_data    = pt_data[64*LANE +: 64];
  wire        other_valid = pt_valid[1-LANE];
  wire [63:0] other_data  = pt_data[64*(1-LANE) +: 64];

  int          beam_cycle        = -1;

  int          core_unknown      = 0;
  int          core_unknown_at   = -1;
  int          core_reset_dirty  = 0;
  int          core_reset_at     = -1;
  int          scan_unknown      = 0;
  int          gate_open_early   = 0;
  int          unexpected        = 0;
  int          unexpected_at     = -1;
  string       unexpected_what   = "";

  int          header_count      = 0;
  int          header_at         = -1;
  logic [47:0] header_word       = '0;
  int          list_words        = 0;
  logic [47:0] first_peak_word   = '0;

  int          record_count      = 0;
  int          record_last_at    = -1;
  logic [63:0] record_word       [0:7];

  task automatic note_unexpected(input int cycle, input string what);
    if (unexpected == 0) begin
      unexpected_at = cycle;
      unexpected_what = what;
    end
    unexpected++;
  endtask

  // The synchronized reset rises after edge 2, so the lane clocks must stay
  // low through edges 0 to 2.
  always @(posedge clk) begin
    #0.1;
    if (core_cycle <= 2 && (dut.g_lane[0].u_lane.lane_clk !== 1'b0 || dut.g_lane[1].u_lane.lane_clk !== 1'b0))
      gate_open_early++;
  end

  // Outputs are sampled at the falling edge inside each cycle
  always @(negedge clk) begin
    if (scan_out !== 36'd0)
      scan_unknown++;

    if (core_cycle >= RESET_ACTS) begin
      if ($isunknown({pt_valid, pt_data, nbrw_out, nbre_out})) begin
        if (core_unknown == 0)
          core_unknown_at = core_cycle;
        core_unknown++;
      end

      if (core_cycle <= CORE_RESET_END && {pt_valid, pt_data, nbrw_out, nbre_out} !== '0) begin
        if (core_reset_dirty == 0)
          core_reset_at = core_cycle;
        core_reset_dirty++;
      end

      // lists of the started lane
      if (own_list !== 48'd0) begin
        if (own_list[47:46] === 2'b11) begin
          header_count++;
          header_at = core_cycle;
          header_word = own_list;
        end
        else if (own_list[47:46] === 2'b10 && header_count == 1 && core_cycle - header_at == list_words + 1) begin
          if (list_words == 0)
            first_peak_word = own_list;
          list_words++;
        end
        else begin
          note_unexpected(core_cycle, "word in a list");
        end
      end

      if (other_list !== 48'd0)
        note_unexpected(core_cycle, "list of the stopped lane");

      if (other_valid !== 1'b0 || other_data !== 64'd0)
        note_unexpected(core_cycle, "record of the stopped lane");

      // records of the started lane
      if (own_valid === 1'b1) begin
        if (record_count < 8 && (record_count == 0 || core_cycle == record_last_at + 1)) begin
          record_word[record_count] = own_data;
          record_last_at = core_cycle;
          record_count++;
        end
        else begin
          note_unexpected(core_cycle, "record");
        end
      end
      else if (own_data !== 64'd0) begin
        note_unexpected(core_cycle, "record data without valid");
      end
    end
  end

  // ==========================================================================
  // Ring output monitor
  // ==========================================================================

  int         ring_unknown     = 0;
  int         ring_unknown_at  = -1;
  int         ring_reset_dirty = 0;
  logic [8:0] ring_history     [0:RING_HISTORY-1];

  always @(negedge cfg_clk) begin
    if (ring_cycle >= 0 && ring_cycle < RING_HISTORY)
      ring_history[ring_cycle] = ring_out;

    if (ring_cycle >= RESET_ACTS) begin
      if ($isunknown(ring_out)) begin
        if (ring_unknown == 0)
          ring_unknown_at = ring_cycle;
        ring_unknown++;
      end
      if (ring_cycle <= RING_RESET_END && ring_out !== 9'd0)
        ring_reset_dirty++;
    end
  end

  // ==========================================================================
  // Ring packets
  // ==========================================================================

  // Bytes go in 1 ps after a cfg_clk edge, one a cycle, with an idle byte after
  // the packet. The first byte's ring cycle is returned.
  task automatic send_packet(input logic [1:0] operation, input logic [15:0] address, input logic [63:0] data,
                             output int first);
    logic [7:0] bytes [0:11];

    bytes[0] = 8'h00;
    bytes[1] = {operation, 6'd0};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (int i = 0; i < 8; i++)
      bytes[4+i] = data[8*i +: 8];

    for (int i = 0; i < 12; i++) begin
      @(posedge cfg_clk);
      #0.001;
      if (i == 0)
        first = ring_cycle;
      ring_in = {1'b1, bytes[i]};
    end
    @(posedge cfg_clk);
    #0.001;
    ring_in = 9'd0;
  endtask

  task automatic request(input logic [1:0] operation, input logic [15:0] address, input logic [63:0] data);
    int first;
    send_packet(operation, address, data, first);
  endtask

  // A fetch leaves two cycles after it came in, with the status in byte 1 and
  // the read data in bytes 4 to 11.
  task automatic fetch(output logic [7:0] status, output logic [63:0] data);
    int first;

    repeat (FETCH_WAIT) @(posedge cfg_clk);
    send_packet(OP_FETCH, 16'd0, 64'd0, first);
    repeat (2) @(posedge cfg_clk);

    status = ring_history[first + 3][7:0];
    for (int i = 0; i < 8; i++)
      data[8*i +: 8] = ring_history[first + 6 + i][7:0];
  endtask

  // Ready, no error, no overrun, not busy
  function automatic bit answered(input logic [7:0] status);
    return status === 8'hA0;
  endfunction

  // ==========================================================================
  // Beam
  // ==========================================================================

  logic [11:0] tone_i [0:1023];
  logic [11:0] tone_q [0:1023];

  initial begin
    for (int n = 0; n < 1024; n++) begin
      real angle;
      angle = 2.0 * 3.141592653589793 * TONE_BIN * n / 1024.0;
      tone_i[n] = $rtoi($floor(TONE_AMPLITUDE * $cos(angle) + 0.5));
      tone_q[n] = $rtoi($floor(TONE_AMPLITUDE * $sin(angle) + 0.5));
    end
  end

  // The strobe and sample 0 share cycle S, since the table gives no delay.
  task automatic send_beam();
    @(posedge clk);
    #0.001;
    beam_cycle = core_cycle;
    adc_start[LANE] = 1'b1;
    adc_steer[10*LANE +: 10] = STEER;
    for (int n = 0; n < 1024; n++) begin
      if (n > 0) begin
        @(posedge clk);
        #0.001;
        adc_start[LANE] = 1'b0;
      end
      adc_i[12*LANE +: 12] = tone_i[n];
      adc_q[12*LANE +: 12] = tone_q[n];
    end
    @(posedge clk);
    #0.001;
    adc_i[12*LANE +: 12] = 12'd0;
    adc_q[12*LANE +: 12] = 12'd0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0]  id_status;
  logic [63:0] id_data;
  logic [7:0]  window_status;
  logic [63:0] window_data;
  logic [7:0]  cal_status;
  logic [63:0] cal_data;
  logic [7:0]  start_status;
  logic [63:0] start_data;
  logic [7:0]  stop_status;
  logic [63:0] stop_data;
  logic [7:0]  idle_status;
  logic [63:0] idle_data;

  initial begin
    // resets, both pins low from cycle 0 of their own clock
    fork
      begin
        @(posedge clk);
        #0.001;
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.001;
        rst_n = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        #0.001;
        cfg_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge cfg_clk);
        #0.001;
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);

    // register read
    request(OP_READ, 16'h0000, 64'd0);
    fetch(id_status, id_data);

    // window table, then the two calibration words of the steering code
    for (int word = 0; word < 256; word++)
      request(OP_WRITE, 16'h5000 | word[15:0], WINDOW_WORD);
    fetch(window_status, window_data);

    request(OP_WRITE, {CAL_SPACE, 4'd0, STEER[9:2]}, CAL_WORD);
    request(OP_WRITE, {CAL_SPACE, 4'd0, STEER[9:2] + 8'd1}, CAL_WORD);
    fetch(cal_status, cal_data);

    // start the lane and wait out its clear
    request(OP_WRITE, 16'h0001, RUN_BIT);
    fetch(start_status, start_data);
    repeat (400) @(posedge clk);

    send_beam();

    // stop after the records, then read STATUS once the lane is idle
    wait (core_cycle >= beam_cycle + SLOT_LAST + 20);
    request(OP_WRITE, 16'h0001, 64'd0);
    fetch(stop_status, stop_data);
    wait (core_cycle >= beam_cycle + IDLE_DELAY + 20);
    request(OP_READ, 16'h0002, 64'd0);
    fetch(idle_status, idle_data);
    repeat (4) @(posedge cfg_clk);

    judge();
    done = 1'b1;
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  task automatic judge();
    int   header_cycle;
    int   records_good;
    logic [63:0] record;

    header_cycle = beam_cycle + HEADER_DELAY;

    verdict("lane clocks closed before the reset", gate_open_early == 0,
            $sformatf("%0d samples with a lane clock not low", gate_open_early));
    verdict("core outputs zero in reset", core_reset_dirty == 0,
            $sformatf("first in cycle %0d", core_reset_at));
    verdict("core outputs never unknown", core_unknown == 0,
            $sformatf("%0d cycles, first %0d", core_unknown, core_unknown_at));
    verdict("ring_out zero in reset", ring_reset_dirty == 0,
            $sformatf("%0d cycles", ring_reset_dirty));
    verdict("ring_out never unknown", ring_unknown == 0,
            $sformatf("%0d cycles, first %0d", ring_unknown, ring_unknown_at));
    verdict("scan_out never unknown", scan_unknown == 0,
            $sformatf("%0d cycles", scan_unknown));

    verdict("ID read answered", answered(id_status) && id_data === ID_VALUE,
            $sformatf("status %h data %h", id_status, id_data));
    verdict("window table written", answered(window_status),
            $sformatf("status %h", window_status));
    verdict("calibration words written", answered(cal_status),
            $sformatf("status %h", cal_status));
    verdict($sformatf("lane %0d started", LANE), answered(start_status),
            $sformatf("status %h", start_status));
    verdict($sformatf("lane %0d stopped", LANE), answered(stop_status),
            $sformatf("status %h", stop_status));
    verdict("both lanes idle after the beam", answered(idle_status) && idle_data === 64'h3,
            $sformatf("status %h data %h", idle_status, idle_data));

    verdict("one list header in its cycle",
            header_count == 1 && header_at == header_cycle && header_word[9:0] === STEER &&
            header_word[45:42] >= 4'd1 && header_word[45:42] <= 4'd8,
            $sformatf("%0d headers, last in cycle %0d (expected %0d), word %h",
                      header_count, header_at, header_cycle, header_word));
    verdict("list words follow the header",
            list_words == header_word[45:42] && first_peak_word[41:32] === TONE_BIN[9:0],
            $sformatf("%0d words for count %0d, first %h", list_words, header_word[45:42], first_peak_word));

    records_good = record_count >= 1 && record_count == list_words && record_last_at == beam_cycle + SLOT_LAST;
    for (int i = 0; i < record_count; i++) begin
      record = record_word[i];
      if (record[63:54] !== STEER || record[53] !== LANE[0] || record[4:0] !== 5'd0)
        records_good = 0;
    end
    if (record_count >= 1 && record_word[0][52:43] !== TONE_BIN[9:0])
      records_good = 0;
    verdict("records in their slots", records_good,
            $sformatf("%0d records, last in cycle %0d (expected %0d), first %h",
                      record_count, record_last_at, beam_cycle + SLOT_LAST, record_word[0]));

    verdict("no list or record without a cause", unexpected == 0,
            $sformatf("%0d, first in cycle %0d: %s", unexpected, unexpected_at, unexpected_what));
  endtask

endmodule

// ============================================================================
// Top
// ============================================================================

module zlbp_xreset_tb;

  zlbp_xreset_run #(
    .NAME              ("minimum reset"),
    .LANE              (0),
    .CORE_RESET_CYCLES (4),
    .RING_RESET_CYCLES (4)
  ) u_minimum ();

  // The core reset outlasts the ring reset here, the opposite order of the
  // minimum case, where the core reset ends before the ring side has acted.
  // This run starts the other lane.
  zlbp_xreset_run #(
    .NAME              ("long reset"),
    .LANE              (1),
    .CORE_RESET_CYCLES (3000),
    .RING_RESET_CYCLES (150)
  ) u_long ();

  int passed;
  int failed;

  // Both runs end near 41 us, so 200 us is a hang.
  initial begin
    fork
      wait (u_minimum.done && u_long.done);
      #200000;
    join_any

    passed = u_minimum.passed + u_long.passed;
    failed = u_minimum.failed + u_long.failed;
    if (!(u_minimum.done && u_long.done)) begin
      $display("FAIL watchdog: the sequence did not finish");
      failed++;
    end

    if (failed != 0)
      $error("reset check failed");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
