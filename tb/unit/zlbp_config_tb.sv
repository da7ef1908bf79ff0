// ============================================================================
// zlbp_config_tb.sv : ring, handshake and register unit testbench
// ============================================================================

`timescale 1ns/1ps

module zlbp_config_tb;

  parameter LANES = 2;

  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ  = 2'd1;
  localparam [1:0] OP_FETCH = 2'd2;
  localparam [1:0] OP_NOP   = 2'd3;

  localparam [15:0] A_ID      = 16'h0000;
  localparam [15:0] A_CONTROL = 16'h0001;
  localparam [15:0] A_STATUS  = 16'h0002;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  integer clk_half_ps;
  integer cfg_half_ps;
  integer cfg_offset_ps;
  integer fetch_gap;
  reg     clk;
  reg     cfg_clk;

  initial begin
    if (!$value$plusargs("clk_half_ps=%d", clk_half_ps)) clk_half_ps = 347;
    if (!$value$plusargs("cfg_half_ps=%d", cfg_half_ps)) cfg_half_ps = 5000;
    if (!$value$plusargs("cfg_offset_ps=%d", cfg_offset_ps)) cfg_offset_ps = 123;
    if (!$value$plusargs("fetch_gap=%d", fetch_gap)) fetch_gap = 8;
  end

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(clk_half_ps * 1ps) clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1;
    #(cfg_offset_ps * 1ps);
    forever begin
      #(cfg_half_ps * 1ps) cfg_clk = ~cfg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  reg                  rst_n;
  reg                  cfg_rst_n;
  reg  [8:0]           ring_in;
  wire [8:0]           ring_out;
  reg  [LANES-1:0]     beam_start;
  reg  [LANES-1:0]     strobe_ignored;
  reg  [2*LANES-1:0]   sources_missing;

  wire                 rst;
  wire                 cfg_rst;
  wire                 take;
  wire                 take_write;
  wire [15:0]          take_address;
  wire [63:0]          take_data;
  wire                 fetch;
  wire                 request;
  wire                 request_write;
  wire [15:0]          request_address;
  wire [63:0]          request_data;
  wire                 acknowledge;
  wire                 acknowledge_error;
  wire [63:0]          acknowledge_data;
  wire                 ready;
  wire                 error;
  wire                 overrun;
  wire                 busy;
  wire [63:0]          answer_data;
  wire                 access;
  wire                 refused;
  wire                 table_access;
  wire [63:0]          register_data;
  wire [63:0]          table_data;
  wire                 table_capture;
  wire                 table_active;
  wire [LANES-1:0]     lane_idle;
  wire [LANES-1:0]     lane_clearing;
  wire [LANES-1:0]     run;
  wire [LANES-1:0]     start;
  wire [16*LANES-1:0]  ratio;
  wire [4*LANES-1:0]   decay;
  wire [LANES-1:0]     cal_enable;
  wire [LANES-1:0]     floor_enable;
  wire                 window_enable;
  wire                 table_write;
  wire [7:0]           table_address;
  wire [63:0]          table_wdata;
  wire [64*LANES-1:0]  cal_rdata;
  wire [64*LANES-1:0]  floor_rdata;
  wire [31:0]          window_rdata;
  wire [LANES-1:0]     lane_table_active;
  wire [LANES-1:0]     lane_clear_window;
  wire [LANES-1:0]     lane_clear_start;
  wire [LANES-1:0]     lane_active;

  zlbp_reset_sync u_reset_core (.clk(clk), .reset_n(rst_n), .rst(rst));
  zlbp_reset_sync u_reset_ring (.clk(cfg_clk), .reset_n(cfg_rst_n), .rst(cfg_rst));

  zlbp_ring u_ring (
    .clk          (cfg_clk),
    .rst          (cfg_rst),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .take         (take),
    .take_write   (take_write),
    .take_address (take_address),
    .take_data    (take_data),
    .fetch        (fetch),
    .ready        (ready),
    .error        (error),
    .overrun      (overrun),
    .busy         (busy),
    .answer_data  (answer_data)
  );

  zlbp_ring_handshake u_ring_handshake (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .take              (take),
    .take_write        (take_write),
    .take_address      (take_address),
    .take_data         (take_data),
    .fetch             (fetch),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .ready             (ready),
    .error             (error),
    .overrun           (overrun),
    .busy              (busy),
    .answer_data       (answer_data)
  );

  zlbp_core_handshake u_core_handshake (
    .clk               (clk),
    .rst               (rst),
    .request           (request),
    .request_write     (request_write),
    .access            (access),
    .refused           (refused),
    .table_access      (table_access),
    .register_data     (register_data),
    .table_data        (table_data),
    .table_capture     (table_capture),
    .table_active      (table_active),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data)
  );

  zlbp_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .rst               (rst),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .access            (access),
    .table_capture     (table_capture),
    .table_active      (table_active),
    .refused           (refused),
    .table_access      (table_access),
    .register_data     (register_data),
    .table_data        (table_data),
    .lane_idle         (lane_idle),
    .lane_clearing     (lane_clearing),
    .strobe_ignored    (strobe_ignored),
    .sources_missing   (sources_missing),
    .run               (run),
    .start             (start),
    .ratio             (ratio),
    .decay             (decay),
    .cal_enable        (cal_enable),
    .floor_enable      (floor_enable),
    .window_enable     (window_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .cal_rdata         (cal_rdata),
    .floor_rdata       (floor_rdata),
    .window_rdata      (window_rdata),
    .lane_table_active (lane_table_active)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      zlbp_lane_control u_control (
        .clk             (clk),
        .rst             (rst),
        .control_run     (run[lane]),
        .start           (start[lane]),
        .beam_start      (beam_start[lane]),
        .clearing        (lane_clear_window[lane]),
        .clear_start     (lane_clear_start[lane]),
        .status_clearing (lane_clearing[lane]),
        .idle            (lane_idle[lane]),
        .active          (lane_active[lane])
      );

      zlbp_table_model #(.WIDTH(64)) u_cal (
        .clk       (clk),
        .tbl_en    (cal_enable[lane]),
        .tbl_we    (table_write),
        .tbl_addr  (table_address),
        .tbl_wdata (table_wdata),
        .tbl_rdata (cal_rdata[64*lane +: 64])
      );

      zlbp_table_model #(.WIDTH(64)) u_floor (
        .clk       (clk),
        .tbl_en    (floor_enable[lane]),
        .tbl_we    (table_write),
        .tbl_addr  (table_address),
        .tbl_wdata (table_wdata),
        .tbl_rdata (floor_rdata[64*lane +: 64])
      );

    end
  endgenerate

  zlbp_table_model #(.WIDTH(32)) u_window (
    .clk       (clk),
    .tbl_en    (window_enable),
    .tbl_we    (table_write),
    .tbl_addr  (table_address),
    .tbl_wdata (table_wdata[31:0]),
    .tbl_rdata (window_rdata)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  integer errors;
  integer checks;
  integer core_cycle;
  integer ring_cycle;

  initial begin
    errors = 0;
    checks = 0;
    core_cycle = 0;
    ring_cycle = 0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR ring cycle %0d, core cycle %0d: %s", ring_cycle - 1, core_cycle - 1, text);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endtask

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) ring_cycle <= ring_cycle + 1;

  // --------------------------------------------------------------------------
  // Ring log and forwarding check
  // --------------------------------------------------------------------------

  // Logs are sampled on the falling edge, inside the cycle they belong to
  localparam LOG = 1 << 20;

  reg [8:0] in_log   [0:LOG-1];
  reg [8:0] out_log  [0:LOG-1];
  reg       rst_log  [0:LOG-1];

  integer frame_position;
  reg     frame_execute;
  reg     frame_fetch;
  integer forward_checks;

  function automatic logic ring_reset_at(input integer cycle);
    // the synchronized reset in a ring cycle follows the pin two cycles back
    if (cycle < 2) begin
      ring_reset_at = 1'b1;
    end
    else begin
      ring_reset_at = ~rst_log[cycle - 2];
    end
  endfunction

  initial begin
    frame_position = 0;
    frame_execute = 1'b0;
    frame_fetch = 1'b0;
    forward_checks = 0;
  end

  always @(negedge cfg_clk) begin : ring_monitor
    integer r;
    reg [8:0] current;
    reg [8:0] expected;
    r = ring_cycle - 1;
    in_log[r] = ring_in;
    out_log[r] = ring_out;
    rst_log[r] = cfg_rst_n;

    // byte r - 2, as the node saw it in cycle r - 1
    if (r >= 4) begin
      current = ring_reset_at(r - 2) ? 9'd0 : in_log[r - 2];
      if (ring_reset_at(r - 1)) begin
        expected = 9'd0;
        frame_position = 0;
        frame_execute = 1'b0;
        frame_fetch = 1'b0;
        if (out_log[r] !== 9'd0) fail($sformatf("ring_out 0x%0h during reset", out_log[r]));
      end
      else begin
        expected = current;
        if (current[8]) begin
          if (frame_position == 0) begin
            frame_execute = ~current[7] & (current[6:0] == 7'd0);
            frame_fetch = 1'b0;
            if (!current[7]) expected = (current[6:0] == 7'd0) ? 9'h180 : current - 9'd1;
          end
          if (frame_position == 1 && frame_execute) begin
            frame_fetch = (current[7:6] == OP_FETCH);
          end
          if (frame_fetch && (frame_position == 1 || (frame_position >= 4 && frame_position <= 11))) begin
            // content checked by the fetch task
            if (out_log[r][8] !== 1'b1) fail("fetch byte without bit 8");
            if (frame_position == 1 && (out_log[r][7:6] !== OP_FETCH || out_log[r][1:0] !== 2'd0)) begin
              fail($sformatf("fetch status byte 0x%0h malformed", out_log[r]));
            end
            expected = out_log[r];
          end
          frame_position = (frame_position == 15) ? 15 : frame_position + 1;
        end
        else begin
          frame_position = 0;
        end
        forward_checks = forward_checks + 1;
        if (out_log[r] !== expected) begin
          fail($sformatf("ring_out 0x%0h in cycle %0d, expected 0x%0h from byte 0x%0h", out_log[r], r,
                         expected, in_log[r - 2]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Handshake monitors
  // --------------------------------------------------------------------------

  // The core side never changes while the synchronized request stays high
  reg        held_valid;
  reg        held_request;
  reg        held_acknowledge;
  reg        held_error;
  reg [63:0] held_data;
  reg        check_timing;
  integer    request_edges;
  integer    acknowledge_edges;
  integer    register_latency;
  integer    table_latency;
  integer    capture_latency;
  reg        request_seen;
  reg        acknowledge_seen;
  reg        was_table;

  initial begin
    held_valid = 1'b0;
    check_timing = 1'b0;
    request_seen = 1'b0;
    acknowledge_seen = 1'b0;
    register_latency = 0;
    table_latency = 0;
    capture_latency = 0;
  end

  always @(posedge clk) begin : core_monitor
    if (held_valid && held_request && u_core_handshake.request_sync && held_acknowledge) begin
      if (acknowledge !== 1'b1 || acknowledge_error !== held_error || acknowledge_data !== held_data) begin
        fail("core side changed while the synchronized request was high");
      end
    end
    held_valid <= 1'b1;
    held_request <= u_core_handshake.request_sync;
    held_acknowledge <= acknowledge;
    held_error <= acknowledge_error;
    held_data <= acknowledge_data;

    // latency from the request to the acknowledge, in clk edges
    if (request_seen) begin
      request_edges = request_edges + 1;
      if (table_active) was_table = 1'b1;
    end
  end

  always @(posedge request) begin
    request_seen = 1'b1;
    request_edges = 0;
    was_table = 1'b0;
  end

  always @(posedge acknowledge) begin
    if (request_seen) begin
      request_seen = 1'b0;
      if (check_timing) begin
        if (was_table) begin
          table_latency = request_edges;
          if (request_edges != 8) fail($sformatf("table acknowledge after %0d edges", request_edges));
        end
        else begin
          register_latency = request_edges;
          if (request_edges != 3) fail($sformatf("register acknowledge after %0d edges", request_edges));
        end
      end
    end
  end

  // capture at the third ring edge after the acknowledge rose
  always @(posedge acknowledge) begin
    acknowledge_seen = 1'b1;
    acknowledge_edges = 0;
  end

  always @(posedge cfg_clk) begin : ring_capture_monitor
    if (acknowledge_seen) begin
      acknowledge_edges = acknowledge_edges + 1;
      if (u_ring_handshake.request && u_ring_handshake.acknowledge_sync) begin
        acknowledge_seen = 1'b0;
        capture_latency = acknowledge_edges;
        if (check_timing && acknowledge_edges != 3) fail($sformatf("capture after %0d ring edges", acknowledge_edges));
      end
      else if (!u_ring_handshake.request) begin
        acknowledge_seen = 1'b0;
      end
    end
  end

  // First cycle of idle
  integer idle_rise [0:LANES-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_idle_monitor
      always @(posedge lane_idle[lane]) idle_rise[lane] = core_cycle - 1;
    end
  endgenerate

  // Counter writes win over increments
  reg [LANES-1:0] ignored_cleared;
  reg [LANES-1:0] missing_cleared;

  initial begin
    ignored_cleared = {LANES{1'b0}};
    missing_cleared = {LANES{1'b0}};
  end

  always @(posedge clk) begin : counter_monitor
    integer index;
    for (index = 0; index < LANES; index = index + 1) begin
      if (ignored_cleared[index] && u_regs.ignored_count[index] != 16'd0) fail("counter write lost");
      if (missing_cleared[index] && u_regs.missing_count[index] != 16'd0) fail("counter write lost");
      ignored_cleared[index] <= u_regs.register_write & u_regs.lane_hit[index] & (u_regs.offset[1:0] == 2'd2);
      missing_cleared[index] <= u_regs.register_write & u_regs.lane_hit[index] & (u_regs.offset[1:0] == 2'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Host side of the ring
  // --------------------------------------------------------------------------

  task automatic ring_idle(input integer cycles);
    repeat (cycles) begin
      @(posedge cfg_clk);
      #1ps;
      ring_in = 9'd0;
    end
  endtask

  // Sends one packet and returns the ring cycle of its byte 0
  task automatic send_packet(input [6:0] hops, input done, input [1:0] operation, input [15:0] address,
                             input [63:0] data, output integer first);
    reg [7:0] bytes [0:11];
    integer   index;
    bytes[0] = {done, hops};
    bytes[1] = {operation, 6'd0};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (index = 0; index < 8; index = index + 1) begin
      bytes[4 + index] = data[8*index +: 8];
    end
    for (index = 0; index < 12; index = index + 1) begin
      @(posedge cfg_clk);
      #1ps;
      if (index == 0) first = ring_cycle - 1;
      ring_in = {1'b1, bytes[index]};
    end
    @(posedge cfg_clk);
    #1ps;
    ring_in = 9'd0;
  endtask

  // A fetch and what it returned two cycles later
  task automatic send_fetch(output [7:0] status, output [63:0] data);
    integer first;
    integer index;
    send_packet(7'd0, 1'b0, OP_FETCH, 16'h0000, 64'd0, first);
    while (ring_cycle < first + 16) @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (out_log[first + 2] !== 9'h180) fail($sformatf("fetch byte 0 out 0x%0h", out_log[first + 2]));
    status = out_log[first + 3][7:0];
    for (index = 0; index < 8; index = index + 1) begin
      data[8*index +: 8] = out_log[first + 6 + index][7:0];
    end
  endtask

  // A request, a gap and a fetch
  task automatic ring_access(input [1:0] operation, input [15:0] address, input [63:0] data,
                             input integer gap, output [7:0] status, output [63:0] answer);
    integer first;
    send_packet(7'd0, 1'b0, operation, address, data, first);
    ring_idle(gap);
    send_fetch(status, answer);
  endtask

  task automatic write_register(input [15:0] address, input [63:0] data, input bit refuse);
    reg [7:0]  status;
    reg [63:0] answer;
    ring_access(OP_WRITE, address, data, fetch_gap, status, answer);
    expect_equal($sformatf("write 0x%04h status", address), status, {OP_FETCH, 1'b1, refuse, 1'b0, 1'b0, 2'b00});
    expect_equal($sformatf("write 0x%04h answer", address), answer, 64'd0);
  endtask

  task automatic read_register(input [15:0] address, input [63:0] wanted, input bit refuse);
    reg [7:0]  status;
    reg [63:0] answer;
    ring_access(OP_READ, address, 64'd0, fetch_gap, status, answer);
    expect_equal($sformatf("read 0x%04h status", address), status, {OP_FETCH, 1'b1, refuse, 1'b0, 1'b0, 2'b00});
    expect_equal($sformatf("read 0x%04h answer", address), answer, refuse ? 64'd0 : wanted);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset(input integer cycles);
    @(posedge clk);
    #1ps;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1ps;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input integer cycles);
    @(posedge cfg_clk);
    #1ps;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #1ps;
    cfg_rst_n = 1'b1;
  endtask

  // Both domains settle: ring free, core idle, no acknowledge
  task automatic settle;
    integer guard;
    guard = 0;
    while ((busy || acknowledge || request || u_core_handshake.table_active) && guard < 1000) begin
      @(posedge cfg_clk);
      guard = guard + 1;
    end
    if (guard >= 1000) fail("handshake hung");
    ring_idle(3);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  reg [7:0]  status;
  reg [63:0] answer;
  reg [63:0] value;
  integer    first;
  integer    index;
  integer    offset;
  integer    mode;
  integer    operation_index;
  integer    good;
  integer    refusals;
  integer    lost;
  integer    edge_cycle;
  integer    strobe_cycle;
  string     test;

  task automatic test_forwarding;
    integer packet;
    integer length;
    integer gap;
    reg [7:0] header;
    reg [1:0] operation;
    for (packet = 0; packet < 400; packet = packet + 1) begin
      length = 1 + ($urandom % 14);
      header = $urandom;
      if (($urandom % 4) == 0) header[6:0] = 7'd0;
      operation = $urandom;
      // a packet for this instance may only fetch or do nothing, and carries
      // its own operation byte, so that no merged packet can take a request
      if (!header[7] && header[6:0] == 7'd0) begin
        operation[1] = 1'b1;
        if (length < 2) length = 2;
      end
      for (index = 0; index < length; index = index + 1) begin
        @(posedge cfg_clk);
        #1ps;
        case (index)
          0: ring_in = {1'b1, header};
          1: ring_in = {1'b1, operation, 6'($urandom)};
          default: ring_in = {1'b1, 8'($urandom)};
        endcase
      end
      gap = $urandom % 4;
      if (gap > 0) ring_idle(gap);
    end
    ring_idle(4);
    // junk without bit 8 passes too
    for (index = 0; index < 50; index = index + 1) begin
      @(posedge cfg_clk);
      #1ps;
      ring_in = {1'b0, 8'($urandom)};
    end
    ring_idle(4);
    // a packet for the next instances passes with its hop count lowered, and a
    // write with hops 1 changes nothing here
    send_packet(7'd1, 1'b0, OP_WRITE, 16'h0010, 64'h1234, first);
    ring_idle(12);
    read_register(16'h0010, 64'd0, 1'b0);
    send_packet(7'd0, 1'b1, OP_WRITE, 16'h0010, 64'h4321, first);
    ring_idle(12);
    read_register(16'h0010, 64'd0, 1'b0);
  endtask

  task automatic test_registers;
    check_timing = 1'b1;
    read_register(A_ID, {28'd0, 4'(LANES), 32'h5A4C4250}, 1'b0);
    expect_equal("register acknowledge latency", register_latency, 3);
    expect_equal("capture latency", capture_latency, 3);
    read_register(A_CONTROL, 64'd0, 1'b0);
    read_register(A_STATUS, {LANES{1'b1}}, 1'b0);
    for (index = 0; index < LANES; index = index + 1) begin
      write_register(16'h0010 + 16 * index, 64'hFFFF_FFFF_FFFF_A5C3 ^ index, 1'b0);
      write_register(16'h0011 + 16 * index, 64'hFFFF_FFFF_FFFF_FFF6 ^ index, 1'b0);
      read_register(16'h0010 + 16 * index, 64'h0000_0000_0000_A5C3 ^ index, 1'b0);
      read_register(16'h0011 + 16 * index, 64'h6 ^ index, 1'b0);
      read_register(16'h0012 + 16 * index, 64'd0, 1'b0);
      read_register(16'h0013 + 16 * index, 64'd0, 1'b0);
      expect_equal("ratio output", ratio[16*index +: 16], 16'hA5C3 ^ index);
      expect_equal("decay output", decay[4*index +: 4], 4'h6 ^ index);
    end

    // tables while every lane is idle
    for (index = 0; index < 2 * LANES + 1; index = index + 1) begin
      offset = (index < LANES) ? 1 + index : (index < 2 * LANES) ? 3 + index - LANES : 5;
      value = {32'hC0DE0000 | index, 32'h600DF00D ^ index};
      write_register({4'(offset), 12'h07F}, value, 1'b0);
      write_register({4'(offset), 12'h080}, ~value, 1'b0);
      expect_equal("table acknowledge latency", table_latency, 8);
      read_register({4'(offset), 12'h07F}, offset == 5 ? {32'd0, value[31:0]} : value, 1'b0);
      expect_equal("table acknowledge latency", table_latency, 8);
      read_register({4'(offset), 12'h080}, offset == 5 ? {32'd0, ~value[31:0]} : ~value, 1'b0);
    end
    check_timing = 1'b0;

    // a fetch without a request in between repeats the answer
    write_register(16'h0010, 64'hA5C3, 1'b0);
    send_fetch(status, answer);
    expect_equal("second fetch status", status, 8'hA0);
    expect_equal("second fetch data", answer, 64'd0);

    // a fetch right after a read finds it busy, with the previous answer
    read_register(16'h0010, 64'hA5C3, 1'b0);
    send_packet(7'd0, 1'b0, OP_READ, A_ID, 64'd0, first);
    send_fetch(status, answer);
    expect_equal("early fetch status", status, 8'h84);
    expect_equal("early fetch data", answer, 64'hA5C3);
    ring_idle(10);
    send_fetch(status, answer);
    expect_equal("late fetch status", status, 8'hA0);
    expect_equal("late fetch data", answer, {28'd0, 4'(LANES), 32'h5A4C4250});
  endtask

  task automatic test_overrun;
    // With one idle byte between packets the ring never overruns
    for (index = 0; index < 6; index = index + 1) begin
      send_packet(7'd0, 1'b0, OP_WRITE, 16'h0010, 64'h100 + index, first);
    end
    send_fetch(status, answer);
    if (status[3]) fail("back-to-back packets overran");
    ring_idle(10);
    read_register(16'h0010, 64'h105, 1'b0);

    // A request while the previous one is in progress is dropped
    // The core answers within a ring cycle here, so the second request is
    // forced into the handshake while the first one is still up.
    send_packet(7'd0, 1'b0, OP_WRITE, 16'h0010, 64'h0AAA, first);
    wait (request);
    @(negedge cfg_clk);
    force u_ring.take = 1'b1;
    @(negedge cfg_clk);
    release u_ring.take;
    ring_idle(12);
    send_fetch(status, answer);
    expect_equal("overrun status", status, 8'hA8);
    send_fetch(status, answer);
    expect_equal("overrun cleared by fetch", status, 8'hA0);
    read_register(16'h0010, 64'h0AAA, 1'b0);
  endtask

  task automatic test_refusals;
    reg [15:0] address;
    // unused offsets and spaces, table words past 255, write to ID
    for (index = 0; index < 12; index = index + 1) begin
      case (index)
        0: address = 16'h0003;
        1: address = 16'h000F;
        2: address = 16'h0014;
        3: address = 16'h001F;
        4: address = 16'h0030;
        5: address = (LANES == 1) ? 16'h0020 : 16'h0024;
        6: address = 16'h6000;
        7: address = 16'hF000;
        8: address = 16'h1100;
        9: address = 16'h5F00;
        10: address = (LANES == 1) ? 16'h2000 : 16'h3800;
        default: address = (LANES == 1) ? 16'h4000 : 16'h0100;
      endcase
      read_register(address, 64'd0, 1'b1);
      read_register(A_STATUS, 64'h100 | {LANES{1'b1}}, 1'b0);
      write_register(A_STATUS, 64'h0, 1'b0);
      read_register(A_STATUS, 64'h100 | {LANES{1'b1}}, 1'b0);
      write_register(A_STATUS, 64'h100, 1'b0);
      read_register(A_STATUS, {LANES{1'b1}}, 1'b0);
      write_register(address, 64'h5555, 1'b1);
    end
    write_register(A_ID, 64'h0, 1'b1);
    read_register(A_ID, {28'd0, 4'(LANES), 32'h5A4C4250}, 1'b0);
    write_register(A_STATUS, 64'h100, 1'b0);
  endtask

  task automatic test_lane_control;
    integer w;
    integer lane_index;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      // start: clear window in cycles W + 1 to W + 256 after the write edge W
      fork
        begin
          write_register(A_CONTROL, 64'd1 << lane_index, 1'b0);
        end
        begin
          wait (start[lane_index]);
          w = core_cycle;
          @(posedge clk);
          #1ps;
          for (index = 1; index <= 260; index = index + 1) begin
            expect_equal("clear window", lane_clear_window[lane_index], (index <= 256));
            expect_equal("clear start", lane_clear_start[lane_index], (index == 1));
            expect_equal("status clearing", lane_clearing[lane_index], (index <= 255));
            expect_equal("lane active", lane_active[lane_index], 1'b1);
            @(posedge clk);
            #1ps;
          end
        end
      join
      read_register(A_CONTROL, 64'd1 << lane_index, 1'b0);

      // STATUS during a clear, then a start of a running lane changes nothing
      write_register(A_CONTROL, 64'd0, 1'b0);
      send_packet(7'd0, 1'b0, OP_WRITE, A_CONTROL, 64'd1 << lane_index, first);
      send_packet(7'd0, 1'b0, OP_READ, A_STATUS, 64'd0, first);
      ring_idle(10);
      send_fetch(status, answer);
      expect_equal("STATUS during the clear", answer, ({LANES{1'b1}} & ~(1 << lane_index)) | (4 << lane_index));
      write_register(A_CONTROL, 64'd1 << lane_index, 1'b0);
      read_register(A_CONTROL, 64'd1 << lane_index, 1'b0);
      wait (!lane_clear_window[lane_index]);

      // one accepted strobe, then a stop: idle exactly 4,800 cycles after it
      @(posedge clk);
      #1ps;
      beam_start[lane_index] = 1'b1;
      strobe_cycle = core_cycle - 2;
      @(posedge clk);
      #1ps;
      beam_start[lane_index] = 1'b0;
      write_register(A_CONTROL, 64'd0, 1'b0);
      expect_equal("lane not idle after stop", lane_idle[lane_index], 1'b0);

      // start and tables refused until idle, and the refused start keeps run
      // low; the accesses fit in the 4,800 cycles
      write_register(A_CONTROL, 64'd1 << lane_index, 1'b1);
      if (LANES == 2) begin
        write_register(A_CONTROL, 64'd3, 1'b1);
      end
      write_register({4'(1 + lane_index), 12'h003}, 64'h77, 1'b1);
      write_register({4'(3 + lane_index), 12'h003}, 64'h77, 1'b1);
      write_register(16'h5003, 64'h77, 1'b1);
      read_register(A_CONTROL, 64'd0, 1'b0);
      read_register(A_STATUS, 64'h100 | ({LANES{1'b1}} & ~(1 << lane_index)), 1'b0);
      expect_equal("still inside the 4,800 cycles", lane_idle[lane_index], 1'b0);
      write_register(A_STATUS, 64'h100, 1'b0);

      wait (lane_idle[lane_index]);
      #1ps;
      expect_equal("idle cycle after strobe", idle_rise[lane_index] - strobe_cycle, 4800);
      write_register({4'(1 + lane_index), 12'h003}, 64'h77, 1'b0);
      read_register({4'(1 + lane_index), 12'h003}, 64'h77, 1'b0);
      read_register(A_STATUS, {LANES{1'b1}}, 1'b0);
    end
  endtask

  task automatic test_counters;
    integer lane_index;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      @(posedge clk);
      #1ps;
      strobe_ignored[lane_index] = 1'b1;
      sources_missing[2*lane_index +: 2] = 2'd2;
      repeat (65534) @(posedge clk);
      #1ps;
      strobe_ignored[lane_index] = 1'b0;
      sources_missing[2*lane_index +: 2] = 2'd0;
      read_register(16'h0012 + 16 * lane_index, 64'd65534, 1'b0);
      read_register(16'h0013 + 16 * lane_index, 64'hFFFF, 1'b0);
      @(posedge clk);
      #1ps;
      strobe_ignored[lane_index] = 1'b1;
      repeat (5) @(posedge clk);
      #1ps;
      strobe_ignored[lane_index] = 1'b0;
      read_register(16'h0012 + 16 * lane_index, 64'hFFFF, 1'b0);
      sources_missing[2*lane_index +: 2] = 2'd1;
      // a write while the increments go on still clears
      write_register(16'h0013 + 16 * lane_index, 64'd0, 1'b0);
      sources_missing[2*lane_index +: 2] = 2'd0;
      write_register(16'h0012 + 16 * lane_index, 64'd77, 1'b0);
      read_register(16'h0012 + 16 * lane_index, 64'd0, 1'b0);
      write_register(16'h0013 + 16 * lane_index, 64'd0, 1'b0);
      @(posedge clk);
      #1ps;
      sources_missing[2*lane_index +: 2] = 2'd3;
      @(posedge clk);
      #1ps;
      sources_missing[2*lane_index +: 2] = 2'd0;
      read_register(16'h0013 + 16 * lane_index, 64'd3, 1'b0);
    end
  endtask

  // Resets in every cycle of a read and of a write: the core reset alone (0),
  // the ring reset alone (1), both at the minimum length (2), and both with the
  // core reset as long as the ring reset (3). The answer must be right or carry
  // the error bit, and the next access must work.
  task automatic test_reset_sweep(input integer reset_mode, input bit table_space);
    integer   delay;
    integer   span;
    integer   operation_number;
    reg [1:0] operation;
    reg [15:0] address;
    reg [63:0] old_value;
    reg [63:0] new_value;
    // the core reset steps through the packet and the handshake in clk cycles
    span = (reset_mode == 0) ? 30 * cfg_half_ps / clk_half_ps + 20 : 30;
    for (operation_number = 0; operation_number < 2; operation_number = operation_number + 1) begin
      operation = (operation_number == 0) ? OP_READ : OP_WRITE;
      for (delay = 0; delay < span; delay = delay + 1) begin
        address = table_space ? 16'h1042 : 16'h0010;
        old_value = table_space ? 64'h0123_4567_89AB_CDEF ^ delay : 64'h0000_0000_0000_1000 + delay;
        new_value = table_space ? ~old_value : old_value + 64'h100;
        write_register(address, old_value, 1'b0);
        fork
          begin
            send_packet(7'd0, 1'b0, operation, address, new_value, first);
            ring_idle(10);
          end
          begin
            // the reset starts at a step through the request
            if (reset_mode == 0) begin
              repeat (delay) @(posedge clk);
              core_reset(4);
            end
            else if (reset_mode == 1) begin
              repeat (delay) @(posedge cfg_clk);
              ring_reset(4);
            end
            else begin
              repeat (delay) @(posedge cfg_clk);
              fork
                ring_reset(4);
                core_reset(reset_mode == 2 ? 4 : 58);
              join
            end
          end
        join
        settle;
        send_fetch(status, answer);
        if (status[5]) begin
          good = good + 1;
          if (status[4]) begin
            refusals = refusals + 1;
            if (answer !== 64'd0) fail("error answer with data");
          end
          else if (operation == OP_READ && answer !== old_value && (table_space || answer !== 64'd0)) begin
            fail($sformatf("read answered 0x%0h, neither 0x%0h nor the reset value", answer, old_value));
          end
        end
        else begin
          lost = lost + 1;
        end
        // the next access works
        write_register(address, new_value ^ 64'h5A, 1'b0);
        read_register(address, new_value ^ 64'h5A, 1'b0);
      end
    end
  endtask

  // An access in the first cycle after each reset ends
  task automatic test_reset_release;
    integer trial;
    for (trial = 0; trial < 6; trial = trial + 1) begin
      // core: the request reaches the synchronizer as the reset ends
      write_register(16'h0010, 64'h0, 1'b0);
      fork
        begin
          @(posedge clk);
          #1ps;
          rst_n = 1'b0;
          wait (request);
          #1ps;
          rst_n = 1'b1;
        end
        begin
          repeat (10) @(posedge cfg_clk);
          send_packet(7'd0, 1'b0, OP_WRITE, 16'h0010, 64'h4000 + trial, first);
        end
      join
      ring_idle(10);
      send_fetch(status, answer);
      expect_equal("write in the first cycle after a core reset", status, 8'hA0);
      read_register(16'h0010, 64'h4000 + trial, 1'b0);

      // ring: a packet whose first byte comes in the first accepted cycle
      @(posedge cfg_clk);
      #1ps;
      cfg_rst_n = 1'b0;
      repeat (4) @(posedge cfg_clk);
      #1ps;
      cfg_rst_n = 1'b1;
      @(posedge cfg_clk);
      send_packet(7'd0, 1'b0, OP_WRITE, 16'h0010, 64'h5000 + trial, first);
      ring_idle(10);
      read_register(16'h0010, 64'h5000 + trial, 1'b0);
    end
  endtask

  // A core reset during a table access, at each cycle of it
  task automatic test_reset_in_table_access;
    integer delay;
    integer errors_seen;
    errors_seen = 0;
    for (delay = 0; delay < 12; delay = delay + 1) begin
      write_register(16'h1010, 64'h1111, 1'b0);
      fork
        send_packet(7'd0, 1'b0, OP_READ, 16'h1010, 64'd0, first);
        begin
          wait (u_core_handshake.access);
          repeat (delay) @(posedge clk);
          core_reset(4);
        end
      join
      settle;
      send_fetch(status, answer);
      expect_equal("table access cut by a reset: ready", status[5], 1'b1);
      if (status[4]) begin
        errors_seen = errors_seen + 1;
        expect_equal("abandoned access data", answer, 64'd0);
      end
      else begin
        expect_equal("table read before the reset", answer, 64'h1111);
      end
      read_register(16'h1010, 64'h1111, 1'b0);
    end
    if (errors_seen == 0) fail("no table access was abandoned");
    $display("table access under reset: %0d of 12 answered with the error bit", errors_seen);
  endtask

  // A ring reset while the core holds the acknowledge, and while it is in a
  // table access
  task automatic test_ring_reset_held_acknowledge;
    integer trial;
    for (trial = 0; trial < 4; trial = trial + 1) begin
      write_register(16'h0010, 64'h2000 + trial, 1'b0);
      fork
        send_packet(7'd0, 1'b0, OP_READ, 16'h0010, 64'd0, first);
        begin
          wait (acknowledge);
          repeat (trial) @(posedge cfg_clk);
          ring_reset(4);
        end
      join
      ring_idle(2);
      // a new request right after the reset gets its own answer
      write_register(16'h0010, 64'h3000 + trial, 1'b0);
      read_register(16'h0010, 64'h3000 + trial, 1'b0);

      // the same with the core still inside a table access
      write_register(16'h3021, 64'h4000 + trial, 1'b0);
      fork
        send_packet(7'd0, 1'b0, OP_READ, 16'h3021, 64'd0, first);
        begin
          wait (table_active);
          ring_reset(4);
        end
      join
      ring_idle(2);
      write_register(16'h3021, 64'h5000 + trial, 1'b0);
      read_register(16'h3021, 64'h5000 + trial, 1'b0);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ring_in = 9'd0;
    beam_start = {LANES{1'b0}};
    strobe_ignored = {LANES{1'b0}};
    sources_missing = {2*LANES{1'b0}};
    good = 0;
    refusals = 0;
    lost = 0;
    if (!$value$plusargs("test=%s", test)) test = "all";

    repeat (5) @(posedge cfg_clk);
    #1ps;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ring_idle(4);

    if (test == "all" || test == "forwarding") test_forwarding;
    if (test == "all" || test == "registers") test_registers;
    if (test == "all" || test == "overrun") test_overrun;
    if (test == "all" || test == "refusals") test_refusals;
    if (test == "all" || test == "lane") test_lane_control;
    if (test == "all" || test == "counters") test_counters;
    if (test == "all" || test == "release") test_reset_release;
    if (test == "all" || test == "table_reset") test_reset_in_table_access;
    if (test == "all" || test == "held") test_ring_reset_held_acknowledge;
    if (test == "all" || test == "resets") begin
      for (mode = 0; mode < 4; mode = mode + 1) begin
        good = 0;
        refusals = 0;
        lost = 0;
        test_reset_sweep(mode, 1'b0);
        test_reset_sweep(mode, 1'b1);
        $display("reset sweep mode %0d: %0d answered (%0d with error), %0d dropped by the ring reset",
                 mode, good, refusals, lost);
      end
    end

    ring_idle(20);
    $display("forwarding checks %0d, value checks %0d", forward_checks, checks);
    if (errors == 0) begin
      $display("PASS zlbp_config_tb LANES=%0d cfg_half_ps=%0d", LANES, cfg_half_ps);
    end
    else begin
      $display("FAIL zlbp_config_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
