`timescale 1ns/1ps

module regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // inputs
  logic          host_valid = '0;
  logic          host_write = '0;
  logic [15:0]   host_addr = '0;
  logic [127:0]  host_wdata = '0;
  logic          status_active_bank = '0;
  logic          status_outstanding = '0;
  logic          status_cal_pending = '0;
  logic          framing_error = '0;
  logic          report_issued = '0;
  logic          track_filter_req = '0;
  logic          track_filter_write = '0;
  logic [7:0]    track_filter_addr = '0;
  logic [127:0]  track_filter_wdata = '0;
  logic          track_seq_req = '0;
  logic [7:0]    track_seq_addr = '0;
  logic          steer_req = '0;
  logic [8:0]    steer_addr = '0;
  logic          cal_req = '0;
  logic          cal_write = '0;
  logic [5:0]    cal_addr = '0;
  logic [63:0]   cal_wdata = '0;
  logic [127:0]  track_rdata = '0;
  logic [63:0]   steer_rdata = '0;
  logic [63:0]   cal_rdata = '0;
  logic          pass_bank = '0;
  logic [6:0]    pass_step = '0;

  // outputs of the unit and of its hold-mux copy
  logic          host_done;
  logic [31:0]   host_rdata;
  logic          ctrl_enable;
  logic          ctrl_cal_enable;
  logic          ctrl_bank_select;
  logic [7:0]    alpha_r;
  logic [7:0]    beta_r;
  logic [7:0]    alpha_a;
  logic [7:0]    beta_a;
  logic [15:0]   az_scale;
  logic [15:0]   el_scale;
  logic [31:0]   cal_threshold;
  logic [2:0]    cal_shift;
  logic [7:0]    cal_step;
  logic          commit_valid;
  logic [7:0]    commit_track;
  logic          commit_active;
  logic          track_filter_gnt;
  logic          track_seq_gnt;
  logic          steer_gnt;
  logic          cal_gnt;
  logic          track_mem_enable;
  logic          track_mem_write;
  logic [7:0]    track_mem_addr;
  logic [127:0]  track_mem_write_data;
  logic [127:0]  track_mem_write_mask;
  logic          steer_mem_enable;
  logic          steer_mem_write;
  logic [8:0]    steer_mem_addr;
  logic [63:0]   steer_mem_write_data;
  logic [63:0]   steer_mem_write_mask;
  logic          cal_mem_enable;
  logic          cal_mem_write;
  logic [5:0]    cal_mem_addr;
  logic [63:0]   cal_mem_write_data;
  logic [63:0]   cal_mem_write_mask;
  logic          reference_host_done;
  logic [31:0]   reference_host_rdata;
  logic          reference_ctrl_enable;
  logic          reference_ctrl_cal_enable;
  logic          reference_ctrl_bank_select;
  logic [7:0]    reference_alpha_r;
  logic [7:0]    reference_beta_r;
  logic [7:0]    reference_alpha_a;
  logic [7:0]    reference_beta_a;
  logic [15:0]   reference_az_scale;
  logic [15:0]   reference_el_scale;
  logic [31:0]   reference_cal_threshold;
  logic [2:0]    reference_cal_shift;
  logic [7:0]    reference_cal_step;
  logic          reference_commit_valid;
  logic [7:0]    reference_commit_track;
  logic          reference_commit_active;
  logic          reference_track_filter_gnt;
  logic          reference_track_seq_gnt;
  logic          reference_steer_gnt;
  logic          reference_cal_gnt;
  logic          reference_track_mem_enable;
  logic          reference_track_mem_write;
  logic [7:0]    reference_track_mem_addr;
  logic [127:0]  reference_track_mem_write_data;
  logic [127:0]  reference_track_mem_write_mask;
  logic          reference_steer_mem_enable;
  logic          reference_steer_mem_write;
  logic [8:0]    reference_steer_mem_addr;
  logic [63:0]   reference_steer_mem_write_data;
  logic [63:0]   reference_steer_mem_write_mask;
  logic          reference_cal_mem_enable;
  logic          reference_cal_mem_write;
  logic [5:0]    reference_cal_mem_addr;
  logic [63:0]   reference_cal_mem_write_data;
  logic [63:0]   reference_cal_mem_write_mask;

  ojai_regs dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .status_active_bank   (status_active_bank),
    .status_outstanding   (status_outstanding),
    .status_cal_pending   (status_cal_pending),
    .framing_error        (framing_error),
    .report_issued        (report_issued),
    .track_filter_req     (track_filter_req),
    .track_filter_write   (track_filter_write),
    .track_filter_addr    (track_filter_addr),
    .track_filter_wdata   (track_filter_wdata),
    .track_seq_req        (track_seq_req),
    .track_seq_addr       (track_seq_addr),
    .steer_req            (steer_req),
    .steer_addr           (steer_addr),
    .cal_req              (cal_req),
    .cal_write            (cal_write),
    .cal_addr             (cal_addr),
    .cal_wdata            (cal_wdata),
    // release 2.1's unit has no pass inputs
`ifndef WITHOUT_PASS_INPUTS
    .pass_bank            (pass_bank),
    .pass_step            (pass_step),
`endif
    .track_rdata          (track_rdata),
    .steer_rdata          (steer_rdata),
    .cal_rdata            (cal_rdata),
    .host_done            (host_done),
    .host_rdata           (host_rdata),
    .ctrl_enable          (ctrl_enable),
    .ctrl_cal_enable      (ctrl_cal_enable),
    .ctrl_bank_select     (ctrl_bank_select),
    .alpha_r              (alpha_r),
    .beta_r               (beta_r),
    .alpha_a              (alpha_a),
    .beta_a               (beta_a),
    .az_scale             (az_scale),
    .el_scale             (el_scale),
    .cal_threshold        (cal_threshold),
    .cal_shift            (cal_shift),
    .cal_step             (cal_step),
    .commit_valid         (commit_valid),
    .commit_track         (commit_track),
    .commit_active        (commit_active),
    .track_filter_gnt     (track_filter_gnt),
    .track_seq_gnt        (track_seq_gnt),
    .steer_gnt            (steer_gnt),
    .cal_gnt              (cal_gnt),
    .track_mem_enable     (track_mem_enable),
    .track_mem_write      (track_mem_write),
    .track_mem_addr       (track_mem_addr),
    .track_mem_write_data (track_mem_write_data),
    .track_mem_write_mask (track_mem_write_mask),
    .steer_mem_enable     (steer_mem_enable),
    .steer_mem_write      (steer_mem_write),
    .steer_mem_addr       (steer_mem_addr),
    .steer_mem_write_data (steer_mem_write_data),
    .steer_mem_write_mask (steer_mem_write_mask),
    .cal_mem_enable       (cal_mem_enable),
    .cal_mem_write        (cal_mem_write),
    .cal_mem_addr         (cal_mem_addr),
    .cal_mem_write_data   (cal_mem_write_data),
    .cal_mem_write_mask   (cal_mem_write_mask)
  );

  ojai_regs_mux reference (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .status_active_bank   (status_active_bank),
    .status_outstanding   (status_outstanding),
    .status_cal_pending   (status_cal_pending),
    .framing_error        (framing_error),
    .report_issued        (report_issued),
    .track_filter_req     (track_filter_req),
    .track_filter_write   (track_filter_write),
    .track_filter_addr    (track_filter_addr),
    .track_filter_wdata   (track_filter_wdata),
    .track_seq_req        (track_seq_req),
    .track_seq_addr       (track_seq_addr),
    .steer_req            (steer_req),
    .steer_addr           (steer_addr),
    .cal_req              (cal_req),
    .cal_write            (cal_write),
    .cal_addr             (cal_addr),
    .cal_wdata            (cal_wdata),
    .pass_bank            (pass_bank),
    .pass_step            (pass_step),
    .track_rdata          (track_rdata),
    .steer_rdata          (steer_rdata),
    .cal_rdata            (cal_rdata),
    .host_done            (reference_host_done),
    .host_rdata           (reference_host_rdata),
    .ctrl_enable          (reference_ctrl_enable),
    .ctrl_cal_enable      (reference_ctrl_cal_enable),
    .ctrl_bank_select     (reference_ctrl_bank_select),
    .alpha_r              (reference_alpha_r),
    .beta_r               (reference_beta_r),
    .alpha_a              (reference_alpha_a),
    .beta_a               (reference_beta_a),
    .az_scale             (reference_az_scale),
    .el_scale             (reference_el_scale),
    .cal_threshold        (reference_cal_threshold),
    .cal_shift            (reference_cal_shift),
    .cal_step             (reference_cal_step),
    .commit_valid         (reference_commit_valid),
    .commit_track         (reference_commit_track),
    .commit_active        (reference_commit_active),
    .track_filter_gnt     (reference_track_filter_gnt),
    .track_seq_gnt        (reference_track_seq_gnt),
    .steer_gnt            (reference_steer_gnt),
    .cal_gnt              (reference_cal_gnt),
    .track_mem_enable     (reference_track_mem_enable),
    .track_mem_write      (reference_track_mem_write),
    .track_mem_addr       (reference_track_mem_addr),
    .track_mem_write_data (reference_track_mem_write_data),
    .track_mem_write_mask (reference_track_mem_write_mask),
    .steer_mem_enable     (reference_steer_mem_enable),
    .steer_mem_write      (reference_steer_mem_write),
    .steer_mem_addr       (reference_steer_mem_addr),
    .steer_mem_write_data (reference_steer_mem_write_data),
    .steer_mem_write_mask (reference_steer_mem_write_mask),
    .cal_mem_enable       (reference_cal_mem_enable),
    .cal_mem_write        (reference_cal_mem_write),
    .cal_mem_addr         (reference_cal_mem_addr),
    .cal_mem_write_data   (reference_cal_mem_write_data),
    .cal_mem_write_mask   (reference_cal_mem_write_mask)
  );

  // every output, every cycle
  task automatic compare();
    check("host_done", {127'd0, host_done}, {127'd0, reference_host_done});
    check("host_rdata", {96'd0, host_rdata}, {96'd0, reference_host_rdata});
    check("ctrl_enable", {127'd0, ctrl_enable}, {127'd0, reference_ctrl_enable});
    check("ctrl_cal_enable", {127'd0, ctrl_cal_enable}, {127'd0, reference_ctrl_cal_enable});
    check("ctrl_bank_select", {127'd0, ctrl_bank_select}, {127'd0, reference_ctrl_bank_select});
    check("alpha_r", {120'd0, alpha_r}, {120'd0, reference_alpha_r});
    check("beta_r", {120'd0, beta_r}, {120'd0, reference_beta_r});
    check("alpha_a", {120'd0, alpha_a}, {120'd0, reference_alpha_a});
    check("beta_a", {120'd0, beta_a}, {120'd0, reference_beta_a});
    check("az_scale", {112'd0, az_scale}, {112'd0, reference_az_scale});
    check("el_scale", {112'd0, el_scale}, {112'd0, reference_el_scale});
    check("cal_threshold", {96'd0, cal_threshold}, {96'd0, reference_cal_threshold});
    check("cal_shift", {125'd0, cal_shift}, {125'd0, reference_cal_shift});
    check("cal_step", {120'd0, cal_step}, {120'd0, reference_cal_step});
    check("commit_valid", {127'd0, commit_valid}, {127'd0, reference_commit_valid});
    check("commit_track", {120'd0, commit_track}, {120'd0, reference_commit_track});
    check("commit_active", {127'd0, commit_active}, {127'd0, reference_commit_active});
    check("track_filter_gnt", {127'd0, track_filter_gnt}, {127'd0, reference_track_filter_gnt});
    check("track_seq_gnt", {127'd0, track_seq_gnt}, {127'd0, reference_track_seq_gnt});
    check("steer_gnt", {127'd0, steer_gnt}, {127'd0, reference_steer_gnt});
    check("cal_gnt", {127'd0, cal_gnt}, {127'd0, reference_cal_gnt});
    check("track_mem_enable", {127'd0, track_mem_enable}, {127'd0, reference_track_mem_enable});
    check("track_mem_write", {127'd0, track_mem_write}, {127'd0, reference_track_mem_write});
    check("track_mem_addr", {120'd0, track_mem_addr}, {120'd0, reference_track_mem_addr});
    check("track_mem_write_data", track_mem_write_data, reference_track_mem_write_data);
    check("track_mem_write_mask", track_mem_write_mask, reference_track_mem_write_mask);
    check("steer_mem_enable", {127'd0, steer_mem_enable}, {127'd0, reference_steer_mem_enable});
    check("steer_mem_write", {127'd0, steer_mem_write}, {127'd0, reference_steer_mem_write});
    check("steer_mem_addr", {119'd0, steer_mem_addr}, {119'd0, reference_steer_mem_addr});
    check("steer_mem_write_data", {64'd0, steer_mem_write_data}, {64'd0, reference_steer_mem_write_data});
    check("steer_mem_write_mask", {64'd0, steer_mem_write_mask}, {64'd0, reference_steer_mem_write_mask});
    check("cal_mem_enable", {127'd0, cal_mem_enable}, {127'd0, reference_cal_mem_enable});
    check("cal_mem_write", {127'd0, cal_mem_write}, {127'd0, reference_cal_mem_write});
    check("cal_mem_addr", {122'd0, cal_mem_addr}, {122'd0, reference_cal_mem_addr});
    check("cal_mem_write_data", {64'd0, cal_mem_write_data}, {64'd0, reference_cal_mem_write_data});
    check("cal_mem_write_mask", {64'd0, cal_mem_write_mask}, {64'd0, reference_cal_mem_write_mask});
  endtask

  always #4.255 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(string name, logic [127:0] value, logic [127:0] expected);
    if (value !== expected)
      fail($sformatf("%s %h, hold-mux copy %h", name, value, expected));
  endfunction

  // coverage
  int writes [0:15];
  int table_reads = 0;
  int register_reads = 0;
  int saturated_cycles = 0;
  int counted_reports = 0;
  int resets = 0;
  int resets_pending = 0;
  int held_early = 0;
  int held_late = 0;
  int held_pairs = 0;
  bit held_seen [0:127][0:31];

  task automatic finish_test();
    $display("run %0d cycles, %0d register reads, %0d table reads, %0d gate counts",
             cycle, register_reads, table_reads, counted_reports);
    $display("writes: CTRL %0d, FRAME_ERRORS %0d, FILTER_GAIN %0d, ANGLE_SCALE %0d, CAL_THRESHOLD %0d, CAL_CONFIG %0d",
             writes[0], writes[2], writes[4], writes[5], writes[6], writes[7]);
    $display("resets %0d, %0d with a table access waiting, %0d cycles with frame errors saturated",
             resets, resets_pending, saturated_cycles);
    $display("held calibration writes: %0d cycles at steps 1 to 5, %0d at steps 64 to 68, %0d of the 12 step and channel pairs",
             held_early, held_late, held_pairs);
    if (errors == 0 && cycle >= 100000 && table_reads >= 5000 && register_reads >= 5000 && saturated_cycles >= 100
        && writes[0] >= 500 && writes[2] >= 500 && writes[4] >= 500 && writes[5] >= 500 && writes[6] >= 500
        && writes[7] >= 500 && resets >= 20 && resets_pending >= 5 && held_early >= 50 && held_late >= 50
        && held_pairs == 12)
      $display("regs_sim: PASS (%0d cycles compared)", cycle);
    else begin
      if (errors == 0)
        $display("ERROR: coverage short of the test's floor");
      $display("regs_sim: FAIL (%0d mismatches)", errors);
      $fatal(1, "regs_sim: FAIL");
    end
    $finish;
  endtask

  string folder = "build/regs/vectors";
  int fd;
  int count;
  logic reset;
  logic [2:0] status;

  initial begin
    foreach (writes[index])
      writes[index] = 0;
    void'($value$plusargs("vectors=%s", folder));

    fd = $fopen({folder, "/cycles.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/cycles.hex"});
      finish_test();
    end

    forever begin
      @(negedge clk);
      compare();

      // coverage of the cycle that the last edge began
      if (rst_n) begin
        if (host_valid && host_write && host_addr[13:6] == 8'd0)
          writes[host_addr[5:2]]++;
        if (host_valid && !host_write && host_addr[13:12] == 2'd0)
          register_reads++;
        if (reference.select_pending)
          table_reads++;
        if (report_issued)
          counted_reports++;
        if (reference.frame_errors == 16'hffff && framing_error)
          saturated_cycles++;
        if (reference.cal_pending && reference.cal_write_held && !cal_req) begin
          if (pass_step < 7'd64)
            held_early++;
          else
            held_late++;
          if (!held_seen[pass_step][host_addr[7:3]])
            held_pairs++;
          held_seen[pass_step][host_addr[7:3]] = 1'b1;
        end
      end

      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      reset, host_valid, host_write, host_addr, host_wdata, status, framing_error,
                      report_issued, track_filter_req, track_filter_write, track_filter_addr,
                      track_filter_wdata, track_seq_req, track_seq_addr, steer_req, steer_addr, cal_req,
                      cal_write, cal_addr, cal_wdata, track_rdata, steer_rdata, cal_rdata, pass_bank, pass_step);
      if (count != 25) begin
        if (!$feof(fd))
          fail($sformatf("vector line %0d holds %0d fields", cycle + 1, count));
        finish_test();
      end
      {status_cal_pending, status_outstanding, status_active_bank} = status;

      if (reset) begin
        if (rst_n) begin
          resets++;
          if (reference.track_pending || reference.steer_pending || reference.cal_pending)
            resets_pending++;
        end
        rst_n = 1'b0;
      end else
        rst_n = 1'b1;
      cycle++;
    end
  end

endmodule
