Release 1.4: one-cycle loops of the 1.25 GHz grade restructured

At 0.8 ns the token-bucket loop, the bucket charge path from the admitted
copy's class, the statistics forward and the cfg_clk session enables into
the intake's cell count hold little slack after placement. Each is
restructured in place. Every loop stays one cycle, and every cycle count
and observable behaviour is as released. The bucket update forms
level + rate - charge and the cap test level + rate - burst - 1 each as a
carry-save row and one parallel-prefix carry. The admission registers the
class of a first cell written one-hot beside admit_class, so the
scheduler's pick and bucket charge need no class decode, and the scheduler
forms its four round-robin choices at once. The statistics pipeline adds
its byte and packet counts in one parallel prefix. The intake works out
the cell count for both length candidates. Applied with patch -p1 to a
copy of the released RTL after the patches of releases 1.1 and 1.3 and the
grade's RTL patch. It touches neither mlb_tod.sv nor mlb_csr.sv.

--- a/rtl/mlb.sv
+++ b/rtl/mlb.sv
@@ -111,6 +111,7 @@
   logic [2:0]             admit_class;
   logic [5:0]             admit_session;
   logic [12:0]            admit_length;
+  logic [7:0]             admit_first_onehot;
   logic [48*8-1:0]        admit_drops;
   logic [31:0]            admit_length_errors;
   logic [31:0]            admit_disabled_drops;
@@ -218,6 +219,7 @@
     .admit_class          (admit_class),
     .admit_session        (admit_session),
     .admit_length         (admit_length),
+    .admit_first_onehot   (admit_first_onehot),
     .admit_drops          (admit_drops),
     .admit_length_errors  (admit_length_errors),
     .admit_disabled_drops (admit_disabled_drops),
@@ -262,9 +264,7 @@
     .csr_reserved_rate   (csr_reserved_rate),
     .csr_reserved_burst  (csr_reserved_burst),
     .lb_fp_demand        (lb_fp_demand),
-    .admit_valid         (admit_valid),
-    .admit_first         (admit_first),
-    .admit_class         (admit_class),
+    .admit_first_onehot  (admit_first_onehot),
     .bufmgr_copies_ge1   (bufmgr_copies_ge1),
     .bufmgr_copies_ge2   (bufmgr_copies_ge2),
     .bufmgr_read_issue   (bufmgr_read_issue),
--- a/rtl/mlb_admit.sv
+++ b/rtl/mlb_admit.sv
@@ -28,6 +28,7 @@
   output logic [2:0]       admit_class,
   output logic [5:0]       admit_session,
   output logic [12:0]      admit_length,
+  output logic [7:0]       admit_first_onehot,
 
   output logic [48*8-1:0]  admit_drops,
   output logic [31:0]      admit_length_errors,
@@ -125,6 +126,18 @@
     end
   end
 
+  // The class of a first cell written is also registered one-hot, so the
+  // scheduler's pick and bucket charge start without a class decode.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      admit_first_onehot <= '0;
+    end else begin
+      for (int c = 0; c < 8; c++) begin
+        admit_first_onehot[c] <= write_cell & intake_first & (intake_class == 3'(c));
+      end
+    end
+  end
+
   // ==========================================================================
   // Counted events
   // ==========================================================================
--- a/rtl/mlb_intake.sv
+++ b/rtl/mlb_intake.sv
@@ -190,6 +190,7 @@
   logic [6:0]  more_cells_original;
   logic [6:0]  more_cells_snap;
   logic [6:0]  more_cells;
+  logic [6:0]  cells;
   logic        original_over_48;
   logic        snap_over_48;
   logic        single_cell;
@@ -208,6 +209,10 @@
   assign more_cells_snap     = {1'b0, session_snap[11:6]} + {6'd0, session_snap[5:0] >= 6'd49};
   assign more_cells          = original_kept ? more_cells_original : more_cells_snap;
 
+  // The cell count is worked out for both candidates as well, to keep the
+  // increment off the path from the session enables
+  assign cells               = original_kept ? more_cells_original + 7'd1 : more_cells_snap + 7'd1;
+
   // One cell exactly when the kept payload is 48 bytes or less
   assign original_over_48    = head_original > 16'd48;
   assign snap_over_48        = session_snap > 12'd48;
@@ -328,7 +333,7 @@
         intake_class   <= head_class;
         intake_session <= head_session;
         intake_length  <= copy_length;
-        intake_cells   <= more_cells + 7'd1;
+        intake_cells   <= cells;
         intake_enabled <= session_enabled;
       end
     end
--- a/rtl/mlb_sched.sv
+++ b/rtl/mlb_sched.sv
@@ -15,9 +15,7 @@
 
   input  logic         lb_fp_demand,
 
-  input  logic         admit_valid,
-  input  logic         admit_first,
-  input  logic [2:0]   admit_class,
+  input  logic [7:0]   admit_first_onehot,
 
   input  logic [7:0]   bufmgr_copies_ge1,
   input  logic [7:0]   bufmgr_copies_ge2,
@@ -65,6 +63,24 @@
   assign charge_valid = bufmgr_beat_valid & bufmgr_beat_first;
   assign charge_fixed = {5'd0, bufmgr_beat_length, 8'h00};
 
+  // Sum in 28 bits by a parallel prefix (Sklansky). A ripple carry does not
+  // fit the bucket loop at 0.8 ns.
+  function automatic logic [27:0] prefix_sum(input logic [27:0] a, input logic [27:0] b);
+    logic [27:0] carry_generate;
+    logic [27:0] carry_propagate;
+    carry_generate  = a & b;
+    carry_propagate = a ^ b;
+    for (int l = 0; l < 5; l++) begin
+      for (int i = 0; i < 28; i++) begin
+        if (((i >> l) & 1) == 1) begin
+          carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[((i >> (l + 1)) << (l + 1)) + (1 << l) - 1]);
+          carry_propagate[i] = carry_propagate[i] & carry_propagate[((i >> (l + 1)) << (l + 1)) + (1 << l) - 1];
+        end
+      end
+    end
+    return a ^ b ^ {carry_generate[26:0], 1'b0};
+  endfunction
+
   // Gain the rate, cap at the burst, then take the copy length. The cap
   // test and both results are formed side by side to keep the loop short.
   for (genvar c = 0; c < 8; c++) begin : g_bucket
@@ -76,12 +92,43 @@
     logic signed [25:0] filled_less_charge;
     logic signed [25:0] burst_less_charge;
 
-    assign rate_fixed         = {10'd0, csr_class_rate[16*c +: 16]};
-    assign burst_fixed        = {2'd0, csr_class_burst[16*c +: 16], 8'h00};
-    assign charge             = (charge_valid && bufmgr_beat_class == 3'(c)) ? charge_fixed : '0;
-    assign over               = level + rate_fixed > burst_fixed;
-    assign filled_less_charge = level + rate_fixed - charge;
-    assign burst_less_charge  = burst_fixed - charge;
+    assign rate_fixed        = {10'd0, csr_class_rate[16*c +: 16]};
+    assign burst_fixed       = {2'd0, csr_class_burst[16*c +: 16], 8'h00};
+    assign charge            = (charge_valid && bufmgr_beat_class == 3'(c)) ? charge_fixed : '0;
+    assign burst_less_charge = burst_fixed - charge;
+
+    // Three-operand sums in a carry-save row and one carry chain, so that
+    // the gain, the charge and the cap test are not in series
+    logic        [25:0] fill_sum;
+    logic        [25:0] fill_carry;
+    logic        [27:0] level_wide;
+    logic        [27:0] rate_wide;
+    logic        [27:0] burst_inverted;
+    logic        [27:0] cap_sum;
+    logic        [27:0] cap_carry;
+    logic signed [27:0] cap_margin;
+    logic signed [26:0] gained;
+    logic               gain_wraps;
+
+    // level + rate + ~charge + 1, the carry-in taking the free bit 0
+    assign fill_sum           = level ^ rate_fixed ^ ~charge;
+    assign fill_carry         = {(level[24:0] & rate_fixed[24:0]) | ((level[24:0] | rate_fixed[24:0]) & ~charge[24:0]), 1'b1};
+    assign filled_less_charge = 26'(prefix_sum({2'd0, fill_sum}, {2'd0, fill_carry}));
+
+    // level + rate - burst - 1, exact in 28 bits: not negative when the
+    // gained level is over the burst
+    assign level_wide     = {{2{level[25]}}, level};
+    assign rate_wide      = {2'd0, rate_fixed};
+    assign burst_inverted = ~{2'd0, burst_fixed};
+    assign cap_sum        = level_wide ^ rate_wide ^ burst_inverted;
+    assign cap_carry      = {(level_wide[26:0] & rate_wide[26:0]) | ((level_wide[26:0] | rate_wide[26:0]) & burst_inverted[26:0]), 1'b0};
+    assign cap_margin     = prefix_sum(cap_sum, cap_carry);
+
+    // The 26-bit sum level + rate wraps to a negative value at 2^25 and up,
+    // and a wrapped sum is never over the burst.
+    assign gained     = 27'(prefix_sum(level_wide, rate_wide));
+    assign gain_wraps = gained >= 27'sd33554432;
+    assign over       = (cap_margin >= 28'sd0) & ~gain_wraps;
 
     always_ff @(posedge core_clk) begin
       if (core_rst) begin
@@ -105,16 +152,21 @@
     logic       level_ok2;
     logic       level_ok3;
 
-    assign picked  = load & next_valid & next_onehot[c];
+    logic [2:0] uncharged_picked;
+    logic [2:0] uncharged_unpicked;
+
+    assign picked  = load & next_onehot[c];
     assign charged = charge_valid & (bufmgr_beat_class == 3'(c));
 
+    // Both counts are ready before the pick, which selects last
+    assign uncharged_picked   = charged ? uncharged : uncharged + 3'd1;
+    assign uncharged_unpicked = charged ? uncharged - 3'd1 : uncharged;
+
     always_ff @(posedge core_clk) begin
       if (core_rst) begin
         uncharged <= '0;
-      end else if (picked && !charged) begin
-        uncharged <= uncharged + 3'd1;
-      end else if (charged && !picked) begin
-        uncharged <= uncharged - 3'd1;
+      end else begin
+        uncharged <= picked ? uncharged_picked : uncharged_unpicked;
       end
     end
 
@@ -191,11 +243,9 @@
   logic [7:0] held;
   logic [7:0] waiting;
   logic [7:0] eligible;
+  logic [7:0] eligible_credit;
   logic       reload;
-  logic [7:0] candidates;
   logic [7:0] after_last;
-  logic [7:0] upper;
-  logic [7:0] ordered;
   logic [2:0] next_class;
   logic [2:0] last_class;
 
@@ -203,7 +253,7 @@
   // already counts because its link read can follow one cycle later.
   always_comb begin
     for (int c = 0; c < 8; c++) begin
-      first_written[c] = admit_valid & admit_first & (admit_class == 3'(c));
+      first_written[c] = admit_first_onehot[c];
       held[c]          = pick_valid & (sched_pick_class == 3'(c));
       if (held[c]) begin
         waiting[c] = bufmgr_copies_ge2[c] | (bufmgr_copies_ge1[c] & first_written[c]);
@@ -218,17 +268,33 @@
   // Reload when no eligible class has credit. A class held back by its
   // bucket must not block the reload, or the output idles while other
   // classes wait without credit.
-  assign reload     = ~|(eligible & credit_ok) & |eligible;
-  assign candidates = reload ? eligible : (eligible & credit_ok);
-  assign upper      = candidates & after_last;
-  assign ordered    = (|upper) ? upper : candidates;
-  assign next_valid = |candidates;
-
-  always_comb begin
+  assign eligible_credit = eligible & credit_ok;
+  assign reload          = ~|eligible_credit & |eligible;
+  assign next_valid      = |eligible;
+
+  // Lowest class set, one-hot
+  function automatic logic [7:0] lowest(input logic [7:0] classes);
+    logic [7:0] found;
     for (int c = 0; c < 8; c++) begin
-      next_onehot[c] = ordered[c] & ~|(ordered & ((8'd1 << c) - 8'd1));
+      found[c] = classes[c] & ~|(classes & ((8'd1 << c) - 8'd1));
     end
-  end
+    return found;
+  endfunction
+
+  // The candidates are the eligible classes with credit, or all eligible
+  // classes on a reload. The round robin takes the lowest candidate after
+  // the last pick, else the lowest candidate. All four choices are formed
+  // at once and selected last.
+  logic [7:0] credit_upper;
+  logic [7:0] eligible_upper;
+  logic [7:0] credit_choice;
+  logic [7:0] eligible_choice;
+
+  assign credit_upper    = eligible_credit & after_last;
+  assign eligible_upper  = eligible & after_last;
+  assign credit_choice   = (|credit_upper) ? lowest(credit_upper) : lowest(eligible_credit);
+  assign eligible_choice = (|eligible_upper) ? lowest(eligible_upper) : lowest(eligible);
+  assign next_onehot     = (|eligible_credit) ? credit_choice : eligible_choice;
 
   always_comb begin
     for (int b = 0; b < 3; b++) begin
--- a/rtl/mlb_stats.sv
+++ b/rtl/mlb_stats.sv
@@ -115,8 +115,7 @@
   logic        match_w1;
   logic [63:0] stats_read_value;
   logic [63:0] base;
-  logic [28:0] packets;
-  logic [34:0] bytes;
+  logic [63:0] addend;
 
   assign s0_valid   = sched_count_valid | read_enter;
   assign s0_session = sched_count_valid ? sched_count_session : read_session;
@@ -162,8 +161,28 @@
 
   assign base = (s3_sum & {64{s2_from_s3}}) | (w1_sum & {64{s2_from_w1}}) | (w2_sum & {64{s2_from_w2}}) | (s2_data & {64{s2_from_macro}});
 
-  assign packets = base[28:0] + 29'(s2_count);
-  assign bytes   = base[63:29] + 35'(s2_bytes);
+  // Bytes in bits 63:29 and packets in bits 28:0 are added in one parallel
+  // prefix (Sklansky), with no carry across bit 28. A ripple carry of either
+  // count does not fit the S3 loop at 0.8 ns.
+  function automatic logic [63:0] counted(input logic [63:0] entry, input logic [63:0] added);
+    logic [63:0] carry_generate;
+    logic [63:0] carry_propagate;
+    carry_generate      = entry & added;
+    carry_propagate     = entry ^ added;
+    carry_generate[28]  = 1'b0;
+    carry_propagate[28] = 1'b0;
+    for (int l = 0; l < 6; l++) begin
+      for (int i = 0; i < 64; i++) begin
+        if (((i >> l) & 1) == 1) begin
+          carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[((i >> (l + 1)) << (l + 1)) + (1 << l) - 1]);
+          carry_propagate[i] = carry_propagate[i] & carry_propagate[((i >> (l + 1)) << (l + 1)) + (1 << l) - 1];
+        end
+      end
+    end
+    return entry ^ added ^ {carry_generate[62:0], 1'b0};
+  endfunction
+
+  assign addend = {22'd0, s2_bytes, 28'd0, s2_count};
 
   // Wide registers are clocked only while the pipeline holds an update
   logic pipe_busy;
@@ -180,7 +199,7 @@
 
   always_ff @(posedge pipe_gated_clk) begin
     s2_data <= stats_read_value;
-    s3_sum  <= {bytes, packets};
+    s3_sum  <= counted(base, addend);
     w1_sum  <= s3_sum;
     w2_sum  <= w1_sum;
   end
