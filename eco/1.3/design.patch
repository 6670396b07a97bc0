Release 1.3: design description of the patched sources

The design description of release 1.1 with the sources, bench and cases
taken from the copy patched for release 1.3. Applied with patch -p1 to a
copy of the release 1.1 description.

--- a/design.json
+++ b/design.json
@@ -1,20 +1,20 @@
 {
   "top": "mlb",
   "files": [
-    "build/eco/src/rtl/mlb_reset_sync.sv",
-    "build/eco/src/rtl/mlb_sync.sv",
-    "build/eco/src/rtl/mlb_clock_gate.sv",
-    "build/eco/src/rtl/mlb_ram_128x64.sv",
-    "build/eco/src/rtl/mlb_ram_64x64.sv",
-    "build/eco/src/rtl/mlb_intake.sv",
-    "build/eco/src/rtl/mlb_admit.sv",
-    "build/eco/src/rtl/mlb_bufmgr.sv",
-    "build/eco/src/rtl/mlb_sched.sv",
-    "build/eco/src/rtl/mlb_output.sv",
-    "build/eco/src/rtl/mlb_stats.sv",
-    "build/eco/src/rtl/mlb_tod.sv",
-    "build/eco/src/rtl/mlb_csr.sv",
-    "build/eco/src/rtl/mlb.sv"
+    "build/metal/src/rtl/mlb_reset_sync.sv",
+    "build/metal/src/rtl/mlb_sync.sv",
+    "build/metal/src/rtl/mlb_clock_gate.sv",
+    "build/metal/src/rtl/mlb_ram_128x64.sv",
+    "build/metal/src/rtl/mlb_ram_64x64.sv",
+    "build/metal/src/rtl/mlb_intake.sv",
+    "build/metal/src/rtl/mlb_admit.sv",
+    "build/metal/src/rtl/mlb_bufmgr.sv",
+    "build/metal/src/rtl/mlb_sched.sv",
+    "build/metal/src/rtl/mlb_output.sv",
+    "build/metal/src/rtl/mlb_stats.sv",
+    "build/metal/src/rtl/mlb_tod.sv",
+    "build/metal/src/rtl/mlb_csr.sv",
+    "build/metal/src/rtl/mlb.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,32 +54,32 @@
   "bench": {
     "top": "mlb_tb",
     "files": [
-      "build/eco/src/tb/mlb_tb_port_scheduler.sv",
-      "build/eco/src/tb/mlb_tb.sv"
+      "build/metal/src/tb/mlb_tb_port_scheduler.sv",
+      "build/metal/src/tb/mlb_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/metal/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/eco/src/tests/cases/",
-      "+test=workload_latency3 +cases=build/eco/src/tests/cases/",
-      "+test=mixed +cases=build/eco/src/tests/cases/",
-      "+test=admission +cases=build/eco/src/tests/cases/",
-      "+test=length_errors +cases=build/eco/src/tests/cases/",
-      "+test=grants +cases=build/eco/src/tests/cases/",
-      "+test=statistics +cases=build/eco/src/tests/cases/",
-      "+test=buckets +cases=build/eco/src/tests/cases/",
-      "+test=registers +cases=build/eco/src/tests/cases/",
-      "+test=time_load +cases=build/eco/src/tests/cases/",
-      "+test=resets_alone +cases=build/eco/src/tests/cases/",
-      "+test=resets_together +cases=build/eco/src/tests/cases/"
+      "+test=workload +cases=build/metal/src/tests/cases/",
+      "+test=workload_latency3 +cases=build/metal/src/tests/cases/",
+      "+test=mixed +cases=build/metal/src/tests/cases/",
+      "+test=admission +cases=build/metal/src/tests/cases/",
+      "+test=length_errors +cases=build/metal/src/tests/cases/",
+      "+test=grants +cases=build/metal/src/tests/cases/",
+      "+test=statistics +cases=build/metal/src/tests/cases/",
+      "+test=buckets +cases=build/metal/src/tests/cases/",
+      "+test=registers +cases=build/metal/src/tests/cases/",
+      "+test=time_load +cases=build/metal/src/tests/cases/",
+      "+test=resets_alone +cases=build/metal/src/tests/cases/",
+      "+test=resets_together +cases=build/metal/src/tests/cases/"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco/src/model/mlb_model.py",
+  "model": "build/metal/src/model/mlb_model.py",
   "macros": [
     "fakeregfile_128x64",
     "fakeregfile_64x64"
