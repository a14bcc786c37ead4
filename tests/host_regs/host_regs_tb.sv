`timescale 1ns/1ps

module host_regs_tb;

  localparam int MAX_SETUP = 256;
  localparam int GATE_BEATS = 144;
  localparam int MAX_GATES = 64;
  localparam int OUTCOMES = 4;
  localparam real HCLK_PERIOD = 20.0;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_FILTER_GAIN = 16'h0010;
  localparam logic [15:0] REG_ANGLE_SCALE = 16'h0014;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [15:0] STEER_BASE = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4F4A_0102;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_HOLD = 32'h0;

  // sampling points: the scales in cycles 11 and 19 after peak_valid, the
  // gains in cycle 3 after the filter's track read
  localparam int AZ_SCALE_CYCLE = 11;
  localparam int EL_SCALE_CYCLE = 19;
  localparam int GAIN_CYCLE = 3;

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
  int attempts = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0)
      $display("host_regs_sim: PASS (%0d timed writes)", attempts);
    else begin
      $display("host_regs_sim: FAIL (%0d errors, %0d timed writes)", errors, attempts);
      $fatal(1, "host_regs_sim: %0d errors", errors);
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

  // clk_dsp edge grid in ps. Each half period is rounded to the 1 ps
  // precision, so +period_ns=7.407 runs at 7.408 ns, and the grid takes the
  // period from the edges themselves
  longint dsp_edge = 0;
  longint dsp_edge_ps = 0;
  longint dsp_period_ps = 0;

  // $realtime goes through a real variable because Verilator takes it in
  // whole ns inside a product
  always @(posedge clk_dsp) begin : edge_grid
    real    now;
    longint now_ps;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    dsp_period_ps = now_ps - dsp_edge_ps;
    dsp_edge_ps = now_ps;
    dsp_edge = cycle;
  end

  // the first clk_dsp edge after a time, or -1 if an edge falls on it
  function automatic longint first_edge_after(real at);
    longint span;
    span = longint'(at * 1000.0) - dsp_edge_ps;
    if (span % dsp_period_ps == 0)
      return -1;
    return dsp_edge + span / dsp_period_ps + 1;
  endfunction

  // vectors
  string       folder = "build/host_regs/vectors";
  logic [47:0] setup_list [0:MAX_SETUP-1];
  logic [72:0] beat_list [0:GATE_BEATS-1];
  logic [31:0] value_list [0:3];
  logic [63:0] outcome_list [0:6*OUTCOMES-1];
  int          setup_count = 0;
  logic [31:0] old_scale;
  logic [31:0] new_scale;
  logic [31:0] old_gain;
  logic [31:0] new_gain;

  task automatic load_vectors();
    int fd;
    string names [4];
    names = '{"setup.hex", "beats.hex", "values.hex", "outcomes.hex"};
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
    outcome_list[6 * OUTCOMES - 1] = 'x;
    $readmemh({folder, "/setup.hex"}, setup_list);
    $readmemh({folder, "/beats.hex"}, beat_list);
    $readmemh({folder, "/values.hex"}, value_list);
    $readmemh({folder, "/outcomes.hex"}, outcome_list);
    while (setup_count < MAX_SETUP && setup_list[setup_count] !== '1)
      setup_count++;
    if (setup_count == 0 || $isunknown(beat_list[GATE_BEATS - 1]) || !beat_list[GATE_BEATS - 1][72]
        || $isunknown(value_list[3]) || $isunknown(outcome_list[6 * OUTCOMES - 1])) begin
      fail({"vector files in ", folder, " are short or unreadable"});
      finish_test();
    end
    {old_scale, new_scale, old_gain, new_gain} = {value_list[0], value_list[1], value_list[2], value_list[3]};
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

  // reports: the beats of the last one
  int          report_beats = 0;
  logic [63:0] report_data [0:1];

  always @(posedge clk_dsp) begin : report_consumer
    if (rst_dsp_n) begin
      if (rpt_valid && rpt_ready) begin
        if (rpt_last !== 1'(report_beats % 2))
          fail($sformatf("report %0d beat %0d: rpt_last %b", report_beats / 2, report_beats % 2, rpt_last));
        report_data[report_beats % 2] = rpt_data;
        report_beats++;
      end
      rpt_ready <= 1'b1;
    end
  end

  // timing probes: the gate's peak cell and track read, the first clk_dsp
  // edge that samples the timed request, and the first cycle in which the
  // watched register holds the written value
  bit          watch_gain = 1'b0;
  logic [31:0] watch_value = '0;
  bit          watch_request = 1'b0;
  longint      peak_cycle = -1;
  longint      read_cycle = -1;
  longint      request_cycle = -1;
  longint      landing_cycle = -1;

  always @(posedge clk_dsp) begin : timing_probe
    if (dut.peak_valid)
      peak_cycle <= cycle;
    if (dut.track_filter_req && dut.track_filter_gnt && !dut.track_filter_write)
      read_cycle <= cycle;
    if (watch_request && request_cycle < 0 && dut.u_cdc.request)
      request_cycle <= cycle;
    if (landing_cycle < 0 && (watch_gain ? dut.u_regs.filter_gain : dut.u_regs.angle_scale) === watch_value)
      landing_cycle <= cycle;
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

  // both registers at their old values and the track as set up, with CTRL at 0
  task automatic restore();
    write_word(REG_ANGLE_SCALE, old_scale);
    write_word(REG_FILTER_GAIN, old_gain);
    for (int i = 0; i < setup_count; i++)
      if (setup_list[i][47:32] >= TRACK_BASE && setup_list[i][47:32] < STEER_BASE)
        write_word(setup_list[i][47:32], setup_list[i][31:0]);
  endtask

  function automatic string age(bit is_new);
    return is_new ? "new" : "old";
  endfunction

  function automatic string verdict(int errors_before);
    return (errors == errors_before) ? "PASS" : $sformatf("FAIL (%0d errors)", errors - errors_before);
  endfunction

  int gates_run = 0;

  // one write of the new value, timed against a gate of the track. The beats
  // are released lead clk_dsp edges before the edge that first samples the
  // write's request, so the write's cycle against the gate moves one for one
  // with lead at any clock ratio
  task automatic timed_write(bit gain, int lead, bit planned, longint planned_step, output longint step);
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] track_address;
    longint      start;
    longint      reference;
    real         anchor;
    longint      sample_edge;
    longint      release_edge;
    bit          az_new;
    bit          el_new;
    bit          gain_new;
    int          outcome;
    int          word;
    int          errors_before;
    string       label;

    errors_before = errors;
    attempts++;
    restore();
    watch_gain = gain;
    watch_value = gain ? new_gain : new_scale;
    address = gain ? REG_FILTER_GAIN : REG_ANGLE_SCALE;
    start = cycle;
    landing_cycle = -1;
    write_word(REG_CTRL, CTRL_RUN);
    wait_requests(gates_run + 1);
    write_word(REG_CTRL, CTRL_HOLD);

    // the address phase goes out on the hclk edge at anchor, and the request
    // rises two hclk edges later. A request that rises on a clk_dsp edge
    // leaves its sampling edge to the event order, so that anchor moves on by
    // one hclk cycle
    @(posedge hclk);
    anchor = $realtime + HCLK_PERIOD * (20.0 + $ceil(real'((lead > 0) ? lead : 0) * dsp_period / HCLK_PERIOD));
    sample_edge = first_edge_after(anchor + 2.0 * HCLK_PERIOD);
    while (sample_edge < 0) begin
      anchor += HCLK_PERIOD;
      sample_edge = first_edge_after(anchor + 2.0 * HCLK_PERIOD);
    end
    release_edge = sample_edge - lead;

    // the map takes the release on edge release_edge
    request_cycle = -1;
    watch_request = 1'b1;
    fork
      begin
        while (cycle < release_edge)
          @(negedge clk_dsp);
        released_gates = gates_run + 1;
      end
      begin
        #(anchor - 1.0 - $realtime);
        write_word(address, watch_value);
      end
    join
    gates_run++;
    wait_reports(gates_run);
    watch_request = 1'b0;
    if (request_cycle != sample_edge)
      fail($sformatf("%s write %0d: request first sampled on clk_dsp edge %0d, placed for edge %0d",
                     gain ? "FILTER_GAIN" : "ANGLE_SCALE", attempts, request_cycle, sample_edge));

    if (peak_cycle <= start || read_cycle <= start || landing_cycle <= start) begin
      fail($sformatf("%s write %0d: no gate or no register write seen", gain ? "FILTER_GAIN" : "ANGLE_SCALE",
                     attempts));
      step = 0;
      return;
    end
    reference = gain ? read_cycle : peak_cycle;
    step = landing_cycle - reference;
    if (planned && step != planned_step)
      fail($sformatf("%s write %0d: new value from cycle %0d, planned from cycle %0d", gain ? "FILTER_GAIN" :
                     "ANGLE_SCALE", attempts, step, planned_step));

    // the documented outcome of a value first present in cycle step
    az_new = !gain && step <= AZ_SCALE_CYCLE;
    el_new = !gain && step <= EL_SCALE_CYCLE;
    gain_new = gain && step <= GAIN_CYCLE;
    outcome = gain_new ? 3 : (az_new ? 1 : (el_new ? 2 : 0));
    label = gain ? $sformatf("FILTER_GAIN write %0d, new from cycle %0d after the track read, gains %s", attempts,
                             step, age(gain_new))
                 : $sformatf("ANGLE_SCALE write %0d, new from cycle %0d after the peak cell, azimuth %s, elevation %s",
                             attempts, step, age(az_new), age(el_new));

    for (int beat = 0; beat < 2; beat++)
      if (report_data[beat] !== outcome_list[6 * outcome + beat])
        fail($sformatf("%s: report beat %0d %016h, expected %016h", label, beat, report_data[beat],
                       outcome_list[6 * outcome + beat]));
    word = 0;
    for (int i = 0; i < setup_count; i++)
      if (setup_list[i][47:32] >= TRACK_BASE && setup_list[i][47:32] < STEER_BASE) begin
        track_address = setup_list[i][47:32];
        read_word(track_address, data);
        if (data !== outcome_list[6 * outcome + 2 + word][31:0])
          fail($sformatf("%s: track word %0d %08h, expected %08h", label, word, data,
                         outcome_list[6 * outcome + 2 + word][31:0]));
        word++;
      end
    if (word != 4)
      fail($sformatf("%s: %0d track words in the setup", label, word));
    $display("%s, lead %0d: %s", label, lead, verdict(errors_before));
  endtask

  // a probe finds where the write falls against the gate, and every later
  // write is placed from it: the new value first present in the sampling
  // cycle and in the cycle after it
  localparam int SCALE_PLANS = 4;
  localparam int SCALE_STEPS [0:SCALE_PLANS-1] = '{AZ_SCALE_CYCLE, AZ_SCALE_CYCLE + 1, EL_SCALE_CYCLE,
                                                    EL_SCALE_CYCLE + 1};
  localparam int GAIN_PLANS = 2;
  localparam int GAIN_STEPS [0:GAIN_PLANS-1] = '{GAIN_CYCLE, GAIN_CYCLE + 1};

  task automatic timed_writes(bit gain);
    longint probe_step;
    longint step;
    int     plans;
    int     planned;
    plans = gain ? GAIN_PLANS : SCALE_PLANS;
    timed_write(gain, 0, 1'b0, 0, probe_step);
    for (int i = 0; i < plans; i++) begin
      planned = gain ? GAIN_STEPS[i] : SCALE_STEPS[i];
      timed_write(gain, int'(longint'(planned) - probe_step), 1'b1, longint'(planned), step);
    end
  endtask

  initial begin : watchdog
    #5_000_000;
    fail("watchdog: the test did not end in 5 ms of simulated time");
    finish_test();
  end

  initial begin : main
    void'($value$plusargs("vectors=%s", folder));
    load_vectors();
    power_on();
    run_setup();
    timed_writes(1'b0);
    timed_writes(1'b1);
    finish_test();
  end

endmodule
