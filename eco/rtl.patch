diff -ru a/rtl/zlbp.v b/rtl/zlbp.v
--- a/rtl/zlbp.v
+++ b/rtl/zlbp.v
@@ -161,6 +161,7 @@
   wire [LANES-1:0]    start;
   wire [16*LANES-1:0] ratio;
   wire [4*LANES-1:0]  decay;
+  wire [16*LANES-1:0] floor_min;
   wire [LANES-1:0]    cal_enable;
   wire [LANES-1:0]    floor_enable;
   wire                window_enable;
@@ -212,6 +213,7 @@
     .start             (start),
     .ratio             (ratio),
     .decay             (decay),
+    .floor_min         (floor_min),
     .cal_enable        (cal_enable),
     .floor_enable      (floor_enable),
     .window_enable     (window_enable),
@@ -300,6 +302,7 @@
         .start           (start[lane]),
         .ratio           (ratio[16*lane +: 16]),
         .decay           (decay[4*lane +: 4]),
+        .floor_min       (floor_min[16*lane +: 16]),
         .idle            (lane_idle[lane]),
         .clearing        (lane_clearing[lane]),
         .strobe_ignored  (strobe_ignored[lane]),
diff -ru a/rtl/zlbp_ghost.v b/rtl/zlbp_ghost.v
--- a/rtl/zlbp_ghost.v
+++ b/rtl/zlbp_ghost.v
@@ -17,6 +17,7 @@
   input  [49:0]  queue_steer,
   input  [79:0]  queue_ratio,
   input  [19:0]  queue_decay,
+  input  [79:0]  queue_floor_min,
 
   output [47:0]  list_word,
   input  [47:0]  source_a_word,
@@ -199,6 +200,7 @@
 
   reg  [15:0]  newest_ratio;
   reg  [3:0]   newest_decay;
+  reg  [15:0]  newest_floor_min;
   wire         floor_read;
   wire [7:0]   floor_address;
   wire [63:0]  floor_data;
@@ -210,22 +212,27 @@
       3'd0: begin
         newest_ratio = queue_ratio[15:0];
         newest_decay = queue_decay[3:0];
+        newest_floor_min = queue_floor_min[15:0];
       end
       3'd1: begin
         newest_ratio = queue_ratio[31:16];
         newest_decay = queue_decay[7:4];
+        newest_floor_min = queue_floor_min[31:16];
       end
       3'd2: begin
         newest_ratio = queue_ratio[47:32];
         newest_decay = queue_decay[11:8];
+        newest_floor_min = queue_floor_min[47:32];
       end
       3'd3: begin
         newest_ratio = queue_ratio[63:48];
         newest_decay = queue_decay[15:12];
+        newest_floor_min = queue_floor_min[63:48];
       end
       default: begin
         newest_ratio = queue_ratio[79:64];
         newest_decay = queue_decay[19:16];
+        newest_floor_min = queue_floor_min[79:64];
       end
     endcase
   end
@@ -238,6 +245,7 @@
     .newest_bin     (newest_bin),
     .ratio          (newest_ratio),
     .decay          (newest_decay),
+    .floor_min      (newest_floor_min),
     .own_compare    (own_compare),
     .own_bin        (own_bin),
     .own_magnitude  (own_magnitude),
diff -ru a/rtl/zlbp_ghost_judge.v b/rtl/zlbp_ghost_judge.v
--- a/rtl/zlbp_ghost_judge.v
+++ b/rtl/zlbp_ghost_judge.v
@@ -10,6 +10,7 @@
   input  [79:0]  newest_bin,
   input  [15:0]  ratio,
   input  [3:0]   decay,
+  input  [15:0]  floor_min,
   input          own_compare,
   input  [9:0]   own_bin,
   input  [31:0]  own_magnitude,
@@ -45,12 +46,14 @@
   reg [79:0] bin_inverted;
   reg [15:0] ratio_q;
   reg [3:0]  decay_q;
+  reg [15:0] floor_min_q;
 
   always @(posedge clk) begin
     if (bank_load) begin
       bin_inverted <= ~newest_bin;
       ratio_q      <= ratio;
       decay_q      <= decay;
+      floor_min_q  <= floor_min;
     end
   end
 
@@ -250,9 +253,10 @@
         end
       end
 
+      // The bin's floor is the larger of the table's code and the beam's minimum
       always @(posedge clk) begin
         if (floor_check & (entry == e)) begin
-          floor_q <= work_code < floor_code;
+          floor_q <= (work_code < floor_code) | (work_code < floor_min_q);
         end
       end
 
diff -ru a/rtl/zlbp_lane.v b/rtl/zlbp_lane.v
--- a/rtl/zlbp_lane.v
+++ b/rtl/zlbp_lane.v
@@ -25,6 +25,7 @@
   input         start,
   input  [15:0] ratio,
   input  [3:0]  decay,
+  input  [15:0] floor_min,
   output        idle,
   output        clearing,
   output        strobe_ignored,
@@ -73,6 +74,7 @@
   wire [49:0]  queue_steer;
   wire [79:0]  queue_ratio;
   wire [19:0]  queue_decay;
+  wire [79:0]  queue_floor_min;
 
   zlbp_lane_control u_control (
     .clk             (lane_clk),
@@ -88,17 +90,19 @@
   );
 
   zlbp_param_queue u_queue (
-    .clk         (lane_clk),
-    .beam_start  (beam_start),
-    .beam_slot   (beam_slot),
-    .beam_seq    (beam_seq),
-    .beam_steer  (beam_steer),
-    .ratio       (ratio),
-    .decay       (decay),
-    .queue_seq   (queue_seq),
-    .queue_steer (queue_steer),
-    .queue_ratio (queue_ratio),
-    .queue_decay (queue_decay)
+    .clk             (lane_clk),
+    .beam_start      (beam_start),
+    .beam_slot       (beam_slot),
+    .beam_seq        (beam_seq),
+    .beam_steer      (beam_steer),
+    .ratio           (ratio),
+    .decay           (decay),
+    .floor_min       (floor_min),
+    .queue_seq       (queue_seq),
+    .queue_steer     (queue_steer),
+    .queue_ratio     (queue_ratio),
+    .queue_decay     (queue_decay),
+    .queue_floor_min (queue_floor_min)
   );
 
   // --------------------------------------------------------------------------
@@ -336,6 +340,7 @@
     .queue_steer       (queue_steer),
     .queue_ratio       (queue_ratio),
     .queue_decay       (queue_decay),
+    .queue_floor_min   (queue_floor_min),
     .list_word         (list_word),
     .source_a_word     (source_a_word),
     .source_b_word     (source_b_word),
diff -ru a/rtl/zlbp_param_queue.v b/rtl/zlbp_param_queue.v
--- a/rtl/zlbp_param_queue.v
+++ b/rtl/zlbp_param_queue.v
@@ -10,10 +10,12 @@
   input  [9:0]  beam_steer,
   input  [15:0] ratio,
   input  [3:0]  decay,
+  input  [15:0] floor_min,
   output [24:0] queue_seq,
   output [49:0] queue_steer,
   output [79:0] queue_ratio,
-  output [19:0] queue_decay
+  output [19:0] queue_decay,
+  output [79:0] queue_floor_min
 );
 
   localparam ENTRIES = 5;
@@ -22,6 +24,7 @@
   reg [9:0]  steer_entry [0:ENTRIES-1];
   reg [15:0] ratio_entry [0:ENTRIES-1];
   reg [3:0]  decay_entry [0:ENTRIES-1];
+  reg [15:0] floor_min_entry [0:ENTRIES-1];
 
   genvar entry;
 
@@ -34,6 +37,7 @@
           steer_entry[entry] <= beam_steer;
           ratio_entry[entry] <= ratio;
           decay_entry[entry] <= decay;
+          floor_min_entry[entry] <= floor_min;
         end
       end
 
@@ -41,6 +45,7 @@
       assign queue_steer[10*entry +: 10] = steer_entry[entry];
       assign queue_ratio[16*entry +: 16] = ratio_entry[entry];
       assign queue_decay[4*entry +: 4] = decay_entry[entry];
+      assign queue_floor_min[16*entry +: 16] = floor_min_entry[entry];
 
     end
   endgenerate
diff -ru a/rtl/zlbp_regs.v b/rtl/zlbp_regs.v
--- a/rtl/zlbp_regs.v
+++ b/rtl/zlbp_regs.v
@@ -25,6 +25,7 @@
   output reg [LANES-1:0]    start,
   output     [16*LANES-1:0] ratio,
   output     [4*LANES-1:0]  decay,
+  output     [16*LANES-1:0] floor_min,
   output reg [LANES-1:0]    cal_enable,
   output reg [LANES-1:0]    floor_enable,
   output reg                window_enable,
@@ -45,6 +46,7 @@
   localparam [1:0]  LANE_DECAY     = 2'd1;
   localparam [1:0]  LANE_IGNORED   = 2'd2;
   localparam [1:0]  LANE_MISSING   = 2'd3;
+  localparam [3:0]  LANE_FLOOR_MIN = 4'd4;
   localparam [3:0]  SPACE_WINDOW   = 4'd5;
   localparam [15:0] COUNT_MAX      = 16'hFFFF;
 
@@ -61,6 +63,7 @@
   wire             is_control;
   wire             is_status;
   wire [LANES-1:0] lane_hit;
+  wire [LANES-1:0] floor_min_hit;
   wire [LANES-1:0] cal_hit;
   wire [LANES-1:0] floor_hit;
   wire             window_hit;
@@ -87,13 +90,14 @@
       localparam [3:0] SPACE_CAL   = lane + 1;
       localparam [3:0] SPACE_FLOOR = lane + 3;
       assign lane_hit[lane] = (offset[11:4] == LANE_BASE) && (offset[3:2] == 2'd0);
+      assign floor_min_hit[lane] = (offset[11:4] == LANE_BASE) && (offset[3:0] == LANE_FLOOR_MIN);
       assign cal_hit[lane] = (space == SPACE_CAL);
       assign floor_hit[lane] = (space == SPACE_FLOOR);
     end
   endgenerate
 
   assign window_hit = (space == SPACE_WINDOW);
-  assign register_known = is_id | is_control | is_status | (|lane_hit);
+  assign register_known = is_id | is_control | is_status | (|lane_hit) | (|floor_min_hit);
 
   // Access conditions
   assign table_access = (|cal_hit) | (|floor_hit) | window_hit;
@@ -113,6 +117,7 @@
   reg        refused_flag;
   reg [15:0] ratio_value   [0:LANES-1];
   reg [3:0]  decay_value   [0:LANES-1];
+  reg [15:0] floor_min_value [0:LANES-1];
   reg [15:0] ignored_count [0:LANES-1];
   reg [15:0] missing_count [0:LANES-1];
 
@@ -167,6 +172,15 @@
       end
 
       always @(posedge clk) begin
+        if (rst) begin
+          floor_min_value[lane] <= 16'd0;
+        end
+        else if (register_write && floor_min_hit[lane]) begin
+          floor_min_value[lane] <= request_data[15:0];
+        end
+      end
+
+      always @(posedge clk) begin
         if (rst || (lane_write && offset[1:0] == LANE_IGNORED)) begin
           ignored_count[lane] <= 16'd0;
         end
@@ -189,6 +203,7 @@
 
       assign ratio[16*lane +: 16] = ratio_value[lane];
       assign decay[4*lane +: 4] = decay_value[lane];
+      assign floor_min[16*lane +: 16] = floor_min_value[lane];
       assign lane_table_active[lane] = table_active & (cal_hit[lane] | floor_hit[lane]);
 
     end
@@ -223,6 +238,9 @@
           default:      register_data[15:0] = missing_count[index];
         endcase
       end
+      if (floor_min_hit[index]) begin
+        register_data[15:0] = floor_min_value[index];
+      end
     end
   end
 
