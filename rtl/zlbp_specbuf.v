// ============================================================================
// zlbp_specbuf.v : ping-pong spectrum buffer, natural-order readout
// ============================================================================

module zlbp_specbuf (
  input         clk,
  input         rst,
  input         test_en,

  input         mag_valid,
  input  [9:0]  mag_index,
  input  [2:0]  mag_slot,
  input  [31:0] mag_value,

  output        spec_valid,
  output [9:0]  spec_bin,
  output [2:0]  spec_slot,
  output [31:0] spec_value
);

  // --------------------------------------------------------------------------
  // Gather four outputs into one word
  // --------------------------------------------------------------------------

  // Output 4u + j carries bin bitrev8(u) + 256 bitrev2(j), so the lane of the
  // word is the low two index bits swapped.
  reg [31:0] gather [0:3];

  wire [1:0] gather_lane;
  wire [3:0] gather_enable;

  assign gather_lane   = {mag_index[0], mag_index[1]};
  assign gather_enable = mag_valid ? 4'b0001 << gather_lane : 4'b0000;

  integer lane;

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (gather_enable[lane]) begin
        gather[lane] <= mag_value;
      end
    end
  end

  wire       word_done;
  wire       frame_done;
  wire [7:0] write_word;

  assign word_done  = mag_valid && mag_index[1:0] == 2'd3;
  assign frame_done = mag_valid && mag_index == 10'd1023;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : reverse
      assign write_word[bit_index] = mag_index[9-bit_index];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Bank turnaround and read counter
  // --------------------------------------------------------------------------

  reg       fill_bank;
  reg       read_bank;
  reg       read_active;
  reg [9:0] read_bin;
  reg [2:0] read_slot;

  always @(posedge clk) begin
    if (rst) begin
      fill_bank   <= 1'b0;
      read_active <= 1'b0;
      read_bin    <= 10'd0;
    end else begin
      if (frame_done) begin
        fill_bank <= ~fill_bank;
      end

      if (frame_done) begin
        read_active <= 1'b1;
        read_bin    <= 10'd0;
      end else if (read_active) begin
        read_active <= read_bin != 10'd1023;
        read_bin    <= read_bin + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (frame_done) begin
      read_bank <= fill_bank;
      read_slot <= mag_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Bank access registers
  // --------------------------------------------------------------------------

  // Each bank has its own enable, write and address registers, so the macro
  // pins see no logic. A bank is written only while it fills and read only
  // after it has filled, so the two never meet in one cycle.
  reg  [1:0]   bank_ce;
  reg  [1:0]   bank_we;
  reg  [7:0]   bank_addr [0:1];
  wire [127:0] bank_rdata [0:1];
  wire [127:0] write_data;

  wire [1:0] write_select;
  wire [1:0] read_select;

  assign write_select = word_done ? {fill_bank, ~fill_bank} : 2'b00;
  assign read_select  = read_active ? {read_bank, ~read_bank} : 2'b00;

  integer bank;

  always @(posedge clk) begin
    if (rst) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      bank_ce <= write_select | read_select;
      bank_we <= write_select;
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 2; bank = bank + 1) begin
      if (write_select[bank]) begin
        bank_addr[bank] <= write_word;
      end else begin
        bank_addr[bank] <= read_bin[7:0];
      end
    end
  end

  assign write_data = {gather[3], gather[2], gather[1], gather[0]};

  zlbp_ram_256x128 u_bank0 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data),
    .rdata   (bank_rdata[0])
  );

  zlbp_ram_256x128 u_bank1 (
    .clk     (clk),
    .test_en (test_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data),
    .rdata   (bank_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read tag pipeline
  // --------------------------------------------------------------------------

  reg [2:0] tag_valid;
  reg [9:0] tag_bin [0:2];
  reg [2:0] tag_slot [0:2];
  reg [2:0] tag_bank;

  integer stage;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_active};
    end
  end

  always @(posedge clk) begin
    tag_bin[0]  <= read_bin;
    tag_slot[0] <= read_slot;
    tag_bank[0] <= read_bank;
    for (stage = 1; stage < 3; stage = stage + 1) begin
      tag_bin[stage]  <= tag_bin[stage-1];
      tag_slot[stage] <= tag_slot[stage-1];
      tag_bank[stage] <= tag_bank[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Read data capture and lane select
  // --------------------------------------------------------------------------

  reg [127:0] capture [0:1];
  reg [31:0]  value_out;
  reg         valid_out;
  reg [9:0]   bin_out;
  reg [2:0]   slot_out;

  wire [127:0] selected_word;

  always @(posedge clk) begin
    capture[0] <= bank_rdata[0];
    capture[1] <= bank_rdata[1];
  end

  assign selected_word = tag_bank[2] ? capture[1] : capture[0];

  always @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= tag_valid[2];
    end
  end

  always @(posedge clk) begin
    value_out <= selected_word[32*tag_bin[2][9:8] +: 32];
    bin_out   <= tag_bin[2];
    slot_out  <= tag_slot[2];
  end

  assign spec_valid = valid_out;
  assign spec_bin   = bin_out;
  assign spec_slot  = slot_out;
  assign spec_value = value_out;

endmodule
