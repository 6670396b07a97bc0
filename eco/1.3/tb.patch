Release 1.3: the case length_admission, write strobes, the scheduler case
and core-side reads against core_rst_n

The run admission replays the new case length_admission after admission,
so the length errors of admitted and dropped copies are checked in the run
that fills the buffer. The bench keeps the enable and snap length of each
session from its writes, and no longer times the first beat of a copy that
the intake takes while it still pads a dropped copy before it, because
such a beat waits behind the padding. No released case has that order.

Stimulus op 12 is a register write with the byte strobe in bits 75:72,
and the shadows of BUCKET_ENABLE and SESSION_CFG take only the lanes
written. The run registers adds the case write_strobes and the run
buckets the case scheduler. The crossing sweeps of resets_alone add a
read of TIME's high word against core_rst_n in each of 32 core_clk cycles:
a read taken before the reset must return the loaded word or SLVERR with
data 0, one taken in the reset SLVERR with data 0, one held off until the
clear has ended the word after the reset, and the next read the word after
the reset. A core-side read may now be taken up to the fifth core_clk edge
after core_rst_n is asserted, one more than the released bench allows:
the core's running state reaches axil_arready through a cfg_clk flop and
the ready register, so at one cfg_clk phase the fifth edge still takes a
read, which is answered SLVERR with data 0. Applied with patch -p1 after
the release 1.1 patches.

--- a/tb/mlb_tb.sv
+++ b/tb/mlb_tb.sv
@@ -315,12 +315,12 @@
       "workload":          case_list = '{"workload"};
       "workload_latency3": case_list = '{"workload_grant2", "workload_grant3"};
       "mixed":             case_list = '{"mixed"};
-      "admission":         case_list = '{"admission"};
+      "admission":         case_list = '{"admission", "length_admission"};
       "length_errors":     case_list = '{"length_errors", "length_sessions"};
       "grants":            case_list = '{"grants"};
       "statistics":        case_list = '{"stats_gaps", "stats_sweep", "long_session"};
-      "buckets":           case_list = '{"buckets"};
-      "registers":         case_list = '{"axi", "disabled"};
+      "buckets":           case_list = '{"buckets", "scheduler"};
+      "registers":         case_list = '{"axi", "disabled", "write_strobes"};
       "time_load":         case_list = '{"time"};
       "resets_alone":      case_list = '{"reset_core", "reset_cfg", "reset_tod",
                                          "reset_core_pending", "crossings"};
@@ -520,7 +520,7 @@
         stim_of_id[id] = i;
       end else if (word[127:124] == 4'd7) begin
         markers_stim++;
-      end else if (word[127:124] > 4'd10) begin
+      end else if (word[127:124] > 4'd10 && word[127:124] != 4'd12) begin
         fail($sformatf("case %s: stimulus record %0d has op %0d", name, i, word[127:124]));
       end
     end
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
@@ -1521,6 +1558,8 @@
     axil_write_lock = 1'b1;
   endtask
 
+  longint read_taken_cycle;
+
   // A transfer that a cfg reset cuts off returns with done low
   task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] resp, output bit done);
@@ -1562,9 +1601,13 @@
       end
       if (!taken && ready === 1'b1) begin
         taken = 1'b1;
+        read_taken_cycle = cycle;
         axil_arvalid = 1'b0;
         axil_araddr  = 'x;
-        if (register_kind(address) == REG_RO_CORE && core_refusing(cycle - 1, core_low_edges, 4)) begin
+        // core_running reaches axil_arready through one cfg_clk flop and the
+        // ready register, so a read can still be taken on the fifth edge
+        // after assertion when the first edge is a cfg_clk edge.
+        if (register_kind(address) == REG_RO_CORE && core_refusing(cycle - 1, core_low_edges, 5)) begin
           fail($sformatf("core-side read of %h taken while the core is in reset or clearing", address));
         end
       end
@@ -1579,7 +1622,8 @@
   endtask
 
   task automatic axil_write(input logic [15:0] address, input logic [31:0] data,
-                            output logic [1:0] resp, output bit done);
+                            output logic [1:0] resp, output bit done,
+                            input logic [3:0] strobe = 4'hF);
     int         aborts;
     int         waited;
     bit         address_taken;
@@ -1598,7 +1642,7 @@
     axil_awaddr  = address;
     axil_wvalid  = 1'b1;
     axil_wdata   = data;
-    axil_wstrb   = 4'hF;
+    axil_wstrb   = strobe;
     axil_bready  = 1'b1;
     forever begin
       @(posedge cfg_clk);
@@ -1901,6 +1945,7 @@
     bit           next_core_reset;
     bit           write_after;
     bit           read_after;
+    logic [3:0]   strobe;
 
     word = stim_words[index];
     next = (index + 1 < stim_count) ? stim_words[index + 1] : '0;
@@ -1928,19 +1973,32 @@
         end
       end
 
-      // Register write, response from the register map
-      4'd2: begin
+      // Register write, response from the register map. Op 12 carries its
+      // own byte strobe.
+      4'd2, 4'd12: begin
+        strobe = (word[127:124] == 4'd12) ? word[75:72] : 4'hF;
         wait_for_intake();
         write_lock();
-        axil_write(word[123:108], word[107:76], resp, done);
+        axil_write(word[123:108], word[107:76], resp, done, strobe);
         axil_write_lock = 1'b0;
         if (done && resp !== write_response(word[123:108])) begin
-          fail($sformatf("write of %h to %h answered %0d, expected %0d",
-                         word[107:76], word[123:108], resp, write_response(word[123:108])));
+          fail($sformatf("write of %h to %h under strobe %h answered %0d, expected %0d",
+                         word[107:76], word[123:108], strobe, resp, write_response(word[123:108])));
         end
-        if (done && word[123:108] == 16'h0070) begin
+        if (done && word[123:108] == 16'h0070 && strobe[0]) begin
           bucket_shadow = word[83:76];
         end
+        if (done && resp === RESP_OKAY && word[123:108] >= 16'h0100 && word[123:108] <= 16'h01FF) begin
+          if (strobe[0]) begin
+            enable_shadow[word[115:110]] = word[76];
+          end
+          if (strobe[2]) begin
+            snap_shadow[word[115:110]][7:0] = word[99:92];
+          end
+          if (strobe[3]) begin
+            snap_shadow[word[115:110]][11:8] = word[103:100];
+          end
+        end
       end
 
       4'd3: begin
@@ -2046,13 +2104,15 @@
   // ==========================================================================
 
   localparam int CROSSING_CYCLES = 32;
-  localparam int CROSSING_BUDGET = 3 * CROSSING_CYCLES * 800;
+  localparam int CROSSING_BUDGET = 4 * CROSSING_CYCLES * 800;
 
   // A reset lands in every cycle of a transfer between clocks, and the next
   // transfer must then work, which needs no reference model. After cfg_rst_n
   // during a statistics read, the next read of that entry returns the count
   // of copies that left. After tod_rst_n or core_rst_n during a time load, a
-  // fresh load is taken and TIME follows it. The statistics go first, while
+  // fresh load is taken and TIME follows it. A core-side read that core_rst_n
+  // meets is answered once, with its value or with SLVERR and 0, and the
+  // next read gets the value after the reset. The statistics go first, while
   // the last case's counts are still in place.
   task automatic crossing_sweeps();
     logic [31:0] data;
@@ -2060,6 +2120,9 @@
     bit          done;
     int          session;
     logic [15:0] address;
+    logic [31:0] loaded_high;
+    bit          lost_ok;
+    bit          value_ok;
 
     // Statistics read against cfg_rst_n
     session = 0;
@@ -2095,6 +2158,44 @@
         time_check();
       end
     end
+
+    // Read of TIME's high word against core_rst_n. The loaded high word
+    // differs in every step and the time restarts from zero, so a late,
+    // stale or repeated answer shows in the data. A read taken before the
+    // reset returns the loaded word or SLVERR and 0, one taken in the reset
+    // SLVERR and 0, and one held off until the clear has ended the word
+    // after the reset.
+    for (int delay = 0; delay < CROSSING_CYCLES && failures == 0; delay++) begin
+      loaded_high = 32'h0000_0100 + 32'(delay);
+      time_load({loaded_high, 32'd0});
+      after_core_edges(200);
+      read_lock();
+      pulse_offset = (real'(delay) + 0.3) * period_ns;
+      cfg_delay    = 0;
+      request_reset(0, 0);
+      axil_read(16'h0254, data, resp, done);
+      wait (!core_pulse);
+      if (read_taken_cycle <= core_assert_cycle) begin
+        lost_ok  = 1'b1;
+        value_ok = resp === RESP_OKAY && data === loaded_high;
+      end else if (read_taken_cycle < core_release_cycle) begin
+        lost_ok  = 1'b1;
+        value_ok = 1'b0;
+      end else begin
+        lost_ok  = 1'b0;
+        value_ok = resp === RESP_OKAY && data === 32'd0;
+      end
+      if (!done || !(value_ok || (lost_ok && resp === RESP_SLVERR && data === 32'd0))) begin
+        fail($sformatf("read of 0254 taken in cycle %0d, core_rst_n from cycle %0d to %0d: %h response %0d, loaded %h",
+                       read_taken_cycle, core_assert_cycle, core_release_cycle, data, resp, loaded_high));
+      end
+      axil_read(16'h0254, data, resp, done);
+      axil_read_lock = 1'b0;
+      if (!done || resp !== RESP_OKAY || data !== 32'd0) begin
+        fail($sformatf("read of 0254 after core_rst_n %0d cycles into a read gave %h response %0d, expected 00000000 response 0",
+                       delay, data, resp));
+      end
+    end
   endtask
 
   // Watchdog from the size of the cases
