diff --git a/model/cowslip_tr.py b/model/cowslip_tr.py
index 65c6f6b..2f0bf80 100644
--- a/model/cowslip_tr.py
+++ b/model/cowslip_tr.py
@@ -7,7 +7,7 @@ DEFAULT_CONFIG = {
     "kp": 0x00000CC5,
     "ki": 0x00000098,
     "window": 512,
-    "lock_threshold": 0x00004000,
+    "lock_threshold": 0x00002000,
 }
 
 CORDIC_ANGLES = (
diff --git a/model/make_cases.py b/model/make_cases.py
index f60f7ea..27dbb4e 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -590,7 +590,7 @@ def case_workload(table, lanes):
     with case.pause() as group:
         group.status_reads()
         group.config(window=64, kp=0xFFF, ki=0x2C4)
-    for _ in range(8):
+    for _ in range(512):
         case.cycle(True)
         reference = copy.deepcopy(case)
         reference.expected = []
