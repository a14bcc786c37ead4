`timescale 1ns/1ps

module weight_former_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // inputs
  logic          ctrl_enable = '0;
  logic          ctrl_cal_enable = '0;
  logic          ctrl_bank_select = '0;
  logic          job_valid = '0;
  logic [1:0]    job_slot = '0;
  logic [4:0]    job_bin = '0;
  logic          job_reference = '0;
  logic          request_valid = '0;
  logic          request_ready = '0;
  logic          slot_release = '0;
  logic [1:0]    slot_release_slot = '0;
  logic          result_valid = '0;
  logic          result_discard = '0;
  logic          steer_gnt = '0;
  logic [63:0]   steer_rdata = '0;
  logic          cal_gnt = '0;
  logic [63:0]   cal_rdata = '0;
  logic          pass_ready = '0;
  logic          pass_centre_ok = '0;
  logic          pass_done = '0;
  logic          pass_table_req = '0;
  logic          pass_table_write = '0;
  logic [5:0]    pass_table_addr = '0;
  logic [63:0]   pass_table_wdata = '0;
  logic          multiply_valid = '0;
  logic          multiply_conjugate = '0;
  logic [31:0]   multiply_a = '0;
  logic [31:0]   multiply_b = '0;
  logic          rewind = '0;
  logic [3:0]    rewind_slots = '0;

  // outputs of the unit and of its hold-mux copy
  logic          status_active_bank;
  logic          status_cal_pending;
  logic          job_ready;
  logic          weight_issue;
  logic          weight_busy;
  logic          weight_write;
  logic [7:0]    weight_addr;
  logic [31:0]   weight_data0;
  logic [31:0]   weight_data1;
  logic          steer_req;
  logic [8:0]    steer_addr;
  logic          cal_req;
  logic          cal_write;
  logic [5:0]    cal_addr;
  logic [63:0]   cal_wdata;
  logic          pass_start;
  logic          pass_skip;
  logic          pass_bank;
  logic [31:0]   multiply_result;
  logic          reference_status_active_bank;
  logic          reference_status_cal_pending;
  logic          reference_job_ready;
  logic          reference_weight_issue;
  logic          reference_weight_write;
  logic [7:0]    reference_weight_addr;
  logic [31:0]   reference_weight_data0;
  logic [31:0]   reference_weight_data1;
  logic          reference_steer_req;
  logic [8:0]    reference_steer_addr;
  logic          reference_cal_req;
  logic          reference_cal_write;
  logic [5:0]    reference_cal_addr;
  logic [63:0]   reference_cal_wdata;
  logic          reference_pass_start;
  logic          reference_pass_skip;
  logic          reference_pass_bank;
  logic [31:0]   reference_multiply_result;

  ojai_weight_former dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ctrl_enable        (ctrl_enable),
    .ctrl_cal_enable    (ctrl_cal_enable),
    .ctrl_bank_select   (ctrl_bank_select),
    .job_valid          (job_valid),
    .job_slot           (job_slot),
    .job_bin            (job_bin),
    .job_reference      (job_reference),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .result_valid       (result_valid),
    .result_discard     (result_discard),
    .steer_gnt          (steer_gnt),
    .steer_rdata        (steer_rdata),
    .cal_gnt            (cal_gnt),
    .cal_rdata          (cal_rdata),
    .pass_ready         (pass_ready),
    .pass_centre_ok     (pass_centre_ok),
    .pass_done          (pass_done),
    .pass_table_req     (pass_table_req),
    .pass_table_write   (pass_table_write),
    .pass_table_addr    (pass_table_addr),
    .pass_table_wdata   (pass_table_wdata),
    .multiply_valid     (multiply_valid),
    .multiply_conjugate (multiply_conjugate),
    .multiply_a         (multiply_a),
    .multiply_b         (multiply_b),
    .status_active_bank (status_active_bank),
    .status_cal_pending (status_cal_pending),
    .job_ready          (job_ready),
    .weight_issue       (weight_issue),
    .weight_busy        (weight_busy),
    .rewind             (rewind),
    .rewind_slots       (rewind_slots),
    .weight_write       (weight_write),
    .weight_addr        (weight_addr),
    .weight_data0       (weight_data0),
    .weight_data1       (weight_data1),
    .steer_req          (steer_req),
    .steer_addr         (steer_addr),
    .cal_req            (cal_req),
    .cal_write          (cal_write),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .pass_start         (pass_start),
    .pass_skip          (pass_skip),
    .pass_bank          (pass_bank),
    .multiply_result    (multiply_result)
  );

  ojai_weight_former_mux reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ctrl_enable        (ctrl_enable),
    .ctrl_cal_enable    (ctrl_cal_enable),
    .ctrl_bank_select   (ctrl_bank_select),
    .job_valid          (job_valid),
    .job_slot           (job_slot),
    .job_bin            (job_bin),
    .job_reference      (job_reference),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .result_valid       (result_valid),
    .result_discard     (result_discard),
    .steer_gnt          (steer_gnt),
    .steer_rdata        (steer_rdata),
    .cal_gnt            (cal_gnt),
    .cal_rdata          (cal_rdata),
    .pass_ready         (pass_ready),
    .pass_centre_ok     (pass_centre_ok),
    .pass_done          (pass_done),
    .pass_table_req     (pass_table_req),
    .pass_table_write   (pass_table_write),
    .pass_table_addr    (pass_table_addr),
    .pass_table_wdata   (pass_table_wdata),
    .multiply_valid     (multiply_valid),
    .multiply_conjugate (multiply_conjugate),
    .multiply_a         (multiply_a),
    .multiply_b         (multiply_b),
    .status_active_bank (reference_status_active_bank),
    .status_cal_pending (reference_status_cal_pending),
    .job_ready          (reference_job_ready),
    .weight_issue       (reference_weight_issue),
    .weight_write       (reference_weight_write),
    .weight_addr        (reference_weight_addr),
    .weight_data0       (reference_weight_data0),
    .weight_data1       (reference_weight_data1),
    .steer_req          (reference_steer_req),
    .steer_addr         (reference_steer_addr),
    .cal_req            (reference_cal_req),
    .cal_write          (reference_cal_write),
    .cal_addr           (reference_cal_addr),
    .cal_wdata          (reference_cal_wdata),
    .pass_start         (reference_pass_start),
    .pass_skip          (reference_pass_skip),
    .pass_bank          (reference_pass_bank),
    .multiply_result    (reference_multiply_result)
  );

  // every output, every cycle
  task automatic compare();
    check("status_active_bank", {127'd0, status_active_bank}, {127'd0, reference_status_active_bank});
    check("status_cal_pending", {127'd0, status_cal_pending}, {127'd0, reference_status_cal_pending});
    check("job_ready", {127'd0, job_ready}, {127'd0, reference_job_ready});
    check("weight_issue", {127'd0, weight_issue}, {127'd0, reference_weight_issue});
    check("weight_busy", {127'd0, weight_busy}, {127'd0, reference.engine_state == 2'd1});
    check("weight_write", {127'd0, weight_write}, {127'd0, reference_weight_write});
    check("weight_addr", {120'd0, weight_addr}, {120'd0, reference_weight_addr});
    check("weight_data0", {96'd0, weight_data0}, {96'd0, reference_weight_data0});
    check("weight_data1", {96'd0, weight_data1}, {96'd0, reference_weight_data1});
    check("steer_req", {127'd0, steer_req}, {127'd0, reference_steer_req});
    check("steer_addr", {119'd0, steer_addr}, {119'd0, reference_steer_addr});
    check("cal_req", {127'd0, cal_req}, {127'd0, reference_cal_req});
    check("cal_write", {127'd0, cal_write}, {127'd0, reference_cal_write});
    check("cal_addr", {122'd0, cal_addr}, {122'd0, reference_cal_addr});
    check("cal_wdata", {64'd0, cal_wdata}, {64'd0, reference_cal_wdata});
    check("pass_start", {127'd0, pass_start}, {127'd0, reference_pass_start});
    check("pass_skip", {127'd0, pass_skip}, {127'd0, reference_pass_skip});
    check("pass_bank", {127'd0, pass_bank}, {127'd0, reference_pass_bank});
    check("multiply_result", {96'd0, multiply_result}, {96'd0, reference_multiply_result});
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
  int jobs = 0;
  int weight_words = 0;
  int passes = 0;
  int skips = 0;
  int multiplies = 0;
  int saturated = 0;
  int resets = 0;
  int resets_in_job = 0;
  int resets_in_pass = 0;
  int vector_cycles = 0;
  int rewinds = 0;
  int jobs_again = 0;
  bit directed = 1'b0;

  task automatic finish_test();
    if (vector_cycles == 0)
      vector_cycles = cycle;
    $display("run %0d cycles, %0d weight jobs, %0d weight words, %0d passes, %0d skips",
             vector_cycles, jobs, weight_words, passes, skips);
    $display("multiplies %0d shared, %0d results saturated", multiplies, saturated);
    $display("resets %0d, %0d in a weight job, %0d in a pass", resets, resets_in_job, resets_in_pass);
    $display("rewinds %0d in %0d cycles, %0d dropped jobs formed again", rewinds, cycle - vector_cycles, jobs_again);
    if (errors == 0 && vector_cycles >= 100000 && jobs >= 300 && weight_words >= 5000 && passes >= 150 && skips >= 200
        && multiplies >= 10000 && saturated >= 1000 && resets >= 20 && resets_in_job >= 5 && resets_in_pass >= 2
        && rewinds >= 3 && jobs_again >= 5)
      $display("weight_former_sim: PASS (%0d cycles compared)", vector_cycles);
    else begin
      if (errors == 0)
        $display("ERROR: coverage short of the test's floor");
      $display("weight_former_sim: FAIL (%0d mismatches)", errors);
      $fatal(1, "weight_former_sim: FAIL");
    end
    $finish;
  endtask

  // rewinds after the vectors, on the unit alone with every read granted
  int slot_words [0:3];

  always @(negedge clk)
    if (directed && rst_n && weight_write)
      slot_words[weight_addr[5:4]]++;

  task automatic directed_inputs();
    {ctrl_cal_enable, ctrl_bank_select, job_valid, job_slot, job_bin, job_reference} = '0;
    {request_valid, request_ready, slot_release, slot_release_slot, result_valid, result_discard} = '0;
    {pass_ready, pass_centre_ok, pass_done, pass_table_req, pass_table_write, pass_table_addr} = '0;
    {multiply_valid, multiply_conjugate, multiply_a, multiply_b, rewind, rewind_slots} = '0;
    ctrl_enable = 1'b1;
    steer_gnt = 1'b1;
    cal_gnt = 1'b1;
  endtask

  // offer a job until the unit takes it, and return in the first cycle
  // after its end
  task automatic run_job(input int slot, input bit again);
    int waited = 0;
    int words;
    @(negedge clk);
    cycle++;
    words = slot_words[slot];
    job_valid = 1'b1;
    job_slot = slot[1:0];
    job_bin = 5'($urandom);
    steer_rdata = {$urandom, $urandom};
    cal_rdata = {$urandom, $urandom};
    #1;
    while (!job_ready && waited < 20) begin
      @(negedge clk);
      cycle++;
      waited++;
      #1;
    end
    if (!job_ready) begin
      fail($sformatf("rewind %0d: no job taken for slot %0d in 20 cycles", rewinds, slot));
      job_valid = 1'b0;
      return;
    end
    @(negedge clk);
    cycle++;
    job_valid = 1'b0;
    waited = 0;
    while (weight_busy && waited < 200) begin
      @(negedge clk);
      cycle++;
      waited++;
    end
    if (weight_busy)
      fail($sformatf("rewind %0d: job of slot %0d still busy after 200 cycles", rewinds, slot));
    #1;
    if (slot_words[slot] - words != 16)
      fail($sformatf("rewind %0d: job of slot %0d wrote %0d words by its end, expected 16", rewinds, slot,
                     slot_words[slot] - words));
    if (again)
      jobs_again++;
  endtask

  task automatic request_gate();
    @(negedge clk);
    cycle++;
    request_valid = 1'b1;
    request_ready = 1'b1;
    @(negedge clk);
    cycle++;
    request_valid = 1'b0;
    request_ready = 1'b0;
  endtask

  task automatic counts(input string when, input int weight, input int pass, input int request, input logic [3:0] busy);
    if (dut.weight_count !== 3'(weight) || dut.pass_count !== 3'(pass) || dut.request_count !== 3'(request)
        || dut.slot_busy !== busy)
      fail($sformatf("rewind %0d, %s: weight_count %0d, pass_count %0d, request_count %0d, slot_busy %b, expected %0d, %0d, %0d, %b",
                     rewinds, when, dut.weight_count, dut.pass_count, dut.request_count, dut.slot_busy,
                     weight, pass, request, busy));
  endtask

  // a one-cycle rewind in the current cycle, with a slot release beside it
  task automatic pulse_rewind(input logic [3:0] slots, input bit release_slot0);
    rewinds++;
    rewind = 1'b1;
    rewind_slots = slots;
    slot_release = release_slot0;
    slot_release_slot = 2'd0;
    @(negedge clk);
    cycle++;
    {rewind, rewind_slots, slot_release} = '0;
  endtask

  // Three rewinds, each followed by the dropped jobs formed again. In the
  // first, slot 0 is requested and stays busy; in the second, which comes in
  // the cycle that would resolve a pass, slot 0 is released beside it; in
  // the third, a pass was resolved ahead of the requested gates
  task automatic rewind_check();
    vector_cycles = cycle;
    directed = 1'b1;
    @(negedge clk);
    cycle++;
    directed_inputs();
    rst_n = 1'b0;
    repeat (2) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;

    run_job(0, 0);
    request_gate();
    run_job(1, 0);
    repeat (2) begin
      @(negedge clk);
      cycle++;
    end
    counts("before", 2, 1, 1, 4'b0011);
    pulse_rewind(4'b0010, 0);
    counts("after", 1, 1, 1, 4'b0001);
    run_job(1, 1);

    run_job(2, 0);
    pulse_rewind(4'b0110, 1);
    counts("after", 1, 1, 1, 4'b0000);
    repeat (2) begin
      @(negedge clk);
      cycle++;
    end
    counts("two cycles later", 1, 1, 1, 4'b0000);
    run_job(1, 1);
    run_job(2, 1);
    repeat (2) begin
      @(negedge clk);
      cycle++;
    end

    counts("before", 3, 2, 1, 4'b0110);
    pulse_rewind(4'b0110, 0);
    counts("after", 1, 1, 1, 4'b0000);
    run_job(1, 1);
    run_job(2, 1);
    request_gate();
    request_gate();
    repeat (2) begin
      @(negedge clk);
      cycle++;
    end
    counts("at the end", 3, 2, 3, 4'b0110);
    directed = 1'b0;
  endtask

  string folder = "build/weight_former/vectors";
  int fd;
  int count;
  logic reset;

  initial begin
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
        if (job_ready)
          jobs++;
        if (weight_write)
          weight_words++;
        if (pass_start)
          passes++;
        if (pass_skip)
          skips++;
        if (multiply_valid)
          multiplies++;
        if (reference.result_ready && (multiply_result[15:0] == 16'h7fff || multiply_result[15:0] == 16'h8000))
          saturated++;
      end

      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      reset, ctrl_enable, ctrl_cal_enable, ctrl_bank_select,
                      job_valid, job_slot, job_bin, job_reference,
                      request_valid, request_ready, slot_release, slot_release_slot,
                      result_valid, result_discard,
                      steer_gnt, steer_rdata, cal_gnt, cal_rdata,
                      pass_ready, pass_centre_ok, pass_done,
                      pass_table_req, pass_table_write, pass_table_addr, pass_table_wdata,
                      multiply_valid, multiply_conjugate, multiply_a, multiply_b);
      if (count != 29) begin
        if (!$feof(fd))
          fail($sformatf("vector line %0d holds %0d fields", cycle + 1, count));
        else
          rewind_check();
        finish_test();
      end

      if (reset) begin
        if (rst_n) begin
          resets++;
          if (reference.engine_state == 2'd1)
            resets_in_job++;
          if (reference.engine_state == 2'd2)
            resets_in_pass++;
        end
        rst_n = 1'b0;
      end else
        rst_n = 1'b1;
      cycle++;
    end
  end

endmodule
