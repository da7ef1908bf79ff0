// ============================================================================
// zlbp_nbr_link.v : neighbour port registers and cross-lane list pipeline
// ============================================================================

module zlbp_nbr_link #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst,
  input      [47:0]         nbrw_in,
  input      [47:0]         nbre_in,
  output reg [47:0]         nbrw_out,
  output reg [47:0]         nbre_out,
  input      [48*LANES-1:0] list_word,
  output     [48*LANES-1:0] source_a_word,
  output     [48*LANES-1:0] source_b_word
);

  // A list from the other lane arrives two cycles after its header leaves on
  // the edge bus, and every ghost input lags the arrival by one cycle.
  localparam CROSS_STAGES = 4;

  reg  [47:0] west_in;
  reg  [47:0] east_in;
  reg         accept;
  wire        open;
  wire [47:0] west_word;
  wire [47:0] east_word;

  // --------------------------------------------------------------------------
  // Edge port registers
  // --------------------------------------------------------------------------

  // The input registers have no reset, so only buffers sit between pin and
  // flop. Their words are masked during the reset and one cycle after it.
  always @(posedge clk) begin
    west_in <= nbrw_in;
    east_in <= nbre_in;
  end

  always @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
    end
    else begin
      accept <= 1'b1;
    end
  end

  assign open = accept & ~rst;
  assign west_word = open ? west_in : 48'd0;
  assign east_word = open ? east_in : 48'd0;

  always @(posedge clk) begin
    if (rst) begin
      nbrw_out <= 48'd0;
      nbre_out <= 48'd0;
    end
    else begin
      nbrw_out <= list_word[47:0];
      nbre_out <= list_word[48*(LANES-1) +: 48];
    end
  end

  // --------------------------------------------------------------------------
  // Ghost sources
  // --------------------------------------------------------------------------

  generate
    if (LANES == 2) begin : g_cross

      reg [47:0] east_bound [0:CROSS_STAGES-1];
      reg [47:0] west_bound [0:CROSS_STAGES-1];

      integer stage;

      // Pipeline across the centre line
      always @(posedge clk) begin
        east_bound[0] <= list_word[47:0];
        west_bound[0] <= list_word[95:48];
        for (stage = 1; stage < CROSS_STAGES; stage = stage + 1) begin
          east_bound[stage] <= east_bound[stage-1];
          west_bound[stage] <= west_bound[stage-1];
        end
      end

      assign source_a_word[47:0] = open ? west_bound[CROSS_STAGES-1] : 48'd0;
      assign source_a_word[95:48] = open ? east_bound[CROSS_STAGES-1] : 48'd0;
      assign source_b_word[47:0] = west_word;
      assign source_b_word[95:48] = east_word;

    end
    else begin : g_single

      assign source_a_word = west_word;
      assign source_b_word = east_word;

    end
  endgenerate

endmodule
