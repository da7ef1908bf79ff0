// ============================================================================
// zlbp_ghost_judge.v : candidate limits, neighbour compares and decision
// ============================================================================

module zlbp_ghost_judge (
  input          clk,
  input          rst,
  input          clear,
  input          bank_load,
  input  [79:0]  newest_bin,
  input  [15:0]  ratio,
  input  [3:0]   decay,
  input  [15:0]  floor_min,
  input          own_compare,
  input  [9:0]   own_bin,
  input  [31:0]  own_magnitude,
  input          source_a_valid,
  input  [41:0]  source_a_peak,
  input          source_b_valid,
  input  [41:0]  source_b_peak,
  input  [63:0]  floor_data,
  input          decide_load,
  input  [3:0]   judged_count,
  output [79:0]  entry_bin,
  output         loop_active,
  output [2:0]   loop_position,
  output         floor_read,
  output [7:0]   floor_address,
  output         decide,
  output [7:0]   decide_accept,
  output [127:0] raise_code,
  output [3:0]   decay_shift
);

  // The neighbour rule m < (R * M) >> 16 is rewritten as M > L with
  // L = floor((m * 2^16 + 65535) / R), all ones when m >> 16 >= R. So each
  // candidate needs one division before the lists come in, and a neighbour
  // peak needs only compares, which keeps the late cross lists off any
  // multiplier.

  // --------------------------------------------------------------------------
  // Beam parameters
  // --------------------------------------------------------------------------

  // Bins are held inverted to keep inverters off the copy
  reg [79:0] bin_inverted;
  reg [15:0] ratio_q;
  reg [3:0]  decay_q;
  reg [15:0] floor_min_q;

  always @(posedge clk) begin
    if (bank_load) begin
      bin_inverted <= ~newest_bin;
      ratio_q      <= ratio;
      decay_q      <= decay;
      floor_min_q  <= floor_min;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate loop
  // --------------------------------------------------------------------------

  // 34 steps per candidate: step 0 loads the candidate and starts its floor
  // read, 1 encodes m, 1 to 16 multiply, 3 checks the floor, 17 encodes the
  // raise value and 2 to 33 divide.
  reg       busy;
  reg [2:0] entry;
  reg [5:0] step;

  always @(posedge clk) begin
    if (rst | clear) begin
      busy <= 1'b0;
    end else if (bank_load) begin
      busy <= 1'b1;
    end else if (busy & (step == 6'd33) & (entry == 3'd7)) begin
      busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (bank_load) begin
      entry <= 3'd0;
      step  <= 6'd0;
    end else if (busy) begin
      if (step == 6'd33) begin
        entry <= entry + 3'd1;
        step  <= 6'd0;
      end else begin
        step  <= step + 6'd1;
      end
    end
  end

  wire work_load;
  wire multiply;
  wire divide_first;
  wire divide;
  wire floor_check;
  wire raise_store;

  assign work_load    = busy & (step == 6'd0);
  assign multiply     = busy & (step >= 6'd1) & (step <= 6'd16);
  assign divide_first = busy & (step == 6'd1);
  assign divide       = busy & (step >= 6'd2);
  assign floor_check  = busy & (step == 6'd3);
  assign raise_store  = busy & (step == 6'd17);

  // --------------------------------------------------------------------------
  // Compare unit inputs
  // --------------------------------------------------------------------------

  // Unit 0 takes the own lists and source A and holds the candidate during
  // the loop. Unit 1 takes source B.
  reg [9:0]  unit0_bin;
  reg [31:0] unit0_mag;
  reg        unit0_valid;
  reg [9:0]  unit1_bin;
  reg [31:0] unit1_mag;
  reg        unit1_valid;

  always @(posedge clk) begin
    if (own_compare | work_load) begin
      unit0_bin <= own_bin;
      unit0_mag <= own_magnitude;
    end else if (source_a_valid) begin
      unit0_bin <= source_a_peak[41:32];
      unit0_mag <= source_a_peak[31:0];
    end
  end

  always @(posedge clk) begin
    if (source_b_valid) begin
      unit1_bin <= source_b_peak[41:32];
      unit1_mag <= source_b_peak[31:0];
    end
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      unit0_valid <= 1'b0;
      unit1_valid <= 1'b0;
    end else begin
      unit0_valid <= own_compare | source_a_valid;
      unit1_valid <= source_b_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Raise product
  // --------------------------------------------------------------------------

  // Shift and add from the low ratio bit. Only the upper 32 bits are kept,
  // which is exactly (R * m) >> 16 after sixteen steps. The register holds
  // the candidate itself at step 1, so that one encoder without an input
  // multiplexer serves both the floor check and the raise value.
  reg  [31:0] high;
  reg         ratio_bit;
  reg         first;
  wire [32:0] high_sum;

  // The ratio bit of step n is picked at step n - 1
  always @(posedge clk) begin
    ratio_bit <= ratio_q[step[3:0]];
    first     <= work_load;
  end

  assign high_sum = {1'b0, high & {32{~first}}} + (ratio_bit ? {1'b0, unit0_mag} : 33'd0);

  always @(posedge clk) begin
    if (work_load) begin
      high <= own_magnitude;
    end else if (multiply) begin
      high <= high_sum[32:1];
    end
  end

  // --------------------------------------------------------------------------
  // Floor codes
  // --------------------------------------------------------------------------

  wire [15:0] encoded;
  reg  [15:0] work_code;
  wire [15:0] floor_code;

  assign floor_code = floor_data[16*unit0_bin[1:0] +: 16];

  zlbp_ghost_encode u_encode (
    .value (high),
    .code  (encoded)
  );

  always @(posedge clk) begin
    if (divide_first) begin
      work_code <= encoded;
    end
  end

  // --------------------------------------------------------------------------
  // Limit division
  // --------------------------------------------------------------------------

  reg  [15:0] remainder;
  reg  [30:0] quotient;
  reg         never;
  wire [4:0]  divide_index;
  wire        dividend_bit;
  wire [16:0] partial;
  wire [16:0] reduced;
  wire        fits;

  assign divide_index = step[4:0] - 5'd2;
  assign dividend_bit = divide_index[4] | unit0_mag[{1'b0, ~divide_index[3:0]}];
  assign partial      = {remainder, dividend_bit};
  assign reduced      = partial - {1'b0, ratio_q};
  assign fits         = never | ~reduced[16];

  always @(posedge clk) begin
    if (divide_first) begin
      remainder <= unit0_mag[31:16];
      never     <= unit0_mag[31:16] >= ratio_q;
    end else if (divide) begin
      remainder <= fits ? reduced[15:0] : partial[15:0];
      quotient  <= {quotient[29:0], fits};
    end
  end

  // --------------------------------------------------------------------------
  // Per-candidate results
  // --------------------------------------------------------------------------

  wire [7:0]   floor_reject;
  wire [255:0] limit;
  wire [127:0] raise;

  genvar e;

  generate
    for (e = 0; e < 8; e = e + 1) begin : candidate
      reg [31:0] limit_q;
      reg [15:0] raise_q;
      reg        floor_q;

      always @(posedge clk) begin
        if (divide & (step == 6'd33) & (entry == e)) begin
          limit_q <= {quotient, fits};
        end
      end

      always @(posedge clk) begin
        if (raise_store & (entry == e)) begin
          raise_q <= encoded;
        end
      end

      // The bin's floor is the larger of the table's code and the beam's minimum
      always @(posedge clk) begin
        if (floor_check & (entry == e)) begin
          floor_q <= (work_code < floor_code) | (work_code < floor_min_q);
        end
      end

      assign limit[32*e +: 32] = limit_q;
      assign raise[16*e +: 16] = raise_q;
      assign floor_reject[e]   = floor_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Neighbour compares
  // --------------------------------------------------------------------------

  // Hits are registered before they are gathered, so the last read of the
  // window (age 1078) still counts at the decision (age 1080).
  wire [7:0] hit0;
  wire [7:0] hit1;
  reg  [7:0] hit_q;
  reg  [7:0] neighbour_reject;

  zlbp_ghost_compare u_compare0 (
    .valid       (unit0_valid),
    .bin         (unit0_bin),
    .magnitude   (unit0_mag),
    .entry_bin   (entry_bin),
    .entry_limit (limit),
    .hit         (hit0)
  );

  zlbp_ghost_compare u_compare1 (
    .valid       (unit1_valid),
    .bin         (unit1_bin),
    .magnitude   (unit1_mag),
    .entry_bin   (entry_bin),
    .entry_limit (limit),
    .hit         (hit1)
  );

  always @(posedge clk) begin
    if (rst | clear | bank_load) begin
      hit_q            <= 8'd0;
      neighbour_reject <= 8'd0;
    end else begin
      hit_q            <= hit0 | hit1;
      neighbour_reject <= neighbour_reject | hit_q;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  reg        decide_q;
  reg  [7:0] accept_q;
  wire [7:0] count_mask;

  assign count_mask = ~(8'hff << judged_count);

  always @(posedge clk) begin
    if (rst | clear) begin
      decide_q <= 1'b0;
      accept_q <= 8'd0;
    end else begin
      decide_q <= decide_load;
      if (decide_load) begin
        accept_q <= count_mask & ~floor_reject & ~(neighbour_reject | hit_q);
      end
    end
  end

  assign entry_bin     = ~bin_inverted;
  assign loop_active   = busy;
  assign loop_position = entry;
  assign floor_read    = work_load;
  assign floor_address = own_bin[9:2];
  assign decide        = decide_q;
  assign decide_accept = accept_q;
  assign raise_code    = raise;
  assign decay_shift   = decay_q;

endmodule
