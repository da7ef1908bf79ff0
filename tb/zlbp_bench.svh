// ============================================================================
// zlbp_bench.svh : case player and checks of the top-level testbenches
// ============================================================================

// Included inside the testbench module, after its own LANES, MAX_CORE_CYCLES,
// DEFAULT_CASES, RANDOM_STARTS, WORKLOAD_PERIOD and SCAN_OUT_LOW. A failed
// run ends in $fatal, so that both simulators exit with an error code. The
// testbench supplies the tasks announce_case, finish_run,
// core_reset_seen, ring_input_seen and ring_output_seen.

  // ==========================================================================
  // Fixed numbers
  // ==========================================================================

  localparam int MAX_RING_CYCLES = MAX_CORE_CYCLES;
  localparam int MAX_EVENTS      = MAX_CORE_CYCLES / 4;
  localparam int MAX_DELAYS      = 4096;
  localparam int MAX_ERRORS      = 20;
  localparam int STROBE_HISTORY  = 256;
  localparam int PORTS           = LANES + 2;
  localparam int PORT_WEST       = LANES;
  localparam int PORT_EAST       = LANES + 1;
  localparam int SCAN_WIDTH      = 18 * LANES;

  localparam int RESET_DELAY     = 3;       // pin low in cycle c, outputs reset in cycle c + 3
  localparam int SLOT_FIRST      = 4261;    // record slots after the strobe
  localparam int SLOT_LAST       = 4268;
  localparam int BEAM_LENGTH     = 1024;
  localparam int SPEC_LATENCY    = 3245;

  // core word: {rst_n, pad, adc_start, adc_steer, adc_i, adc_q, nbrw_in, nbre_in},
  // padded to whole hex digits
  localparam int CORE_BITS       = 4 * ((97 + 35 * LANES + 3) / 4);
  localparam int CORE_RESET_BIT  = CORE_BITS - 1;
  localparam int CORE_PAD_BIT    = CORE_BITS - 2;
  localparam int CORE_PAD_BITS   = CORE_BITS - 97 - 35 * LANES;

  localparam logic [CORE_BITS-1:0] CORE_SENTINEL = {2'b01, {(CORE_BITS - 2){1'b0}}};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk       = 1'b0;
  logic                  cfg_clk   = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  cfg_rst_n = 1'b0;
  logic [12*LANES-1:0]   adc_i     = '0;
  logic [12*LANES-1:0]   adc_q     = '0;
  logic [LANES-1:0]      adc_start = '0;
  logic [10*LANES-1:0]   adc_steer = '0;
  logic [47:0]           nbrw_in   = '0;
  logic [47:0]           nbre_in   = '0;
  logic [8:0]            ring_in   = '0;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in   = '0;

  wire  [LANES-1:0]      pt_valid;
  wire  [64*LANES-1:0]   pt_data;
  wire  [47:0]           nbrw_out;
  wire  [47:0]           nbre_out;
  wire  [8:0]            ring_out;
  wire  [SCAN_WIDTH-1:0] scan_out;

  // ==========================================================================
  // Case data
  // ==========================================================================

  // One spare entry past each run's length catches a file longer than meta.hex says.
  logic [31:0]          meta        [0:15];
  logic [CORE_BITS-1:0] core_words  [0:MAX_CORE_CYCLES];
  logic [11:0]          ring_words  [0:MAX_RING_CYCLES];
  logic [11:0]          ring_expect [0:MAX_RING_CYCLES];
  logic [107:0]         core_expect [0:MAX_EVENTS];
  logic [31:0]          delay_words [0:MAX_DELAYS];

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
  int delay_count;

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
  bit core_defined        = 1'b0;
  bit ring_defined        = 1'b0;

  bit [PORTS-1:0] expect_valid;
  bit [63:0]      expect_value [0:PORTS-1];

  // beams seen at the record ports
  bit        beam_open          [0:LANES-1];
  int        beam_first         [0:LANES-1];
  int        beam_last          [0:LANES-1];
  int        beam_records       [0:LANES-1];
  bit [4:0]  beam_sequence      [0:LANES-1];
  bit [9:0]  beam_steer         [0:LANES-1];
  bit [31:0] beam_magnitude     [0:LANES-1];
  bit [9:0]  beam_bin           [0:LANES-1];
  bit        last_beam_valid    [0:LANES-1];
  int        last_beam_end      [0:LANES-1];
  int        last_beam_delay    [0:LANES-1];
  bit [4:0]  last_beam_sequence [0:LANES-1];

  // strobes driven, per lane
  int        strobe_cycle       [0:LANES-1][0:STROBE_HISTORY-1];
  bit [9:0]  strobe_steer       [0:LANES-1][0:STROBE_HISTORY-1];
  int        strobe_total       [0:LANES-1];

  // figures
  int latency_beams = 0;
  int latency_value = 0;
  int spacing_count = 0;
  int spacing_min   = 0;
  int spacing_max   = 0;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  // Errors are displayed rather than raised, because Verilator stops at the
  // first $error. $finish lets the calling process run on to its next delay,
  // so later reports in the same step are dropped.
  task automatic report_error(input string text);
    if (errors >= MAX_ERRORS)
      return;
    $display("ERROR at %0t: %s", $realtime, text);
    errors++;
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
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
      case_folder = DEFAULT_CASES;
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
    if (!RANDOM_STARTS && meta[7] !== 32'd0)
      case_error("the pair's cases start from reset, and this one asks for a random start");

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

    // core inputs, with sentinels in a pad bit
    load_file_check({folder, "core.hex"});
    core_words[core_cycles - 1] = CORE_SENTINEL;
    core_words[core_cycles]     = CORE_SENTINEL;
    $readmemh({folder, "core.hex"}, core_words);
    if (core_words[core_cycles - 1][CORE_PAD_BIT] !== 1'b0)
      case_error($sformatf("core.hex is shorter than %0d lines", core_cycles));
    if (core_words[core_cycles][CORE_PAD_BIT] !== 1'b1)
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
      if (int'(current[71:64]) >= PORTS)
        case_error($sformatf("event %0d names port %0d", i, current[71:64]));
      if (current[103:72] < check_core_from || current[103:72] >= core_cycles)
        case_error($sformatf("event %0d in cycle %0d lies outside the checked cycles %0d to %0d",
                             i, current[103:72], check_core_from, core_cycles - 1));
      if (i > 0 && current[103:64] <= previous[103:64])
        case_error($sformatf("event %0d is out of order or repeats a port", i));
      previous = current;
    end

    // sample delay of each accepted strobe: [31:29] lane, [28:24] delay d,
    // [23:0] strobe cycle; all ones ends the list
    load_file_check({folder, "delays.hex"});
    for (int i = 0; i <= MAX_DELAYS; i++)
      delay_words[i] = '1;
    $readmemh({folder, "delays.hex"}, delay_words);
    if (delay_words[MAX_DELAYS] !== '1)
      case_error($sformatf("delays.hex holds more than %0d strobes", MAX_DELAYS));
    delay_count = 0;
    while (delay_words[delay_count] !== '1) begin
      if ($isunknown(delay_words[delay_count]) || int'(delay_words[delay_count][31:29]) >= LANES ||
          int'(delay_words[delay_count][23:0]) >= core_cycles)
        case_error($sformatf("delays.hex line %0d is not a strobe of this case", delay_count));
      delay_count++;
    end

    $timeformat(-9, 3, " ns", 0);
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
    bit [CORE_PAD_BITS-1:0] pad;
    {rst_n, pad, adc_start, adc_steer, adc_i, adc_q, nbrw_in, nbre_in} = core_words[cycle];

    for (int lane = 0; lane < LANES; lane++)
      if (adc_start[lane] === 1'b1) begin
        strobe_cycle[lane][strobe_total[lane] % STROBE_HISTORY] = cycle;
        strobe_steer[lane][strobe_total[lane] % STROBE_HISTORY] = adc_steer[10 * lane +: 10];
        strobe_total[lane]++;
      end

    if (rst_n !== 1'b1) begin
      core_reset_seen();
      for (int lane = 0; lane < LANES; lane++)
        last_beam_valid[lane] = 1'b0;
    end
  endtask

  task automatic apply_ring(input int cycle);
    bit [1:0] pad;
    longint edge_ps;
    {cfg_rst_n, pad, ring_in} = ring_words[cycle];

    edge_ps = longint'(half_cfg_ps) * (2 * cycle + 1) + longint'(cfg_offset_ps);
    if (!coincidence_noted && (edge_ps - longint'(half_clk_ps)) % (2 * half_clk_ps) == 0) begin
      $display("note: cfg_clk edge %0d coincides with a clk edge", cycle);
      coincidence_noted = 1'b1;
    end

    ring_input_seen(cycle);
  endtask

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  function automatic string port_name(input int port);
    case (port)
      PORT_WEST: return "nbrw_out";
      PORT_EAST: return "nbre_out";
      default:   return $sformatf("pt lane %0d", port);
    endcase
  endfunction

  task automatic check_core(input int cycle);
    bit [64:0] expected;
    bit [64:0] observed;
    int        port;

    // reset acted
    if (cycle >= RESET_DELAY && core_words[cycle - RESET_DELAY][CORE_RESET_BIT] !== 1'b1) begin
      core_defined = 1'b1;
      if (pt_valid !== '0 || pt_data !== '0 || nbrw_out !== 48'd0 || nbre_out !== 48'd0)
        report_error($sformatf("core cycle %0d in reset: pt_valid %b pt_data %h nbrw_out %h nbre_out %h",
                               cycle, pt_valid, pt_data, nbrw_out, nbre_out));
    end
    if (cycle >= check_core_from)
      core_defined = 1'b1;

    // exact compare
    if (cycle >= check_core_from) begin
      expect_valid = '0;
      while (next_event < event_count && core_expect[next_event][103:72] == cycle) begin
        port               = int'(core_expect[next_event][71:64]);
        expect_valid[port] = 1'b1;
        expect_value[port] = core_expect[next_event][63:0];
        next_event++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        expected = expect_valid[lane] ? {1'b1, expect_value[lane]} : 65'd0;
        observed = {pt_valid[lane], pt_data[64 * lane +: 64]};
        if (observed !== expected)
          report_error($sformatf("MISMATCH core cycle %0d %s: expected valid %0d data %h, got valid %b data %h",
                                 cycle, port_name(lane), expected[64], expected[63:0], observed[64], observed[63:0]));
        else if (expect_valid[lane])
          events_seen++;
      end

      expected = expect_valid[PORT_WEST] ? {17'd0, expect_value[PORT_WEST][47:0]} : 65'd0;
      if (nbrw_out !== expected[47:0])
        report_error($sformatf("MISMATCH core cycle %0d nbrw_out: expected %h, got %h",
                               cycle, expected[47:0], nbrw_out));
      else if (expect_valid[PORT_WEST])
        events_seen++;

      expected = expect_valid[PORT_EAST] ? {17'd0, expect_value[PORT_EAST][47:0]} : 65'd0;
      if (nbre_out !== expected[47:0])
        report_error($sformatf("MISMATCH core cycle %0d nbre_out: expected %h, got %h",
                               cycle, expected[47:0], nbre_out));
      else if (expect_valid[PORT_EAST])
        events_seen++;

      if (SCAN_OUT_LOW && scan_out !== '0)
        report_error($sformatf("MISMATCH core cycle %0d scan_out: expected 0, got %h", cycle, scan_out));
    end

    // record rules
    if (core_defined)
      for (int lane = 0; lane < LANES; lane++) begin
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

  // Records of one beam share the sequence count and leave in consecutive
  // cycles, at most eight of them, sorted by magnitude and then by bin. Each
  // macro numbers its own lanes, so bit 53 is the lane within the macro.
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
  // cut a beam short, so such a beam is left out of the figures. The latency
  // counts from the frame's last sample at the pins, strobe + d + 1,023, with
  // d the beam's sample delay, and the beam period from one beam's last
  // record to the next less the change of d.
  task automatic close_beam(input int lane);
    int reference;
    int strobe;
    int delay;
    int distance;
    int best_distance;
    int latency;
    int entries;
    int cut_last;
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

    delay = -1;
    for (int i = 0; i < delay_count; i++)
      if (int'(delay_words[i][31:29]) == lane && int'(delay_words[i][23:0]) == strobe)
        delay = int'(delay_words[i][28:24]);
    if (delay < 0) begin
      report_error($sformatf("beam %0d of lane %0d (strobe in core cycle %0d) has no sample delay in delays.hex",
                             beam_sequence[lane], lane, strobe));
      last_beam_valid[lane] = 1'b0;
      return;
    end

    cut      = 1'b0;
    cut_last = strobe + delay + (BEAM_LENGTH - 1) + latency_reference;
    if (cut_last < strobe + SLOT_LAST)
      cut_last = strobe + SLOT_LAST;
    for (int cycle = strobe + SLOT_FIRST - RESET_DELAY; cycle <= cut_last; cycle++)
      if (cycle >= 0 && cycle < core_cycles && core_words[cycle][CORE_RESET_BIT] !== 1'b1)
        cut = 1'b1;
    if (cut) begin
      last_beam_valid[lane] = 1'b0;
      return;
    end

    latency = beam_last[lane] - strobe - delay - (BEAM_LENGTH - 1);
    if (latency_beams == 0)
      latency_value = latency;
    else if (latency != latency_value)
      report_error($sformatf("beam %0d of lane %0d (strobe in core cycle %0d, delay %0d) has latency %0d, earlier beams %0d",
                             beam_sequence[lane], lane, strobe, delay, latency, latency_value));
    latency_beams++;

    if (last_beam_valid[lane] && beam_sequence[lane] == last_beam_sequence[lane] + 5'd1) begin
      distance = (beam_last[lane] - delay) - (last_beam_end[lane] - last_beam_delay[lane]);
      if (spacing_count == 0 || distance < spacing_min)
        spacing_min = distance;
      if (spacing_count == 0 || distance > spacing_max)
        spacing_max = distance;
      spacing_count++;
    end
    last_beam_valid[lane]    = 1'b1;
    last_beam_end[lane]      = beam_last[lane];
    last_beam_delay[lane]    = delay;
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

    ring_output_seen(cycle);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic judge_run();
    for (int lane = 0; lane < LANES; lane++)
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

    if (expected_beam_cycles != 0 || (WORKLOAD_PERIOD && test_name == "workload")) begin
      if (spacing_count > 0)
        $display("FIGURE beam_cycles %0d", spacing_max);
      if (expected_beam_cycles != 0 && spacing_count == 0)
        report_error("no two consecutive beams of a lane gave a beam period");
      if (expected_beam_cycles != 0 && spacing_count > 0 &&
          (spacing_min != expected_beam_cycles || spacing_max != expected_beam_cycles))
        report_error($sformatf("beam period %0d to %0d cycles, the case expects %0d",
                               spacing_min, spacing_max, expected_beam_cycles));
    end
  endtask

  // Last line of every run
  task automatic end_with_verdict();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "errors");
    end
    $display("BENCH PASS");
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
    for (int lane = 0; lane < LANES; lane++) begin
      beam_open[lane]       = 1'b0;
      last_beam_valid[lane] = 1'b0;
      strobe_total[lane]    = 0;
    end
    expect_valid = '0;
    load_case();
    announce_case();
    case_loaded = 1'b1;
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
    $fatal(1, "watchdog");
  end
