// ============================================================================
// zlbp_ghost.v : ghost rejection and neighbour list exchange
// ============================================================================

module zlbp_ghost (
  input          clk,
  input          rst,
  input          test_en,
  input          clear_start,

  input          peak_done,
  input  [2:0]   peak_slot,
  input  [3:0]   peak_count,
  input  [79:0]  peak_bin,
  input  [255:0] peak_mag,

  input  [49:0]  queue_steer,
  input  [79:0]  queue_ratio,
  input  [19:0]  queue_decay,
  input  [79:0]  queue_floor_min,

  output [47:0]  list_word,
  input  [47:0]  source_a_word,
  input  [47:0]  source_b_word,

  input          tbl_en,
  input          tbl_we,
  input  [7:0]   tbl_addr,
  input  [63:0]  tbl_wdata,
  output [63:0]  tbl_rdata,

  output         decide,
  output [2:0]   decide_slot,
  output [3:0]   decide_count,
  output [7:0]   decide_accept,
  output [79:0]  decide_bin,
  output [255:0] decide_mag,
  output [1:0]   missing_count_inc
);

  // --------------------------------------------------------------------------
  // Beam schedule
  // --------------------------------------------------------------------------

  // Ages are cycles since peak_done less one. The newest beam loads its
  // limits at 608, after the previous beam's floor pass. The judged beam
  // selects its cross lists at 1063 (own header + 1,054), takes late lists
  // from 1063 to 1066, reads the selected lists from 1071 to 1078, decides at
  // 1080 so that decide is high at 1081 (own header + 1,072), and starts its
  // floor pass at 1081.
  localparam [10:0] BANK_AGE   = 11'd608;
  localparam [10:0] SELECT_AGE = 11'd1063;
  localparam [10:0] LATE_LAST  = 11'd1066;
  localparam [10:0] READ_FIRST = 11'd1071;
  localparam [10:0] READ_LAST  = 11'd1078;
  localparam [10:0] DECIDE_AGE = 11'd1080;
  localparam [10:0] PASS_AGE   = 11'd1081;

  wire         newest_valid;
  wire [10:0]  newest_age;
  wire [2:0]   newest_slot;
  wire [79:0]  newest_bin;
  wire         judged_valid;
  wire [10:0]  judged_age;
  wire [9:0]   judged_steer;
  wire [3:0]   judged_count;
  wire [79:0]  entry_bin;

  // Each event is decoded a cycle early and registered, because it enables
  // wide register banks.
  reg       bank_load;
  reg       select;
  reg       late_window;
  reg       read_window;
  reg [2:0] read_position;
  reg       decide_load;
  reg       pass_start;

  always @(posedge clk) begin
    if (rst | clear_start) begin
      bank_load   <= 1'b0;
      select      <= 1'b0;
      late_window <= 1'b0;
      read_window <= 1'b0;
      decide_load <= 1'b0;
      pass_start  <= 1'b0;
    end else begin
      bank_load   <= newest_valid & (newest_age == BANK_AGE - 11'd1);
      select      <= judged_valid & (judged_age == SELECT_AGE - 11'd1);
      late_window <= judged_valid & (judged_age >= SELECT_AGE - 11'd1) & (judged_age < LATE_LAST);
      read_window <= judged_valid & (judged_age >= READ_FIRST - 11'd1) & (judged_age < READ_LAST);
      decide_load <= judged_valid & (judged_age == DECIDE_AGE - 11'd1);
      pass_start  <= judged_valid & (judged_age == PASS_AGE - 11'd1);
    end
  end

  always @(posedge clk) begin
    read_position <= judged_age[2:0] + 3'd2;
  end

  // --------------------------------------------------------------------------
  // Own lists
  // --------------------------------------------------------------------------

  wire        loop_active;
  wire [2:0]  loop_position;
  wire        own_compare;
  wire [9:0]  own_bin;
  wire [31:0] own_magnitude;

  zlbp_ghost_own u_own (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear_start),
    .peak_done      (peak_done),
    .peak_slot      (peak_slot),
    .peak_count     (peak_count),
    .peak_bin       (peak_bin),
    .peak_mag       (peak_mag),
    .queue_steer    (queue_steer),
    .loop_active    (loop_active),
    .loop_position  (loop_position),
    .list_word      (list_word),
    .read_compare   (own_compare),
    .read_bin       (own_bin),
    .read_magnitude (own_magnitude),
    .newest_valid   (newest_valid),
    .newest_age     (newest_age),
    .newest_slot    (newest_slot),
    .newest_bin     (newest_bin),
    .judged_valid   (judged_valid),
    .judged_age     (judged_age),
    .judged_slot    (decide_slot),
    .judged_count   (judged_count),
    .judged_steer   (judged_steer),
    .judged_bin     (decide_bin),
    .judged_mag     (decide_mag)
  );

  assign decide_count = judged_count;

  // --------------------------------------------------------------------------
  // Cross-aperture sources
  // --------------------------------------------------------------------------

  wire        source_a_valid;
  wire [41:0] source_a_peak;
  wire        source_a_missing;
  wire        source_b_valid;
  wire [41:0] source_b_peak;
  wire        source_b_missing;

  zlbp_ghost_source u_source_a (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear_start),
    .word          (source_a_word),
    .beam_steer    (judged_steer),
    .select        (select),
    .late_window   (late_window),
    .read_window   (read_window),
    .read_position (read_position),
    .peak_valid    (source_a_valid),
    .peak          (source_a_peak),
    .missing       (source_a_missing)
  );

  zlbp_ghost_source u_source_b (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear_start),
    .word          (source_b_word),
    .beam_steer    (judged_steer),
    .select        (select),
    .late_window   (late_window),
    .read_window   (read_window),
    .read_position (read_position),
    .peak_valid    (source_b_valid),
    .peak          (source_b_peak),
    .missing       (source_b_missing)
  );

  reg [1:0] missing_q;

  always @(posedge clk) begin
    if (rst | clear_start) begin
      missing_q <= 2'd0;
    end else if (decide_load) begin
      missing_q <= {1'b0, source_a_missing} + {1'b0, source_b_missing};
    end else begin
      missing_q <= 2'd0;
    end
  end

  assign missing_count_inc = missing_q;

  // --------------------------------------------------------------------------
  // Candidates and decision
  // --------------------------------------------------------------------------

  reg  [15:0]  newest_ratio;
  reg  [3:0]   newest_decay;
  reg  [15:0]  newest_floor_min;
  wire         floor_read;
  wire [7:0]   floor_address;
  wire [63:0]  floor_data;
  wire [127:0] raise_code;
  wire [3:0]   decay_shift;

  always @(*) begin
    case (newest_slot)
      3'd0: begin
        newest_ratio = queue_ratio[15:0];
        newest_decay = queue_decay[3:0];
        newest_floor_min = queue_floor_min[15:0];
      end
      3'd1: begin
        newest_ratio = queue_ratio[31:16];
        newest_decay = queue_decay[7:4];
        newest_floor_min = queue_floor_min[31:16];
      end
      3'd2: begin
        newest_ratio = queue_ratio[47:32];
        newest_decay = queue_decay[11:8];
        newest_floor_min = queue_floor_min[47:32];
      end
      3'd3: begin
        newest_ratio = queue_ratio[63:48];
        newest_decay = queue_decay[15:12];
        newest_floor_min = queue_floor_min[63:48];
      end
      default: begin
        newest_ratio = queue_ratio[79:64];
        newest_decay = queue_decay[19:16];
        newest_floor_min = queue_floor_min[79:64];
      end
    endcase
  end

  zlbp_ghost_judge u_judge (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear_start),
    .bank_load      (bank_load),
    .newest_bin     (newest_bin),
    .ratio          (newest_ratio),
    .decay          (newest_decay),
    .floor_min      (newest_floor_min),
    .own_compare    (own_compare),
    .own_bin        (own_bin),
    .own_magnitude  (own_magnitude),
    .source_a_valid (source_a_valid),
    .source_a_peak  (source_a_peak),
    .source_b_valid (source_b_valid),
    .source_b_peak  (source_b_peak),
    .floor_data     (floor_data),
    .decide_load    (decide_load),
    .judged_count   (judged_count),
    .entry_bin      (entry_bin),
    .loop_active    (loop_active),
    .loop_position  (loop_position),
    .floor_read     (floor_read),
    .floor_address  (floor_address),
    .decide         (decide),
    .decide_accept  (decide_accept),
    .raise_code     (raise_code),
    .decay_shift    (decay_shift)
  );

  // --------------------------------------------------------------------------
  // Floor table
  // --------------------------------------------------------------------------

  wire        mem_ce;
  wire        mem_we;
  wire [7:0]  mem_addr;
  wire [63:0] mem_wdata;
  wire [63:0] mem_rdata;

  zlbp_ghost_pass u_pass (
    .clk           (clk),
    .rst           (rst),
    .clear_start   (clear_start),
    .tbl_en        (tbl_en),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .floor_read    (floor_read),
    .floor_address (floor_address),
    .pass_start    (pass_start),
    .decay_shift   (decay_shift),
    .bank_bin      (entry_bin),
    .raise_code    (raise_code),
    .accepted      (decide_accept),
    .floor_data    (floor_data),
    .mem_ce        (mem_ce),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata)
  );

  zlbp_ram_256x64 u_floor (
    .clk     (clk),
    .test_en (test_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  assign tbl_rdata = floor_data;

endmodule
