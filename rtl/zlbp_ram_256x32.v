// ============================================================================
// zlbp_ram_256x32.v : single-port 256x32 SRAM, clock gated on access
// ============================================================================

module zlbp_ram_256x32 (
  input         clk,
  input         test_en,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  wire macro_clk;

  zlbp_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
