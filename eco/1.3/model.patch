Release 1.3: reference model, the case of length errors by admission, and
cases for write strobes and the scheduler

The model counts a length error only for a copy that admission admits, and
PARAMS reads the metal revision, 1, in bits 15:8. The expected counts of
length_sessions and the PARAMS reads of axi follow the new rules. The new
case length_admission has every kind of length error admitted, dropped by
a class threshold of 0, dropped by a full buffer and on a disabled
session, with the next copy at once, and a read of PARAMS.

A write record may carry a byte strobe, written as op 12 when it is not
0xF. The case write_strobes writes every writable register with each lane
alone and with none, and reads it back after each write. The case
scheduler checks the round robin at a weight of 1 with the output paced,
the reservation of picks not yet charged in one class and in two at once,
and the charge of a copy from a full bucket, timed by probe copies
admitted or dropped at a threshold of 1 cell. The three new cases are
added last, so the copy ids of the other cases stay as they are. Applied
with patch -p1 after the release 1.1 patches.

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
@@ -503,6 +503,7 @@
 class WriteOp:
     address: int
     data: int
+    strobe: int = 0xF
 
 
 @dataclass
@@ -862,7 +863,7 @@
         start = max(self.now, self.cfg_ready_at)
         self.run_until(start)
         self.at(start + self.timing.axi_write,
-                lambda: self.mlb.write(op.address, op.data))
+                lambda: self.mlb.write(op.address, op.data, op.strobe))
         self.now = start + self.timing.axi_done
         self.run_until(self.now)
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -56,8 +56,8 @@
         self.next_id += count
         self.copies += count
 
-    def write(self, address, data):
-        self.ops.append(m.WriteOp(address, data & FULL))
+    def write(self, address, data, strobe=0xF):
+        self.ops.append(m.WriteOp(address, data & FULL, strobe))
 
     def read(self, address, mask=FULL, expect=None, resp=None):
         self.ops.append(m.ReadOp(address, mask, expect, resp))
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
@@ -975,6 +975,230 @@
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
+@case
+def case_write_strobes(script):
+    script.start()
+    fields = [(m.CLASS_THRESH + 4 * cls, 0x0000007F) for cls in range(m.CLASSES)]
+    fields += [(m.CLASS_WEIGHT + 4 * cls, 0x000000FF) for cls in range(m.CLASSES)]
+    fields += [(m.CLASS_RATE + 4 * cls, 0xFFFFFFFF) for cls in range(m.CLASSES)]
+    fields += [(m.BUCKET_ENABLE, 0x000000FF), (m.RESERVED_RATE, 0x00FF01FF)]
+    fields += [(m.SESSION_CFG + 4 * session, 0x0FFF0001) for session in range(SESSIONS)]
+
+    # The data inverts every byte, so each lane that must hold is offered a
+    # new value. The last write has no lane at all.
+    for index, (address, mask) in enumerate(fields):
+        value = (0x5A3C96E1 * (index + 1)) & FULL
+        script.write(address, value)
+        script.read(address, expect=value & mask)
+        for strobe in (0x1, 0x2, 0x4, 0x8, 0x0):
+            script.write(address, ~value, strobe=strobe)
+            value ^= sum(0xFF << 8 * lane for lane in range(4) if strobe >> lane & 1)
+            script.read(address, expect=value & mask)
+
+
+@case
+def case_scheduler(script):
+    script.start()
+    script.thresholds(127)
+    for cls in range(m.CLASSES):
+        script.session(8 + cls, 48)
+    script.session(16, 48)
+    script.port(1, True, False)
+
+    # Round robin at a weight of 1. Every class holds 14 single-beat copies
+    # and the output is paced at one beat in 256 cycles. After about 44
+    # picks each class must have 4 to 7 of its copies read.
+    script.park_buckets(range(m.CLASSES))
+    for cls in range(m.CLASSES):
+        script.copy(16, cls, 48)
+    script.drain()
+    for _ in range(14):
+        for cls in range(m.CLASSES):
+            script.copy(8 + cls, cls, 48)
+    script.idle(32)
+    script.read(m.OCCUPANCY, expect=112)
+    script.write(m.RESERVED_RATE, 1 | 1 << 16)
+    script.port(1, True, True)
+    script.idle(20)
+    script.write(m.BUCKET_ENABLE, 0)
+    script.idle(9300)
+    for cls in range(m.CLASSES):
+        script.read(m.STATS + 8 * (8 + cls), mask=0x1FFFFFFC, expect=4)
+    script.port(1, True, False)
+    script.drain()
+    script.write(m.RESERVED_RATE, 64 | 8 << 16)
+    for cls in range(m.CLASSES):
+        script.stats(8 + cls, 14, 14 * 64)
+
+    # Picks not yet charged. A bucket of 200 bytes with no gain passes
+    # exactly four 64-byte copies, the last one taking it to -56.
+    for cls in range(m.CLASSES):
+        script.write(m.CLASS_RATE + 4 * cls, 200 << 16 | 0xFFFF)
+        script.idle(64)
+        script.write(m.CLASS_RATE + 4 * cls, 200 << 16)
+        script.write(m.BUCKET_ENABLE, 1 << cls)
+        for _ in range(8):
+            script.copy(8 + cls, cls, 48)
+        script.idle(64)
+        script.read(m.OCCUPANCY, expect=4)
+        script.read(m.STATS + 8 * (8 + cls), mask=0x1FFFFFFF, expect=14 + 4)
+        script.write(m.BUCKET_ENABLE, 0)
+        script.drain()
+
+    # Two classes at once, copies in turn
+    for cls in range(0, m.CLASSES, 2):
+        for pair in (cls, cls + 1):
+            script.write(m.CLASS_RATE + 4 * pair, 200 << 16 | 0xFFFF)
+        script.idle(64)
+        for pair in (cls, cls + 1):
+            script.write(m.CLASS_RATE + 4 * pair, 200 << 16)
+        script.write(m.BUCKET_ENABLE, 3 << cls)
+        for _ in range(8):
+            script.copy(8 + cls, cls, 48)
+            script.copy(8 + cls + 1, cls + 1, 48)
+        script.idle(64)
+        script.read(m.OCCUPANCY, expect=8)
+        script.write(m.BUCKET_ENABLE, 0)
+        script.drain()
+
+    # Charge from a full bucket. At a burst of 63 bytes a 64-byte copy
+    # leaves the bucket at -1 byte, and at 1/256 byte a cycle the next copy
+    # of the class waits 256 cycles. A probe copy of the next class, at a
+    # threshold of 1 cell, is dropped while that copy still holds its cell
+    # and admitted once it has been read. The probes' first beats come 247
+    # and 279 cycles after the first copy's, 16 cycles either side of the
+    # end of the wait.
+    for cls in range(m.CLASSES):
+        probe = (cls + 1) % m.CLASSES
+        script.write(m.CLASS_RATE + 4 * cls, 63 << 16 | 0xFFFF)
+        script.idle(64)
+        script.write(m.CLASS_RATE + 4 * cls, 63 << 16 | 1)
+        script.write(m.BUCKET_ENABLE, 1 << cls)
+        script.write(m.CLASS_THRESH + 4 * probe, 1)
+        script.idle(32)
+        script.copy(8 + cls, cls, 48)
+        script.copy(8 + cls, cls, 48)
+        script.copy(8 + probe, probe, 48, idle=245)
+        script.copy(8 + probe, probe, 48, idle=31)
+        script.drain()
+        script.write(m.BUCKET_ENABLE, 0)
+        script.write(m.CLASS_THRESH + 4 * probe, 127)
+    for cls in range(m.CLASSES):
+        script.drops(cls, 1)
+        script.stats(8 + cls)
+
+
 class CaseError(Exception):
     pass
 
@@ -1119,6 +1343,9 @@
                 | field(beats, 74, 67) | field(op.copy_id, 66, 35))
     if isinstance(op, m.RepeatOp):
         return field(11, 127, 124) | field(op.count, 123, 92)
+    if isinstance(op, m.WriteOp) and op.strobe != 0xF:
+        return (field(12, 127, 124) | field(op.address, 123, 108) | field(op.data, 107, 76)
+                | field(op.strobe, 75, 72))
     if isinstance(op, m.WriteOp):
         return field(2, 127, 124) | field(op.address, 123, 108) | field(op.data, 107, 76)
     if isinstance(op, m.IdleOp):
