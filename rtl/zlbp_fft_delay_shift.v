// ============================================================================
// zlbp_fft_delay_shift.v : FFT delay line in flip-flops
// ============================================================================

module zlbp_fft_delay_shift #(
  parameter LENGTH = 1
) (
  input         clk,
  input  [31:0] in_data,
  output [31:0] out_data
);

  // Each register holds the complement of the one before it. The library's
  // flip-flops have only an inverted output, so the chain then needs no
  // inverter between them.
  reg [31:0] line [0:LENGTH-1];

  integer n;

  always @(posedge clk) begin
    line[0] <= ~in_data;
    for (n = 1; n < LENGTH; n = n + 1) begin
      line[n] <= ~line[n-1];
    end
  end

  assign out_data = (LENGTH % 2 == 1) ? ~line[LENGTH-1] : line[LENGTH-1];

endmodule
