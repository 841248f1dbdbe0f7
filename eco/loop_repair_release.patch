diff --git a/model/cowslip_tr.py b/model/cowslip_tr.py
index 9176048..65c6f6b 100644
--- a/model/cowslip_tr.py
+++ b/model/cowslip_tr.py
@@ -287,8 +287,8 @@ class Core:
         return self.sum_re, self.sum_im
 
     def filter(self, item):
-        prop, step, phase, inside = item
-        if not self.config["freeze"]:
+        prop, step, phase, inside, empty = item
+        if not self.config["freeze"] and not empty:
             self.freq = saturate((self.integ - prop) >> 16, 24)
             self.integ = saturate(self.integ - step, 40)
 
@@ -347,12 +347,14 @@ class Core:
         if loop[STAGE_A1] is not None:
             loop[STAGE_A1] = self.average(loop[STAGE_A1])
         if loop[STAGE_C9] is not None:
-            loop[STAGE_C9] = cordic_phase(*normalize(*loop[STAGE_C9]))
+            # a zero sum carries no timing: its phase is 0 and flagged empty
+            empty = loop[STAGE_C9] == (0, 0)
+            loop[STAGE_C9] = (0 if empty else cordic_phase(*normalize(*loop[STAGE_C9])), empty)
         if loop[STAGE_L1] is not None:
-            phase = loop[STAGE_L1]
+            phase, empty = loop[STAGE_L1]
             loop[STAGE_L1] = (phase * gain(self.config["kp"]),
                               phase * gain(self.config["ki"]), phase,
-                              abs(phase) < self.config["lock_threshold"])
+                              not empty and abs(phase) < self.config["lock_threshold"], empty)
         if loop[STAGE_L2] is not None:
             self.filter(loop[STAGE_L2])
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 551ed1c..f60f7ea 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -839,36 +839,47 @@ def case_apb_map(table, lanes):
     with case.pause() as group:
         group.status_reads()
 
-    # lock comparison: with zero samples every phase is exactly 18183
-    zero_phase = cowslip_tr.cordic_phase(0, 0, 0)
+    # lock comparison: on a repeated block a frozen loop gives one phase once the window is full
+    pattern = 0x8207DF
     with case.pause() as group:
         group.core_reset(2)
         group.wait_ready()
-        group.write(LOCK_THRESHOLD, zero_phase)
+        group.config(freeze=1)
+    case.source_event(SRC_CONSTANT, (1 << 32) | pattern)
+    phases = []
+    for _ in range(2 * case.core.config["window"] + 40):
+        case.cycle(True)
+        phases.append(case.core.last_phase)
+    steady = phases[-case.core.config["window"]:]
+    if len(set(steady)) != 1 or steady[0] == 0:
+        raise RuntimeError(f"apb_map: the frozen loop gave phases {sorted(set(steady))}")
+    threshold = abs(steady[0])
+    with case.pause() as group:
+        group.write(LOCK_THRESHOLD, threshold)
         group.read(LOCK_THRESHOLD)
-    case.source_event(SRC_CONSTANT, 1 << 32)
     case.stream(400)
     with case.pause() as group:
         group.pins()
         group.read(STATUS)
         group.read(PHASE)
-        group.write(LOCK_THRESHOLD, zero_phase + 1)
+        group.write(LOCK_THRESHOLD, threshold + 1)
     case.stream(400)
     with case.pause() as group:
         group.pins()
         group.read(STATUS)
         group.write(LOCK_THRESHOLD, DEFAULT_CONFIG["lock_threshold"])
+        group.config(freeze=0)
     case.source_event(SRC_CONSTANT, 0)
     case.stream(200)
     with case.pause() as group:
         group.status_reads()
-    case.notes.append(f"zero-input phase {zero_phase}")
+    case.notes.append(f"frozen phase {steady[0]} on block {pattern:06x}")
 
     # integrator and frequency word at both limits, from the largest gains
     with case.pause() as group:
         group.config(kp=0xFFF, ki=0xFFF)
     limits = set()
-    for pattern in (0x000000, 0x8207DF):
+    for pattern in (0x7E081F, 0x8207DF):
         case.source_event(SRC_CONSTANT, (1 << 32) | pattern)
         for _ in range(300):
             case.cycle(True)
