// ============================================================================
// zlbp_param_queue.v : per-beam parameters, one entry per beam in flight
// ============================================================================

module zlbp_param_queue (
  input         clk,
  input         beam_start,
  input  [2:0]  beam_slot,
  input  [4:0]  beam_seq,
  input  [9:0]  beam_steer,
  input  [15:0] ratio,
  input  [3:0]  decay,
  input  [15:0] floor_min,
  input         delay_valid,
  input  [2:0]  delay_slot,
  input  [4:0]  delay,
  output [24:0] queue_seq,
  output [49:0] queue_steer,
  output [79:0] queue_ratio,
  output [19:0] queue_decay,
  output [79:0] queue_floor_min,
  output [24:0] queue_delay
);

  localparam ENTRIES = 5;

  reg [4:0]  seq_entry   [0:ENTRIES-1];
  reg [9:0]  steer_entry [0:ENTRIES-1];
  reg [15:0] ratio_entry [0:ENTRIES-1];
  reg [3:0]  decay_entry [0:ENTRIES-1];
  reg [15:0] floor_min_entry [0:ENTRIES-1];
  reg [4:0]  delay_entry [0:ENTRIES-1];

  genvar entry;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry

      always @(posedge clk) begin
        if (beam_start && beam_slot == entry) begin
          seq_entry[entry] <= beam_seq;
          steer_entry[entry] <= beam_steer;
          ratio_entry[entry] <= ratio;
          decay_entry[entry] <= decay;
          floor_min_entry[entry] <= floor_min;
        end
      end

      // The sample delay d is interpolated a few cycles after the strobe
      always @(posedge clk) begin
        if (delay_valid && delay_slot == entry) begin
          delay_entry[entry] <= delay;
        end
      end

      assign queue_seq[5*entry +: 5] = seq_entry[entry];
      assign queue_steer[10*entry +: 10] = steer_entry[entry];
      assign queue_ratio[16*entry +: 16] = ratio_entry[entry];
      assign queue_decay[4*entry +: 4] = decay_entry[entry];
      assign queue_floor_min[16*entry +: 16] = floor_min_entry[entry];
      assign queue_delay[5*entry +: 5] = delay_entry[entry];

    end
  endgenerate

endmodule
