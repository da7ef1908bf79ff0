// ============================================================================
// zlbp_link_tb.sv : neighbour link unit testbench
// ============================================================================

`timescale 1ns/1ps

module zlbp_link_tb;

  parameter LANES = 2;

  reg                  clk;
  reg                  rst_n;
  reg  [47:0]          nbrw_in;
  reg  [47:0]          nbre_in;
  wire [47:0]          nbrw_out;
  wire [47:0]          nbre_out;
  reg  [48*LANES-1:0]  list_word;
  wire [48*LANES-1:0]  source_a_word;
  wire [48*LANES-1:0]  source_b_word;
  wire                 rst;

  initial begin
    clk = 1'b0;
    forever #347ps clk = ~clk;
  end

  zlbp_reset_sync u_reset (.clk(clk), .reset_n(rst_n), .rst(rst));

  zlbp_nbr_link #(.LANES(LANES)) u_link (
    .clk           (clk),
    .rst           (rst),
    .nbrw_in       (nbrw_in),
    .nbre_in       (nbre_in),
    .nbrw_out      (nbrw_out),
    .nbre_out      (nbre_out),
    .list_word     (list_word),
    .source_a_word (source_a_word),
    .source_b_word (source_b_word)
  );

  // --------------------------------------------------------------------------
  // Stimulus history and checks
  // --------------------------------------------------------------------------

  // Every input word carries its own cycle number, so a check can tell from
  // which cycle an output came.
  localparam HISTORY = 4096;

  integer cycle;
  integer errors;
  integer checks;
  reg     reset_pin [0:HISTORY-1];

  function automatic [47:0] stamp(input integer source, input integer at);
    stamp = {1'b1, 15'd0, 4'(source), 28'(at)};
  endfunction

  function automatic logic in_reset(input integer at);
    // synchronized reset in a cycle follows the pin two cycles back
    in_reset = (at < 2) ? 1'b1 : ~reset_pin[at - 2];
  endfunction

  task automatic expect_word(input string what, input [47:0] seen, input [47:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      errors = errors + 1;
      $display("ERROR cycle %0d %s: 0x%012h, expected 0x%012h", cycle, what, seen, wanted);
    end
  endtask

  // Inputs of cycle c are applied after edge c and outputs checked mid-cycle
  always @(negedge clk) begin : check
    reg [47:0] wanted;
    integer lane;
    reset_pin[cycle] = rst_n;
    if (cycle >= 8) begin
      // edge outputs: list word of the cycle before, zero while in reset
      wanted = in_reset(cycle - 1) ? 48'd0 : stamp(0, cycle - 1);
      expect_word("nbrw_out", nbrw_out, wanted);
      wanted = in_reset(cycle - 1) ? 48'd0 : stamp(LANES - 1, cycle - 1);
      expect_word("nbre_out", nbre_out, wanted);

      // a word on an edge pin in cycle A reaches the ghost in cycle A + 1
      wanted = (in_reset(cycle) || in_reset(cycle - 1)) ? 48'd0 : stamp(8, cycle - 1);
      expect_word("west source", LANES == 2 ? source_b_word[47:0] : source_a_word[47:0], wanted);
      wanted = (in_reset(cycle) || in_reset(cycle - 1)) ? 48'd0 : stamp(9, cycle - 1);
      expect_word("east source", source_b_word[48*(LANES-1) +: 48], wanted);

      // the other lane's list arrives in H + 2 and is at the ghost in H + 3,
      // where its header left the ghost in H - 1
      if (LANES == 2) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
          wanted = (in_reset(cycle) || in_reset(cycle - 1)) ? 48'd0 : stamp(1 - lane, cycle - 4);
          expect_word("cross source", source_a_word[48*lane +: 48], wanted);
        end
      end
    end
  end

  always @(posedge clk) begin : drive
    integer lane;
    #1ps;
    for (lane = 0; lane < LANES; lane = lane + 1) list_word[48*lane +: 48] = stamp(lane, cycle);
    nbrw_in = stamp(8, cycle);
    nbre_in = stamp(9, cycle);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Resets of every length from 1 to 6 at several phases
  // --------------------------------------------------------------------------

  integer length;

  initial begin
    cycle = -1;
    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #2ps;
    rst_n = 1'b1;
    for (length = 1; length <= 6; length = length + 1) begin
      repeat (10 + length) @(posedge clk);
      #2ps;
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #2ps;
      rst_n = 1'b1;
    end
    repeat (20) @(posedge clk);
    if (errors == 0) $display("PASS zlbp_link_tb LANES=%0d (%0d checks)", LANES, checks);
    else $display("FAIL zlbp_link_tb: %0d errors", errors);
    $finish;
  end

endmodule
