// ============================================================================
// zlbp_pair_tb.sv : self-checking testbench of two abutted macros
// ============================================================================

`timescale 1ns/1ps

module zlbp_pair_tb;

  // ==========================================================================
  // Sizes and settings
  // ==========================================================================

  localparam int    LANES           = 4;
  localparam int    MAX_CORE_CYCLES = 1 << 17;
  localparam string DEFAULT_CASES   = "tests/cases_pair";
  localparam bit    RANDOM_STARTS   = 1'b0;
  localparam bit    WORKLOAD_PERIOD = 1'b0;

  // Both macros are simulated from their RTL at this level, where the
  // chains are not stitched and the scan outputs are tied low.
  localparam bit    SCAN_OUT_LOW    = 1'b1;

  `include "zlbp_bench.svh"

  zlbp_pair dut (.*);

  // ==========================================================================
  // Steps called by the shared code
  // ==========================================================================

  // The exact compare of ring_out covers every answer of both macros, so the
  // ring traffic is not followed here.
  task automatic core_reset_seen();
  endtask

  task automatic ring_input_seen(input int cycle);
  endtask

  task automatic ring_output_seen(input int cycle);
  endtask

  task automatic announce_case();
    $display("zlbp_pair_tb: test %s, %0d core cycles of %0d ps, %0d ring cycles of %0d ps, %0d events",
             test_name, core_cycles, 2 * half_clk_ps, ring_cycles, 2 * half_cfg_ps, event_count);
  endtask

  task automatic finish_run();
    judge_run();
    $display("zlbp_pair_tb: %0d beams measured, %0d of %0d events seen, %0d errors",
             latency_beams, events_seen, event_count, errors);
    end_with_verdict();
  endtask

endmodule
