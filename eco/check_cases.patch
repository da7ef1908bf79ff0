diff -ru a/model/check_cases.py b/model/check_cases.py
--- a/model/check_cases.py
+++ b/model/check_cases.py
@@ -11,7 +11,7 @@
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 FILES = {"meta.hex": 8, "core.hex": 42, "ring.hex": 3, "expect_core.hex": 26, "expect_ring.hex": 3}
 RUNS = ["workload", "ghost_floor", "offsets_near", "offsets_far", "params", "gaps",
-        "reset_core", "reset_ring", "tables", "ring_race", "corners"]
+        "reset_core", "reset_ring", "tables", "ring_race", "corners", "floor_min"]
 
 
 def read_lines(path, digits, problems):
