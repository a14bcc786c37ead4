`timescale 1ns/1ps

module spare_check_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [15:0] host_addr = 16'h3000;
  logic        cal_req = 1'b0;
  logic        pass_bank = 1'b0;
  logic [6:0]  pass_step = 7'd0;
  logic        cal_mem_enable;
  logic        spare_offered;
  logic        spare_kept;

  ojai_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(128'd0),
    .host_done(),
    .host_rdata(),
    .ctrl_enable(),
    .ctrl_cal_enable(),
    .ctrl_bank_select(),
    .alpha_r(),
    .beta_r(),
    .alpha_a(),
    .beta_a(),
    .az_scale(),
    .el_scale(),
    .cal_threshold(),
    .cal_shift(),
    .cal_step(),
    .status_active_bank(1'b0),
    .status_outstanding(1'b0),
    .status_cal_pending(1'b0),
    .framing_error(1'b0),
    .report_issued(1'b0),
    .commit_valid(),
    .commit_track(),
    .commit_active(),
    .track_filter_req(1'b0),
    .track_filter_write(1'b0),
    .track_filter_addr(8'd0),
    .track_filter_wdata(128'd0),
    .track_filter_gnt(),
    .track_seq_req(1'b0),
    .track_seq_addr(8'd0),
    .track_seq_gnt(),
    .steer_req(1'b0),
    .steer_addr(9'd0),
    .steer_gnt(),
    .cal_req(cal_req),
    .cal_write(1'b0),
    .cal_addr(6'd0),
    .cal_wdata(64'd0),
    .cal_gnt(),
    .pass_bank(pass_bank),
    .pass_step(pass_step),
    .track_mem_enable(),
    .track_mem_write(),
    .track_mem_addr(),
    .track_mem_write_data(),
    .track_mem_write_mask(),
    .track_rdata(128'd0),
    .steer_mem_enable(),
    .steer_mem_write(),
    .steer_mem_addr(),
    .steer_mem_write_data(),
    .steer_mem_write_mask(),
    .steer_rdata(64'd0),
    .cal_mem_enable(cal_mem_enable),
    .cal_mem_write(),
    .cal_mem_addr(),
    .cal_mem_write_data(),
    .cal_mem_write_mask(),
    .cal_rdata(64'd0)
  );

  ojai_e4_spare spare (
    .cal_pending(dut.cal_pending),
    .cal_req(cal_req),
    .host_write(host_write),
    .host_addr(host_addr[8:3]),
    .pass_bank(pass_bank),
    .pass_step(pass_step),
    .cal_offered(spare_offered),
    .cal_kept(spare_kept)
  );

  int errors = 0;
  int checked = 0;
  int held = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endfunction

  // the pass's free steps and the two resting values; a channel is in
  // flight from its read at step 2c to its write-back at 2c + 7
  function automatic bit scheduled_step(int step);
    return step inside {0, 1, 3, 5, 64, 66, 68, 70};
  endfunction

  function automatic bit in_flight(int step, int channel);
    return (step != 0) && (step != 70) && (2 * channel < step) && (step < 2 * channel + 7);
  endfunction

  task automatic sweep(bit pending);
    logic [15:0] inputs;
    bit          expected;
    if (dut.cal_pending !== pending)
      fail($sformatf("at the sweep: cal_pending %b, expected %b", dut.cal_pending, pending));
    for (int value = 0; value < 65536; value++) begin
      inputs = 16'(value);
      {cal_req, host_write, host_addr[8:3], pass_bank, pass_step} = inputs;
      #1;
      checked++;
      if (spare_offered !== dut.cal_offered)
        fail($sformatf("at step %0d, inputs %04h, pending %b: the spare mapping gives %b, the RTL %b",
                       pass_step, inputs, pending, spare_offered, dut.cal_offered));
      if (cal_mem_enable !== (cal_req | spare_offered) || dut.host_cal_gnt !== (spare_offered & ~cal_req))
        fail($sformatf("at step %0d, inputs %04h, pending %b: enable %b and grant %b against the spare mapping",
                       pass_step, inputs, pending, cal_mem_enable, dut.host_cal_gnt));
      if (~(dut.cal_pending & spare_kept) !== ~(dut.cal_pending & ~dut.host_cal_gnt))
        fail($sformatf("at step %0d, inputs %04h, pending %b: the keep term from cal_kept %b against the RTL's",
                       pass_step, inputs, pending, spare_kept));
      if (dut.cal_write_hold === 1'b1)
        held++;
      if (scheduled_step(int'(pass_step))) begin
        expected = host_write && (host_addr[8] == pass_bank) && in_flight(int'(pass_step), int'(host_addr[7:3]));
        if (dut.cal_write_hold !== expected)
          fail($sformatf("at step %0d: bank %0d channel %0d write %b held %b, the pass schedule gives %b",
                         pass_step, host_addr[8], host_addr[7:3], host_write, dut.cal_write_hold, expected));
      end
    end
  endtask

  // the reset falls after time 0, so that the flops see its edge
  initial begin
    #1 rst_n = 1'b0;
    #5 rst_n = 1'b1;
    #5;
    sweep(1'b0);

    // a host access to the calibration region sets cal_pending
    cal_req = 1'b1;
    host_valid = 1'b1;
    host_addr = 16'h3000;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    host_valid = 1'b0;
    sweep(1'b1);

    if (errors == 0)
      $display("spare_check: PASS (%0d combinations, %0d with a write held)", checked, held);
    else
      $fatal(1, "spare_check: FAIL (%0d errors in %0d combinations)", errors, checked);
    $finish;
  end

endmodule
