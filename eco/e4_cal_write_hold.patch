--- a/rtl/ojai_calibrator.v
+++ b/rtl/ojai_calibrator.v
@@ -26,6 +26,7 @@
   output reg         pass_ready,
   output wire        pass_centre_ok,
   output reg         pass_done,
+  output reg  [6:0]  pass_step,
 
   output wire        multiply_valid,
   output wire        multiply_conjugate,
@@ -41,7 +42,6 @@
 );
 
   reg        pass_active;
-  reg  [6:0] pass_step;
   reg        table_read_last;
   reg        table_write;
 
--- a/rtl/ojai_mpt.v
+++ b/rtl/ojai_mpt.v
@@ -245,6 +245,7 @@
   wire         pass_ready;
   wire         pass_centre_ok;
   wire         pass_done;
+  wire [6:0]   pass_step;
   wire         pass_table_req;
   wire         pass_table_write;
   wire [5:0]   pass_table_addr;
@@ -360,6 +361,8 @@
     .cal_addr(cal_addr),
     .cal_wdata(cal_wdata),
     .cal_gnt(cal_gnt),
+    .pass_bank(pass_bank),
+    .pass_step(pass_step),
     .track_mem_enable(track_mem_enable),
     .track_mem_write(track_mem_write),
     .track_mem_addr(track_mem_addr),
@@ -764,6 +767,7 @@
     .pass_ready(pass_ready),
     .pass_centre_ok(pass_centre_ok),
     .pass_done(pass_done),
+    .pass_step(pass_step),
     .multiply_valid(multiply_valid),
     .multiply_conjugate(multiply_conjugate),
     .multiply_a(multiply_a),
--- a/rtl/ojai_regs.v
+++ b/rtl/ojai_regs.v
@@ -51,6 +51,8 @@
   input  wire [5:0]   cal_addr,
   input  wire [63:0]  cal_wdata,
   output wire         cal_gnt,
+  input  wire         pass_bank,
+  input  wire [6:0]   pass_step,
 
   output wire         track_mem_enable,
   output wire         track_mem_write,
@@ -252,10 +254,23 @@
     end
   end
 
+  // a pass reads channel c at step 2c and writes it back at 2c + 7, so a host
+  // write in between waits, or the pass would overwrite it. The table is free
+  // of the pass at steps 1, 3 and 5, with channels 0 to step / 2 in flight,
+  // and at 64, 66 and 68, with channels 29 + (step - 64) / 2 to 31 in flight.
+  // Step bits 5 to 3 are 0 at these steps, and the step rests at 0 or 70
+  // between passes, where nothing is held
+  wire [4:0] host_channel = host_addr[7:3];
+  wire channel_reached = host_channel[1:0] <= pass_step[2:1];
+  wire early_held = pass_step[0] & (host_channel[4:2] == 3'd0) & channel_reached;
+  wire late_held = pass_step[6] & (host_channel[4:2] == 3'd7) & ~channel_reached;
+  wire cal_write_hold = host_write & (host_addr[8] == pass_bank) & (early_held | late_held);
+  wire cal_offered = cal_pending & ~cal_write_hold;
+
   // table arbitration, internal clients first
   wire host_track_gnt = track_pending & ~track_filter_req & ~track_seq_req;
   wire host_steer_gnt = steer_pending & ~steer_req;
-  wire host_cal_gnt = cal_pending & ~cal_req;
+  wire host_cal_gnt = cal_offered & ~cal_req;
   wire host_table_gnt = host_track_gnt | host_steer_gnt | host_cal_gnt;
 
   assign track_filter_gnt = track_filter_req;
@@ -298,7 +313,7 @@
   assign steer_mem_write_data = half_data;
   assign steer_mem_write_mask = half_mask;
 
-  assign cal_mem_enable = cal_req | cal_pending;
+  assign cal_mem_enable = cal_req | cal_offered;
   assign cal_mem_write = cal_req ? cal_write : host_write;
   assign cal_mem_addr = cal_req ? cal_addr : host_addr[8:3];
   assign cal_mem_write_data = cal_req ? cal_wdata : half_data;
