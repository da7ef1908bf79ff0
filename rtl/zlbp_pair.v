// ============================================================================
// zlbp_pair.v : two abutted zlbp macros, west and east
// ============================================================================

module zlbp_pair (
  clk,
  cfg_clk,
  rst_n,
  cfg_rst_n,
  adc_i,
  adc_q,
  adc_start,
  adc_steer,
  pt_valid,
  pt_data,
  nbrw_in,
  nbrw_out,
  nbre_in,
  nbre_out,
  ring_in,
  ring_out,
  scan_en,
  test_mode,
  scan_in,
  scan_out
);

  localparam LANES       = 2;
  localparam SCAN_CHAINS = 36;

  input                       clk;
  input                       cfg_clk;
  input                       rst_n;
  input                       cfg_rst_n;

  input  [24*LANES-1:0]       adc_i;
  input  [24*LANES-1:0]       adc_q;
  input  [2*LANES-1:0]        adc_start;
  input  [20*LANES-1:0]       adc_steer;

  output [2*LANES-1:0]        pt_valid;
  output [128*LANES-1:0]      pt_data;

  input  [47:0]               nbrw_in;
  output [47:0]               nbrw_out;
  input  [47:0]               nbre_in;
  output [47:0]               nbre_out;

  input  [8:0]                ring_in;
  output [8:0]                ring_out;

  input                       scan_en;
  input                       test_mode;
  input  [2*SCAN_CHAINS-1:0]  scan_in;
  output [2*SCAN_CHAINS-1:0]  scan_out;

  // --------------------------------------------------------------------------
  // Abutment nets
  // --------------------------------------------------------------------------

  wire [47:0] west_to_east;
  wire [47:0] east_to_west;
  wire [8:0]  ring_between;

  // --------------------------------------------------------------------------
  // West macro, lanes 0 and 1
  // --------------------------------------------------------------------------

  zlbp u_west (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .adc_i     (adc_i[12*LANES-1:0]),
    .adc_q     (adc_q[12*LANES-1:0]),
    .adc_start (adc_start[LANES-1:0]),
    .adc_steer (adc_steer[10*LANES-1:0]),
    .pt_valid  (pt_valid[LANES-1:0]),
    .pt_data   (pt_data[64*LANES-1:0]),
    .nbrw_in   (nbrw_in),
    .nbrw_out  (nbrw_out),
    .nbre_in   (east_to_west),
    .nbre_out  (west_to_east),
    .ring_in   (ring_in),
    .ring_out  (ring_between),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SCAN_CHAINS-1:0]),
    .scan_out  (scan_out[SCAN_CHAINS-1:0])
  );

  // --------------------------------------------------------------------------
  // East macro, lanes 2 and 3
  // --------------------------------------------------------------------------

  zlbp u_east (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .adc_i     (adc_i[24*LANES-1:12*LANES]),
    .adc_q     (adc_q[24*LANES-1:12*LANES]),
    .adc_start (adc_start[2*LANES-1:LANES]),
    .adc_steer (adc_steer[20*LANES-1:10*LANES]),
    .pt_valid  (pt_valid[2*LANES-1:LANES]),
    .pt_data   (pt_data[128*LANES-1:64*LANES]),
    .nbrw_in   (west_to_east),
    .nbrw_out  (east_to_west),
    .nbre_in   (nbre_in),
    .nbre_out  (nbre_out),
    .ring_in   (ring_between),
    .ring_out  (ring_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2*SCAN_CHAINS-1:SCAN_CHAINS]),
    .scan_out  (scan_out[2*SCAN_CHAINS-1:SCAN_CHAINS])
  );

endmodule
