// ============================================================================
// zlbp.v : Zumbrota-LBP two-lane lidar beat processor macro
// ============================================================================

module zlbp #(
  parameter LANES = 2
) (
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

  localparam SCAN_CHAINS = 36;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  input                     clk;
  input                     cfg_clk;
  input                     rst_n;
  input                     cfg_rst_n;

  input  [12*LANES-1:0]     adc_i;
  input  [12*LANES-1:0]     adc_q;
  input  [LANES-1:0]        adc_start;
  input  [10*LANES-1:0]     adc_steer;

  output [LANES-1:0]        pt_valid;
  output [64*LANES-1:0]     pt_data;

  input  [47:0]             nbrw_in;
  output [47:0]             nbrw_out;
  input  [47:0]             nbre_in;
  output [47:0]             nbre_out;

  input  [8:0]              ring_in;
  output [8:0]              ring_out;

  input                     scan_en;
  input                     test_mode;
  input  [SCAN_CHAINS-1:0]  scan_in;
  output [SCAN_CHAINS-1:0]  scan_out;

  // Chains are stitched after placement
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire rst;
  wire cfg_rst;

  zlbp_reset_sync u_reset_core (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (rst)
  );

  zlbp_reset_sync u_reset_ring (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .rst     (cfg_rst)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  wire        take;
  wire        take_write;
  wire [15:0] take_address;
  wire [63:0] take_data;
  wire        fetch;
  wire        ready;
  wire        error;
  wire        overrun;
  wire        busy;
  wire [63:0] answer_data;
  wire        request;
  wire        request_write;
  wire [15:0] request_address;
  wire [63:0] request_data;
  wire        acknowledge;
  wire        acknowledge_error;
  wire [63:0] acknowledge_data;

  zlbp_ring u_ring (
    .clk          (cfg_clk),
    .rst          (cfg_rst),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .take         (take),
    .take_write   (take_write),
    .take_address (take_address),
    .take_data    (take_data),
    .fetch        (fetch),
    .ready        (ready),
    .error        (error),
    .overrun      (overrun),
    .busy         (busy),
    .answer_data  (answer_data)
  );

  zlbp_ring_handshake u_ring_handshake (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .take              (take),
    .take_write        (take_write),
    .take_address      (take_address),
    .take_data         (take_data),
    .fetch             (fetch),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .ready             (ready),
    .error             (error),
    .overrun           (overrun),
    .busy              (busy),
    .answer_data       (answer_data)
  );

  // --------------------------------------------------------------------------
  // Core side of the handshake and registers
  // --------------------------------------------------------------------------

  wire                access;
  wire                refused;
  wire                table_access;
  wire [63:0]         register_data;
  wire [63:0]         table_data;
  wire                table_capture;
  wire                table_active;
  wire [LANES-1:0]    lane_idle;
  wire [LANES-1:0]    lane_clearing;
  wire [LANES-1:0]    strobe_ignored;
  wire [2*LANES-1:0]  sources_missing;
  wire [LANES-1:0]    run;
  wire [LANES-1:0]    start;
  wire [16*LANES-1:0] ratio;
  wire [4*LANES-1:0]  decay;
  wire [16*LANES-1:0] floor_min;
  wire [LANES-1:0]    cal_enable;
  wire [LANES-1:0]    floor_enable;
  wire                window_enable;
  wire                table_write;
  wire [7:0]          table_address;
  wire [63:0]         table_wdata;
  wire [64*LANES-1:0] cal_rdata;
  wire [64*LANES-1:0] floor_rdata;
  wire [31:0]         window_rdata;
  wire [LANES-1:0]    lane_table_active;

  zlbp_core_handshake u_core_handshake (
    .clk               (clk),
    .rst               (rst),
    .request           (request),
    .request_write     (request_write),
    .access            (access),
    .refused           (refused),
    .table_access      (table_access),
    .register_data     (register_data),
    .table_data        (table_data),
    .table_capture     (table_capture),
    .table_active      (table_active),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data)
  );

  zlbp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .access            (access),
    .table_capture     (table_capture),
    .table_active      (table_active),
    .refused           (refused),
    .table_access      (table_access),
    .register_data     (register_data),
    .table_data        (table_data),
    .lane_idle         (lane_idle),
    .lane_clearing     (lane_clearing),
    .strobe_ignored    (strobe_ignored),
    .sources_missing   (sources_missing),
    .run               (run),
    .start             (start),
    .ratio             (ratio),
    .decay             (decay),
    .floor_min         (floor_min),
    .cal_enable        (cal_enable),
    .floor_enable      (floor_enable),
    .window_enable     (window_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .cal_rdata         (cal_rdata),
    .floor_rdata       (floor_rdata),
    .window_rdata      (window_rdata),
    .lane_table_active (lane_table_active)
  );

  // --------------------------------------------------------------------------
  // Shared window table
  // --------------------------------------------------------------------------

  wire [LANES-1:0]    window_fetch;
  wire [8*LANES-1:0]  window_address;
  wire [32*LANES-1:0] window_word;
  wire [63:0]         window_head;

  zlbp_wintable #(
    .LANES (LANES)
  ) u_wintable (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .table_fetch (window_fetch),
    .table_addr  (window_address),
    .table_word  (window_word),
    .table_head  (window_head),
    .tbl_en      (window_enable),
    .tbl_we      (table_write),
    .tbl_addr    (table_address),
    .tbl_wdata   (table_wdata[31:0]),
    .tbl_rdata   (window_rdata)
  );

  // --------------------------------------------------------------------------
  // Neighbour buses
  // --------------------------------------------------------------------------

  wire [48*LANES-1:0] list_word;
  wire [48*LANES-1:0] source_a_word;
  wire [48*LANES-1:0] source_b_word;

  zlbp_nbr_link #(
    .LANES (LANES)
  ) u_link (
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
  // Lanes
  // --------------------------------------------------------------------------

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      zlbp_lane #(
        .LANE_INDEX (lane)
      ) u_lane (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .adc_i           (adc_i[12*lane +: 12]),
        .adc_q           (adc_q[12*lane +: 12]),
        .adc_start       (adc_start[lane]),
        .adc_steer       (adc_steer[10*lane +: 10]),
        .pt_valid        (pt_valid[lane]),
        .pt_data         (pt_data[64*lane +: 64]),
        .list_word       (list_word[48*lane +: 48]),
        .source_a_word   (source_a_word[48*lane +: 48]),
        .source_b_word   (source_b_word[48*lane +: 48]),
        .control_run     (run[lane]),
        .start           (start[lane]),
        .ratio           (ratio[16*lane +: 16]),
        .decay           (decay[4*lane +: 4]),
        .floor_min       (floor_min[16*lane +: 16]),
        .idle            (lane_idle[lane]),
        .clearing        (lane_clearing[lane]),
        .strobe_ignored  (strobe_ignored[lane]),
        .sources_missing (sources_missing[2*lane +: 2]),
        .table_active    (lane_table_active[lane]),
        .cal_enable      (cal_enable[lane]),
        .floor_enable    (floor_enable[lane]),
        .table_write     (table_write),
        .table_address   (table_address),
        .table_wdata     (table_wdata),
        .cal_rdata       (cal_rdata[64*lane +: 64]),
        .floor_rdata     (floor_rdata[64*lane +: 64]),
        .window_fetch    (window_fetch[lane]),
        .window_address  (window_address[8*lane +: 8]),
        .window_word     (window_word[32*lane +: 32]),
        .window_head     (window_head)
      );

    end
  endgenerate

endmodule
