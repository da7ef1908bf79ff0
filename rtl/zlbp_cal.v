// ============================================================================
// zlbp_cal.v : calibration table read and interpolation per beam
// ============================================================================

module zlbp_cal (
  input             clk,
  input             rst,
  input             test_en,

  input             beam_start,
  input      [9:0]  beam_steer,
  input      [2:0]  beam_slot,

  input             tbl_en,
  input             tbl_we,
  input      [7:0]  tbl_addr,
  input      [63:0] tbl_wdata,
  output reg [63:0] tbl_rdata,

  output reg        cal_valid,
  output reg [2:0]  cal_slot,
  output reg [23:0] cal_freq,
  output reg [15:0] cal_trim,
  output reg [15:0] cal_gain,
  output reg [4:0]  cal_delay
);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // step[0] and step[1] are the two read cycles, step[2] returns the second
  // word, and steps 3 to 5 form the difference, its weight and the sum.
  reg [5:0] step;
  reg       read_ce;

  always @(posedge clk) begin
    if (rst) begin
      step    <= 6'd0;
      read_ce <= 1'b0;
    end else begin
      step    <= {step[4:0], beam_start};
      read_ce <= beam_start || step[0];
    end
  end

  reg [7:0] read_addr;
  reg [1:0] fraction;

  always @(posedge clk) begin
    if (beam_start) begin
      read_addr <= beam_steer[9:2];
      fraction  <= beam_steer[1:0];
      cal_slot  <= beam_slot;
    end else if (step[0] && read_addr != 8'd255) begin
      read_addr <= read_addr + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Table access port
  // --------------------------------------------------------------------------

  reg        port_en;
  reg        port_we;
  reg [7:0]  port_addr;
  reg [63:0] port_wdata;
  reg        port_read_done;

  always @(posedge clk) begin
    if (rst) begin
      port_en        <= 1'b0;
      port_read_done <= 1'b0;
    end else begin
      port_en        <= tbl_en;
      port_read_done <= port_en && !port_we;
    end
  end

  always @(posedge clk) begin
    if (tbl_en) begin
      port_we    <= tbl_we;
      port_addr  <= tbl_addr;
      port_wdata <= tbl_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  wire [63:0] read_data;

  zlbp_ram_256x64 u_table (
    .clk     (clk),
    .test_en (test_en),
    .ce      (port_en || read_ce),
    .we      (port_en && port_we),
    .addr    (port_en ? port_addr : read_addr),
    .wdata   (port_wdata),
    .rdata   (read_data)
  );

  always @(posedge clk) begin
    if (port_read_done) begin
      tbl_rdata <= read_data;
    end
  end

  reg [63:0] low_word;
  reg [63:0] high_word;

  always @(posedge clk) begin
    if (step[1]) begin
      low_word <= read_data;
    end
    if (step[2]) begin
      high_word <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Field differences
  // --------------------------------------------------------------------------

  reg [24:0] freq_step;
  reg [16:0] trim_step;
  reg [16:0] gain_step;
  reg [5:0]  delay_step;

  always @(posedge clk) begin
    if (step[3]) begin
      freq_step  <= {high_word[63], high_word[63:40]} - {low_word[63], low_word[63:40]};
      trim_step  <= {high_word[39], high_word[39:24]} - {low_word[39], low_word[39:24]};
      gain_step  <= {1'b0, high_word[15:0]} - {1'b0, low_word[15:0]};
      delay_step <= {1'b0, high_word[20:16]} - {1'b0, low_word[20:16]};
    end
  end

  // --------------------------------------------------------------------------
  // Weighted differences
  // --------------------------------------------------------------------------

  // v0 + floor(((v1 - v0) * f + 2) / 4) is formed as ((4 * v0 + 2) + (v1 - v0) * f) >> 2
  // on sign-extended values.
  function [26:0] weigh;
    input [24:0] difference;
    input [1:0]  weight;
    begin
      weigh = ({27{weight[1]}} & {difference[24], difference, 1'b0})
            + ({27{weight[0]}} & {{2{difference[24]}}, difference});
    end
  endfunction

  reg [26:0] freq_weighted;
  reg [26:0] trim_weighted;
  reg [26:0] gain_weighted;
  reg [26:0] delay_weighted;

  always @(posedge clk) begin
    if (step[4]) begin
      freq_weighted  <= weigh(freq_step, fraction);
      trim_weighted  <= weigh({{8{trim_step[16]}}, trim_step}, fraction);
      gain_weighted  <= weigh({{8{gain_step[16]}}, gain_step}, fraction);
      delay_weighted <= weigh({{19{delay_step[5]}}, delay_step}, fraction);
    end
  end

  // --------------------------------------------------------------------------
  // Interpolated fields
  // --------------------------------------------------------------------------

  wire [26:0] freq_total;
  wire [26:0] trim_total;
  wire [26:0] gain_total;
  wire [26:0] delay_total;

  assign freq_total  = {{1{low_word[63]}}, low_word[63:40], 2'b10} + freq_weighted;
  assign trim_total  = {{9{low_word[39]}}, low_word[39:24], 2'b10} + trim_weighted;
  assign gain_total  = {9'd0, low_word[15:0], 2'b10} + gain_weighted;
  assign delay_total = {20'd0, low_word[20:16], 2'b10} + delay_weighted;

  always @(posedge clk) begin
    if (rst) begin
      cal_valid <= 1'b0;
    end else begin
      cal_valid <= step[5];
    end
  end

  // Held until the next beam, because the NCO, the rotator and the ingest
  // take them when the frame arrives.
  always @(posedge clk) begin
    if (step[5]) begin
      cal_freq  <= freq_total[25:2];
      cal_trim  <= trim_total[17:2];
      cal_gain  <= gain_total[17:2];
      cal_delay <= delay_total[6:2];
    end
  end

endmodule
