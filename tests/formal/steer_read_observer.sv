module steer_read_observer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         host_valid,
  input  wire         host_write,
  input  wire [15:0]  host_addr,
  input  wire [127:0] host_wdata,
  input  wire         status_outstanding,
  input  wire         framing_error,
  input  wire         report_issued,
  input  wire         track_filter_req,
  input  wire         track_filter_write,
  input  wire [7:0]   track_filter_addr,
  input  wire [127:0] track_filter_wdata,
  input  wire         track_seq_req,
  input  wire [7:0]   track_seq_addr,
  input  wire [127:0] track_rdata,
  input  wire [63:0]  steer_rdata,
  input  wire [63:0]  cal_rdata,
  input  wire         job_valid,
  input  wire [1:0]   job_slot,
  input  wire [4:0]   job_bin,
  input  wire         job_reference,
  input  wire         rewind,
  input  wire [3:0]   rewind_slots,
  input  wire         request_valid,
  input  wire         request_ready,
  input  wire         slot_release,
  input  wire [1:0]   slot_release_slot,
  input  wire         result_valid,
  input  wire         result_discard,
  input  wire         pass_ready,
  input  wire         pass_centre_ok,
  input  wire         pass_done,
  input  wire         pass_table_req,
  input  wire         pass_table_write,
  input  wire [5:0]   pass_table_addr,
  input  wire [63:0]  pass_table_wdata,
  input  wire [6:0]   pass_step,
  input  wire         multiply_valid,
  input  wire         multiply_conjugate,
  input  wire [31:0]  multiply_a,
  input  wire [31:0]  multiply_b,
  output wire         host_done,
  output wire         steer_mem_enable,
  output wire         steer_mem_write,
  output wire [2:0]   table_pending,
  output wire         table_capture,
  output wire         table_select,
  output wire         steering_capture
);

  wire         ctrl_enable, ctrl_cal_enable, ctrl_bank_select;
  wire         status_active_bank, status_cal_pending;
  wire         steer_req, steer_gnt;
  wire [8:0]   steer_addr;
  wire         cal_req, cal_write, cal_gnt;
  wire [5:0]   cal_addr;
  wire [63:0]  cal_wdata;
  wire         pass_bank;
  wire         weight_busy;

  // the table side's clear is a copy of the domain's, from the same edge

  ojai_regs u_regs (
    .*,
    .host_rdata(),
    .alpha_r(),
    .beta_r(),
    .alpha_a(),
    .beta_a(),
    .az_scale(),
    .el_scale(),
    .cal_threshold(),
    .cal_shift(),
    .cal_step(),
    .commit_valid(),
    .commit_track(),
    .commit_active(),
    .track_filter_gnt(),
    .track_seq_gnt(),
    .track_mem_enable(),
    .track_mem_write(),
    .track_mem_addr(),
    .track_mem_write_data(),
    .track_mem_write_mask(),
    .steer_mem_addr(),
    .steer_mem_write_data(),
    .steer_mem_write_mask(),
    .cal_mem_enable(),
    .cal_mem_write(),
    .cal_mem_addr(),
    .cal_mem_write_data(),
    .cal_mem_write_mask()
  );

  ojai_weight_former u_weight_former (
    .*,
    .job_ready(),
    .weight_issue(),
    .weight_write(),
    .weight_addr(),
    .weight_data0(),
    .weight_data1(),
    .pass_start(),
    .pass_skip(),
    .multiply_result()
  );

  // each capture happens at the rising edge that ends the cycle in which its
  // gate's enable shows, since the gate latches it while clk is low
  assign table_pending = {u_regs.cal_pending, u_regs.steer_pending, u_regs.track_pending};
  assign table_capture = u_regs.capture_pending;
  assign table_select = u_regs.select_pending && !u_regs.register_access;
  assign steering_capture = u_weight_former.u_clock_gate.enable && u_weight_former.read_valid
                            && !u_weight_former.read_channel[0];

endmodule
