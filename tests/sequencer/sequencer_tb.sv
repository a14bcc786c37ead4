`timescale 1ns/1ps

module sequencer_tb;

  localparam int MAX_CYCLES = 262144;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         ctrl_enable = 1'b0;
  logic         commit_valid = 1'b0;
  logic [7:0]   commit_track = '0;
  logic         commit_active = 1'b0;
  logic         track_seq_gnt = 1'b0;
  logic [127:0] track_rdata = '0;
  logic         job_ready = 1'b0;
  logic         weight_issue = 1'b0;
  logic         request_ready = 1'b0;
  logic         completion_valid = 1'b0;
  logic         completion_discard = 1'b0;
  logic         credit_return = 1'b0;

  // outputs of the unit and of its release 1.1 copy, in the same order
  typedef struct packed {
    logic        status_outstanding;
    logic        track_seq_req;
    logic [7:0]  track_seq_addr;
    logic        job_valid;
    logic [1:0]  job_slot;
    logic [4:0]  job_bin;
    logic        job_reference;
    logic        request_valid;
    logic [31:0] request_data;
    logic [1:0]  request_slot;
    logic        request_reference;
    logic [11:0] head_range_bin;
    logic [11:0] head_doppler_bin;
    logic [4:0]  head_bin;
    logic        head_reference;
    logic        head_dirty;
  } outputs_t;

  outputs_t unit_out;
  outputs_t release_out;

  ojai_sequencer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ctrl_enable        (ctrl_enable),
    .status_outstanding (unit_out.status_outstanding),
    .commit_valid       (commit_valid),
    .commit_track       (commit_track),
    .commit_active      (commit_active),
    .track_seq_req      (unit_out.track_seq_req),
    .track_seq_addr     (unit_out.track_seq_addr),
    .track_seq_gnt      (track_seq_gnt),
    .track_rdata        (track_rdata),
    .job_valid          (unit_out.job_valid),
    .job_ready          (job_ready),
    .job_slot           (unit_out.job_slot),
    .job_bin            (unit_out.job_bin),
    .job_reference      (unit_out.job_reference),
    .weight_issue       (weight_issue),
    .request_valid      (unit_out.request_valid),
    .request_ready      (request_ready),
    .request_data       (unit_out.request_data),
    .request_slot       (unit_out.request_slot),
    .request_reference  (unit_out.request_reference),
    .completion_valid   (completion_valid),
    .completion_discard (completion_discard),
    .credit_return      (credit_return),
    .head_range_bin     (unit_out.head_range_bin),
    .head_doppler_bin   (unit_out.head_doppler_bin),
    .head_bin           (unit_out.head_bin),
    .head_reference     (unit_out.head_reference),
    .head_dirty         (unit_out.head_dirty)
  );

  ojai_sequencer_r11 reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctrl_enable        (ctrl_enable),
    .status_outstanding (release_out.status_outstanding),
    .commit_valid       (commit_valid),
    .commit_track       (commit_track),
    .commit_active      (commit_active),
    .track_seq_req      (release_out.track_seq_req),
    .track_seq_addr     (release_out.track_seq_addr),
    .track_seq_gnt      (track_seq_gnt),
    .track_rdata        (track_rdata),
    .job_valid          (release_out.job_valid),
    .job_ready          (job_ready),
    .job_slot           (release_out.job_slot),
    .job_bin            (release_out.job_bin),
    .job_reference      (release_out.job_reference),
    .weight_issue       (weight_issue),
    .request_valid      (release_out.request_valid),
    .request_ready      (request_ready),
    .request_data       (release_out.request_data),
    .request_slot       (release_out.request_slot),
    .request_reference  (release_out.request_reference),
    .completion_valid   (completion_valid),
    .completion_discard (completion_discard),
    .credit_return      (credit_return),
    .head_range_bin     (release_out.head_range_bin),
    .head_doppler_bin   (release_out.head_doppler_bin),
    .head_bin           (release_out.head_bin),
    .head_reference     (release_out.head_reference),
    .head_dirty         (release_out.head_dirty)
  );

  always #4.255 clk = ~clk;

  // vectors: flags, the model's steering bin and the track word of each cycle
  logic [167:0] cycle_list [0:MAX_CYCLES-1];
  string folder = "build/sequencer/vectors";
  int    cycles = 0;

  int    errors = 0;
  int    cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // coverage
  int allocations = 0;
  int four_live = 0;
  int no_credit = 0;
  int busy_waits = 0;
  int dirty_heads = 0;
  int reference_bins = 0;
  int predicted_bins = 0;
  int resets = 0;
  int resets_in_gate = 0;

  task automatic finish_test();
    $display("run %0d cycles, %0d gates allocated, %0d cycles with four contexts, %0d with no credit",
             cycle, allocations, four_live, no_credit);
    $display("waits on a busy track %0d, dirty heads %0d, bins formed %0d reference and %0d predicted",
             busy_waits, dirty_heads, reference_bins, predicted_bins);
    $display("resets %0d, %0d between allocation and form", resets, resets_in_gate);
    if (errors == 0 && allocations >= 5000 && four_live >= 1000 && no_credit >= 1000 && busy_waits >= 100
        && dirty_heads >= 100 && reference_bins >= 500 && predicted_bins >= 500 && resets_in_gate >= 3)
      $display("sequencer_sim: PASS (%0d cycles compared)", cycle);
    else begin
      if (errors == 0)
        $display("ERROR: coverage short of the test's floor");
      $display("sequencer_sim: FAIL (%0d errors)", errors);
      $fatal(1, "sequencer_sim: FAIL");
    end
    $finish;
  endtask

  task automatic load_vectors();
    int fd;
    void'($value$plusargs("vectors=%s", folder));
    foreach (cycle_list[i])
      cycle_list[i] = '0;
    fd = $fopen({folder, "/cycles.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/cycles.hex"});
      finish_test();
    end
    $fclose(fd);
    $readmemh({folder, "/cycles.hex"}, cycle_list);
    while (cycles < MAX_CYCLES && cycle_list[cycles][167] === 1'b1)
      cycles++;
    if (cycles < 1000) begin
      fail($sformatf("vectors hold %0d cycles", cycles));
      finish_test();
    end
  endtask

  task automatic compare();
    if (unit_out.status_outstanding !== release_out.status_outstanding)
      fail($sformatf("status_outstanding %b, release 1.1 %b", unit_out.status_outstanding, release_out.status_outstanding));
    if (unit_out.track_seq_req !== release_out.track_seq_req)
      fail($sformatf("track_seq_req %b, release 1.1 %b", unit_out.track_seq_req, release_out.track_seq_req));
    if (unit_out.track_seq_addr !== release_out.track_seq_addr)
      fail($sformatf("track_seq_addr %h, release 1.1 %h", unit_out.track_seq_addr, release_out.track_seq_addr));
    if (unit_out.job_valid !== release_out.job_valid)
      fail($sformatf("job_valid %b, release 1.1 %b", unit_out.job_valid, release_out.job_valid));
    if (unit_out.job_slot !== release_out.job_slot)
      fail($sformatf("job_slot %h, release 1.1 %h", unit_out.job_slot, release_out.job_slot));
    if (unit_out.job_bin !== release_out.job_bin)
      fail($sformatf("job_bin %h, release 1.1 %h", unit_out.job_bin, release_out.job_bin));
    if (unit_out.job_reference !== release_out.job_reference)
      fail($sformatf("job_reference %b, release 1.1 %b", unit_out.job_reference, release_out.job_reference));
    if (unit_out.request_valid !== release_out.request_valid)
      fail($sformatf("request_valid %b, release 1.1 %b", unit_out.request_valid, release_out.request_valid));
    if (unit_out.request_data !== release_out.request_data)
      fail($sformatf("request_data %h, release 1.1 %h", unit_out.request_data, release_out.request_data));
    if (unit_out.request_slot !== release_out.request_slot)
      fail($sformatf("request_slot %h, release 1.1 %h", unit_out.request_slot, release_out.request_slot));
    if (unit_out.request_reference !== release_out.request_reference)
      fail($sformatf("request_reference %b, release 1.1 %b", unit_out.request_reference, release_out.request_reference));
    if (unit_out.head_range_bin !== release_out.head_range_bin)
      fail($sformatf("head_range_bin %h, release 1.1 %h", unit_out.head_range_bin, release_out.head_range_bin));
    if (unit_out.head_doppler_bin !== release_out.head_doppler_bin)
      fail($sformatf("head_doppler_bin %h, release 1.1 %h", unit_out.head_doppler_bin, release_out.head_doppler_bin));
    if (unit_out.head_bin !== release_out.head_bin)
      fail($sformatf("head_bin %h, release 1.1 %h", unit_out.head_bin, release_out.head_bin));
    if (unit_out.head_reference !== release_out.head_reference)
      fail($sformatf("head_reference %b, release 1.1 %b", unit_out.head_reference, release_out.head_reference));
    if (unit_out.head_dirty !== release_out.head_dirty)
      fail($sformatf("head_dirty %b, release 1.1 %b", unit_out.head_dirty, release_out.head_dirty));
  endtask

  // the neighbours: jobs take their weights, requests end in completions,
  // and reports give their credit back; a stray cycle pulses regardless
  int jobs_waiting = 0;
  int gates_out = 0;
  int reports_out = 0;
  logic [167:0] line;
  logic [31:0]  flags;
  logic [4:0]   model_bin [0:3];
  logic [1:0]   form_slot;
  logic         check_form = 1'b0;

  initial begin
    load_vectors();
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      line = cycle_list[cycle];
      flags = line[167:136];

      // the bin formed in the last cycle against the model's
      if (check_form && rst_n) begin
        if (dut.context_bin[form_slot] !== model_bin[form_slot])
          fail($sformatf("slot %0d formed bin %0d, model %0d", form_slot, dut.context_bin[form_slot], model_bin[form_slot]));
        if (dut.context_reference[form_slot])
          reference_bins++;
        else
          predicted_bins++;
      end
      check_form = 1'b0;

      if (flags[0]) begin
        if (rst_n) begin
          resets++;
          if (reference.scan_state == 3'd3 || reference.scan_state == 3'd4)
            resets_in_gate++;
        end
        rst_n = 1'b0;
        jobs_waiting = 0;
        gates_out = 0;
        reports_out = 0;
      end else
        rst_n = 1'b1;

      ctrl_enable = flags[1];
      commit_valid = flags[2];
      commit_track = flags[10:3];
      commit_active = flags[11];
      track_seq_gnt = flags[12];
      track_rdata = line[127:0];
      if (reference.scan_state == 3'd3)
        model_bin[reference.allocate_count[1:0] - 2'd1] = line[132:128];

      job_ready = flags[19] ? flags[13] : (flags[13] && release_out.job_valid);
      weight_issue = flags[19] ? flags[14] : (flags[14] && jobs_waiting > 0);
      request_ready = flags[15];
      completion_valid = flags[19] ? flags[16] : (flags[16] && gates_out > 0);
      completion_discard = completion_valid && flags[17];
      credit_return = flags[19] ? flags[18] : (flags[18] && reports_out > 0);

      #2;
      compare();

      if (rst_n) begin
        if (reference.scan_state == 3'd4) begin
          check_form = 1'b1;
          form_slot = reference.form_count[1:0];
        end
        if (reference.scan_state == 3'd2 && track_seq_gnt)
          allocations++;
        if (reference.context_valid == 4'hf)
          four_live++;
        if (reference.credits == 3'd0)
          no_credit++;
        if (reference.scan_state == 3'd1 && reference.candidate_busy)
          busy_waits++;
        if (completion_valid && release_out.head_dirty)
          dirty_heads++;
        jobs_waiting += int'(job_ready) - int'(weight_issue);
        gates_out += int'(release_out.request_valid && request_ready) - int'(completion_valid);
        reports_out += int'(completion_valid && !completion_discard) - int'(credit_return);
        if (jobs_waiting < 0)
          jobs_waiting = 0;
        if (gates_out < 0)
          gates_out = 0;
        if (reports_out < 0)
          reports_out = 0;
      end
    end
    @(negedge clk);
    #2;
    compare();
    finish_test();
  end

endmodule
