Release 1.4: reference model of the 1.25 GHz grade, and cases for the
credit reload, class weights, an abandoned statistics read and high
bucket rates

The time advances by 13,421,773 / 2^24 ns (0.8 ns) a core cycle, and
PARAMS reads the core period in ps, 800, in bits 31:16, so the full read
of the cases axi and length_admission expects 0x03200140. Credits reload
when no eligible class has credit, as the interface reference, Section
3.1, states. The model of release 1.3 counted a class held back by its
bucket as waiting and held the reload while that class had credit (MLB
design review, M-8). No earlier case reaches that scene.

In the case reload, class 1 is held back by its bucket with a credit
left and a copy waiting, and the copies of class 2 must still leave. The
case weights runs each class at weight 1 against the class four above it
at weight 3, with the output paced, and reads how many copies the first
has sent. The case abandoned_read pulses cfg_rst_n while a statistics
read waits behind traffic at line rate, and then reads LENGTH_ERRORS,
which must not return the abandoned entry. The case high_rates sends
three 65-cell copies of each class from a bucket that gains 128 bytes a
cycle and holds 1,000, which must leave back to back. The new cases are
added last, so the copy ids of the other cases stay as they are. Applied
with patch -p1 after the patches of releases 1.1 and 1.3.

--- a/model/mlb_model.py
+++ b/model/mlb_model.py
@@ -26,11 +26,12 @@
 DROP_BITS      = 48
 COUNTER_BITS   = 32
 
-TIME_STEP      = 14913081
+TIME_STEP      = 13421773
 FRACTION_BITS  = 24
 TIME_BITS      = 64
 
-CORE_PERIOD_NS = 1.0 / 1.125
+CORE_PERIOD_NS = 0.8
+CORE_PERIOD_PS = 800
 CFG_PER_CORE   = 2
 TOD_PERIOD_NS  = 3.2
 
@@ -334,9 +335,10 @@
         if not waiting:
             return None
 
-        # A class held back by its bucket still counts as waiting, so its
-        # credit keeps the others from being reloaded.
-        if not any(self.credit[c] > 0 for c in waiting):
+        # Credits reload when no eligible class has credit. A class held back
+        # by its bucket takes no part, so its credit never blocks the others.
+        eligible = [c for c in waiting if self.eligible(c)]
+        if eligible and not any(self.credit[c] > 0 for c in eligible):
             self.credit = [max(1, w) for w in self.config.weight]
         for step in range(1, CLASSES + 1):
             cls = (self.last_pick + step) % CLASSES
@@ -406,7 +408,7 @@
         if name == "ID":
             return ID_VALUE
         if name == "PARAMS":
-            return self.sessions | METAL_REVISION << 8
+            return self.sessions | METAL_REVISION << 8 | CORE_PERIOD_PS << 16
         if name == "STATUS":
             return int(self.running)
         if name == "CLASS_THRESH":
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -612,7 +612,7 @@
 
     # reset values
     script.read(m.ID, expect=m.ID_VALUE)
-    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8)
+    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8 | m.CORE_PERIOD_PS << 16)
     script.read(m.STATUS, expect=1)
     for cls in range(m.CLASSES):
         script.read(m.CLASS_THRESH + 4 * cls, expect=64 + 8 * cls)
@@ -685,7 +685,7 @@
                     m.OCCUPANCY, m.TIME, m.TIME + 4, m.STATS, m.STATS + 4):
         script.write(address, 0x1234567)
     script.read(m.ID, expect=m.ID_VALUE)
-    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8)
+    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8 | m.CORE_PERIOD_PS << 16)
     script.read(m.STATUS, expect=1)
     script.counters_clear()
     script.read(m.STRAY_GRANTS, expect=0)
@@ -1083,7 +1083,7 @@
         script.drops(cls, expected_drops.get(cls, 0))
     for session in (0, 56, 57):
         script.stats(session)
-    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8)
+    script.read(m.PARAMS, expect=SESSIONS | m.METAL_REVISION << 8 | m.CORE_PERIOD_PS << 16)
 
 
 @case
@@ -1199,6 +1199,137 @@
         script.stats(8 + cls)
 
 
+@case
+def case_reload(script):
+    script.start()
+    script.thresholds(127)
+    script.session(60, 4095)
+    script.port(1, True, False)
+    script.write(m.CLASS_WEIGHT + 4 * 1, 2)
+
+    # Two class 2 copies leave class 1 with a credit of 2 and class 2 with
+    # none, whatever the credits were after the reset.
+    script.copy(60, 2, 48)
+    script.copy(60, 2, 48)
+    script.drain()
+
+    # Class 1 takes a 216-byte copy from a 100-byte bucket that gains 4/256
+    # byte a cycle, which holds it back for about 7,400 cycles with one
+    # credit left and its second copy (16 cells) waiting. Class 2 has no
+    # credit, and it is the only eligible class, so the credits reload and
+    # its four copies of mixed length leave at once.
+    script.write(m.CLASS_RATE + 4 * 1, 100 << 16 | 0xFFFF)
+    script.idle(64)
+    script.write(m.CLASS_RATE + 4 * 1, 100 << 16 | 4)
+    script.write(m.BUCKET_ENABLE, 1 << 1)
+    script.copy(60, 1, 200)
+    script.copy(60, 1, 1000)
+    for original in (48, 300, 100, 48):
+        script.copy(60, 2, original)
+    script.idle(400)
+    script.read(m.OCCUPANCY, expect=16)
+    script.read(m.STATS + 8 * 60, mask=0x1FFFFFFF, expect=7)
+    script.write(m.BUCKET_ENABLE, 0)
+    script.drain()
+    script.write(m.CLASS_RATE + 4 * 1, 0)
+    script.stats(60, 8, 4 * 64 + 216 + 1016 + 316 + 116)
+
+
+@case
+def case_weights(script):
+    script.start()
+    script.thresholds(127)
+    for session in range(16, 32):
+        script.session(session, 48)
+    script.port(1, True, False)
+
+    # Class c at weight 1 against class c + 4 at weight 3, with no other
+    # class waiting. Both are held by empty buckets while 12 and 30 copies
+    # queue, then released with the output paced at one beat in 64 cycles.
+    # After about 21 picks class c must have 4 to 7 of its copies read,
+    # counted with the copy that parked it.
+    for cls in range(m.CLASSES):
+        partner = (cls + 4) % m.CLASSES
+        script.write(m.CLASS_WEIGHT + 4 * partner, 3)
+        script.park_buckets((cls, partner))
+        script.copy(16 + cls, cls, 48)
+        script.copy(24 + partner, partner, 48)
+        script.drain()
+        for index in range(30):
+            if index < 12:
+                script.copy(16 + cls, cls, 48)
+            script.copy(24 + partner, partner, 48)
+        script.idle(32)
+        script.write(m.RESERVED_RATE, 4 | 1 << 16)
+        script.port(1, True, True)
+        script.idle(20)
+        script.write(m.BUCKET_ENABLE, 0)
+        script.idle(880)
+        script.read(m.STATS + 8 * (16 + cls), mask=0x1FFFFFFC, expect=4)
+        script.port(1, True, False)
+        script.drain()
+        script.write(m.RESERVED_RATE, 64 | 8 << 16)
+        script.write(m.CLASS_WEIGHT + 4 * partner, 1)
+    for session in range(16, 32):
+        script.stats(session, 13 if session < 24 else 31, (13 if session < 24 else 31) * 64)
+
+
+@case
+def case_abandoned_read(script):
+    script.start()
+    for session in range(16):
+        script.session(session, 48)
+    script.port(1, True, False)
+    for _ in range(5):
+        script.copy(0, 0, 48)
+    script.drain()
+
+    for offset in (12, 24, 36):
+        script.thresholds(127)
+        for session in range(1, 16):
+            script.session(session, 48)
+        script.port(1, False, False)
+        for index in range(105):
+            script.copy(1 + index % 15, index % m.CLASSES, 48)
+        script.idle(32)
+        script.port(1, True, False)
+        script.sweep(True)
+        script.idle(offset)
+        script.sweep(False)
+        script.reset(1, 8)
+        script.read(m.LENGTH_ERRORS, expect=0)
+        script.drain()
+    script.stats(0, 5, 5 * 64)
+    for session in range(1, 16):
+        script.stats(session)
+
+
+@case
+def case_high_rates(script):
+    script.start()
+    script.thresholds(127)
+    for session in range(32, 40):
+        script.session(session, 4095)
+    script.port(1, True, False)
+
+    # A bucket that gains 128 bytes a cycle refills the 4,111-byte charge of
+    # a 65-cell copy from a burst of 1,000 bytes in 25 cycles, while the copy
+    # takes 65 cycles to leave, so three such copies leave back to back.
+    for cls in range(m.CLASSES):
+        script.write(m.CLASS_RATE + 4 * cls, 1000 << 16 | 0x8000)
+        script.idle(64)
+        script.write(m.BUCKET_ENABLE, 1 << cls)
+        for _ in range(3):
+            script.copy(32 + cls, cls, 4095)
+        script.idle(100)
+        script.read(m.OCCUPANCY, expect=0)
+        script.write(m.BUCKET_ENABLE, 0)
+        script.write(m.CLASS_RATE + 4 * cls, 0)
+        script.drain()
+    for session in range(32, 40):
+        script.stats(session, 3, 3 * 4111)
+
+
 class CaseError(Exception):
     pass
 
