// ============================================================================
// zlbp_ghost_pass.v : floor table port, clear and floor pass
// ============================================================================

module zlbp_ghost_pass (
  input          clk,
  input          rst,
  input          clear_start,
  input          tbl_en,
  input          tbl_we,
  input  [7:0]   tbl_addr,
  input  [63:0]  tbl_wdata,
  input          floor_read,
  input  [7:0]   floor_address,
  input          pass_start,
  input  [3:0]   decay_shift,
  input  [79:0]  bank_bin,
  input  [127:0] raise_code,
  input  [7:0]   accepted,
  output [63:0]  floor_data,
  output         mem_ce,
  output         mem_we,
  output [7:0]   mem_addr,
  output [63:0]  mem_wdata,
  input  [63:0]  mem_rdata
);

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------

  // Word 0 is set up in the clear_start cycle itself, so the 256 writes take
  // exactly the 256 cycles that follow it.
  reg       clearing;
  reg [7:0] clear_address;

  wire       clear_write;
  wire [7:0] clear_word;

  assign clear_write = clear_start | clearing;
  assign clear_word  = clearing ? clear_address : 8'd0;

  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (clearing & (clear_address == 8'd255)) begin
      clearing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (clear_start) begin
      clear_address <= 8'd1;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------

  // Step n sets up access n: a read of word n/2 at even n up to 510 and a
  // write of word (n - 5)/2 at odd n from 5, so the port alternates and
  // every word spends three register stages between its read and its write.
  reg       passing;
  reg [9:0] pass_step;
  reg [7:0] write_word;

  wire pass_read;
  wire pass_write;

  assign pass_read  = passing & ~pass_step[0] & ~pass_step[9];
  assign pass_write = passing & pass_step[0] & (pass_step >= 10'd5);

  always @(posedge clk) begin
    if (rst | clear_start) begin
      passing <= 1'b0;
    end else if (pass_start) begin
      passing <= 1'b1;
    end else if (passing & (pass_step == 10'd515)) begin
      passing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pass_start) begin
      pass_step  <= 10'd0;
      write_word <= 8'd0;
    end else if (passing) begin
      pass_step <= pass_step + 10'd1;
      if (pass_write) begin
        write_word <= write_word + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg        ce_q;
  reg        we_q;
  reg [7:0]  addr_q;
  reg [63:0] wdata_q;
  reg        read_done;
  reg [63:0] read_q;

  always @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ce_q & ~we_q;
    end
  end

  // The macro leaves its output undefined after a write, so only reads load
  // this register.
  always @(posedge clk) begin
    if (read_done) begin
      read_q <= mem_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Decay and raise
  // --------------------------------------------------------------------------

  wire [63:0] raised;

  genvar lane;
  genvar e;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : bin_lane
      localparam [1:0] LANE = lane;

      wire [127:0] candidate;
      wire [15:0]  raise_value;
      wire [15:0]  decayed_code;

      zlbp_ghost_decay u_decay (
        .clk     (clk),
        .code    (read_q[16*lane +: 16]),
        .shift   (decay_shift),
        .decayed (decayed_code)
      );

      // Candidates in this bin of the next write, a cycle ahead of it
      for (e = 0; e < 8; e = e + 1) begin : entry
        reg match_q;

        always @(posedge clk) begin
          match_q <= accepted[e] & (bank_bin[10*e +: 10] == {write_word, LANE});
        end

        assign candidate[16*e +: 16] = {16{match_q}} & raise_code[16*e +: 16];
      end

      assign raise_value = candidate[15:0] | candidate[31:16] | candidate[47:32] | candidate[63:48] |
                           candidate[79:64] | candidate[95:80] | candidate[111:96] | candidate[127:112];

      assign raised[16*lane +: 16] = (raise_value > decayed_code) ? raise_value : decayed_code;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  // Table access, clear, pass and candidate reads never overlap: the table is
  // reached only while the lane is idle, and a beam's candidate reads follow
  // the previous beam's pass.
  always @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= tbl_en | clear_write | pass_read | pass_write | floor_read;
    end
  end

  always @(posedge clk) begin
    if (tbl_en) begin
      we_q   <= tbl_we;
      addr_q <= tbl_addr;
    end else if (clear_write) begin
      we_q   <= 1'b1;
      addr_q <= clear_word;
    end else if (pass_read) begin
      we_q   <= 1'b0;
      addr_q <= pass_step[8:1];
    end else if (pass_write) begin
      we_q   <= 1'b1;
      addr_q <= write_word;
    end else if (floor_read) begin
      we_q   <= 1'b0;
      addr_q <= floor_address;
    end
  end

  always @(posedge clk) begin
    if (tbl_en) begin
      wdata_q <= tbl_wdata;
    end else if (clear_write) begin
      wdata_q <= 64'd0;
    end else if (pass_write) begin
      wdata_q <= raised;
    end
  end

  assign mem_ce     = ce_q;
  assign mem_we     = we_q;
  assign mem_addr   = addr_q;
  assign mem_wdata  = wdata_q;
  assign floor_data = read_q;

endmodule
