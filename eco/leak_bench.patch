--- a/tb/isonzo_tb.sv
+++ b/tb/isonzo_tb.sv
@@ -169,6 +169,7 @@
       "timing": run_timing();
       "reacquire": run_reacquire();
       "lanes": run_lanes();
+      "leak": run_leak();
       "busy": run_busy();
       "packets": run_packets();
       "reset_framing": run_reset_framing();
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -255,6 +255,15 @@
     end
   endtask
 
+  // Leaky revision: the saturate scenario at each value of the leak field, with the
+  // bins, STATUS and strobes against the model. The revision's bench has no run to
+  // spare, so the lane cases follow here.
+  task automatic run_leak();
+    string names[4] = '{"eco_leak_none", "eco_leak_quarter", "eco_leak_eighth", "eco_leak_sixteenth"};
+    foreach (names[k]) acquire_case(names[k], 1'b1, names[k]);
+    run_lanes();
+  endtask
+
   // R9: CONFIGURE and START during the search answer BUSY and change nothing, and
   // READ answers BUSY. The second acquisition runs on the configuration of the
   // first. ABORT in a search ends it.
