// ============================================================================
// zlbp_fft_folded_rom.v : twiddles rebuilt from a first-octant table
// ============================================================================

module zlbp_fft_folded_rom #(
  parameter PAIR = 0
) (
  input               clk,
  input  [9-2*PAIR:0] index,
  output [15:0]       coef_cos,
  output [16:0]       coef_difference,
  output [16:0]       coef_negated_sum
);

  localparam INDEX_BITS  = 10 - 2 * PAIR;
  localparam OFFSET_BITS = INDEX_BITS - 3;

  // --------------------------------------------------------------------------
  // Octant table, mirrored in odd octants
  // --------------------------------------------------------------------------

  wire [2:0]             octant;
  wire [OFFSET_BITS-1:0] offset;
  wire [OFFSET_BITS:0]   entry;
  wire [15:0]            table_cos;
  wire [15:0]            table_sin;

  assign octant = index[INDEX_BITS-1:OFFSET_BITS];
  assign offset = index[OFFSET_BITS-1:0];
  assign entry  = octant[0] ? ({1'b1, {OFFSET_BITS{1'b0}}} - {1'b0, offset}) : {1'b0, offset};

  generate
    if (PAIR == 0) begin : pair_0
      zlbp_fft_octant0 u_octant (
        .clk   (clk),
        .index (entry),
        .cos   (table_cos),
        .sin   (table_sin)
      );
    end else begin : pair_1
      zlbp_fft_octant1 u_octant (
        .clk   (clk),
        .index (entry),
        .cos   (table_cos),
        .sin   (table_sin)
      );
    end
  endgenerate

  reg [2:0] octant_q;
  reg       entry_zero;

  always @(posedge clk) begin
    octant_q   <= octant;
    entry_zero <= (entry == {(OFFSET_BITS+1){1'b0}});
  end

  // --------------------------------------------------------------------------
  // Swap and signs by octant
  // --------------------------------------------------------------------------

  wire        swap;
  wire        cos_negative;
  wire        sin_negative;
  wire [15:0] cos_magnitude;
  wire [15:0] sin_magnitude;
  wire [16:0] cos_inverted;
  wire [16:0] sin_inverted;
  wire        cos_increment;
  wire        sin_increment;

  assign swap          = octant_q[0] ^ octant_q[1];
  assign cos_negative  = octant_q[1] ^ octant_q[2];
  assign sin_negative  = ~octant_q[2];
  assign cos_magnitude = swap ? table_sin : table_cos;
  assign sin_magnitude = swap ? table_cos : table_sin;

  // A negated value is the inverted magnitude plus an increment, which the
  // adders below take as extra carries. The table holds 1.0 as 32767, and
  // negated it must become -32768, so its increment is left out.
  assign cos_inverted  = {1'b0, cos_magnitude} ^ {17{cos_negative}};
  assign sin_inverted  = {1'b0, sin_magnitude} ^ {17{sin_negative}};
  assign cos_increment = cos_negative & ~(entry_zero & ~swap);
  assign sin_increment = sin_negative & ~(entry_zero & swap);

  // --------------------------------------------------------------------------
  // Coefficient register
  // --------------------------------------------------------------------------

  reg [15:0] cos_q;
  reg [16:0] difference_q;
  reg [16:0] negated_sum_q;

  // The multiplier takes -(cos + sin), the complement of both terms
  always @(posedge clk) begin
    cos_q         <= cos_inverted[15:0] + {15'd0, cos_increment};
    difference_q  <= sin_inverted + ~cos_inverted + {16'd0, sin_increment} + {16'd0, ~cos_increment};
    negated_sum_q <= ~cos_inverted + ~sin_inverted + {16'd0, ~cos_increment} + {16'd0, ~sin_increment};
  end

  assign coef_cos         = cos_q;
  assign coef_difference  = difference_q;
  assign coef_negated_sum = negated_sum_q;

endmodule
