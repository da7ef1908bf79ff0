diff -ru a/model/zlbp_model.py b/model/zlbp_model.py
--- a/model/zlbp_model.py
+++ b/model/zlbp_model.py
@@ -52,6 +52,7 @@
 REG_DECAY = 0x011
 REG_STROBES_IGNORED = 0x012
 REG_SOURCES_MISSING = 0x013
+REG_FLOOR_MIN = 0x014
 
 SPACE_REGISTERS = 0
 SPACE_CALIBRATION = (1, 2)
@@ -400,13 +401,14 @@
 # -----------------------------------------------------------------------------
 
 class Beam:
-    def __init__(self, lane, strobe, steer, sequence, ratio, decay, delay):
+    def __init__(self, lane, strobe, steer, sequence, ratio, decay, floor_min, delay):
         self.lane = lane
         self.strobe = strobe
         self.steer = steer
         self.sequence = sequence
         self.ratio = ratio
         self.decay = decay
+        self.floor_min = floor_min
         self.delay = delay
         self.header = strobe + HEADER_OFFSET
         self.decision = strobe + DECISION_OFFSET
@@ -433,6 +435,7 @@
         self.clear_last = None
         self.ratio = 0
         self.decay = 0
+        self.floor_min = 0
         self.ignored = 0
         self.missing = 0
         self.cleared = {}
@@ -684,6 +687,8 @@
             return lane.ratio
         if register == REG_DECAY:
             return lane.decay
+        if register == REG_FLOOR_MIN:
+            return lane.floor_min
         if register == REG_STROBES_IGNORED:
             self.log.counter_read(cycle, lane_index, "ignored")
             return lane.ignored
@@ -695,7 +700,7 @@
         if base not in [0x10 * (index + 1) for index in range(LANES)]:
             return None, None
         register = 0x10 | (offset & 0xF)
-        if register not in (REG_RATIO, REG_DECAY, REG_STROBES_IGNORED, REG_SOURCES_MISSING):
+        if register not in (REG_RATIO, REG_DECAY, REG_STROBES_IGNORED, REG_SOURCES_MISSING, REG_FLOOR_MIN):
             return None, None
         return (base >> 4) - 1, register
 
@@ -748,6 +753,8 @@
             lane.ratio = data & 0xFFFF
         elif register == REG_DECAY:
             lane.decay = data & 0xF
+        elif register == REG_FLOOR_MIN:
+            lane.floor_min = data & 0xFFFF
         elif register == REG_STROBES_IGNORED:
             self.log.counter_read(cycle, lane_index, "ignored")
             lane.ignored = 0
@@ -772,7 +779,7 @@
 
         steer = self.steer[lane.index][strobe_cycle]
         calibration = calibration_for_steer(lane.calibration, steer)
-        beam = Beam(lane.index, strobe_cycle, steer, lane.sequence, lane.ratio, lane.decay,
+        beam = Beam(lane.index, strobe_cycle, steer, lane.sequence, lane.ratio, lane.decay, lane.floor_min,
                     calibration["delay"])
         beam.calibration = calibration
         lane.sequence = (lane.sequence + 1) & 0x1F
@@ -834,9 +841,10 @@
         outcome = []
         for entry in beam.peaks:
             bin_number, magnitude = entry[0], entry[1]
-            code = lane.floor[bin_number]
-            if code is None:
+            table_code = lane.floor[bin_number]
+            if table_code is None:
                 raise ModelError("floor of lane %d bin %d unknown at decision" % (lane.index, bin_number))
+            code = max(table_code, beam.floor_min)
             floor = floor_value(code)
             threshold = 0
             source = None
@@ -853,8 +861,8 @@
                 verdict = "neighbour"
             else:
                 verdict = "accepted"
-            outcome.append({"entry": entry, "floor": floor, "threshold": threshold,
-                            "source": source, "verdict": verdict})
+            outcome.append({"entry": entry, "floor": floor, "table_code": table_code, "code": code,
+                            "threshold": threshold, "source": source, "verdict": verdict})
         beam.outcome = outcome
         beam.lists = [(name, arrival) for name, arrival, _ in lists]
         beam.held = {source: [item[0] for item in lane.held[source]] for source in lane.held}
@@ -1342,8 +1350,8 @@
     for lane, source, arrival, steer, count in log.lists:
         lines.append((arrival, "lane %d holds a %s list, steering code %d, %d peaks" % (lane, source, steer, count)))
     for beam in log.beams:
-        text = "lane %d beam %d, steering code %d, ratio %d, decay %d" % (
-            beam.lane, beam.sequence, beam.steer, beam.ratio, beam.decay)
+        text = "lane %d beam %d, steering code %d, ratio %d, decay %d, floor minimum 0x%04x" % (
+            beam.lane, beam.sequence, beam.steer, beam.ratio, beam.decay, beam.floor_min)
         if beam.outcome is not None:
             text += ": " + ", ".join("%d %s" % (item["entry"][0], item["verdict"]) for item in beam.outcome)
         else:
