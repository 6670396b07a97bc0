Release 1.5: design description of the gated grade

The design description of release 1.4 with the sources, bench and cases
taken from the copy patched for release 1.5, and the gate wrapper among
the sources. The sign-off bench takes at most twelve runs, so the last
run replays reset_all, the case of the grade's resets_together run, and
then the new cases idle, quarter_load and slice_ends. Applied with patch
-p1 after the release 1.4 patches.

--- a/design.json
+++ b/design.json
@@ -1,20 +1,21 @@
 {
   "top": "mlb",
   "files": [
-    "build/fast/src/rtl/mlb_reset_sync.sv",
-    "build/fast/src/rtl/mlb_sync.sv",
-    "build/fast/src/rtl/mlb_clock_gate.sv",
-    "build/fast/src/rtl/mlb_ram_128x64.sv",
-    "build/fast/src/rtl/mlb_ram_64x64.sv",
-    "build/fast/src/rtl/mlb_intake.sv",
-    "build/fast/src/rtl/mlb_admit.sv",
-    "build/fast/src/rtl/mlb_bufmgr.sv",
-    "build/fast/src/rtl/mlb_sched.sv",
-    "build/fast/src/rtl/mlb_output.sv",
-    "build/fast/src/rtl/mlb_stats.sv",
-    "build/fast/src/rtl/mlb_tod.sv",
-    "build/fast/src/rtl/mlb_csr.sv",
-    "build/fast/src/rtl/mlb.sv"
+    "build/lp/src/rtl/mlb_reset_sync.sv",
+    "build/lp/src/rtl/mlb_sync.sv",
+    "build/lp/src/rtl/mlb_clock_gate.sv",
+    "build/lp/src/rtl/mlb_macro_gate.sv",
+    "build/lp/src/rtl/mlb_ram_128x64.sv",
+    "build/lp/src/rtl/mlb_ram_64x64.sv",
+    "build/lp/src/rtl/mlb_intake.sv",
+    "build/lp/src/rtl/mlb_admit.sv",
+    "build/lp/src/rtl/mlb_bufmgr.sv",
+    "build/lp/src/rtl/mlb_sched.sv",
+    "build/lp/src/rtl/mlb_output.sv",
+    "build/lp/src/rtl/mlb_stats.sv",
+    "build/lp/src/rtl/mlb_tod.sv",
+    "build/lp/src/rtl/mlb_csr.sv",
+    "build/lp/src/rtl/mlb.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,32 +55,32 @@
   "bench": {
     "top": "mlb_tb",
     "files": [
-      "build/fast/src/tb/mlb_tb_port_scheduler.sv",
-      "build/fast/src/tb/mlb_tb.sv"
+      "build/lp/src/tb/mlb_tb_port_scheduler.sv",
+      "build/lp/src/tb/mlb_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/fast/src/tests/cases"
+      "build/lp/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/fast/src/tests/cases/",
-      "+test=workload_latency3 +cases=build/fast/src/tests/cases/",
-      "+test=mixed +cases=build/fast/src/tests/cases/",
-      "+test=admission +cases=build/fast/src/tests/cases/",
-      "+test=length_errors +cases=build/fast/src/tests/cases/",
-      "+test=grants +cases=build/fast/src/tests/cases/",
-      "+test=statistics +cases=build/fast/src/tests/cases/",
-      "+test=buckets +cases=build/fast/src/tests/cases/",
-      "+test=registers +cases=build/fast/src/tests/cases/",
-      "+test=time_load +cases=build/fast/src/tests/cases/",
-      "+test=resets_alone +cases=build/fast/src/tests/cases/",
-      "+test=resets_together +cases=build/fast/src/tests/cases/"
+      "+test=workload +cases=build/lp/src/tests/cases/",
+      "+test=workload_latency3 +cases=build/lp/src/tests/cases/",
+      "+test=mixed +cases=build/lp/src/tests/cases/",
+      "+test=admission +cases=build/lp/src/tests/cases/",
+      "+test=length_errors +cases=build/lp/src/tests/cases/",
+      "+test=grants +cases=build/lp/src/tests/cases/",
+      "+test=statistics +cases=build/lp/src/tests/cases/",
+      "+test=buckets +cases=build/lp/src/tests/cases/",
+      "+test=registers +cases=build/lp/src/tests/cases/",
+      "+test=time_load +cases=build/lp/src/tests/cases/",
+      "+test=resets_alone +cases=build/lp/src/tests/cases/",
+      "+case=reset_all,idle,quarter_load,slice_ends +cases=build/lp/src/tests/cases/"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/fast/src/model/mlb_model.py",
+  "model": "build/lp/src/model/mlb_model.py",
   "macros": [
     "fakeregfile_128x64",
     "fakeregfile_64x64"
