// ============================================================================
// fakeram_256x128.v : simulation model of the 256x128 single-port SRAM
// ============================================================================

`timescale 1ns / 1ps

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [127:0] wd_in,
  input      [7:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [127:0] memory [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        // read data are undefined after a write
        rd_out <= {128{1'bx}};
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end

    // An access with an unknown enable or address loses the whole array
    else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
