Release 1.5: cases for the power windows of the gated grade and for the
ends of short copies in every data slice

The model is that of release 1.4. The case idle configures the block as
the workload case does and then makes no access and offers no copy for
5,040 core cycles, after which 120 of the workload's copies show that the
block still carries traffic. The case quarter_load offers the workload's
first 1,260 copies with 0, 6, 1, 5, 2, 4 and 3 idle cycles before them in
turn, so the 5,040 cycles after the configuration carry exactly one beat
in four. The case slice_ends fills every cell of the buffer with 64-byte
copies while the buckets hold every class, then writes copies that end in
each of the eight data slices, again held until all are written, so that
each lands in a cell that last held a full copy and must read zero past
its length (MLB design review, DR-19). The workload's configuration, copy
and closing reads are split out to be shared, and write the same records
as before. The new cases are added last, so the copy ids of the other
cases stay as they are. Applied with patch -p1 after the patches of
releases 1.1, 1.3 and 1.4.

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -140,22 +140,34 @@
     return function
 
 
-def workload(script, latency, count):
+def workload_setup(script, latency):
     script.start()
     for session in range(12):
         script.session(session, 48)
     script.port(latency, True, False)
-    for index in range(count):
-        session = index % 12
-        cls = (index // 12 + session) % m.CLASSES
-        original = 48 + (index * 7) % 17
-        script.copy(session, cls, original, port=(index * 13) & 0xFF)
+
+
+def workload_copy(script, index, idle=0):
+    session = index % 12
+    cls = (index // 12 + session) % m.CLASSES
+    original = 48 + (index * 7) % 17
+    script.copy(session, cls, original, port=(index * 13) & 0xFF, idle=idle)
+
+
+def workload_end(script):
     script.drain()
     script.counters_clear()
     for session in range(12):
         script.stats(session)
 
 
+def workload(script, latency, count):
+    workload_setup(script, latency)
+    for index in range(count):
+        workload_copy(script, index)
+    workload_end(script)
+
+
 @case
 def case_workload(script):
     workload(script, 1, 6000)
@@ -1330,6 +1342,92 @@
         script.stats(session, 3, 3 * 4111)
 
 
+# -----------------------------------------------------------------------------
+# Release 1.5: power windows and slice ends
+# -----------------------------------------------------------------------------
+
+# Cycles after the workload's configuration in which the power cases make no
+# register access
+POWER_WINDOW = 5040
+
+# Idle cycles before each copy of quarter_load, in turn. Seven copies take
+# 21 idle cycles and 7 beats, so every 28 cycles carry exactly 7 beats.
+QUARTER_GAPS = (0, 6, 1, 5, 2, 4, 3)
+
+
+@case
+def case_idle(script):
+    workload_setup(script, 1)
+    script.idle(POWER_WINDOW)
+
+    # The block must still carry traffic after the window
+    script.read(m.OCCUPANCY, expect=0)
+    for index in range(120):
+        workload_copy(script, index)
+    workload_end(script)
+
+
+@case
+def case_quarter_load(script):
+    count = POWER_WINDOW // 4
+    if sum(QUARTER_GAPS) != 3 * len(QUARTER_GAPS) or count % len(QUARTER_GAPS):
+        raise CaseError("quarter_load: the gaps do not make one beat in four over the window")
+    workload_setup(script, 1)
+    for index in range(count):
+        workload_copy(script, index, idle=QUARTER_GAPS[index % len(QUARTER_GAPS)])
+    workload_end(script)
+
+
+@case
+def case_slice_ends(script):
+    sessions = [56 + cls for cls in range(m.CLASSES)]
+    script.start()
+    script.thresholds(127)
+    for session in sessions:
+        script.session(session, 4095)
+    script.port(1, True, False)
+
+    # One 64-byte copy of each class leaves from a parked bucket, which it
+    # leaves below zero, so every later copy waits until the buckets are
+    # turned off.
+    def park():
+        script.park_buckets(range(m.CLASSES))
+        for cls in range(m.CLASSES):
+            script.copy(sessions[cls], cls, 48)
+        script.drain()
+
+    def release(cells):
+        script.idle(32)
+        script.read(m.OCCUPANCY, expect=cells)
+        script.write(m.BUCKET_ENABLE, 0)
+        script.drain()
+        script.read(m.OCCUPANCY, expect=0)
+
+    # 120 copies of 64 bytes are held while no cell is read, so they take
+    # every cell that was free, and the 8 copies of the next parking take
+    # the 8 tails. Every cell then last held a copy of 64 bytes.
+    park()
+    for index in range(120):
+        script.copy(sessions[index % m.CLASSES], index % m.CLASSES, 48)
+    release(120)
+    park()
+
+    # Copies that end on the first byte, on the last byte and inside each
+    # slice, class k for slice k, held until all are written so that none
+    # takes a cell freed after them
+    cells = 0
+    for slice_index in range(8):
+        first_cell = 1 if slice_index < 2 else 0
+        for length in (64 * first_cell + 8 * slice_index + 1, 64 * first_cell + 8 * slice_index + 8,
+                       128 + 8 * slice_index + 5):
+            script.copy(sessions[slice_index], slice_index, length - m.STAMP_BYTES)
+            cells += m.cells_for(length)
+    release(cells)
+
+    for session in sessions:
+        script.stats(session)
+
+
 class CaseError(Exception):
     pass
 
