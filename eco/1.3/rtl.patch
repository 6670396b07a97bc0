Release 1.3: a length error counts only for an admitted copy; PARAMS[15:8]

LENGTH_ERRORS counts a copy with a length error only when admission
admitted it, with the decision taken on the copy's first beat. PARAMS[15:8]
reads the metal revision, 1. Applied with patch -p1 to a copy of the
released RTL after the release 1.1 patch.

--- a/rtl/mlb_admit.sv
+++ b/rtl/mlb_admit.sv
@@ -131,12 +131,16 @@
 
   // Events are registered before they are counted, to keep the admission
   // compare off the increment paths. A length error counts only for a copy
-  // of a session that was enabled on its first beat, which intake_enabled
-  // still holds when the error is flagged after the last beat.
+  // that admission admitted. The error comes with the copy's last input
+  // beat, so for a single-beat copy the decision is the one taken in the
+  // same cycle, and for a longer copy the one held in admitting.
   logic       drop_event;
   logic [2:0] drop_class;
   logic       disabled_event;
   logic       length_error_event;
+  logic       copy_admitted;
+
+  assign copy_admitted = copy_start ? (intake_enabled & fits) : admitting;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -148,7 +152,7 @@
       drop_event         <= copy_start & intake_enabled & ~fits;
       drop_class         <= intake_class;
       disabled_event     <= copy_start & ~intake_enabled;
-      length_error_event <= intake_length_error & intake_enabled;
+      length_error_event <= intake_length_error & intake_enabled & copy_admitted;
     end
   end
 
--- a/rtl/mlb_csr.sv
+++ b/rtl/mlb_csr.sv
@@ -57,6 +57,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4D4C4231;
 
+  // Changed with each metal-only revision of the layout
+  localparam logic [7:0]  METAL_REVISION = 8'd1;
+
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
   localparam logic [1:0] RESP_DECERR = 2'd3;
@@ -490,7 +493,8 @@
     end else if (read_word == WORD_ID) begin
       local_data = ID_VALUE;
     end else if (read_word == WORD_PARAMS) begin
-      local_data[6:0] = 7'(SESSIONS);
+      local_data[6:0]  = 7'(SESSIONS);
+      local_data[15:8] = METAL_REVISION;
     end else if (read_word == WORD_STATUS) begin
       local_data[0] = core_running;
     end else if (read_word < WORD_WEIGHT) begin
