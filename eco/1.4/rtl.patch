Release 1.4: time step of 0.8 ns and PARAMS[31:16] of the 1.25 GHz grade

The time unit adds 0.8 ns a core cycle (13,421,773 in units of 2^-24 ns)
with the carry threshold 3,355,443. PARAMS[31:16] reads the core period
in ps, 800. Applied with patch -p1 to a copy of the released RTL after the
patches of releases 1.1 and 1.3.

--- a/rtl/mlb_csr.sv
+++ b/rtl/mlb_csr.sv
@@ -60,6 +60,10 @@
   // Changed with each metal-only revision of the layout
   localparam logic [7:0]  METAL_REVISION = 8'd1;
 
+  // Core period in ps of the speed grade, read by software to tell the
+  // grades apart; 0 on releases 1.0 to 1.3
+  localparam logic [15:0] CORE_PERIOD_PS = 16'd800;
+
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
   localparam logic [1:0] RESP_DECERR = 2'd3;
@@ -495,6 +499,7 @@
     end else if (read_word == WORD_PARAMS) begin
       local_data[6:0]  = 7'(SESSIONS);
       local_data[15:8] = METAL_REVISION;
+      local_data[31:16] = CORE_PERIOD_PS;
     end else if (read_word == WORD_STATUS) begin
       local_data[0] = core_running;
     end else if (read_word < WORD_WEIGHT) begin
--- a/rtl/mlb_tod.sv
+++ b/rtl/mlb_tod.sv
@@ -14,11 +14,11 @@
   output logic [63:0] tod_time
 );
 
-  // 0.888889 ns in units of 2^-24 ns
-  localparam logic [23:0] STEP = 24'd14913081;
+  // 0.8 ns in units of 2^-24 ns, the core period of the 1.25 GHz grade
+  localparam logic [23:0] STEP = 24'd13421773;
 
   // Fractions at or above this carry into the ns count on the next step
-  localparam logic [23:0] CARRY_FROM = 24'd1864135;
+  localparam logic [23:0] CARRY_FROM = 24'd3355443;
 
   logic        load_accept;
   logic        load_request;
@@ -120,7 +120,8 @@
   // The fraction adds STEP in two 12-bit halves with the upper half
   // computed for both carries. The carry into the ns count for the next
   // step is decided from the present fraction: it is 0 only for fractions
-  // from CARRY_FROM up to 2 * CARRY_FROM.
+  // from CARRY_FROM up to 2 * CARRY_FROM. This holds for any STEP of at
+  // least half a ns, 0.8 ns among them.
   assign fraction_low  = {1'b0, fraction[11:0]} + {1'b0, STEP[11:0]};
   assign fraction_high = fraction_low[12] ? fraction[23:12] + STEP[23:12] + 12'd1 : fraction[23:12] + STEP[23:12];
   assign increment_next = (fraction < CARRY_FROM) | (fraction >= 24'(2 * CARRY_FROM));
