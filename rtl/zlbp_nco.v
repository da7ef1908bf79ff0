// ============================================================================
// zlbp_nco.v : chirp NCO with quarter-wave sine table
// ============================================================================

module zlbp_nco (
  input             clk,
  input             rst,

  input             ing_valid,
  input      [9:0]  ing_pos,

  input      [23:0] cal_freq,
  input      [15:0] cal_trim,

  output reg [15:0] nco_cos,
  output reg [15:0] nco_sin,
  output reg [15:0] nco_sin_negated
);

  // --------------------------------------------------------------------------
  // Sample tags, delayed to line up with the rotator
  // --------------------------------------------------------------------------

  reg [2:0] tag_valid;
  reg [2:0] tag_first;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[1:0], ing_valid};
    end
  end

  always @(posedge clk) begin
    tag_first <= {tag_first[1:0], ing_pos == 10'd0};
  end

  // --------------------------------------------------------------------------
  // Phase and frequency accumulators
  // --------------------------------------------------------------------------

  reg [23:0] phase;
  reg [23:0] freq;
  reg [23:0] trim;

  always @(posedge clk) begin
    if (tag_valid[2]) begin
      if (tag_first[2]) begin
        phase <= 24'd0;
        freq  <= cal_freq;
        trim  <= {{8{cal_trim[15]}}, cal_trim};
      end else begin
        phase <= phase + freq;
        freq  <= freq + trim;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quarter-wave lookup
  // --------------------------------------------------------------------------

  wire [14:0] table_direct;
  wire [14:0] table_mirror;

  zlbp_sine_table u_sine (
    .index  (phase[21:14]),
    .direct (table_direct),
    .mirror (table_mirror)
  );

  reg [14:0] direct;
  reg [14:0] mirror;
  reg [1:0]  quadrant;

  always @(posedge clk) begin
    direct   <= table_direct;
    mirror   <= table_mirror;
    quadrant <= phase[23:22];
  end

  // --------------------------------------------------------------------------
  // Quadrant symmetry
  // --------------------------------------------------------------------------

  wire [15:0] sin_magnitude;
  wire [15:0] cos_magnitude;
  wire        cos_negative;

  assign sin_magnitude = {1'b0, quadrant[0] ? mirror : direct};
  assign cos_magnitude = {1'b0, quadrant[0] ? direct : mirror};
  assign cos_negative  = quadrant[0] ^ quadrant[1];

  always @(posedge clk) begin
    nco_sin         <= quadrant[1] ? -sin_magnitude : sin_magnitude;
    nco_sin_negated <= quadrant[1] ? sin_magnitude : -sin_magnitude;
    nco_cos         <= cos_negative ? -cos_magnitude : cos_magnitude;
  end

endmodule
