Release 1.5: bench file list with the register-file gate model

The bench of release 1.4 unchanged, with the new gate wrapper and the
model of its LVT clock gate cell, ICGx8DC, in the file list. Applied with
patch -p1 after the release 1.5 RTL patch.

diff -ruN a/tb/cells/ICGx8DC_ASAP7_75t_L.sv b/tb/cells/ICGx8DC_ASAP7_75t_L.sv
--- a/tb/cells/ICGx8DC_ASAP7_75t_L.sv
+++ b/tb/cells/ICGx8DC_ASAP7_75t_L.sv
@@ -0,0 +1,23 @@
+// ============================================================================
+// ICGx8DC_ASAP7_75t_L.sv    Clock gate model for the project's own runs
+// ============================================================================
+
+module ICGx8DC_ASAP7_75t_L (
+  output logic GCLK,
+  input  logic ENA,
+  input  logic SE,
+  input  logic CLK
+);
+
+  logic enable_latched;
+
+  // Latch open while the clock is low
+  always_latch begin
+    if (!CLK) begin
+      enable_latched = ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -1,9 +1,11 @@
 tb/cells/ICGx1_ASAP7_75t_R.sv
+tb/cells/ICGx8DC_ASAP7_75t_L.sv
 tb/macros/fakeregfile_128x64.sv
 tb/macros/fakeregfile_64x64.sv
 rtl/mlb_reset_sync.sv
 rtl/mlb_sync.sv
 rtl/mlb_clock_gate.sv
+rtl/mlb_macro_gate.sv
 rtl/mlb_ram_128x64.sv
 rtl/mlb_ram_64x64.sv
 rtl/mlb_intake.sv
