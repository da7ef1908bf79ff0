// ============================================================================
// zlbp_regs.v : configuration registers, counters and table access
// ============================================================================

module zlbp_regs #(
  parameter LANES = 2
) (
  input                     clk,
  input                     rst,
  input                     request_write,
  input      [15:0]         request_address,
  input      [63:0]         request_data,
  input                     access,
  input                     table_capture,
  input                     table_active,
  output                    refused,
  output                    table_access,
  output reg [63:0]         register_data,
  output reg [63:0]         table_data,
  input      [LANES-1:0]    lane_idle,
  input      [LANES-1:0]    lane_clearing,
  input      [LANES-1:0]    strobe_ignored,
  input      [2*LANES-1:0]  sources_missing,
  output reg [LANES-1:0]    run,
  output reg [LANES-1:0]    start,
  output     [16*LANES-1:0] ratio,
  output     [4*LANES-1:0]  decay,
  output     [16*LANES-1:0] floor_min,
  output reg [LANES-1:0]    cal_enable,
  output reg [LANES-1:0]    floor_enable,
  output reg                window_enable,
  output reg                table_write,
  output reg [7:0]          table_address,
  output reg [63:0]         table_wdata,
  input      [64*LANES-1:0] cal_rdata,
  input      [64*LANES-1:0] floor_rdata,
  input      [31:0]         window_rdata,
  output     [LANES-1:0]    lane_table_active
);

  localparam [31:0] ID_CODE        = 32'h5A4C4250;
  localparam [11:0] OFFSET_ID      = 12'h000;
  localparam [11:0] OFFSET_CONTROL = 12'h001;
  localparam [11:0] OFFSET_STATUS  = 12'h002;
  localparam [1:0]  LANE_RATIO     = 2'd0;
  localparam [1:0]  LANE_DECAY     = 2'd1;
  localparam [1:0]  LANE_IGNORED   = 2'd2;
  localparam [1:0]  LANE_MISSING   = 2'd3;
  localparam [3:0]  LANE_FLOOR_MIN = 4'd4;
  localparam [3:0]  SPACE_WINDOW   = 4'd5;
  localparam [15:0] COUNT_MAX      = 16'hFFFF;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  wire [3:0]       space;
  wire [11:0]      offset;
  wire [7:0]       word;
  wire             registers;
  wire             in_table;
  wire             is_id;
  wire             is_control;
  wire             is_status;
  wire [LANES-1:0] lane_hit;
  wire [LANES-1:0] floor_min_hit;
  wire [LANES-1:0] cal_hit;
  wire [LANES-1:0] floor_hit;
  wire             window_hit;
  wire             register_known;
  wire             table_allowed;
  wire             start_refused;
  wire             register_write;

  assign space = request_address[15:12];
  assign offset = request_address[11:0];
  assign word = offset[7:0];
  assign registers = (space == 4'd0);
  assign in_table = (offset[11:8] == 4'd0);

  assign is_id = (offset == OFFSET_ID);
  assign is_control = (offset == OFFSET_CONTROL);
  assign is_status = (offset == OFFSET_STATUS);

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_decode
      localparam [7:0] LANE_BASE   = lane + 1;
      localparam [3:0] SPACE_CAL   = lane + 1;
      localparam [3:0] SPACE_FLOOR = lane + 3;
      assign lane_hit[lane] = (offset[11:4] == LANE_BASE) && (offset[3:2] == 2'd0);
      assign floor_min_hit[lane] = (offset[11:4] == LANE_BASE) && (offset[3:0] == LANE_FLOOR_MIN);
      assign cal_hit[lane] = (space == SPACE_CAL);
      assign floor_hit[lane] = (space == SPACE_FLOOR);
    end
  endgenerate

  assign window_hit = (space == SPACE_WINDOW);
  assign register_known = is_id | is_control | is_status | (|lane_hit) | (|floor_min_hit);

  // Access conditions
  assign table_access = (|cal_hit) | (|floor_hit) | window_hit;
  assign table_allowed = in_table & ((|((cal_hit | floor_hit) & lane_idle)) | (window_hit & (&lane_idle)));
  assign start_refused = |(request_data[LANES-1:0] & ~run & ~lane_idle);

  // A write to ID is refused like one to an unused offset
  assign refused = registers ? (~register_known | (request_write & (is_id | (is_control & start_refused))))
                             : ~(table_access & table_allowed);

  assign register_write = access & ~refused & registers & request_write;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  reg        refused_flag;
  reg [15:0] ratio_value   [0:LANES-1];
  reg [3:0]  decay_value   [0:LANES-1];
  reg [15:0] floor_min_value [0:LANES-1];
  reg [15:0] ignored_count [0:LANES-1];
  reg [15:0] missing_count [0:LANES-1];

  always @(posedge clk) begin
    if (rst) begin
      run <= {LANES{1'b0}};
      start <= {LANES{1'b0}};
    end
    else begin
      start <= {LANES{1'b0}};
      if (register_write && is_control) begin
        run <= request_data[LANES-1:0];
        start <= request_data[LANES-1:0] & ~run;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      refused_flag <= 1'b0;
    end
    else if (access && refused) begin
      refused_flag <= 1'b1;
    end
    else if (register_write && is_status && request_data[8]) begin
      refused_flag <= 1'b0;
    end
  end

  // Per-lane registers and counters
  // A counter write wins over an increment in the same cycle.
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_registers

      wire        lane_write;
      wire [16:0] missing_sum;

      assign lane_write = register_write & lane_hit[lane];
      assign missing_sum = {1'b0, missing_count[lane]} + {15'd0, sources_missing[2*lane +: 2]};

      always @(posedge clk) begin
        if (rst) begin
          ratio_value[lane] <= 16'd0;
          decay_value[lane] <= 4'd0;
        end
        else if (lane_write && offset[1:0] == LANE_RATIO) begin
          ratio_value[lane] <= request_data[15:0];
        end
        else if (lane_write && offset[1:0] == LANE_DECAY) begin
          decay_value[lane] <= request_data[3:0];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          floor_min_value[lane] <= 16'd0;
        end
        else if (register_write && floor_min_hit[lane]) begin
          floor_min_value[lane] <= request_data[15:0];
        end
      end

      always @(posedge clk) begin
        if (rst || (lane_write && offset[1:0] == LANE_IGNORED)) begin
          ignored_count[lane] <= 16'd0;
        end
        else if (strobe_ignored[lane] && ignored_count[lane] != COUNT_MAX) begin
          ignored_count[lane] <= ignored_count[lane] + 16'd1;
        end
      end

      always @(posedge clk) begin
        if (rst || (lane_write && offset[1:0] == LANE_MISSING)) begin
          missing_count[lane] <= 16'd0;
        end
        else if (missing_sum[16]) begin
          missing_count[lane] <= COUNT_MAX;
        end
        else begin
          missing_count[lane] <= missing_sum[15:0];
        end
      end

      assign ratio[16*lane +: 16] = ratio_value[lane];
      assign decay[4*lane +: 4] = decay_value[lane];
      assign floor_min[16*lane +: 16] = floor_min_value[lane];
      assign lane_table_active[lane] = table_active & (cal_hit[lane] | floor_hit[lane]);

    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  integer index;

  always @(*) begin
    register_data = 64'd0;
    if (is_id) begin
      register_data[31:0] = ID_CODE;
      register_data[35:32] = LANES[3:0];
    end
    if (is_control) begin
      register_data[LANES-1:0] = run;
    end
    if (is_status) begin
      register_data[LANES-1:0] = lane_idle;
      register_data[LANES+1:2] = lane_clearing;
      register_data[8] = refused_flag;
    end
    for (index = 0; index < LANES; index = index + 1) begin
      if (lane_hit[index]) begin
        case (offset[1:0])
          LANE_RATIO:   register_data[15:0] = ratio_value[index];
          LANE_DECAY:   register_data[3:0] = decay_value[index];
          LANE_IGNORED: register_data[15:0] = ignored_count[index];
          default:      register_data[15:0] = missing_count[index];
        endcase
      end
      if (floor_min_hit[index]) begin
        register_data[15:0] = floor_min_value[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  // One request register set serves every table, each owner has its own enable
  always @(posedge clk) begin
    if (rst) begin
      cal_enable <= {LANES{1'b0}};
      floor_enable <= {LANES{1'b0}};
      window_enable <= 1'b0;
    end
    else if (access && table_access && !refused) begin
      cal_enable <= cal_hit;
      floor_enable <= floor_hit;
      window_enable <= window_hit;
    end
    else begin
      cal_enable <= {LANES{1'b0}};
      floor_enable <= {LANES{1'b0}};
      window_enable <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (access && table_access && !refused) begin
      table_write <= request_write;
      table_address <= word;
      table_wdata <= request_data;
    end
  end

  reg [63:0] table_selected;
  integer    source;

  always @(*) begin
    table_selected = 64'd0;
    if (window_hit) begin
      table_selected[31:0] = window_rdata;
    end
    for (source = 0; source < LANES; source = source + 1) begin
      if (cal_hit[source]) begin
        table_selected = cal_rdata[64*source +: 64];
      end
      if (floor_hit[source]) begin
        table_selected = floor_rdata[64*source +: 64];
      end
    end
  end

  always @(posedge clk) begin
    if (table_capture) begin
      table_data <= table_selected;
    end
  end

endmodule
