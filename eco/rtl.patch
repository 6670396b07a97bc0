Release 1.1: a length error counts only for a copy of an enabled session

LENGTH_ERRORS counts a copy with a length error only when its session was
enabled on the copy's first beat. A copy of a disabled session counts in
DISABLED_DROPS alone. Applied with patch -p1 to a copy of the released RTL.

--- a/rtl/mlb_admit.sv
+++ b/rtl/mlb_admit.sv
@@ -130,7 +130,9 @@
   // ==========================================================================
 
   // Events are registered before they are counted, to keep the admission
-  // compare off the increment paths
+  // compare off the increment paths. A length error counts only for a copy
+  // of a session that was enabled on its first beat, which intake_enabled
+  // still holds when the error is flagged after the last beat.
   logic       drop_event;
   logic [2:0] drop_class;
   logic       disabled_event;
@@ -146,7 +148,7 @@
       drop_event         <= copy_start & intake_enabled & ~fits;
       drop_class         <= intake_class;
       disabled_event     <= copy_start & ~intake_enabled;
-      length_error_event <= intake_length_error;
+      length_error_event <= intake_length_error & intake_enabled;
     end
   end
 
