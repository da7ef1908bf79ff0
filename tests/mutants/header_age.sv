// ============================================================================
// header_age.sv : list headers on a word and their spacing
// ============================================================================

// spaced is high once GAP cycles have passed since the last header. With
// SETTLED the count starts there, as after a long quiet time; without it the
// first value is free.
module header_age #(
  parameter int GAP     = 8,
  parameter bit SETTLED = 1'b0
) (
  input        clk,
  input [47:0] word,
  output       header,
  output       spaced
);

  localparam int WIDTH = $clog2(GAP);

  reg [WIDTH-1:0] since_header;

  generate
    if (SETTLED) begin : g_settled
      initial since_header = GAP - 1;
    end
  endgenerate

  assign header = word[47] & word[46];
  assign spaced = since_header == GAP - 1;

  always @(posedge clk) begin
    if (header) begin
      since_header <= '0;
    end else if (!spaced) begin
      since_header <= since_header + 1'b1;
    end
  end

endmodule
