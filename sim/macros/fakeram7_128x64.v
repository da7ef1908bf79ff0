// ============================================================================
// fakeram7_128x64.v : simulation model of the 128x64 single-port SRAM
// ============================================================================

`timescale 1ns / 1ps

module fakeram7_128x64 (
  output reg [63:0]  rd_out,
  input      [63:0]  wd_in,
  input      [6:0]   addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [63:0] memory [0:127];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        // read data are undefined after a write
        rd_out <= {64{1'bx}};
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end

    // An access with an unknown enable or address loses the whole array
    else if (ce_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
