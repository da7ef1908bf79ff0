// ============================================================================
// zlbp_rf_64x64.v : 64x64 register file, one write and one read port
// ============================================================================

module zlbp_rf_64x64 (
  input         clk,
  input         test_en,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata
);

  wire write_clk;
  wire read_clk;

  // The macro has its own clock for each port, so each is gated by its enable
  zlbp_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  zlbp_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
