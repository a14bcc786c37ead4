// the four tables behind a clocked domain clear; the port flop alone clears at
// once, and the scan chain runs from it into the request flop
module ojai_mpt (clk_dsp, rst_dsp_n, hclk, ahb_hresetn, scan_en, test_mode, scan_in, host_valid, host_write,
    host_addr, host_data, snap_ready, ahb_hreadyout);
  input clk_dsp;
  input rst_dsp_n;
  input hclk;
  input ahb_hresetn;
  input scan_en;
  input test_mode;
  input scan_in;
  input host_valid;
  input host_write;
  input [8:0] host_addr;
  input host_data;
  output snap_ready;
  output ahb_hreadyout;
  wire one;
  wire zero;
  wire async_rst_n;
  wire \u_reset_sync_dsp.stage1 ;
  wire \u_reset_sync_dsp.stage2 ;
  wire \u_reset_sync_dsp.clear1 ;
  wire \u_reset_sync_dsp.clear2 ;
  wire rst_n;
  wire rst_port_n;
  wire port_clear_released;
  wire scan_enable;
  wire host_clk;
  wire \u_regs.pending ;
  wire \u_regs.write_q ;
  wire [8:0] \u_regs.addr_q ;
  wire \u_regs.data_q ;
  wire \u_regs.mask ;
  wire read_q;
  wire enable;
  wire write_enable;
  wire read_enable;

  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));

  // reset synchroniser
  sg13g2_or2_1 reset_mode (.A(rst_dsp_n), .B(test_mode), .X(async_rst_n));
  sg13g2_dfrbpq_1 \u_reset_sync_dsp.stage1$_DFF_PN0_ (.CLK(clk_dsp), .D(one), .RESET_B(async_rst_n), .Q(\u_reset_sync_dsp.stage1 ));
  sg13g2_dfrbpq_1 \u_reset_sync_dsp.stage2$_DFF_PN0_ (.CLK(clk_dsp), .D(\u_reset_sync_dsp.stage1 ), .RESET_B(async_rst_n), .Q(\u_reset_sync_dsp.stage2 ));
  sg13g2_dfrbpq_1 \u_reset_sync_dsp.clear1$_DFF_P_ (.CLK(clk_dsp), .D(\u_reset_sync_dsp.stage2 ), .RESET_B(one), .Q(\u_reset_sync_dsp.clear1 ));
  sg13g2_dfrbpq_1 \u_reset_sync_dsp.clear2$_DFF_P_ (.CLK(clk_dsp), .D(\u_reset_sync_dsp.clear1 ), .RESET_B(one), .Q(\u_reset_sync_dsp.clear2 ));
  sg13g2_or2_1 domain_clear (.A(\u_reset_sync_dsp.clear2 ), .B(test_mode), .X(rst_n));
  sg13g2_and2_1 port_release (.A(\u_reset_sync_dsp.stage2 ), .B(\u_reset_sync_dsp.clear2 ), .X(port_clear_released));
  sg13g2_or2_1 port_clear (.A(port_clear_released), .B(test_mode), .X(rst_port_n));
  sg13g2_buf_1 scan_buffer (.A(scan_en), .X(scan_enable));

  // ports
  sg13g2_sdfrbpq_1 \u_snap_port.ready$_DFF_PN0_ (.CLK(clk_dsp), .D(host_valid), .SCD(scan_in), .SCE(scan_enable), .RESET_B(rst_port_n),
    .Q(snap_ready));
  sg13g2_dfrbpq_1 \u_ahb_slave.ready$_DFF_PN0_ (.CLK(hclk), .D(host_valid), .RESET_B(ahb_hresetn), .Q(ahb_hreadyout));

  // table requests
  sg13g2_slgcp_1 \u_regs.u_gate.u_cell  (.CLK(clk_dsp), .GATE(host_valid), .SCE(scan_enable), .GCLK(host_clk));
  sg13g2_sdfrbpq_1 \u_regs.pending$_DFF_PN0_ (.CLK(clk_dsp), .D(host_valid), .SCD(snap_ready), .SCE(scan_enable), .RESET_B(rst_n),
    .Q(\u_regs.pending ));
  sg13g2_dfrbpq_1 \u_regs.write_q$_DFF_P_ (.CLK(host_clk), .D(host_write), .RESET_B(one), .Q(\u_regs.write_q ));
  sg13g2_dfrbpq_1 \u_regs.addr_q[0]$_DFF_P_ (.CLK(host_clk), .D(host_addr[0]), .RESET_B(one), .Q(\u_regs.addr_q [0]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[1]$_DFF_P_ (.CLK(host_clk), .D(host_addr[1]), .RESET_B(one), .Q(\u_regs.addr_q [1]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[2]$_DFF_P_ (.CLK(host_clk), .D(host_addr[2]), .RESET_B(one), .Q(\u_regs.addr_q [2]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[3]$_DFF_P_ (.CLK(host_clk), .D(host_addr[3]), .RESET_B(one), .Q(\u_regs.addr_q [3]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[4]$_DFF_P_ (.CLK(host_clk), .D(host_addr[4]), .RESET_B(one), .Q(\u_regs.addr_q [4]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[5]$_DFF_P_ (.CLK(host_clk), .D(host_addr[5]), .RESET_B(one), .Q(\u_regs.addr_q [5]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[6]$_DFF_P_ (.CLK(host_clk), .D(host_addr[6]), .RESET_B(one), .Q(\u_regs.addr_q [6]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[7]$_DFF_P_ (.CLK(host_clk), .D(host_addr[7]), .RESET_B(one), .Q(\u_regs.addr_q [7]));
  sg13g2_dfrbpq_1 \u_regs.addr_q[8]$_DFF_P_ (.CLK(host_clk), .D(host_addr[8]), .RESET_B(one), .Q(\u_regs.addr_q [8]));
  sg13g2_dfrbpq_1 \u_regs.data_q$_DFF_P_ (.CLK(host_clk), .D(host_data), .RESET_B(one), .Q(\u_regs.data_q ));
  sg13g2_dlhq_1 \u_regs.mask$_DLATCH_P_ (.GATE(host_valid), .D(host_write), .Q(\u_regs.mask ));

  // table enables
  sg13g2_inv_1 read_select (.A(\u_regs.write_q ), .Y(read_q));
  sg13g2_buf_1 enable_buffer (.A(\u_regs.pending ), .X(enable));
  sg13g2_and2_1 write_select (.A(enable), .B(\u_regs.write_q ), .X(write_enable));
  sg13g2_and2_1 read_enable_select (.A(enable), .B(read_q), .X(read_enable));

  // tables
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_track0.u_macro  (.A_CLK(clk_dsp), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
    .A_ADDR(\u_regs.addr_q [7:0]), .A_DIN({64{\u_regs.data_q }}), .A_BM({64{\u_regs.mask }}), .A_DLY(one), .A_DOUT(),
    .A_BIST_CLK(zero), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero),
    .A_BIST_ADDR({8{zero}}), .A_BIST_DIN({64{zero}}), .A_BIST_BM({64{zero}}));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_track1.u_macro  (.A_CLK(clk_dsp), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
    .A_ADDR(\u_regs.addr_q [7:0]), .A_DIN({64{\u_regs.data_q }}), .A_BM({64{\u_regs.mask }}), .A_DLY(one), .A_DOUT(),
    .A_BIST_CLK(zero), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero),
    .A_BIST_ADDR({8{zero}}), .A_BIST_DIN({64{zero}}), .A_BIST_BM({64{zero}}));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_steer.u_macro  (.A_CLK(clk_dsp), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
    .A_ADDR(\u_regs.addr_q ), .A_DIN({64{\u_regs.data_q }}), .A_BM({64{one}}), .A_DLY(one), .A_DOUT(),
    .A_BIST_CLK(zero), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero),
    .A_BIST_ADDR({9{zero}}), .A_BIST_DIN({64{zero}}), .A_BIST_BM({64{zero}}));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_cal.u_macro  (.A_CLK(clk_dsp), .A_MEN(enable), .A_WEN(write_enable), .A_REN(read_enable),
    .A_ADDR(\u_regs.addr_q [5:0]), .A_DIN({64{\u_regs.data_q }}), .A_BM({64{one}}), .A_DLY(one), .A_DOUT(),
    .A_BIST_CLK(zero), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero),
    .A_BIST_ADDR({6{zero}}), .A_BIST_DIN({64{zero}}), .A_BIST_BM({64{zero}}));

endmodule
