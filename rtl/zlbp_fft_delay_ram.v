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

  // The line is DELAY - 1 cycles long: the word is written in the cycle its
  // second sample arrives and read back so that its first sample leaves the
  // output register DELAY - 1 cycles after it came in. A reset restarts the
  // words at 0 in read phase.
  localparam integer         OFFSET_WORDS = (DELAY - 6) / 2;
  localparam [ADDR_BITS-1:0] OFFSET       = OFFSET_WORDS[ADDR_BITS-1:0];
  localparam [ADDR_BITS-1:0] RESTART      = {ADDR_BITS{1'b0}} - OFFSET - 1'b1;

  // --------------------------------------------------------------------------
  // Access phase and word pointer
  // --------------------------------------------------------------------------

  reg                 phase;
  reg [ADDR_BITS-1:0] pointer;
  wire                reading;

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

  // Accesses are set up from the phase of the cycle they fall in
  assign reading = rst | phase;

  // --------------------------------------------------------------------------
  // Write side: hold the first sample, write with the second
  // --------------------------------------------------------------------------

  // The flip-flops drive only an inverted output, so the held sample is kept
  // as its complement and the word is stored as {~second, first}. Neither
  // side of a register then needs an inverter.
  reg [31:0]          held_n;
  reg [ADDR_BITS-1:0] address;
  reg                 write;
  wire [63:0]         write_word;

  always @(posedge clk) begin
    if (!phase) begin
      held_n <= ~in_data;
    end
    if (rst) begin
      address <= RESTART;
    end else begin
      address <= phase ? pointer - OFFSET : pointer;
    end
    write <= ~reading;
  end

  assign write_word = {~in_data, ~held_n};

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
  reg [31:0] out_n;

  always @(posedge clk) begin
    if (reading) begin
      read_word <= read_data;
    end
    out_n <= reading ? read_word[63:32] : ~read_word[31:0];
  end

  assign out_data = ~out_n;

endmodule
