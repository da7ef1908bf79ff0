// ============================================================================
// tb_fft.sv : unit testbench of the FFT against recorded frames
// ============================================================================

`timescale 1ns / 1ps

module tb_fft;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         in_valid = 1'b0;
  reg  [9:0]  in_pos = 10'd0;
  reg  [2:0]  in_slot = 3'd0;
  reg  [15:0] in_i = 16'd0;
  reg  [15:0] in_q = 16'd0;
  wire        out_valid;
  wire [9:0]  out_index;
  wire [2:0]  out_slot;
  wire [15:0] out_i;
  wire [15:0] out_q;

  zlbp_fft u_fft (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_slot   (in_slot),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_slot  (out_slot),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus and expected results
  // --------------------------------------------------------------------------

  // stimulus: one line a cycle, "rst valid pos slot i q"
  // expected: one line a result, "cycle index slot i q", in cycle order
  integer stimulus_file;
  integer expected_file;
  integer cycle = 0;
  integer passed = 0;
  integer failed = 0;
  integer got;
  integer reset_word;
  integer valid_word;
  integer pos_word;
  integer slot_word;
  integer i_word;
  integer q_word;
  integer next_cycle;
  integer next_index;
  integer next_slot;
  integer next_i;
  integer next_q;
  string  stimulus_name;
  string  expected_name;

  task read_expected;
    begin
      got = $fscanf(expected_file, "%d %d %d %d %d\n", next_cycle, next_index, next_slot, next_i, next_q);
      if (got != 5) begin
        next_cycle = -1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stimulus.txt";
    if (!$value$plusargs("expected=%s", expected_name)) expected_name = "expected.txt";
    stimulus_file = $fopen(stimulus_name, "r");
    expected_file = $fopen(expected_name, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $error("cannot open %s or %s", stimulus_name, expected_name);
      $finish;
    end
    read_expected();

    while ($fscanf(stimulus_file, "%d %d %d %d %d %d\n", reset_word, valid_word, pos_word, slot_word, i_word, q_word) == 6) begin
      @(negedge clk);
      check_outputs();
      rst      = reset_word[0];
      in_valid = valid_word[0];
      in_pos   = pos_word[9:0];
      in_slot  = slot_word[2:0];
      in_i     = i_word[15:0];
      in_q     = q_word[15:0];
      cycle    = cycle + 1;
    end

    if (next_cycle >= 0) begin
      $error("results left over from cycle %0d on", next_cycle);
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("FFT results differ");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Inputs change and outputs are compared at the falling edge
  // --------------------------------------------------------------------------

  task check_outputs;
    begin
      if (cycle == next_cycle) begin
        if (out_valid === 1'b1 && out_index === next_index[9:0] && out_slot === next_slot[2:0]
            && out_i === next_i[15:0] && out_q === next_q[15:0]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed <= 10) begin
            $display("cycle %0d: expected index %0d slot %0d (%0d, %0d), got valid %b index %0d slot %0d (%h, %h)",
                     cycle, next_index, next_slot, next_i, next_q, out_valid, out_index, out_slot, out_i, out_q);
          end
        end
        read_expected();
      end else if (out_valid !== 1'b0) begin
        failed = failed + 1;
        if (failed <= 10) begin
          $display("cycle %0d: out_valid is %b with no result due", cycle, out_valid);
        end
      end
    end
  endtask

endmodule
