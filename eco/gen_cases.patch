diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1185,7 +1185,11 @@
                run.send(model.OP_WRITE, 0x10, 0x6666, hops=0x85),
                run.send(model.OP_FETCH, 0, 0, hops=3),
                run.send(model.OP_NOP, 0x10, 0x5555)]
-    unused = [run.read_and_fetch(address) for address in (0x005, 0x7000, 0x014)]
+    unused = [run.read_and_fetch(address) for address in (0x005, 0x7000, 0x015, 0x01C)]
+    floor_minimum = [run.read_and_fetch(address) for address in (0x014, 0x024)]
+    run.write(0x014, 0xFFFF8421)
+    floor_minimum.append(run.read_and_fetch(0x014))
+    run.write(0x014, 0)
     second_word = calibration_word(bins_to_frequency(3), 3, 5, 16800)
     run.write((1 << 12) | 41, second_word, gap=1)
     run.calibration[0][41] = second_word
@@ -1247,6 +1251,9 @@
     fetched_value(run, refused_fetch, error=1)
     for _, fetch in unused:
         fetched_value(run, fetch, error=1)
+    minimum_values = [fetched_value(run, fetch) for _, fetch in floor_minimum]
+    if minimum_values != [0, 0, 0x8421]:
+        raise model.ModelError("tables: FLOOR_MIN read back as %s" % minimum_values)
     busy_fetch = run.fetched(busy)
     if busy_fetch["status"] != 0x84 or busy_fetch["data"] != 0x0123456789ABCDEF:
         raise model.ModelError("tables: busy fetch gave %s" % busy_fetch)
@@ -1437,11 +1444,270 @@
 
 
 # -----------------------------------------------------------------------------
+# floor_min: the floor minimum against the table, at strobes and across a start
+# -----------------------------------------------------------------------------
+
+def ratio_for_code(magnitude, code):
+    for ratio in range(1, 65536):
+        if model.floor_encode((ratio * magnitude) >> 16) == code:
+            return ratio
+    raise model.ModelError("no ratio gives floor code 0x%04x from %d" % (code, magnitude))
+
+
+def tone_with_code(run, lane, cycle, steer, position, code):
+    # the magnitude grows with the amplitude, so bisect for the least amplitude that reaches the code
+    low, high = 500.0, 2000.0
+    for _ in range(40):
+        middle = (low + high) / 2
+        run.beam(lane, cycle, steer, [(position, middle, 0.5)], noise=0)
+        if model.floor_encode(entry_at(run.peaks_of(lane, cycle), position)[1]) < code:
+            low = middle
+        else:
+            high = middle
+    run.beam(lane, cycle, steer, [(position, high, 0.5)], noise=0)
+    magnitude = entry_at(run.peaks_of(lane, cycle), position)[1]
+    if model.floor_encode(magnitude) != code:
+        raise model.ModelError("%s: no amplitude gives code 0x%04x in lane %d" % (run.name, code, lane))
+    return magnitude
+
+
+def floor_min():
+    run = Run("floor_min", 1000, 470, seed=22, noise=2)
+    run.power_on()
+    steers = (600, 605)
+    calibration = [{150: calibration_word(bins_to_frequency(0.5), 0, 4, 16384),
+                    151: calibration_word(bins_to_frequency(0.5), 0, 4, 16384)},
+                   {151: calibration_word(bins_to_frequency(-1), 2, 9, 15800),
+                    152: calibration_word(bins_to_frequency(-1.5), 2, 11, 15800)}]
+    address = {lane: model.REG_FLOOR_MIN + 0x10 * lane for lane in (0, 1)}
+    quiet = model.floor_encode(2000)
+
+    # lane 0 starts with a minimum above the noise, lane 1 with none
+    at_reset = [run.read_and_fetch(address[lane]) for lane in (0, 1)]
+    run.load_window(hann_window())
+    for lane in (0, 1):
+        run.load_calibration(lane, calibration[lane])
+        run.set_parameters(lane, ratio=16384, decay=0)
+    run.write(address[0], quiet)
+    start = run.control(3)
+    run.simulate()
+    first = first_accepted(run.act_cycle(start)) + 10
+
+    # quiet scene right after the start, then a minimum above every magnitude on lane 1
+    offset = (0, 500)
+    cycle = {lane: first + offset[lane] for lane in (0, 1)}
+    quiet_beams = {}
+    for lane in (0, 1):
+        quiet_beams[lane] = cycle[lane]
+        run.beam(lane, cycle[lane], steers[lane], [(333, 60)] if lane == 0 else [], noise=40)
+    cycle[1] += 1100
+    run.beam(1, cycle[1], steers[1], [(333, 500), (444, 200)], noise=2)
+    blocked = cycle[1]
+    cycle_before = dict(cycle)
+
+    # Chained trials. Beam k - 1 raises bin b(k) by its strong tone, with a ratio that sets the table
+    # code there, and beam k tests a weak tone at b(k) against that code and its own minimum. The decay
+    # shift of 0 clears every other bin in each pass. The last two trials put the larger code one
+    # exponent up with a smaller mantissa, so that only a comparison of whole codes picks it.
+    def relations(code):
+        step_below = code - (code & 0x7FF) - 1
+        return [("above", code - 0x800, code + 1), ("above", code - 0x800, code), ("at", code + 1, code + 1),
+                ("at", code, code), ("below", code + 1, code), ("below", code, code - 1),
+                ("above_exponent", step_below, code + 1), ("below_exponent", code + 1, step_below)]
+
+    count = len(relations(0x1000))
+    amplitudes = {0: [150, 110, 230, 95, 180, 125, 200, 140], 1: [100, 210, 135, 170, 92, 240, 115, 160]}
+    trials = {}
+    for lane in (0, 1):
+        bins = [100 + 70 * k + 9 * lane for k in range(count + 1)]
+        cycles = [cycle[lane] + 1100 * (k + 1) for k in range(count + 1)]
+        for k, strobe in enumerate(cycles):
+            tones = []
+            if k < count:
+                tones.append((bins[k + 1], 300))
+            if k > 0:
+                tones.append((bins[k], amplitudes[lane][k - 1]))
+            run.beam(lane, strobe, steers[lane], tones, noise=2)
+        plan = []
+        for k in range(1, count + 1):
+            magnitude = entry_at(run.peaks_of(lane, cycles[k]), bins[k])[1]
+            code = model.floor_encode(magnitude)
+            relation, table, minimum = relations(code)[k - 1]
+            wanted = "floor" if max(table, minimum) > code else "accepted"
+            if (code & 0x7FF) >= 0x7FE or code < 0x1000:
+                raise model.ModelError("floor_min: code 0x%04x of lane %d trial %d is too near a step"
+                                       % (code, lane, k))
+            setter = entry_at(run.peaks_of(lane, cycles[k - 1]), bins[k])[1]
+            plan.append({"relation": relation, "strobe": cycles[k], "bin": bins[k], "magnitude": magnitude,
+                         "table": table, "minimum": minimum, "wanted": wanted,
+                         "ratio": ratio_for_code(setter, table)})
+
+        # Three tones on a clear table, with amplitudes found for their codes. The minimum lies one code
+        # above the first two (0x87FF and 0x7401) and on the third (0x8000), so that every bit of the
+        # minimum decides once at 1 and once at 0.
+        for index, (code, step) in enumerate(((0x87FE, 1), (0x7400, 1), (0x8000, 0))):
+            strobe = cycles[-1] + 1100
+            position = 720 + 30 * index + 9 * lane
+            magnitude = tone_with_code(run, lane, strobe, steers[lane], position, code)
+            cycles.append(strobe)
+            plan.append({"relation": "bits", "strobe": strobe, "bin": position, "magnitude": magnitude,
+                         "table": 0, "minimum": code + step, "wanted": "floor" if step else "accepted",
+                         "ratio": 16384})
+
+        # Three beams back to back with the minimum above, under and above their tones. Each beam is
+        # judged after the next one's list has come, so it must keep its own minimum.
+        for index in range(3):
+            strobe = cycles[-1] + (1100 if index == 0 else model.FRAME)
+            position = 850 + 40 * index + 9 * lane
+            run.beam(lane, strobe, steers[lane], [(position, 150)], noise=2)
+            magnitude = entry_at(run.peaks_of(lane, strobe), position)[1]
+            code = model.floor_encode(magnitude)
+            minimum = code - 0x200 if index == 1 else code + 0x200
+            cycles.append(strobe)
+            plan.append({"relation": "back_to_back", "strobe": strobe, "bin": position, "magnitude": magnitude,
+                         "table": 0, "minimum": minimum, "wanted": "accepted" if index == 1 else "floor",
+                         "ratio": 16384})
+        trials[lane] = (cycles, plan)
+        cycle[lane] = cycles[-1]
+
+    # Beam k takes its RATIO and the FLOOR_MIN of its trial from writes after the strobe before it. The
+    # minimum of lane 1 before its chain rejects every magnitude.
+    writes = []
+    for lane in (0, 1):
+        cycles, plan = trials[lane]
+        for k in range(len(cycles)):
+            before = cycles[k - 1] if k > 0 else cycle_before[lane]
+            ratio = plan[k]["ratio"] if k < len(plan) else 16384
+            minimum = plan[k - 1]["minimum"] if k > 0 else 0
+            writes.append((before + 8, lane, ratio, minimum))
+    writes.append((quiet_beams[1] + 8, 1, None, 0xFFFFFFFFFFFFFFFF))
+    full_back = None
+    for before, lane, ratio, minimum in sorted(writes, key=lambda item: item[0]):
+        earliest = run.ring_after_core(before)
+        if ratio is not None:
+            run.set_parameters(lane, ratio=ratio, earliest=earliest)
+            earliest = None
+        run.write(address[lane], minimum, earliest=earliest)
+        if ratio is None:
+            full_back = run.read_and_fetch(address[lane])
+
+    # writes one cycle before, at and one cycle after the strobe, with a base minimum restored after each
+    base = {0: model.floor_encode(200000), 1: model.floor_encode(260000)}
+    raised = {0: model.floor_encode(6000000), 1: model.floor_encode(5000000)}
+    for lane in (0, 1):
+        run.write(address[lane], base[lane], earliest=run.ring_after_core(cycle[lane] + 8))
+    meeting = []
+    for index, placement in enumerate((1, 0, -1)):
+        for lane in (0, 1):
+            target = cycle[lane] + 1100
+            packet = run.write(address[lane], raised[lane], earliest=run.ring_after_core(target - 60))
+            run.simulate()
+            written = run.act_cycle(packet)
+            strobe = written + placement
+            position = 650 + 40 * index + 13 * lane
+            run.beam(lane, strobe, steers[lane], [(position, 150), (position - 300, 450), (position + 150, 40)],
+                     noise=2)
+            run.write(address[lane], base[lane], earliest=run.ring_after_core(strobe + 300))
+            meeting.append((lane, placement, written, strobe, position))
+            cycle[lane] = strobe
+
+    # stop, read the tables and the minimums once idle, and start again with the minimums kept
+    last = max(cycle.values())
+    run.control(0, earliest=run.ring_after_core(last + 20))
+    idle = run.ring_after_core(last + model.PASS_END_OFFSET + 40)
+    floor_words = []
+    for lane in (0, 1):
+        position = meeting[-2 + lane][4]
+        for bin_number in (position, position - 300, position + 150, 0):
+            floor_words.append(run.read_and_fetch(((3 + lane) << 12) | bin_number // 4,
+                                                  earliest=idle if not floor_words else None))
+    kept = [run.read_and_fetch(address[lane]) for lane in (0, 1)]
+    restart = run.control(3)
+    run.simulate()
+    again = first_accepted(run.act_cycle(restart)) + 5
+    after_start = {}
+    for lane in (0, 1):
+        strobe = again + offset[lane]
+        position = meeting[-2 + lane][4] - 300
+        run.beam(lane, strobe, steers[lane], [(position, 120), (900 - 7 * lane, 40), (512 + lane, 300)], noise=40)
+        after_start[lane] = (strobe, position, 900 - 7 * lane)
+    kept_after = [run.read_and_fetch(address[lane], earliest=run.ring_after_core(again + 600)) for lane in (0, 1)]
+
+    result = run.finish()
+
+    # quiet scene and the full-scale minimum
+    for lane in (0, 1):
+        beam = beam_of(result, lane, quiet_beams[lane])
+        noise = [item for item in beam.outcome if item["entry"][0] != 333]
+        wanted = "floor" if lane == 0 else "accepted"
+        if len(noise) < 7 or any(item["verdict"] != wanted for item in noise):
+            raise model.ModelError("floor_min: quiet beam of lane %d gave %s"
+                                   % (lane, [(item["entry"][0], item["verdict"]) for item in beam.outcome]))
+    expect_verdict(result, 0, quiet_beams[0], 333, "accepted")
+    if any(item["verdict"] != "floor" for item in beam_of(result, 1, blocked).outcome):
+        raise model.ModelError("floor_min: a peak passed the full-scale minimum")
+
+    # chained trials
+    for lane in (0, 1):
+        for trial in trials[lane][1]:
+            beam = beam_of(result, lane, trial["strobe"])
+            item = expect_verdict(result, lane, trial["strobe"], trial["bin"], trial["wanted"])
+            if beam.floor_min != trial["minimum"] or item["table_code"] != trial["table"]:
+                raise model.ModelError("floor_min: lane %d trial %s took minimum 0x%04x over table 0x%04x"
+                                       % (lane, trial["relation"], beam.floor_min, item["table_code"]))
+        run.notes.append("lane %d trials (table/minimum/magnitude code): %s" % (lane, " ".join(
+            "%s:%04x/%04x/%04x" % (trial["relation"], trial["table"], trial["minimum"],
+                                   model.floor_encode(trial["magnitude"])) for trial in trials[lane][1])))
+
+    # writes that meet strobes
+    for lane, placement, written, strobe, position in meeting:
+        beam = beam_of(result, lane, strobe)
+        landed = placement >= 0
+        if beam.floor_min != (raised[lane] if landed else base[lane]):
+            raise model.ModelError("floor_min: lane %d strobe %d took 0x%04x" % (lane, strobe, beam.floor_min))
+        expect_verdict(result, lane, strobe, position, "floor" if landed else "accepted")
+        expect_verdict(result, lane, strobe, position + 150, "floor")
+        run.notes.append("lane %d FLOOR_MIN write in cycle %d, strobe in cycle %d, beam took 0x%04x"
+                         % (lane, written, strobe, beam.floor_min))
+
+    # after the start, a tone under the old table code passes and one under the minimum does not
+    for lane in (0, 1):
+        strobe, position, weak = after_start[lane]
+        beam = beam_of(result, lane, strobe)
+        before = beam_of(result, lane, meeting[-2 + lane][3])
+        old_code = model.floor_encode((before.ratio * entry_at(before.peaks, position)[1]) >> 16)
+        item = expect_verdict(result, lane, strobe, position, "accepted")
+        if item["table_code"] != 0 or beam.floor_min != base[lane] or item["entry"][1] >= model.floor_value(old_code):
+            raise model.ModelError("floor_min: lane %d after the start: %s, old code 0x%04x" % (lane, item, old_code))
+        expect_verdict(result, lane, strobe, weak, "floor")
+        passed = [item["entry"][0] for item in beam.outcome if item["verdict"] == "accepted"]
+        if sorted(passed) != sorted([position, 512 + lane]):
+            raise model.ModelError("floor_min: lane %d passed %s after the start" % (lane, passed))
+
+    values = [fetched_value(run, fetch) for _, fetch in at_reset + [full_back] + kept + kept_after]
+    if values != [0, 0, 0xFFFF, base[0], base[1], base[0], base[1]]:
+        raise model.ModelError("floor_min: FLOOR_MIN read back as %s" % ["%x" % value for value in values])
+
+    # only the accepted tones of the last beams raised their bins
+    words = [fetched_value(run, fetch) for _, fetch in floor_words]
+    for lane in (0, 1):
+        position = meeting[-2 + lane][4]
+        codes = [(words[4 * lane + i] >> (16 * ((position + shift) % 4))) & 0xFFFF
+                 for i, shift in enumerate((0, -300, 150))]
+        if not codes[0] or not codes[1] or codes[2] or words[4 * lane + 3]:
+            raise model.ModelError("floor_min: lane %d floor words %s" % (lane, words[4 * lane:4 * lane + 4]))
+    run.notes.append("floor words before the restart " + " ".join("%016x" % word for word in words))
+    run.notes.append("FLOOR_MIN read back " + " ".join("%x" % value for value in values))
+    run.latency = LATENCY
+    return run
+
+
+# -----------------------------------------------------------------------------
 # Main
 # -----------------------------------------------------------------------------
 
 RUNS = ["workload", "gaps", "ghost_floor", "offsets_near", "offsets_far", "params", "reset_core", "reset_ring", "tables",
-        "ring_race", "corners"]
+        "ring_race", "corners", "floor_min"]
 
 
 def main():
