// ============================================================================
// zlbp_ghost_source.v : lists of one cross-aperture source
// ============================================================================

module zlbp_ghost_source (
  input         clk,
  input         rst,
  input         clear,
  input  [47:0] word,
  input  [9:0]  beam_steer,
  input         select,
  input         late_window,
  input         read_window,
  input  [2:0]  read_position,
  output        peak_valid,
  output [41:0] peak,
  output        missing
);

  localparam [11:0] AGE_LIMIT  = 12'hfff;
  localparam [11:0] CENTRE_AGE = 12'd1052;
  localparam [11:0] OLDEST_AGE = 12'd2076;

  // A slot age counts from zero two cycles after the list's arrival cycle.
  // At the selection cycle (own header + 1,054) an arrival at the own header
  // has age CENTRE_AGE and one 1,024 cycles earlier has age OLDEST_AGE.

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  wire       header;
  wire [1:0] next_slot;

  reg  [1:0] write_slot;
  reg        writing;
  reg  [2:0] write_index;

  assign header    = word[47] & word[46];
  assign next_slot = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;

  always @(posedge clk) begin
    if (rst | clear) begin
      write_slot <= 2'd2;
      writing    <= 1'b0;
    end else if (header) begin
      write_slot <= next_slot;
      writing    <= 1'b1;
    end else if (writing & (write_index == 3'd7)) begin
      writing    <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (header) begin
      write_index <= 3'd0;
    end else if (writing) begin
      write_index <= write_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // Each slot is a ring of eight words. Writing shifts the eight bus words
  // after the header in at the top, reading rotates the ring once, and
  // position 0 is always the next word out. Odd positions hold the word
  // inverted, so every step of the ring is an inversion and each flip-flop
  // takes the inverted output of its neighbour with no cell between.
  reg  [2:0]   selected;
  reg          early_found;

  wire         reading;
  wire [2:0]   qualify;
  wire [35:0]  key;
  wire [125:0] head;
  wire [11:0]  count_all;

  assign reading = read_window & early_found;

  genvar s;

  generate
    for (s = 0; s < 3; s = s + 1) begin : slot
      reg [335:0] data;
      reg [9:0]   steer;
      reg [3:0]   count;
      reg         valid;
      reg [11:0]  age;

      wire        allocate;
      wire        shift_in;
      wire        rotate;
      wire        after;
      wire [11:0] distance;

      assign allocate = header & (next_slot == s);
      assign shift_in = writing & (write_slot == s);
      assign rotate   = reading & selected[s];

      always @(posedge clk) begin
        if (shift_in | rotate) begin
          data <= ~{shift_in ? word[41:0] : data[41:0], data[335:42]};
        end
      end

      always @(posedge clk) begin
        if (allocate) begin
          steer <= word[9:0];
          count <= word[45:42];
        end
      end

      always @(posedge clk) begin
        if (rst | clear) begin
          valid <= 1'b0;
          age   <= AGE_LIMIT;
        end else if (allocate) begin
          valid <= 1'b1;
          age   <= 12'd0;
        end else if (age != AGE_LIMIT) begin
          age   <= age + 12'd1;
        end
      end

      // Twice the distance from the own header, plus one for a later arrival
      assign after    = age < CENTRE_AGE;
      assign distance = after ? CENTRE_AGE - age : age - CENTRE_AGE;

      assign qualify[s]          = valid & (steer == beam_steer) & (age <= OLDEST_AGE);
      assign key[12*s +: 12]     = {distance[10:0], after};
      assign head[42*s +: 42]    = data[41:0];
      assign count_all[4*s +: 4] = count;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  wire [11:0] key0;
  wire [11:0] key1;
  wire [11:0] key2;
  wire        pick0;
  wire        pick1;
  wire        pick2;

  assign key0 = key[11:0];
  assign key1 = key[23:12];
  assign key2 = key[35:24];

  assign pick0 = qualify[0] & (~qualify[1] | (key0 < key1)) & (~qualify[2] | (key0 < key2));
  assign pick1 = qualify[1] & (~qualify[0] | (key1 < key0)) & (~qualify[2] | (key1 < key2));
  assign pick2 = qualify[2] & ~pick0 & ~pick1;

  always @(posedge clk) begin
    if (rst | clear) begin
      selected    <= 3'd0;
      early_found <= 1'b0;
    end else if (select) begin
      selected    <= {pick2, pick1, pick0};
      early_found <= |qualify;
    end
  end

  // --------------------------------------------------------------------------
  // Late list
  // --------------------------------------------------------------------------

  // A list that arrives in the last four cycles of the window is used only
  // when no earlier list qualified, and is compared as it arrives because it
  // is not complete in its slot before the read window.
  reg       late_taken;
  reg       streaming;
  reg [2:0] stream_index;
  reg [3:0] stream_count;

  wire late_take;

  assign late_take = late_window & header & (word[9:0] == beam_steer) & (select | ~late_taken);

  always @(posedge clk) begin
    if (rst | clear) begin
      late_taken <= 1'b0;
    end else if (late_take) begin
      late_taken <= 1'b1;
    end else if (select) begin
      late_taken <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      streaming <= 1'b0;
    end else if (late_take) begin
      streaming <= 1'b1;
    end else if (streaming & (stream_index == 3'd7)) begin
      streaming <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (late_take) begin
      stream_index <= 3'd0;
      stream_count <= word[45:42];
    end else if (streaming) begin
      stream_index <= stream_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Peak out
  // --------------------------------------------------------------------------

  wire        stream_use;
  wire [41:0] stored;
  wire [3:0]  stored_count;

  assign stream_use   = streaming & ~early_found;
  assign stored       = ({42{selected[0]}} & head[41:0]) |
                        ({42{selected[1]}} & head[83:42]) |
                        ({42{selected[2]}} & head[125:84]);
  assign stored_count = ({4{selected[0]}} & count_all[3:0]) |
                        ({4{selected[1]}} & count_all[7:4]) |
                        ({4{selected[2]}} & count_all[11:8]);

  assign peak_valid = (stream_use & ({1'b0, stream_index} < stream_count)) |
                      (reading & ({1'b0, read_position} < stored_count));
  assign peak       = stream_use ? word[41:0] : stored;
  assign missing    = ~early_found & ~late_taken;

endmodule
