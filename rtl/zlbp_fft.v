// ============================================================================
// zlbp_fft.v : 1024-point radix-2^2 streaming FFT
// ============================================================================

module zlbp_fft (
  input         clk,
  input         rst,
  input         test_en,
  input         in_valid,
  input  [9:0]  in_pos,
  input  [2:0]  in_slot,
  input  [15:0] in_i,
  input  [15:0] in_q,
  output        out_valid,
  output [9:0]  out_index,
  output [2:0]  out_slot,
  output [15:0] out_i,
  output [15:0] out_q
);

  // Input register (1), ten stages (delay + 1 each), four multipliers (5, 5,
  // 4 and 4) and the output alignment make 1,063 cycles from a frame's first
  // sample to its first result.
  localparam ALIGN = 11;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  reg        first_valid;
  reg [9:0]  first_pos;
  reg [2:0]  first_slot;
  reg [15:0] first_i;
  reg [15:0] first_q;
  reg        in_frame;
  wire       accept;

  // A frame is taken only from its position 0, so the rest of a frame cut by
  // a reset never enters.
  assign accept = in_valid && (in_frame || in_pos == 10'd0);

  always @(posedge clk) begin
    if (rst) begin
      in_frame    <= 1'b0;
      first_valid <= 1'b0;
      first_pos   <= 10'd1023;
      first_slot  <= 3'd0;
    end else begin
      in_frame    <= accept && in_pos != 10'd1023;
      first_valid <= accept;
      first_pos   <= accept ? in_pos : 10'd1023;
      first_slot  <= in_slot;
    end
    first_i <= in_i;
    first_q <= in_q;
  end

  // --------------------------------------------------------------------------
  // Stages and twiddle multipliers
  // --------------------------------------------------------------------------

  genvar s;
  generate
    for (s = 0; s < 10; s = s + 1) begin : stage
      // A stage behind a twiddle multiplier times its frame from the tag in
      // front of the multiplier, later by the multiplier's latency
      localparam LAG   = (s == 2 || s == 4) ? 5 : (s == 6 || s == 8) ? 4 : 0;
      localparam DELAY = (512 >> s) + 1 + LAG + ((s == 9) ? ALIGN : 0);

      wire        in_valid_s;
      wire [9:0]  in_pos_s;
      wire [2:0]  in_slot_s;
      wire [15:0] in_i_s;
      wire [15:0] in_q_s;
      wire        second_s;
      wire        rotate_s;
      wire        butterfly_valid;
      wire [9:0]  butterfly_pos;
      wire [2:0]  butterfly_slot;
      wire [15:0] butterfly_i;
      wire [15:0] butterfly_q;
      wire [15:0] out_i_s;
      wire [15:0] out_q_s;

      if (s == 0) begin : from_input
        assign in_valid_s = first_valid;
        assign in_pos_s   = first_pos;
        assign in_slot_s  = first_slot;
        assign in_i_s     = first_i;
        assign in_q_s     = first_q;
      end else begin : from_stage
        assign in_valid_s = stage[s-1].butterfly_valid;
        assign in_pos_s   = stage[s-1].butterfly_pos;
        assign in_slot_s  = stage[s-1].butterfly_slot;
        assign in_i_s     = stage[s-1].out_i_s;
        assign in_q_s     = stage[s-1].out_q_s;
      end

      // Butterfly controls, delayed past the multiplier. The rotation only
      // counts in the second half, so it needs no reset.
      if (LAG > 0) begin : lagged
        reg [LAG-1:0] second_line;
        reg [LAG-1:0] rotate_line;

        always @(posedge clk) begin
          if (rst) begin
            second_line <= {LAG{1'b0}};
          end else begin
            second_line <= {second_line[LAG-2:0], in_valid_s & in_pos_s[9-s]};
          end
          rotate_line <= {rotate_line[LAG-2:0], in_pos_s[8-s]};
        end

        assign second_s = second_line[LAG-1];
        assign rotate_s = rotate_line[LAG-1];
      end else if (s % 2 == 0) begin : first_of_pair
        assign second_s = in_valid_s & in_pos_s[9-s];
        assign rotate_s = in_pos_s[8-s];
      end else begin : second_of_pair
        assign second_s = in_valid_s & in_pos_s[9-s];
        assign rotate_s = 1'b0;
      end

      zlbp_fft_stage #(
        .STAGE (s)
      ) u_stage (
        .clk     (clk),
        .rst     (rst),
        .test_en (test_en),
        .second  (second_s),
        .rotate  (rotate_s),
        .in_i    (in_i_s),
        .in_q    (in_q_s),
        .out_i   (butterfly_i),
        .out_q   (butterfly_q)
      );

      zlbp_fft_tag #(
        .DELAY (DELAY)
      ) u_stage_tag (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid_s),
        .in_pos    (in_pos_s),
        .in_slot   (in_slot_s),
        .out_valid (butterfly_valid),
        .out_pos   (butterfly_pos),
        .out_slot  (butterfly_slot)
      );

      if (s % 2 == 1 && s < 9) begin : rotation
        zlbp_fft_twiddle #(
          .PAIR (s / 2)
        ) u_twiddle (
          .clk   (clk),
          .rst   (rst),
          .pos   (butterfly_pos),
          .in_i  (butterfly_i),
          .in_q  (butterfly_q),
          .out_i (out_i_s),
          .out_q (out_q_s)
        );
      end else begin : no_rotation
        assign out_i_s = butterfly_i;
        assign out_q_s = butterfly_q;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output alignment
  // --------------------------------------------------------------------------

  // The last stage's tag already counts the alignment
  wire [31:0] aligned;

  zlbp_fft_delay_shift #(
    .LENGTH (ALIGN)
  ) u_align (
    .clk      (clk),
    .in_data  ({stage[9].out_i_s, stage[9].out_q_s}),
    .out_data (aligned)
  );

  assign out_valid = stage[9].butterfly_valid;
  assign out_index = stage[9].butterfly_pos;
  assign out_slot  = stage[9].butterfly_slot;
  assign out_i     = aligned[31:16];
  assign out_q     = aligned[15:0];

endmodule
