// ============================================================================
// free_floor_ram.sv : floor memory with free read data
// ============================================================================

module zlbp_ram_256x64 (
  input         clk,
  input         test_en,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  (* anyseq *) wire [63:0] free_data;

  assign rdata = free_data;

endmodule
