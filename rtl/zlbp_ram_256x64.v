// ============================================================================
// zlbp_ram_256x64.v : single-port 256x64 SRAM, clock gated on access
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

  wire macro_clk;

  zlbp_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
