Release 1.3: the admission run also replays the case length_admission

The run admission replays the new case length_admission after admission,
so the length errors of admitted and dropped copies are checked in the run
that fills the buffer. The bench keeps the enable and snap length of each
session from its writes, and no longer times the first beat of a copy that
the intake takes while it still pads a dropped copy before it, because
such a beat waits behind the padding. No released case has that order,
so no other run changes. Applied with patch -p1 after the release 1.1
patches.

--- a/tb/mlb_tb.sv
+++ b/tb/mlb_tb.sv
@@ -315,7 +315,7 @@
       "workload":          case_list = '{"workload"};
       "workload_latency3": case_list = '{"workload_grant2", "workload_grant3"};
       "mixed":             case_list = '{"mixed"};
-      "admission":         case_list = '{"admission"};
+      "admission":         case_list = '{"admission", "length_admission"};
       "length_errors":     case_list = '{"length_errors", "length_sessions"};
       "grants":            case_list = '{"grants"};
       "statistics":        case_list = '{"stats_gaps", "stats_sweep", "long_session"};
@@ -768,6 +768,8 @@
   int     pending_core_marker;
   int     marker_count;
   logic [7:0] bucket_shadow;
+  bit         enable_shadow [64];
+  int         snap_shadow   [64];
 
   task automatic on_core_assert();
     core_rst_n        = 1'b0;
@@ -797,6 +799,10 @@
     cfg_rst_n = 1'b0;
     axil_aborts++;
     bucket_shadow = 8'd0;
+    for (int s = 0; s < 64; s++) begin
+      enable_shadow[s] = 1'b0;
+      snap_shadow[s]   = 0;
+    end
     axil_awvalid  = 1'b0;
     axil_wvalid   = 1'b0;
     axil_arvalid  = 1'b0;
@@ -1001,10 +1007,32 @@
   // Intake driver (mir_)
   // ==========================================================================
 
-  int  mir_next = -1;
-  bit  mir_first_taken;
-  bit  mir_done;
-  int  mir_abandoned;
+  int     mir_next = -1;
+  bit     mir_first_taken;
+  bit     mir_done;
+  int     mir_abandoned;
+  longint mir_padded_until = -1;
+
+  // Output beats that the intake adds to a copy beyond the input beats it
+  // keeps, one cycle of mir_tready low each. A disabled session's copy is
+  // taken with a snap length of 0.
+  function automatic int intake_padding(input logic [127:0] word, input int sent_beats,
+                                        input int expected_beats);
+    int session;
+    int original;
+    int kept;
+    int cells;
+    int taken;
+    session  = int'(word[107:102]);
+    original = int'(word[90:75]);
+    kept     = 0;
+    if (session < sessions && enable_shadow[session]) begin
+      kept = (original < snap_shadow[session]) ? original : snap_shadow[session];
+    end
+    cells = (kept + 16 + 63) / 64;
+    taken = (sent_beats < expected_beats) ? sent_beats : expected_beats;
+    return (cells > taken) ? cells - taken : 0;
+  endfunction
 
   function automatic logic [7:0] payload_byte(input logic [31:0] id, input int index);
     logic [31:0] value;
@@ -1062,6 +1090,7 @@
     logic [31:0]  id;
     logic         ready;
     longint       taken_cycle;
+    int           padding;
 
     word     = stim_words[index];
     id       = word[66:35];
@@ -1122,7 +1151,7 @@
             exp_state[x] = ST_ACCEPTED;
             exp_condition[x] = condition_epoch;
             exp_measure[x] = (in_flight == 0) && grants_enabled && !lb_fp_demand
-                             && !bucket_shadow[exp_class[x]];
+                             && !bucket_shadow[exp_class[x]] && taken_cycle > mir_padded_until;
             in_flight++;
             taken_packets[exp_session[x]]++;
             taken_bytes[exp_session[x]] += longint'(exp_length[x]);
@@ -1135,6 +1164,14 @@
       end
     end
     mir_idle();
+
+    // A first beat taken while the intake still pads a dropped copy waits
+    // behind the padding, so it is not timed. An admitted copy needs no
+    // such rule, because it is still in flight while it is padded.
+    padding = intake_padding(word, sent_beats, expected_beats);
+    if (!expect_of_id.exists(id) && padding > 0) begin
+      mir_padded_until = taken_cycle + padding + 1;
+    end
   endtask
 
   initial begin
@@ -1941,6 +1978,10 @@
         if (done && word[123:108] == 16'h0070) begin
           bucket_shadow = word[83:76];
         end
+        if (done && resp === RESP_OKAY && word[123:108] >= 16'h0100 && word[123:108] <= 16'h01FF) begin
+          enable_shadow[word[115:110]] = word[76];
+          snap_shadow[word[115:110]]   = int'(word[103:92]);
+        end
       end
 
       4'd3: begin
