Release 1.4: bench of the 1.25 GHz grade

The bench of release 1.3 with the time step of the grade, 13,421,773 /
2^24 ns a core cycle. The allowances that follow from the clock periods
are derived from +period_ns and the bench's tod_clk period instead of
being fixed. They are the window in which a time load takes effect
(2,000 ns, 2,500 cycles at 0.8 ns), the last core_clk cycle after
core_rst_n in which a core-side read can be taken (one core_clk edge and
two cfg_clk edges, 5 cycles), the last in which tod_load_ready can
sample high (one core_clk edge and three tod_clk periods, 14 cycles at
0.8 ns with tod_clk at 3.21 ns), and the line rate that the throughput
windows must reach (one beat a cycle, 640 Gb/s at 0.8 ns). tod_clk runs at 3.21 ns, so that its
edges drift through every phase of core_clk. The plusarg
+released_tod_refusal restores the released allowance of 12 cycles for
the project's own target. The run buckets adds the cases reload, weights
and high_rates, and the run resets_alone the case abandoned_read before
the crossing sweeps. Applied with patch -p1 after the patches of
releases 1.1 and 1.3.

--- a/tb/mlb_tb.sv
+++ b/tb/mlb_tb.sv
@@ -13,7 +13,6 @@
   localparam int          FILE_DEPTH          = 32768;
   localparam int          STIM_DEPTH          = 131072;
   localparam int          EXPECT_DEPTH        = 131072;
-  localparam real         LINE_RATE_GBPS      = 576.0;
   localparam int          FIRST_BEAT_LIMIT    = 10;
   localparam int          WARMUP_CYCLES       = 200;
   localparam int          SWEEP_STALL_PERIOD  = 65;
@@ -27,18 +26,21 @@
   localparam int          TOD_RESET_MIN       = 8;
   localparam int          POWER_ON_CYCLES     = 29;
   localparam int          REFUSE_EDGES        = 2;
-  localparam real         TOD_HALF_NS         = 1.6;
+  localparam int          TOD_PERIOD_PS       = 3210;
+  localparam real         TOD_HALF_NS         = TOD_PERIOD_PS / 2000.0;
   localparam real         TOD_PHASE_NS        = 1.237;
   localparam real         DRIVE_DELAY         = 0.1;
   localparam logic [31:0] ID_VALUE            = 32'h4D4C4231;
 
-  // Time of day in ns with a 24-bit fraction, and the bench's allowances in
-  // core_clk cycles for a load or a reset to take effect
-  localparam logic [87:0] TIME_STEP           = 88'd14913081;
+  // Time of day in ns with a 24-bit fraction, and the bench's allowances for
+  // a load or a reset to take effect
+  localparam logic [87:0] TIME_STEP           = 88'd13421773;
   localparam logic [87:0] ONE_NS              = 88'd16777216;
-  localparam longint      LOAD_SPREAD         = 2250;
+  localparam longint      LOAD_WINDOW_NS      = 2000;
   localparam longint      LOAD_PENDING        = 64;
   localparam longint      RESET_SPREAD        = 100;
+  localparam int          CFG_PER_CORE        = 2;
+  localparam int          RELEASED_TOD_REFUSE = 12;
 
   localparam logic [1:0]  RESP_OKAY           = 2'd0;
   localparam logic [1:0]  RESP_SLVERR         = 2'd2;
@@ -54,12 +56,25 @@
   // Clocks
   // ==========================================================================
 
-  real  period_ns;
-  real  core_high_ns;
-  real  core_low_ns;
-  logic core_clk = 1'b0;
-  logic cfg_clk  = 1'b0;
-  logic tod_clk  = 1'b0;
+  real    period_ns;
+  real    core_high_ns;
+  real    core_low_ns;
+  longint period_ps;
+  logic   core_clk = 1'b0;
+  logic   cfg_clk  = 1'b0;
+  logic   tod_clk  = 1'b0;
+
+  // Allowances in core_clk cycles that follow from the clock periods. After
+  // core_rst_n the core's running state falls on the next core_clk edge. A
+  // core-side read can be taken until that has passed a cfg_clk flop and
+  // the ready register, and tod_load_ready can sample high until the third
+  // tod_clk edge after it, up to three tod_clk periods later.
+  longint load_spread;
+  int     read_refuse_cycles;
+  int     tod_refuse_cycles;
+
+  // Line rate of one beat a cycle, to 0.1 Gb/s as the bench reports rates
+  real    line_rate_gbps;
 
   // cfg_clk toggles on every core_clk rising edge in the same process, so the
   // rising edges of both clocks fall in one time step with no race.
@@ -70,6 +85,19 @@
     end
     core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
     core_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
+    period_ps    = longint'($floor(period_ns * 1000.0 + 0.5));
+
+    load_spread        = (LOAD_WINDOW_NS * 1000 + period_ps - 1) / period_ps;
+    read_refuse_cycles = 1 + 2 * CFG_PER_CORE;
+    tod_refuse_cycles  = 1 + int'((3 * TOD_PERIOD_PS + period_ps - 1) / period_ps);
+    line_rate_gbps     = $floor(512.0 / period_ns * 10.0 + 0.5) / 10.0;
+    // +released_tod_refusal restores the released 12 cycles, to show that
+    // the reset sweep fails with them
+    if ($test$plusargs("released_tod_refusal")) begin
+      tod_refuse_cycles = RELEASED_TOD_REFUSE;
+    end
+    $display("allowances at %0d ps: time load %0d cycles, core-side read %0d cycles, tod_load_ready %0d cycles, line rate %0.1f Gb/s",
+             period_ps, load_spread, read_refuse_cycles, tod_refuse_cycles, line_rate_gbps);
     #(core_low_ns);
     forever begin
       core_clk = 1'b1;
@@ -80,6 +108,9 @@
     end
   end
 
+  // tod_clk runs at 3.21 ns, not the 3.2 ns of the chip. At 3.2 ns, four
+  // core periods of the grade, every tod_clk edge would fall at one phase of
+  // core_clk; at 3.21 ns the phase moves 10 ps an edge through every value.
   initial begin
     #(TOD_PHASE_NS);
     forever begin
@@ -319,11 +350,11 @@
       "length_errors":     case_list = '{"length_errors", "length_sessions"};
       "grants":            case_list = '{"grants"};
       "statistics":        case_list = '{"stats_gaps", "stats_sweep", "long_session"};
-      "buckets":           case_list = '{"buckets", "scheduler"};
+      "buckets":           case_list = '{"buckets", "scheduler", "reload", "weights", "high_rates"};
       "registers":         case_list = '{"axi", "disabled", "write_strobes"};
       "time_load":         case_list = '{"time"};
       "resets_alone":      case_list = '{"reset_core", "reset_cfg", "reset_tod",
-                                         "reset_core_pending", "crossings"};
+                                         "reset_core_pending", "abandoned_read", "crossings"};
       "resets_together":   case_list = '{"reset_all"};
       default:             fail($sformatf("unknown run +test=%s and no +case=", test_name));
     endcase
@@ -815,7 +846,7 @@
     tod_aborts++;
     tod_load_valid = 1'b0;
     // A load in flight may now be dropped, so the time before it stays a candidate
-    if (load_seen && last_load_base > 0 && cycle - last_load_cycle < LOAD_SPREAD) begin
+    if (load_seen && last_load_base > 0 && cycle - last_load_cycle < load_spread) begin
       for (int b = 0; b < last_load_base; b++) begin
         if (base_expiry[b] >= last_load_cycle) begin
           base_expiry[b] = -1;
@@ -996,7 +1027,7 @@
       if (tod_low_edges >= REFUSE_EDGES && tod_load_ready !== 1'b0) begin
         fail("tod_load_ready high in time-of-day reset");
       end
-      if (core_started && core_refusing(cycle, core_rst_n === 1'b0 ? REFUSE_EDGES : 0, 12)
+      if (core_started && core_refusing(cycle, core_rst_n === 1'b0 ? REFUSE_EDGES : 0, tod_refuse_cycles)
           && tod_load_ready !== 1'b0) begin
         fail("tod_load_ready high while the core is in reset or clearing");
       end
@@ -1315,7 +1346,7 @@
   // Single-beat copies of one cell taken on mir_ in consecutive cycles
   // leave the input register in consecutive cycles, so their stamp times
   // step by 0 or 1 ns. A step of 0 comes at most once in two cycles,
-  // because the time advances by 0.888889 ns a cycle. A larger step is
+  // because the time advances by 0.8 ns a cycle. A larger step is
   // allowed only while a time load or core reset may be taking effect.
   function automatic void check_stamp_steps(input int x, input logic [63:0] stamp);
     longint      taken;
@@ -1505,11 +1536,11 @@
       $display("FIGURE intake_gbps %0.1f", intake);
       $display("FIGURE loopback_gbps %0.1f", loopback);
     end
-    if (intake < LINE_RATE_GBPS) begin
-      fail($sformatf("intake %0.1f Gb/s below %0.1f", intake, LINE_RATE_GBPS));
+    if (intake < line_rate_gbps) begin
+      fail($sformatf("intake %0.1f Gb/s below %0.1f", intake, line_rate_gbps));
     end
-    if (window_loss == 0 && loopback < LINE_RATE_GBPS) begin
-      fail($sformatf("loopback %0.1f Gb/s below %0.1f", loopback, LINE_RATE_GBPS));
+    if (window_loss == 0 && loopback < line_rate_gbps) begin
+      fail($sformatf("loopback %0.1f Gb/s below %0.1f", loopback, line_rate_gbps));
     end
     if (window_loopback < window_cycles - window_loss) begin
       fail($sformatf("loopback %0d beats in %0d cycles, more than %0d lost",
@@ -1604,10 +1635,7 @@
         read_taken_cycle = cycle;
         axil_arvalid = 1'b0;
         axil_araddr  = 'x;
-        // core_running reaches axil_arready through one cfg_clk flop and the
-        // ready register, so a read can still be taken on the fifth edge
-        // after assertion when the first edge is a cfg_clk edge.
-        if (register_kind(address) == REG_RO_CORE && core_refusing(cycle - 1, core_low_edges, 5)) begin
+        if (register_kind(address) == REG_RO_CORE && core_refusing(cycle - 1, core_low_edges, read_refuse_cycles)) begin
           fail($sformatf("core-side read of %h taken while the core is in reset or clearing", address));
         end
       end
@@ -1745,14 +1773,14 @@
         break;
       end
       if (ready === 1'b1) begin
-        if (core_refusing(taken_cycle, core_rst_n === 1'b0 ? REFUSE_EDGES : 0, 12)) begin
+        if (core_refusing(taken_cycle, core_rst_n === 1'b0 ? REFUSE_EDGES : 0, tod_refuse_cycles)) begin
           fail("time load taken while the core is in reset or clearing");
         end
         last_load_value = value;
         last_load_cycle = taken_cycle;
         load_seen       = 1'b1;
         last_load_base  = base_value.size();
-        push_base(value, taken_cycle, LOAD_SPREAD, 1'b1);
+        push_base(value, taken_cycle, load_spread, 1'b1);
         break;
       end
       waited++;
