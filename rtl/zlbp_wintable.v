// ============================================================================
// zlbp_wintable.v : shared window table with two lane ports
// ============================================================================

module zlbp_wintable #(
  parameter LANES = 2
) (
  input                   clk,
  input                   rst,
  input                   test_en,

  input  [LANES-1:0]      table_fetch,
  input  [8*LANES-1:0]    table_addr,
  output [32*LANES-1:0]   table_word,
  output [63:0]           table_head,

  input                   tbl_en,
  input                   tbl_we,
  input  [7:0]            tbl_addr,
  input  [31:0]           tbl_wdata,
  output reg [31:0]       tbl_rdata
);

  // --------------------------------------------------------------------------
  // Lane turns
  // --------------------------------------------------------------------------

  // Lane 0 owns the even access cycles and lane 1 the odd ones. A lane holds
  // its request for two cycles, so it always meets one of its turns.
  wire next_lane;

  generate
    if (LANES == 2) begin : g_turn
      reg turn;

      always @(posedge clk) begin
        if (rst) begin
          turn <= 1'b0;
        end else begin
          turn <= !turn;
        end
      end

      assign next_lane = !turn;
    end else begin : g_single
      assign next_lane = 1'b0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The table access port wins over the lanes. It is used only while both
  // lanes are idle, so no lane request is lost in practice.
  reg        port_ce;
  reg        port_we;
  reg [7:0]  port_addr;
  reg [31:0] port_wdata;
  reg        port_table;
  reg        port_lane;

  always @(posedge clk) begin
    if (rst) begin
      port_ce <= 1'b0;
    end else begin
      port_ce <= tbl_en || table_fetch[next_lane];
    end
  end

  always @(posedge clk) begin
    port_we    <= tbl_en && tbl_we;
    port_table <= tbl_en;
    port_lane  <= next_lane;
    if (tbl_en) begin
      port_addr  <= tbl_addr;
      port_wdata <= tbl_wdata;
    end else begin
      port_addr  <= table_addr[8*next_lane +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  wire [31:0] read_data;

  zlbp_ram_256x32 u_table (
    .clk     (clk),
    .test_en (test_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (port_wdata),
    .rdata   (read_data)
  );

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  wire port_read;

  assign port_read = port_ce && !port_we;

  reg read_table;

  always @(posedge clk) begin
    if (rst) begin
      read_table <= 1'b0;
    end else begin
      read_table <= port_read && port_table;
    end
  end

  always @(posedge clk) begin
    if (read_table) begin
      tbl_rdata <= read_data;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_word
      reg        read_lane;
      reg [31:0] word;

      always @(posedge clk) begin
        if (rst) begin
          read_lane <= 1'b0;
        end else begin
          read_lane <= port_read && !port_table && port_lane == lane;
        end
      end

      always @(posedge clk) begin
        if (read_lane) begin
          word <= read_data;
        end
      end

      assign table_word[32*lane +: 32] = word;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Copy of words 0 and 1
  // --------------------------------------------------------------------------

  // The first two pairs of a frame need their word before any request could
  // return, so the lanes read these two words from a copy kept here. The copy
  // follows every write through the port.
  reg [63:0] head;

  always @(posedge clk) begin
    if (port_ce && port_we && port_addr == 8'd0) begin
      head[31:0] <= port_wdata;
    end
    if (port_ce && port_we && port_addr == 8'd1) begin
      head[63:32] <= port_wdata;
    end
  end

  assign table_head = head;

endmodule
