--- a/tests/host_cal/host_cal_tb.sv
+++ b/tests/host_cal/host_cal_tb.sv
@@ -544,6 +544,11 @@
     if (step0 < first_beat_cycle[gates_run - 1])
       fail($sformatf("attempt %0d: the pass began before the gate's first beat", attempt));
 
+    // with the change no host write lands between the read and the write-back
+    if (outcome_at(channel, grant_step) == LOST)
+      fail($sformatf("attempt %0d: host write at step %0d, between the pass's read and write-back of channel %0d",
+                     attempt, grant_step, channel));
+
     // a planned attempt is held to the model's step and word, the probe to
     // the outcome of the step that it lands on
     if (planned) begin
