// ============================================================================
// zlbp_tb.sv : self-checking top-level testbench of zlbp
// ============================================================================

`timescale 1ns/1ps

module zlbp_tb;

  // ==========================================================================
  // Sizes and fixed numbers
  // ==========================================================================

  localparam int MAX_CORE_CYCLES = 1 << 19;
  localparam int MAX_RING_CYCLES = 1 << 19;
  localparam int MAX_EVENTS      = 1 << 17;
  localparam int MAX_ERRORS      = 20;
  localparam int STROBE_HISTORY  = 256;
  localparam int SCAN_WIDTH      = 36;

  localparam int RESET_DELAY     = 3;       // pin low in cycle c, outputs reset in cycle c + 3
  localparam int SLOT_FIRST      = 4261;    // record slots after the strobe
  localparam int SLOT_LAST       = 4268;
  localparam int BEAM_LENGTH     = 1024;
  localparam int SPEC_LATENCY    = 3245;
  localparam int FETCH_WAIT      = 10;      // ring cycles from a request's last byte to a fetch
  localparam int WRITE_LANDS     = 20;      // ring cycles within which a write surely lands

  localparam logic [63:0] ID_VALUE = 64'h0000_0002_5A4C_4250;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic                  clk       = 1'b0;
  logic                  cfg_clk   = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  cfg_rst_n = 1'b0;
  logic [23:0]           adc_i     = '0;
  logic [23:0]           adc_q     = '0;
  logic [1:0]            adc_start = '0;
  logic [19:0]           adc_steer = '0;
  logic [47:0]           nbrw_in   = '0;
  logic [47:0]           nbre_in   = '0;
  logic [8:0]            ring_in   = '0;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in   = '0;

  wire  [1:0]            pt_valid;
  wire  [127:0]          pt_data;
  wire  [47:0]           nbrw_out;
  wire  [47:0]           nbre_out;
  wire  [8:0]            ring_out;
  wire  [SCAN_WIDTH-1:0] scan_out;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  // One spare entry past each run's length catches a file longer than meta.hex says.
  logic [31:0]  meta        [0:15];
  logic [167:0] core_words  [0:MAX_CORE_CYCLES];
  logic [11:0]  ring_words  [0:MAX_RING_CYCLES];
  logic [11:0]  ring_expect [0:MAX_RING_CYCLES];
  logic [107:0] core_expect [0:MAX_EVENTS];

  string test_name;
  string case_folder;
  real   period_ns;

  int core_cycles;
  int ring_cycles;
  int half_clk_ps;
  int half_cfg_ps;
  int cfg_offset_ps;
  int check_core_from;
  int check_ring_from;
  int event_count;
  int random_start;
  int expected_beam_cycles;
  int expected_latency;
  int latency_reference;

  // ==========================================================================
  // Run state
  // ==========================================================================

  int errors              = 0;
  int next_event          = 0;
  int events_seen         = 0;
  bit core_cycles_done    = 1'b0;
  bit ring_cycles_done    = 1'b0;
  bit case_loaded         = 1'b0;
  bit coincidence_noted   = 1'b0;

  // core domain
  bit        core_defined      = 1'b0;
  int        core_reset_cycles = 0;
  bit [3:0]  expect_valid;
  bit [63:0] expect_value      [0:3];

  // beams seen at the record ports
  bit        beam_open         [0:1];
  int        beam_first        [0:1];
  int        beam_last         [0:1];
  int        beam_records      [0:1];
  bit [4:0]  beam_sequence     [0:1];
  bit [9:0]  beam_steer        [0:1];
  bit [31:0] beam_magnitude    [0:1];
  bit [9:0]  beam_bin          [0:1];
  bit        last_beam_valid    [0:1];
  int        last_beam_end      [0:1];
  bit [4:0]  last_beam_sequence [0:1];

  // strobes driven, per lane
  int        strobe_cycle      [0:1][0:STROBE_HISTORY-1];
  bit [9:0]  strobe_steer      [0:1][0:STROBE_HISTORY-1];
  int        strobe_total      [0:1];

  // figures
  int latency_beams    = 0;
  int latency_value    = 0;
  int spacing_count    = 0;
  int spacing_min      = 0;
  int spacing_max      = 0;
  int answers_checked  = 0;
  int reads_checked    = 0;

  // ring domain
  bit        ring_defined      = 1'b0;
  int        ring_cycle_now    = 0;
  int        ring_reset_last   = -1000;
  bit        ring_prev_valid   = 1'b0;
  int        packet_position   = 12;
  int        packet_start      = 0;
  bit [7:0]  packet_bytes      [0:11];

  bit        request_valid     = 1'b0;
  bit        request_clean     = 1'b0;
  bit        request_settled   = 1'b0;
  bit        request_doubtful  = 1'b0;
  int        request_end       = 0;
  int        request_resets    = 0;
  bit [1:0]  request_operation = 2'd0;
  bit [15:0] request_address   = 16'd0;
  bit [63:0] request_data      = 64'd0;

  bit        fetch_since       = 1'b0;
  bit        prior_write       = 1'b0;
  bit        prior_clean       = 1'b0;
  int        prior_resets      = 0;
  bit [15:0] prior_address     = 16'd0;
  bit [63:0] prior_data        = 64'd0;

  bit        write_valid       = 1'b0;
  int        write_end         = 0;
  bit [15:0] write_address     = 16'd0;

  bit        fetch_pending     = 1'b0;
  bit        fetch_complete    = 1'b0;
  bit        fetch_clean       = 1'b0;
  bit        fetch_broken      = 1'b0;
  int        fetch_start       = 0;
  bit [7:0]  fetch_response    [0:11];

  // Words written through the ring and confirmed, keyed by ring address.
  bit [63:0] written           [bit [15:0]];

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  // $finish lets the calling process run on to its next delay, so later
  // reports in the same step are dropped.
  task automatic report_error(input string text);
    if (errors >= MAX_ERRORS)
      return;
    $display("ERROR at %0t: %s", $realtime, text);
    errors++;
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic case_error(input string text);
    $display("ERROR in case %s: %s", test_name, text);
    $display("BENCH FAIL: the case cannot be run");
    $fatal(1, "bad case");
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_file_check(input string name);
    if (!file_exists(name))
      case_error($sformatf("missing file %s", name));
  endtask

  task automatic load_case();
    string folder;
    bit [107:0] previous;
    bit [107:0] current;

    if (!$value$plusargs("test=%s", test_name))
      case_error("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6944;
    folder = {case_folder, "/", test_name, "/"};

    // meta
    load_file_check({folder, "meta.hex"});
    for (int i = 0; i < 16; i++)
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    for (int i = 10; i < 16; i++)
      if (meta[i] !== 32'd0)
        case_error("meta.hex holds fewer than 16 words, or a spare word is not zero");

    core_cycles          = meta[0];
    ring_cycles          = meta[1];
    half_cfg_ps          = meta[2];
    cfg_offset_ps        = meta[3];
    check_core_from      = meta[4];
    check_ring_from      = meta[5];
    event_count          = meta[6];
    random_start         = meta[7];
    expected_beam_cycles = meta[8];
    expected_latency     = meta[9];
    half_clk_ps          = $rtoi(period_ns * 500.0 + 0.5);
    latency_reference    = (expected_latency != 0) ? expected_latency : SPEC_LATENCY;

    if (core_cycles < 1 || core_cycles > MAX_CORE_CYCLES)
      case_error($sformatf("%0d core cycles, the bench holds 1 to %0d", core_cycles, MAX_CORE_CYCLES));
    if (ring_cycles < 1 || ring_cycles > MAX_RING_CYCLES)
      case_error($sformatf("%0d ring cycles, the bench holds 1 to %0d", ring_cycles, MAX_RING_CYCLES));
    if (event_count < 0 || event_count > MAX_EVENTS)
      case_error($sformatf("%0d events, the bench holds up to %0d", event_count, MAX_EVENTS));
    if (half_cfg_ps < 2 || half_clk_ps < 2)
      case_error($sformatf("half periods of %0d ps and %0d ps are too short", half_clk_ps, half_cfg_ps));

    // core inputs, with sentinels in the pad bit
    load_file_check({folder, "core.hex"});
    core_words[core_cycles - 1] = {1'b0, 1'b1, 166'd0};
    core_words[core_cycles]     = {1'b0, 1'b1, 166'd0};
    $readmemh({folder, "core.hex"}, core_words);
    if (core_words[core_cycles - 1][166] !== 1'b0)
      case_error($sformatf("core.hex is shorter than %0d lines", core_cycles));
    if (core_words[core_cycles][166] !== 1'b1)
      case_error($sformatf("core.hex is longer than %0d lines", core_cycles));

    // ring inputs
    load_file_check({folder, "ring.hex"});
    ring_words[ring_cycles - 1] = 12'h200;
    ring_words[ring_cycles]     = 12'h200;
    $readmemh({folder, "ring.hex"}, ring_words);
    if (ring_words[ring_cycles - 1][9] !== 1'b0)
      case_error($sformatf("ring.hex is shorter than %0d lines", ring_cycles));
    if (ring_words[ring_cycles][9] !== 1'b1)
      case_error($sformatf("ring.hex is longer than %0d lines", ring_cycles));

    // expected ring output
    load_file_check({folder, "expect_ring.hex"});
    ring_expect[ring_cycles - 1] = 12'h800;
    ring_expect[ring_cycles]     = 12'h800;
    $readmemh({folder, "expect_ring.hex"}, ring_expect);
    if (ring_expect[ring_cycles - 1][11] !== 1'b0)
      case_error($sformatf("expect_ring.hex is shorter than %0d lines", ring_cycles));
    if (ring_expect[ring_cycles][11] !== 1'b1)
      case_error($sformatf("expect_ring.hex is longer than %0d lines", ring_cycles));

    // expected core events, sorted by cycle and port
    load_file_check({folder, "expect_core.hex"});
    core_expect[event_count] = {1'b1, 107'd0};
    if (event_count > 0)
      core_expect[event_count - 1] = {1'b1, 107'd0};
    $readmemh({folder, "expect_core.hex"}, core_expect);
    if (event_count > 0 && core_expect[event_count - 1][107] !== 1'b0)
      case_error($sformatf("expect_core.hex is shorter than %0d lines", event_count));
    if (core_expect[event_count][107] !== 1'b1)
      case_error($sformatf("expect_core.hex is longer than %0d lines", event_count));
    previous = '0;
    for (int i = 0; i < event_count; i++) begin
      current = core_expect[i];
      if ($isunknown(current))
        case_error($sformatf("event %0d is not a hex value", i));
      if (current[71:64] > 3)
        case_error($sformatf("event %0d names port %0d", i, current[71:64]));
      if (current[103:72] < check_core_from || current[103:72] >= core_cycles)
        case_error($sformatf("event %0d in cycle %0d lies outside the checked cycles %0d to %0d",
                             i, current[103:72], check_core_from, core_cycles - 1));
      if (i > 0 && current[103:64] <= previous[103:64])
        case_error($sformatf("event %0d is out of order or repeats a port", i));
      previous = current;
    end

    $timeformat(-9, 3, " ns", 0);
    $display("zlbp_tb: test %s, %0d core cycles of %0d ps, %0d ring cycles of %0d ps, %0d events, random start %0d",
             test_name, core_cycles, 2 * half_clk_ps, ring_cycles, 2 * half_cfg_ps, event_count, random_start);
    case_loaded = 1'b1;
  endtask

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  task automatic run_core();
    real half;
    half = half_clk_ps / 1000.0;
    apply_core(0);
    #(half);
    for (int cycle = 0; cycle < core_cycles || !ring_cycles_done; cycle++) begin
      clk = 1'b1;
      #0.001;
      if (cycle < core_cycles)
        apply_core(cycle);
      #(half - 0.001);
      clk = 1'b0;
      if (cycle < core_cycles)
        check_core(cycle);
      if (cycle == core_cycles - 1)
        core_cycles_done = 1'b1;
      #(half);
    end
  endtask

  task automatic run_ring();
    real half;
    half = half_cfg_ps / 1000.0;
    apply_ring(0);
    #(half + cfg_offset_ps / 1000.0);
    for (int cycle = 0; cycle < ring_cycles || !core_cycles_done; cycle++) begin
      cfg_clk = 1'b1;
      #0.001;
      if (cycle < ring_cycles)
        apply_ring(cycle);
      #(half - 0.001);
      cfg_clk = 1'b0;
      if (cycle < ring_cycles)
        check_ring(cycle);
      if (cycle == ring_cycles - 1)
        ring_cycles_done = 1'b1;
      #(half);
    end
  endtask

  task automatic apply_core(input int cycle);
    bit pad;
    {rst_n, pad, adc_start, adc_steer, adc_i, adc_q, nbrw_in, nbre_in} = core_words[cycle];

    for (int lane = 0; lane < 2; lane++)
      if (adc_start[lane] === 1'b1) begin
        strobe_cycle[lane][strobe_total[lane] % STROBE_HISTORY] = cycle;
        strobe_steer[lane][strobe_total[lane] % STROBE_HISTORY] = adc_steer[10 * lane +: 10];
        strobe_total[lane]++;
      end

    if (rst_n !== 1'b1)
      core_reset_applied();
  endtask

  task automatic apply_ring(input int cycle);
    bit [1:0] pad;
    longint edge_ps;
    {cfg_rst_n, pad, ring_in} = ring_words[cycle];
    ring_cycle_now = cycle;

    edge_ps = longint'(half_cfg_ps) * (2 * cycle + 1) + longint'(cfg_offset_ps);
    if (!coincidence_noted && (edge_ps - longint'(half_clk_ps)) % (2 * half_clk_ps) == 0) begin
      $display("note: cfg_clk edge %0d coincides with a clk edge", cycle);
      coincidence_noted = 1'b1;
    end

    track_ring_input(cycle);
  endtask

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  function automatic string port_name(input int port);
    case (port)
      0:       return "pt lane 0";
      1:       return "pt lane 1";
      2:       return "nbrw_out";
      default: return "nbre_out";
    endcase
  endfunction

  task automatic check_core(input int cycle);
    bit [64:0] expected;
    bit [64:0] observed;

    // reset acted
    if (cycle >= RESET_DELAY && core_words[cycle - RESET_DELAY][167] !== 1'b1) begin
      core_defined = 1'b1;
      if (pt_valid !== 2'b00 || pt_data !== 128'd0 || nbrw_out !== 48'd0 || nbre_out !== 48'd0)
        report_error($sformatf("core cycle %0d in reset: pt_valid %b pt_data %h nbrw_out %h nbre_out %h",
                               cycle, pt_valid, pt_data, nbrw_out, nbre_out));
    end
    if (cycle >= check_core_from)
      core_defined = 1'b1;

    // exact compare
    if (cycle >= check_core_from) begin
      expect_valid = 4'b0000;
      while (next_event < event_count && core_expect[next_event][103:72] == cycle) begin
        expect_valid[core_expect[next_event][65:64]] = 1'b1;
        expect_value[core_expect[next_event][65:64]] = core_expect[next_event][63:0];
        next_event++;
      end

      for (int lane = 0; lane < 2; lane++) begin
        expected = expect_valid[lane] ? {1'b1, expect_value[lane]} : 65'd0;
        observed = {pt_valid[lane], pt_data[64 * lane +: 64]};
        if (observed !== expected)
          report_error($sformatf("MISMATCH core cycle %0d %s: expected valid %0d data %h, got valid %b data %h",
                                 cycle, port_name(lane), expected[64], expected[63:0], observed[64], observed[63:0]));
        else if (expect_valid[lane])
          events_seen++;
      end

      expected = expect_valid[2] ? {17'd0, expect_value[2][47:0]} : 65'd0;
      if (nbrw_out !== expected[47:0])
        report_error($sformatf("MISMATCH core cycle %0d nbrw_out: expected %h, got %h",
                               cycle, expected[47:0], nbrw_out));
      else if (expect_valid[2])
        events_seen++;

      expected = expect_valid[3] ? {17'd0, expect_value[3][47:0]} : 65'd0;
      if (nbre_out !== expected[47:0])
        report_error($sformatf("MISMATCH core cycle %0d nbre_out: expected %h, got %h",
                               cycle, expected[47:0], nbre_out));
      else if (expect_valid[3])
        events_seen++;
    end

    // record rules
    if (core_defined)
      for (int lane = 0; lane < 2; lane++) begin
        if (pt_valid[lane] === 1'b1)
          check_record(cycle, lane, pt_data[64 * lane +: 64]);
        else if (pt_valid[lane] !== 1'b0)
          report_error($sformatf("core cycle %0d: pt_valid[%0d] is unknown", cycle, lane));
        else if (pt_data[64 * lane +: 64] !== 64'd0)
          report_error($sformatf("core cycle %0d: pt_data of lane %0d is %h while pt_valid is low",
                                 cycle, lane, pt_data[64 * lane +: 64]));
        if (beam_open[lane] && cycle > beam_last[lane] + 8)
          close_beam(lane);
      end
  endtask

  // Records of one beam share the sequence count and leave in consecutive cycles,
  // at most eight of them, sorted by magnitude and then by bin.
  task automatic check_record(input int cycle, input int lane, input bit [63:0] record);
    bit [9:0]  steer;
    bit [9:0]  bin;
    bit [31:0] magnitude;
    bit [4:0]  sequence_count;
    steer          = record[63:54];
    bin            = record[52:43];
    magnitude      = record[36:5];
    sequence_count = record[4:0];

    if ($isunknown(record))
      report_error($sformatf("core cycle %0d: record of lane %0d has unknown bits: %h", cycle, lane, record));
    if (record[53] !== lane[0])
      report_error($sformatf("core cycle %0d: record on lane %0d carries lane %b", cycle, lane, record[53]));

    if (beam_open[lane] && sequence_count == beam_sequence[lane] && cycle - beam_first[lane] < BEAM_LENGTH) begin
      beam_records[lane]++;
      if (beam_records[lane] > 8)
        report_error($sformatf("core cycle %0d: beam %0d of lane %0d has more than eight records",
                               cycle, sequence_count, lane));
      if (cycle != beam_last[lane] + 1)
        report_error($sformatf("core cycle %0d: records of beam %0d of lane %0d are not in consecutive cycles",
                               cycle, sequence_count, lane));
      if (steer != beam_steer[lane])
        report_error($sformatf("core cycle %0d: steering code changes within beam %0d of lane %0d",
                               cycle, sequence_count, lane));
      if (magnitude > beam_magnitude[lane] || (magnitude == beam_magnitude[lane] && bin <= beam_bin[lane]))
        report_error($sformatf("core cycle %0d: records of beam %0d of lane %0d are not in list order",
                               cycle, sequence_count, lane));
    end
    else begin
      if (beam_open[lane])
        close_beam(lane);
      beam_open[lane]     = 1'b1;
      beam_first[lane]    = cycle;
      beam_records[lane]  = 1;
      beam_sequence[lane] = sequence_count;
      beam_steer[lane]    = steer;
    end
    beam_last[lane]      = cycle;
    beam_magnitude[lane] = magnitude;
    beam_bin[lane]       = bin;
  endtask

  // The beam's strobe is the driven strobe of its steering code nearest to the
  // cycle that the reference latency gives. A reset that reaches the slots can
  // cut a beam short, so such a beam is left out of the figures.
  task automatic close_beam(input int lane);
    int reference;
    int strobe;
    int distance;
    int best_distance;
    int latency;
    int entries;
    bit cut;

    beam_open[lane] = 1'b0;
    reference       = beam_last[lane] - (BEAM_LENGTH - 1) - latency_reference;
    best_distance   = BEAM_LENGTH / 2;
    strobe          = -1;
    entries         = strobe_total[lane] < STROBE_HISTORY ? strobe_total[lane] : STROBE_HISTORY;
    for (int i = 0; i < entries; i++)
      if (strobe_steer[lane][i] == beam_steer[lane]) begin
        distance = strobe_cycle[lane][i] - reference;
        if (distance < 0)
          distance = -distance;
        if (distance < best_distance) begin
          best_distance = distance;
          strobe        = strobe_cycle[lane][i];
        end
      end
    if (strobe < 0) begin
      report_error($sformatf("beam %0d of lane %0d (cycle %0d) has no strobe of steering code %0d near cycle %0d",
                             beam_sequence[lane], lane, beam_last[lane], beam_steer[lane], reference));
      last_beam_valid[lane] = 1'b0;
      return;
    end

    cut = 1'b0;
    for (int cycle = strobe + SLOT_FIRST - RESET_DELAY; cycle <= strobe + SLOT_LAST; cycle++)
      if (cycle >= 0 && cycle < core_cycles && core_words[cycle][167] !== 1'b1)
        cut = 1'b1;
    if (cut) begin
      last_beam_valid[lane] = 1'b0;
      return;
    end

    latency = beam_last[lane] - strobe - (BEAM_LENGTH - 1);
    if (latency_beams == 0)
      latency_value = latency;
    else if (latency != latency_value)
      report_error($sformatf("beam %0d of lane %0d (strobe in core cycle %0d) has latency %0d, earlier beams %0d",
                             beam_sequence[lane], lane, strobe, latency, latency_value));
    latency_beams++;

    if (last_beam_valid[lane] && beam_sequence[lane] == last_beam_sequence[lane] + 5'd1) begin
      distance = beam_last[lane] - last_beam_end[lane];
      if (spacing_count == 0 || distance < spacing_min)
        spacing_min = distance;
      if (spacing_count == 0 || distance > spacing_max)
        spacing_max = distance;
      spacing_count++;
    end
    last_beam_valid[lane]    = 1'b1;
    last_beam_end[lane]      = beam_last[lane];
    last_beam_sequence[lane] = beam_sequence[lane];
  endtask

  // ==========================================================================
  // Ring output
  // ==========================================================================

  task automatic check_ring(input int cycle);
    if (cycle >= RESET_DELAY && ring_words[cycle - RESET_DELAY][11] !== 1'b1) begin
      ring_defined = 1'b1;
      if (ring_out !== 9'd0)
        report_error($sformatf("ring cycle %0d: ring_out is %h in reset", cycle, ring_out));
    end
    if (cycle >= check_ring_from)
      ring_defined = 1'b1;

    if (cycle >= check_ring_from && ring_out !== ring_expect[cycle][8:0])
      report_error($sformatf("MISMATCH ring cycle %0d ring_out: expected %h, got %h",
                             cycle, ring_expect[cycle][8:0], ring_out));

    // fetch answer, two cycles behind the request bytes
    if (fetch_pending && cycle >= fetch_start + 2 && cycle <= fetch_start + 13) begin
      fetch_response[cycle - fetch_start - 2] = ring_out[7:0];
      if (ring_out[8] !== 1'b1 || $isunknown(ring_out))
        fetch_broken = 1'b1;
      if (cycle == fetch_start + 13)
        finish_fetch();
    end
  endtask

  // ==========================================================================
  // Ring traffic
  // ==========================================================================

  // Packets are followed as driven on ring_in. A packet counts as clean when
  // both domains had been reset and the ring took bytes for its whole length.
  task automatic track_ring_input(input int cycle);
    bit clean;
    if (cfg_rst_n !== 1'b1) begin
      ring_reset_last = cycle;
      request_valid   = 1'b0;
    end

    if (ring_in[8] === 1'b1) begin
      if (!ring_prev_valid) begin
        packet_position = 0;
        packet_start    = cycle;
      end
      if (packet_position < 12) begin
        packet_bytes[packet_position] = ring_in[7:0];
        clean = ring_defined && core_defined && ring_reset_last < packet_start - 2;
        if (packet_position == 1 && executed_here() && packet_bytes[1][7:6] == 2'd2)
          start_fetch(clean);
        if (packet_position == 11)
          end_packet(cycle, clean);
        packet_position++;
      end
      ring_prev_valid = 1'b1;
    end
    else begin
      ring_prev_valid = 1'b0;
      packet_position = 12;
    end
  endtask

  function automatic bit executed_here();
    return packet_bytes[0][7] == 1'b0 && packet_bytes[0][6:0] == 7'd0;
  endfunction

  task automatic start_fetch(input bit clean);
    fetch_since    = 1'b1;
    fetch_pending  = 1'b1;
    fetch_complete = 1'b0;
    fetch_broken   = 1'b0;
    fetch_clean    = clean;
    fetch_start    = packet_start;
  endtask

  task automatic end_packet(input int cycle, input bit clean);
    bit [1:0]  operation;
    bit [15:0] address;
    bit [63:0] data;
    operation = packet_bytes[1][7:6];
    address   = {packet_bytes[2], packet_bytes[3]};
    data      = {packet_bytes[11], packet_bytes[10], packet_bytes[9], packet_bytes[8],
                 packet_bytes[7], packet_bytes[6], packet_bytes[5], packet_bytes[4]};
    if (!executed_here())
      return;

    if (operation == 2'd2) begin
      fetch_complete = fetch_pending && fetch_start == packet_start;
      return;
    end
    if (operation == 2'd3)
      return;

    // write or read
    prior_write       = request_valid && !fetch_since && request_operation == 2'd0;
    prior_clean       = request_clean;
    prior_resets      = request_resets;
    prior_address     = request_address;
    prior_data        = request_data;
    fetch_since       = 1'b0;
    request_valid     = 1'b1;
    request_clean     = clean;
    request_settled   = 1'b0;
    request_doubtful  = 1'b0;
    request_end       = cycle;
    request_resets    = core_reset_cycles;
    request_operation = operation;
    request_address   = address;
    request_data      = data;

    if (operation == 2'd0) begin
      write_valid   = 1'b1;
      write_end     = cycle;
      write_address = address;
      forget_word(address);
      if (address == 16'h0001)
        for (int lane = 0; lane < 2; lane++)
          if (data[lane])
            forget_floor(lane);
    end
  endtask

  // A fetch sent FETCH_WAIT or more cycles after a request must show ready.
  // Its answer belongs to that request when no fetch since the request has
  // shown an overrun, so the bench can then follow the words written.
  task automatic finish_fetch();
    bit [7:0]  status;
    bit [63:0] data;
    bit        settled;
    fetch_pending = 1'b0;
    status = fetch_response[1];
    data   = {fetch_response[11], fetch_response[10], fetch_response[9], fetch_response[8],
              fetch_response[7], fetch_response[6], fetch_response[5], fetch_response[4]};
    if (!request_valid)
      return;

    // Any fetch may clear an overrun, so one that cannot be judged makes the
    // request's outcome doubtful.
    if (!fetch_complete || !fetch_clean || ring_reset_last >= fetch_start - 2 || !request_clean) begin
      request_doubtful = 1'b1;
      return;
    end
    if (fetch_broken) begin
      request_doubtful = 1'b1;
      report_error($sformatf("ring cycle %0d: the answer to the fetch sent in ring cycle %0d is not a whole packet",
                             fetch_start + 13, fetch_start));
      return;
    end
    if (status[3] !== 1'b0)
      request_doubtful = 1'b1;

    settled = fetch_start - request_end >= FETCH_WAIT;
    if (settled)
      answers_checked++;
    if (settled && status[5] !== 1'b1)
      report_error($sformatf("ring: no ready for the request ending in cycle %0d, fetch in cycle %0d gave status %h",
                             request_end, fetch_start, status));
    if (!settled || request_settled || request_doubtful)
      return;
    if (status !== 8'b1010_0000 && status !== 8'b1010_0100)
      return;
    request_settled = 1'b1;
    if (core_reset_cycles != request_resets) begin
      if (request_operation == 2'd0)
        forget_word(request_address);
      return;
    end

    // A ratio or decay write cannot be refused out of reset, so a read that
    // follows it with no fetch between must return it.
    if (request_operation == 2'd1 && prior_write && prior_clean && prior_resets == core_reset_cycles &&
        prior_address == request_address && request_address[15:12] == 4'd0 && request_address[3:1] == 3'd0 &&
        (request_address[11:4] == 8'h01 || request_address[11:4] == 8'h02))
      remember_word(prior_address, prior_data);

    if (request_operation == 2'd0)
      remember_word(request_address, request_data);
    else
      check_read(request_address, data);
  endtask

  // ==========================================================================
  // Words written through the ring
  // ==========================================================================

  // Bits that read back as written: registers by their fields, tables whole
  // (window table 32 bits). Other addresses are not followed.
  function automatic bit [63:0] readable_bits(input bit [15:0] address);
    if (address[15:12] == 4'd0)
      case (address[11:0])
        12'h001:          return 64'h3;
        12'h010, 12'h020: return 64'hFFFF;
        12'h011, 12'h021: return 64'hF;
        default:          return 64'd0;
      endcase
    if (address[11:8] != 4'd0)
      return 64'd0;
    if (address[15:12] >= 4'd1 && address[15:12] <= 4'd4)
      return '1;
    if (address[15:12] == 4'd5)
      return 64'hFFFF_FFFF;
    return 64'd0;
  endfunction

  task automatic forget_word(input bit [15:0] address);
    written.delete(address);
    if (address[15:12] != 4'd0)
      written.delete({address[15:12], 4'd0, address[7:0]});
  endtask

  task automatic forget_floor(input int lane);
    for (int word = 0; word < 256; word++)
      written.delete({4'd3 + 4'(lane), 4'd0, 8'(word)});
  endtask

  task automatic remember_word(input bit [15:0] address, input bit [63:0] data);
    bit [63:0] mask;
    mask = readable_bits(address);
    if (mask != 64'd0)
      written[address] = data & mask;
  endtask

  task automatic check_read(input bit [15:0] address, input bit [63:0] data);
    if (address == 16'h0000 || written.exists(address))
      reads_checked++;
    if (address == 16'h0000 && data !== ID_VALUE)
      report_error($sformatf("ring: ID read as %h, expected %h", data, ID_VALUE));
    if (written.exists(address) && data !== written[address])
      report_error($sformatf("ring: address %h read as %h, expected %h (request ending in ring cycle %0d)",
                             address, data, written[address], request_end));
  endtask

  // A core reset puts the registers back to zero. A write sent shortly before
  // may land on either side of it, even when a ring reset dropped the request
  // on the ring side, so its word is no longer known.
  task automatic core_reset_applied();
    core_reset_cycles++;
    written[16'h0001] = 64'd0;
    written[16'h0010] = 64'd0;
    written[16'h0011] = 64'd0;
    written[16'h0020] = 64'd0;
    written[16'h0021] = 64'd0;
    if (write_valid && ring_cycle_now <= write_end + WRITE_LANDS)
      forget_word(write_address);
    last_beam_valid[0] = 1'b0;
    last_beam_valid[1] = 1'b0;
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    for (int lane = 0; lane < 2; lane++)
      if (beam_open[lane])
        close_beam(lane);

    if (events_seen != event_count)
      report_error($sformatf("%0d of %0d expected events were seen", events_seen, event_count));

    if (latency_beams > 0)
      $display("FIGURE latency_cycles %0d", latency_value);
    if (expected_latency != 0 && latency_beams == 0)
      report_error("no beam gave a latency");
    if (expected_latency != 0 && latency_beams > 0 && latency_value != expected_latency)
      report_error($sformatf("latency %0d, the case expects %0d", latency_value, expected_latency));

    if (expected_beam_cycles != 0 || test_name == "workload") begin
      if (spacing_count > 0)
        $display("FIGURE beam_cycles %0d", spacing_max);
      if (expected_beam_cycles != 0 && spacing_count == 0)
        report_error("no two consecutive beams of a lane gave a beam period");
      if (expected_beam_cycles != 0 && spacing_count > 0 &&
          (spacing_min != expected_beam_cycles || spacing_max != expected_beam_cycles))
        report_error($sformatf("beam period %0d to %0d cycles, the case expects %0d",
                               spacing_min, spacing_max, expected_beam_cycles));
    end

    $display("zlbp_tb: %0d beams measured, %0d of %0d events seen, %0d answers and %0d reads checked, %0d errors",
             latency_beams, events_seen, event_count, answers_checked, reads_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  // One process per clock. Verilator's split output breaks on fork and join,
  // so the processes meet through flags.
  bit core_finished = 1'b0;
  bit ring_finished = 1'b0;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      beam_open[lane]       = 1'b0;
      last_beam_valid[lane] = 1'b0;
      strobe_total[lane]    = 0;
    end
    expect_valid = 4'b0000;
    load_case();
  end

  initial begin
    wait (case_loaded);
    run_core();
    core_finished = 1'b1;
  end

  initial begin
    wait (case_loaded);
    run_ring();
    ring_finished = 1'b1;
  end

  initial begin
    wait (core_finished && ring_finished);
    finish_run();
  end

  // Ends a run that outlasts its case by a tenth and a microsecond.
  initial begin
    real length_ns;
    wait (case_loaded);
    length_ns = 2.0 * half_clk_ps * (core_cycles + 1) / 1000.0;
    if (2.0 * half_cfg_ps * (ring_cycles + 1) / 1000.0 + cfg_offset_ps / 1000.0 > length_ns)
      length_ns = 2.0 * half_cfg_ps * (ring_cycles + 1) / 1000.0 + cfg_offset_ps / 1000.0;
    #(1.1 * length_ns + 1000.0);
    $display("BENCH FAIL: watchdog, the run passed %0.0f ns", 1.1 * length_ns + 1000.0);
    $finish;
  end

endmodule
