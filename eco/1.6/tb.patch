Release 1.6: bench of the deep buffer

The bench of release 1.5, with the changes that the deep buffer's cases
call for. A copy record may ask for idle cycles before each beat after
its first (bits 34:27, zero in every earlier case), so that a reader
caught up with its writer waits for each cell (MLB design review, DR-24);
the watchdog budget counts those cycles. The case deep_rate is measured
in a throughput window of 2,000 cycles, as the workload cases are. The
file list is that of release 1.5. Applied with patch -p1 after the
release 1.5 patches and the release 1.6 RTL patch.

--- a/tb/mlb_tb.sv
+++ b/tb/mlb_tb.sv
@@ -385,6 +385,9 @@
         window_cycles = 1600;
         window_loss   = (1600 + SWEEP_STALL_PERIOD - 1) / SWEEP_STALL_PERIOD;
       end
+      "deep_rate": begin
+        window_cycles = 2000;
+      end
       "mixed",
       "length_errors": begin
         gaps_allowed = 1'b1;
@@ -1115,6 +1118,7 @@
     int           expected_beats;
     int           sent_beats;
     int           gap;
+    int           beat_gap;
     int           waited;
     int           aborts;
     int           x;
@@ -1142,7 +1146,18 @@
     end
     after_core_edges(gap);
 
+    // Idle cycles before each beat after the first, from bits 34:27
+    beat_gap = int'(word[34:27]);
+
     for (int beat = 0; beat < sent_beats; beat++) begin
+      if (beat != 0 && beat_gap != 0) begin
+        mir_idle();
+        after_core_edges(beat_gap);
+        if (mir_aborts != aborts) begin
+          mir_abandoned++;
+          return;
+        end
+      end
       if (beat != 0 && gaps_allowed && $urandom_range(7, 0) == 0) begin
         mir_idle();
         after_core_edges($urandom_range(2, 1));
@@ -2242,7 +2257,7 @@
     for (int i = 0; i < stim_count; i++) begin
       word = stim_words[i];
       case (word[127:124])
-        4'd1:    budget += longint'(word[123:108]) + 4 * (longint'(word[90:75]) / 64 + 2) + 16;
+        4'd1:    budget += longint'(word[123:108]) + (4 + longint'(word[34:27])) * (longint'(word[90:75]) / 64 + 2) + 16;
         4'd3:    budget += longint'(word[123:92]);
         default: budget += 400;
       endcase
