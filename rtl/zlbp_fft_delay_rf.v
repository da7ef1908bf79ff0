// ============================================================================
// zlbp_fft_delay_rf.v : FFT delay line, one sample per word
// ============================================================================

module zlbp_fft_delay_rf #(
  parameter DELAY = 64
) (
  input         clk,
  input         rst,
  input         test_en,
  input  [31:0] in_data,
  output [31:0] out_data
);

  // A sample is written in the cycle it arrives and read DELAY - 3 cycles
  // later, so the read address runs three words ahead of the write address
  // and never meets it.
  localparam integer READ_LEAD  = 64 - (DELAY - 3) % 64;
  localparam [5:0]   READ_START = READ_LEAD[5:0];
  localparam [5:0]   READ_STEP  = READ_START + 6'd1;

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  reg [5:0] write_address;
  reg [5:0] read_address;

  always @(posedge clk) begin
    if (rst) begin
      write_address <= 6'd0;
      read_address  <= READ_START;
    end else begin
      write_address <= write_address + 6'd1;
      read_address  <= write_address + READ_STEP;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  wire [63:0] read_data;

  zlbp_rf_64x64 u_rf (
    .clk     (clk),
    .test_en (test_en),
    .wen     (1'b1),
    .waddr   (write_address),
    .wdata   ({32'd0, ~in_data}),
    .ren     (1'b1),
    .raddr   (read_address),
    .rdata   (read_data)
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // Samples are stored as their complements, which the flip-flops on either
  // side give and take without an inverter
  reg [31:0] read_word_n;

  always @(posedge clk) begin
    read_word_n <= read_data[31:0];
  end

  assign out_data = ~read_word_n;

endmodule
