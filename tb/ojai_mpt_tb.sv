`timescale 1ns/1ps

module ojai_mpt_tb;

  localparam int MAX_HOST = 8192;
  localparam int MAX_GATES = 2048;
  localparam int MAX_BEATS = 1 << 18;
  localparam int AHB_SLOTS = 4096;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0008;
  localparam logic [15:0] REG_GATE_COUNT = 16'h000C;
  localparam logic [15:0] REG_FILTER_GAIN = 16'h0010;
  localparam logic [15:0] REG_ANGLE_SCALE = 16'h0014;
  localparam logic [15:0] REG_CAL_THRESHOLD = 16'h0018;
  localparam logic [15:0] REG_CAL_CONFIG = 16'h001C;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [15:0] STEER_BASE = 16'h2000;
  localparam logic [15:0] CAL_BASE = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h4F4A_0102;

  localparam logic [1:0] RESULT_OKAY = 2'd0;
  localparam logic [1:0] RESULT_ERROR = 2'd1;
  localparam logic [1:0] RESULT_ABANDONED = 2'd2;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // the bench also models a second slave, whose data phases may stretch
  logic other_phase = 1'b0;
  logic other_wait = 1'b0;

  assign ahb_hready = other_phase ? !other_wait : ahb_hreadyout;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // result reporting
  string test_name;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  real dsp_period_ns = 8.51;

  initial begin
    clk_dsp = 1'b0;
    void'($value$plusargs("period_ns=%f", dsp_period_ns));
    #1.9;
    forever #(dsp_period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    hclk = 1'b0;
    #7.3;
    forever #10.0 hclk = ~hclk;
  end

  longint cycle = 0;
  int     dsp_edges = 0;
  int     hclk_edges = 0;

  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
    if (dsp_edges < 4)
      dsp_edges <= dsp_edges + 1;
  end

  always @(posedge hclk) begin
    if (hclk_edges < 4)
      hclk_edges <= hclk_edges + 1;
  end

  // ahb reset: asserted at any time, released on an hclk edge
  logic ahb_reset_request = 1'b1;

  always @(posedge hclk or posedge ahb_reset_request) begin
    if (ahb_reset_request)
      ahb_hresetn <= 1'b0;
    else
      ahb_hresetn <= 1'b1;
  end

  // case files
  logic [31:0] meta [0:9];
  logic [47:0] host_list [0:MAX_HOST-1];
  logic [63:0] gate_list [0:MAX_GATES-1];
  logic [75:0] beat_list [0:MAX_BEATS-1];
  logic [63:0] report_list [0:2*MAX_GATES-1];
  logic [47:0] readback_list [0:MAX_HOST-1];

  int n_host = 0;
  int n_gates = 0;
  int n_beats = 0;
  int n_reports = 0;
  int n_readback = 0;
  int case_latency = 1;
  int pause_gate = 0;
  int gate_first_beat [0:MAX_GATES-1];

  logic [31:0] case_ctrl;
  logic [31:0] case_gain;
  logic [31:0] host_track_words [0:255][0:3];
  bit          host_track_known [0:255];
  logic [31:0] host_cal [0:127];
  bit          host_cal_known [0:127];
  logic [31:0] host_steer [0:1023];
  bit          host_steer_known [0:1023];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [6];
    int    total;

    folder = {"tests/cases/", name, "/"};
    files = '{"meta.hex", "host.hex", "gates.hex", "beats.hex", "reports.hex", "readback.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"case file missing: ", folder, files[i]});
        finish_run();
      end
    end

    for (int i = 0; i < 10; i++)
      meta[i] = '1;
    for (int i = 0; i < MAX_GATES; i++)
      gate_list[i] = '1;
    for (int i = 0; i < 2 * MAX_GATES; i++)
      report_list[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_list[i] = '1;

    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "host.hex"}, host_list);
    $readmemh({folder, "gates.hex"}, gate_list);
    $readmemh({folder, "beats.hex"}, beat_list);
    $readmemh({folder, "reports.hex"}, report_list);
    $readmemh({folder, "readback.hex"}, readback_list);

    n_gates = meta[0];
    n_reports = meta[1];
    n_beats = meta[2];
    n_host = meta[3];
    n_readback = meta[4];
    case_latency = (meta[7] == 0) ? 1 : int'(meta[7]);
    pause_gate = int'(meta[8]);

    if (n_gates > MAX_GATES || n_reports > MAX_GATES || n_beats > MAX_BEATS
        || n_host > MAX_HOST || n_readback > MAX_HOST) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    if (meta[9] === '1 || pause_gate == 1 || pause_gate >= n_gates) begin
      fail($sformatf("case %s: meta.hex has no valid pause words", name));
      finish_run();
    end

    // the formats leave known bits at zero, so a sentinel shows where each file ends
    total = 0;
    for (int g = 0; g < n_gates; g++) begin
      if (gate_list[g][63:48] != 16'h0000)
        fail($sformatf("case %s: gates.hex has %0d lines, meta.hex says %0d", name, g, n_gates));
      gate_first_beat[g] = total;
      total += gate_list[g][47:32];
    end
    if (gate_list[n_gates][63:48] == 16'h0000)
      fail($sformatf("case %s: gates.hex is longer than meta.hex says", name));
    if (total != n_beats || beat_list[n_beats - 1][75:73] != 3'b000 || beat_list[n_beats][75:73] == 3'b000)
      fail($sformatf("case %s: beats.hex disagrees with meta.hex and gates.hex", name));
    if (n_reports > 0 && (report_list[2 * n_reports - 2] == '1 || report_list[2 * n_reports] != '1))
      fail($sformatf("case %s: reports.hex disagrees with meta.hex", name));

    // host writes: the final register values and the tracks as loaded
    case_ctrl = 32'h0;
    case_gain = 32'h1040_1040;
    for (int t = 0; t < 256; t++)
      host_track_known[t] = 0;
    for (int c = 0; c < 128; c++)
      host_cal_known[c] = 0;
    for (int h = 0; h < 1024; h++)
      host_steer_known[h] = 0;
    for (int i = 0; i < n_host; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = host_list[i][47:32];
      data = host_list[i][31:0];
      if (address == REG_CTRL)
        case_ctrl = data;
      if (address == REG_FILTER_GAIN)
        case_gain = data;
      if (address >= TRACK_BASE && address < STEER_BASE) begin
        host_track_words[(address - TRACK_BASE) >> 4][address[3:2]] = data;
        if (address[3:2] == 2'd3)
          host_track_known[(address - TRACK_BASE) >> 4] = 1;
      end
      if (address >= CAL_BASE && address < CAL_BASE + 16'h0200) begin
        host_cal[(address - CAL_BASE) >> 2] = data;
        host_cal_known[(address - CAL_BASE) >> 2] = 1;
      end
      if (address >= STEER_BASE && address < CAL_BASE) begin
        host_steer[(address - STEER_BASE) >> 2] = data;
        host_steer_known[(address - STEER_BASE) >> 2] = 1;
      end
    end

    $display("case %s: %0d gates, %0d reports, %0d beats, %0d host writes, %0d reads, map latency %0d",
             name, n_gates, n_reports, n_beats, n_host, n_readback, case_latency);
  endtask

  // host-track run: expectations that the case cannot give
  int          ht_track = -1;
  int          ht_gate = -1;
  int          ht_next_gate = -1;
  bit          ht_committed = 0;
  int          ht_drop_report = -1;
  int          ht_next_report = -1;
  logic [31:0] ht_words [0:3];

  localparam int CELL_DR [0:8] = '{0, -1, -1, -1, 0, 0, 1, 1, 1};
  localparam int CELL_DD [0:8] = '{0, -1, 0, 1, -1, 1, -1, 0, 1};

  function automatic int signed16(int value);
    return int'(signed'(16'(value)));
  endfunction

  function automatic logic [31:0] alpha_beta(logic [15:0] position, logic [15:0] rate, int residual,
                                             logic [7:0] alpha, logic [7:0] beta);
    logic [15:0] position_u;
    logic [15:0] rate_u;
    position_u = 16'(int'(position) + ((residual * int'(alpha)) >>> 8));
    rate_u = 16'(int'(rate) + ((residual * int'(beta)) >>> 8));
    return {rate_u, 16'(position_u + rate_u)};
  endfunction

  // beat 1 of a report, from the state that the filter reads at the gate's end
  function automatic logic [63:0] predict_beat1(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2,
                                                logic [31:0] w3, logic [63:0] beat0,
                                                logic [31:0] request, logic [31:0] gains);
    int          peak;
    int          steer_bin;
    logic [15:0] measured_range;
    logic [15:0] measured_doppler;
    logic [15:0] measured_az;
    logic [15:0] measured_el;
    int          e_range;
    int          e_doppler;
    int          e_az;
    int          e_el;
    logic [31:0] range_pair;
    logic [31:0] az_pair;
    logic [31:0] el_pair;
    logic [15:0] doppler_next;
    logic [15:0] az_next;
    logic [15:0] el_next;

    peak = int'(beat0[11:8]);
    if (peak > 8)
      peak = 0;
    steer_bin = int'(beat0[20:16]);
    measured_range = {12'(int'(request[11:0]) + CELL_DR[peak]), 4'h0};
    measured_doppler = {12'(int'(request[23:12]) + CELL_DD[peak]), 4'h0};
    measured_az = 16'(8192 * (steer_bin % 8) - 28672 + signed16(int'(beat0[47:32])));
    measured_el = 16'(16384 * (steer_bin / 8) - 24576 + signed16(int'(beat0[63:48])));

    if (beat0[12]) begin
      e_range = 0;
      e_doppler = 0;
      e_az = 0;
      e_el = 0;
    end else begin
      e_range = signed16(int'(measured_range) - int'(w0[15:0]));
      e_doppler = signed16(int'(measured_doppler) - int'(w2[15:0]));
      e_az = signed16(int'(measured_az) - int'(w1[15:0]));
      e_el = signed16(int'(measured_el) - int'(w2[31:16]));
    end

    range_pair = alpha_beta(w0[15:0], w0[31:16], e_range, gains[7:0], gains[15:8]);
    doppler_next = 16'(int'(w2[15:0]) + ((e_doppler * int'(gains[7:0])) >>> 8));
    if (beat0[13]) begin
      az_next = w1[15:0];
      el_next = w2[31:16];
    end else begin
      az_pair = alpha_beta(w1[15:0], w1[31:16], e_az, gains[23:16], gains[31:24]);
      el_pair = alpha_beta(w2[31:16], w3[15:0], e_el, gains[23:16], gains[31:24]);
      az_next = az_pair[15:0];
      el_next = el_pair[15:0];
    end
    return {el_next, az_next, doppler_next, range_pair[15:0]};
  endfunction

  // range-Doppler map
  bit          map_on = 0;
  int          req_allow = 0;
  int          req_count = 0;
  bit          req_stalls = 0;
  int          req_stall_left = 0;
  bit          beat_gaps = 0;
  bit          first_beat_gap = 0;
  int          beat_gap_left = 0;
  int          send_gate = 0;
  int          send_beat = 0;
  int          beats_sent = 0;
  longint      req_cycle [0:MAX_GATES-1];
  longint      first_beat_cycle [0:MAX_GATES-1];
  longint      last_beat_cycle [0:MAX_GATES-1];
  int          gate_delay [0:MAX_GATES-1];
  logic [31:0] req_seen [0:MAX_GATES-1];
  bit          gate_hold [0:MAX_GATES-1];
  int          beats_held = 0;
  int          raw_bursts_asked = 0;
  int          raw_bursts_sent = 0;
  int          raw_burst_length = 1;
  int          raw_beat = 0;
  bit          raw_active = 0;

  // gates after the case's last one: a copy of the track's last whole gate in the
  // case, or a single beat with snap_last when the gate before was a reference gate
  int          n_extra = 0;
  bit          extra_full [0:15];
  int          extra_source [0:15];
  int          extra_report_track [0:15];
  int          n_extra_reports = 0;

  function automatic bit is_reference(int track);
    return host_track_known[track] && host_track_words[track][3][17];
  endfunction

  function automatic void plan_extra(int index, logic [31:0] data);
    int e;
    int track;
    e = index - n_gates;
    track = int'(data[31:24]);
    extra_full[e] = !(e > 0 && extra_full[e - 1] && is_reference(int'(req_seen[index - 1][31:24])));
    extra_source[e] = -1;
    for (int g = 0; g < n_gates; g++)
      if (int'(gate_list[g][31:24]) == track && gate_list[g][47:32] == 16'd144)
        extra_source[e] = g;
    if (extra_full[e]) begin
      if (extra_source[e] < 0)
        fail($sformatf("extra gate for track %0d has no gate of the case to copy", track));
      extra_report_track[n_extra_reports] = track;
      n_extra_reports++;
    end
  endfunction

  function automatic int gate_beats(int gate);
    if (gate < n_gates)
      return int'(gate_list[gate][47:32]);
    return extra_full[gate - n_gates] ? 144 : 1;
  endfunction

  function automatic logic [75:0] beat_word(int gate, int beat);
    if (gate < n_gates)
      return beat_list[gate_first_beat[gate] + beat];
    if (extra_full[gate - n_gates])
      return beat_list[gate_first_beat[extra_source[gate - n_gates]] + beat];
    return {3'b000, 1'b1, req_seen[gate][31:24], $urandom, $urandom};
  endfunction

  function automatic void check_request(int index, logic [31:0] data);
    logic [31:0] expected;
    if (index >= n_gates) begin
      fail($sformatf("request %0d (%08h) beyond the case's %0d", index, data, n_gates));
      return;
    end
    expected = gate_list[index][31:0];
    if (ht_track >= 0 && index > ht_gate && int'(data[31:24]) == ht_track
        && int'(expected[31:24]) == ht_track) begin
      if (index == ht_next_gate)
        expected = {8'(ht_track), ht_words[2][15:4], ht_words[0][15:4]};
      else
        expected[23:0] = data[23:0];
    end
    if (data !== expected)
      fail($sformatf("request %0d: snap_req_data %08h, expected %08h", index, data, expected));
  endfunction

  always @(posedge clk_dsp) begin : map_model
    bit accept;
    if (map_on && rst_dsp_n && snap_valid && !snap_ready && !raw_active) begin
      beats_held++;
      if (send_beat > 2)
        fail($sformatf("beat %0d of gate %0d held on snap_ready", send_beat, send_gate));
    end
    if (!map_on) begin
      req_count = 0;
      send_gate = 0;
      send_beat = 0;
      beats_sent = 0;
      req_stall_left = 0;
      beat_gap_left = 0;
      raw_beat = 0;
      raw_active = 0;
      snap_req_ready <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      // transfers of this edge
      if (snap_req_valid && snap_req_ready) begin
        if (req_count < n_gates)
          check_request(req_count, snap_req_data);
        req_seen[req_count] = snap_req_data;
        if (req_count >= n_gates)
          plan_extra(req_count, snap_req_data);
        req_cycle[req_count] = cycle;
        req_count++;
      end
      if (snap_valid && snap_ready) begin
        beats_sent++;
        if (raw_active) begin
          raw_beat++;
          if (raw_beat == raw_burst_length) begin
            raw_beat = 0;
            raw_active = 0;
            raw_bursts_sent++;
          end
        end else begin
          if (send_beat == 0 && send_gate < MAX_GATES)
            first_beat_cycle[send_gate] = cycle;
          send_beat++;
          if (send_beat == gate_beats(send_gate)) begin
            last_beat_cycle[send_gate] = cycle;
            send_gate++;
            send_beat = 0;
          end
        end
      end
      while (send_gate < req_count && gate_beats(send_gate) == 0)
        send_gate++;

      // requests
      accept = req_count < req_allow && req_count < n_gates + n_extra;
      if (req_stalls) begin
        if (req_stall_left > 0) begin
          req_stall_left--;
          accept = 0;
        end else if ($urandom_range(0, 99) < 3) begin
          req_stall_left = $urandom_range(20, 400);
          accept = 0;
        end
      end
      snap_req_ready <= accept;

      // beats: a presented beat is held until it is taken
      if (!snap_valid || snap_ready) begin
        snap_valid <= 1'b0;
        snap_data <= {$urandom, $urandom};
        snap_last <= 1'($urandom);
        snap_tag <= 8'($urandom);
        if (beat_gaps && beat_gap_left > 0) begin
          beat_gap_left--;
        end else if (beat_gaps && $urandom_range(0, 99) < 6) begin
          beat_gap_left = ($urandom_range(0, 24) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 3);
        end else if (first_beat_gap && snap_valid && !raw_active && send_beat == 1) begin
          // one idle cycle after a gate's first beat
        end else if (!raw_active && send_gate < req_count
                     && cycle - req_cycle[send_gate] >= longint'(gate_delay[send_gate] - 1)
                     && !gate_hold[send_gate]) begin
          logic [75:0] beat;
          beat = beat_word(send_gate, send_beat);
          snap_valid <= 1'b1;
          snap_last <= beat[72];
          snap_tag <= beat[71:64];
          snap_data <= beat[63:0];
        end else if (raw_active || (raw_bursts_sent < raw_bursts_asked && send_gate >= req_count)) begin
          raw_active = 1;
          snap_valid <= 1'b1;
          snap_last <= (raw_beat == raw_burst_length - 1);
          snap_tag <= 8'h5A;
        end
      end
    end
  end

  // report consumer
  bit          consumer_on = 0;
  int          rpt_policy = 0;
  int          rpt_stall_left = 0;
  longint      rpt_release = -1;
  int          rpt_beats = 0;
  bit          rpt_stopped = 0;
  longint      rpt_cycle [0:MAX_GATES-1];
  logic [63:0] rpt_seen [0:2*MAX_GATES-1];

  function automatic void check_report_beat(int index, logic [63:0] data, logic last);
    int          report;
    bit          second;
    logic [63:0] expected;
    logic [63:0] mask;
    report = index / 2;
    second = index % 2;
    if (report >= n_reports) begin
      if (report - n_reports >= n_extra_reports) begin
        fail($sformatf("report beat %0d (%016h) beyond the case's %0d reports", index, data, n_reports));
      end else begin
        if (last !== second)
          fail($sformatf("report %0d beat %0d: rpt_last %b", report, second, last));
        if (!second && (int'(data[7:0]) != extra_report_track[report - n_reports]
                        || data[13] != is_reference(int'(data[7:0])) || data[14]))
          fail($sformatf("report %0d beat 0: %016h, expected track %0d", report, data,
                         extra_report_track[report - n_reports]));
      end
      return;
    end
    if (last !== second)
      fail($sformatf("report %0d beat %0d: rpt_last %b", report, second, last));
    expected = report_list[index];
    mask = '1;

    // the host-track run rewrites one track, whose later results the case does not hold
    if (ht_track >= 0 && ht_committed && int'(report_list[2 * report][7:0]) == ht_track) begin
      if (ht_drop_report < 0)
        ht_drop_report = report;
      else if (ht_next_report < 0 && report > ht_drop_report)
        ht_next_report = report;
      if (report == ht_drop_report) begin
        if (!second)
          expected[14] = 1'b1;
        else
          expected = predict_beat1(ht_words[0], ht_words[1], ht_words[2], ht_words[3],
                                   rpt_seen[2 * report], req_seen[ht_gate], case_gain);
      end else if (report == ht_next_report) begin
        if (second)
          expected = predict_beat1(ht_words[0], ht_words[1], ht_words[2], ht_words[3],
                                   rpt_seen[2 * report], req_seen[ht_next_gate], case_gain);
      end else begin
        mask = second ? 64'h0 : 64'h0000_0000_0000_60FF;
      end
    end

    if ((data & mask) !== (expected & mask))
      fail($sformatf("report %0d beat %0d: rpt_data %016h, expected %016h (track %0d)",
                     report, second, data, expected, report_list[2 * report][7:0]));
  endfunction

  always @(posedge clk_dsp) begin : report_consumer
    bit ready;
    if (!consumer_on) begin
      rpt_beats = 0;
      rpt_stopped = 0;
      rpt_stall_left = 0;
      rpt_ready <= 1'b0;
    end else begin
      if (rpt_valid && rpt_ready) begin
        check_report_beat(rpt_beats, rpt_data, rpt_last);
        if (rpt_beats < 2 * MAX_GATES)
          rpt_seen[rpt_beats] = rpt_data;
        if (rpt_beats % 2 == 0 && rpt_beats / 2 < MAX_GATES)
          rpt_cycle[rpt_beats / 2] = cycle;
        rpt_beats++;
        if (rpt_policy == 2 && rpt_beats % 2 == 1)
          rpt_stopped = 1;
      end
      ready = 1;
      if (rpt_policy == 1) begin
        if (rpt_stall_left > 0) begin
          rpt_stall_left--;
          ready = 0;
        end else if ($urandom_range(0, 99) < 4) begin
          rpt_stall_left = ($urandom_range(0, 9) == 0) ? $urandom_range(100, 800) : $urandom_range(1, 30);
          ready = 0;
        end
      end else if (rpt_policy == 2) begin
        ready = !rpt_stopped;
      end else if (rpt_policy == 3) begin
        ready = (rpt_beats % 2 == 1) || (cycle + 1 == rpt_release);
      end
      rpt_ready <= ready;
    end
  end

  // AHB-Lite master: single transfers, pipelined back to back
  typedef struct packed {
    logic        other;
    logic        write;
    logic [2:0]  size;
    logic [15:0] address;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t     ahb_queue [$];
  int          ahb_posted = 0;
  int          ahb_issued = 0;
  int          ahb_finished = 0;
  logic [1:0]  ahb_result [0:AHB_SLOTS-1];
  logic [31:0] ahb_rdata [0:AHB_SLOTS-1];
  bit          address_busy = 0;
  bit          data_busy = 0;
  ahb_op_t     address_op;
  ahb_op_t     data_op;
  int          address_id = 0;
  int          data_id = 0;
  int          other_left = 0;

  always @(posedge hclk or posedge ahb_reset_request) begin : ahb_master
    bit back_to_back;
    if (ahb_reset_request) begin
      if (data_busy) begin
        ahb_result[data_id % AHB_SLOTS] = RESULT_ABANDONED;
        ahb_finished++;
      end
      if (address_busy) begin
        ahb_result[address_id % AHB_SLOTS] = RESULT_ABANDONED;
        ahb_finished++;
      end
      data_busy = 0;
      address_busy = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      other_phase <= 1'b0;
      other_wait <= 1'b0;
    end else begin
      if (ahb_hresetn && (!data_busy || data_op.other) && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB: hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      if (ahb_hready) begin
        back_to_back = address_busy;
        if (data_busy) begin
          ahb_result[data_id % AHB_SLOTS] = ahb_hresp ? RESULT_ERROR : RESULT_OKAY;
          ahb_rdata[data_id % AHB_SLOTS] = ahb_hrdata;
          if (!ahb_hresp && !data_op.write && $isunknown(ahb_hrdata))
            fail($sformatf("AHB: unknown read data from %04h", data_op.address));
          ahb_finished++;
          data_busy = 0;
        end
        other_phase <= 1'b0;
        other_wait <= 1'b0;
        if (address_busy) begin
          data_busy = 1;
          data_op = address_op;
          data_id = address_id;
          address_busy = 0;
          ahb_hwdata <= data_op.write ? data_op.data : $urandom;
          if (data_op.other) begin
            other_left = $urandom_range(0, 3);
            other_phase <= 1'b1;
            other_wait <= (other_left > 0);
          end
        end
        if (ahb_queue.size() > 0) begin
          address_op = ahb_queue.pop_front();
          address_id = ahb_issued;
          ahb_issued++;
          address_busy = 1;
          ahb_hsel <= !address_op.other;
          // the next word of an incrementing run goes as SEQ
          if (back_to_back && !address_op.other && !data_op.other && address_op.write == data_op.write
              && address_op.size == data_op.size && address_op.address == data_op.address + 16'd4
              && address_op.address[9:0] != 10'd0)
            ahb_htrans <= 2'b11;
          else
            ahb_htrans <= 2'b10;
          ahb_haddr <= address_op.other ? 16'($urandom) : address_op.address;
          ahb_hwrite <= address_op.write;
          ahb_hsize <= address_op.size;
        end else begin
          // idle cycles carry junk that the slave must ignore
          ahb_hsel <= 1'($urandom);
          ahb_htrans <= 2'b00;
          ahb_haddr <= 16'($urandom);
          ahb_hwrite <= 1'($urandom);
          ahb_hsize <= 3'd2;
        end
      end else if (other_phase && other_left > 0) begin
        other_left--;
        other_wait <= (other_left > 0);
      end
    end
  end

  function automatic int ahb_post(logic write, logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                                  logic other = 1'b0);
    ahb_op_t op;
    op.other = other;
    op.write = write;
    op.size = size;
    op.address = address;
    op.data = data;
    ahb_queue.push_back(op);
    ahb_posted++;
    return ahb_posted - 1;
  endfunction

  task automatic ahb_wait(int id, output logic [1:0] result, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (ahb_finished <= id) begin
      @(negedge hclk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("AHB: access %0d never completed", id));
        finish_run();
      end
    end
    result = ahb_result[id % AHB_SLOTS];
    rdata = ahb_rdata[id % AHB_SLOTS];
  endtask

  function automatic string result_name(logic [1:0] result);
    case (result)
      RESULT_OKAY: return "OKAY";
      RESULT_ERROR: return "ERROR";
      default: return "abandoned";
    endcase
  endfunction

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, output logic [1:0] result);
    logic [31:0] unused;
    ahb_wait(ahb_post(1'b1, address, data), result, unused);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] result);
    ahb_wait(ahb_post(1'b0, address, 32'h0), result, data);
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    logic [1:0] result;
    ahb_write(address, data, result);
    if (result != RESULT_OKAY)
      fail($sformatf("AHB write %04h <- %08h: %s", address, data, result_name(result)));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [1:0]  result;
    logic [31:0] data;
    ahb_read(address, data, result);
    if (result != RESULT_OKAY)
      fail($sformatf("AHB read %04h: %s", address, result_name(result)));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read %04h: %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_error(logic write, logic [15:0] address, logic [2:0] size = 3'd2);
    logic [1:0]  result;
    logic [31:0] data;
    ahb_wait(ahb_post(write, address, 32'h1234_5678, size), result, data);
    if (result != RESULT_ERROR)
      fail($sformatf("AHB %s %04h size %0d: %s, expected ERROR", write ? "write" : "read", address, size,
                     result_name(result)));
  endtask

  // CTRL as last written by the bench
  logic [31:0] ctrl_now = 32'h0;

  task automatic write_ctrl(logic [31:0] value);
    ctrl_now = value;
    write_ok(REG_CTRL, value);
  endtask

  // protocol checks, off for a reset pulse that spans no clock edge
  bit reset_pulse = 0;

  always @(posedge clk_dsp) begin
    if (!rst_dsp_n && !test_mode && dsp_edges > 1) begin
      assert (!snap_ready && !snap_req_valid && !rpt_valid)
      else fail($sformatf("in reset: snap_ready %b snap_req_valid %b rpt_valid %b", snap_ready,
                          snap_req_valid, rpt_valid));
    end
    if (rst_dsp_n && dsp_edges > 3) begin
      assert (!$isunknown({snap_ready, snap_req_valid, rpt_valid}))
      else fail("unknown value on snap_ready, snap_req_valid or rpt_valid");
      assert (!snap_req_valid || !$isunknown(snap_req_data))
      else fail("unknown snap_req_data while valid");
      assert (!rpt_valid || !$isunknown({rpt_data, rpt_last}))
      else fail("unknown rpt_data while valid");
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn && !test_mode && hclk_edges > 1) begin
      assert (ahb_hreadyout === 1'b1)
      else fail("ahb_hreadyout not 1 in AHB reset");
    end
    if (ahb_hresetn && hclk_edges > 3) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
      else fail("unknown ahb_hreadyout or ahb_hresp");
    end
  end

  assert property (@(posedge clk_dsp) disable iff (!rst_dsp_n || reset_pulse)
                   snap_req_valid && !snap_req_ready |=> snap_req_valid && $stable(snap_req_data))
  else fail("snap_req_valid dropped or snap_req_data changed before its transfer");

  assert property (@(posedge clk_dsp) disable iff (!rst_dsp_n || reset_pulse)
                   rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data) && $stable(rpt_last))
  else fail("rpt_valid dropped or rpt_data changed before its transfer");

  assert property (@(posedge clk_dsp) disable iff (!rst_dsp_n || !map_on)
                   snap_valid && !snap_ready |=> snap_valid && $stable({snap_data, snap_last, snap_tag}))
  else fail("bench map: snapshot beat changed before its transfer");

  assert property (@(posedge hclk) disable iff (!ahb_hresetn)
                   ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
  else fail("AHB: first ERROR cycle not followed by the second");

  assert property (@(posedge hclk) disable iff (!ahb_hresetn)
                   ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
  else fail("AHB: ERROR completed without its first cycle");

  // watchdog
  initial begin
    #4_000_000;
    fail("watchdog: the run did not end in 4 ms of simulated time");
    finish_run();
  end

  // bench tasks
  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic wait_report_beats(int beats, int limit = 40000);
    int last_seen;
    int quiet;
    last_seen = rpt_beats;
    quiet = 0;
    while (rpt_beats < beats) begin
      @(negedge clk_dsp);
      if (rpt_beats != last_seen) begin
        last_seen = rpt_beats;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > limit) begin
        fail($sformatf("no report for %0d cycles: %0d of %0d report beats, %0d of %0d requests, %0d beats sent",
                       limit, rpt_beats, beats, req_count, n_gates, beats_sent));
        finish_run();
      end
    end
  endtask

  task automatic wait_requests(int count, int limit = 40000);
    int waited;
    waited = 0;
    while (req_count < count) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d did not come in %0d cycles", count - 1, limit));
        finish_run();
      end
    end
  endtask

  // case writes, pipelined, with any extra writes just before the final CTRL write
  logic [47:0] host_extra [$];

  task automatic host_setup();
    int first;
    int last;
    int count;
    logic [1:0]  result;
    logic [31:0] unused;
    first = ahb_posted;
    count = 0;
    for (int i = 0; i < n_host; i++) begin
      if (i == n_host - 1) begin
        foreach (host_extra[j]) begin
          void'(ahb_post(1'b1, host_extra[j][47:32], host_extra[j][31:0]));
          count++;
        end
      end
      if (host_list[i][47:32] == REG_CTRL)
        ctrl_now = host_list[i][31:0];
      if (i % 7 == 3)
        void'(ahb_post(1'($urandom), 16'($urandom), $urandom, 3'd2, 1'b1));
      void'(ahb_post(1'b1, host_list[i][47:32], host_list[i][31:0]));
      count++;
      if (count % 256 == 0) begin
        ahb_wait(ahb_posted - 128, result, unused);
      end
    end
    last = ahb_posted - 1;
    for (int id = first; id <= last; id++) begin
      ahb_wait(id, result, unused);
      if (result != RESULT_OKAY)
        fail($sformatf("host setup write %0d: %s", id - first, result_name(result)));
    end
  endtask

  // traffic
  int  traffic_epoch = 0;
  bit  stop_written = 0;

  task automatic start_traffic(int allow, int stop_count, int extra_latency = 0);
    map_on = 0;
    consumer_on = 0;
    wait_dsp(3);
    req_allow = allow;
    n_extra = 0;
    n_extra_reports = 0;
    for (int g = 0; g < MAX_GATES; g++) begin
      gate_hold[g] = 0;
      gate_delay[g] = case_latency + ((extra_latency > 0) ? $urandom_range(0, extra_latency) : 0);
    end
    stop_written = 0;
    traffic_epoch++;
    map_on = 1;
    consumer_on = 1;
    if (stop_count > 0) begin
      fork
        stop_after_last(traffic_epoch, stop_count);
      join_none
    end
  endtask

  // the case expects CTRL.enable cleared once its last gate is requested
  task automatic stop_after_last(int epoch, int count);
    while (req_count < count && traffic_epoch == epoch)
      @(negedge clk_dsp);
    if (traffic_epoch == epoch) begin
      write_ctrl(ctrl_now & ~32'h1);
      stop_written = 1;
    end
  endtask

  task automatic wait_stop();
    int waited;
    waited = 0;
    while (!stop_written) begin
      @(negedge hclk);
      waited++;
      if (waited > 20000) begin
        fail("CTRL.enable was never cleared after the last request");
        finish_run();
      end
    end
  endtask

  // idle: no calibration pass pending. A gate that the block requests after the
  // case's last one is never answered, and its pass then stays pending. The passes
  // of the case's gates come first and take at most 100 cycles each.
  task automatic wait_idle(bit bank_known = 1);
    logic [1:0]  result;
    logic [31:0] status;
    bit          pending_before;
    for (int poll = 0; poll < 60; poll++) begin
      ahb_read(REG_STATUS, status, result);
      if (result == RESULT_OKAY && status[2] == 1'b0) begin
        wait_dsp(50);

        // every accepted gate is answered, so only a request at the port can be outstanding
        pending_before = snap_req_valid;
        ahb_read(REG_STATUS, status, result);
        if (!pending_before && !snap_req_valid)
          if (result != RESULT_OKAY || status[31:1] != 31'd0)
            fail($sformatf("STATUS %08h when idle", status));
        if (bank_known && status[0] != ctrl_now[2])
          fail($sformatf("STATUS %08h with CTRL.bank_select %0d", status, ctrl_now[2]));
        return;
      end
      wait_dsp(20);
    end
    if (result == RESULT_OKAY && status[1] && snap_req_valid && !snap_req_ready) begin
      $display("a request beyond the case is left unanswered; its pass stays pending");
      wait_dsp(500);
      return;
    end
    fail($sformatf("STATUS %08h: a calibration pass stays pending", status));
  endtask

  function automatic logic [31:0] readback_word(int track, int word);
    for (int i = 0; i < n_readback; i++)
      if (readback_list[i][47:32] == TRACK_BASE + 16'(16 * track + 4 * word))
        return readback_list[i][31:0];
    fail($sformatf("readback.hex has no word %0d of track %0d", word, track));
    return 32'h0;
  endfunction

  task automatic check_readback(int skip_track = -1);
    int          ids [$];
    logic [1:0]  result;
    logic [31:0] data;
    int          checked;
    checked = 0;
    for (int i = 0; i < n_readback; i++) begin
      logic [15:0] address;
      address = readback_list[i][47:32];
      if (skip_track >= 0 && address >= TRACK_BASE + 16 * skip_track && address < TRACK_BASE + 16 * skip_track + 16)
        ids.push_back(-1);
      else
        ids.push_back(ahb_post(1'b0, address, 32'h0));
    end
    for (int i = 0; i < n_readback; i++) begin
      if (ids[i] < 0)
        continue;
      ahb_wait(ids[i], result, data);
      checked++;
      if (result != RESULT_OKAY)
        fail($sformatf("readback %04h: %s", readback_list[i][47:32], result_name(result)));
      else if (data !== readback_list[i][31:0])
        fail($sformatf("readback %04h: %08h, expected %08h", readback_list[i][47:32], data,
                       readback_list[i][31:0]));
    end
    $display("readback: %0d words checked", checked);
  endtask

  task automatic check_totals(bit whole_case = 1);
    if (req_count != n_gates)
      fail($sformatf("%0d requests taken, the case has %0d", req_count, n_gates));
    if (beats_sent != n_beats)
      fail($sformatf("%0d beats taken, the case has %0d", beats_sent, n_beats));
    if (rpt_beats != 2 * n_reports)
      fail($sformatf("%0d report beats, the case has %0d", rpt_beats, 2 * n_reports));
    if (whole_case) begin
      read_expect(REG_FRAME_ERRORS, meta[5]);
      read_expect(REG_GATE_COUNT, meta[6]);
    end
  endtask

  // STATUS and GATE_COUNT while gates are in flight
  task automatic check_in_flight();
    int          taken;
    int          sent;
    bit          busy;
    logic [1:0]  result;
    logic [31:0] data;
    wait_requests((n_gates < 8) ? n_gates : 8, 60000);
    busy = send_gate < req_count;
    ahb_read(REG_STATUS, data, result);
    if (result != RESULT_OKAY || (busy && send_gate < req_count && data[1] != 1'b1))
      fail($sformatf("STATUS %08h %s with gates outstanding", data, result_name(result)));
    taken = rpt_beats / 2;
    ahb_read(REG_GATE_COUNT, data, result);
    sent = send_gate;
    if (result != RESULT_OKAY || int'(data) < taken || int'(data) > sent)
      fail($sformatf("GATE_COUNT %0d in flight, with %0d reports taken and %0d gates sent", data, taken, sent));
  endtask

  // a case that pauses before gate P: CTRL.enable is cleared once request P - 1 is
  // taken. Gate P - 2 is held until then, so that its pass cannot resolve and let
  // the weights of gate P start before the pause.
  task automatic pause_case();
    logic [1:0]  result;
    logic [31:0] status;
    wait_requests(pause_gate, 60000);
    write_ctrl(ctrl_now & ~32'h1);
    gate_hold[pause_gate - 2] = 0;
    for (int poll = 0; ; poll++) begin
      ahb_read(REG_STATUS, status, result);
      if (send_gate >= pause_gate && result == RESULT_OKAY && status[2:1] == 2'b00)
        break;
      if (poll > 400) begin
        fail($sformatf("pause before gate %0d: STATUS %08h, %0d gates sent", pause_gate, status, send_gate));
        finish_run();
      end
      wait_dsp(20);
    end
    if (req_count != pause_gate || snap_req_valid)
      fail($sformatf("gate requested while CTRL.enable was 0 (%0d requests)", req_count));
    write_ctrl(meta[9]);
  endtask

  // a whole case: setup, traffic, stop, readback
  task automatic run_whole_case(int extra_latency = 0, int skip_track = -1);
    start_traffic(n_gates, n_gates, extra_latency);
    if (pause_gate > 0)
      gate_hold[pause_gate - 2] = 1;
    host_setup();
    check_in_flight();
    if (pause_gate > 0)
      pause_case();
    wait_report_beats(2 * n_reports);
    wait_stop();
    wait_dsp(20);
    wait_idle();
    check_readback(skip_track);
    check_totals();
  endtask

  task automatic power_on();
    rst_dsp_n = 1'b0;
    ahb_reset_request = 1'b1;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n = 1'b1;
    @(negedge hclk);
    ahb_reset_request = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    read_expect(REG_ID, ID_VALUE);
  endtask

  // The case's 20 cycles hide the wait of a request for the calibration pass of
  // the gate two before it, so the map answers at the top of the latency range
  // that the interface gives
  localparam int WORKLOAD_LATENCY = 64;
  localparam int GATE_CYCLES_LIMIT = 160;

  // the backlog case's window: reports 4 to 17 are those of gates 4 to 17,
  // before gate 18, its first discarded gate, and before the pause at gate 32
  localparam int BACKLOG_WINDOW_FIRST = 4;
  localparam int BACKLOG_WINDOW_LAST = 17;

  // both resets, as at power-on, between the parts of a run
  task automatic restart();
    map_on = 0;
    consumer_on = 0;
    power_on();
  endtask

  // mean cycles a gate between the first report beats of two reports, rounded up
  function automatic int gate_cycles(int first, int last);
    longint span;
    int     gates;
    gates = last - first;
    span = rpt_cycle[last] - rpt_cycle[first];
    $display("steady state: %0d gates in %0d cycles", gates, span);
    return int'((span + gates - 1) / gates);
  endfunction

  // runs
  task automatic test_workload();
    longint least;
    longint most;
    int     first;
    int     gates;
    load_case("workload");
    if (!$value$plusargs("map_latency=%d", case_latency))
      case_latency = WORKLOAD_LATENCY;
    run_whole_case();

    // request accepted to first beat taken
    least = first_beat_cycle[0] - req_cycle[0];
    most = least;
    for (int g = 1; g < n_gates; g++) begin
      if (first_beat_cycle[g] - req_cycle[g] < least)
        least = first_beat_cycle[g] - req_cycle[g];
      if (first_beat_cycle[g] - req_cycle[g] > most)
        most = first_beat_cycle[g] - req_cycle[g];
    end
    $display("map latency %0d: first beats taken %0d to %0d cycles after their requests", case_latency, least, most);
    first = 4;
    gates = n_reports - 1 - first;
    if (gates < 64) begin
      fail($sformatf("workload has %0d gates in steady state, at least 64 are needed", gates));
    end else begin
      $display("FIGURE gate_cycles %0d", gate_cycles(first, n_reports - 1));
    end
  endtask

  task automatic test_update();
    int worst;
    int latency;
    load_case("update");
    case_latency = 1;
    start_traffic(1, n_gates);
    host_setup();
    for (int g = 0; g < n_gates; g++) begin
      wait_report_beats(2 * (g + 1));
      wait_dsp(100);
      req_allow = g + 2;
    end
    wait_stop();
    wait_idle();
    check_readback();
    check_totals();
    if (n_reports != n_gates) begin
      fail("update case has discarded gates");
      return;
    end
    worst = 0;
    for (int g = 0; g < n_gates; g++) begin
      latency = int'(rpt_cycle[g] - last_beat_cycle[g]);
      $display("gate %0d: %0d cycles from its last beat to its report", g, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE update_cycles %0d", worst);

    // each later gate's report is pushed on the edge that takes the first beat of
    // the report before it; the edge is swept over the push edge and its neighbours
    begin
      int offsets [3] = '{-1, 0, 1};
      int gate;
      n_extra = 4;
      rpt_policy = 3;
      stop_written = 0;
      fork
        stop_after_last(traffic_epoch, n_gates + n_extra);
      join_none
      write_ctrl(ctrl_now | 32'h1);
      for (int e = 0; e < n_extra; e++) begin
        gate = n_gates + e;
        req_allow = gate + 1;
        wait_requests(gate + 1, 2000);
        while (send_gate <= gate)
          @(negedge clk_dsp);
        if (e > 0) begin
          rpt_release = last_beat_cycle[gate] + worst - 2 + offsets[e - 1];
          wait_report_beats(2 * (n_reports + e), 400);
          if (rpt_cycle[n_reports + e - 1] != rpt_release)
            fail($sformatf("report %0d taken at cycle %0d, released for %0d", n_reports + e - 1,
                           rpt_cycle[n_reports + e - 1], rpt_release));
        end
      end
      rpt_policy = 0;
      wait_report_beats(2 * (n_reports + n_extra_reports), 400);
      wait_stop();
      wait_dsp(50);
      read_expect(REG_GATE_COUNT, meta[6] + 32'(n_extra_reports));
      $display("extra gates: %0d reports, the first beats taken %0d, %0d and %0d cycles from the push",
               n_extra_reports, offsets[0], offsets[1], offsets[2]);
    end
  endtask

  task automatic test_case(string name);
    load_case(name);
    run_whole_case();
  endtask

  task automatic test_framing();
    int damaged;
    load_case("framing");
    run_whole_case();

    // each damaged gate's track is requested again later
    damaged = 0;
    for (int g = 0; g < n_gates; g++) begin
      bit broken;
      int count;
      int track;
      broken = 0;
      count = int'(gate_list[g][47:32]);
      track = int'(gate_list[g][31:24]);
      for (int b = 0; b < count; b++) begin
        logic [75:0] beat;
        beat = beat_list[gate_first_beat[g] + b];
        if (int'(beat[71:64]) != track || (beat[72] && b != 143) || (b == 143 && !beat[72]))
          broken = 1;
      end
      if (broken) begin
        bit again;
        damaged++;
        again = 0;
        for (int later = g + 1; later < req_count; later++)
          if (int'(req_seen[later][31:24]) == track)
            again = 1;
        if (!again)
          fail($sformatf("track %0d not requested again after its damaged gate %0d", track, g));
      end
    end
    $display("framing: %0d damaged gates, FRAME_ERRORS expected %0d", damaged, meta[5]);
    if (damaged == 0)
      fail("framing case has no damaged gate");

    // four more gates after the case, one of them a single beat with snap_last
    // that arrives while the reference gate before it is in its calibration slot
    begin
      int stalled;
      int waited;
      n_extra = 4;
      req_allow = n_gates + n_extra;
      stop_written = 0;
      fork
        stop_after_last(traffic_epoch, n_gates + n_extra);
      join_none
      write_ctrl(ctrl_now | 32'h1);
      stalled = 0;
      waited = 0;
      while (req_count < n_gates + n_extra || rpt_beats < 2 * (n_reports + n_extra_reports)) begin
        @(negedge clk_dsp);
        if (snap_valid && !snap_ready)
          stalled++;
        if (++waited > 20000) begin
          fail($sformatf("extra gates: %0d of %0d requests, %0d of %0d report beats", req_count,
                         n_gates + n_extra, rpt_beats, 2 * (n_reports + n_extra_reports)));
          finish_run();
        end
      end
      wait_stop();
      wait_dsp(50);
      if (n_extra_reports == n_extra)
        fail("no reference gate among the extra gates");
      read_expect(REG_FRAME_ERRORS, meta[5] + 32'(n_extra - n_extra_reports));
      read_expect(REG_GATE_COUNT, meta[6] + 32'(n_extra_reports));
      $display("extra gates: %0d whole, %0d of one beat, %0d cycles with a beat waiting on snap_ready",
               n_extra_reports, n_extra - n_extra_reports, stalled);
    end
  endtask

  task automatic test_stalls();
    load_case("workload");
    req_stalls = 1;
    beat_gaps = 1;
    rpt_policy = 1;
    run_whole_case(300);
    req_stalls = 0;
    beat_gaps = 0;
    rpt_policy = 0;
  endtask

  task automatic test_backlog();
    int cycles;
    int gates;
    bit whole;
    load_case("backlog");
    beats_held = 0;
    first_beat_gap = 1;
    run_whole_case();
    first_beat_gap = 0;

    // a gate's first beat must have waited for a half, in the port's skid entry
    $display("backlog: %0d cycles with a beat held on snap_ready", beats_held);
    if (beats_held == 0)
      fail("no beat was held: the snapshot halves never backed up");

    // the same case at the top of the latency range, from power-on
    restart();
    load_case("backlog");
    case_latency = WORKLOAD_LATENCY;
    $display("backlog: map latency %0d", case_latency);
    run_whole_case();
    whole = 1;
    for (int r = 0; r <= BACKLOG_WINDOW_LAST; r++)
      if (report_list[2 * r][7:0] != gate_list[r][31:24])
        whole = 0;
    if (!whole || pause_gate <= BACKLOG_WINDOW_LAST + 1) begin
      fail($sformatf("backlog: gates 0 to %0d are not all whole gates before the pause", BACKLOG_WINDOW_LAST));
    end else begin
      cycles = gate_cycles(BACKLOG_WINDOW_FIRST, BACKLOG_WINDOW_LAST);
      $display("FIGURE backlog_gate_cycles %0d", cycles);
      if (cycles > GATE_CYCLES_LIMIT)
        fail($sformatf("backlog at map latency %0d: %0d cycles a gate, over %0d", case_latency, cycles,
                       GATE_CYCLES_LIMIT));
    end

    // every gate a calibrating reference gate, at the case's 64 cycles
    restart();
    load_case("reference");
    run_whole_case();
    gates = n_reports - 1 - 4;
    if (gates < 40) begin
      fail($sformatf("reference case has %0d gates in steady state, at least 40 are needed", gates));
    end else begin
      cycles = gate_cycles(4, n_reports - 1);
      $display("FIGURE reference_gate_cycles %0d", cycles);
      if (cycles > GATE_CYCLES_LIMIT)
        fail($sformatf("reference case at map latency %0d: %0d cycles a gate, over %0d", case_latency, cycles,
                       GATE_CYCLES_LIMIT));
    end
  endtask

  task automatic check_reset_registers();
    read_expect(REG_CTRL, 32'h0000_0000);
    read_expect(REG_STATUS, 32'h0000_0000);
    read_expect(REG_FRAME_ERRORS, 32'h0000_0000);
    read_expect(REG_GATE_COUNT, 32'h0000_0000);
    read_expect(REG_FILTER_GAIN, 32'h1040_1040);
    read_expect(REG_ANGLE_SCALE, 32'h2000_2000);
    read_expect(REG_CAL_THRESHOLD, 32'h0000_1000);
    read_expect(REG_CAL_CONFIG, 32'h0000_1003);
    read_expect(REG_ID, ID_VALUE);
  endtask

  task automatic test_dsp_reset();
    int          id;
    int          waited;
    logic [1:0]  result;
    logic [31:0] data;
    bit          request_seen;

    load_case("traffic");
    start_traffic(n_gates, 0);
    host_setup();

    // hold a report after its first beat, then wait for a gate half sent
    wait_report_beats(8);
    rpt_policy = 2;
    waited = 0;
    while (!(rpt_stopped && rpt_valid && snap_valid && send_beat >= 30 && send_beat <= 110)) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no point with a report half taken and a gate half sent (report stopped %b, beat %0d)",
                       rpt_stopped, send_beat));
        finish_run();
      end
    end
    $display("reset with report beat %0d taken and beat %0d of gate %0d sent", rpt_beats, send_beat, send_gate);

    // an access left waiting, then the reset
    @(negedge hclk);
    id = ahb_post(1'b0, REG_GATE_COUNT, 32'h0);
    waited = 0;
    while (!(data_busy && data_id == id)) begin
      @(negedge hclk);
      if (++waited > 10) begin
        fail("AHB access did not reach its data phase");
        finish_run();
      end
    end
    if (ahb_hreadyout !== 1'b0)
      fail("register read completed without a wait state");
    #1.7;
    rst_dsp_n = 1'b0;
    map_on = 0;
    consumer_on = 0;
    rpt_policy = 0;

    ahb_wait(id, result, data);
    if (result != RESULT_ERROR)
      fail($sformatf("access waiting at the reset ended %s, expected ERROR", result_name(result)));

    // new accesses while the reset lasts
    expect_error(1'b0, REG_CTRL);
    expect_error(1'b0, TRACK_BASE + 16'h0010);
    expect_error(1'b1, REG_ANGLE_SCALE);
    expect_error(1'b1, TRACK_BASE);
    wait_dsp(20);

    // release off both clocks, with an access in the next hclk cycle
    @(negedge hclk);
    #2.9;
    rst_dsp_n = 1'b1;
    id = ahb_post(1'b0, REG_ID, 32'h0);
    ahb_wait(id, result, data);
    $display("access in the first cycle after the reset: %s", result_name(result));
    if (result == RESULT_OKAY && data !== ID_VALUE)
      fail($sformatf("first read after the reset returned %08h", data));
    if (result == RESULT_ABANDONED)
      fail("first access after the reset abandoned");
    for (int tries = 0; result != RESULT_OKAY; tries++) begin
      if (tries > 30) begin
        fail("registers still answer ERROR long after the reset");
        finish_run();
      end
      ahb_read(REG_ID, data, result);
    end
    check_reset_registers();

    // active bits are cleared: enable alone requests nothing
    write_ctrl(32'h1);
    request_seen = 0;
    for (int i = 0; i < 800; i++) begin
      @(negedge clk_dsp);
      if (snap_req_valid)
        request_seen = 1;
    end
    if (request_seen)
      fail("gate requested after the reset before any track was written");
    write_ctrl(32'h0);

    // the whole case again
    run_whole_case();
    check_test_mode();
    edgeless_reset();
  endtask

  // A reset pulse that test_mode ends before the next clk_dsp edge, during a
  // reference gate's calibration slot. Every control flop must clear without
  // an edge, so the case run again from host.hex must give its own results.
  task automatic edgeless_reset();
    int gate;
    int waited;
    load_case("framing");
    gate = -1;
    for (int g = 0; g < n_gates && gate < 0; g++)
      if (is_reference(int'(gate_list[g][31:24])) && gate_list[g][47:32] == 16'd144)
        gate = g;
    if (gate < 0 || !case_ctrl[1]) begin
      fail("framing case has no calibrating reference gate");
      finish_run();
    end
    start_traffic(n_gates, 0);
    host_setup();
    waited = 0;
    while (send_gate <= gate) begin
      @(negedge clk_dsp);
      if (++waited > 20000) begin
        fail($sformatf("reference gate %0d never sent", gate));
        finish_run();
      end
    end

    // the calibration slot's products reach the calibrator from about 9 to 24
    // cycles after the gate's last beat
    while (cycle < last_beat_cycle[gate] + 16)
      @(negedge clk_dsp);
    reset_pulse = 1;
    #1.0;
    rst_dsp_n = 1'b0;
    #1.0;
    test_mode = 1'b1;
    #1.0;
    rst_dsp_n = 1'b1;
    map_on = 0;
    consumer_on = 0;
    $display("reset pulse ended by test_mode %0d cycles after the last beat of reference gate %0d",
             cycle - last_beat_cycle[gate], gate);
    wait_dsp(4);
    test_mode = 1'b0;
    reset_pulse = 0;
    wait_dsp(50);
    check_reset_registers();
    run_whole_case();
  endtask

  // edges from the end of the clk_dsp reset to snap_ready at 1
  task automatic edges_to_ready(output int edges);
    edges = 0;
    while (snap_ready !== 1'b1 && edges < 20) begin
      @(posedge clk_dsp);
      edges++;
    end
  endtask

  // test_mode holds every internal reset inactive, with no synchroniser delay
  task automatic check_test_mode();
    int          normal_edges;
    int          test_edges;
    logic [31:0] words [0:3];

    map_on = 0;
    consumer_on = 0;
    wait_dsp(20);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    wait_dsp(10);
    #1.3;
    rst_dsp_n = 1'b1;
    edges_to_ready(normal_edges);
    wait_dsp(10);

    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    wait_dsp(10);
    #1.3;
    test_mode = 1'b1;
    edges_to_ready(test_edges);
    $display("snap_ready %0d edges after the reset ends, %0d after test_mode rises", normal_edges, test_edges);
    if (test_edges >= normal_edges)
      fail($sformatf("test_mode did not end the clk_dsp reset at once: snap_ready after %0d edges, %0d after rst_dsp_n",
                     test_edges, normal_edges));

    // rst_dsp_n and ahb_hresetn low reset nothing while test_mode is 1
    write_ok(REG_FILTER_GAIN, 32'h0BAD_CAFE);
    read_expect(REG_FILTER_GAIN, 32'h0BAD_CAFE);
    words = '{32'h1357_2468, 32'h0F0F_7070, 32'hA5A5_5A5A, 32'h0300_0044};
    for (int w = 0; w < 3; w++)
      write_ok(TRACK_BASE + 16'(16 * 9 + 4 * w), words[w]);
    @(negedge hclk);
    ahb_reset_request = 1'b1;
    repeat (3) @(negedge hclk);
    ahb_reset_request = 1'b0;
    repeat (2) @(negedge hclk);
    write_ok(TRACK_BASE + 16'(16 * 9 + 12), words[3]);
    for (int w = 0; w < 4; w++)
      read_expect(TRACK_BASE + 16'(16 * 9 + 4 * w), words[w]);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    wait_dsp(5);
    test_mode = 1'b0;
    wait_dsp(5);
    read_expect(REG_FILTER_GAIN, 32'h0BAD_CAFE);
  endtask

  task automatic test_ahb_reset();
    logic [15:0] spare;
    logic [31:0] spare_value;
    logic [31:0] data;
    logic [1:0]  result;
    int          old_id;
    int          write_id;
    int          read_id;
    int          waited;

    load_case("traffic");
    // a calibration word of the bank not in use: rewriting it changes no result
    spare = CAL_BASE + 16'(8 * (32 * (1 - int'(case_ctrl[2])) + 5));
    if (!host_cal_known[(spare - CAL_BASE) >> 2]) begin
      fail("traffic case does not load the spare calibration word");
      finish_run();
    end
    spare_value = host_cal[(spare - CAL_BASE) >> 2];

    start_traffic(n_gates, n_gates);
    host_setup();
    check_in_flight();

    for (int round = 0; round < 2; round++) begin
      wait_report_beats(8 + 12 * round);
      @(negedge hclk);
      old_id = ahb_post(1'b0, REG_ID, 32'h0);
      waited = 0;
      while (!(data_busy && data_id == old_id && ahb_hreadyout == 1'b0)) begin
        @(negedge hclk);
        if (++waited > 10) begin
          fail("AHB access did not wait in its data phase");
          finish_run();
        end
      end
      repeat (2 * round) @(negedge hclk);
      #2.3;
      ahb_reset_request = 1'b1;
      ahb_wait(old_id, result, data);
      if (result != RESULT_ABANDONED)
        fail($sformatf("access at the AHB reset: %s", result_name(result)));
      repeat (3) @(negedge hclk);

      // released at the next edge, which also starts the first transfer
      ahb_reset_request = 1'b0;
      write_id = ahb_post(1'b1, spare, spare_value ^ 32'h5A5A_0F0F);
      read_id = ahb_post(1'b0, spare, 32'h0);
      @(posedge hclk);
      #0.1;
      if (!(ahb_hresetn && ahb_htrans == 2'b10 && ahb_haddr == spare))
        fail("first transfer after the AHB reset not in the first cycle");
      ahb_wait(write_id, result, data);
      if (result != RESULT_OKAY)
        fail($sformatf("write after the AHB reset: %s", result_name(result)));
      ahb_wait(read_id, result, data);
      if (result != RESULT_OKAY)
        fail($sformatf("read-back after the AHB reset: %s", result_name(result)));
      else if (data !== (spare_value ^ 32'h5A5A_0F0F))
        fail($sformatf("read-back after the AHB reset: %08h, expected %08h%s", data, spare_value ^ 32'h5A5A_0F0F,
                       (data == ID_VALUE) ? " (the abandoned read's answer)" : ""));
      write_ok(spare, spare_value);
      read_expect(spare, spare_value);
    end

    wait_report_beats(2 * n_reports);
    wait_stop();
    wait_dsp(20);
    wait_idle();
    check_readback();
    check_totals();
  endtask

  task automatic test_host_track();
    logic [1:0]  result;
    logic [31:0] data;
    int          waited;

    load_case("traffic");
    for (int g = 6; g < n_gates && ht_track < 0; g++) begin
      int track;
      track = int'(gate_list[g][31:24]);
      if (!host_track_known[track] || host_track_words[track][3][17])
        continue;
      for (int later = g + 1; later < n_gates; later++) begin
        if (int'(gate_list[later][31:24]) == track) begin
          ht_track = track;
          ht_gate = g;
          ht_next_gate = later;
          break;
        end
      end
    end
    if (ht_track < 0 || n_reports != n_gates) begin
      fail("traffic case has no gate to overwrite");
      finish_run();
    end

    // the host's state: other range and Doppler, same angles, so the same steering bin
    ht_words[0] = host_track_words[ht_track][0] + 32'h0000_0300;
    ht_words[1] = host_track_words[ht_track][1];
    ht_words[2] = {host_track_words[ht_track][2][31:16], host_track_words[ht_track][2][15:0] + 16'h0510};
    ht_words[3] = host_track_words[ht_track][3] ^ 32'h5A00_0000;
    $display("track %0d rewritten during gate %0d; its next gate is %0d", ht_track, ht_gate, ht_next_gate);

    start_traffic(n_gates, n_gates);
    gate_hold[ht_gate] = 1;
    gate_hold[ht_next_gate] = 1;
    host_setup();

    // the commit waits for the report of the gate before, so that another
    // gate's completion falls between the state read and the commit
    wait_requests(ht_gate + 1);
    wait_report_beats(2 * ht_gate);
    for (int w = 0; w < 4; w++)
      write_ok(TRACK_BASE + 16'(16 * ht_track + 4 * w), ht_words[w]);
    ht_committed = 1;
    gate_hold[ht_gate] = 0;

    // the dropped report, then the table before the next gate can write
    waited = 0;
    while (!(ht_drop_report >= 0 && rpt_beats >= 2 * ht_drop_report + 2)) begin
      @(negedge clk_dsp);
      if (++waited > 40000) begin
        fail("no report for the rewritten track");
        finish_run();
      end
    end
    if (ht_drop_report != ht_gate)
      fail($sformatf("dropped report is report %0d, expected %0d", ht_drop_report, ht_gate));
    for (int w = 0; w < 4; w++)
      read_expect(TRACK_BASE + 16'(16 * ht_track + 4 * w), ht_words[w]);
    gate_hold[ht_next_gate] = 0;

    wait_report_beats(2 * n_reports);
    if (ht_next_report != ht_next_gate)
      fail($sformatf("next report of the track is report %0d, expected %0d", ht_next_report, ht_next_gate));
    wait_stop();
    wait_dsp(20);
    wait_idle();
    check_readback(ht_track);
    check_totals();

    // a commit that clears a track's active bit, then the scan over the tracks left
    begin
      int quiet;
      int pending;
      int previous;
      int expected;
      int waited;
      bit seen [0:255];

      quiet = int'(gate_list[1][31:24]);
      if (quiet == ht_track)
        quiet = int'(gate_list[2][31:24]);
      pending = snap_req_valid ? int'(snap_req_data[31:24]) : -1;
      for (int w = 0; w < 4; w++)
        write_ok(TRACK_BASE + 16'(16 * quiet + 4 * w), (w == 3) ? readback_word(quiet, 3) & ~32'h0001_0000
                                                                : readback_word(quiet, w));
      read_expect(TRACK_BASE + 16'(16 * quiet + 12), readback_word(quiet, 3) & ~32'h0001_0000);

      n_extra = 6;
      req_allow = n_gates + n_extra;
      stop_written = 0;
      fork
        stop_after_last(traffic_epoch, n_gates + n_extra);
      join_none
      write_ctrl(ctrl_now | 32'h1);
      waited = 0;
      while (req_count < n_gates + n_extra || rpt_beats < 2 * (n_reports + n_extra_reports)) begin
        @(negedge clk_dsp);
        if (++waited > 20000) begin
          fail($sformatf("after the commit: %0d of %0d requests", req_count, n_gates + n_extra));
          finish_run();
        end
      end
      wait_stop();

      // a request already at the port may still name the track; none after it may
      previous = int'(req_seen[n_gates - 1][31:24]);
      for (int t = 0; t < 256; t++)
        seen[t] = 0;
      for (int e = 0; e < n_extra; e++) begin
        logic [31:0] request;
        logic [31:0] state_range;
        logic [31:0] state_doppler;
        int          track;
        request = req_seen[n_gates + e];
        track = int'(request[31:24]);
        if (e == 0 && pending >= 0) begin
          expected = pending;
        end else begin
          expected = -1;
          for (int step = 1; step <= 256 && expected < 0; step++) begin
            int candidate;
            candidate = (previous + step) % 256;
            if (candidate != quiet && host_track_known[candidate] && host_track_words[candidate][3][16])
              expected = candidate;
          end
        end
        if (track != expected)
          fail($sformatf("request %0d after the commit is for track %0d, expected %0d", e, track, expected));
        state_range = readback_word(track, 0);
        state_doppler = readback_word(track, 2);
        if (!seen[track] && track != ht_track && track != quiet
            && request !== {8'(track), state_doppler[15:4], state_range[15:4]})
          fail($sformatf("first request of track %0d after the case: %08h", track, request));
        seen[track] = 1;
        previous = track;
      end
      $display("track %0d made inactive: %0d requests after it, the last for track %0d", quiet, n_extra, previous);
    end
  endtask

  task automatic test_bank_switch();
    int          switch_delay;
    int          gate;
    int          old_bank;
    int          new_bank;
    int          ids [64];
    logic [31:0] bank_words [0:63];
    logic [1:0]  result;
    logic [31:0] data;
    int          waited;

    if (!$value$plusargs("switch_delay=%d", switch_delay))
      switch_delay = 40;
    load_case("workload");
    if (!case_ctrl[1])
      fail("workload case does not enable calibration");
    old_bank = int'(case_ctrl[2]);
    new_bank = 1 - old_bank;

    // a reference gate whose peak cell needed a shift: its centre cell passes the threshold
    gate = -1;
    for (int r = 12; r < n_reports - 1 && gate < 0; r++)
      if (report_list[2 * r][13] && report_list[2 * r][25:21] != 5'd0)
        gate = r;
    if (gate < 0 || n_reports != n_gates) begin
      fail("workload case has no strong reference gate to switch banks in");
      finish_run();
    end
    $display("bank switch after reference gate %0d (track %0d)", gate, report_list[2 * gate][7:0]);

    // the other bank gets known contents
    for (int c = 0; c < 32; c++) begin
      bank_words[2 * c] = host_cal_known[2 * (32 * old_bank + c)] ? host_cal[2 * (32 * old_bank + c)] : 32'h7FFF_0000;
      bank_words[2 * c + 1] = 32'h0003_FFFD ^ 32'(c);
      host_extra.push_back({CAL_BASE + 16'(8 * (32 * new_bank + c)), bank_words[2 * c]});
      host_extra.push_back({CAL_BASE + 16'(8 * (32 * new_bank + c) + 4), bank_words[2 * c + 1]});
    end

    start_traffic(gate + 1, 0);
    host_setup();
    host_extra.delete();

    // with CTRL.enable at 0 the gate's pass runs as soon as its centre cell is
    // measured, so the switch below can land in the middle of that pass
    wait_requests(gate + 1, 60000);
    write_ctrl(ctrl_now & ~32'h1);
    waited = 0;
    while (send_gate <= gate) begin
      @(negedge clk_dsp);
      if (++waited > 60000) begin
        fail("reference gate never sent");
        finish_run();
      end
    end
    wait_dsp(switch_delay);
    write_ctrl(ctrl_now ^ 32'h4);

    // gates beyond the reference gate get no beats, so no later pass can run
    wait_report_beats(2 * (gate + 1));
    wait_dsp(300);
    read_expect(REG_GATE_COUNT, 32'(gate + 1));
    for (int a = 0; a < 64; a++)
      ids[a] = ahb_post(1'b0, CAL_BASE + 16'(8 * 32 * new_bank + 4 * a), 32'h0);
    for (int a = 0; a < 64; a++) begin
      ahb_wait(ids[a], result, data);
      if (result != RESULT_OKAY || data !== bank_words[a])
        fail($sformatf("bank %0d word %0d %s: %08h %s, expected %08h", new_bank, a / 2, (a % 2) ? "high" : "low",
                       data, result_name(result), bank_words[a]));
    end
  endtask

  // The consumer holds three reports, so that the sequencer waits for a report
  // place, and takes the oldest at an offset behind the last beat of each gate
  // from gate 3 on. Swept over the filter's state read and write-back of that
  // gate, the sequencer's state read meets them in the track table.
  task automatic release_behind_gates(int epoch, int first_offset, int offsets);
    rpt_policy = 3;
    for (int g = 3; g < n_gates && traffic_epoch == epoch; g++) begin
      while (send_gate <= g && traffic_epoch == epoch)
        @(negedge clk_dsp);
      rpt_release = last_beat_cycle[g] + first_offset + (g - 3) % offsets;
      while (rpt_beats < 2 * (g - 2) && traffic_epoch == epoch) begin
        @(negedge clk_dsp);
        if (cycle > rpt_release + 2) begin
          fail($sformatf("report %0d not taken at cycle %0d", g - 3, rpt_release));
          finish_run();
        end
      end
    end
    rpt_policy = 0;
  endtask

  // Steering words of the case rewritten with their own values while the
  // weight former reads the table every other cycle. Each write is followed at
  // once by a read of the same half and of the other half of its word, so the
  // host's turns must fall between the weight reads and keep to their half.
  task automatic steer_while_weighting(int round);
    int          halves [$];
    int          ids [$];
    logic [1:0]  result;
    logic [31:0] data;
    for (int h = 0; h < 1024 && halves.size() < 8; h++) begin
      int half;
      half = (h + 136 * round) % 1024;
      if (host_steer_known[half] && host_steer_known[half ^ 1])
        halves.push_back(half);
    end
    if (halves.size() < 8) begin
      fail($sformatf("case loads %0d steering words, the run needs 8", halves.size()));
      return;
    end
    foreach (halves[i]) begin
      void'(ahb_post(1'b1, STEER_BASE + 16'(4 * halves[i]), host_steer[halves[i]]));
      ids.push_back(ahb_post(1'b0, STEER_BASE + 16'(4 * halves[i]), 32'h0));
      ids.push_back(ahb_post(1'b0, STEER_BASE + 16'(4 * (halves[i] ^ 1)), 32'h0));
    end
    foreach (halves[i]) begin
      for (int side = 0; side < 2; side++) begin
        int half;
        half = halves[i] ^ side;
        ahb_wait(ids[2 * i + side], result, data);
        if (result != RESULT_OKAY || data !== host_steer[half])
          fail($sformatf("steering half %0d during weight reads: %08h %s, expected %08h", half, data,
                         result_name(result), host_steer[half]));
      end
    end
  endtask

  task automatic test_bank_traffic();
    logic [1:0]  result;
    logic [31:0] status;
    load_case("traffic");
    start_traffic(n_gates, n_gates);
    fork
      release_behind_gates(traffic_epoch, 20, 24);
    join_none
    host_setup();
    check_in_flight();
    for (int step = 1; step <= 4; step++) begin
      wait_report_beats(12 * step);
      write_ctrl(ctrl_now ^ 32'h4);
      for (int poll = 0; poll <= 40; poll++) begin
        ahb_read(REG_STATUS, status, result);
        if (result == RESULT_OKAY && status[0] == ctrl_now[2])
          break;
        if (poll == 40)
          fail($sformatf("STATUS.active bank not %0d after the switch", ctrl_now[2]));
      end
      steer_while_weighting(step);
    end
    wait_report_beats(2 * n_reports);
    wait_stop();
    wait_dsp(20);
    wait_idle();
    check_readback();
    check_totals();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  result;
    logic [31:0] words [0:3];

    n_gates = 0;
    n_reports = 0;
    start_traffic(0, 0);
    check_reset_registers();

    // reserved offsets
    read_expect(16'h0024, 32'h0);
    read_expect(16'h0040, 32'h0);
    read_expect(16'h0800, 32'h0);
    read_expect(16'h0FFC, 32'h0);
    write_ok(16'h0030, 32'hFFFF_FFFF);
    read_expect(16'h0030, 32'h0);

    // writable fields and read-only registers
    write_ctrl(32'hFFFF_FFF8);
    read_expect(REG_CTRL, 32'h0);
    write_ctrl(32'h0000_0006);
    read_expect(REG_CTRL, 32'h0000_0006);
    write_ctrl(32'h0000_0000);
    read_expect(REG_CTRL, 32'h0);
    write_ok(REG_FILTER_GAIN, 32'hA5C3_5A3C);
    read_expect(REG_FILTER_GAIN, 32'hA5C3_5A3C);
    write_ok(REG_ANGLE_SCALE, 32'h8001_7FFE);
    read_expect(REG_ANGLE_SCALE, 32'h8001_7FFE);
    write_ok(REG_CAL_THRESHOLD, 32'hFEDC_BA98);
    read_expect(REG_CAL_THRESHOLD, 32'hFEDC_BA98);
    write_ok(REG_CAL_CONFIG, 32'hFFFF_FFFF);
    read_expect(REG_CAL_CONFIG, 32'h0000_FF07);
    write_ok(REG_CAL_CONFIG, 32'h0000_5A02);
    read_expect(REG_CAL_CONFIG, 32'h0000_5A02);
    write_ok(REG_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFE);
    write_ok(REG_GATE_COUNT, 32'hFFFF_FFFF);
    read_expect(REG_GATE_COUNT, 32'h0);
    write_ok(REG_ID, 32'h0);
    read_expect(REG_ID, ID_VALUE);

    // transfers to another slave, whose wait states hold the bus's hready low
    begin
      int ids [$];
      for (int i = 0; i < 12; i++) begin
        void'(ahb_post(1'($urandom), 16'($urandom), $urandom, 3'd2, 1'b1));
        ids.push_back(ahb_post(1'b1, REG_ANGLE_SCALE, 32'h0101_0000 * 32'(i) + 32'h0000_0F0F));
        void'(ahb_post(1'($urandom), 16'($urandom), $urandom, 3'd2, 1'b1));
        ids.push_back(ahb_post(1'b0, REG_ANGLE_SCALE, 32'h0));
      end
      for (int i = 0; i < 12; i++) begin
        ahb_wait(ids[2 * i], result, data);
        if (result != RESULT_OKAY)
          fail($sformatf("write between other slave's transfers: %s", result_name(result)));
        ahb_wait(ids[2 * i + 1], result, data);
        if (result != RESULT_OKAY || data !== 32'h0101_0000 * 32'(i) + 32'h0000_0F0F)
          fail($sformatf("read between other slave's transfers: %08h %s", data, result_name(result)));
      end
      read_expect(REG_FILTER_GAIN, 32'hA5C3_5A3C);
    end

    // sizes and addresses outside the map
    expect_error(1'b0, REG_ID, 3'd0);
    expect_error(1'b0, REG_ID, 3'd1);
    expect_error(1'b0, REG_ID, 3'd3);
    expect_error(1'b1, REG_FILTER_GAIN, 3'd0);
    expect_error(1'b1, REG_FILTER_GAIN, 3'd1);
    read_expect(REG_FILTER_GAIN, 32'hA5C3_5A3C);
    expect_error(1'b1, TRACK_BASE + 16'h0050, 3'd1);
    expect_error(1'b0, 16'h3200);
    expect_error(1'b1, 16'h3200);
    expect_error(1'b0, 16'h3FFC);
    expect_error(1'b0, 16'h4000);
    expect_error(1'b1, 16'h8000);
    expect_error(1'b0, 16'hFFFC);

    // steering and calibration words, each half
    write_ok(STEER_BASE + 16'(8 * 300), 32'h1357_9BDF);
    write_ok(STEER_BASE + 16'(8 * 300 + 4), 32'h2468_ACE0);
    write_ok(STEER_BASE + 16'(8 * 511 + 4), 32'h8000_7FFF);
    read_expect(STEER_BASE + 16'(8 * 300), 32'h1357_9BDF);
    read_expect(STEER_BASE + 16'(8 * 300 + 4), 32'h2468_ACE0);
    read_expect(STEER_BASE + 16'(8 * 511 + 4), 32'h8000_7FFF);
    write_ok(STEER_BASE + 16'(8 * 300 + 4), 32'hFFFF_0001);
    read_expect(STEER_BASE + 16'(8 * 300), 32'h1357_9BDF);
    read_expect(STEER_BASE + 16'(8 * 300 + 4), 32'hFFFF_0001);
    write_ok(CAL_BASE + 16'(8 * 40), 32'h0BAD_F00D);
    write_ok(CAL_BASE + 16'(8 * 40 + 4), 32'h7654_3210);
    write_ok(CAL_BASE + 16'(8 * 63), 32'hC001_D00D);
    read_expect(CAL_BASE + 16'(8 * 40), 32'h0BAD_F00D);
    read_expect(CAL_BASE + 16'(8 * 40 + 4), 32'h7654_3210);
    read_expect(CAL_BASE + 16'(8 * 63), 32'hC001_D00D);

    // track words: reads give the table, never the write buffer
    words = '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7700_8888};
    for (int w = 0; w < 4; w++)
      write_ok(TRACK_BASE + 16'(16 * 7 + 4 * w), words[w]);
    for (int w = 0; w < 4; w++)
      read_expect(TRACK_BASE + 16'(16 * 7 + 4 * w), words[w]);
    write_ok(TRACK_BASE + 16'(16 * 7), 32'hABCD_EF01);
    read_expect(TRACK_BASE + 16'(16 * 7), words[0]);
    write_ok(TRACK_BASE + 16'(16 * 7 + 12), 32'h0100_0009);
    read_expect(TRACK_BASE + 16'(16 * 7), 32'hABCD_EF01);
    read_expect(TRACK_BASE + 16'(16 * 7 + 4), words[1]);
    read_expect(TRACK_BASE + 16'(16 * 7 + 8), words[2]);
    read_expect(TRACK_BASE + 16'(16 * 7 + 12), 32'h0100_0009);

    // the buffer keeps its words after a commit
    write_ok(TRACK_BASE + 16'(16 * 200 + 12), 32'h0200_0011);
    read_expect(TRACK_BASE + 16'(16 * 200), 32'hABCD_EF01);
    read_expect(TRACK_BASE + 16'(16 * 200 + 4), words[1]);
    read_expect(TRACK_BASE + 16'(16 * 200 + 8), words[2]);
    read_expect(TRACK_BASE + 16'(16 * 200 + 12), 32'h0200_0011);

    // the AHB reset clears the buffer
    @(negedge hclk);
    #4.4;
    ahb_reset_request = 1'b1;
    repeat (2) @(negedge hclk);
    ahb_reset_request = 1'b0;
    repeat (2) @(negedge hclk);
    write_ok(TRACK_BASE + 16'(16 * 9 + 12), 32'h0300_0022);
    read_expect(TRACK_BASE + 16'(16 * 9), 32'h0);
    read_expect(TRACK_BASE + 16'(16 * 9 + 4), 32'h0);
    read_expect(TRACK_BASE + 16'(16 * 9 + 8), 32'h0);
    read_expect(TRACK_BASE + 16'(16 * 9 + 12), 32'h0300_0022);
    read_expect(REG_FILTER_GAIN, 32'hA5C3_5A3C);

    // beats with no gate requested: one framing error each
    raw_burst_length = 5;
    raw_bursts_asked = raw_bursts_sent + 1;
    wait_dsp(40);
    raw_burst_length = 1;
    raw_bursts_asked = raw_bursts_sent + 1;
    wait_dsp(40);
    raw_burst_length = 17;
    raw_bursts_asked = raw_bursts_sent + 1;
    wait_dsp(80);
    if (raw_bursts_sent != raw_bursts_asked)
      fail($sformatf("unrequested beats not taken: %0d of %0d bursts", raw_bursts_sent, raw_bursts_asked));
    read_expect(REG_FRAME_ERRORS, 32'd3);
    read_expect(REG_GATE_COUNT, 32'd0);
    write_ok(REG_FRAME_ERRORS, 32'h0000_0001);
    read_expect(REG_FRAME_ERRORS, 32'd0);

    // the counter saturates
    raw_burst_length = 1;
    raw_bursts_asked = raw_bursts_sent + 65537;
    for (int waited = 0; raw_bursts_sent != raw_bursts_asked; waited++) begin
      @(negedge clk_dsp);
      if (waited > 70000) begin
        fail("unrequested beats not taken");
        break;
      end
    end
    wait_dsp(10);
    read_expect(REG_FRAME_ERRORS, 32'h0000_FFFF);
    write_ok(REG_FRAME_ERRORS, 32'h0);
    read_expect(REG_FRAME_ERRORS, 32'd0);
    if (rpt_beats != 0 || req_count != 0)
      fail("report or request with no active track");
  endtask

  // run selection
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk_dsp period %0.3f ns", test_name, dsp_period_ns);
    for (int g = 0; g < MAX_GATES; g++)
      gate_hold[g] = 0;
    power_on();
    case (test_name)
      "workload": test_workload();
      "update": test_update();
      "angles": test_case("angles");
      "framing": test_framing();
      "dsp_reset": test_dsp_reset();
      "ahb_reset": test_ahb_reset();
      "stalls": test_stalls();
      "host_track": test_host_track();
      "bank_switch": test_bank_switch();
      "bank_traffic": test_bank_traffic();
      "registers": test_registers();
      "backlog": test_backlog();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
