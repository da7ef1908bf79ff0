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
  localparam integer OFFSET_WORDS = (DELAY - 6) / 2;
  localparam [5:0]   OFFSET       = OFFSET_WORDS[5:0];
  localparam [5:0]   RESTART      = 6'd0 - OFFSET - 6'd1;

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

  // Accesses are set up from the phase of the cycle they fall in
  wire reading;

  assign reading = rst | phase;

  // --------------------------------------------------------------------------
  // Write and read requests
  // --------------------------------------------------------------------------

  // The held sample is kept as its complement and the word is stored as
  // {~second, first}, as in the single-port line
  reg [31:0]  held_n;
  reg [5:0]   write_address;
  reg [5:0]   read_address;
  reg         write;
  reg         read;
  wire [63:0] write_word;

  always @(posedge clk) begin
    if (!phase) begin
      held_n <= ~in_data;
    end
    write_address <= pointer;
    read_address  <= rst ? RESTART : pointer - OFFSET;
    write         <= ~reading;
    read          <= reading;
  end

  assign write_word = {~in_data, ~held_n};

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
  reg [31:0] out_n;

  always @(posedge clk) begin
    if (reading) begin
      read_word <= read_data;
    end
    out_n <= reading ? read_word[63:32] : ~read_word[31:0];
  end

  assign out_data = ~out_n;

endmodule
