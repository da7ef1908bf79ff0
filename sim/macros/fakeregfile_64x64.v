// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64x64 1R1W register file
// ============================================================================

`timescale 1ns / 1ps

module fakeregfile_64x64 (
  output     [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:63];

  integer word;

  // Each port notes the time and address of its last access, so that a read
  // and a write of one word at one edge give unknown read data, whichever
  // port's edge the simulator takes first. The stamps that mark the read data
  // change only with it, after the edge.
  time      write_time;
  reg [5:0] write_address;
  time      read_time;
  reg [5:0] read_address;

  reg [63:0] read_word;
  time       read_stamp;
  time       spoiled_stamp;

  initial begin
    write_time = 0;
    read_time = 0;
    write_address = 6'd0;
    read_address = 6'd0;
    read_stamp = 1;
    spoiled_stamp = 0;
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      write_time = $time;
      write_address = waddr_in;
      if (read_time == $time && read_address === waddr_in)
        spoiled_stamp <= $time;
    end
    else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1)
        memory[word] <= {64{1'bx}};
      write_time = $time;
      write_address = {6{1'bx}};
      if (read_time == $time)
        spoiled_stamp <= $time;
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      read_time = $time;
      read_address = raddr_in;
      read_stamp <= $time;
      if (write_time == $time && (write_address === raddr_in || ^write_address === 1'bx))
        read_word <= {64{1'bx}};
      else
        read_word <= memory[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      read_time = $time;
      read_address = {6{1'bx}};
      read_stamp <= $time;
      read_word <= {64{1'bx}};
    end
  end

  assign rdata_out = (read_stamp == spoiled_stamp) ? {64{1'bx}} : read_word;

endmodule
