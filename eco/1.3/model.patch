Release 1.3: reference model and the case of length errors by admission

The model counts a length error only for a copy that admission admits, and
PARAMS reads the metal revision, 1, in bits 15:8. The expected counts of
length_sessions and the PARAMS reads of axi follow the new rules. The new
case length_admission has every kind of length error admitted, dropped by
a class threshold of 0, dropped by a full buffer and on a disabled
session, with the next copy at once, and a read of PARAMS. It is added
last, so the copy ids of the other cases stay as they are. Applied with
patch -p1 after the release 1.1 patches.

--- a/model/mlb_model.py
+++ b/model/mlb_model.py
@@ -35,6 +35,7 @@
 TOD_PERIOD_NS  = 3.2
 
 ID_VALUE       = 0x4D4C4231
+METAL_REVISION = 1
 
 RESP_OKAY      = 0
 RESP_SLVERR    = 2
@@ -299,9 +300,6 @@
         """Admission of one copy on its first beat."""
         config = self.config
         enabled = copy.session < self.sessions and config.enable[copy.session]
-        if copy.length_error and enabled:
-            self.length_errors = (self.length_errors + 1) % 2 ** COUNTER_BITS
-
         if not enabled:
             self.disabled_drops = (self.disabled_drops + 1) % 2 ** COUNTER_BITS
             copy.outcome = "disabled"
@@ -317,6 +315,8 @@
             self.occupancy += copy.cells
             self.queues[copy.cls].append(copy)
             copy.outcome = "admitted"
+            if copy.length_error:
+                self.length_errors = (self.length_errors + 1) % 2 ** COUNTER_BITS
         else:
             self.drops[copy.cls] = (self.drops[copy.cls] + 1) % 2 ** DROP_BITS
             copy.outcome = "dropped"
@@ -406,7 +406,7 @@
         if name == "ID":
             return ID_VALUE
         if name == "PARAMS":
-            return self.sessions
+            return self.sessions | METAL_REVISION << 8
         if name == "STATUS":
             return int(self.running)
         if name == "CLASS_THRESH":
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -612,7 +612,7 @@
 
     # reset values
     script.read(m.ID, expect=m.ID_VALUE)
-    script.read(m.PARAMS, expect=SESSIONS)
+    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8)
     script.read(m.STATUS, expect=1)
     for cls in range(m.CLASSES):
         script.read(m.CLASS_THRESH + 4 * cls, expect=64 + 8 * cls)
@@ -685,7 +685,7 @@
                     m.OCCUPANCY, m.TIME, m.TIME + 4, m.STATS, m.STATS + 4):
         script.write(address, 0x1234567)
     script.read(m.ID, expect=m.ID_VALUE)
-    script.read(m.PARAMS, expect=SESSIONS)
+    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8)
     script.read(m.STATUS, expect=1)
     script.counters_clear()
     script.read(m.STRAY_GRANTS, expect=0)
@@ -947,7 +947,7 @@
     for original, beats in dropped_errors:
         script.copy(53, 5, original, beats=beats)
     script.drain()
-    script.read(m.LENGTH_ERRORS, expect=len(dropped_errors))
+    script.read(m.LENGTH_ERRORS, expect=0)
     script.drops(5, len(dropped_errors))
 
     # enabled session, admitted
@@ -955,7 +955,7 @@
     for original, beats in admitted_errors:
         script.copy(55, 2, original, beats=beats)
     script.drain()
-    script.read(m.LENGTH_ERRORS, expect=len(dropped_errors) + len(admitted_errors))
+    script.read(m.LENGTH_ERRORS, expect=len(admitted_errors))
 
     # Back to back, where the next copy's first beat follows the error at
     # once: the error goes with the session of its own first beat.
@@ -967,7 +967,7 @@
         script.copy(following, 3, 600)
     script.drain()
     script.read(m.OCCUPANCY, expect=0)
-    script.read(m.LENGTH_ERRORS, expect=len(dropped_errors) + len(admitted_errors) + 6)
+    script.read(m.LENGTH_ERRORS, expect=len(admitted_errors) + 6)
     script.read(m.DISABLED_DROPS, expect=len(disabled_errors) + 12)
     for cls in range(m.CLASSES):
         script.drops(cls, len(dropped_errors) if cls == 5 else 0)
@@ -975,6 +975,117 @@
         script.stats(session)
 
 
+@case
+def case_length_admission(script):
+    script.start()
+    script.session(56, 4095)
+    script.session(57, 48)
+    script.session(0, 4095, enable=False)
+    script.write(m.CLASS_THRESH + 4 * 2, 127)
+    script.write(m.CLASS_THRESH + 4 * 6, 0)
+    script.port(1, True, False)
+
+    # Length errors as (session, original length, beats sent). Session 57
+    # truncates every copy to one cell.
+    errors = [
+        (56, 256, 1),     # mir_tlast on beat 1 of 4, padded
+        (56, 1000, 9),    # on beat 9 of 16, padded
+        (56, 64, 2),      # late, one beat expected
+        (56, 130, 5),     # late, three beats expected
+        (56, 0, 3),       # late, original length 0
+        (57, 300, 1),     # early on a single beat, no padding
+        (57, 1000, 2),    # early, no padding
+        (57, 1000, 20),   # late, long after the output ended
+    ]
+
+    # dropped by a class threshold of 0
+    for session, original, beats in errors:
+        script.copy(session, 6, original, beats=beats)
+    script.drain()
+    script.read(m.LENGTH_ERRORS, expect=0)
+    script.read(m.DISABLED_DROPS, expect=0)
+    script.drops(6, len(errors))
+    admitted_errors = 0
+    class_6_drops = len(errors)
+    disabled_drops = 0
+
+    # Admitted, dropped and disabled copies in turn, each one starting at
+    # once after the copy before it, so that every error has neighbours
+    # with another decision on both sides.
+    for session, original, beats in errors:
+        script.copy(56, 2, 48)
+        script.copy(session, 6, original, beats=beats)
+        script.copy(session, 2, original, beats=beats)
+        script.copy(56, 6, 48)
+        script.copy(session, 2, original, beats=beats)
+        script.copy(session, 6, original, beats=beats)
+        script.copy(0, 2, original, beats=beats)
+        script.copy(session, 2, original, beats=beats)
+        script.copy(0, 6, original, beats=beats)
+    admitted_errors += 3 * len(errors)
+    class_6_drops += 3 * len(errors)
+    disabled_drops += 2 * len(errors)
+    script.drain()
+    script.read(m.OCCUPANCY, expect=0)
+    script.read(m.LENGTH_ERRORS, expect=admitted_errors)
+    script.read(m.DISABLED_DROPS, expect=disabled_drops)
+    script.drops(2, 0)
+    script.drops(6, class_6_drops)
+
+    # Full buffer. Class 3 waits behind an empty bucket with the grants off,
+    # so nothing leaves while it fills to 116 of its 120 cells.
+    script.write(m.CLASS_THRESH + 4 * 3, 127)
+    script.park_buckets((3,))
+    script.copy(56, 3, 48)
+    script.drain()
+    script.port(1, False, False)
+    for _ in range(7):
+        script.copy(56, 3, 1008)
+    script.copy(56, 3, 240)
+    script.idle(32)
+    script.read(m.OCCUPANCY, expect=116)
+
+    # Errors that fit and errors that do not, in turn
+    script.copy(56, 3, 256, beats=1)     # 5 cells at 116, dropped
+    script.copy(57, 3, 100, beats=4)     # 1 cell, admitted
+    script.copy(56, 3, 1000, beats=9)    # 16 cells at 117, dropped
+    script.copy(57, 3, 1000, beats=2)    # 1 cell, admitted
+    script.copy(56, 3, 256, beats=1)     # 5 cells at 118, dropped
+    script.copy(56, 3, 100, beats=1)     # 2 cells, admitted to 120
+    script.copy(56, 3, 64, beats=2)      # 2 cells at 120, dropped
+    script.copy(57, 3, 300, beats=1)
+    script.copy(57, 3, 1000, beats=20)
+    script.copy(56, 3, 0, beats=3)
+    script.copy(56, 3, 48)
+    script.copy(56, 1, 130, beats=5)     # class 1 at its reset threshold, 72
+    script.copy(56, 1, 256, beats=1)
+    script.copy(0, 3, 256, beats=1)
+    admitted_errors += 3
+    disabled_drops += 1
+    script.idle(32)
+    script.read(m.OCCUPANCY, expect=120)
+    script.read(m.LENGTH_ERRORS, expect=admitted_errors)
+    script.read(m.DISABLED_DROPS, expect=disabled_drops)
+    script.drops(3, 8)
+    script.drops(1, 2)
+
+    # buffer released
+    script.port(1, True, False)
+    script.write(m.BUCKET_ENABLE, 0)
+    script.drain()
+    script.read(m.OCCUPANCY, expect=0)
+
+    # every counter once more, and the metal revision
+    script.read(m.LENGTH_ERRORS, expect=admitted_errors)
+    script.read(m.DISABLED_DROPS, expect=disabled_drops)
+    expected_drops = {1: 2, 3: 8, 6: class_6_drops}
+    for cls in range(m.CLASSES):
+        script.drops(cls, expected_drops.get(cls, 0))
+    for session in (0, 56, 57):
+        script.stats(session)
+    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8)
+
+
 class CaseError(Exception):
     pass
 
