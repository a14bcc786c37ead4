`timescale 1ns/1ps

module ahb_wait_tb;

  localparam int MAX_SETUP = 512;
  localparam int GATE_BEATS = 144;
  localparam int MAX_GATES = 64;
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

  // free writes spread over one clk_dsp period of phase, and the write of
  // channel 0 of the pass's bank with its request at steps -1 and 0, made at
  // step 64, at a few phases each
  localparam int FREE_WRITES = 64;
  localparam int HELD_PHASES = 8;
  localparam int HELD_STEPS = 2;
  localparam int HELD_FIRST_STEP = -1;
  localparam int HELD_MADE_STEP = 64;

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

  // expected figures
  int free_min = -1;
  int free_max = -1;
  int held_min = -1;
  int held_max = -1;

  // measured figures
  int     free_low = 1 << 30;
  int     free_high = -1;
  int     free_count = 0;
  int     free_waits [0:FREE_WRITES-1];
  longint free_lags [0:FREE_WRITES-1];
  int     held_low = 1 << 30;
  int     held_high = -1;
  int     held_count = 0;

  // results
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 200)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  int          transfers = 0;
  int          longest_waits = -1;
  logic [15:0] longest_address = '0;

  task automatic finish_test();
    string figures;
    figures = $sformatf("free writes %0d to %0d wait states, held writes %0d to %0d, longest transfer %0d",
                        free_low, free_high, held_low, held_high, longest_waits);
    if (errors == 0)
      $display("ahb_wait_sim: PASS (%s)", figures);
    else begin
      $display("ahb_wait_sim: FAIL (%s; %0d errors)", figures, errors);
      $fatal(1, "ahb_wait_sim: %0d errors", errors);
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

  // clk_dsp edge grid in ps, with the period taken from the edges, because
  // each half period is rounded to the 1 ps precision. $realtime goes through
  // a real variable because Verilator takes it in whole ns inside a product
  longint dsp_edge = 0;
  longint dsp_edge_ps = 0;
  longint dsp_period_ps = 0;

  always @(posedge clk_dsp) begin : edge_grid
    real    now;
    longint now_ps;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    dsp_period_ps = now_ps - dsp_edge_ps;
    dsp_edge_ps = now_ps;
    dsp_edge = cycle;
  end

  // ps from a time to the first clk_dsp edge after it, 0 if an edge falls on it
  function automatic longint lag_after(real at);
    longint span;
    span = (longint'(at * 1000.0) - dsp_edge_ps) % dsp_period_ps;
    return (span == 0) ? 0 : dsp_period_ps - span;
  endfunction

  function automatic longint first_edge_after(real at);
    longint span;
    span = longint'(at * 1000.0) - dsp_edge_ps;
    return dsp_edge + span / dsp_period_ps + 1;
  endfunction

  // the phase of the two clocks repeats after this many hclk cycles (463 at
  // 7.408 ns, 851 at 8.51 ns), and only a search over all of them reaches
  // every phase, since 20 ns is close to 27 clk_dsp periods in 10
  function automatic longint phase_repeat();
    longint a;
    longint b;
    longint r;
    a = dsp_period_ps;
    b = longint'(HCLK_PERIOD * 1000.0);
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return dsp_period_ps / a;
  endfunction

  // the hclk edge from earliest on whose request edge, two hclk cycles
  // later, lies closest to lag ps before a clk_dsp edge; never one on an edge
  function automatic real anchor_for(real earliest, longint lag);
    real    anchor;
    real    best;
    longint miss;
    longint best_miss;
    best = earliest;
    best_miss = dsp_period_ps;
    for (longint k = 0; k < phase_repeat(); k++) begin
      anchor = earliest + HCLK_PERIOD * real'(k);
      if (lag_after(anchor + 2.0 * HCLK_PERIOD) != 0) begin
        miss = lag_after(anchor + 2.0 * HCLK_PERIOD) - lag;
        miss = (miss < 0) ? -miss : miss;
        if (miss < best_miss) begin
          best = anchor;
          best_miss = miss;
        end
      end
    end
    return best;
  endfunction

  // vectors: the setup and the gate's beats of the host calibration test
  string       folder = "build/host_cal/vectors";
  logic [47:0] setup_list [0:MAX_SETUP-1];
  logic [72:0] beat_list [0:GATE_BEATS-1];
  int          setup_count = 0;
  int          cal_entries [$];

  task automatic load_vectors();
    int fd;
    string names [2];
    names = '{"setup.hex", "beats.hex"};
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
    $readmemh({folder, "/setup.hex"}, setup_list);
    $readmemh({folder, "/beats.hex"}, beat_list);
    while (setup_count < MAX_SETUP && setup_list[setup_count] !== '1)
      setup_count++;
    for (int i = 0; i < setup_count; i++)
      if (setup_list[i][47:32] >= CAL_BASE)
        cal_entries.push_back(i);
    if (setup_count == 0 || cal_entries.size() != 128 || $isunknown(beat_list[GATE_BEATS - 1])
        || !beat_list[GATE_BEATS - 1][72]) begin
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

  always @(posedge clk_dsp) begin : map_model
    if (rst_dsp_n) begin
      if (snap_req_valid && snap_req_ready) begin
        if (requests < MAX_GATES)
          request_seen[requests] = snap_req_data;
        requests++;
      end
      if (snap_valid && snap_ready) begin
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

  int report_beats = 0;

  always @(posedge clk_dsp) begin : report_consumer
    if (rst_dsp_n) begin
      if (rpt_valid && rpt_ready)
        report_beats++;
      rpt_ready <= 1'b1;
    end
  end

  // wait states: the data phase cycles in which ahb_hreadyout is low. The
  // bus is sampled on the falling hclk edge, because Verilator can show the
  // bench's own drives at the rising edge on which they are made
  bit          in_data = 1'b0;
  int          data_waits = 0;
  logic [15:0] data_address = '0;
  int          last_waits = 0;

  always @(negedge hclk) begin : wait_monitor
    if (in_data) begin
      if (ahb_hreadyout) begin
        last_waits = data_waits;
        transfers++;
        if (data_waits > longest_waits) begin
          longest_waits = data_waits;
          longest_address = data_address;
        end
        in_data = 1'b0;
      end else
        data_waits++;
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      in_data = 1'b1;
      data_waits = 0;
      data_address = ahb_haddr;
    end
  end

  // timing probes: passes, the crossing's request, and the host's write of
  // the watched calibration word into the clk_dsp side and into the table
  logic [15:0] watch_address = 16'hFFFF;
  int          passes = 0;
  longint      step1_cycle = -1;
  longint      request_cycle = -1;
  longint      valid_cycle = -1;
  longint      grant_cycle = -1;

  always @(posedge clk_dsp) begin : timing_probe
    if (dut.u_calibrator.pass_step == 7'd1) begin
      step1_cycle <= cycle;
      passes <= passes + 1;
    end
    if (request_cycle < 0 && dut.u_cdc.request)
      request_cycle <= cycle;
    if (dut.host_valid && dut.host_write && dut.host_addr == watch_address)
      valid_cycle <= cycle;
    if (dut.cal_mem_enable && dut.cal_mem_write && !dut.cal_req && dut.cal_mem_addr == watch_address[8:3])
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

  // a write placed with its address phase on the hclk edge at anchor; gives
  // its wait states as the monitor counted them
  task automatic placed_write(real anchor, logic [15:0] address, logic [31:0] data, output int waits);
    int counted;
    #(anchor - 1.0 - $realtime);
    counted = transfers;
    write_word(address, data);
    @(negedge hclk);
    if (transfers != counted + 1)
      fail($sformatf("write %04h: %0d data phases counted, expected 1", address, transfers - counted));
    waits = last_waits;
  endtask

  // the request must rise on the hclk edge two cycles after the anchor
  task automatic check_request(string label, longint planned_edge);
    if (request_cycle != planned_edge)
      fail($sformatf("%s: request first sampled on clk_dsp edge %0d, placed for edge %0d", label, request_cycle,
                     planned_edge));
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

  task automatic wait_no_pass(string label);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_word(REG_STATUS, status);
      if (!status[2])
        return;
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

  task automatic run_setup();
    logic [31:0] data;
    read_word(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID %08h, expected %08h", data, ID_VALUE));
    for (int i = 0; i < setup_count; i++)
      write_word(setup_list[i][47:32], setup_list[i][31:0]);
    $display("setup: %0d writes", setup_count);
  endtask

  function automatic string verdict(int errors_before);
    return (errors == errors_before) ? "PASS" : $sformatf("FAIL (%0d errors)", errors - errors_before);
  endfunction

  // free writes: CTRL at 0 and no pass pending, words of both banks written
  // again with their setup values. The request of write i lies (i + 0.5) /
  // FREE_WRITES of a clk_dsp period before the next clk_dsp edge
  task automatic free_writes();
    real         anchor;
    longint      lag;
    longint      sample_edge;
    int          entry;
    int          waits;
    int          passes_before;
    int          errors_before;
    errors_before = errors;
    passes_before = passes;
    for (int i = 0; i < FREE_WRITES; i++) begin
      entry = cal_entries[(37 * i) % cal_entries.size()];
      @(posedge hclk);
      lag = (dsp_period_ps * (2 * i + 1)) / (2 * FREE_WRITES);
      anchor = anchor_for($realtime + 2.0 * HCLK_PERIOD, lag);
      lag = lag_after(anchor + 2.0 * HCLK_PERIOD);
      sample_edge = first_edge_after(anchor + 2.0 * HCLK_PERIOD);
      request_cycle = -1;
      placed_write(anchor, setup_list[entry][47:32], setup_list[entry][31:0], waits);
      check_request($sformatf("free write %0d", i), sample_edge);
      if (waits < free_min || waits > free_max)
        fail($sformatf("free write %0d to %04h, request %0d ps before a clk_dsp edge: %0d wait states, outside %0d to %0d",
                       i, setup_list[entry][47:32], lag, waits, free_min, free_max));
      free_waits[i] = waits;
      free_lags[i] = lag;
      free_count++;
      free_low = (waits < free_low) ? waits : free_low;
      free_high = (waits > free_high) ? waits : free_high;
    end
    if (passes != passes_before)
      fail("a calibration pass ran during the free writes");
    $display("free writes: %0d, %0d to %0d wait states: %s", free_count, free_low, free_high, verdict(errors_before));

    // the phases that give each figure
    for (int figure = free_low; figure <= free_high; figure++) begin
      int     count;
      longint nearest;
      longint farthest;
      count = 0;
      nearest = dsp_period_ps;
      farthest = 0;
      for (int i = 0; i < FREE_WRITES; i++)
        if (free_waits[i] == figure) begin
          count++;
          nearest = (free_lags[i] < nearest) ? free_lags[i] : nearest;
          farthest = (free_lags[i] > farthest) ? free_lags[i] : farthest;
        end
      if (count > 0)
        $display("free writes of %0d wait states: %0d, requests %0d to %0d ps before a clk_dsp edge", figure, count,
                 nearest, farthest);
    end
  endtask

  // the track and bank 0 as set up, with CTRL at 0 and no pass pending
  task automatic restore();
    wait_no_pass("restore");
    for (int i = 0; i < setup_count; i++)
      if ((setup_list[i][47:32] >= TRACK_BASE && setup_list[i][47:32] < STEER_BASE)
          || (setup_list[i][47:32] >= CAL_BASE && setup_list[i][47:32] < CAL_BASE + 16'h0100))
        write_word(setup_list[i][47:32], setup_list[i][31:0]);
  endtask

  int gates_run = 0;

  // one write of channel 0 of bank 0, the pass's bank, timed against the
  // pass of a gate. The beats are released lead clk_dsp edges before the
  // edge that first samples the write's request, so the request's step
  // moves one for one with lead. The probe (planned 0) finds the offset
  task automatic held_write(bit planned, int lead, longint lag, longint planned_step, output longint valid_step);
    real    anchor;
    longint sample_edge;
    longint release_edge;
    longint start;
    longint step0;
    longint grant_step;
    int     waits;
    int     errors_before;
    string  label;

    errors_before = errors;
    label = planned ? $sformatf("held write %0d", held_count) : "probe";
    restore();
    write_word(REG_CTRL, CTRL_RUN);
    wait_requests(gates_run + 1);
    write_word(REG_CTRL, CTRL_HOLD);

    watch_address = CAL_BASE;
    start = cycle;
    @(posedge hclk);
    anchor = anchor_for($realtime + HCLK_PERIOD * (20.0 + $ceil(real'(lead) * dsp_period / HCLK_PERIOD)), lag);
    lag = lag_after(anchor + 2.0 * HCLK_PERIOD);
    sample_edge = first_edge_after(anchor + 2.0 * HCLK_PERIOD);
    release_edge = sample_edge - lead;
    request_cycle = -1;
    fork
      begin
        while (cycle < release_edge)
          @(negedge clk_dsp);
        released_gates = gates_run + 1;
      end
      placed_write(anchor, CAL_BASE, setup_list[cal_entries[0]][31:0], waits);
    join
    check_request(label, sample_edge);
    gates_run++;
    wait_reports(gates_run);
    wait_no_pass(label);

    if (step1_cycle <= start || valid_cycle <= start || grant_cycle <= start) begin
      fail($sformatf("%s: no pass or no host write seen", label));
      valid_step = 0;
      return;
    end
    step0 = step1_cycle - 1;
    valid_step = valid_cycle - step0;
    grant_step = grant_cycle - step0;
    if (planned) begin
      if (valid_step != planned_step || grant_step != HELD_MADE_STEP)
        fail($sformatf("%s: request at step %0d, made at step %0d, planned at %0d and %0d", label, valid_step,
                       grant_step, planned_step, HELD_MADE_STEP));
      if (waits < held_min || waits > held_max)
        fail($sformatf("%s, request at step %0d, %0d ps before a clk_dsp edge: %0d wait states, outside %0d to %0d",
                       label, valid_step, lag, waits, held_min, held_max));
      held_count++;
      held_low = (waits < held_low) ? waits : held_low;
      held_high = (waits > held_high) ? waits : held_high;
    end
    $display("%s: channel 0, lead %0d, request at step %0d %0d ps before a clk_dsp edge, made at step %0d, %0d wait states: %s",
             label, lead, valid_step, lag, grant_step, waits, verdict(errors_before));
  endtask

  task automatic held_writes();
    longint probe_step;
    longint step;
    longint valid_step;
    longint lag;
    held_write(1'b0, 0, dsp_period_ps / 2, 0, probe_step);
    for (int s = 0; s < HELD_STEPS; s++)
      for (int p = 0; p < HELD_PHASES; p++) begin
        step = HELD_FIRST_STEP + s;
        lag = (dsp_period_ps * (2 * p + 1)) / (2 * HELD_PHASES);
        held_write(1'b1, int'(step - probe_step), lag, step, valid_step);
      end
  endtask

  function automatic bit figures_given();
    return $value$plusargs("free_min=%d", free_min) && $value$plusargs("free_max=%d", free_max)
        && $value$plusargs("held_min=%d", held_min) && $value$plusargs("held_max=%d", held_max);
  endfunction

  initial begin : watchdog
    #5_000_000;
    fail("watchdog: the test did not end in 5 ms of simulated time");
    finish_test();
  end

  initial begin : main
    void'($value$plusargs("vectors=%s", folder));
    if (!figures_given()) begin
      fail("expected figures missing: +free_min, +free_max, +held_min and +held_max are needed");
      finish_test();
    end
    load_vectors();
    power_on();
    run_setup();
    free_writes();
    held_writes();

    // ranges must match the expected figures, and no transfer may wait longer than a held write
    if (free_low != free_min || free_high != free_max)
      fail($sformatf("free writes took %0d to %0d wait states, expected %0d to %0d", free_low, free_high, free_min,
                     free_max));
    if (held_low != held_min || held_high != held_max)
      fail($sformatf("held writes took %0d to %0d wait states, expected %0d to %0d", held_low, held_high, held_min,
                     held_max));
    if (longest_waits > held_max)
      fail($sformatf("transfer to %04h took %0d wait states, more than %0d", longest_address, longest_waits,
                     held_max));
    $display("transfers: %0d, longest %0d wait states (%04h)", transfers, longest_waits, longest_address);
    finish_test();
  end

endmodule
