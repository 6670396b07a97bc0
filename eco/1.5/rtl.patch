Release 1.5: clock gates of the register files and bucket levels

One clock gate for each register-file port, in the register-file
wrappers beside the macro, an ICGx8DC in LVT that drives the macro pin
within the clock-path slew limit. Each gate takes its port's own enable,
except the link read, whose gate takes a superset decoded from registers
ahead of the link read data. The gates' test enable is scan_en, so the
buffer manager now takes it.

Each token bucket's level register has a clock gate of its own, which
the scheduler opens in reset and whenever the level's update can change
it. It stays shut while the level equals the burst and the bucket is
either off or gains a nonzero rate with no charge, so the 208 level
flops are not clocked at idle. The gates' test enable is scan_en, so the
scheduler takes it as well.

Applied with patch -p1 to a copy of the released sources after the
patches of releases 1.1, 1.3 and 1.4.

diff -ruN a/rtl/mlb.sv b/rtl/mlb.sv
--- a/rtl/mlb.sv
+++ b/rtl/mlb.sv
@@ -229,6 +229,7 @@
   mlb_bufmgr u_bufmgr (
     .core_clk            (core_clk),
     .core_rst            (core_rst),
+    .scan_en             (scan_en),
     .admit_valid         (admit_valid),
     .admit_data          (admit_data),
     .admit_first         (admit_first),
@@ -257,6 +258,7 @@
   mlb_sched u_sched (
     .core_clk            (core_clk),
     .core_rst            (core_rst),
+    .scan_en             (scan_en),
     .csr_class_weight    (csr_class_weight),
     .csr_class_rate      (csr_class_rate),
     .csr_class_burst     (csr_class_burst),
diff -ruN a/rtl/mlb_bufmgr.sv b/rtl/mlb_bufmgr.sv
--- a/rtl/mlb_bufmgr.sv
+++ b/rtl/mlb_bufmgr.sv
@@ -5,6 +5,7 @@
 module mlb_bufmgr (
   input  logic         core_clk,
   input  logic         core_rst,
+  input  logic         scan_en,
 
   input  logic         admit_valid,
   input  logic [511:0] admit_data,
@@ -328,24 +329,37 @@
   // Macros
   // ==========================================================================
 
+  // The link read enable settles late, behind the link read data, so its
+  // clock gate takes read_issue without the boundary select. Every term
+  // left comes from registers.
+  logic link_read_clock_enable;
+
+  assign link_read_clock_enable = sched_beat_ok & output_space_ok & (sched_start_ok | continue_ok);
+
   mlb_ram_128x64 u_link_ram (
-    .clk           (core_clk),
-    .read_enable   (read_issue),
-    .read_address  (read_cell),
-    .read_data     (link_read_data),
-    .write_enable  (admit_valid),
-    .write_address (write_cell),
-    .write_data    (link_write_data)
+    .clk                (core_clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (link_read_clock_enable),
+    .write_clock_enable (admit_valid),
+    .read_enable        (read_issue),
+    .read_address       (read_cell),
+    .read_data          (link_read_data),
+    .write_enable       (admit_valid),
+    .write_address      (write_cell),
+    .write_data         (link_write_data)
   );
 
   mlb_ram_128x64 u_data_ram [7:0] (
-    .clk           (core_clk),
-    .read_enable   (data_read),
-    .read_address  (data_cell),
-    .read_data     (bufmgr_beat_data),
-    .write_enable  (admit_valid),
-    .write_address (write_cell),
-    .write_data    (admit_data)
+    .clk                (core_clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (data_read),
+    .write_clock_enable (admit_valid),
+    .read_enable        (data_read),
+    .read_address       (data_cell),
+    .read_data          (bufmgr_beat_data),
+    .write_enable       (admit_valid),
+    .write_address      (write_cell),
+    .write_data         (admit_data)
   );
 
   // ==========================================================================
diff -ruN a/rtl/mlb_macro_gate.sv b/rtl/mlb_macro_gate.sv
--- a/rtl/mlb_macro_gate.sv
+++ b/rtl/mlb_macro_gate.sv
@@ -0,0 +1,21 @@
+// ============================================================================
+// mlb_macro_gate.sv    Clock gate beside a register-file clock pin
+// ============================================================================
+
+module mlb_macro_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // An ICGx1 would give over 300 ps of slew into the macro pin at SS and
+  // an ICGx5 about 70 ps, against the 80 ps clock-path limit.
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/mlb_ram_128x64.sv b/rtl/mlb_ram_128x64.sv
--- a/rtl/mlb_ram_128x64.sv
+++ b/rtl/mlb_ram_128x64.sv
@@ -4,6 +4,9 @@
 
 module mlb_ram_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
+  input  logic        read_clock_enable,
+  input  logic        write_clock_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -12,14 +15,33 @@
   input  logic [63:0] write_data
 );
 
+  // Each port is clocked only in the cycles its clock enable allows. The
+  // clock enable must be high whenever the port's own enable is.
+  logic read_clk;
+  logic write_clk;
+
+  mlb_macro_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  mlb_macro_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   // The mask follows the write enable, which it only qualifies, so no tie
   // cell has to reach all 64 mask pins.
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/mlb_ram_64x64.sv b/rtl/mlb_ram_64x64.sv
--- a/rtl/mlb_ram_64x64.sv
+++ b/rtl/mlb_ram_64x64.sv
@@ -4,6 +4,9 @@
 
 module mlb_ram_64x64 (
   input  logic        clk,
+  input  logic        test_enable,
+  input  logic        read_clock_enable,
+  input  logic        write_clock_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -12,14 +15,33 @@
   input  logic [63:0] write_data
 );
 
+  // Each port is clocked only in the cycles its clock enable allows. The
+  // clock enable must be high whenever the port's own enable is.
+  logic read_clk;
+  logic write_clk;
+
+  mlb_macro_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  mlb_macro_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   // The mask follows the write enable, which it only qualifies, so no tie
   // cell has to reach all 64 mask pins.
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/mlb_sched.sv b/rtl/mlb_sched.sv
--- a/rtl/mlb_sched.sv
+++ b/rtl/mlb_sched.sv
@@ -5,6 +5,7 @@
 module mlb_sched (
   input  logic         core_clk,
   input  logic         core_rst,
+  input  logic         scan_en,
 
   input  logic [63:0]  csr_class_weight,
   input  logic [127:0] csr_class_rate,
@@ -130,7 +131,31 @@
     assign gain_wraps = gained >= 27'sd33554432;
     assign over       = (cap_margin >= 28'sd0) & ~gain_wraps;
 
-    always_ff @(posedge core_clk) begin
+    // Level loaded in reset and whenever its update can change it. At the
+    // burst the cap test over reduces to a nonzero rate, since the gain
+    // cannot wrap there, so the load takes the rate and settles early.
+    logic level_at_burst;
+    logic rate_nonzero;
+    logic level_kept;
+    logic level_load;
+    logic level_clk;
+
+    assign level_at_burst = level == burst_fixed;
+    assign rate_nonzero   = rate_fixed != '0;
+    assign level_kept     = level_at_burst & (~csr_bucket_enable[c] | (rate_nonzero & (charge == '0)));
+    assign level_load     = core_rst | ~level_kept;
+
+    // The gate is instantiated because synthesis keeps a multiplexer for
+    // an enable that carries core_rst, whose path from core_rst_n has a
+    // timing exception, and that multiplexer would lengthen this loop.
+    mlb_clock_gate u_level_gate (
+      .clk         (core_clk),
+      .enable      (level_load),
+      .test_enable (scan_en),
+      .gated_clk   (level_clk)
+    );
+
+    always_ff @(posedge level_clk) begin
       if (core_rst) begin
         level <= '0;
       end else if (!csr_bucket_enable[c]) begin
diff -ruN a/rtl/mlb_stats.sv b/rtl/mlb_stats.sv
--- a/rtl/mlb_stats.sv
+++ b/rtl/mlb_stats.sv
@@ -228,13 +228,16 @@
   assign write_value  = clearing ? 64'd0 : s3_sum;
 
   mlb_ram_64x64 u_stats_ram (
-    .clk           (core_clk),
-    .read_enable   (s0_valid),
-    .read_address  (s0_session),
-    .read_data     (stats_read_value),
-    .write_enable  (write_enable),
-    .write_address (write_entry),
-    .write_data    (write_value)
+    .clk                (core_clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (s0_valid),
+    .write_clock_enable (write_enable),
+    .read_enable        (s0_valid),
+    .read_address       (s0_session),
+    .read_data          (stats_read_value),
+    .write_enable       (write_enable),
+    .write_address      (write_entry),
+    .write_data         (write_value)
   );
 
   // ==========================================================================
