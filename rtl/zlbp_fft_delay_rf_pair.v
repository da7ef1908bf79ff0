// ============================================================================
// zlbp_fft_delay_rf_pair.v : FFT delay line, two samples per word
// ============================================================================

module zlbp_fft_delay_rf_pair #(
  parameter DELAY = 128
) (
  input         clk,
  input         rst,
  input         test_en,
  input  [31:0] in_data,
  output [31:0] out_data
);

  // Same word timing as the single-port line. Writes and reads fall in
  // alternate cycles, so one word is never read and written together.
  localparam integer OFFSET_WORDS = (DELAY - 4) / 2;
  localparam [5:0]   OFFSET       = OFFSET_WORDS[5:0];

  // --------------------------------------------------------------------------
  // Access phase and word pointer
  // --------------------------------------------------------------------------

  reg       phase;
  reg [5:0] pointer;

  always @(posedge clk) begin
    if (rst) begin
      phase   <= 1'b0;
      pointer <= 6'd0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        pointer <= pointer + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write and read requests
  // --------------------------------------------------------------------------

  reg [31:0] held;
  reg [63:0] write_word;
  reg [5:0]  write_address;
  reg [5:0]  read_address;
  reg        write;
  reg        read;

  always @(posedge clk) begin
    if (!phase) begin
      held <= in_data;
    end
    if (phase) begin
      write_word <= {in_data, held};
    end
    write_address <= pointer;
    read_address  <= pointer - OFFSET;
    write         <= phase;
    read          <= ~phase;
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  wire [63:0] read_data;

  zlbp_rf_64x64 u_rf (
    .clk     (clk),
    .test_en (test_en),
    .wen     (write),
    .waddr   (write_address),
    .wdata   (write_word),
    .ren     (read),
    .raddr   (read_address),
    .rdata   (read_data)
  );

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
