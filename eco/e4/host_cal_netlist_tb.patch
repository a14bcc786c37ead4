--- a/host_cal_kept_tb.sv
+++ b/host_cal_kept_tb.sv
@@ -245,12 +245,51 @@
   longint      valid_cycle = -1;
   longint      grant_cycle = -1;
 
+  // the netlist is flat, so the probes read the flops of pass_step and of the
+  // crossing's clk_dsp side by instance name, and the calibration table at
+  // the pins of its macro
+  wire [6:0] pass_step = {
+      dut.\u_calibrator.pass_step[6]$_DFFE_PP0P_ .Q,
+      dut.\u_calibrator.pass_step[5]$_DFFE_PP0P_ .Q,
+      dut.\u_calibrator.pass_step[4]$_DFFE_PP0P_ .Q,
+      dut.\u_calibrator.pass_step[3]$_DFFE_PP0P_ .Q,
+      dut.\u_calibrator.pass_step[2]$_DFFE_PP0P_ .Q,
+      dut.\u_calibrator.pass_step[1]$_DFFE_PP0P_ .Q,
+      dut.\u_calibrator.pass_step[0]$_DFFE_PP0P_ .Q};
+  wire host_valid = dut.\u_cdc.host_valid$_DFF_PP0_ .Q;
+  wire host_write = dut.\u_cdc.host_write$_DFFE_PP_ .Q;
+
+  // host_addr[15:14] and [1:0] are unused and have no flops in the netlist,
+  // so the address is compared on bits 13 to 2
+  wire [13:2] host_addr = {
+      dut.\u_cdc.host_addr[13]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[12]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[11]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[10]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[9]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[8]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[7]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[6]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[5]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[4]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[3]$_DFFE_PP_ .Q,
+      dut.\u_cdc.host_addr[2]$_DFFE_PP_ .Q};
+
+  wire       cal_mem_enable = dut.\u_cal.u_macro .A_MEN;
+  wire       cal_mem_write = dut.\u_cal.u_macro .A_WEN;
+  wire [5:0] cal_mem_addr = dut.\u_cal.u_macro .A_ADDR;
+
+  // cal_req is merged into gates and has no net of its own. The pass writes
+  // whole words and the host one half, so a write with half of the bit mask
+  // clear is the host's
+  wire host_cal_write = ~&dut.\u_cal.u_macro .A_BM;
+
   always @(posedge clk_dsp) begin : timing_probe
-    if (dut.u_calibrator.pass_step == 7'd1)
+    if (pass_step == 7'd1)
       step1_cycle <= cycle;
-    if (dut.host_valid && dut.host_write && dut.host_addr == watch_address)
+    if (host_valid && host_write && host_addr == watch_address[13:2])
       valid_cycle <= cycle;
-    if (dut.cal_mem_enable && dut.cal_mem_write && !dut.cal_req && dut.cal_mem_addr == watch_address[8:3])
+    if (cal_mem_enable && cal_mem_write && host_cal_write && cal_mem_addr == watch_address[8:3])
       grant_cycle <= cycle;
   end
 
