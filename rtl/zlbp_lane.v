// ============================================================================
// zlbp_lane.v : one lane, from ADC pins to point records
// ============================================================================

module zlbp_lane #(
  parameter LANE_INDEX = 0
) (
  input         clk,
  input         rst,
  input         scan_en,

  input  [11:0] adc_i,
  input  [11:0] adc_q,
  input         adc_start,
  input  [9:0]  adc_steer,

  output        pt_valid,
  output [63:0] pt_data,

  output [47:0] list_word,
  input  [47:0] source_a_word,
  input  [47:0] source_b_word,

  input         control_run,
  input         start,
  input  [15:0] ratio,
  input  [3:0]  decay,
  input  [15:0] floor_min,
  output        idle,
  output        clearing,
  output        strobe_ignored,
  output [1:0]  sources_missing,

  input         table_active,
  input         cal_enable,
  input         floor_enable,
  input         table_write,
  input  [7:0]  table_address,
  input  [63:0] table_wdata,
  output [63:0] cal_rdata,
  output [63:0] floor_rdata,

  output        window_fetch,
  output [7:0]  window_address,
  input  [31:0] window_word,
  input  [63:0] window_head
);

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  wire lane_clk;
  wire active;

  zlbp_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | active | table_active),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Control and parameters
  // --------------------------------------------------------------------------

  wire         beam_start;
  wire [9:0]   beam_steer;
  wire [2:0]   beam_slot;
  wire [4:0]   beam_seq;
  wire         clear_window;
  wire         clear_start;
  wire [24:0]  queue_seq;
  wire [49:0]  queue_steer;
  wire [79:0]  queue_ratio;
  wire [19:0]  queue_decay;
  wire [79:0]  queue_floor_min;
  wire [24:0]  queue_delay;
  wire         cal_valid;
  wire [2:0]   cal_slot;
  wire [4:0]   cal_delay;

  zlbp_lane_control u_control (
    .clk             (lane_clk),
    .rst             (rst),
    .control_run     (control_run),
    .start           (start),
    .beam_start      (beam_start),
    .clearing        (clear_window),
    .clear_start     (clear_start),
    .status_clearing (clearing),
    .idle            (idle),
    .active          (active)
  );

  zlbp_param_queue u_queue (
    .clk             (lane_clk),
    .beam_start      (beam_start),
    .beam_slot       (beam_slot),
    .beam_seq        (beam_seq),
    .beam_steer      (beam_steer),
    .ratio           (ratio),
    .decay           (decay),
    .floor_min       (floor_min),
    .delay_valid     (cal_valid),
    .delay_slot      (cal_slot),
    .delay           (cal_delay),
    .queue_seq       (queue_seq),
    .queue_steer     (queue_steer),
    .queue_ratio     (queue_ratio),
    .queue_decay     (queue_decay),
    .queue_floor_min (queue_floor_min),
    .queue_delay     (queue_delay)
  );

  // --------------------------------------------------------------------------
  // Ingest and calibration
  // --------------------------------------------------------------------------

  wire        ing_valid;
  wire [9:0]  ing_pos;
  wire [2:0]  ing_slot;
  wire [11:0] ing_i;
  wire [11:0] ing_q;
  wire [23:0] cal_freq;
  wire [15:0] cal_trim;
  wire [15:0] cal_gain;

  zlbp_ingest u_ingest (
    .clk            (lane_clk),
    .rst            (rst),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_start      (adc_start),
    .adc_steer      (adc_steer),
    .run            (control_run),
    .clearing       (clear_window),
    .cal_delay      (cal_delay),
    .beam_start     (beam_start),
    .beam_steer     (beam_steer),
    .beam_slot      (beam_slot),
    .beam_seq       (beam_seq),
    .strobe_ignored (strobe_ignored),
    .ing_valid      (ing_valid),
    .ing_pos        (ing_pos),
    .ing_slot       (ing_slot),
    .ing_i          (ing_i),
    .ing_q          (ing_q)
  );

  zlbp_cal u_cal (
    .clk        (lane_clk),
    .rst        (rst),
    .test_en    (scan_en),
    .beam_start (beam_start),
    .beam_steer (beam_steer),
    .beam_slot  (beam_slot),
    .tbl_en     (cal_enable),
    .tbl_we     (table_write),
    .tbl_addr   (table_address),
    .tbl_wdata  (table_wdata),
    .tbl_rdata  (cal_rdata),
    .cal_valid  (cal_valid),
    .cal_slot   (cal_slot),
    .cal_freq   (cal_freq),
    .cal_trim   (cal_trim),
    .cal_gain   (cal_gain),
    .cal_delay  (cal_delay)
  );

  // --------------------------------------------------------------------------
  // Chirp correction and window
  // --------------------------------------------------------------------------

  wire [15:0] nco_cos;
  wire [15:0] nco_sin;
  wire [15:0] nco_sin_negated;
  wire        rot_valid;
  wire [9:0]  rot_pos;
  wire [2:0]  rot_slot;
  wire [15:0] rot_i;
  wire [15:0] rot_q;
  wire        win_valid;
  wire [9:0]  win_pos;
  wire [2:0]  win_slot;
  wire [15:0] win_i;
  wire [15:0] win_q;

  zlbp_nco u_nco (
    .clk             (lane_clk),
    .rst             (rst),
    .ing_valid       (ing_valid),
    .ing_pos         (ing_pos),
    .cal_freq        (cal_freq),
    .cal_trim        (cal_trim),
    .nco_cos         (nco_cos),
    .nco_sin         (nco_sin),
    .nco_sin_negated (nco_sin_negated)
  );

  zlbp_rotator u_rotator (
    .clk             (lane_clk),
    .rst             (rst),
    .ing_valid       (ing_valid),
    .ing_pos         (ing_pos),
    .ing_slot        (ing_slot),
    .ing_i           (ing_i),
    .ing_q           (ing_q),
    .nco_cos         (nco_cos),
    .nco_sin         (nco_sin),
    .nco_sin_negated (nco_sin_negated),
    .cal_gain        (cal_gain),
    .rot_valid       (rot_valid),
    .rot_pos         (rot_pos),
    .rot_slot        (rot_slot),
    .rot_i           (rot_i),
    .rot_q           (rot_q)
  );

  zlbp_window u_window (
    .clk         (lane_clk),
    .rst         (rst),
    .rot_valid   (rot_valid),
    .rot_pos     (rot_pos),
    .rot_slot    (rot_slot),
    .rot_i       (rot_i),
    .rot_q       (rot_q),
    .table_fetch (window_fetch),
    .table_addr  (window_address),
    .table_word  (window_word),
    .table_head  (window_head),
    .win_valid   (win_valid),
    .win_pos     (win_pos),
    .win_slot    (win_slot),
    .win_i       (win_i),
    .win_q       (win_q)
  );

  // --------------------------------------------------------------------------
  // Spectrum
  // --------------------------------------------------------------------------

  wire        fft_valid;
  wire [9:0]  fft_index;
  wire [2:0]  fft_slot;
  wire [15:0] fft_i;
  wire [15:0] fft_q;
  wire        mag_valid;
  wire [9:0]  mag_index;
  wire [2:0]  mag_slot;
  wire [31:0] mag_value;
  wire        spec_valid;
  wire [9:0]  spec_bin;
  wire [2:0]  spec_slot;
  wire [31:0] spec_value;

  zlbp_fft u_fft (
    .clk       (lane_clk),
    .rst       (rst),
    .test_en   (scan_en),
    .in_valid  (win_valid),
    .in_pos    (win_pos),
    .in_slot   (win_slot),
    .in_i      (win_i),
    .in_q      (win_q),
    .out_valid (fft_valid),
    .out_index (fft_index),
    .out_slot  (fft_slot),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  zlbp_mag u_mag (
    .clk       (lane_clk),
    .rst       (rst),
    .fft_valid (fft_valid),
    .fft_index (fft_index),
    .fft_slot  (fft_slot),
    .fft_i     (fft_i),
    .fft_q     (fft_q),
    .mag_valid (mag_valid),
    .mag_index (mag_index),
    .mag_slot  (mag_slot),
    .mag_value (mag_value)
  );

  zlbp_specbuf u_specbuf (
    .clk        (lane_clk),
    .rst        (rst),
    .test_en    (scan_en),
    .mag_valid  (mag_valid),
    .mag_index  (mag_index),
    .mag_slot   (mag_slot),
    .mag_value  (mag_value),
    .spec_valid (spec_valid),
    .spec_bin   (spec_bin),
    .spec_slot  (spec_slot),
    .spec_value (spec_value)
  );

  // --------------------------------------------------------------------------
  // Peaks, ghost rejection and records
  // --------------------------------------------------------------------------

  wire         peak_done;
  wire [2:0]   peak_slot;
  wire [3:0]   peak_count;
  wire [79:0]  peak_bin;
  wire [255:0] peak_mag;
  wire [255:0] peak_left;
  wire [255:0] peak_right;
  wire         decide;
  wire [2:0]   decide_slot;
  wire [3:0]   decide_count;
  wire [7:0]   decide_accept;
  wire [79:0]  decide_bin;
  wire [255:0] decide_mag;

  zlbp_peak u_peak (
    .clk        (lane_clk),
    .rst        (rst),
    .spec_valid (spec_valid),
    .spec_bin   (spec_bin),
    .spec_slot  (spec_slot),
    .spec_value (spec_value),
    .peak_done  (peak_done),
    .peak_slot  (peak_slot),
    .peak_count (peak_count),
    .peak_bin   (peak_bin),
    .peak_mag   (peak_mag),
    .peak_left  (peak_left),
    .peak_right (peak_right)
  );

  zlbp_ghost u_ghost (
    .clk               (lane_clk),
    .rst               (rst),
    .test_en           (scan_en),
    .clear_start       (clear_start),
    .peak_done         (peak_done),
    .peak_slot         (peak_slot),
    .peak_count        (peak_count),
    .peak_bin          (peak_bin),
    .peak_mag          (peak_mag),
    .queue_steer       (queue_steer),
    .queue_ratio       (queue_ratio),
    .queue_decay       (queue_decay),
    .queue_floor_min   (queue_floor_min),
    .list_word         (list_word),
    .source_a_word     (source_a_word),
    .source_b_word     (source_b_word),
    .tbl_en            (floor_enable),
    .tbl_we            (table_write),
    .tbl_addr          (table_address),
    .tbl_wdata         (table_wdata),
    .tbl_rdata         (floor_rdata),
    .decide            (decide),
    .decide_slot       (decide_slot),
    .decide_count      (decide_count),
    .decide_accept     (decide_accept),
    .decide_bin        (decide_bin),
    .decide_mag        (decide_mag),
    .missing_count_inc (sources_missing)
  );

  zlbp_stitch #(
    .LANE_INDEX (LANE_INDEX)
  ) u_stitch (
    .clk           (lane_clk),
    .rst           (rst),
    .peak_done     (peak_done),
    .peak_slot     (peak_slot),
    .peak_mag      (peak_mag),
    .peak_left     (peak_left),
    .peak_right    (peak_right),
    .decide        (decide),
    .decide_slot   (decide_slot),
    .decide_accept (decide_accept),
    .decide_bin    (decide_bin),
    .decide_mag    (decide_mag),
    .queue_seq     (queue_seq),
    .queue_steer   (queue_steer),
    .queue_delay   (queue_delay),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data)
  );

endmodule
