`timescale 1ns/1ps

module review_tb;

  localparam int SIDES = 2;
  localparam int GATE_BEATS = 144;
  localparam int MAX_GATES = 8192;
  localparam int MAX_BEATS = 65536;
  localparam int TRACKS = 8;
  localparam real HCLK_PERIOD = 20.0;
  localparam real DSP_PERIOD = 8.51;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0008;
  localparam logic [15:0] REG_GATE_COUNT = 16'h000C;
  localparam logic [15:0] REG_FILTER_GAIN = 16'h0010;
  localparam logic [15:0] REG_ANGLE_SCALE = 16'h0014;
  localparam logic [15:0] REG_CAL_THRESHOLD = 16'h0018;
  localparam logic [15:0] REG_CAL_CONFIG = 16'h001C;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [15:0] STEER_BASE = 16'h2000;
  localparam logic [15:0] CAL_BASE = 16'h3000;

  // side 0 is the design under review, side 1 release 1.1
  logic clk_dsp;
  logic hclk;
  logic rst_dsp_n [SIDES];
  logic ahb_hresetn = 1'b0;
  logic rpt_ready = 1'b0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("review_sim: PASS");
    end else begin
      $display("review_sim: FAIL (%0d errors)", errors);
      $fatal(1, "review_sim: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    clk_dsp = 1'b0;
    #1.9;
    forever #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    hclk = 1'b0;
    #7.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;

  always @(posedge clk_dsp)
    cycle <= cycle + 1;

  // stimulus shared by both sides, by gate index
  logic [2:0] gate_kind [MAX_GATES];
  int         gate_latency [MAX_GATES];
  logic [1:0] gate_fault [MAX_GATES];
  logic       gate_stall [MAX_GATES];
  int         epoch_base = 0;
  logic       request_hold = 1'b0;
  int         request_limit = 0;
  int         ready_mode = 0;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // one channel's sample; kinds: 0 random full scale, 1 small, 2 zero,
  // 3 and 6 sum beam cancelled between the array halves in azimuth or in
  // elevation, 4 and 7 the same almost cancelled, 5 one strong cell with a
  // phase slope across the array
  function automatic logic [31:0] sample(int gate, int beat, int channel);
    logic [31:0] noise;
    int          cell_index;
    int          receiver;
    int          slot;
    logic signed [15:0] part_re;
    logic signed [15:0] part_im;
    noise = mix(32'(gate) * 32'h9e3779b9 ^ 32'(beat * 64 + channel) * 32'h85ebca6b);
    cell_index = beat / 16;
    receiver = channel % 8;
    slot = channel / 8;
    case (gate_kind[gate])
      3'd0: return noise;
      3'd1: return {14'(noise[31] ? -1 : 0), noise[17:16], 14'(noise[15] ? -1 : 0), noise[1:0]};
      3'd2: return 32'd0;
      3'd3, 3'd4, 3'd6, 3'd7: begin
        noise = mix(32'(gate) * 32'h9e3779b9 ^ 32'(cell_index * 64 + (channel & ((gate_kind[gate] < 3'd6) ? ~4 : ~16)))
                    * 32'h85ebca6b);
        part_re = 16'(noise[12:0]);
        part_im = 16'(noise[28:16]);
        if ((gate_kind[gate] < 3'd6) ? (receiver >= 4) : (slot >= 2)) begin
          part_re = -part_re;
          part_im = -part_im;
        end
        if ((gate_kind[gate] == 3'd4 || gate_kind[gate] == 3'd7) && channel == 0)
          part_re = part_re + 16'(noise[31] ? -8 : 8);
        if (cell_index != 4) begin
          part_re = part_re >>> 6;
          part_im = part_im >>> 6;
        end
        return {part_im, part_re};
      end
      default: begin
        part_re = (cell_index == int'(mix(32'(gate))) % 9) ? 16'sd9000 : 16'sd40;
        part_im = 16'(int'(part_re) * (receiver - 4 + 2 * slot) / 8 + int'(noise[4:0]) - 16);
        return {part_im, part_re};
      end
    endcase
  endfunction

  // reports of each side, beat by beat
  logic [64:0] report_beat [SIDES][MAX_BEATS];
  longint      report_cycle [SIDES][MAX_BEATS];
  int          report_count [SIDES];
  int          compared = 0;
  longint      most_lag = 0;
  int          requests_seen [SIDES];
  int          peaks_seen [SIDES];
  int          completions_seen [SIDES];
  logic        completion_probe [SIDES];
  logic        discard_probe [SIDES];
  logic        pass_run_probe [SIDES];
  logic        job_probe [SIDES];
  logic        job_bank [SIDES][MAX_GATES];
  longint      job_cycle [SIDES][MAX_GATES];
  int          job_count [SIDES];
  int          jobs_compared = 0;
  logic        pass_skip_probe [SIDES];
  logic [1:0]  ctrl_probe [SIDES];
  logic [1:0]  pass_record [SIDES][MAX_GATES];
  longint      pass_cycle [SIDES][MAX_GATES];
  int          pass_count [SIDES];
  int          passes_compared = 0;
  longint      ctrl_change_cycle = 0;

  // bus of each side
  logic        snap_req_valid [SIDES];
  logic        snap_req_ready [SIDES];
  logic [31:0] snap_req_data [SIDES];
  logic        snap_valid [SIDES];
  logic        snap_ready [SIDES];
  logic [63:0] snap_data [SIDES];
  logic        snap_last [SIDES];
  logic [7:0]  snap_tag [SIDES];
  logic        rpt_valid [SIDES];
  logic [63:0] rpt_data [SIDES];
  logic        rpt_last [SIDES];
  logic        ahb_hsel [SIDES];
  logic [15:0] ahb_haddr [SIDES];
  logic [1:0]  ahb_htrans [SIDES];
  logic        ahb_hwrite [SIDES];
  logic [31:0] ahb_hwdata [SIDES];
  logic        ahb_hreadyout [SIDES];
  logic        ahb_hresp [SIDES];
  logic [31:0] ahb_hrdata [SIDES];
  logic [7:0]  scan_out [SIDES];

  // reset of one side on an event of its own: 1 the peak cell, 2 the
  // filter's track read, counted from arm_count events after arming, with
  // rst_dsp_n falling reset_delay edges after the event
  int          reset_event = 0;
  int          reset_count = 0;
  int          reset_delay = 0;
  logic        reset_done [SIDES];
  logic        peak_probe [SIDES];
  logic        filter_read_probe [SIDES];

  // design probes for the coverage below
  logic [2:0] probe_queue_count;
  logic       probe_report_push;
  logic [2:0] probe_pending;
  logic       probe_queue;
  logic       probe_ratio_saturated;
  logic       probe_pass_start;
  logic       probe_pass_skip;
  logic       probe_pass_write;
  int         map_requests [SIDES];
  int         map_gate [SIDES];

  // release 1.1's reset, and probes for the reset check and the commit hold
  logic       release_rst_n [SIDES];
  logic       design_rst_probe;
  logic       design_rewind_probe;
  logic       release_commit_probe;
  logic [7:0] release_commit_track;
  logic [2:0] release_allocated;
  logic [2:0] release_requested;
  logic [3:0] release_contexts;
  logic [7:0] release_tracks [4];
  logic [4:0] cleared_monopulse_step;
  logic [2:0] cleared_pending;
  logic [6:0] cleared_filter_step;

  // While the map is held, a side that has taken fewer requests than the
  // other still takes them, so that both hold the same gates however far
  // the design is behind
  always @(negedge clk_dsp)
    request_limit = (map_requests[0] > map_requests[1]) ? map_requests[0] : map_requests[1];

  for (genvar s = 0; s < SIDES; s++) begin : side

    if (s == 0) begin : chip
      ojai_mpt u_design (
        .clk_dsp(clk_dsp), .rst_dsp_n(rst_dsp_n[s]), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
        .snap_req_valid(snap_req_valid[s]), .snap_req_ready(snap_req_ready[s]), .snap_req_data(snap_req_data[s]),
        .snap_valid(snap_valid[s]), .snap_ready(snap_ready[s]), .snap_data(snap_data[s]),
        .snap_last(snap_last[s]), .snap_tag(snap_tag[s]),
        .rpt_valid(rpt_valid[s]), .rpt_ready(rpt_ready), .rpt_data(rpt_data[s]), .rpt_last(rpt_last[s]),
        .ahb_hsel(ahb_hsel[s]), .ahb_haddr(ahb_haddr[s]), .ahb_htrans(ahb_htrans[s]), .ahb_hwrite(ahb_hwrite[s]),
        .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata[s]), .ahb_hready(ahb_hreadyout[s]),
        .ahb_hreadyout(ahb_hreadyout[s]), .ahb_hresp(ahb_hresp[s]), .ahb_hrdata(ahb_hrdata[s]),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out[s]));
      assign peak_probe[s] = u_design.peak_valid;
      assign discard_probe[s] = u_design.peak_discard;
      assign pass_run_probe[s] = u_design.pass_start;
      assign job_probe[s] = u_design.u_weight_former.start_weight;
      assign pass_skip_probe[s] = u_design.pass_skip;
      assign ctrl_probe[s] = {u_design.ctrl_bank_select, u_design.ctrl_cal_enable};
      assign completion_probe[s] = u_design.completion_valid;
      assign filter_read_probe[s] = u_design.track_filter_req & ~u_design.track_filter_write & u_design.track_filter_gnt;
      assign probe_queue_count = u_design.u_report.queue_count;
      assign probe_report_push = u_design.report_push;
      assign probe_pending = u_design.u_monopulse.pending;
      assign probe_queue = u_design.u_monopulse.queue;
      assign probe_ratio_saturated = (u_design.u_monopulse.scale_az | u_design.u_monopulse.scale_el)
                                     & u_design.u_monopulse.low[15] & ~u_design.u_monopulse.result_zero_q;
      assign probe_pass_start = u_design.pass_start;
      assign probe_pass_skip = u_design.pass_skip;
      assign probe_pass_write = u_design.pass_table_req & u_design.pass_table_write;
      assign design_rst_probe = u_design.rst_n;
      assign design_rewind_probe = u_design.u_sequencer.rewind;

      // The steps that the domain's clear meets. The units' registers are
      // read directly, since a probe's assignment may not yet have followed
      // the edge before the clear
      always @(negedge u_design.rst_n) begin
        cleared_monopulse_step = u_design.u_monopulse.step;
        cleared_pending = u_design.u_monopulse.pending;
        cleared_filter_step = u_design.u_filter.step;
      end
    end else begin : chip
      ojai_mpt_r11 u_release (
        .clk_dsp(clk_dsp), .rst_dsp_n(release_rst_n[s]), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
        .snap_req_valid(snap_req_valid[s]), .snap_req_ready(snap_req_ready[s]), .snap_req_data(snap_req_data[s]),
        .snap_valid(snap_valid[s]), .snap_ready(snap_ready[s]), .snap_data(snap_data[s]),
        .snap_last(snap_last[s]), .snap_tag(snap_tag[s]),
        .rpt_valid(rpt_valid[s]), .rpt_ready(rpt_ready), .rpt_data(rpt_data[s]), .rpt_last(rpt_last[s]),
        .ahb_hsel(ahb_hsel[s]), .ahb_haddr(ahb_haddr[s]), .ahb_htrans(ahb_htrans[s]), .ahb_hwrite(ahb_hwrite[s]),
        .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata[s]), .ahb_hready(ahb_hreadyout[s]),
        .ahb_hreadyout(ahb_hreadyout[s]), .ahb_hresp(ahb_hresp[s]), .ahb_hrdata(ahb_hrdata[s]),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out[s]));
      assign peak_probe[s] = u_release.peak_valid;
      assign discard_probe[s] = u_release.peak_discard;
      assign pass_run_probe[s] = u_release.pass_start;
      assign job_probe[s] = u_release.u_weight_former.start_weight;
      assign pass_skip_probe[s] = u_release.pass_skip;
      assign ctrl_probe[s] = {u_release.ctrl_bank_select, u_release.ctrl_cal_enable};
      assign completion_probe[s] = u_release.completion_valid;
      assign filter_read_probe[s] = u_release.track_filter_req & ~u_release.track_filter_write & u_release.track_filter_gnt;
      assign release_commit_probe = u_release.commit_valid;
      assign release_commit_track = u_release.commit_track;
      assign release_allocated = u_release.u_sequencer.allocate_count;
      assign release_requested = u_release.u_sequencer.request_count;
      assign release_contexts = u_release.u_sequencer.context_valid;
      for (genvar slot = 0; slot < 4; slot++) begin : release_context
        assign release_tracks[slot] = u_release.u_sequencer.context_track[slot];
      end
    end

    // Release 1.1 clears its domain as soon as rst_dsp_n falls, and the
    // design on the second clk_dsp edge after that, leaving reset two cycles
    // later than release 1.1. Release 1.1 therefore takes a reset of its own,
    // asserted 0.1 ns after that edge and released two clk_dsp periods after
    // rst_dsp_n, so that both finish the same work before they clear. Its
    // port transfers in between are lost in its reset, and neither side's
    // map or collector counts them
    initial release_rst_n[s] = 1'b0;

    always @(negedge rst_dsp_n[s]) begin
      repeat (2) @(posedge clk_dsp);
      #0.1;
      release_rst_n[s] = 1'b0;
    end

    always @(posedge rst_dsp_n[s]) begin
      #(2.0 * DSP_PERIOD);
      release_rst_n[s] = 1'b1;
    end

    // range-Doppler map
    int          requests;
    int          send_gate;
    int          send_beat;
    logic [7:0]  request_track [MAX_GATES];
    longint      accept_cycle [MAX_GATES];

    assign map_requests[s] = requests;
    assign map_gate[s] = send_gate;

    function automatic int gate_length(int gate);
      case (gate_fault[gate])
        2'd1: return 1;
        2'd2: return 21;
        default: return GATE_BEATS;
      endcase
    endfunction

    always @(posedge clk_dsp) begin : map_model
      int gate;
      logic stall;
      logic [31:0] noise;
      if (!rst_dsp_n[s]) begin
        requests = epoch_base;
        send_gate = epoch_base;
        send_beat = 0;
        snap_req_ready[s] <= 1'b0;
        snap_valid[s] <= 1'b0;
        snap_last[s] <= 1'b0;
        snap_data[s] <= '0;
        snap_tag[s] <= '0;
      end else begin
        if (snap_req_valid[s] && snap_req_ready[s]) begin
          request_track[requests % MAX_GATES] = snap_req_data[s][31:24];
          accept_cycle[requests % MAX_GATES] = cycle;
          requests++;
          requests_seen[s]++;
        end
        if (snap_valid[s] && snap_ready[s]) begin
          send_beat++;
          if (send_beat == gate_length(send_gate % MAX_GATES)) begin
            send_gate++;
            send_beat = 0;
          end
        end
        snap_req_ready[s] <= !request_hold || requests < request_limit;
        if (!snap_valid[s] || snap_ready[s]) begin
          gate = send_gate % MAX_GATES;
          noise = mix(32'(cycle) ^ 32'(gate << 20));
          stall = gate_stall[gate] && noise[2:0] == 3'd0;
          if (send_gate < requests && (send_beat != 0 || cycle - accept_cycle[gate] >= gate_latency[gate] - 1)
              && !stall) begin
            snap_valid[s] <= 1'b1;
            for (int half = 0; half < 2; half++)
              snap_data[s][32 * half +: 32] <= sample(gate, send_beat, 2 * (send_beat % 16) + half);
            snap_tag[s] <= request_track[gate] ^ ((gate_fault[gate] == 2'd1) ? 8'h80 : 8'h00);
            snap_last[s] <= (send_beat == gate_length(gate) - 1);
          end else begin
            snap_valid[s] <= 1'b0;
            snap_last[s] <= 1'b0;
          end
        end
      end
    end

    always @(posedge clk_dsp) begin : report_collector
      if (rst_dsp_n[s] && rpt_valid[s] && rpt_ready) begin
        report_beat[s][report_count[s] % MAX_BEATS] = {rpt_last[s], rpt_data[s]};
        report_cycle[s][report_count[s] % MAX_BEATS] = cycle;
        report_count[s]++;
      end
      if (rst_dsp_n[s] && peak_probe[s])
        peaks_seen[s]++;
      if (rst_dsp_n[s] && completion_probe[s])
        completions_seen[s]++;
    end

    // own reset on an event
    always @(posedge clk_dsp) begin : reset_trigger
      int seen;
      int countdown;
      if (reset_event == 0) begin
        seen = 0;
        countdown = -1;
      end else if (!reset_done[s]) begin
        if (countdown > 0) begin
          countdown--;
        end else if (countdown == 0) begin
          rst_dsp_n[s] <= 1'b0;
          reset_done[s] <= 1'b1;
        end else if ((reset_event == 1 && peak_probe[s]) || (reset_event == 2 && filter_read_probe[s])
                     || (reset_event == 3 && peak_probe[s] && discard_probe[s])) begin
          if (seen == reset_count) begin
            if (reset_delay == 0) begin
              rst_dsp_n[s] <= 1'b0;
              reset_done[s] <= 1'b1;
            end else
              countdown = reset_delay - 1;
          end
          seen++;
        end
      end
    end

  end

  // pass order: each gate's pass run or skipped alike on both sides
  always @(posedge clk_dsp) begin : pass_log
    for (int s = 0; s < SIDES; s++)
      if (rst_dsp_n[s] && (pass_run_probe[s] || pass_skip_probe[s])) begin
        pass_record[s][pass_count[s] % MAX_GATES] = {ctrl_probe[s][1], pass_run_probe[s]};
        pass_cycle[s][pass_count[s] % MAX_GATES] = cycle;
        pass_count[s]++;
      end
    for (int s = 0; s < SIDES; s++)
      if (rst_dsp_n[s] && job_probe[s]) begin
        job_bank[s][job_count[s] % MAX_GATES] = ctrl_probe[s][1];
        job_cycle[s][job_count[s] % MAX_GATES] = cycle;
        job_count[s]++;
      end
    while (jobs_compared < job_count[0] && jobs_compared < job_count[1]) begin
      if (job_bank[0][jobs_compared % MAX_GATES] !== job_bank[1][jobs_compared % MAX_GATES])
        fail($sformatf("weight job %0d: bank %b at cycle %0d, release 1.1 bank %b at %0d, CTRL last changed at %0d", jobs_compared,
                 job_bank[0][jobs_compared % MAX_GATES], job_cycle[0][jobs_compared % MAX_GATES],
                 job_bank[1][jobs_compared % MAX_GATES], job_cycle[1][jobs_compared % MAX_GATES], ctrl_change_cycle));
      jobs_compared++;
    end
    if (ctrl_probe[0] != $past(ctrl_probe[0]))
      ctrl_change_cycle = cycle;
  end

  always @(negedge clk_dsp) begin : pass_check
    while (passes_compared < pass_count[0] && passes_compared < pass_count[1]) begin
      if (pass_record[0][passes_compared % MAX_GATES] !== pass_record[1][passes_compared % MAX_GATES])
        fail($sformatf("pass %0d: bank and run %b at cycle %0d, release 1.1 %b at %0d, CTRL last changed at %0d", passes_compared,
                 pass_record[0][passes_compared % MAX_GATES], pass_cycle[0][passes_compared % MAX_GATES],
                 pass_record[1][passes_compared % MAX_GATES], pass_cycle[1][passes_compared % MAX_GATES], ctrl_change_cycle));
      passes_compared++;
    end
  end

  // report check: every beat of the design equal to release 1.1's
  always @(negedge clk_dsp) begin : report_check
    while (compared < report_count[0] && compared < report_count[1]) begin
      if (report_beat[0][compared % MAX_BEATS] !== report_beat[1][compared % MAX_BEATS])
        fail($sformatf("report beat %0d: %017h, release 1.1 %017h", compared, report_beat[0][compared % MAX_BEATS],
                       report_beat[1][compared % MAX_BEATS]));
      if (report_cycle[0][compared % MAX_BEATS] - report_cycle[1][compared % MAX_BEATS] > most_lag)
        most_lag = report_cycle[0][compared % MAX_BEATS] - report_cycle[1][compared % MAX_BEATS];
      compared++;
    end
  end

  // The design's own rst_dsp_n, through release 1.1's synchroniser under
  // the rule above, must give the design's domain reset in every cycle
  logic   rule_rst_n;
  logic   checked_rst_n;
  int     domain_resets = 0;
  longint reset_checked = 0;
  longint reset_cycles = 0;

  ojai_reset_sync_r11 u_reset_rule (.clk(clk_dsp), .rst_in_n(release_rst_n[0]), .test_mode(1'b0),
    .rst_out_n(rule_rst_n));

  // the design's clear is unknown until its second edge at power-on
  always @(negedge clk_dsp) begin : reset_rule_check
    if (cycle >= 2) begin
      reset_checked++;
      if (design_rst_probe !== rule_rst_n)
        fail($sformatf("clk_dsp cycle %0d: design's domain reset %b, release 1.1's under the reset rule %b", cycle,
                       design_rst_probe, rule_rst_n));
      if (design_rst_probe === 1'b0) begin
        reset_cycles++;
        if (checked_rst_n === 1'b1)
          domain_resets++;
      end
      checked_rst_n = design_rst_probe;
    end
  end

  // gates that release 1.1 has allocated and not yet requested
  function automatic bit release_prepared(logic [7:0] track);
    logic [2:0] count;
    logic [1:0] place;
    count = release_allocated - release_requested;
    for (int slot = 0; slot < 4; slot++) begin
      place = 2'(slot) - release_requested[1:0];
      if (release_contexts[slot] && release_tracks[slot] == track && {1'b0, place} < count)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a commit that meets a prepared gate on either side is one the hold
  // below has missed
  int commits_held = 0;
  int scenario_held = 0;
  int hold_requests = 0;

  always @(negedge clk_dsp) begin : commit_check
    if (release_commit_probe && release_prepared(release_commit_track))
      fail($sformatf("clk_dsp cycle %0d: a commit of track %0d met a prepared gate of release 1.1", cycle,
                     release_commit_track));
    if (design_rewind_probe)
      fail($sformatf("clk_dsp cycle %0d: the design dropped its prepared gates on a commit", cycle));
  end

  // what the design under review went through
  int most_queued = 0;
  int stalled_pushes = 0;
  int most_pending = 0;
  int queued_discards = 0;
  int zero_reports = 0;
  int zero_shifted = 0;
  int saturated [4] = '{0, 0, 0, 0};
  int passes = 0;
  int skips = 0;
  int pass_writes = 0;
  int ratio_saturated = 0;

  always @(posedge clk_dsp) begin : coverage
    logic [63:0] beat;
    if (rst_dsp_n[0]) begin
      if (int'(probe_queue_count) > most_queued)
        most_queued = probe_queue_count;
      if (probe_report_push && !rpt_ready)
        stalled_pushes++;
      if (int'(probe_pending) > most_pending)
        most_pending = probe_pending;
      if (probe_queue)
        queued_discards++;
      if (probe_ratio_saturated)
        ratio_saturated++;
      if (probe_pass_start)
        passes++;
      if (probe_pass_skip)
        skips++;
      if (probe_pass_write)
        pass_writes++;
      if (rpt_valid[0] && rpt_ready && !rpt_last[0]) begin
        beat = rpt_data[0];
        if (beat[12]) begin
          zero_reports++;
          if (beat[25:21] != 5'd0)
            zero_shifted++;
        end
        if (beat[47:32] == 16'h7fff) saturated[0]++;
        if (beat[47:32] == 16'h8000) saturated[1]++;
        if (beat[63:48] == 16'h7fff) saturated[2]++;
        if (beat[63:48] == 16'h8000) saturated[3]++;
      end
    end
  end

  // a scenario that never reached its case is a failure
  task automatic expect_reached(string label, bit reached, string detail);
    $display("scenario %s: %s", label, detail);
    if (!reached)
      fail($sformatf("%s: case not reached (%s)", label, detail));
  endtask

  logic [31:0] ready_noise;
  assign ready_noise = mix(32'(cycle));

  always @(posedge clk_dsp)
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= ready_noise[0];
      2: rpt_ready <= (cycle % 1500) > 1480;
      default: rpt_ready <= (cycle % 37) == 0;
    endcase

  // AHB-Lite master, the same transfer on both sides from the same hclk edge,
  // each side ending on its own ready
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata [SIDES]);
    int   waited;
    logic done [SIDES];
    @(posedge hclk);
    for (int s = 0; s < SIDES; s++) begin
      ahb_hsel[s] <= 1'b1;
      ahb_htrans[s] <= 2'b10;
      ahb_haddr[s] <= address;
      ahb_hwrite[s] <= write;
      done[s] = 1'b0;
    end
    @(posedge hclk);
    for (int s = 0; s < SIDES; s++) begin
      ahb_hsel[s] <= 1'b0;
      ahb_htrans[s] <= 2'b00;
      ahb_hwdata[s] <= write ? wdata : 32'h0;
    end
    waited = 0;
    do begin
      @(posedge hclk);
      if (++waited > 400) begin
        fail($sformatf("AHB %s %04h never completed", write ? "write" : "read", address));
        finish_test();
      end
      for (int s = 0; s < SIDES; s++)
        if (!done[s] && ahb_hreadyout[s]) begin
          done[s] = 1'b1;
          rdata[s] = ahb_hrdata[s];
          if (ahb_hresp[s])
            fail($sformatf("side %0d: AHB %s %04h: ERROR response", s, write ? "write" : "read", address));
        end
    end while (!(done[0] && done[1]));
  endtask

  task automatic write_both(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused [SIDES];
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic read_both(logic [15:0] address, output logic [31:0] data [SIDES]);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic compare_word(string label, logic [15:0] address);
    logic [31:0] data [SIDES];
    read_both(address, data);
    if (data[0] !== data[1])
      fail($sformatf("%s: word %04h: %08h, release 1.1 %08h", label, address, data[0], data[1]));
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  // every track word and calibration word, and the counters
  task automatic compare_tables(string label);
    int errors_before;
    errors_before = errors;
    for (int track = 0; track < TRACKS; track++)
      for (int word = 0; word < 4; word++)
        compare_word(label, TRACK_BASE + 16'(16 * track + 4 * word));
    for (int address = 0; address < 128; address++)
      compare_word(label, CAL_BASE + 16'(4 * address));
    compare_word(label, REG_FRAME_ERRORS);
    compare_word(label, REG_GATE_COUNT);
    compare_word(label, REG_STATUS);
    if (report_count[0] != report_count[1])
      fail($sformatf("%s: %0d report beats, release 1.1 %0d", label, report_count[0], report_count[1]));
    $display("scenario %s: %0d report beats compared, design at most %0d cycles behind, %0d commits held back, tables %s",
             label, compared, most_lag, scenario_held, (errors == errors_before) ? "equal" : "differ");
    most_lag = 0;
    scenario_held = 0;
  endtask

  // both maps have taken the same requests, and every gate, pass and report
  // ends
  task automatic settle();
    int polls;
    polls = 0;
    while (completions_seen[0] != requests_seen[0] || completions_seen[1] != requests_seen[1]
           || map_requests[0] != map_requests[1]) begin
      @(negedge clk_dsp);
      if (++polls > 400000) begin
        fail("the sides never went idle");
        finish_test();
      end
    end
    wait_dsp(2000);
  endtask

  // the map stops taking requests and every gate, pass and report ends. Each
  // side then prepares gates up to its limit and holds them, so both hold the
  // same gates whatever the timing of their credits
  task automatic drain(logic [31:0] ctrl);
    request_hold = 1'b1;
    ready_mode = 0;
    write_both(REG_CTRL, ctrl | 32'h1);
    settle();
  endtask

  // A commit of a track whose gate release 1.1 has prepared waits until the
  // gate is requested. The design would drop its prepared gates and prepare
  // them again from the committed state, where release 1.1 requests the gate
  // with the state it read. Commits come after a drain, so the map takes
  // requests until the gate is requested, and the sides settle again before
  // the commit
  task automatic hold_commit(logic [7:0] track);
    int polls;
    int requests_before;
    if (!release_prepared(track))
      return;
    commits_held++;
    scenario_held++;
    requests_before = requests_seen[1];
    request_hold = 1'b0;
    polls = 0;
    while (release_prepared(track)) begin
      @(negedge clk_dsp);
      if (++polls > 400000) begin
        fail($sformatf("the gate of track %0d was never requested", track));
        finish_test();
      end
    end
    request_hold = 1'b1;
    settle();
    hold_requests += requests_seen[1] - requests_before;
  endtask

  // a reset loses the outstanding gates
  task automatic forget_gates();
    for (int s = 0; s < SIDES; s++) begin
      requests_seen[s] = 0;
      completions_seen[s] = 0;
      pass_count[s] = 0;
      job_count[s] = 0;
    end
    passes_compared = 0;
    jobs_compared = 0;
  endtask

  task automatic wait_reports(int beats);
    int waited;
    waited = 0;
    while (report_count[0] < beats || report_count[1] < beats) begin
      @(negedge clk_dsp);
      if (++waited > 400000) begin
        fail($sformatf("report beat %0d never came (%0d and %0d)", beats, report_count[0], report_count[1]));
        finish_test();
      end
    end
  endtask

  task automatic wait_requests(int count);
    int waited;
    waited = 0;
    while (requests_seen[0] < count || requests_seen[1] < count) begin
      @(negedge clk_dsp);
      if (++waited > 400000) begin
        fail($sformatf("request %0d never came", count));
        finish_test();
      end
    end
  endtask

  // tables and registers; scales differ by plane so that a swap shows
  task automatic write_registers();
    write_both(REG_FILTER_GAIN, 32'h3060_4080);
    write_both(REG_ANGLE_SCALE, 32'h5a00_1c00);
    write_both(REG_CAL_THRESHOLD, 32'h0000_0100);
    write_both(REG_CAL_CONFIG, 32'h0000_4002);
  endtask

  function automatic logic [31:0] track_word(int track, int word, bit reference);
    logic [31:0] value;
    value = mix(32'(track * 4 + word + 77));
    case (word)
      0: return {value[31:16] & 16'h00ff, value[15:0]};
      1: return {value[31:16] & 16'h01ff, value[15:0]};
      2: return value;
      default: return {8'(track), 1'b0, 5'((track * 5 + 3) % 16), reference, 1'b1, value[15:0] & 16'h01ff};
    endcase
  endfunction

  task automatic write_tracks(int reference_mask);
    for (int track = 0; track < TRACKS; track++)
      for (int word = 0; word < 4; word++) begin
        if (word == 3)
          hold_commit(8'(track));
        write_both(TRACK_BASE + 16'(16 * track + 4 * word), track_word(track, word, reference_mask[track]));
      end
  endtask

  task automatic power_on();
    for (int s = 0; s < SIDES; s++) begin
      rst_dsp_n[s] = 1'b0;
      reset_done[s] = 1'b0;
      ahb_hsel[s] = 1'b0;
      ahb_htrans[s] = 2'b00;
      ahb_haddr[s] = '0;
      ahb_hwrite[s] = 1'b0;
      ahb_hwdata[s] = '0;
      report_count[s] = 0;
      requests_seen[s] = 0;
      peaks_seen[s] = 0;
      completions_seen[s] = 0;
      pass_count[s] = 0;
      job_count[s] = 0;
    end
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n[0] = 1'b1;
    rst_dsp_n[1] = 1'b1;
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  // steering bins 0 to 15 flat, 16 to 31 random; both banks of coefficients
  // near one with random phase errors
  task automatic write_setup();
    logic [31:0] value;
    for (int address = 0; address < 512; address++) begin
      value = mix(32'(address) + 32'h1234);
      write_both(STEER_BASE + 16'(8 * address), (address < 256) ? 32'h0000_7fff : {value[31:16] >>> 1, value[15:0] >>> 1});
      value = mix(32'(address) + 32'h5678);
      write_both(STEER_BASE + 16'(8 * address + 4), (address < 256) ? 32'h0000_7fff : {value[31:16] >>> 1, value[15:0] >>> 1});
    end
    write_registers();
  endtask

  // coefficients and tracks as at the start, so that a scenario does not
  // inherit a difference found in the one before
  task automatic fresh_tables(int reference_mask);
    logic [31:0] value;
    for (int address = 0; address < 64; address++) begin
      value = mix(32'(address) + 32'h9abc);
      write_both(CAL_BASE + 16'(8 * address), {16'(int'($signed(value[23:16])) * 8), 16'h7000 + 16'(value[9:0])});
      write_both(CAL_BASE + 16'(8 * address + 4), 32'h0000_0000);
    end
    write_tracks(reference_mask);
  endtask

  // gates from first to first + count - 1
  task automatic plan(int first, int count, int kinds, int latency_low, int latency_high, int fault_rate, bit stalls);
    logic [31:0] value;
    for (int gate = first; gate < first + count && gate < MAX_GATES; gate++) begin
      value = mix(32'(gate) ^ 32'hc001);
      gate_kind[gate] = 3'(int'(value[7:0]) % kinds);
      gate_latency[gate] = latency_low + int'(value[23:8]) % (latency_high - latency_low + 1);
      gate_fault[gate] = (int'(value[31:24]) % 100 < fault_rate) ? 2'(1 + value[25]) : 2'd0;
      gate_stall[gate] = stalls && value[27];
    end
  endtask

  task automatic run_gates(logic [31:0] ctrl, int beats);
    write_both(REG_CTRL, ctrl);
    request_hold = 1'b0;
    wait_reports(report_count[1] + beats);
  endtask

  // scenario 1: long report stalls while gates keep arriving
  task automatic scenario_report_stalls();
    fresh_tables(32'h24);
    plan(0, 200, 6, 1, 40, 0, 1);
    ready_mode = 2;
    run_gates(32'h3, 2 * 30);
    ready_mode = 1;
    wait_reports(report_count[1] + 2 * 30);
    drain(32'h3);
    compare_tables("report_stalls");
    expect_reached("report_stalls", most_queued == 4 && stalled_pushes > 0,
                   $sformatf("report store held up to %0d reports, %0d pushes while rpt_ready was low", most_queued,
                             stalled_pushes));
  endtask

  // scenario 2: a reset during a division and during a filter update. The
  // domains clear two clk_dsp edges after rst_dsp_n falls, so rst_dsp_n falls
  // two edges before the step that the clear is meant for, except with the
  // discarded gates, where it falls on the event's own edge
  task automatic scenario_reset(int event_kind, int delay, int low_step, int high_step, string label);
    int base;
    int step;
    fresh_tables(32'h00);
    base = ((requests_seen[1] + 99) / 100) * 100 + 100;
    epoch_base = base;
    plan(base, 100, 6, 1, (event_kind == 3) ? 1 : 30, 0, 0);
    if (event_kind == 3)
      for (int gate = base; gate < base + 100; gate++)
        if (gate % 4 != 0)
          gate_fault[gate] = 2'd1;
    reset_done[0] = 1'b0;
    reset_done[1] = 1'b0;
    reset_count = 7;
    reset_delay = delay;
    reset_event = event_kind;
    write_both(REG_CTRL, 32'h3);
    request_hold = 1'b0;
    while (!(reset_done[0] && reset_done[1]))
      @(negedge clk_dsp);
    wait_dsp(20);
    step = (event_kind == 1) ? cleared_monopulse_step : (event_kind == 2) ? cleared_filter_step : cleared_pending;
    expect_reached(label, (event_kind != 2) ? (step >= low_step && step <= high_step)
                                            : ((step & (step - 1)) == 0 && step >= low_step && step <= high_step),
                   $sformatf("reset with the design's %s at %0d", (event_kind == 1) ? "monopulse step"
                             : (event_kind == 2) ? "filter step" : "queue of discarded gates", step));
    reset_event = 0;
    epoch_base = base + 50;
    forget_gates();
    wait_dsp(4);
    rst_dsp_n[0] = 1'b1;
    rst_dsp_n[1] = 1'b1;
    compared = (report_count[0] < report_count[1]) ? report_count[0] : report_count[1];
    report_count[0] = compared;
    report_count[1] = compared;
    wait_dsp(100);
    compare_tables({label, "_after_reset"});
    write_registers();
    fresh_tables(32'h44);
    run_gates(32'h3, 2 * 12);
    drain(32'h3);
    compare_tables(label);
  endtask

  // scenario 3: zero and cancelled sum beams, saturated ratios and offsets
  task automatic scenario_saturation();
    write_both(REG_ANGLE_SCALE, 32'hffff_ffff);
    for (int gate = 400; gate < 480; gate++) begin
      gate_kind[gate] = 3'(gate % 8);
      gate_latency[gate] = 1 + gate % 5;
      gate_fault[gate] = 2'd0;
      gate_stall[gate] = 1'b0;
    end
    epoch_base = 400;
    rst_dsp_n[0] = 1'b0;
    rst_dsp_n[1] = 1'b0;
    forget_gates();
    wait_dsp(4);
    rst_dsp_n[0] = 1'b1;
    rst_dsp_n[1] = 1'b1;
    wait_dsp(20);
    write_both(REG_FILTER_GAIN, 32'hffff_ffff);
    write_both(REG_ANGLE_SCALE, 32'hffff_ffff);
    fresh_tables(32'hff);
    for (int address = 0; address < 64; address++)
      write_both(CAL_BASE + 16'(8 * address), 32'h0000_7fff);
    run_gates(32'h1, 2 * 60);
    drain(32'h1);
    compare_tables("saturation");
    expect_reached("saturation", ratio_saturated > 0 && zero_shifted > 0 && saturated[0] > 0 && saturated[1] > 0 && saturated[2] > 0
                   && saturated[3] > 0,
                   $sformatf("%0d ratios at or above 2^16, %0d zero flags, %0d of them with a shift, offsets at +max and -max: az %0d %0d, el %0d %0d",
                             ratio_saturated, zero_reports, zero_shifted, saturated[0], saturated[1], saturated[2], saturated[3]));
    write_registers();
  endtask

  // scenario 4: least latency, framing errors right behind a gate
  task automatic scenario_back_to_back();
    int first;
    fresh_tables(32'h24);
    first = map_requests[1];
    plan(first, 300, 6, 1, 1, 0, 0);
    for (int gate = first; gate < first + 300; gate++)
      if (gate % 3 == 1 || gate % 7 == 2)
        gate_fault[gate] = 2'(1 + gate % 2);
    run_gates(32'h3, 2 * 60);
    drain(32'h3);
    compare_tables("back_to_back");
    expect_reached("back_to_back", queued_discards > 0,
                   $sformatf("%0d discarded gates queued behind a gate in the monopulse unit, up to %0d at once",
                             queued_discards, most_pending));
  endtask

  // scenario 5: reference gates back to back, bank switches and CTRL.enable
  // toggled in flight, the same edge on both sides
  task automatic scenario_calibration();
    logic [31:0] ctrl;
    logic [31:0] value;
    int          bank_switches;
    int          enable_toggles;
    bank_switches = 0;
    enable_toggles = 0;
    fresh_tables(32'hff);
    plan(map_requests[1], 400, 6, 1, 64, 3, 0);
    ctrl = 32'h3;
    write_both(REG_CTRL, ctrl);
    request_hold = 1'b0;
    for (int step = 0; step < 40; step++) begin
      value = mix(32'(step) ^ 32'hbeef);
      wait_dsp(50 + int'(value[9:0]));
      case (value[12:11])
        2'd0: begin
          ctrl = ctrl ^ 32'h4;
          bank_switches++;
        end
        2'd1: begin
          ctrl = ctrl ^ 32'h1;
          enable_toggles++;
        end
        2'd2: ctrl = ctrl | 32'h1;
        default: ctrl = ctrl ^ 32'h2;
      endcase
      write_both(REG_CTRL, ctrl);
    end
    drain(ctrl);
    compare_tables("calibration");
    expect_reached("calibration", pass_writes > 640 && skips > 5 && bank_switches > 3 && enable_toggles > 3,
                   $sformatf("%0d passes started, %0d skipped, %0d coefficient writes, %0d bank switches and %0d CTRL.enable changes in flight",
                             passes, skips, pass_writes, bank_switches, enable_toggles));
  endtask

  // everything at once: random kinds, latencies up to 80, stalls in the
  // gate, framing errors and report back-pressure of every kind. The bank
  // and CTRL.cal_enable change only between drained stretches, because a
  // weight job or pass that starts some cycles later on the design can
  // otherwise fall on the other side of the change
  task automatic scenario_soak();
    logic [31:0] ctrl;
    logic [31:0] value;
    logic [31:0] pause;
    int          first;
    fresh_tables(32'h5a);
    first = compared;
    plan(map_requests[1], 1600, 8, 1, 80, 8, 1);
    ctrl = 32'h3;
    for (int stretch = 0; stretch < 16; stretch++) begin
      value = mix(32'(stretch) ^ 32'h50a4);
      write_both(REG_CTRL, ctrl);
      request_hold = 1'b0;
      for (int step = 0; step < 8; step++) begin
        pause = mix(value ^ 32'(step));
        ready_mode = int'(pause[31:30]);
        wait_dsp(400 + int'(pause[10:0]));
      end
      drain(ctrl);
      ctrl = ctrl ^ (value[0] ? 32'h4 : 32'h2);
    end
    compare_tables("soak");
    expect_reached("soak", compared - first > 2 * 1000, $sformatf("%0d report beats, %0d weight jobs and %0d passes compared in order since the last reset",
                   compared - first, jobs_compared, passes_compared));
  endtask

  initial begin : watchdog
    #200ms;
    fail("watchdog");
    finish_test();
  end

  initial begin : main
    power_on();
    write_setup();
    scenario_report_stalls();
    scenario_reset(1, 4, 3, 10, "reset_in_azimuth_division");
    scenario_reset(1, 13, 11, 18, "reset_in_elevation_division");
    scenario_reset(2, 1, 2, 32, "reset_in_filter_update");
    scenario_reset(3, 0, 1, 7, "reset_with_discards_queued");
    scenario_saturation();
    scenario_back_to_back();
    scenario_calibration();
    scenario_soak();
    $display("resets: %0d after power-on, the design's domain reset checked against release 1.1's under the reset rule in %0d clk_dsp cycles, %0d of them in reset",
             domain_resets, reset_checked, reset_cycles);
    $display("commits: %0d held back while release 1.1 had their track's gate prepared, %0d gates requested to end the holds",
             commits_held, hold_requests);
    finish_test();
  end

endmodule
