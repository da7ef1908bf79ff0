// ============================================================================
// zlbp_smoke_tb.sv : top-level smoke run, one beam through each lane
// ============================================================================

`timescale 1ns/1ps

module zlbp_smoke_tb;

  localparam LANES       = 2;
  localparam SCAN_CHAINS = 36;
  localparam CLK_HALF    = 347;
  localparam CFG_HALF    = 1000;
  localparam CFG_OFFSET  = 131;

  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ  = 2'd1;
  localparam [1:0] OP_FETCH = 2'd2;

  // --------------------------------------------------------------------------
  // Clocks and the design
  // --------------------------------------------------------------------------

  reg                      clk;
  reg                      cfg_clk;
  reg                      rst_n;
  reg                      cfg_rst_n;
  reg  [12*LANES-1:0]      adc_i;
  reg  [12*LANES-1:0]      adc_q;
  reg  [LANES-1:0]         adc_start;
  reg  [10*LANES-1:0]      adc_steer;
  wire [LANES-1:0]         pt_valid;
  wire [64*LANES-1:0]      pt_data;
  reg  [47:0]              nbrw_in;
  wire [47:0]              nbrw_out;
  reg  [47:0]              nbre_in;
  wire [47:0]              nbre_out;
  reg  [8:0]               ring_in;
  wire [8:0]               ring_out;
  wire [SCAN_CHAINS-1:0]   scan_out;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF * 1ps) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_OFFSET * 1ps);
    forever #(CFG_HALF * 1ps) cfg_clk = ~cfg_clk;
  end

  zlbp #(.LANES(LANES)) u_dut (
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
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Cycle counts and output log
  // --------------------------------------------------------------------------

  integer core_cycle;
  integer ring_cycle;
  integer errors;
  integer strobe_cycle [0:LANES-1];
  integer records [0:LANES-1];
  reg     outputs_known;

  initial begin
    core_cycle = 0;
    ring_cycle = 0;
    errors = 0;
    strobe_cycle[0] = 0;
    strobe_cycle[1] = 0;
    records[0] = 0;
    records[1] = 0;
    outputs_known = 1'b0;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) ring_cycle <= ring_cycle + 1;

  // Outputs of cycle c are looked at on the falling edge inside it
  always @(negedge clk) begin : output_log
    integer lane;
    integer cycle;
    reg [63:0] word;
    cycle = core_cycle - 1;
    if (outputs_known && ^{pt_valid, pt_data, nbrw_out, nbre_out} === 1'bx) begin
      errors = errors + 1;
      $display("ERROR unknown output in cycle %0d", cycle);
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      word = pt_data[64*lane +: 64];
      if (pt_valid[lane]) begin
        records[lane] = records[lane] + 1;
        $display("record lane %0d cycle S+%0d: steer %0d lane %0d bin %0d offset %0d magnitude %0d seq %0d",
                 lane, cycle - strobe_cycle[lane], word[63:54], word[53], word[52:43], $signed(word[42:37]),
                 word[36:5], word[4:0]);
      end
      else if (outputs_known && word != 64'd0) begin
        errors = errors + 1;
        $display("ERROR pt_data of lane %0d not zero without a record in cycle %0d", lane, cycle);
      end
    end
    if (nbrw_out != 48'd0) begin
      $display("nbrw_out cycle S+%0d: %s count %0d bin %0d value 0x%0h", cycle - strobe_cycle[0],
               nbrw_out[46] ? "header" : "peak  ", nbrw_out[45:42], nbrw_out[41:32], nbrw_out[31:0]);
    end
    if (nbre_out != 48'd0) begin
      $display("nbre_out cycle S+%0d: %s count %0d bin %0d value 0x%0h", cycle - strobe_cycle[LANES-1],
               nbre_out[46] ? "header" : "peak  ", nbre_out[45:42], nbre_out[41:32], nbre_out[31:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------

  reg [8:0] out_log [0:(1 << 16) - 1];

  always @(negedge cfg_clk) out_log[ring_cycle - 1] = ring_out;

  task automatic send_packet(input [1:0] operation, input [15:0] address, input [63:0] data,
                             output integer first);
    reg [7:0] bytes [0:11];
    integer   index;
    bytes[0] = 8'h00;
    bytes[1] = {operation, 6'd0};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (index = 0; index < 8; index = index + 1) bytes[4 + index] = data[8*index +: 8];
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

  task automatic ring_idle(input integer cycles);
    repeat (cycles) begin
      @(posedge cfg_clk);
      #1ps;
      ring_in = 9'd0;
    end
  endtask

  task automatic fetch(output [7:0] status, output [63:0] data);
    integer first;
    integer index;
    send_packet(OP_FETCH, 16'd0, 64'd0, first);
    while (ring_cycle < first + 16) @(posedge cfg_clk);
    @(negedge cfg_clk);
    status = out_log[first + 3][7:0];
    for (index = 0; index < 8; index = index + 1) data[8*index +: 8] = out_log[first + 6 + index][7:0];
  endtask

  task automatic read_register(input [15:0] address, output [63:0] data);
    integer   first;
    reg [7:0] status;
    send_packet(OP_READ, address, 64'd0, first);
    ring_idle(10);
    fetch(status, data);
    if (status != 8'hA0) begin
      errors = errors + 1;
      $display("ERROR read 0x%04h status 0x%02h", address, status);
    end
  endtask

  task automatic write(input [15:0] address, input [63:0] data);
    integer first;
    send_packet(OP_WRITE, address, data, first);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  localparam STEER = 10'd412;
  localparam real PI = 3.14159265358979;

  integer tone [0:LANES-1];
  integer amplitude [0:LANES-1];

  always @(posedge clk) begin : adc_drive
    integer lane;
    real phase;
    #1ps;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      phase = 2.0 * PI * tone[lane] * core_cycle / 1024.0;
      adc_i[12*lane +: 12] = $rtoi(amplitude[lane] * $cos(phase));
      adc_q[12*lane +: 12] = $rtoi(amplitude[lane] * $sin(phase));
    end
  end

  reg [63:0] value;
  reg [7:0]  status;
  integer    start_edge;
  integer    observed_start;
  integer    lane_edges;

  always @(posedge u_dut.g_lane[0].u_lane.lane_clk or posedge u_dut.g_lane[1].u_lane.lane_clk) begin
    lane_edges = lane_edges + 1;
  end

  // A strobe at the pins in the given core cycle
  task automatic strobe(input integer lane, input integer cycle);
    #2ps;
    while (core_cycle - 1 < cycle) begin
      @(posedge clk);
      #2ps;
    end
    adc_start[lane] = 1'b1;
    @(posedge clk);
    #2ps;
    adc_start[lane] = 1'b0;
  endtask
  integer    word;
  integer    lane_index;
  integer    first;

  initial begin
    tone[0] = 100;
    tone[1] = 301;
    amplitude[0] = 1500;
    amplitude[1] = 900;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    adc_start = {LANES{1'b0}};
    adc_steer = {LANES{STEER}};
    nbrw_in = 48'd0;
    nbre_in = 48'd0;
    ring_in = 9'd0;
    repeat (6) @(posedge cfg_clk);
    #1ps;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    outputs_known = 1'b1;
    ring_idle(4);

    read_register(16'h0000, value);
    $display("ID 0x%016h", value);

    // Rectangular window: every coefficient 0x7FFF
    for (word = 0; word < 256; word = word + 1) write(16'h5000 | word, 64'h7FFF7FFF);

    // Calibration: gain 1.0, no frequency offset, trim or delay, at the two
    // words the steering code interpolates between
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      for (word = STEER[9:2]; word <= STEER[9:2] + 1; word = word + 1) begin
        write({4'(1 + lane_index), 4'd0, 8'(word)}, 64'h0000_0000_0000_4000);
      end
      write(16'h0010 + 16 * lane_index, 64'h4000);
      write(16'h0011 + 16 * lane_index, 64'd2);
    end
    ring_idle(10);
    read_register(16'h1000 | STEER[9:2], value);
    $display("calibration word %0d of lane 0: 0x%016h", STEER[9:2], value);
    read_register(16'h5000 | 8'd77, value);
    $display("window word 77: 0x%016h", value);

    // Strobes around the start write, which lands at clk edge W, the third
    // edge after the request rises: lane 0 in cycles W - 1 (stopped, not
    // counted), W + 255 (clear, counted) and W + 300; lane 1 in cycles W
    // (clear, counted) and W + 256 (the first accepted cycle).
    fork
      write(16'h0001, 64'd3);
      begin
        @(posedge u_dut.request);
        repeat (2) @(posedge clk);
        #1ps;
        start_edge = core_cycle;
        strobe(0, start_edge - 1);
        strobe(1, start_edge);
        strobe(0, start_edge + 255);
        strobe(1, start_edge + 256);
        strobe(0, start_edge + 300);
      end
      begin
        @(posedge u_dut.u_regs.start[0]);
        #1ps;
        observed_start = core_cycle - 1;
      end
    join
    if (observed_start != start_edge) begin
      errors = errors + 1;
      $display("ERROR start write not at the predicted edge");
    end
    strobe_cycle[0] = start_edge + 300;
    strobe_cycle[1] = start_edge + 256;
    $display("start write at clk edge %0d, strobes of the beams in cycles %0d and %0d", start_edge,
             strobe_cycle[0], strobe_cycle[1]);

    while (core_cycle - 1 < strobe_cycle[0] + 4900) @(posedge clk);
    read_register(16'h0012, value);
    $display("STROBES_IGNORED lane 0: %0d", value);
    if (value != 1) errors = errors + 1;
    read_register(16'h0022, value);
    $display("STROBES_IGNORED lane 1: %0d", value);
    if (value != 1) errors = errors + 1;
    read_register(16'h0013, value);
    $display("SOURCES_MISSING lane 0: %0d", value);
    read_register(16'h0023, value);
    $display("SOURCES_MISSING lane 1: %0d", value);
    write(16'h0001, 64'd0);
    ring_idle(10);
    fetch(status, value);
    $display("fetch status after the run 0x%02h", status);
    while (core_cycle - 1 < strobe_cycle[0] + 5200) @(posedge clk);
    read_register(16'h0002, value);
    $display("STATUS after the stop 0x%0h", value);

    // Both lane clocks stand still once the lanes are idle
    lane_edges = 0;
    repeat (200) @(posedge clk);
    $display("lane clock edges in 200 idle cycles: %0d", lane_edges);
    if (lane_edges != 0) errors = errors + 1;

    // A core reset of the minimum length zeroes the outputs, and the
    // configuration starts over
    @(posedge clk);
    #1ps;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1ps;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    read_register(16'h0010, value);
    $display("RATIO of lane 0 after a core reset: 0x%0h", value);
    if (value != 0) errors = errors + 1;

    $display("records: lane 0 %0d, lane 1 %0d", records[0], records[1]);
    if (records[0] == 0 || records[1] == 0) errors = errors + 1;
    if (errors == 0) $display("PASS zlbp_smoke_tb");
    else $display("FAIL zlbp_smoke_tb: %0d errors", errors);
    $finish;
  end

endmodule
