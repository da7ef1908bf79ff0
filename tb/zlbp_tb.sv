// ============================================================================
// zlbp_tb.sv : self-checking top-level testbench of zlbp
// ============================================================================

`timescale 1ns/1ps

module zlbp_tb;

  // ==========================================================================
  // Sizes and settings
  // ==========================================================================

  localparam int    LANES           = 2;
  localparam int    MAX_CORE_CYCLES = 1 << 19;
  localparam string DEFAULT_CASES   = "tests/cases";

  localparam bit    RANDOM_STARTS   = 1'b1;
  localparam bit    WORKLOAD_PERIOD = 1'b1;    // printed for workload even where the case gives none
  localparam bit    SCAN_OUT_LOW    = 1'b0;    // scan_out carries the chains once they are stitched

  localparam int    FETCH_WAIT      = 10;      // ring cycles from a request's last byte to a fetch
  localparam int    WRITE_LANDS     = 20;      // ring cycles within which a write surely lands

  localparam logic [63:0] ID_VALUE = 64'h0000_0002_5A4C_4250;

  `include "zlbp_bench.svh"

  zlbp dut (.*);

  // ==========================================================================
  // Ring follower state
  // ==========================================================================

  int        core_reset_cycles = 0;
  int        answers_checked   = 0;
  int        reads_checked     = 0;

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
  // Steps called by the shared code
  // ==========================================================================

  task automatic announce_case();
    $display("zlbp_tb: test %s, %0d core cycles of %0d ps, %0d ring cycles of %0d ps, %0d events, random start %0d",
             test_name, core_cycles, 2 * half_clk_ps, ring_cycles, 2 * half_cfg_ps, event_count, random_start);
  endtask

  task automatic ring_input_seen(input int cycle);
    ring_cycle_now = cycle;
    track_ring_input(cycle);
  endtask

  // fetch answer, two cycles behind the request bytes
  task automatic ring_output_seen(input int cycle);
    if (fetch_pending && cycle >= fetch_start + 2 && cycle <= fetch_start + 13) begin
      fetch_response[cycle - fetch_start - 2] = ring_out[7:0];
      if (ring_out[8] !== 1'b1 || $isunknown(ring_out))
        fetch_broken = 1'b1;
      if (cycle == fetch_start + 13)
        finish_fetch();
    end
  endtask

  task automatic finish_run();
    judge_run();
    $display("zlbp_tb: %0d beams measured, %0d of %0d events seen, %0d answers and %0d reads checked, %0d errors",
             latency_beams, events_seen, event_count, answers_checked, reads_checked, errors);
    end_with_verdict();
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
        for (int lane = 0; lane < LANES; lane++)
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
  task automatic core_reset_seen();
    core_reset_cycles++;
    written[16'h0001] = 64'd0;
    written[16'h0010] = 64'd0;
    written[16'h0011] = 64'd0;
    written[16'h0020] = 64'd0;
    written[16'h0021] = 64'd0;
    if (write_valid && ring_cycle_now <= write_end + WRITE_LANDS)
      forget_word(write_address);
  endtask

endmodule
