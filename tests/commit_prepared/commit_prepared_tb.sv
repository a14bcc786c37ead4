`timescale 1ns/1ps

module commit_prepared_tb;

  localparam int MAX_SETUP = 512;
  localparam int GATE_BEATS = 144;
  localparam int MAX_GATES = 8;
  localparam int CASE_WORDS = 2 * (1 + 3 * MAX_GATES) + 1;
  localparam real HCLK_PERIOD = 20.0;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4F4A_0102;

  localparam logic [7:0] FIRST_TRACK = 8'd20;
  localparam logic [7:0] SECOND_TRACK = 8'd21;
  localparam int GATES_BEFORE = 2;
  localparam int REPORTS_AFTER = 2;
  localparam int QUIET_CYCLES = 3000;

  // ports
  logic        clk_dsp;
  logic        rst_dsp_n = 1'b0;
  logic        hclk;
  logic        ahb_hresetn = 1'b0;
  logic        snap_req_valid;
  logic        snap_req_ready = 1'b1;
  logic [31:0] snap_req_data;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic [63:0] snap_data = '0;
  logic        snap_last = 1'b0;
  logic [7:0]  snap_tag = '0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  ojai_mpt dut (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .snap_req_valid (snap_req_valid),
    .snap_req_ready (snap_req_ready),
    .snap_req_data  (snap_req_data),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_data      (snap_data),
    .snap_last      (snap_last),
    .snap_tag       (snap_tag),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // results
  int    errors = 0;
  int    requests_checked = 0;
  int    reports_checked = 0;
  string case_name = "setup";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("commit_prepared_sim: PASS (%0d requests and %0d reports checked)", requests_checked,
               reports_checked);
    end else begin
      $display("commit_prepared_sim: FAIL (%0d errors, %0d requests and %0d reports checked)", errors,
               requests_checked, reports_checked);
      $fatal(1, "commit_prepared_sim: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic string verdict(int errors_before);
    return (errors == errors_before) ? "PASS" : $sformatf("FAIL (%0d errors)", errors - errors_before);
  endfunction

  // clocks, as in the top-level testbench
  real dsp_period = 8.51;

  initial begin
    clk_dsp = 1'b0;
    void'($value$plusargs("period_ns=%f", dsp_period));
    #1.9;
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    hclk = 1'b0;
    #7.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;

  always @(posedge clk_dsp)
    cycle <= cycle + 1;

  // vectors
  string       folder = "build/commit_prepared/vectors";
  logic [47:0] setup_list [0:MAX_SETUP-1];
  logic [64:0] beat_list [0:GATE_BEATS-1];
  logic [31:0] start_list [0:7];
  int          setup_count = 0;

  string       case_names [0:2] = '{"case 1a", "case 1b", "case 2"};
  string       case_files [0:2] = '{"case1a", "case1b", "case2"};
  bit          case_hold [0:2] = '{1'b1, 1'b1, 1'b0};
  logic [31:0] commit_list [0:2][0:10];
  logic [63:0] gate_list [0:2][0:CASE_WORDS-1];

  task automatic load_case(int index);
    int          fd;
    string       file;
    logic [31:0] commit_file [0:10];
    logic [63:0] gate_file [0:CASE_WORDS-1];
    file = {folder, "/", case_files[index]};
    fd = $fopen({file, ".hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", file, ".hex"});
      finish_test();
    end
    $fclose(fd);
    commit_file[10] = 'x;
    gate_file[CASE_WORDS - 1] = 'x;
    $readmemh({file, "_commits.hex"}, commit_file);
    $readmemh({file, ".hex"}, gate_file);
    if ($isunknown(commit_file[10]) || $isunknown(gate_file[CASE_WORDS - 1])) begin
      fail({"vector files of ", case_names[index], " in ", folder, " are short or unreadable"});
      finish_test();
    end
    foreach (commit_file[i])
      commit_list[index][i] = commit_file[i];
    foreach (gate_file[i])
      gate_list[index][i] = gate_file[i];
  endtask

  task automatic load_vectors();
    int fd;
    string names [3];
    names = '{"setup.hex", "beats.hex", "tracks.hex"};
    foreach (names[i]) begin
      fd = $fopen({folder, "/", names[i]}, "r");
      if (fd == 0) begin
        fail({"vector file missing: ", folder, "/", names[i]});
        finish_test();
      end
      $fclose(fd);
    end
    for (int i = 0; i < MAX_SETUP; i++)
      setup_list[i] = '1;
    start_list[7] = 'x;
    $readmemh({folder, "/setup.hex"}, setup_list);
    $readmemh({folder, "/beats.hex"}, beat_list);
    $readmemh({folder, "/tracks.hex"}, start_list);
    while (setup_count < MAX_SETUP && setup_list[setup_count] !== '1)
      setup_count++;
    if (setup_count == 0 || $isunknown(beat_list[GATE_BEATS - 1]) || !beat_list[GATE_BEATS - 1][64]
        || $isunknown(start_list[7])) begin
      fail({"vector files in ", folder, " are short or unreadable"});
      finish_test();
    end
    for (int index = 0; index < 3; index++)
      load_case(index);
  endtask

  // expected gates of the running case: per track a count, then request
  // word, beat 0 and beat 1 of each gate
  int current = 0;

  function automatic int track_slot(logic [7:0] track);
    if (track == FIRST_TRACK)
      return 0;
    if (track == SECOND_TRACK)
      return 1;
    return -1;
  endfunction

  function automatic int expected_count(int slot);
    return int'(gate_list[current][slot * (1 + 3 * MAX_GATES)]);
  endfunction

  function automatic logic [63:0] expected_word(int slot, int gate, int part);
    return gate_list[current][slot * (1 + 3 * MAX_GATES) + 1 + 3 * gate + part];
  endfunction

  // the request word of track 20's prepared gate, from the state before the commit
  function automatic string stale_note(logic [31:0] data);
    return (data === gate_list[current][CASE_WORDS - 1][31:0]) ? " (the state before the commit)" : "";
  endfunction

  // range-Doppler map: takes every request and answers it at once with the
  // same 144 beats, tagged with the requested track
  int          requests = 0;
  int          send_gate = 0;
  int          send_beat = 0;
  logic [7:0]  request_track [0:255];
  int          track_requests [0:1];
  int          track_reports [0:1];
  longint      last_request_cycle = -1;

  always @(posedge clk_dsp) begin : map_model
    int slot;
    logic [63:0] expected;
    if (!rst_dsp_n) begin
      requests = 0;
      send_gate = 0;
      send_beat = 0;
      track_requests = '{0, 0};
      snap_valid <= 1'b0;
      snap_last <= 1'b0;
    end else begin
      if (snap_req_valid && snap_req_ready) begin
        slot = track_slot(snap_req_data[31:24]);
        request_track[requests % 256] = snap_req_data[31:24];
        requests++;
        last_request_cycle = cycle;
        requests_checked++;
        if (slot < 0)
          fail($sformatf("%s: request of track %0d: snap_req_data %08h", case_name, snap_req_data[31:24],
                         snap_req_data));
        else begin
          if (track_requests[slot] >= expected_count(slot))
            fail($sformatf("%s: request %0d of track %0d beyond the expected gates: snap_req_data %08h%s",
                           case_name, track_requests[slot], snap_req_data[31:24], snap_req_data,
                           stale_note(snap_req_data)));
          else begin
            expected = expected_word(slot, track_requests[slot], 0);
            if (snap_req_data !== expected[31:0])
              fail($sformatf("%s: request %0d of track %0d: snap_req_data %08h, expected %08h%s", case_name,
                             track_requests[slot], snap_req_data[31:24], snap_req_data, expected[31:0],
                             stale_note(snap_req_data)));
          end
          track_requests[slot]++;
        end
      end
      if (snap_valid && snap_ready) begin
        send_beat++;
        if (send_beat == GATE_BEATS) begin
          send_gate++;
          send_beat = 0;
        end
      end
      if (!snap_valid || snap_ready) begin
        if (send_gate < requests) begin
          snap_valid <= 1'b1;
          snap_data <= beat_list[send_beat][63:0];
          snap_last <= beat_list[send_beat][64];
          snap_tag <= request_track[send_gate % 256];
        end else begin
          snap_valid <= 1'b0;
          snap_last <= 1'b0;
        end
      end
    end
  end

  // reports, each compared with the next expected gate of its track
  int          report_beat = 0;
  int          report_slot = -1;
  logic [63:0] report_first;

  function automatic string dropped_note(logic [63:0] beat0);
    return beat0[14] ? " (write-back dropped)" : "";
  endfunction

  always @(posedge clk_dsp) begin : report_consumer
    int          gate;
    logic [63:0] expected;
    if (!rst_dsp_n) begin
      report_beat = 0;
      track_reports = '{0, 0};
    end else if (rpt_valid && rpt_ready) begin
      if (rpt_last !== 1'(report_beat))
        fail($sformatf("%s: report beat %0d with rpt_last %b", case_name, report_beat, rpt_last));
      if (report_beat == 0) begin
        report_first = rpt_data;
        report_slot = track_slot(rpt_data[7:0]);
        if (report_slot < 0)
          fail($sformatf("%s: report of track %0d: beat 0 %016h", case_name, rpt_data[7:0], rpt_data));
      end
      if (report_slot >= 0) begin
        gate = track_reports[report_slot];
        if (gate >= expected_count(report_slot)) begin
          if (report_beat == 0)
            fail($sformatf("%s: report %0d of track %0d beyond the expected gates: beat 0 %016h%s", case_name,
                           gate, report_first[7:0], rpt_data, dropped_note(rpt_data)));
        end else begin
          expected = expected_word(report_slot, gate, 1 + report_beat);
          if (rpt_data !== expected)
            fail($sformatf("%s: report %0d of track %0d beat %0d: %016h, expected %016h%s", case_name, gate,
                           report_first[7:0], report_beat, rpt_data, expected,
                           (report_beat == 0) ? dropped_note(rpt_data) : ""));
        end
        if (report_beat == 1)
          track_reports[report_slot]++;
      end
      if (report_beat == 1)
        reports_checked++;
      report_beat = 1 - report_beat;
    end
  end

  // where track 20's gates stand, from the nets between the sequencer, the
  // track table, the weight former and the snapshot port. They confirm that
  // the host write met a prepared gate, and the verdict is taken at the ports
  longint state_read_cycle = -1;
  longint taken_cycle = -1;
  longint job_cycle = -1;
  longint issue_cycle = -1;
  longint fall_cycle = -1;
  longint fall_read_cycle = -1;
  longint fall_taken_cycle = -1;
  longint fall_job_cycle = -1;
  longint commit_cycle = -1;
  longint commit_read_cycle = -1;
  longint commit_taken_cycle = -1;
  logic   enable_before = 1'b0;

  always @(posedge clk_dsp) begin : gate_probe
    if (!rst_dsp_n) begin
      state_read_cycle <= -1;
      taken_cycle <= -1;
      job_cycle <= -1;
      issue_cycle <= -1;
      fall_cycle <= -1;
      commit_cycle <= -1;
      enable_before <= 1'b0;
    end else begin
      enable_before <= dut.ctrl_enable;
      if (dut.track_seq_req && dut.track_seq_gnt && dut.track_seq_addr == FIRST_TRACK)
        state_read_cycle <= cycle;
      if (dut.request_valid && dut.request_ready && dut.request_data[31:24] == FIRST_TRACK)
        taken_cycle <= cycle;
      if (dut.job_ready)
        job_cycle <= cycle;
      if (dut.weight_issue)
        issue_cycle <= cycle;
      if (enable_before && !dut.ctrl_enable) begin
        fall_cycle <= cycle;
        fall_read_cycle <= state_read_cycle;
        fall_taken_cycle <= taken_cycle;
        fall_job_cycle <= job_cycle;
      end
      if (dut.commit_valid && dut.commit_track == FIRST_TRACK) begin
        commit_cycle <= cycle;
        commit_read_cycle <= state_read_cycle;
        commit_taken_cycle <= taken_cycle;
      end
    end
  end

  // AHB-Lite master, one transfer at a time; the first edge waited for carries the address phase
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB %s %04h never completed", write ? "write" : "read", address));
        finish_test();
      end
    end while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("%s: AHB %s %04h: ERROR response", case_name, write ? "write" : "read", address));
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  function automatic logic [15:0] track_address(logic [7:0] track, int word);
    return TRACK_BASE + 16'(16 * track + 4 * word);
  endfunction

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic wait_reports(int slot, int count, string what);
    int waited;
    waited = 0;
    while (track_reports[slot] < count) begin
      @(negedge clk_dsp);
      if (++waited > 20000) begin
        fail($sformatf("%s: %s never came", case_name, what));
        finish_test();
      end
    end
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_word(REG_STATUS, status);
      if (status == 32'h0)
        return;
    end
    fail({case_name, ": STATUS never read 0"});
    finish_test();
  endtask

  task automatic power_on();
    rst_dsp_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n = 1'b1;
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  // every case starts from rst_dsp_n alone, which clears the active bits and
  // any prepared gate and keeps the tables
  task automatic dsp_reset();
    repeat (4) @(posedge hclk);
    rst_dsp_n = 1'b0;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n = 1'b1;
    repeat (20) @(posedge hclk);
  endtask

  task automatic run_setup();
    logic [31:0] data;
    read_word(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID %08h, expected %08h", data, ID_VALUE));
    for (int i = 0; i < setup_count; i++)
      write_word(setup_list[i][47:32], setup_list[i][31:0]);
    $display("setup: %0d writes to the steering and calibration tables", setup_count);
  endtask

  task automatic commit_track(logic [7:0] track, logic [31:0] words [0:3]);
    for (int word = 0; word < 4; word++)
      write_word(track_address(track, word), words[word]);
  endtask

  // the host's commits of the case, from its vectors
  task automatic commit_words(int word_first, int word_last);
    for (int t = 0; t < 2; t++) begin
      if (commit_list[current][1 + 5 * t] === 32'hFFFF_FFFF)
        continue;
      for (int word = word_first; word <= word_last; word++)
        write_word(track_address(commit_list[current][1 + 5 * t][7:0], word),
                   commit_list[current][2 + 5 * t + word]);
    end
  endtask

  // the host write that must land between track 20's third state read and
  // its request goes out right after that track's second report, or the given
  // number of clk_dsp cycles later. On release 3.1 the weight job starts 3
  // cycles after the read and the request is taken 23 cycles after it, and
  // the write without delay reaches the clk_dsp side 12 or 13 cycles after it
  int hold_delay = 0;
  int commit_delay = 0;

  // case 1: CTRL.enable cleared while track 20's third gate is prepared and
  // not requested, the commits made with no gate outstanding, CTRL.enable set
  // again. Case 2: the commit of track 20 alone made in the same window with
  // CTRL.enable at 1
  task automatic run_case(int index);
    logic [31:0] start [0:3];
    int          requests_before;
    int          errors_before;
    longint      write_start;
    bit          prepared;
    string       placement;
    string       moved;

    current = index;
    case_name = case_names[index];
    errors_before = errors;
    dsp_reset();

    for (int t = 0; t < 2; t++) begin
      for (int word = 0; word < 4; word++)
        start[word] = start_list[4 * t + word];
      commit_track((t == 0) ? FIRST_TRACK : SECOND_TRACK, start);
    end
    if (!case_hold[index])
      commit_words(0, 2);
    write_word(REG_CTRL, 32'h1);

    wait_reports(0, GATES_BEFORE, "the second report of track 20");
    if (track_reports[1] >= GATES_BEFORE)
      fail($sformatf("%s: track 21's second gate reported before track 20's", case_name));

    if (case_hold[index]) begin
      wait_dsp(hold_delay);
      write_start = cycle;
      write_word(REG_CTRL, 32'h0);
      requests_before = requests;
      wait_reports(1, GATES_BEFORE, "the second report of track 21");
      wait_status_idle();

      // the precondition: at the fall of CTRL.enable the third gate of track
      // 20 had its state read and its weight job started, and it is still
      // unrequested once its weights are formed
      prepared = fall_cycle > write_start && fall_read_cycle > fall_taken_cycle
                 && fall_job_cycle > fall_read_cycle && state_read_cycle == fall_read_cycle
                 && taken_cycle == fall_taken_cycle && issue_cycle > fall_job_cycle;
      placement = {$sformatf("CTRL.enable fell %0d cycles after the state read of track 20's third gate, ",
                             fall_cycle - fall_read_cycle),
                   $sformatf("%0d after its weight job started", fall_cycle - fall_job_cycle)};
      if (!prepared)
        fail({$sformatf("%s: no prepared, unrequested gate of track 20 when CTRL.enable fell ", case_name),
              $sformatf("(fall at cycle %0d, state read %0d, request taken %0d, weight job %0d, weights issued %0d)",
                        fall_cycle, fall_read_cycle, fall_taken_cycle, fall_job_cycle, issue_cycle)});
      if (requests != requests_before || last_request_cycle >= fall_cycle)
        fail($sformatf("%s: a gate was requested after CTRL.enable fell", case_name));

      commit_words(0, 3);
      write_word(REG_CTRL, 32'h1);
    end else begin
      wait_dsp(commit_delay);
      write_start = cycle;
      commit_words(3, 3);
      for (int waited = 0; waited < 100 && commit_cycle <= write_start; waited++)
        @(negedge clk_dsp);
      prepared = commit_cycle > write_start && commit_read_cycle > commit_taken_cycle
                 && commit_cycle > commit_read_cycle;
      placement = $sformatf("the commit came %0d cycles after the state read of track 20's third gate",
                            commit_cycle - commit_read_cycle);
      if (!prepared)
        fail({$sformatf("%s: no prepared, unrequested gate of track 20 at the commit ", case_name),
              $sformatf("(commit at cycle %0d, state read %0d, request taken %0d)", commit_cycle,
                        commit_read_cycle, commit_taken_cycle)});
    end

    if (expected_count(0) <= GATES_BEFORE && expected_count(1) <= GATES_BEFORE) begin
      wait_dsp(QUIET_CYCLES);
      $display("%s: tracks 20 and 21 switched off, %s; %0d cycles with no request or report: %s", case_name,
               placement, QUIET_CYCLES, verdict(errors_before));
    end else begin
      for (int slot = 0; slot < 2; slot++)
        if (expected_count(slot) > GATES_BEFORE)
          wait_reports(slot, GATES_BEFORE + REPORTS_AFTER,
                       $sformatf("report %0d of track %0d", GATES_BEFORE + REPORTS_AFTER - 1, 20 + slot));
      write_word(REG_CTRL, 32'h0);
      wait_status_idle();
      wait_dsp(200);
      for (int slot = 0; slot < 2; slot++)
        if (track_requests[slot] != track_reports[slot])
          fail($sformatf("%s: track %0d has %0d requests and %0d reports", case_name, 20 + slot,
                         track_requests[slot], track_reports[slot]));
      moved = case_hold[index] ? "tracks 20 and 21" : "track 20";
      $display("%s: %s moved, %s; gates of tracks 20 and 21 after it as committed: %s", case_name, moved,
               placement, verdict(errors_before));
    end
  endtask

  initial begin : watchdog
    #20_000_000;
    fail("watchdog: the test did not end in 20 ms of simulated time");
    finish_test();
  end

  initial begin : main
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("hold_delay=%d", hold_delay));
    void'($value$plusargs("commit_delay=%d", commit_delay));
    load_vectors();
    power_on();
    run_setup();
    for (int index = 0; index < 3; index++)
      run_case(index);
    finish_test();
  end

endmodule
