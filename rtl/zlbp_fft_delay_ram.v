// ============================================================================
// zlbp_fft_delay_ram.v : FFT delay line in a single-port SRAM
// ============================================================================

module zlbp_fft_delay_ram #(
  parameter DELAY = 512
) (
  input         clk,
  input         rst,
  input         test_en,
  input  [31:0] in_data,
  output [31:0] out_data
);

  localparam WORDS     = DELAY / 2;
  localparam ADDR_BITS = (WORDS == 256) ? 8 : 7;

  // The line is DELAY - 1 cycles long: the word is written in the cycle after
  // its second sample arrives and read back so that its first sample leaves
  // the read register DELAY - 1 cycles after it came in.
  localparam integer         OFFSET_WORDS = (DELAY - 4) / 2;
  localparam [ADDR_BITS-1:0] OFFSET       = OFFSET_WORDS[ADDR_BITS-1:0];

  // --------------------------------------------------------------------------
  // Access phase and word pointer
  // --------------------------------------------------------------------------

  reg                 phase;
  reg [ADDR_BITS-1:0] pointer;

  always @(posedge clk) begin
    if (rst) begin
      phase   <= 1'b0;
      pointer <= {ADDR_BITS{1'b0}};
    end else begin
      phase <= ~phase;
      if (phase) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write side: pair two samples, then alternate write and read
  // --------------------------------------------------------------------------

  reg [31:0]          held;
  reg [63:0]          write_word;
  reg [ADDR_BITS-1:0] address;
  reg                 write;

  always @(posedge clk) begin
    if (!phase) begin
      held <= in_data;
    end
    if (phase) begin
      write_word <= {in_data, held};
    end
    address <= phase ? pointer : pointer - OFFSET;
    write   <= phase;
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  wire [63:0] read_data;

  generate
    if (WORDS == 256) begin : words_256
      zlbp_ram_256x64 u_ram (
        .clk     (clk),
        .test_en (test_en),
        .ce      (1'b1),
        .we      (write),
        .addr    (address),
        .wdata   (write_word),
        .rdata   (read_data)
      );
    end else begin : words_128
      zlbp_ram_128x64 u_ram (
        .clk     (clk),
        .test_en (test_en),
        .ce      (1'b1),
        .we      (write),
        .addr    (address),
        .wdata   (write_word),
        .rdata   (read_data)
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  reg [63:0] read_word;

  always @(posedge clk) begin
    if (!phase) begin
      read_word <= read_data;
    end
  end

  assign out_data = phase ? read_word[31:0] : read_word[63:32];

endmodule
