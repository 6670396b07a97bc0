Release 1.1: the length_errors run also replays the case length_sessions

The run length_errors replays the new case length_sessions after
length_errors. The plusarg +cases=FOLDER/ names the folder of the case
files (default tests/cases/), so that the patched bench can read the
patched copy of the cases. No released run is dropped or changed otherwise.
Applied with patch -p1 to a copy of the released files.

--- a/tb/mlb_tb.sv
+++ b/tb/mlb_tb.sv
@@ -284,6 +284,7 @@
   // ==========================================================================
 
   string test_name;
+  string case_dir;
   string case_list [$];
   bit    trace;
 
@@ -295,6 +296,9 @@
       test_name = "";
     end
     trace = $test$plusargs("trace");
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "tests/cases/";
+    end
     if ($value$plusargs("case=%s", given)) begin
       start = 0;
       for (int i = 0; i <= given.len(); i++) begin
@@ -312,7 +316,7 @@
       "workload_latency3": case_list = '{"workload_grant2", "workload_grant3"};
       "mixed":             case_list = '{"mixed"};
       "admission":         case_list = '{"admission"};
-      "length_errors":     case_list = '{"length_errors"};
+      "length_errors":     case_list = '{"length_errors", "length_sessions"};
       "grants":            case_list = '{"grants"};
       "statistics":        case_list = '{"stats_gaps", "stats_sweep", "long_session"};
       "buckets":           case_list = '{"buckets"};
@@ -448,7 +452,7 @@
     // A repeat record stands for copies of the copy before it with the
     // next copy ids, and in the expected records also the next sequence
     // numbers
-    read_case_file({"tests/cases/", name, ".stim.hex"}, words);
+    read_case_file({case_dir, name, ".stim.hex"}, words);
     stim_count = 0;
     last_copy  = -1;
     for (int i = 0; i < words; i++) begin
@@ -473,7 +477,7 @@
         stim_count++;
       end
     end
-    read_case_file({"tests/cases/", name, ".expect.hex"}, words);
+    read_case_file({case_dir, name, ".expect.hex"}, words);
     expect_count = 0;
     last_copy    = -1;
     for (int i = 0; i < words; i++) begin
