# Lane enable, release 1.1: per-crossing LANE_ENABLE mask in the reference model and the lane_enable case
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,6 +15,12 @@
 WARMUP = 12
 RELOAD_TARGET = 2
 
+# How the testbench applies a LANE_ENABLE change, in bits 11:8 of a line of enable.hex: by a write
+# between two releases, by a write timed to the release check of its index, or by the cfg reset
+ENABLE_BETWEEN = 0
+ENABLE_TIMED = model.ENABLE_TIMED
+ENABLE_CFG_RESET = 2
+
 # Lane offsets of the cases, LANE_OFFSET_0 to LANE_OFFSET_7. Every bit of every lane's offset is set in
 # one case and clear in another, so that an offset bit stuck at either value changes a compared word.
 # The protons case has an even coincidence window and even offsets, the tracker case an odd window and
@@ -59,6 +65,7 @@
         self.tracker = [0] * crossings
         self.care_zero = set()
         self.late_joins = set()
+        self.enables = None
         self.notes = []
 
     def crossing(self, index):
@@ -170,7 +177,16 @@
 
     def case(self, lanes):
         return model.Case(self.crossings, self.first, WARMUP, self.bit_offsets, self.bit_offset_seed, self.writes,
-                          lanes, self.tracker, self.care_zero, late_joins=self.late_joins)
+                          lanes, self.tracker, self.care_zero, late_joins=self.late_joins, enables=self.enables)
+
+    # change LANE_ENABLE from an index on
+    def enable(self, index, mask, way=ENABLE_BETWEEN):
+        if self.enables is None:
+            self.enables = [model.ALL_LANES] * self.crossings
+        require(WARMUP <= index < self.crossings, f"{self.name}: enable change outside the case at index {index}")
+        self.enables[index] = (way << 8) | mask
+        for later in range(index + 1, self.crossings):
+            self.enables[later] = mask
 
 
 # Hypothesis helpers
@@ -424,7 +440,7 @@
 
 # Finish a case: first pass for clusters, hypotheses, second pass through the files
 
-def finish(builder, slots, hypothesis_maker, folder, description, checks=None):
+def finish(builder, slots, hypothesis_maker, folder, description, checks=None, fixed_totals=True):
     lanes = builder.words()
     first_pass = model.simulate(builder.case(lanes), slots, trace=True)
     hypothesis_random = random.Random(builder.random.random())
@@ -446,7 +462,8 @@
     if checks:
         checks(results)
     lost_candidates, lost_clusters, absorbed_total = status_totals(results)
-    check_fixed_totals(builder, results, slots)
+    if fixed_totals:
+        check_fixed_totals(builder, results, slots)
     with open(os.path.join(folder, "meta.hex"), "a") as meta:
         meta.write(f"{((lost_clusters & 0xFFFF) << 16) | (lost_candidates & 0xFFFF):08x}\n")
         meta.write(f"{absorbed_total & 0xFFFF:08x}\n")
@@ -481,6 +498,14 @@
         if builder.late_joins:
             readme.write(f"A lane locks behind the joined lanes with its first frame at indices "
                          f"{compress(builder.late_joins)} (care bit 2) and joins one crossing later.\n")
+        if builder.enables is not None:
+            ways = {ENABLE_BETWEEN: "", ENABLE_TIMED: " timed to the check", ENABLE_CFG_RESET: " by the cfg reset"}
+            changes = [f"{index} to 0x{line & 0xFF:02x}{ways[line >> 8]}" for index, line in enumerate(builder.enables)
+                       if index and (line & 0xFF) != (builder.enables[index - 1] & 0xFF)]
+            readme.write("LANE_ENABLE changes at indices " + ", ".join(changes) + ".\n")
+        if not fixed_totals:
+            readme.write("The status totals are not fixed by the data, because lanes are disabled around crossings "
+                         "with care 0.\n")
         if care_zero:
             readme.write(f"Care 0 after warm-up at indices {compress(care_zero)}.\n")
         for note in builder.notes:
@@ -1037,8 +1062,54 @@
     return finish(builder, slots, hypothesis_maker, folder, description, run_checks)
 
 
+def lane_enable(slots, folder):
+    section = WARMUP + 200
+    sweep = 16
+    crossings = section + 8 * sweep + 80
+    generator = random.Random(71)
+    bit_offsets = random_bit_offsets(generator, (0, 3, 4, 6))
+    offsets = LANE_OFFSETS["workload"]
+    writes = lane_offset_writes(offsets) + [(0x040, 200)]
+    builder = CaseBuilder("lane_enable", crossings, 2000, 72, writes, bit_offsets, 71)
+    for index in range(WARMUP, crossings):
+        random_traffic(builder, index, (2, 5), "fill", 40, 8191 - max(offsets) - 40)
+
+    # Writes timed to the release check may apply one crossing later, which also changes the cluster
+    # carried into the crossing after. They come first, while the release schedule still follows the
+    # latest lane closely.
+    order = [0, 5, 2, 7, 4, 1, 6, 3]
+    for step in range(sweep):
+        lane = order[step % 8]
+        disable = section + 4 + 8 * step
+        builder.enable(disable, 0xFF & ~(1 << lane), ENABLE_TIMED)
+        builder.enable(disable + 4, 0xFF, ENABLE_TIMED)
+        builder.care_zero.update({disable, disable + 1, disable + 7})
+
+    # one lane, every lane, two lanes up to a cfg reset
+    later = section + 8 * sweep + 10
+    builder.enable(later, 0xF7)
+    builder.enable(later + 12, 0xFF)
+    builder.enable(later + 22, 0x00)
+    builder.enable(later + 32, 0xFF)
+    builder.enable(later + 42, 0xBD)
+    builder.enable(later + 52, 0xFF, ENABLE_CFG_RESET)
+
+    description = f"""
+Sustained workload as in the workload case, followed from index {section} by LANE_ENABLE changes that the
+testbench applies during traffic: one lane after the other disabled and enabled by writes timed to
+the release check, then lane 3 disabled and enabled again, every lane disabled for ten crossings,
+and lanes 1 and 6 disabled until a cfg reset sets every bit again. Each line of enable.hex holds in
+bits 7:0 the mask in force from its index, and in bits 11:8 how the testbench applies a change there
+(0 a write between two releases, 1 a write timed to the release check, 2 the cfg reset). The model
+handles a disabled lane as an unlocked one. Crossings at which the specification leaves the lanes
+open have care 0.
+"""
+    return finish(builder, slots, lambda generator, result: near_pair_hypotheses(generator, result, 0.7, 8, 3),
+                  folder, description, fixed_totals=False)
+
+
 CASES = {"workload": workload, "skew": skew, "protons": protons, "faults": faults, "tracker": tracker,
-         "quiet": quiet}
+         "quiet": quiet, "lane_enable": lane_enable}
 
 
 def main():
diff -ruN a/model/toulonet_model.py b/model/toulonet_model.py
--- a/model/toulonet_model.py
+++ b/model/toulonet_model.py
@@ -27,6 +27,8 @@
 FORMED_LIMIT = 15
 ACCEPT_WAIT_WINDOW = 16
 CARE_LATE_JOIN = 4
+ALL_LANES = 0xFF
+ENABLE_TIMED = 1
 PAIRINGS = list(permutations(range(CLUSTERS)))
 
 MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
@@ -300,24 +302,34 @@
     return not header["parity_error"] and not header["sync_miss"] and header["crossing"] == crossing
 
 
-def lane_participation(frames, crossings, late_joins=()):
-    """Lanes that take part in each crossing, and the joins as (index, lane, fixed).
+def lane_participation(frames, crossings, late_joins=(), enables=None):
+    """Lanes that take part in each crossing, and the joins as (index, lane, fixed, enabled).
 
     A lane that locks with its first frame at an index of late_joins is sent far enough behind the
     joined lanes that its reader does not know that header at its release. It is missing there and
     joins at the next crossing, which the specification then fixes.
+
+    A lane whose bit of enables is 0 at an index is handled as an unlocked lane there. When its bit
+    is set again it joins as a lane that has just locked, and the join is marked as enabled.
     """
     joined = [False] * LANES
     misses = [0] * LANES
     deferred = [None] * LANES
+    disabled = [False] * LANES
     taking_part = []
     joins = []
     for index, crossing in enumerate(crossings):
         mask = 0
+        enable = ALL_LANES if enables is None else enables[index]
         for lane in range(LANES):
             frame = frames[lane].get(index)
             good = frame is not None and frame_good(frame, crossing)
             first = frame is not None and frames[lane].get(index - 1) is None
+            if not (enable >> lane) & 1:
+                joined[lane] = False
+                misses[lane] = 0
+                disabled[lane] = True
+                continue
             if joined[lane] and frame is None:
                 joined[lane] = False
             elif joined[lane]:
@@ -332,13 +344,28 @@
             elif good:
                 joined[lane] = True
                 misses[lane] = 0
-                joins.append((index, lane, deferred[lane] == index - 1))
+                joins.append((index, lane, deferred[lane] == index - 1, disabled[lane]))
+                disabled[lane] = False
+            if frame is None:
+                disabled[lane] = False
             if joined[lane] and good:
                 mask |= 1 << lane
         taking_part.append(mask)
     return taking_part, joins
 
 
+# A change timed to the release check may apply at its own index or at the next one, so the lane
+# is taken to be enabled at that index if either value enables it
+def effective_enables(enables):
+    effective = []
+    for index, line in enumerate(enables):
+        mask = line & ALL_LANES
+        if (line >> 8) == ENABLE_TIMED and index > 0:
+            mask |= enables[index - 1] & ALL_LANES
+        effective.append(mask)
+    return effective
+
+
 # Candidate builder
 
 class TableEntry:
@@ -615,7 +642,7 @@
 
 class Case:
     def __init__(self, crossings, first, warmup, bit_offsets, bit_offset_seed, writes, lanes, tracker,
-                 care_zero=(), accepts=(), late_joins=()):
+                 care_zero=(), accepts=(), late_joins=(), enables=None):
         self.crossings = crossings
         self.first = first
         self.warmup = warmup
@@ -627,6 +654,7 @@
         self.care_zero = set(care_zero)
         self.accepts = list(accepts)
         self.late_joins = set(late_joins)
+        self.enables = None if enables is None else list(enables)
 
     def crossing(self, index):
         return (self.first + index) % 4096
@@ -651,7 +679,8 @@
         receivers.append(receive_lane(stream, case.bit_offsets[lane]))
     frames = [receiver.frames for receiver in receivers]
     crossings = [case.crossing(index) for index in range(case.crossings)]
-    taking_part, joins = lane_participation(frames, crossings, case.late_joins)
+    enables = None if case.enables is None else effective_enables(case.enables)
+    taking_part, joins = lane_participation(frames, crossings, case.late_joins, enables)
 
     # check that every lane joins during warm-up
     for lane in range(LANES):
@@ -662,9 +691,9 @@
     care = [1] * case.crossings
     for index in range(min(case.warmup, case.crossings)):
         care[index] = 0
-    for index, lane, fixed in joins:
+    for index, lane, fixed, enabled in joins:
         if index >= case.warmup and not fixed:
-            for other in range(index - 3, index + 3):
+            for other in range(index if enabled else index - 3, index + 3):
                 if 0 <= other < case.crossings:
                     care[other] = 0
     for index in case.care_zero:
@@ -745,8 +774,10 @@
         expected = read_hex(expect_path, 33, crossings)
         care_zero = {index for index, value in enumerate(expected) if (value >> 128) & 1 == 0}
         late_joins = {index for index, value in enumerate(expected) if (value >> 128) & CARE_LATE_JOIN}
+    enable_path = os.path.join(folder, "enable.hex")
+    enables = read_hex(enable_path, 4, crossings) if os.path.exists(enable_path) else None
     return Case(crossings, first, warmup, bit_offsets, seed, [(entry >> 32, entry & WORD_MASK) for entry in config],
-                lanes, tracker, care_zero, late_joins=late_joins)
+                lanes, tracker, care_zero, late_joins=late_joins, enables=enables)
 
 
 def write_case(folder, case, results):
@@ -763,6 +794,8 @@
     write_hex(os.path.join(folder, "store.hex"), 64, [(result["stores"][1] << 128) | result["stores"][0]
                                                       for result in results])
     write_hex(os.path.join(folder, "accepts.hex"), 8, case.accepts)
+    if case.enables is not None:
+        write_hex(os.path.join(folder, "enable.hex"), 4, case.enables)
 
 
 # Command line
