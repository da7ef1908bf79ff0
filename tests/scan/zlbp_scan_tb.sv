// ============================================================================
// zlbp_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module zlbp_scan_tb;

  localparam int  CHAINS      = 36;
  localparam int  RING_CHAIN  = CHAINS - 1;
  localparam real PERIOD      = 10.0;
  localparam int  TAIL        = 256;        // cycles compared after the longest chain fills
  localparam int  MAX_REPORTS = 4;          // mismatches printed per chain

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                clk       = 1'b0;
  logic                cfg_clk   = 1'b0;
  logic                rst_n     = 1'b1;
  logic                cfg_rst_n = 1'b1;
  logic                scan_en   = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in   = '0;

  wire  [1:0]          pt_valid;
  wire  [127:0]        pt_data;
  wire  [47:0]         nbrw_out;
  wire  [47:0]         nbre_out;
  wire  [8:0]          ring_out;
  wire  [CHAINS-1:0]   scan_out;

  zlbp dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .adc_i     (24'd0),
    .adc_q     (24'd0),
    .adc_start (2'd0),
    .adc_steer (20'd0),
    .nbrw_in   (48'd0),
    .nbre_in   (48'd0),
    .nbrw_out  (nbrw_out),
    .nbre_out  (nbre_out),
    .pt_valid  (pt_valid),
    .pt_data   (pt_data),
    .ring_in   (9'd0),
    .ring_out  (ring_out),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks share their edges. No chain crosses between the two domains,
  // so their phase does not matter in shift.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int    length   [CHAINS];
  string clock    [CHAINS];
  int    longest;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    count;
    int    fields;
    int    value;
    string name;
    string line;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: chain file %s can't be opened", path);

    count = 0;
    while ($fgets(line, file)) begin
      if (line == "\n")
        continue;
      fields = $sscanf(line, "%d %s %d", chain, name, value);
      if (fields != 3 || chain < 0 || chain >= CHAINS || value <= 0 || seen[chain])
        $fatal(1, "scan: line not understood in %s: %s", path, line);
      seen[chain]   = 1'b1;
      length[chain] = value;
      clock[chain]  = name;
      count++;
    end
    $fclose(file);

    if (count != CHAINS)
      $fatal(1, "scan: %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      if (clock[c] != (c == RING_CHAIN ? "cfg_clk" : "clk"))
        $fatal(1, "scan: chain %0d is on %s in %s", c, clock[c], path);
    end

    longest = 0;
    foreach (length[c])
      if (length[c] > longest)
        longest = length[c];
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain gets a pseudo-random sequence of its own, so that a chain
  // of another length, or two chains crossed, miss it within a few bits
  bit pattern [CHAINS][$];

  function automatic void make_patterns(int cycles);
    bit [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int n = 0; n < cycles; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c].push_back(state[0]);
      end
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int passed;
  int failed;

  initial begin
    string     path;
    int        cycles;
    int        mismatches [CHAINS];
    int        unknowns   [CHAINS];
    int        compared   [CHAINS];
    logic      expected;
    realtime   start;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no chain file given (+chains=FILE)");
    read_chains(path);

    cycles = longest + TAIL;
    make_patterns(cycles);
    $display("scan: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);
    start = $realtime;

    // The bit for rising edge e is set before it, at the falling edge after
    // edge e - 1. After e edges a chain of n flip-flops shows the bit of
    // edge e - n, inverted once by each flip-flop, which takes SI and
    // drives QN.
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];

    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);

      for (int c = 0; c < CHAINS; c++) begin
        if (edges < length[c])
          continue;
        expected = pattern[c][edges - length[c]] ^ length[c][0];
        compared[c]++;
        if ($isunknown(scan_out[c])) begin
          unknowns[c]++;
          if (unknowns[c] + mismatches[c] <= MAX_REPORTS)
            $display("scan: chain %0d, edge %0d: scan_out is %b after the chain has filled",
                     c, edges, scan_out[c]);
        end
        else if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (unknowns[c] + mismatches[c] <= MAX_REPORTS)
            $display("scan: chain %0d, edge %0d: scan_out %b, expected %b", c, edges, scan_out[c], expected);
        end
      end

      if (edges < cycles)
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = pattern[c][edges];
    end

    // ========================================================================
    // Result
    // ========================================================================

    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && unknowns[c] == 0 && compared[c] > 0) begin
        passed++;
        $display("scan: chain %2d  %s  %4d flip-flops  %s  pass (%0d bits)",
                 c, clock[c], length[c], length[c][0] ? "inverted" : "true    ", compared[c]);
      end
      else begin
        failed++;
        $display("scan: chain %2d  %s  %4d flip-flops  FAIL (%0d wrong, %0d unknown of %0d bits)",
                 c, clock[c], length[c], mismatches[c], unknowns[c], compared[c]);
      end
    end

    $display("scan: %0d ns simulated", int'($realtime - start));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
