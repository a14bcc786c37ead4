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
  logic         weight_busy = 1'b0;
  logic         rewind;
  logic [3:0]   rewind_slots;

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
    .weight_busy        (weight_busy),
    .rewind             (rewind),
    .rewind_slots       (rewind_slots),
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
  bit    against_model = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20 && against_model)
      $display("ERROR model cycle %0d: %s", cycle, message);
    else if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // coverage against release 1.1
  int compared_cycles = 0;
  int allocations = 0;
  int four_live = 0;
  int no_credit = 0;
  int busy_waits = 0;
  int dirty_heads = 0;
  int reference_bins = 0;
  int predicted_bins = 0;
  int resets = 0;
  int resets_in_gate = 0;
  int held_back = 0;

  // coverage against the model
  int model_cycles = 0;
  int model_allocations = 0;
  int model_requests = 0;
  int prepared_commits = 0;
  int outstanding_commits = 0;
  int request_commits = 0;
  int rewinds = 0;
  int rewinds_dropping [0:4] = '{0, 0, 0, 0, 0};
  int rewinds_with_jobs = 0;
  int rewinds_waited = 0;
  int rewinds_beside_completion = 0;
  int rewinds_beside_credit = 0;
  int rescans = 0;
  int committed_requests = 0;
  int model_dirty_heads = 0;

  task automatic finish_test();
    $display("run %0d cycles, %0d gates allocated, %0d cycles with four contexts, %0d with no credit",
             compared_cycles, allocations, four_live, no_credit);
    $display("waits on a busy track %0d, dirty heads %0d, bins formed %0d reference and %0d predicted",
             busy_waits, dirty_heads, reference_bins, predicted_bins);
    $display("resets %0d, %0d between allocation and form", resets, resets_in_gate);
    $display("commits held back %0d, each meeting a prepared gate", held_back);
    $display("model run %0d cycles, %0d gates allocated, %0d requested, %0d commits met a prepared gate (%0d beside its request), %0d an outstanding one",
             model_cycles, model_allocations, model_requests, prepared_commits, request_commits, outstanding_commits);
    $display("rewinds %0d, dropping 0 to 4 gates %0d %0d %0d %0d %0d, %0d with jobs, %0d after a weight job",
             rewinds, rewinds_dropping[0], rewinds_dropping[1], rewinds_dropping[2], rewinds_dropping[3], rewinds_dropping[4],
             rewinds_with_jobs, rewinds_waited);
    $display("rewinds beside a completion %0d, beside a credit %0d", rewinds_beside_completion, rewinds_beside_credit);
    $display("rescans %0d, requests with a commit made while prepared %0d, dirty heads %0d",
             rescans, committed_requests, model_dirty_heads);
    if (errors == 0 && allocations >= 5000 && four_live >= 1000 && no_credit >= 1000 && busy_waits >= 100
        && dirty_heads >= 100 && reference_bins >= 500 && predicted_bins >= 500 && resets_in_gate >= 3
        && model_requests >= 4000 && rewinds_dropping[1] >= 50 && rewinds_dropping[2] >= 50
        && rewinds_dropping[3] >= 50 && rewinds_dropping[4] >= 20 && rewinds_with_jobs >= 200 && rewinds_waited >= 100
        && rewinds_beside_completion >= 20 && rewinds_beside_credit >= 10 && rescans >= 200
        && committed_requests >= 200 && model_dirty_heads >= 50)
      $display("sequencer_sim: PASS (%0d cycles compared, %0d against the model)", compared_cycles, model_cycles);
    else begin
      if (errors == 0)
        $display("ERROR: coverage short of the test's floor");
      $display("sequencer_sim: FAIL (%0d errors)", errors);
      $fatal(1, "sequencer_sim: FAIL");
    end
    $finish;
  endtask

  task automatic load_vectors(string name);
    int fd;
    foreach (cycle_list[i])
      cycle_list[i] = '0;
    cycles = 0;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/", name});
      finish_test();
    end
    $fclose(fd);
    $readmemh({folder, "/", name}, cycle_list);
    while (cycles < MAX_CYCLES && cycle_list[cycles][167] === 1'b1)
      cycles++;
    if (cycles < 1000) begin
      fail($sformatf("%s holds %0d cycles", name, cycles));
      finish_test();
    end
  endtask

  task automatic compare();
    if (rewind !== 1'b0 || rewind_slots !== 4'd0)
      fail($sformatf("rewind %b, slots %b, with no commit on a prepared gate", rewind, rewind_slots));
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

  // slots from one count up to another, in ring order
  function automatic logic [3:0] window(logic [2:0] from, logic [2:0] to);
    logic [3:0] slots = 4'd0;
    for (int k = 0; k < 4; k++)
      if (3'(k) < 3'(to - from))
        slots[2'(from[1:0] + 2'(k))] = 1'b1;
    return slots;
  endfunction

  // a commit to a track whose gate release 1.1 has allocated and not yet requested
  function automatic bit meets_prepared(logic [7:0] track);
    logic [3:0] prepared = window(reference.request_count, reference.allocate_count);
    for (int k = 0; k < 4; k++)
      if (prepared[k] && reference.context_valid[k] && reference.context_track[k] == track)
        return 1'b1;
    return 1'b0;
  endfunction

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

  task automatic compare_release();
    load_vectors("cycles.hex");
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
      // release 3.2 drops the prepared gates on such a commit, on purpose
      if (rst_n && commit_valid && meets_prepared(commit_track)) begin
        commit_valid = 1'b0;
        held_back++;
      end
      track_seq_gnt = flags[12];
      track_rdata = line[127:0];
      if (reference.scan_state == 3'd3)
        model_bin[reference.allocate_count[1:0] - 2'd1] = line[132:128];

      job_ready = flags[19] ? flags[13] : (flags[13] && release_out.job_valid);
      weight_issue = flags[19] ? flags[14] : (flags[14] && jobs_waiting > 0);
      weight_busy = jobs_waiting > 0;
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
    compared_cycles = cycle;
  endtask

  // The unit alone against the model below, on commits that meet prepared
  // gates. The bench plays the track table, with each commit's word landing
  // at its edge, and the weight former, busy from the cycle after job_ready
  // for the line's job length with weight_issue in the middle
  logic [127:0] table_word [0:255];
  logic [4:0]   table_bin [0:255];
  bit           track_on [0:255];
  bit           recommitted [0:255];

  logic [2:0]   model_allocate;
  logic [2:0]   model_job;
  logic [2:0]   model_weight;
  logic [2:0]   model_request;
  logic [2:0]   model_head;
  logic [7:0]   model_track [0:3];
  logic [127:0] model_word [0:3];
  logic [4:0]   model_word_bin [0:3];
  logic [3:0]   model_valid;
  logic [3:0]   model_dirty;
  int           model_credits;
  int           model_reports;
  bit           model_pending;
  logic [7:0]   model_last;
  bit           model_rewind;
  bit           rescan_due;
  bit           reading;
  int           forming_left;
  int           busy_left;
  int           issue_at;
  int           pending_busy;

  task automatic model_reset();
    foreach (track_on[i])
      track_on[i] = 1'b0;
    {model_allocate, model_job, model_weight, model_request, model_head} = '0;
    model_valid = 4'd0;
    model_dirty = 4'd0;
    model_credits = 4;
    model_reports = 0;
    model_pending = 1'b0;
    model_last = 8'hff;
    rescan_due = 1'b0;
    reading = 1'b0;
    forming_left = 0;
    busy_left = 0;
    issue_at = 0;
    pending_busy = 0;
  endtask

  // the scan takes the first active track after the last one read
  function automatic logic [7:0] next_active(logic [7:0] after);
    for (int k = 1; k <= 256; k++)
      if (track_on[8'(after + 8'(k))])
        return 8'(after + 8'(k));
    return after;
  endfunction

  task automatic model_check();
    bit forming = (forming_left != 0);
    bit scanning = !unit_out.track_seq_req && !forming;
    logic [2:0] formed = model_allocate - 3'(forming);
    logic [3:0] jobs = window(model_request, model_job);
    logic [1:0] slot;
    logic [127:0] word;

    model_rewind = model_pending && !weight_busy && scanning;
    if ({dut.allocate_count, dut.job_count, dut.weight_count, dut.request_count, dut.head_count}
        !== {model_allocate, model_job, model_weight, model_request, model_head})
      fail($sformatf("counts %0d %0d %0d %0d %0d, model %0d %0d %0d %0d %0d", dut.allocate_count, dut.job_count,
                     dut.weight_count, dut.request_count, dut.head_count, model_allocate, model_job, model_weight,
                     model_request, model_head));
    if (dut.credits !== 3'(model_credits) || model_credits < 0 || model_credits > 4)
      fail($sformatf("credits %0d, model %0d", dut.credits, model_credits));
    if (dut.context_valid !== model_valid)
      fail($sformatf("live contexts %b, model %b", dut.context_valid, model_valid));
    if (rewind !== model_rewind || rewind_slots !== (model_rewind ? jobs : 4'd0))
      fail($sformatf("rewind %b, slots %b, model %b, %b", rewind, rewind_slots, model_rewind, model_rewind ? jobs : 4'd0));
    if (unit_out.job_valid !== ((formed != model_job) && !model_pending))
      fail($sformatf("job_valid %b, model %b", unit_out.job_valid, (formed != model_job) && !model_pending));
    if (unit_out.request_valid !== ((model_weight != model_request) && ctrl_enable && !model_pending))
      fail($sformatf("request_valid %b, model %b", unit_out.request_valid,
                     (model_weight != model_request) && ctrl_enable && !model_pending));
    if (unit_out.status_outstanding !== (model_request != model_head))
      fail($sformatf("status_outstanding %b, model %b", unit_out.status_outstanding, model_request != model_head));

    // a gate not yet requested carries its track's latest word
    if (unit_out.job_valid) begin
      slot = model_job[1:0];
      word = table_word[model_track[slot]];
      if (unit_out.job_slot !== slot || unit_out.job_bin !== table_bin[model_track[slot]] || unit_out.job_reference !== word[113])
        fail($sformatf("job of slot %0d bin %0d, model slot %0d track %h bin %0d", unit_out.job_slot, unit_out.job_bin,
                       slot, model_track[slot], table_bin[model_track[slot]]));
    end
    if (unit_out.request_valid) begin
      slot = model_request[1:0];
      word = table_word[model_track[slot]];
      if (unit_out.request_slot !== slot || unit_out.request_reference !== word[113]
          || unit_out.request_data !== {model_track[slot], word[79:68], word[15:4]})
        fail($sformatf("request of slot %0d data %h, model slot %0d data %h", unit_out.request_slot,
                       unit_out.request_data, slot, {model_track[slot], word[79:68], word[15:4]}));
    end

    // an outstanding gate keeps the word of its request
    if (model_request != model_head) begin
      slot = model_head[1:0];
      word = model_word[slot];
      if ({unit_out.head_range_bin, unit_out.head_doppler_bin, unit_out.head_bin, unit_out.head_reference, unit_out.head_dirty}
          !== {word[15:4], word[79:68], model_word_bin[slot], word[113], model_dirty[slot]})
        fail($sformatf("head of slot %0d range %h doppler %h bin %0d dirty %b, model range %h doppler %h bin %0d dirty %b",
                       slot, unit_out.head_range_bin, unit_out.head_doppler_bin, unit_out.head_bin, unit_out.head_dirty,
                       word[15:4], word[79:68], model_word_bin[slot], model_dirty[slot]));
    end

    // a new state read: none while a drop is pending
    if (unit_out.track_seq_req && !reading) begin
      if (model_pending)
        fail($sformatf("state read of track %h while a drop is pending", unit_out.track_seq_addr));
      else if (unit_out.track_seq_addr !== next_active(model_last))
        fail($sformatf("state read of track %h, model %h", unit_out.track_seq_addr, next_active(model_last)));
      else if (rescan_due)
        rescans++;
      rescan_due = 1'b0;
    end
  endtask

  task automatic model_update();
    logic [3:0] prepared = window(model_request, model_allocate);
    logic [2:0] depth = model_allocate - model_request;
    logic [3:0] match = 4'd0;
    logic [1:0] slot;

    model_cycles++;
    for (int k = 0; k < 4; k++)
      if (commit_valid && model_valid[k] && model_track[k] == commit_track)
        match[k] = 1'b1;
    model_dirty = model_dirty | match;
    if ((match & prepared) != 4'd0) begin
      prepared_commits++;
      recommitted[commit_track] = 1'b1;
      if (unit_out.request_valid && request_ready && match[model_request[1:0]])
        request_commits++;
    end
    if ((match & ~prepared) != 4'd0)
      outstanding_commits++;
    if (model_pending && weight_busy)
      pending_busy++;

    if (completion_valid) begin
      if (unit_out.head_dirty)
        model_dirty_heads++;
      model_valid[model_head[1:0]] = 1'b0;
      model_head++;
      if (completion_discard)
        model_credits++;
      else
        model_reports++;
    end
    if (credit_return) begin
      model_credits++;
      model_reports--;
    end

    // the drop: every prepared gate, and the scan from the first one's track
    if (model_rewind) begin
      rewinds++;
      rewinds_dropping[depth]++;
      if (window(model_request, model_job) != 4'd0)
        rewinds_with_jobs++;
      if (pending_busy != 0)
        rewinds_waited++;
      if (completion_valid)
        rewinds_beside_completion++;
      if (credit_return)
        rewinds_beside_credit++;
      model_valid = model_valid & ~prepared;
      model_credits += int'(depth);
      if (depth != 3'd0) begin
        model_last = model_track[model_request[1:0]] - 8'd1;
        rescan_due = 1'b1;
      end
      model_allocate = model_request;
      model_job = model_request;
      model_weight = model_request;
      model_pending = 1'b0;
      pending_busy = 0;
    end else begin
      if ((match & prepared) != 4'd0)
        model_pending = 1'b1;
      if (unit_out.track_seq_req && track_seq_gnt) begin
        slot = model_allocate[1:0];
        model_valid[slot] = 1'b1;
        model_dirty[slot] = 1'b0;
        model_track[slot] = unit_out.track_seq_addr;
        model_last = unit_out.track_seq_addr;
        model_allocate++;
        model_credits--;
        model_allocations++;
        forming_left = 3;
      end
      if (job_ready)
        model_job++;
      if (weight_issue)
        model_weight++;
    end
    if (unit_out.request_valid && request_ready) begin
      slot = model_request[1:0];
      model_request++;
      model_requests++;
      if (recommitted[model_track[slot]])
        committed_requests++;
      recommitted[model_track[slot]] = 1'b0;
    end

    // the state word of the gate allocated in the last cycle
    if (forming_left == 2) begin
      slot = model_allocate[1:0] - 2'd1;
      model_word[slot] = table_word[model_track[slot]];
      model_word_bin[slot] = table_bin[model_track[slot]];
    end
    if (forming_left > 0)
      forming_left--;
    reading = unit_out.track_seq_req && !track_seq_gnt;

    if (busy_left > 0)
      busy_left--;
    if (job_ready) begin
      busy_left = int'(flags[19:14]);
      issue_at = (busy_left + 1) / 2;
    end

    if (commit_valid) begin
      table_word[commit_track] = line[127:0];
      table_bin[commit_track] = line[132:128];
      track_on[commit_track] = commit_active;
    end
  endtask

  task automatic check_model();
    bit due;
    against_model = 1'b1;
    load_vectors("rewind.hex");
    foreach (table_word[i]) begin
      table_word[i] = '0;
      table_bin[i] = '0;
      recommitted[i] = 1'b0;
    end
    model_reset();
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      line = cycle_list[cycle];
      flags = line[167:136];

      rst_n = !flags[0];
      ctrl_enable = flags[1];
      commit_valid = flags[2] && rst_n;
      commit_track = flags[10:3];
      commit_active = flags[11];
      track_seq_gnt = flags[12];
      track_rdata = (forming_left == 2) ? table_word[model_track[model_allocate[1:0] - 2'd1]] : ~line[127:0];

      weight_busy = busy_left > 0;
      weight_issue = weight_busy && (busy_left == issue_at);
      #1;
      // half the drops also meet a completion or a report's credit
      due = model_pending && !weight_busy && !unit_out.track_seq_req && forming_left == 0;
      job_ready = flags[13] && unit_out.job_valid && !weight_busy;
      request_ready = flags[20];
      completion_valid = (flags[21] || (flags[24] && due)) && (model_request != model_head);
      completion_discard = completion_valid && flags[22];
      credit_return = (flags[23] || (flags[25] && due)) && (model_reports > 0);
      #1;

      if (rst_n) begin
        model_check();
        model_update();
      end else
        model_reset();
    end
  endtask

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    compare_release();
    check_model();
    finish_test();
  end

endmodule
