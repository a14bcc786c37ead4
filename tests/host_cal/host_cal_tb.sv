`timescale 1ns/1ps

module host_cal_tb;

  localparam int MAX_SETUP = 512;
  localparam int GATE_BEATS = 144;
  localparam int MAX_GATES = 64;
  localparam int MAX_ENTRIES = 8;
  localparam int MAX_PLANS = 16;
  localparam real HCLK_PERIOD = 20.0;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [15:0] STEER_BASE = 16'h2000;
  localparam logic [15:0] CAL_BASE = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h4F4A_0102;

  localparam logic [31:0] CTRL_RUN = 32'h3;
  localparam logic [31:0] CTRL_HOLD = 32'h2;
  localparam logic [31:0] BANK1 = 32'h4;

  // ports
  logic        clk_dsp;
  logic        rst_dsp_n = 1'b0;
  logic        hclk;
  logic        ahb_hresetn = 1'b0;
  logic        snap_req_valid;
  logic        snap_req_ready = 1'b0;
  logic [31:0] snap_req_data;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic [63:0] snap_data = '0;
  logic        snap_last = 1'b0;
  logic [7:0]  snap_tag = '0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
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
  int errors = 0;
  int words_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("host_cal_sim: PASS (%0d table words checked)", words_checked);
    end else begin
      $display("host_cal_sim: FAIL (%0d errors, %0d table words checked)", errors, words_checked);
      $fatal(1, "host_cal_sim: %0d errors", errors);
    end
    $finish;
  endtask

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
  string       folder = "build/host_cal/vectors";
  logic [47:0] setup_list [0:MAX_SETUP-1];
  logic [72:0] beat_list [0:GATE_BEATS-1];
  logic [63:0] report_list [0:7];
  logic [31:0] case1_list [0:2];
  logic [31:0] bank0_case1 [0:63];
  logic [31:0] bank0_pass [0:63];
  logic [31:0] bank1_host [0:63];
  logic [31:0] bank1_pass [0:63];
  logic [31:0] contended_list [0:4*MAX_ENTRIES];
  logic [31:0] plan_list [0:6*MAX_PLANS];
  int          setup_count = 0;
  int          entry_count = 0;
  int          plan_count = 0;

  task automatic load_vectors();
    int fd;
    string names [10];
    names = '{"setup.hex", "beats.hex", "reports.hex", "case1.hex", "bank0_case1.hex", "bank0_pass.hex",
              "bank1_host.hex", "bank1_pass.hex", "contended.hex", "plans.hex"};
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
    for (int i = 0; i <= 4 * MAX_ENTRIES; i++)
      contended_list[i] = '1;
    for (int i = 0; i <= 6 * MAX_PLANS; i++)
      plan_list[i] = '1;
    report_list[7] = '1;
    bank1_pass[63] = '1;
    $readmemh({folder, "/setup.hex"}, setup_list);
    $readmemh({folder, "/beats.hex"}, beat_list);
    $readmemh({folder, "/reports.hex"}, report_list);
    $readmemh({folder, "/case1.hex"}, case1_list);
    $readmemh({folder, "/bank0_case1.hex"}, bank0_case1);
    $readmemh({folder, "/bank0_pass.hex"}, bank0_pass);
    $readmemh({folder, "/bank1_host.hex"}, bank1_host);
    $readmemh({folder, "/bank1_pass.hex"}, bank1_pass);
    $readmemh({folder, "/contended.hex"}, contended_list);
    $readmemh({folder, "/plans.hex"}, plan_list);
    while (setup_count < MAX_SETUP && setup_list[setup_count] !== '1)
      setup_count++;
    entry_count = int'(contended_list[0]);
    plan_count = int'(plan_list[0]);

    // the last word of each file shows that the file was read to its end; the
    // contended writes and the plans open with their count
    if (setup_count == 0 || $isunknown(beat_list[GATE_BEATS - 1]) || !beat_list[GATE_BEATS - 1][72]
        || report_list[7] === '1 || bank1_pass[63] === '1
        || entry_count < 2 || entry_count > MAX_ENTRIES || contended_list[4 * entry_count] === '1
        || plan_count < 1 || plan_count > MAX_PLANS || plan_list[6 * plan_count] === '1
        || $isunknown({case1_list[2], bank0_case1[63], bank0_pass[63], bank1_host[63]})) begin
      fail({"vector files in ", folder, " are short or unreadable"});
      finish_test();
    end
  endtask

  // range-Doppler map: takes every request, answers gate g once released_gates > g
  int          requests = 0;
  int          released_gates = 0;
  int          send_gate = 0;
  int          send_beat = 0;
  logic [31:0] request_seen [0:MAX_GATES-1];
  longint      first_beat_cycle [0:MAX_GATES-1];

  always @(posedge clk_dsp) begin : map_model
    if (rst_dsp_n) begin
      if (snap_req_valid && snap_req_ready) begin
        if (requests < MAX_GATES)
          request_seen[requests] = snap_req_data;
        requests++;
      end
      if (snap_valid && snap_ready) begin
        if (send_beat == 0 && send_gate < MAX_GATES)
          first_beat_cycle[send_gate] = cycle;
        send_beat++;
        if (send_beat == GATE_BEATS) begin
          send_gate++;
          send_beat = 0;
        end
      end
      snap_req_ready <= 1'b1;
      if (!snap_valid || snap_ready) begin
        if (send_gate < requests && send_gate < released_gates && send_gate < MAX_GATES) begin
          snap_valid <= 1'b1;
          snap_data <= beat_list[send_beat][63:0];
          snap_last <= beat_list[send_beat][72];
          snap_tag <= request_seen[send_gate][31:24];
        end else begin
          snap_valid <= 1'b0;
          snap_last <= 1'b0;
        end
      end
    end
  end

  // reports: entry 0 for gate 0, 1 for the attempts, 2 and 3 for the bank switch
  int report_beats = 0;
  int report_entry [0:MAX_GATES-1];

  always @(posedge clk_dsp) begin : report_consumer
    int gate;
    int entry;
    if (rst_dsp_n) begin
      if (rpt_valid && rpt_ready) begin
        gate = report_beats / 2;
        entry = 2 * report_entry[(gate < MAX_GATES) ? gate : MAX_GATES - 1] + report_beats % 2;
        if (rpt_last !== 1'(report_beats % 2))
          fail($sformatf("report %0d beat %0d: rpt_last %b", gate, report_beats % 2, rpt_last));
        if (rpt_data !== report_list[entry])
          fail($sformatf("report %0d beat %0d: %016h, expected %016h", gate, report_beats % 2, rpt_data,
                         report_list[entry]));
        report_beats++;
      end
      rpt_ready <= 1'b1;
    end
  end

  // timing probes, last occurrence of each: the pass step counter and the
  // host's write of the watched calibration word
  logic [15:0] watch_address = 16'hFFFF;
  longint      step1_cycle = -1;
  longint      valid_cycle = -1;
  longint      grant_cycle = -1;

`ifdef NETLIST
  // the netlist is flat, so the probes read the nets that the flops of
  // pass_step and of the crossing's clk_dsp side drive, which keep their
  // register names whatever the flops' cells, and the calibration table at
  // the pins of its macro
  wire [6:0] pass_step = {
      dut.\u_calibrator.pass_step[6] ,
      dut.\u_calibrator.pass_step[5] ,
      dut.\u_calibrator.pass_step[4] ,
      dut.\u_calibrator.pass_step[3] ,
      dut.\u_calibrator.pass_step[2] ,
      dut.\u_calibrator.pass_step[1] ,
      dut.\u_calibrator.pass_step[0] };
  wire host_valid = dut.\u_cdc.host_valid ;
  wire host_write = dut.\u_cdc.host_write ;

  // host_addr[15:14] and [1:0] are unused and have no flops in the netlist,
  // so the address is compared on bits 13 to 2
  wire [13:2] host_addr = {
      dut.\u_cdc.host_addr[13] ,
      dut.\u_cdc.host_addr[12] ,
      dut.\u_cdc.host_addr[11] ,
      dut.\u_cdc.host_addr[10] ,
      dut.\u_cdc.host_addr[9] ,
      dut.\u_cdc.host_addr[8] ,
      dut.\u_cdc.host_addr[7] ,
      dut.\u_cdc.host_addr[6] ,
      dut.\u_cdc.host_addr[5] ,
      dut.\u_cdc.host_addr[4] ,
      dut.\u_cdc.host_addr[3] ,
      dut.\u_cdc.host_addr[2] };

  wire       cal_mem_enable = dut.\u_cal.u_macro .A_MEN;
  wire       cal_mem_write = dut.\u_cal.u_macro .A_WEN;
  wire [5:0] cal_mem_addr = dut.\u_cal.u_macro .A_ADDR;

  // cal_req is merged into gates and has no net of its own. The pass writes
  // whole words and the host one half, so a write with half of the bit mask
  // clear is the host's
  wire host_cal_write = ~&dut.\u_cal.u_macro .A_BM;
`else
  wire [6:0]  pass_step = dut.u_calibrator.pass_step;
  wire        host_valid = dut.host_valid;
  wire        host_write = dut.host_write;
  wire [13:2] host_addr = dut.host_addr[13:2];
  wire        cal_mem_enable = dut.cal_mem_enable;
  wire        cal_mem_write = dut.cal_mem_write;
  wire [5:0]  cal_mem_addr = dut.cal_mem_addr;
  wire        host_cal_write = !dut.cal_req;
`endif

  always @(posedge clk_dsp) begin : timing_probe
    if (pass_step == 7'd1)
      step1_cycle <= cycle;
    if (host_valid && host_write && host_addr == watch_address[13:2])
      valid_cycle <= cycle;
    if (cal_mem_enable && cal_mem_write && host_cal_write && cal_mem_addr == watch_address[8:3])
      grant_cycle <= cycle;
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
      fail($sformatf("AHB %s %04h: ERROR response", write ? "write" : "read", address));
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  function automatic logic [15:0] cal_address(int bank, int channel, int half);
    return CAL_BASE + 16'(8 * (32 * bank + channel) + 4 * half);
  endfunction

  function automatic string verdict(int errors_before);
    return (errors == errors_before) ? "PASS" : $sformatf("FAIL (%0d errors)", errors - errors_before);
  endfunction

  function automatic string half_name(int half);
    return (half != 0) ? "high" : "low";
  endfunction

  task automatic expect_word(string label, int bank, int channel, int half, logic [31:0] expected);
    logic [31:0] data;
    read_word(cal_address(bank, channel, half), data);
    words_checked++;
    if (data !== expected)
      fail($sformatf("%s: bank %0d word %0d %s: read %08h, expected %08h", label, bank, channel,
                     half_name(half), data, expected));
  endtask

  task automatic expect_status(string label, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] status;
    read_word(REG_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", label, status, expected, mask));
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic wait_requests(int count);
    int waited;
    waited = 0;
    while (requests < count) begin
      @(negedge clk_dsp);
      if (++waited > 20000) begin
        fail($sformatf("request %0d never came", count - 1));
        finish_test();
      end
    end
  endtask

  task automatic wait_reports(int gates);
    int waited;
    waited = 0;
    while (report_beats < 2 * gates) begin
      @(negedge clk_dsp);
      if (++waited > 20000) begin
        fail($sformatf("report of gate %0d never came", gates - 1));
        finish_test();
      end
    end
  endtask

  // polls STATUS until no calibration pass is pending; returns the polls that found one
  task automatic wait_no_pass(string label, output int pending_polls);
    logic [31:0] status;
    pending_polls = 0;
    for (int poll = 0; poll < 2000; poll++) begin
      read_word(REG_STATUS, status);
      if (!status[2])
        return;
      pending_polls++;
    end
    fail({label, ": STATUS bit 2 never fell"});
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

  // setup: tables, registers and the reference track, with CTRL at 0
  task automatic run_setup();
    logic [31:0] data;
    read_word(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID %08h, expected %08h", data, ID_VALUE));
    for (int i = 0; i < setup_count; i++)
      write_word(setup_list[i][47:32], setup_list[i][31:0]);
    for (int i = 0; i < setup_count; i++)
      if (setup_list[i][47:32] >= CAL_BASE)
        expect_word("setup", int'(setup_list[i][40:35]) / 32, int'(setup_list[i][40:35]) % 32,
                    int'(setup_list[i][34]), setup_list[i][31:0]);
    $display("setup: %0d writes, both calibration banks read back", setup_count);
  endtask

  // the safe order: CTRL.enable at 0 and no pass pending, then the track and bank 0 as case 1 left them
  task automatic restore_track_and_bank0(string label);
    int pending_polls;
    wait_no_pass(label, pending_polls);
    for (int i = 0; i < setup_count; i++)
      if (setup_list[i][47:32] >= TRACK_BASE && setup_list[i][47:32] < STEER_BASE)
        write_word(setup_list[i][47:32], setup_list[i][31:0]);
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        write_word(cal_address(0, c, half), bank0_case1[2 * c + half]);
  endtask

  int gates_run = 0;

  // case 1: the pass of reference gate 0 is pending while the host waits with
  // CTRL.enable at 0; the word written after STATUS bit 2 falls must stay
  localparam int CASE1_HOLD = 400;

  task automatic case_pending_pass();
    int channel;
    int pending_polls;
    int errors_before;
    errors_before = errors;
    channel = int'(case1_list[0]);
    report_entry[0] = 0;
    write_word(REG_CTRL, CTRL_RUN);
    wait_requests(1);
    write_word(REG_CTRL, CTRL_HOLD);

    fork
      begin
        wait_dsp(CASE1_HOLD);
        released_gates = 1;
      end
    join_none
    wait_no_pass("case 1", pending_polls);
    for (int half = 0; half < 2; half++)
      write_word(cal_address(0, channel, half), case1_list[1 + half]);
    for (int half = 0; half < 2; half++)
      expect_word("case 1, at once", 0, channel, half, case1_list[1 + half]);

    wait_reports(1);
    gates_run = 1;
    wait_dsp(400);
    if (pending_polls == 0)
      fail("case 1: STATUS bit 2 never showed the pending pass");
    expect_status("case 1", 32'h0, 32'h6);
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        expect_word("case 1", 0, c, half, bank0_case1[2 * c + half]);
    $display("case 1: STATUS bit 2 pending on %0d polls before bank 0 word %0d was written: %s", pending_polls,
             channel, verdict(errors_before));
  endtask

  // case 3: one host write of a coefficient of the active bank, timed against
  // the pass. The beats are released lead cycles before the write's request
  // reaches the clk_dsp side, so that the write's step moves one for one with
  // lead. The outcome codes are the vectors' own
  typedef enum int { TAKEN, LOST, AFTER } outcome_t;

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      TAKEN: return "read by the pass";
      LOST: return "lost";
      default: return "kept after the write-back";
    endcase
  endfunction

  // channel c is read at step 2c and written back at 2c + 7
  function automatic outcome_t outcome_at(int channel, longint step);
    if (step < 2 * channel)
      return TAKEN;
    if (step < 2 * channel + 7)
      return LOST;
    return AFTER;
  endfunction

  // plan p, or the probe on the given entry with plan -1
  task automatic contended_attempt(int attempt, int entry, int plan, int lead, output longint valid_step);
    bit          planned;
    longint      planned_step;
    int          channel;
    logic [31:0] host_low;
    logic [31:0] expected [0:1];
    logic [31:0] unused;
    longint      start;
    longint      step0;
    longint      grant_step;
    outcome_t    outcome;
    real         anchor;
    real         release_time;
    int          pending_polls;
    string       label;
    int          errors_before;

    errors_before = errors;
    planned = plan >= 0;
    if (planned) begin
      entry = int'(plan_list[1 + 6 * plan]);
      planned_step = longint'(signed'(plan_list[3 + 6 * plan]));
    end
    channel = int'(contended_list[1 + 4 * entry]);
    host_low = contended_list[2 + 4 * entry];
    restore_track_and_bank0($sformatf("attempt %0d", attempt));
    report_entry[gates_run] = 1;
    write_word(REG_CTRL, CTRL_RUN);
    wait_requests(gates_run + 1);
    write_word(REG_CTRL, CTRL_HOLD);

    // the address phase goes out on the hclk edge at anchor, and the request
    // reaches the clk_dsp side two hclk cycles later
    watch_address = cal_address(0, channel, 0);
    start = cycle;
    @(posedge hclk);
    anchor = $realtime + HCLK_PERIOD * (20.0 + $ceil(real'((lead > 0) ? lead : 0) * dsp_period / HCLK_PERIOD));
    release_time = anchor + 2.0 * HCLK_PERIOD - real'(lead) * dsp_period;
    fork
      begin
        #(release_time - $realtime);
        released_gates = gates_run + 1;
      end
      begin
        #(anchor - 1.0 - $realtime);
        ahb_transfer(1'b1, watch_address, host_low, unused);
      end
    join
    gates_run++;
    wait_reports(gates_run);
    wait_no_pass($sformatf("attempt %0d", attempt), pending_polls);

    if (step1_cycle <= start || valid_cycle <= start || grant_cycle <= start) begin
      fail($sformatf("attempt %0d: no pass or no host write seen", attempt));
      return;
    end
    step0 = step1_cycle - 1;
    valid_step = valid_cycle - step0;
    grant_step = grant_cycle - step0;
    if (grant_step == 2 * channel || grant_step == 2 * channel + 7)
      fail($sformatf("attempt %0d: host write at step %0d, a table cycle of the pass", attempt, grant_step));
    if (planned && grant_step != planned_step)
      fail($sformatf("attempt %0d: host write at step %0d, planned at step %0d", attempt, grant_step,
                     planned_step));
    if (step0 < first_beat_cycle[gates_run - 1])
      fail($sformatf("attempt %0d: the pass began before the gate's first beat", attempt));
    if (outcome_at(channel, grant_step) == LOST)
      fail($sformatf("attempt %0d: host write at step %0d, between the pass's read and write-back of channel %0d",
                     attempt, grant_step, channel));

    // a planned attempt is held to the model's step and word, the probe to
    // the outcome of the step that it lands on
    if (planned) begin
      outcome = outcome_t'(plan_list[4 + 6 * plan]);
      expected = '{plan_list[5 + 6 * plan], plan_list[6 + 6 * plan]};
    end else begin
      outcome = outcome_at(channel, grant_step);
      case (outcome)
        TAKEN: expected = '{contended_list[3 + 4 * entry], contended_list[4 + 4 * entry]};
        LOST: expected = '{bank0_pass[2 * channel], bank0_pass[2 * channel + 1]};
        default: expected = '{host_low, bank0_pass[2 * channel + 1]};
      endcase
    end
    label = $sformatf("attempt %0d, channel %0d written at step %0d (%s)", attempt, channel, grant_step,
                      outcome_name(outcome));
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        expect_word(label, 0, c, half, (c == channel) ? expected[half] : bank0_pass[2 * c + half]);
    $display("attempt %0d: channel %0d, lead %0d, host request at step %0d, written at step %0d, %s: %s",
             attempt, channel, lead, valid_step, grant_step, outcome_name(outcome), verdict(errors_before));
  endtask

  // a probe on entry 1 finds where the host request falls against the pass,
  // and every planned write is placed from it
  localparam int PROBE_ENTRY = 1;

  task automatic case_contended_write();
    longint probe_step;
    longint valid_step;
    longint request_step;
    int     lead;

    contended_attempt(0, PROBE_ENTRY, -1, 0, probe_step);
    for (int p = 0; p < plan_count; p++) begin
      request_step = longint'(signed'(plan_list[2 + 6 * p]));
      lead = int'(request_step - probe_step);
      contended_attempt(p + 1, 0, p, lead, valid_step);
      if (valid_step != request_step)
        fail($sformatf("attempt %0d: host request at step %0d, planned at step %0d", p + 1, valid_step,
                       request_step));
    end
  endtask

  // case 2: bank 1 written while the first gate waits for its beats, the
  // switch made before the second gate's weights; the first gate's pass is
  // skipped and the second's updates bank 1. CTRL.enable is cleared either
  // once the skip has surely resolved (2a) or as soon as the second gate is
  // requested (2b), when the skip can fall just before the second pass
  localparam int SKIP_SETTLE = 300;

  task automatic case_bank_switch(string name, bit clear_at_once);
    int pending_polls;
    int first;
    int errors_before;
    errors_before = errors;
    first = gates_run;
    restore_track_and_bank0(name);
    report_entry[first] = 2;
    report_entry[first + 1] = 3;
    write_word(REG_CTRL, CTRL_RUN);
    wait_requests(first + 1);
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        write_word(cal_address(1, c, half), bank1_host[2 * c + half]);
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        expect_word({name, ", as written"}, 1, c, half, bank1_host[2 * c + half]);
    write_word(REG_CTRL, CTRL_RUN | BANK1);
    expect_status({name, ", switched before the second gate's weights"}, 32'h0, 32'h1);
    released_gates = first + 1;

    wait_requests(first + 2);
    if (!clear_at_once)
      wait_dsp(SKIP_SETTLE);
    write_word(REG_CTRL, CTRL_HOLD | BANK1);
    expect_status({name, ", after the second gate's weights"}, 32'h1, 32'h1);
    released_gates = first + 2;
    wait_reports(first + 2);
    gates_run = first + 2;
    wait_no_pass(name, pending_polls);
    if (step1_cycle - 1 < first_beat_cycle[first + 1])
      $display("note: the pass after the switch began at cycle %0d, before the gate's first beat at cycle %0d",
               step1_cycle - 1, first_beat_cycle[first + 1]);
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        expect_word({name, ", first gate's pass skipped"}, 0, c, half, bank0_case1[2 * c + half]);
    for (int c = 0; c < 32; c++)
      for (int half = 0; half < 2; half++)
        expect_word({name, ", second gate's pass"}, 1, c, half, bank1_pass[2 * c + half]);
    $display("%s: bank 1 written during gate %0d, switch before gate %0d: %s", name, first, first + 1,
             verdict(errors_before));
  endtask

  initial begin : watchdog
    #20_000_000;
    fail("watchdog: the test did not end in 20 ms of simulated time");
    finish_test();
  end

  initial begin : main
    void'($value$plusargs("vectors=%s", folder));
    load_vectors();
    power_on();
    run_setup();
    case_pending_pass();
    case_contended_write();
    case_bank_switch("case 2a", 1'b0);
    case_bank_switch("case 2b", 1'b1);
    finish_test();
  end

endmodule
