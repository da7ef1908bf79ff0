// ============================================================================
// zlbp_table_model.sv : table owner stand-in for the unit testbench
// ============================================================================

`timescale 1ns/1ps

module zlbp_table_model #(
  parameter WIDTH = 64
) (
  input              clk,
  input              tbl_en,
  input              tbl_we,
  input  [7:0]       tbl_addr,
  input  [WIDTH-1:0] tbl_wdata,
  output [WIDTH-1:0] tbl_rdata
);

  reg [WIDTH-1:0] memory [0:255];
  reg             enable_held;
  reg             write_held;
  reg [7:0]       address_held;
  reg [WIDTH-1:0] data_held;
  reg             read_pending;
  reg [WIDTH-1:0] macro_out;
  reg [WIDTH-1:0] read_data;

  // Request register, macro access, read register: data valid in cycle c + 3
  always @(posedge clk) begin
    enable_held <= tbl_en;
    write_held <= tbl_we;
    address_held <= tbl_addr;
    data_held <= tbl_wdata[WIDTH-1:0];
    read_pending <= enable_held & ~write_held;
    if (enable_held) begin
      if (write_held) begin
        memory[address_held] <= data_held;
      end
      else begin
        macro_out <= memory[address_held];
      end
    end
    if (read_pending) begin
      read_data <= macro_out;
    end
  end

  assign tbl_rdata = read_data;

endmodule
