Release 1.4: design description of the 1.25 GHz grade

The design description of release 1.3 with the clocks of the grade
(core_clk 0.8 ns, cfg_clk 1.6 ns, tod_clk 3.2 ns), its functional
constraints, and the sources, bench and cases taken from the copy patched
for release 1.4. Applied with patch -p1 to a copy of the release 1.1
description after the release 1.3 patch.

--- a/design.json
+++ b/design.json
@@ -1,32 +1,32 @@
 {
   "top": "mlb",
   "files": [
-    "build/metal/src/rtl/mlb_reset_sync.sv",
-    "build/metal/src/rtl/mlb_sync.sv",
-    "build/metal/src/rtl/mlb_clock_gate.sv",
-    "build/metal/src/rtl/mlb_ram_128x64.sv",
-    "build/metal/src/rtl/mlb_ram_64x64.sv",
-    "build/metal/src/rtl/mlb_intake.sv",
-    "build/metal/src/rtl/mlb_admit.sv",
-    "build/metal/src/rtl/mlb_bufmgr.sv",
-    "build/metal/src/rtl/mlb_sched.sv",
-    "build/metal/src/rtl/mlb_output.sv",
-    "build/metal/src/rtl/mlb_stats.sv",
-    "build/metal/src/rtl/mlb_tod.sv",
-    "build/metal/src/rtl/mlb_csr.sv",
-    "build/metal/src/rtl/mlb.sv"
+    "build/fast/src/rtl/mlb_reset_sync.sv",
+    "build/fast/src/rtl/mlb_sync.sv",
+    "build/fast/src/rtl/mlb_clock_gate.sv",
+    "build/fast/src/rtl/mlb_ram_128x64.sv",
+    "build/fast/src/rtl/mlb_ram_64x64.sv",
+    "build/fast/src/rtl/mlb_intake.sv",
+    "build/fast/src/rtl/mlb_admit.sv",
+    "build/fast/src/rtl/mlb_bufmgr.sv",
+    "build/fast/src/rtl/mlb_sched.sv",
+    "build/fast/src/rtl/mlb_output.sv",
+    "build/fast/src/rtl/mlb_stats.sv",
+    "build/fast/src/rtl/mlb_tod.sv",
+    "build/fast/src/rtl/mlb_csr.sv",
+    "build/fast/src/rtl/mlb.sv"
   ],
   "inc": [],
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.8889,
-      "target_ns": 0.8889
+      "period_ns": 0.8,
+      "target_ns": 0.8
     },
     {
       "port": "cfg_clk",
-      "period_ns": 1.7778,
-      "target_ns": 1.7778
+      "period_ns": 1.6,
+      "target_ns": 1.6
     },
     {
       "port": "tod_clk",
@@ -54,32 +54,32 @@
   "bench": {
     "top": "mlb_tb",
     "files": [
-      "build/metal/src/tb/mlb_tb_port_scheduler.sv",
-      "build/metal/src/tb/mlb_tb.sv"
+      "build/fast/src/tb/mlb_tb_port_scheduler.sv",
+      "build/fast/src/tb/mlb_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/metal/src/tests/cases"
+      "build/fast/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/metal/src/tests/cases/",
-      "+test=workload_latency3 +cases=build/metal/src/tests/cases/",
-      "+test=mixed +cases=build/metal/src/tests/cases/",
-      "+test=admission +cases=build/metal/src/tests/cases/",
-      "+test=length_errors +cases=build/metal/src/tests/cases/",
-      "+test=grants +cases=build/metal/src/tests/cases/",
-      "+test=statistics +cases=build/metal/src/tests/cases/",
-      "+test=buckets +cases=build/metal/src/tests/cases/",
-      "+test=registers +cases=build/metal/src/tests/cases/",
-      "+test=time_load +cases=build/metal/src/tests/cases/",
-      "+test=resets_alone +cases=build/metal/src/tests/cases/",
-      "+test=resets_together +cases=build/metal/src/tests/cases/"
+      "+test=workload +cases=build/fast/src/tests/cases/",
+      "+test=workload_latency3 +cases=build/fast/src/tests/cases/",
+      "+test=mixed +cases=build/fast/src/tests/cases/",
+      "+test=admission +cases=build/fast/src/tests/cases/",
+      "+test=length_errors +cases=build/fast/src/tests/cases/",
+      "+test=grants +cases=build/fast/src/tests/cases/",
+      "+test=statistics +cases=build/fast/src/tests/cases/",
+      "+test=buckets +cases=build/fast/src/tests/cases/",
+      "+test=registers +cases=build/fast/src/tests/cases/",
+      "+test=time_load +cases=build/fast/src/tests/cases/",
+      "+test=resets_alone +cases=build/fast/src/tests/cases/",
+      "+test=resets_together +cases=build/fast/src/tests/cases/"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/metal/src/model/mlb_model.py",
+  "model": "build/fast/src/model/mlb_model.py",
   "macros": [
     "fakeregfile_128x64",
     "fakeregfile_64x64"
@@ -88,7 +88,7 @@
   "flow": {
     "config": "Makefile",
     "sdc": [
-      "constraints/mlb_func.sdc"
+      "constraints/mlb_fast_func.sdc"
     ]
   },
   "goal": {
