Release 1.1: reference model and the case of length errors by session state

The model counts a length error only for a copy of an enabled session. The
new case length_sessions has length errors on a disabled session, on an
enabled session whose copies are dropped (class threshold 0), on an enabled
session whose copies are admitted, and errors whose next copy starts at
once on another session. It is added last, so the copy ids of the released
cases stay as they are. None of the released cases changes under the
patched model. Applied with patch -p1 to a copy of the released files.

--- a/model/mlb_model.py
+++ b/model/mlb_model.py
@@ -298,10 +298,10 @@
     def take_copy(self, copy):
         """Admission of one copy on its first beat."""
         config = self.config
-        if copy.length_error:
+        enabled = copy.session < self.sessions and config.enable[copy.session]
+        if copy.length_error and enabled:
             self.length_errors = (self.length_errors + 1) % 2 ** COUNTER_BITS
 
-        enabled = copy.session < self.sessions and config.enable[copy.session]
         if not enabled:
             self.disabled_drops = (self.disabled_drops + 1) % 2 ** COUNTER_BITS
             copy.outcome = "disabled"
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -925,6 +925,56 @@
 # =============================================================================
 
 
+@case
+def case_length_sessions(script):
+    script.start()
+    script.session(53, 4095)
+    script.session(54, 4095, enable=False)
+    script.session(55, 48)
+    script.write(m.CLASS_THRESH + 4 * 5, 0)
+    script.port(1, True, False)
+
+    # disabled session: the errors count as disabled drops alone
+    disabled_errors = [(256, 3), (1000, 2), (40, 2), (0, 2), (300, 1)]
+    for original, beats in disabled_errors:
+        script.copy(54, 1, original, beats=beats)
+    script.drain()
+    script.read(m.LENGTH_ERRORS, expect=0)
+    script.read(m.DISABLED_DROPS, expect=len(disabled_errors))
+
+    # enabled session, dropped by a class threshold of 0
+    dropped_errors = [(256, 3), (130, 1), (64, 3)]
+    for original, beats in dropped_errors:
+        script.copy(53, 5, original, beats=beats)
+    script.drain()
+    script.read(m.LENGTH_ERRORS, expect=len(dropped_errors))
+    script.drops(5, len(dropped_errors))
+
+    # enabled session, admitted
+    admitted_errors = [(256, 5), (1000, 17), (40, 2)]
+    for original, beats in admitted_errors:
+        script.copy(55, 2, original, beats=beats)
+    script.drain()
+    script.read(m.LENGTH_ERRORS, expect=len(dropped_errors) + len(admitted_errors))
+
+    # Back to back, where the next copy's first beat follows the error at
+    # once: the error goes with the session of its own first beat.
+    pairs = [(54, 53), (53, 54), (54, 55), (55, 54), (53, 53), (54, 54)]
+    for erring, following in pairs:
+        script.copy(erring, 3, 300, beats=1)
+        script.copy(following, 3, 64)
+        script.copy(erring, 3, 64, beats=2)
+        script.copy(following, 3, 600)
+    script.drain()
+    script.read(m.OCCUPANCY, expect=0)
+    script.read(m.LENGTH_ERRORS, expect=len(dropped_errors) + len(admitted_errors) + 6)
+    script.read(m.DISABLED_DROPS, expect=len(disabled_errors) + 12)
+    for cls in range(m.CLASSES):
+        script.drops(cls, len(dropped_errors) if cls == 5 else 0)
+    for session in (53, 54, 55):
+        script.stats(session)
+
+
 class CaseError(Exception):
     pass
 
