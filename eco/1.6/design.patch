Release 1.6: design description of the deep buffer

The design description of release 1.5 with the sources, bench and cases
taken from the copy patched for release 1.6. The RTL files are those of
release 1.5. The sign-off bench takes at most twelve runs, so the new
cases join four runs as lists of cases: the admission run replays
admission and length_admission and then deep_fill, deep_thresholds,
deep_params and deep_rate; the grants run replays grants and then
deep_stalls, whose reader is paced by the grants; the buckets run
replays buckets, scheduler, reload, weights and high_rates and then
deep_bucket_cap; and the last run replays reset_all, idle, quarter_load
and slice_ends and then deep_slice_ends, deep_crossings and
deep_collisions. Applied with patch -p1 after the release 1.5 patches.

--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "mlb",
   "files": [
-    "build/lp/src/rtl/mlb_reset_sync.sv",
-    "build/lp/src/rtl/mlb_sync.sv",
-    "build/lp/src/rtl/mlb_clock_gate.sv",
-    "build/lp/src/rtl/mlb_macro_gate.sv",
-    "build/lp/src/rtl/mlb_ram_128x64.sv",
-    "build/lp/src/rtl/mlb_ram_64x64.sv",
-    "build/lp/src/rtl/mlb_intake.sv",
-    "build/lp/src/rtl/mlb_admit.sv",
-    "build/lp/src/rtl/mlb_bufmgr.sv",
-    "build/lp/src/rtl/mlb_sched.sv",
-    "build/lp/src/rtl/mlb_output.sv",
-    "build/lp/src/rtl/mlb_stats.sv",
-    "build/lp/src/rtl/mlb_tod.sv",
-    "build/lp/src/rtl/mlb_csr.sv",
-    "build/lp/src/rtl/mlb.sv"
+    "build/deep/src/rtl/mlb_reset_sync.sv",
+    "build/deep/src/rtl/mlb_sync.sv",
+    "build/deep/src/rtl/mlb_clock_gate.sv",
+    "build/deep/src/rtl/mlb_macro_gate.sv",
+    "build/deep/src/rtl/mlb_ram_128x64.sv",
+    "build/deep/src/rtl/mlb_ram_64x64.sv",
+    "build/deep/src/rtl/mlb_intake.sv",
+    "build/deep/src/rtl/mlb_admit.sv",
+    "build/deep/src/rtl/mlb_bufmgr.sv",
+    "build/deep/src/rtl/mlb_sched.sv",
+    "build/deep/src/rtl/mlb_output.sv",
+    "build/deep/src/rtl/mlb_stats.sv",
+    "build/deep/src/rtl/mlb_tod.sv",
+    "build/deep/src/rtl/mlb_csr.sv",
+    "build/deep/src/rtl/mlb.sv"
   ],
   "inc": [],
   "clocks": [
@@ -55,32 +55,32 @@
   "bench": {
     "top": "mlb_tb",
     "files": [
-      "build/lp/src/tb/mlb_tb_port_scheduler.sv",
-      "build/lp/src/tb/mlb_tb.sv"
+      "build/deep/src/tb/mlb_tb_port_scheduler.sv",
+      "build/deep/src/tb/mlb_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/lp/src/tests/cases"
+      "build/deep/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/lp/src/tests/cases/",
-      "+test=workload_latency3 +cases=build/lp/src/tests/cases/",
-      "+test=mixed +cases=build/lp/src/tests/cases/",
-      "+test=admission +cases=build/lp/src/tests/cases/",
-      "+test=length_errors +cases=build/lp/src/tests/cases/",
-      "+test=grants +cases=build/lp/src/tests/cases/",
-      "+test=statistics +cases=build/lp/src/tests/cases/",
-      "+test=buckets +cases=build/lp/src/tests/cases/",
-      "+test=registers +cases=build/lp/src/tests/cases/",
-      "+test=time_load +cases=build/lp/src/tests/cases/",
-      "+test=resets_alone +cases=build/lp/src/tests/cases/",
-      "+case=reset_all,idle,quarter_load,slice_ends +cases=build/lp/src/tests/cases/"
+      "+test=workload +cases=build/deep/src/tests/cases/",
+      "+test=workload_latency3 +cases=build/deep/src/tests/cases/",
+      "+test=mixed +cases=build/deep/src/tests/cases/",
+      "+case=admission,length_admission,deep_fill,deep_thresholds,deep_params,deep_rate +cases=build/deep/src/tests/cases/",
+      "+test=length_errors +cases=build/deep/src/tests/cases/",
+      "+case=grants,deep_stalls +cases=build/deep/src/tests/cases/",
+      "+test=statistics +cases=build/deep/src/tests/cases/",
+      "+case=buckets,scheduler,reload,weights,high_rates,deep_bucket_cap +cases=build/deep/src/tests/cases/",
+      "+test=registers +cases=build/deep/src/tests/cases/",
+      "+test=time_load +cases=build/deep/src/tests/cases/",
+      "+test=resets_alone +cases=build/deep/src/tests/cases/",
+      "+case=reset_all,idle,quarter_load,slice_ends,deep_slice_ends,deep_crossings,deep_collisions +cases=build/deep/src/tests/cases/"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/lp/src/model/mlb_model.py",
+  "model": "build/deep/src/model/mlb_model.py",
   "macros": [
     "fakeregfile_128x64",
     "fakeregfile_64x64"
