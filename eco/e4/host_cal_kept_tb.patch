--- a/tests/host_cal/host_cal_tb.sv
+++ b/tests/host_cal/host_cal_tb.sv
@@ -134,7 +134,7 @@
   logic [31:0] bank0_pass [0:63];
   logic [31:0] bank1_host [0:63];
   logic [31:0] bank1_pass [0:63];
-  logic [31:0] contended_list [0:11];
+  logic [31:0] contended_list [0:23];
   int          setup_count = 0;
 
   task automatic load_vectors();
@@ -152,7 +152,7 @@
     end
     for (int i = 0; i < MAX_SETUP; i++)
       setup_list[i] = '1;
-    for (int i = 0; i < 12; i++)
+    for (int i = 0; i < 24; i++)
       contended_list[i] = '1;
     report_list[7] = '1;
     bank1_pass[63] = '1;
@@ -170,7 +170,7 @@
 
     // the last word of each file shows that the file was read to its end
     if (setup_count == 0 || $isunknown(beat_list[GATE_BEATS - 1]) || !beat_list[GATE_BEATS - 1][72]
-        || report_list[7] === '1 || bank1_pass[63] === '1 || contended_list[11] === '1
+        || report_list[7] === '1 || bank1_pass[63] === '1 || contended_list[23] === '1
         || $isunknown({case1_list[2], bank0_case1[63], bank0_pass[63], bank1_host[63]})) begin
       fail({"vector files in ", folder, " are short or unreadable"});
       finish_test();
@@ -523,7 +523,12 @@
     if (step0 < first_beat_cycle[gates_run - 1])
       fail($sformatf("attempt %0d: the pass began before the gate's first beat", attempt));
 
-    outcome = outcome_at(channel, grant_step);
+    if (outcome_at(channel, grant_step) == LOST)
+      fail($sformatf("attempt %0d: host write at step %0d, between the pass's read and write-back of channel %0d",
+                     attempt, grant_step, channel));
+
+    // a planned attempt is held to the outcome of its planned step
+    outcome = outcome_at(channel, planned ? planned_step : grant_step);
     case (outcome)
       TAKEN: expected = '{contended_list[4 * entry + 2], contended_list[4 * entry + 3]};
       LOST: expected = '{bank0_pass[2 * channel], bank0_pass[2 * channel + 1]};
@@ -538,11 +543,13 @@
              attempt, channel, lead, valid_step, grant_step, outcome_name(outcome), verdict(errors_before));
   endtask
 
-  // entries 0 to 2 of the contended list are channels 0 to 2
-  localparam int PLANS = 6;
-  localparam int PLAN_ENTRY [0:PLANS-1] = '{1, 0, 2, 1, 1, 1};
-  localparam int PLAN_VALID_STEP [0:PLANS-1] = '{2, 2, 2, 0, 4, 30};
-  localparam int PLAN_GRANT_STEP [0:PLANS-1] = '{3, 3, 3, 1, 5, 64};
+  // entries 0 to 5 of the contended list are channels 0 to 2 and 29 to 31. A
+  // write to a channel that the pass has read and not yet written back waits
+  // for the next free step at which it is not in flight
+  localparam int PLANS = 10;
+  localparam int PLAN_ENTRY [0:PLANS-1] = '{1, 0, 2, 1, 1, 1, 3, 4, 5, 3};
+  localparam int PLAN_VALID_STEP [0:PLANS-1] = '{2, 2, 2, 0, 4, 30, 30, 65, 63, 65};
+  localparam int PLAN_GRANT_STEP [0:PLANS-1] = '{64, 64, 3, 1, 64, 64, 66, 68, 70, 66};
 
   // a probe finds where the host request falls against the pass, and every
   // later write is placed from it
