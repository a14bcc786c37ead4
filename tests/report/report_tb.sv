`timescale 1ns/1ps

module report_tb;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_REPORTS = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        report_push = 1'b0;
  logic [63:0] report_beat0 = '0;
  logic [63:0] report_beat1 = '0;
  logic        rpt_ready = 1'b0;

  logic        report_issued;
  logic        credit_return;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;

  logic        reference_issued;
  logic        reference_credit;
  logic        reference_valid;
  logic [63:0] reference_data;
  logic        reference_last;

  ojai_report dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_port_n    (rst_n),
    .scan_en       (1'b0),
    .report_push   (report_push),
    .report_beat0  (report_beat0),
    .report_beat1  (report_beat1),
    .report_issued (report_issued),
    .credit_return (credit_return),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last)
  );

  ojai_report_r11 reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .report_push   (report_push),
    .report_beat0  (report_beat0),
    .report_beat1  (report_beat1),
    .report_issued (reference_issued),
    .credit_return (reference_credit),
    .rpt_valid     (reference_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (reference_data),
    .rpt_last      (reference_last)
  );

  always #4.255 clk = ~clk;

  // vectors
  logic [3:0]   cycle_list [0:MAX_CYCLES-1];
  logic [127:0] report_list [0:MAX_REPORTS-1];
  string folder = "build/report/vectors";
  int    cycles = 0;
  int    reports = 0;

  int    errors = 0;
  int    cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // coverage
  int pushes = 0;
  int back_to_back = 0;
  int credits_seen = 0;
  int stall_cycles = 0;
  int full_cycles = 0;
  int full_stalls = 0;
  int resets = 0;
  int resets_in_report = 0;
  int resets_full = 0;
  int most_queued = 0;

  task automatic finish_test();
    $display("run %0d cycles, %0d pushes (%0d back to back), %0d reports sent, %0d stall cycles",
             cycle, pushes, back_to_back, credits_seen, stall_cycles);
    $display("occupancy %0d at most, %0d cycles with four queued, %0d of them stalled",
             most_queued, full_cycles, full_stalls);
    $display("resets %0d, %0d in mid-report, %0d with four queued", resets, resets_in_report, resets_full);
    if (errors == 0 && most_queued == 4 && full_stalls >= 1000 && resets_in_report >= 50 && resets_full >= 5
        && back_to_back >= 1000 && credits_seen >= 10000)
      $display("report_sim: PASS (%0d cycles compared)", cycle);
    else begin
      if (errors == 0)
        $display("ERROR: coverage short of the test's floor");
      $display("report_sim: FAIL (%0d mismatches)", errors);
      $fatal(1, "report_sim: FAIL");
    end
    $finish;
  endtask

  task automatic load_vectors();
    int fd;
    void'($value$plusargs("vectors=%s", folder));
    foreach (cycle_list[i])
      cycle_list[i] = '0;
    foreach (report_list[i])
      report_list[i] = '1;
    fd = $fopen({folder, "/cycles.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/cycles.hex"});
      finish_test();
    end
    $fclose(fd);
    fd = $fopen({folder, "/reports.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/reports.hex"});
      finish_test();
    end
    $fclose(fd);
    $readmemh({folder, "/cycles.hex"}, cycle_list);
    $readmemh({folder, "/reports.hex"}, report_list);
    while (cycles < MAX_CYCLES && cycle_list[cycles][3] === 1'b1)
      cycles++;
    while (reports < MAX_REPORTS && report_list[reports] !== '1)
      reports++;
    if (cycles < 1000 || reports < 100) begin
      fail($sformatf("vectors hold %0d cycles and %0d reports", cycles, reports));
      finish_test();
    end
  endtask

  // outputs of both units, every cycle, reset included
  task automatic compare();
    if (report_issued !== reference_issued)
      fail($sformatf("report_issued %b, release 1.1 %b", report_issued, reference_issued));
    if (credit_return !== reference_credit)
      fail($sformatf("credit_return %b, release 1.1 %b", credit_return, reference_credit));
    if (rpt_valid !== reference_valid)
      fail($sformatf("rpt_valid %b, release 1.1 %b", rpt_valid, reference_valid));
    if (rpt_last !== reference_last)
      fail($sformatf("rpt_last %b, release 1.1 %b", rpt_last, reference_last));
    if (rpt_data !== reference_data)
      fail($sformatf("rpt_data %h, release 1.1 %h", rpt_data, reference_data));
  endtask

  // the sequencer's report places: a push takes one, and the credit returned
  // after the last beat gives it back; reset returns them all
  int outstanding = 0;
  int report_index = 0;
  logic pushed = 1'b0;
  logic [3:0] control;
  logic [127:0] pair;

  initial begin
    load_vectors();
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare();

      // coverage of the cycle that the last edge began
      if (rst_n) begin
        if (int'(reference.queue_count) > most_queued)
          most_queued = int'(reference.queue_count);
        if (rpt_valid && !rpt_ready)
          stall_cycles++;
        if (reference.queue_count == 3'd4) begin
          full_cycles++;
          if (rpt_valid && !rpt_ready)
            full_stalls++;
        end
        if (credit_return) begin
          credits_seen++;
          outstanding--;
        end
      end

      control = cycle_list[cycle];
      if (control[2]) begin
        if (rst_n) begin
          resets++;
          if (rpt_valid || reference.queue_count != 3'd0)
            resets_in_report++;
          if (reference.queue_count == 3'd4)
            resets_full++;
        end
        rst_n = 1'b0;
        outstanding = 0;
      end else
        rst_n = 1'b1;
      rpt_ready = control[1];

      // a push only where a report place is free, and other data on the bus
      // in every cycle without one
      pair = report_list[report_index % reports];
      report_push = rst_n && control[0] && (outstanding < 4);
      if (report_push) begin
        if (pushed)
          back_to_back++;
        pushes++;
        outstanding++;
        report_index++;
        report_beat0 = pair[127:64];
        report_beat1 = pair[63:0];
      end else begin
        report_beat0 = ~{pair[95:64], pair[127:96]};
        report_beat1 = ~{pair[31:0], pair[63:32]};
      end
      pushed = report_push;
    end
    @(negedge clk);
    compare();
    finish_test();
  end

endmodule
