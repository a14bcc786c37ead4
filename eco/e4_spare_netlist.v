// the write hold of design review E4 on the base's spare cells, as the
// release 2.2 stage (flow/ojai_mpt/eco_e4.tcl) builds it, repeaters left out.
// Each input is a release 2.1 net, named as in the RTL. cal_offered takes the
// place of u_regs.cal_pending at the table enable and at the host grant of
// the write-done term. cal_kept takes the place of cal_req at the gate that
// keeps cal_pending set, nand(cal_pending, cal_req) in release 2.1

module ojai_e4_spare (
  input  wire       cal_pending,    // u_regs.cal_pending
  input  wire       cal_req,        // u_weight_former.cal_req
  input  wire       host_write,     // u_cdc.host_write
  input  wire [8:3] host_addr,      // u_cdc.host_addr[8:3]
  input  wire       pass_bank,      // u_weight_former: gate_bank[pass_count[1:0]]
  input  wire [6:0] pass_step,      // u_calibrator.pass_step, bits 6, 2, 1 and 0
  output wire       cal_offered,
  output wire       cal_kept
);

  wire low;
  wire upper_clear;
  wire early_open_n;
  wire early_window;
  wire upper_set_n;
  wire late_open_n;
  wire late_window;
  wire pair_high_differs;
  wire step_low_n;
  wire pair_low_reached;
  wire channel_reached;
  wire window_held;
  wire pass_bank_n;
  wire bank_differs;
  wire write_held_n;
  wire offered_n;
  wire cal_req_n;

  sg13g2_tielo u_spare_low (.L_LO(low));

  // step 1, 3 or 5 and channel 0 to 3
  sg13g2_nor2_1 u_spare_upper_clear (.Y(upper_clear), .A(host_addr[7]), .B(host_addr[6]));
  sg13g2_nand2_1 u_spare_early_open (.Y(early_open_n), .A(upper_clear), .B(pass_step[0]));
  sg13g2_nor2_1 u_spare_early_window (.Y(early_window), .A(early_open_n), .B(host_addr[5]));

  // step 64 to 70 and channel 28 to 31
  sg13g2_nand2_1 u_spare_upper_set (.Y(upper_set_n), .A(host_addr[7]), .B(host_addr[6]));
  sg13g2_nand2_1 u_spare_late_open (.Y(late_open_n), .A(host_addr[5]), .B(pass_step[6]));
  sg13g2_nor2_1 u_spare_late_window (.Y(late_window), .A(upper_set_n), .B(late_open_n));

  // host_addr[4:3] <= pass_step[2:1]
  sg13g2_xor2_1 u_spare_pair_high (.X(pair_high_differs), .A(host_addr[4]), .B(pass_step[2]));
  sg13g2_inv_1 u_spare_step_low (.Y(step_low_n), .A(pass_step[1]));
  sg13g2_a21oi_1 u_spare_pair_low (.Y(pair_low_reached), .A1(host_addr[3]), .A2(step_low_n), .B1(low));
  sg13g2_mux2_1 u_spare_pair (.X(channel_reached), .A0(pair_low_reached), .A1(pass_step[2]), .S(pair_high_differs));

  // early window for a channel reached, late window for one not yet reached
  sg13g2_mux2_1 u_spare_window (.X(window_held), .A0(late_window), .A1(early_window), .S(channel_reached));

  // the netlist has pass_bank only inverted
  assign pass_bank_n = ~pass_bank;
  sg13g2_xnor2_1 u_spare_bank (.Y(bank_differs), .A(host_addr[8]), .B(pass_bank_n));
  sg13g2_nand2_1 u_spare_write_held (.Y(write_held_n), .A(window_held), .B(host_write));
  sg13g2_o21ai_1 u_spare_offered_n (.Y(offered_n), .A1(write_held_n), .A2(bank_differs), .B1(cal_pending));
  sg13g2_inv_1 u_spare_offered (.Y(cal_offered), .A(offered_n));

  // the request or the hold keeps the pending flag
  sg13g2_inv_1 u_spare_req_n (.Y(cal_req_n), .A(cal_req));
  sg13g2_o21ai_1 u_spare_kept (.Y(cal_kept), .A1(write_held_n), .A2(bank_differs), .B1(cal_req_n));

endmodule
