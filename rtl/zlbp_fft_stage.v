// ============================================================================
// zlbp_fft_stage.v : one radix-2 delay-feedback FFT stage
// ============================================================================

module zlbp_fft_stage #(
  parameter STAGE = 0
) (
  input         clk,
  input         rst,
  input         test_en,
  input         second,
  input         rotate,
  input  [15:0] in_i,
  input  [15:0] in_q,
  output [15:0] out_i,
  output [15:0] out_q
);

  localparam DELAY = 512 >> STAGE;

  wire [15:0] bottom_i;
  wire [15:0] bottom_q;
  wire [31:0] delayed;

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  zlbp_fft_butterfly #(
    .ROTATE (STAGE % 2 == 0)
  ) u_butterfly (
    .clk      (clk),
    .second   (second),
    .rotate   (rotate),
    .a_i      (delayed[31:16]),
    .a_q      (delayed[15:0]),
    .b_i      (in_i),
    .b_q      (in_q),
    .top_i    (out_i),
    .top_q    (out_q),
    .bottom_i (bottom_i),
    .bottom_q (bottom_q)
  );

  // --------------------------------------------------------------------------
  // Feedback delay, one cycle of it in the butterfly register
  // --------------------------------------------------------------------------

  generate
    if (STAGE < 2) begin : sram
      zlbp_fft_delay_ram #(
        .DELAY (DELAY)
      ) u_delay (
        .clk      (clk),
        .rst      (rst),
        .test_en  (test_en),
        .in_data  ({bottom_i, bottom_q}),
        .out_data (delayed)
      );
    end else if (STAGE == 2) begin : register_file_pair
      zlbp_fft_delay_rf_pair #(
        .DELAY (DELAY)
      ) u_delay (
        .clk      (clk),
        .rst      (rst),
        .test_en  (test_en),
        .in_data  ({bottom_i, bottom_q}),
        .out_data (delayed)
      );
    end else if (STAGE == 3) begin : register_file
      zlbp_fft_delay_rf #(
        .DELAY (DELAY)
      ) u_delay (
        .clk      (clk),
        .rst      (rst),
        .test_en  (test_en),
        .in_data  ({bottom_i, bottom_q}),
        .out_data (delayed)
      );
    end else if (DELAY > 1) begin : flops
      zlbp_fft_delay_shift #(
        .LENGTH (DELAY - 1)
      ) u_delay (
        .clk      (clk),
        .in_data  ({bottom_i, bottom_q}),
        .out_data (delayed)
      );
    end else begin : direct
      assign delayed = {bottom_i, bottom_q};
    end
  endgenerate

endmodule
