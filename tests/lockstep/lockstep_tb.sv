`timescale 1ns/1ps

module lockstep_tb;

  localparam int SIDES = 2;
  localparam int GATE_BEATS = 144;
  localparam int MAX_GATES = 4096;
  localparam int MAX_REPORTS = 4096;
  localparam int MAX_PER_TRACK = 1024;
  localparam int ERROR_LIMIT = 30;
  localparam real HCLK_PERIOD = 20.0;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0008;
  localparam logic [15:0] REG_GATE_COUNT = 16'h000C;
  localparam logic [15:0] REG_FILTER_GAIN = 16'h0010;
  localparam logic [15:0] REG_ANGLE_SCALE = 16'h0014;
  localparam logic [15:0] REG_CAL_THRESHOLD = 16'h0018;
  localparam logic [15:0] REG_CAL_CONFIG = 16'h001C;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] REGISTERS [9] = '{REG_CTRL, REG_STATUS, REG_FRAME_ERRORS, REG_GATE_COUNT, REG_FILTER_GAIN,
                                             REG_ANGLE_SCALE, REG_CAL_THRESHOLD, REG_CAL_CONFIG, REG_ID};
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [15:0] STEER_BASE = 16'h2000;
  localparam logic [15:0] CAL_BASE = 16'h3000;

  // side 0 is the main line, side 1 release 2.2
  logic clk_dsp;
  logic hclk;
  logic rst_dsp_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic rpt_ready = 1'b0;

  int errors = 0;
  int reports_compared = 0;
  int reference_reports = 0;
  int words_compared = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (reports_compared == 0)
      fail("no report was compared");
    $display("lockstep_sim: %0d reports compared (%0d beats, %0d of reference tracks), %0d table words compared",
             reports_compared, 2 * reports_compared, reference_reports, words_compared);
    $display("lockstep_sim: %0d commits held back while their gate was prepared (release 2.2 %0d), %0d requests taken past the limit for them (release 2.2 %0d)",
             held_commits[0], held_commits[1], opened_requests[0], opened_requests[1]);
    if (errors == 0) begin
      $display("lockstep_sim: PASS");
    end else begin
      $display("lockstep_sim: FAIL (%0d errors)", errors);
      $fatal(1, "lockstep_sim: %0d errors", errors);
    end
    $finish;
  endtask

  // a faulty design stops the run early
  always @(posedge clk_dsp)
    if (errors >= ERROR_LIMIT) begin
      $display("lockstep_sim: stopped after %0d errors", errors);
      finish_test();
    end

  // clk_dsp of the 135 MHz grade unless +period_ns gives another period
  real dsp_period = 7.407;

  initial begin
    clk_dsp = 1'b0;
    void'($value$plusargs("period_ns=%f", dsp_period));
    if (!(dsp_period > 1.0))
      $fatal(1, "lockstep_sim: clk_dsp period %f ns", dsp_period);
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

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // stimulus of each gate, by request number; both sides see the same
  logic [2:0] gate_kind [MAX_GATES];
  int         gate_latency [MAX_GATES];
  logic [1:0] gate_fault [MAX_GATES];
  logic       gate_stall [MAX_GATES];
  int         gate_peak [MAX_GATES];
  int         request_limit = 0;
  // cycles that the main line's map adds to every latency (+skew), or
  // release 2.2's if negative, to show that the comparison does not depend on
  // the main line's timing
  int         skew = 0;
  int         extra_latency [SIDES] = '{0, 0};
  logic       request_gaps = 1'b0;
  int         ready_mode = 0;

  // one channel's sample; kinds: 0 random full scale, 1 small, 2 zero,
  // 3 and 4 sum beam cancelled or almost cancelled in azimuth, 5 to 7 one
  // strong cell with a phase slope across the array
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
      3'd3, 3'd4: begin
        noise = mix(32'(gate) * 32'h9e3779b9 ^ 32'(cell_index * 64 + (channel & ~4)) * 32'h85ebca6b);
        part_re = 16'(noise[12:0]);
        part_im = 16'(noise[28:16]);
        if (receiver >= 4) begin
          part_re = -part_re;
          part_im = -part_im;
        end
        if (gate_kind[gate] == 3'd4 && channel == 0)
          part_re = part_re + 16'(noise[31] ? -8 : 8);
        if (cell_index != 4) begin
          part_re = part_re >>> 6;
          part_im = part_im >>> 6;
        end
        return {part_im, part_re};
      end
      default: begin
        part_re = (cell_index == gate_peak[gate]) ? 16'sd9000 : 16'sd40;
        part_im = 16'(int'(part_re) * (receiver - 4 + 2 * slot) / 8 + int'(noise[4:0]) - 16);
        return {part_im, part_re};
      end
    endcase
  endfunction

  // reports of each side in arrival order, two beats each
  logic [127:0] report_word [SIDES][MAX_REPORTS];
  int           report_total [SIDES];
  int           sorted [SIDES];
  int           by_track [SIDES][256][MAX_PER_TRACK];
  int           track_total [SIDES][256];
  int           track_compared [256];
  int           order_compared = 0;
  int           dropped_reports [256];

  // bench events of each side
  int          requests_seen [SIDES];
  int          completions_seen [SIDES];
  int          track_requests [SIDES][256];
  int          reference_beats [SIDES];
  int          passes_seen [SIDES];
  int          held_early [SIDES];
  int          held_late [SIDES];
  logic        track_reference [256];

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

  // design probes
  logic        completion_probe [SIDES];
  logic        pass_start_probe [SIDES];
  logic [6:0]  pass_step_probe [SIDES];
  logic        cal_held_probe [SIDES];
  logic        cal_pending_probe [SIDES];
  logic        beat_stall_probe;

  // A commit of a track whose gate is prepared but not yet requested is held
  // back on each side until the gate is requested, because the main line
  // then drops the prepared gates and prepares them again from the committed
  // state, where release 2.2 requests the gate with its old state. The sides
  // keep their own time, so each side's commit is held on its own sequencer.
  // The hold keeps the register unit's track grant low, with the host's part
  // of the track memory enable, so the commit waits as it does behind the
  // table's own clients
  function automatic bit prepared_track(logic [2:0] allocated, logic [2:0] requested, logic [3:0] valid,
                                        logic [31:0] tracks, logic [7:0] track);
    logic [1:0] place;
    for (int slot = 0; slot < 4; slot++) begin
      place = 2'(slot) - requested[1:0];
      if (valid[slot] && tracks[8 * slot +: 8] == track && {1'b0, place} < 3'(allocated - requested))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  bit          commit_held [SIDES];
  int          held_commits [SIDES];
  int          opened_requests [SIDES];

  for (genvar s = 0; s < SIDES; s++) begin : side

    if (s == 0) begin : chip
      ojai_mpt u_design (
        .clk_dsp(clk_dsp), .rst_dsp_n(rst_dsp_n), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
        .snap_req_valid(snap_req_valid[s]), .snap_req_ready(snap_req_ready[s]), .snap_req_data(snap_req_data[s]),
        .snap_valid(snap_valid[s]), .snap_ready(snap_ready[s]), .snap_data(snap_data[s]),
        .snap_last(snap_last[s]), .snap_tag(snap_tag[s]),
        .rpt_valid(rpt_valid[s]), .rpt_ready(rpt_ready), .rpt_data(rpt_data[s]), .rpt_last(rpt_last[s]),
        .ahb_hsel(ahb_hsel[s]), .ahb_haddr(ahb_haddr[s]), .ahb_htrans(ahb_htrans[s]), .ahb_hwrite(ahb_hwrite[s]),
        .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata[s]), .ahb_hready(ahb_hreadyout[s]),
        .ahb_hreadyout(ahb_hreadyout[s]), .ahb_hresp(ahb_hresp[s]), .ahb_hrdata(ahb_hrdata[s]),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out[s]));
      assign completion_probe[s] = u_design.completion_valid;
      assign pass_start_probe[s] = u_design.pass_start;
      assign pass_step_probe[s] = u_design.pass_step;
      assign cal_held_probe[s] = u_design.u_regs.cal_pending & u_design.u_regs.cal_write_hold;
      assign cal_pending_probe[s] = u_design.u_regs.cal_pending;
      assign beat_stall_probe = u_design.beat_valid & ~u_design.beat_ready;

      // the enable is forced low only while no client of the table requests,
      // as a constant, because a forced expression is not followed in Verilator
      always @(negedge clk_dsp) begin : commit_hold
        bit meets;
        meets = u_design.u_regs.track_pending && u_design.u_regs.host_write
                && prepared_track(u_design.u_sequencer.allocate_count, u_design.u_sequencer.request_count,
                                  u_design.u_sequencer.context_valid,
                                  {u_design.u_sequencer.context_track[3], u_design.u_sequencer.context_track[2],
                                   u_design.u_sequencer.context_track[1], u_design.u_sequencer.context_track[0]},
                                  u_design.u_regs.host_addr[11:4]);
        if (meets)
          force u_design.u_regs.host_track_gnt = 1'b0;
        else
          release u_design.u_regs.host_track_gnt;
        if (meets && !u_design.u_regs.track_filter_req && !u_design.u_regs.track_seq_req)
          force u_design.u_regs.track_mem_enable = 1'b0;
        else
          release u_design.u_regs.track_mem_enable;
        if (meets && !commit_held[s])
          held_commits[s]++;
        commit_held[s] = meets;
      end
    end else begin : chip
      ojai_mpt_r22 u_release (
        .clk_dsp(clk_dsp), .rst_dsp_n(rst_dsp_n), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
        .snap_req_valid(snap_req_valid[s]), .snap_req_ready(snap_req_ready[s]), .snap_req_data(snap_req_data[s]),
        .snap_valid(snap_valid[s]), .snap_ready(snap_ready[s]), .snap_data(snap_data[s]),
        .snap_last(snap_last[s]), .snap_tag(snap_tag[s]),
        .rpt_valid(rpt_valid[s]), .rpt_ready(rpt_ready), .rpt_data(rpt_data[s]), .rpt_last(rpt_last[s]),
        .ahb_hsel(ahb_hsel[s]), .ahb_haddr(ahb_haddr[s]), .ahb_htrans(ahb_htrans[s]), .ahb_hwrite(ahb_hwrite[s]),
        .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata[s]), .ahb_hready(ahb_hreadyout[s]),
        .ahb_hreadyout(ahb_hreadyout[s]), .ahb_hresp(ahb_hresp[s]), .ahb_hrdata(ahb_hrdata[s]),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out[s]));
      assign completion_probe[s] = u_release.completion_valid;
      assign pass_start_probe[s] = u_release.pass_start;
      assign pass_step_probe[s] = u_release.pass_step;
      assign cal_held_probe[s] = u_release.u_regs.cal_pending & u_release.u_regs.cal_write_hold;
      assign cal_pending_probe[s] = u_release.u_regs.cal_pending;

      always @(negedge clk_dsp) begin : commit_hold
        bit meets;
        meets = u_release.u_regs.track_pending && u_release.u_regs.host_write
                && prepared_track(u_release.u_sequencer.allocate_count, u_release.u_sequencer.request_count,
                                  u_release.u_sequencer.context_valid,
                                  {u_release.u_sequencer.context_track[3], u_release.u_sequencer.context_track[2],
                                   u_release.u_sequencer.context_track[1], u_release.u_sequencer.context_track[0]},
                                  u_release.u_regs.host_addr[11:4]);
        if (meets)
          force u_release.u_regs.host_track_gnt = 1'b0;
        else
          release u_release.u_regs.host_track_gnt;
        if (meets && !u_release.u_regs.track_filter_req && !u_release.u_regs.track_seq_req)
          force u_release.u_regs.track_mem_enable = 1'b0;
        else
          release u_release.u_regs.track_mem_enable;
        if (meets && !commit_held[s])
          held_commits[s]++;
        commit_held[s] = meets;
      end
    end

    // range-Doppler map
    int          requests;
    int          send_gate;
    int          send_beat;
    logic [7:0]  request_track [MAX_GATES];
    longint      accept_cycle [MAX_GATES];

    function automatic int gate_length(int gate);
      case (gate_fault[gate])
        2'd1: return 1;
        2'd2: return 2 + gate % 4;
        default: return GATE_BEATS;
      endcase
    endfunction

    // stalls and request waits are drawn by gate, beat and try, so that
    // both sides see the same ones in their own time
    always @(posedge clk_dsp) begin : map_model
      int gate;
      int latency;
      int request_wait;
      int stall_tries;
      bit taken;
      logic stall;
      logic [31:0] noise;
      if (!rst_dsp_n) begin
        requests = 0;
        send_gate = 0;
        send_beat = 0;
        request_wait = 0;
        stall_tries = 0;
        snap_req_ready[s] <= 1'b0;
        snap_valid[s] <= 1'b0;
        snap_last[s] <= 1'b0;
        snap_data[s] <= '0;
        snap_tag[s] <= '0;
      end else begin
        taken = snap_req_valid[s] && snap_req_ready[s];
        if (taken) begin
          if (requests >= request_limit)
            opened_requests[s]++;
          request_track[requests % MAX_GATES] = snap_req_data[s][31:24];
          accept_cycle[requests % MAX_GATES] = cycle;
          track_requests[s][snap_req_data[s][31:24]]++;
          requests++;
          requests_seen[s]++;
          request_wait = 0;
        end else if (snap_req_valid[s]) begin
          request_wait++;
        end
        if (snap_valid[s] && snap_ready[s]) begin
          send_beat++;
          if (send_beat == GATE_BEATS - 4 && track_reference[snap_tag[s]] && gate_fault[send_gate % MAX_GATES] == 2'd0)
            reference_beats[s]++;
          if (send_beat == gate_length(send_gate % MAX_GATES)) begin
            send_gate++;
            send_beat = 0;
          end
        end
        noise = mix(32'(requests) ^ 32'h07e0_0000);
        // a commit held back opens the map for one request at a time
        snap_req_ready[s] <= (requests < request_limit || (commit_held[s] && !taken))
                             && !(request_gaps && request_wait < int'(noise[4:0]) - 8);
        if (!snap_valid[s] || snap_ready[s]) begin
          gate = send_gate % MAX_GATES;
          latency = gate_latency[gate] + extra_latency[s];
          noise = mix(32'(gate) * 32'h2545f491 ^ 32'(send_beat * 256 + stall_tries));
          stall = gate_stall[gate] && noise[2:0] == 3'd0;
          if (send_gate < requests && (send_beat != 0 || cycle - accept_cycle[gate] >= latency - 1)) begin
            if (stall) begin
              stall_tries++;
              snap_valid[s] <= 1'b0;
              snap_last[s] <= 1'b0;
            end else begin
              stall_tries = 0;
              snap_valid[s] <= 1'b1;
              for (int half = 0; half < 2; half++)
                snap_data[s][32 * half +: 32] <= sample(gate, send_beat, 2 * (send_beat % 16) + half);
              snap_tag[s] <= request_track[gate] ^ ((gate_fault[gate] == 2'd1) ? 8'h80 : 8'h00);
              snap_last[s] <= (send_beat == gate_length(gate) - 1);
            end
          end else begin
            snap_valid[s] <= 1'b0;
            snap_last[s] <= 1'b0;
          end
        end
      end
    end

    // reports, pass starts and held calibration writes
    always @(posedge clk_dsp) begin : side_events
      logic [63:0] first_beat;
      logic        have_first;
      int          held_step;
      if (!rst_dsp_n) begin
        have_first = 1'b0;
        held_step = -1;
      end else begin
        if (rpt_valid[s] && rpt_ready) begin
          if (!rpt_last[s]) begin
            if (have_first)
              fail($sformatf("side %0d: report beat 0 follows a beat 0 (%016h)", s, rpt_data[s]));
            first_beat = rpt_data[s];
            have_first = 1'b1;
          end else begin
            if (!have_first)
              fail($sformatf("side %0d: report beat 1 without beat 0 (%016h)", s, rpt_data[s]));
            report_word[s][report_total[s] % MAX_REPORTS] = {rpt_data[s], first_beat};
            report_total[s]++;
            have_first = 1'b0;
          end
        end
        if (completion_probe[s])
          completions_seen[s]++;
        if (pass_start_probe[s])
          passes_seen[s]++;
        if (cal_held_probe[s] && held_step < 0)
          held_step = pass_step_probe[s];
        if (!cal_pending_probe[s] && held_step >= 0) begin
          if (held_step < 8)
            held_early[s]++;
          else
            held_late[s]++;
          held_step = -1;
        end
      end
    end

  end

  // reports compared per track in gate order, and the order of the tracks
  // over the whole stream
  task automatic compare_report(int track);
    int          index [SIDES];
    logic [63:0] beat [SIDES];
    int          count;
    count = track_compared[track];
    for (int s = 0; s < SIDES; s++)
      index[s] = by_track[s][track][count % MAX_PER_TRACK];
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < SIDES; s++)
        beat[s] = report_word[s][index[s] % MAX_REPORTS][64 * half +: 64];
      if (beat[0] !== beat[1])
        fail($sformatf("track %0d report %0d beat %0d: %016h, release 2.2 %016h (stream reports %0d and %0d)",
                       track, count, half, beat[0], beat[1], index[0], index[1]));
    end
    beat[0] = report_word[0][index[0] % MAX_REPORTS][63:0];
    if (beat[0][14])
      dropped_reports[track]++;
    if (beat[0][13])
      reference_reports++;
    track_compared[track]++;
    reports_compared++;
  endtask

  always @(negedge clk_dsp) begin : report_check
    int track;
    int other;
    for (int s = 0; s < SIDES; s++)
      while (sorted[s] < report_total[s]) begin
        track = report_word[s][sorted[s] % MAX_REPORTS][7:0];
        by_track[s][track][track_total[s][track] % MAX_PER_TRACK] = sorted[s];
        track_total[s][track]++;
        sorted[s]++;
        while (track_compared[track] < track_total[0][track] && track_compared[track] < track_total[1][track])
          compare_report(track);
      end
    while (order_compared < report_total[0] && order_compared < report_total[1]) begin
      track = report_word[0][order_compared % MAX_REPORTS][7:0];
      other = report_word[1][order_compared % MAX_REPORTS][7:0];
      if (track != other)
        fail($sformatf("stream report %0d: track %0d, release 2.2 track %0d", order_compared, track, other));
      order_compared++;
    end
  end

  // what the main line went through
  int  report_stalls = 0;
  int  snap_stalls = 0;
  int  beat_stalls = 0;
  int  request_stalls = 0;
  int  gap_cycles = 0;

  always @(posedge clk_dsp)
    if (rst_dsp_n) begin
      if (rpt_valid[0] && !rpt_ready)
        report_stalls++;
      if (snap_valid[0] && !snap_ready[0])
        snap_stalls++;
      if (beat_stall_probe)
        beat_stalls++;
      if (snap_req_valid[0] && !snap_req_ready[0] && requests_seen[0] < request_limit)
        request_stalls++;
      if (!snap_valid[0] && side[0].send_beat != 0)
        gap_cycles++;
    end

  task automatic expect_reached(string label, bit reached, string detail);
    $display("scenario %s: %s", label, detail);
    if (!reached)
      fail($sformatf("%s: case not reached (%s)", label, detail));
  endtask

  logic [31:0] ready_noise;
  assign ready_noise = mix(32'(cycle) ^ 32'hacce);

  always @(posedge clk_dsp)
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= ready_noise[0];
      2: rpt_ready <= (cycle % 1200) > 1180;
      default: rpt_ready <= (cycle % 41) == 0;
    endcase

  // AHB-Lite master of one side; addresses from 0x3200 up are outside the
  // map and must get an ERROR response
  task automatic side_transfer(int s, bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge hclk);
    ahb_hsel[s] <= 1'b1;
    ahb_htrans[s] <= 2'b10;
    ahb_haddr[s] <= address;
    ahb_hwrite[s] <= write;
    @(posedge hclk);
    ahb_hsel[s] <= 1'b0;
    ahb_htrans[s] <= 2'b00;
    ahb_hwdata[s] <= write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      if (++waited > 400) begin
        fail($sformatf("side %0d: AHB %s %04h never completed", s, write ? "write" : "read", address));
        finish_test();
      end
    end while (!ahb_hreadyout[s]);
    rdata = ahb_hrdata[s];
    if (ahb_hresp[s] != (address >= 16'h3200))
      fail($sformatf("side %0d: AHB %s %04h: %s response", s, write ? "write" : "read", address,
                     ahb_hresp[s] ? "ERROR" : "OKAY"));
  endtask

  // the same transfer on both sides from the same hclk edge, each side
  // ending on its own ready
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata [SIDES]);
    logic [31:0] data0;
    logic [31:0] data1;
    fork
      side_transfer(0, write, address, wdata, data0);
      side_transfer(1, write, address, wdata, data1);
    join
    rdata[0] = data0;
    rdata[1] = data1;
  endtask

  task automatic write_both(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused [SIDES];
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic compare_word(string label, logic [15:0] address);
    logic [31:0] data [SIDES];
    ahb_transfer(1'b0, address, 32'h0, data);
    words_compared++;
    if (data[0] !== data[1])
      fail($sformatf("%s: table word %04h: %08h, release 2.2 %08h", label, address, data[0], data[1]));
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  // tracks that a scenario wrote, every calibration and steering word, and
  // the registers
  logic track_written [256];

  task automatic compare_tables(string label, bit all_tracks);
    int errors_before;
    int words_before;
    errors_before = errors;
    words_before = words_compared;
    for (int track = 0; track < 256; track++)
      if (all_tracks || track_written[track])
        for (int word = 0; word < 4; word++)
          compare_word(label, TRACK_BASE + 16'(16 * track + 4 * word));
    for (int address = 0; address < 128; address++)
      compare_word(label, CAL_BASE + 16'(4 * address));
    for (int address = 0; address < 1024; address++)
      compare_word(label, STEER_BASE + 16'(4 * address));
    foreach (REGISTERS[index])
      compare_word(label, REGISTERS[index]);
    if (report_total[0] != report_total[1])
      fail($sformatf("%s: %0d reports, release 2.2 %0d", label, report_total[0], report_total[1]));
    if (reports_compared != report_total[1] || order_compared != report_total[1])
      fail($sformatf("%s: %0d of %0d reports compared", label, reports_compared, report_total[1]));
    $display("scenario %s: %0d reports compared in all, %0d table words, tables %s", label, reports_compared,
             words_compared - words_before, (errors == errors_before) ? "equal" : "differ");
  endtask

  // the map takes requests up to the same count on both sides, and every
  // gate, pass and report ends. Each side then prepares gates up to its
  // limit and holds them, so both hold the same gates whatever their timing
  task automatic drain(logic [31:0] ctrl);
    int polls;
    request_limit = ((requests_seen[0] > requests_seen[1]) ? requests_seen[0] : requests_seen[1]) + 1;
    ready_mode = 0;
    write_both(REG_CTRL, ctrl | 32'h1);
    polls = 0;
    while (requests_seen[0] != request_limit || requests_seen[1] != request_limit
           || completions_seen[0] != request_limit || completions_seen[1] != request_limit
           || report_total[0] != report_total[1]) begin
      @(negedge clk_dsp);
      if (++polls > 400000) begin
        fail($sformatf("the sides never went idle: %0d and %0d requests, %0d and %0d completions, %0d and %0d reports",
                       requests_seen[0], requests_seen[1], completions_seen[0], completions_seen[1], report_total[0],
                       report_total[1]));
        finish_test();
      end
    end
    wait_dsp(1000);
  endtask

  task automatic wait_reports(int count);
    int waited;
    waited = 0;
    while (report_total[0] < count || report_total[1] < count) begin
      @(negedge clk_dsp);
      if (++waited > 400000) begin
        fail($sformatf("report %0d never came (%0d and %0d)", count, report_total[0], report_total[1]));
        finish_test();
      end
    end
  endtask

  function automatic int track_bin(int track);
    return (track * 5 + 3) % 32;
  endfunction

  function automatic logic [31:0] track_word(int track, int word, bit reference, int seed);
    logic [31:0] value;
    value = mix(32'(track * 4 + word + seed));
    case (word)
      0: return {value[31:16] & 16'h00ff, value[15:0]};
      1: return {value[31:16] & 16'h01ff, value[15:0]};
      2: return value;
      default: return {8'(seed), 1'b0, 5'(track_bin(track)), reference, 1'b1, value[15:0] & 16'h01ff};
    endcase
  endfunction

  task automatic write_track(int track, bit active, bit reference, int seed);
    logic [31:0] word3;
    for (int word = 0; word < 3; word++)
      write_both(TRACK_BASE + 16'(16 * track + 4 * word), track_word(track, word, reference, seed));
    word3 = track_word(track, 3, reference, seed);
    word3[16] = active;
    write_both(TRACK_BASE + 16'(16 * track + 12), word3);
    track_reference[track] = reference;
    track_written[track] = 1'b1;
  endtask

  // the scenario's active tracks, numbered first, first + stride, ...
  task automatic fresh_tracks(int first, int count, int stride, int reference_mask, int seed);
    for (int track = 0; track < 256; track++)
      if (track_written[track])
        write_track(track, 1'b0, 1'b0, seed);
    for (int index = 0; index < count; index++)
      write_track(first + index * stride, 1'b1, reference_mask[index], seed);
  endtask

  // coefficients near one with small phase errors, averages at zero
  task automatic fresh_calibration(int seed);
    logic [31:0] value;
    for (int address = 0; address < 64; address++) begin
      value = mix(32'(address) + 32'(seed));
      write_both(CAL_BASE + 16'(8 * address), {16'(int'($signed(value[23:16])) * 8), 16'h7000 + 16'(value[9:0])});
      write_both(CAL_BASE + 16'(8 * address + 4), 32'h0000_0000);
    end
  endtask

  // steering bins 0 to 15 flat, 16 to 31 random
  localparam int STEERING_SEED = 32'h1234;

  function automatic logic [31:0] steering_word(int index, int seed);
    logic [31:0] value;
    value = mix(32'(index) + 32'(seed));
    return (index < 512) ? 32'h0000_7fff : {value[31:16] >>> 1, value[15:0] >>> 1};
  endfunction

  task automatic write_steering();
    for (int index = 0; index < 1024; index++)
      write_both(STEER_BASE + 16'(4 * index), steering_word(index, STEERING_SEED));
  endtask

  task automatic plan(int first, int count, int kinds, int latency_low, int latency_high, int fault_rate, bit stalls);
    logic [31:0] value;
    for (int gate = first; gate < first + count && gate < MAX_GATES; gate++) begin
      value = mix(32'(gate) ^ 32'hc001);
      gate_kind[gate] = 3'(int'(value[7:0]) % kinds);
      gate_latency[gate] = latency_low + int'(value[23:8]) % (latency_high - latency_low + 1);
      gate_fault[gate] = (int'(value[31:24]) % 100 < fault_rate) ? 2'(1 + value[25]) : 2'd0;
      gate_stall[gate] = stalls && value[27];
      value = mix(value);
      gate_peak[gate] = int'(value[7:0]) % 9;
    end
  endtask

  task automatic power_on();
    for (int s = 0; s < SIDES; s++) begin
      ahb_hsel[s] = 1'b0;
      ahb_htrans[s] = 2'b00;
      ahb_haddr[s] = '0;
      ahb_hwrite[s] = 1'b0;
      ahb_hwdata[s] = '0;
    end
    for (int track = 0; track < 256; track++) begin
      track_reference[track] = 1'b0;
      track_written[track] = 1'b0;
    end
    plan(0, MAX_GATES, 6, 1, 64, 0, 0);
    rst_dsp_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n = 1'b1;
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  task automatic write_registers(logic [31:0] gain, logic [31:0] scale, logic [31:0] threshold, logic [31:0] config_word);
    write_both(REG_FILTER_GAIN, gain);
    write_both(REG_ANGLE_SCALE, scale);
    write_both(REG_CAL_THRESHOLD, threshold);
    write_both(REG_CAL_CONFIG, config_word);
  endtask

  // accesses aimed at an event of each side, made on each side at the same
  // delay after its own event: 0 a request of a track accepted, 1 the beat
  // four before the last of a reference gate, 2 a pass started. The target
  // is the next such event of the side that is ahead
  localparam int ON_REQUEST = 0;
  localparam int ON_REFERENCE_BEAT = 1;
  localparam int ON_PASS = 2;

  logic [31:0] aimed_data [SIDES];

  function automatic int event_count(int s, int kind, int track);
    case (kind)
      ON_REQUEST: return track_requests[s][track];
      ON_REFERENCE_BEAT: return reference_beats[s];
      default: return passes_seen[s];
    endcase
  endfunction

  task automatic wait_for_event(int s, int kind, int track, int target);
    int waited;
    waited = 0;
    while (event_count(s, kind, track) < target) begin
      @(negedge clk_dsp);
      if (++waited > 100000) begin
        fail($sformatf("side %0d: event %0d of kind %0d (track %0d) never came", s, target, kind, track));
        finish_test();
      end
    end
  endtask

  function automatic int next_event(int kind, int track);
    int ahead;
    ahead = event_count(0, kind, track);
    if (event_count(1, kind, track) > ahead)
      ahead = event_count(1, kind, track);
    return ahead + 1;
  endfunction

  // count accesses to consecutive words from address, written with value
  // and its mixes, or read. The words of inert channels (verify) are read
  // back after the writes and must read as written
  logic [31:0] read_back [SIDES][4];

  task automatic aimed_side(int s, int kind, int track, int target, int delay, int count, bit write, bit verify,
                            logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    wait_for_event(s, kind, track, target);
    repeat (delay) @(posedge hclk);
    for (int index = 0; index < count; index++) begin
      side_transfer(s, write, address + 16'(8 * index), value, data);
      value = mix(value);
    end
    aimed_data[s] = data;
    for (int index = 0; index < count && verify; index++)
      side_transfer(s, 1'b0, address + 16'(8 * index), 32'h0, read_back[s][index]);
  endtask

  task automatic aimed(int kind, int track, int delay, int count, bit write, bit verify, logic [15:0] address,
                       logic [31:0] value);
    int target;
    target = next_event(kind, track);
    fork
      aimed_side(0, kind, track, target, delay, count, write, verify, address, value);
      aimed_side(1, kind, track, target, delay, count, write, verify, address, value);
    join
    for (int index = 0; index < count && verify; index++) begin
      words_compared++;
      if (read_back[0][index] !== read_back[1][index])
        fail($sformatf("table word %04h after a write of %08h: %08h, release 2.2 %08h", address + 16'(8 * index),
                       value, read_back[0][index], read_back[1][index]));
      else if (read_back[0][index] !== value)
        fail($sformatf("table word %04h reads %08h after a write of %08h", address + 16'(8 * index),
                       read_back[0][index], value));
      value = mix(value);
    end
  endtask

  // the stream: latencies up to 64, stalls and gaps in gates, framing
  // errors, report and request back-pressure, CTRL.enable toggled in flight,
  // reads and writes of words that no gate uses. Calibration stays off here,
  // because a pass runs ahead of the next gate's weights while CTRL.enable
  // is 0, and a toggle would then decide which coefficients the gate uses
  task automatic scenario_stream();
    logic [31:0] ctrl;
    logic [31:0] value;
    int          first;
    int          enable_toggles;
    int          idle_writes;
    int          faults;
    enable_toggles = 0;
    idle_writes = 0;
    fresh_tracks(0, 12, 1, 32'h0a4, 101);
    first = requests_seen[1];
    plan(first, 400, 6, 1, 64, 6, 1);
    ctrl = 32'h1;
    write_both(REG_CTRL, ctrl);
    request_limit = MAX_GATES;
    request_gaps = 1'b1;
    for (int step = 0; step < 60; step++) begin
      value = mix(32'(step) ^ 32'h57ea);
      ready_mode = int'(value[31:30]);
      wait_dsp(150 + int'(value[9:0]));
      case (value[13:11])
        3'd0, 3'd1: begin
          write_both(REG_CTRL, ctrl & ~32'h1);
          wait_dsp(int'(value[20:14]));
          write_both(REG_CTRL, ctrl);
          enable_toggles++;
        end
        3'd2: begin
          write_track(200 + step % 8, 1'b0, value[16], step);
          idle_writes++;
        end
        3'd3: begin
          write_both(CAL_BASE + 16'h100 + 16'(8 * (step % 32)) + (value[17] ? 16'h4 : 16'h0), mix(value));
          idle_writes++;
        end
        3'd4: compare_word("stream", CAL_BASE + 16'h100 + 16'(4 * (step % 64)));
        3'd5: compare_word("stream", STEER_BASE + 16'(4 * int'(value[25:16])));
        3'd6: compare_word("stream", TRACK_BASE + 16'(16 * (200 + step % 8) + 4 * (step % 4)));
        default: begin
          compare_word("stream", REG_ID);
          compare_word("stream", REG_FILTER_GAIN);
          compare_word("stream", REG_CAL_CONFIG);
          compare_word("stream", 16'h0100);
          write_both(16'h3200 + 16'(value[11:0] & 12'hdfc), value);
        end
      endcase
    end
    request_gaps = 1'b0;
    drain(ctrl);
    compare_tables("stream", 1'b0);
    faults = 0;
    for (int gate = first; gate < requests_seen[1]; gate++)
      if (gate_fault[gate] != 2'd0)
        faults++;
    expect_reached("stream", report_stalls > 1000 && request_stalls > 100 && gap_cycles > 100
                   && faults > 5 && enable_toggles > 5 && idle_writes > 5,
                   $sformatf("%0d gates, %0d framing faults, %0d cycles of report back-pressure, %0d of request back-pressure, %0d without a beat inside a gate, %0d enable toggles, %0d writes of unused words",
                             requests_seen[1] - first, faults, report_stalls, request_stalls, gap_cycles,
                             enable_toggles, idle_writes));
  endtask

  // commits of a track right after the map has taken its request, so that
  // the write-back of that gate is dropped and the next gate reads the
  // committed state
  task automatic scenario_commits();
    logic [31:0] value;
    int          first_dropped;
    int          dropped;
    int          commits;
    int          track;
    commits = 0;
    fresh_tracks(16, 6, 5, 32'h12, 211);
    first_dropped = 0;
    for (int index = 0; index < 6; index++)
      first_dropped += dropped_reports[16 + 5 * index];
    plan(requests_seen[1], 200, 6, 1, 64, 0, 1);
    write_both(REG_CTRL, 32'h3);
    request_limit = MAX_GATES;
    for (int step = 0; step < 24; step++) begin
      value = mix(32'(step) ^ 32'hc0aa);
      ready_mode = int'(value[29:28]);
      track = 16 + 5 * (int'(value[7:0]) % 6);
      for (int word = 0; word < 3; word++)
        write_both(TRACK_BASE + 16'(16 * track + 4 * word), track_word(track, word, track_reference[track], 300 + step));
      aimed(ON_REQUEST, track, 0, 1, 1'b1, 1'b0, TRACK_BASE + 16'(16 * track + 12),
            track_word(track, 3, track_reference[track], 300 + step));
      commits++;
      wait_dsp(100 + int'(value[17:8]));
    end
    drain(32'h3);
    compare_tables("commits", 1'b0);
    dropped = -first_dropped;
    for (int index = 0; index < 6; index++)
      dropped += dropped_reports[16 + 5 * index];
    expect_reached("commits", dropped == commits,
                   $sformatf("%0d commits while the track's gate was outstanding, %0d reports with the write-back dropped",
                             commits, dropped));
  endtask

  // host writes to the calibration table while passes run, every track a
  // reference track on bank 1. In every bin, channels 0 to 2 and 29 to 31
  // are steered with zero, so that their weights and products are zero and
  // a pass writes back their words unchanged. A coefficient written
  // there by the host ends as written, whether the write is made before,
  // during or after a pass, unless a pass loses it, so writes to them can
  // sweep across the pass on both buses at once. Writes to channels 3 to 28
  // and reads are aimed on each side at its own pass, at steps 6 to 60,
  // where the outcome does not depend on the exact step
  localparam int EDGE_CHANNELS [6] = '{0, 1, 2, 29, 30, 31};

  function automatic logic [31:0] coefficient(logic [31:0] value);
    return {16'(int'($signed(value[23:16])) * 16), 16'h6800 + 16'(value[31:20])};
  endfunction

  task automatic steer_edges(int bin, bit zero);
    for (int index = 0; index < 6; index++)
      write_both(STEER_BASE + 16'(4 * (32 * bin + EDGE_CHANNELS[index])),
                 zero ? 32'h0 : steering_word(32 * bin + EDGE_CHANNELS[index], STEERING_SEED));
  endtask

  task automatic scenario_cal_writes();
    logic [31:0] value;
    int          writes;
    int          reads;
    int          held_before [SIDES][2];
    int          passes_before;
    logic [15:0] address;
    writes = 0;
    reads = 0;
    for (int s = 0; s < SIDES; s++) begin
      held_before[s][0] = held_early[s];
      held_before[s][1] = held_late[s];
    end
    passes_before = passes_seen[1];
    fresh_calibration(32'h7a11);
    write_registers(32'h3060_4080, 32'h5a00_1c00, 32'h0000_0100, 32'h0000_4002);
    fresh_tracks(40, 8, 3, 32'hff, 401);
    for (int bin = 0; bin < 32; bin++)
      steer_edges(bin, 1'b1);
    plan(requests_seen[1], 400, 6, 1, 64, 10, 1);
    write_both(REG_CTRL, 32'h7);
    request_limit = MAX_GATES;
    for (int step = 0; step < 128; step++) begin
      value = mix(32'(step) ^ 32'hca11);
      ready_mode = (step % 16 < 12) ? 0 : 1;
      // a slower side falls behind with every gate, so the sides meet again
      if (step % 32 == 31) begin
        drain(32'h7);
        request_limit = MAX_GATES;
      end
      address = CAL_BASE + 16'(256 + 8 * (3 + int'(value[7:0]) % 26) + 4 * int'(value[8]));
      case (step % 8)
        0, 2, 4: begin
          // channels 0 to 2 one after the other from near the end of a
          // reference gate, so that its pass starts during one of them
          aimed(ON_REFERENCE_BEAT, 0, step / 8 % 4, 3, 1'b1, 1'b1, CAL_BASE + 16'h100, value);
          writes += 3;
        end
        1, 5: begin
          aimed(ON_PASS, 0, (step % 8 == 1) ? step / 8 % 19 : 19 + step / 8 % 4, 1, 1'b1, 1'b1,
                CAL_BASE + 16'(256 + 8 * (29 + int'(value[3:0]) % 3)), coefficient(value));
          writes++;
        end
        3: begin
          repeat (int'(value[14:9])) @(posedge hclk);
          write_both(CAL_BASE + 16'(8 * (int'(value[7:0]) % 32) + 4 * int'(value[8])), coefficient(value));
          writes++;
        end
        6: begin
          aimed(ON_PASS, 0, step / 8 % 16, 1, 1'b1, 1'b0, address,
                value[8] ? {4'(value[31:28]), 12'h0, 4'(value[27:24]), 12'h0} : coefficient(value));
          writes++;
        end
        default: begin
          aimed(ON_PASS, 0, step / 8 % 16, 1, 1'b0, 1'b0, address, 32'h0);
          words_compared++;
          reads++;
          if (aimed_data[0] !== aimed_data[1])
            fail($sformatf("cal_writes: table word %04h read during a pass: %08h, release 2.2 %08h", address,
                           aimed_data[0], aimed_data[1]));
        end
      endcase
    end
    drain(32'h7);
    compare_tables("cal_writes", 1'b0);
    for (int bin = 0; bin < 32; bin++)
      steer_edges(bin, 1'b0);
    expect_reached("cal_writes", held_early[0] - held_before[0][0] >= 5 && held_late[0] - held_before[0][1] >= 15
                   && held_early[1] - held_before[1][0] >= 5 && held_late[1] - held_before[1][1] >= 15,
                   $sformatf("%0d passes, %0d host writes and %0d reads of the table, writes held at steps 1 to 5: %0d (release 2.2 %0d), at steps 64 to 68: %0d (release 2.2 %0d)",
                             passes_seen[1] - passes_before, writes, reads, held_early[0] - held_before[0][0],
                             held_early[1] - held_before[1][0], held_late[0] - held_before[0][1],
                             held_late[1] - held_before[1][1]));
  endtask

  // short discarded gates right behind a reference gate, at the least
  // latency, so that both snapshot halves are busy when the next gate's first
  // beat comes and the port holds it. That beat belongs to cell 0, the
  // strongest cell of the gate
  task automatic scenario_back_to_back();
    int first;
    int stalls_before;
    int inside_before;
    stalls_before = snap_stalls;
    inside_before = beat_stalls;
    fresh_tracks(80, 6, 1, 32'h15, 601);
    first = requests_seen[1];
    plan(first, 200, 6, 1, 4, 0, 0);
    for (int gate = first; gate < first + 200; gate++)
      if (gate % 3 == 1) begin
        gate_fault[gate] = 2'd2;
      end else if (gate % 3 == 2) begin
        gate_kind[gate] = 3'd5;
        gate_peak[gate] = 0;
      end
    write_both(REG_CTRL, 32'h1);
    request_limit = MAX_GATES;
    wait_reports(report_total[1] + 80);
    drain(32'h1);
    compare_tables("back_to_back", 1'b0);
    expect_reached("back_to_back", snap_stalls - stalls_before > 0,
                   $sformatf("%0d cycles of back-pressure at the snapshot port, %0d behind it", snap_stalls - stalls_before,
                             beat_stalls - inside_before));
  endtask

  // settings changed between drained stretches: gains, scales, threshold,
  // averaging, bank, CTRL.cal_enable, a steering bin, FRAME_ERRORS cleared
  task automatic scenario_settings();
    logic [31:0] ctrl;
    logic [31:0] value;
    int          first;
    fresh_tracks(64, 10, 7, 32'h2c9, 503);
    first = report_total[1];
    ctrl = 32'h3;
    for (int stretch = 0; stretch < 6; stretch++) begin
      value = mix(32'(stretch) ^ 32'h5e77);
      plan(requests_seen[1], 60, 8, 1, 64, 4, 1);
      write_both(REG_CTRL, ctrl);
      request_limit = MAX_GATES;
      ready_mode = int'(value[31:30]);
      wait_reports(report_total[1] + 24);
      drain(ctrl);
      write_registers({value[7:0], value[15:8], 8'h40, 8'h80} ^ 32'h0101_0101, mix(value), 32'(value[9:0]),
                      {16'h0, 8'(16 << (stretch % 3)), 5'd0, 3'(stretch)});
      for (int word = 0; word < 16; word++)
        write_both(STEER_BASE + 16'(128 * (16 + stretch) + 8 * word + 4), mix(value ^ 32'(word)) & 32'h3fff_3fff);
      if (stretch % 2 == 1)
        write_both(REG_FRAME_ERRORS, 32'h0);
      ctrl = ctrl ^ (value[0] ? 32'h4 : 32'h2);
      compare_word("settings", REG_FILTER_GAIN);
      compare_word("settings", REG_ANGLE_SCALE);
      compare_word("settings", REG_CAL_THRESHOLD);
      compare_word("settings", REG_CAL_CONFIG);
      compare_word("settings", REG_FRAME_ERRORS);
    end
    write_both(REG_CTRL, ctrl);
    compare_tables("settings", 1'b1);
    expect_reached("settings", report_total[1] - first > 6 * 24,
                   $sformatf("%0d reports in six stretches", report_total[1] - first));
  endtask

  initial begin : watchdog
    #100ms;
    fail("watchdog");
    finish_test();
  end

  initial begin : main
    $display("lockstep_sim: clk_dsp period %0.3f ns, hclk period %0.1f ns", dsp_period, HCLK_PERIOD);
    if ($value$plusargs("skew=%d", skew)) begin
      extra_latency[0] = (skew > 0) ? skew : 0;
      extra_latency[1] = (skew < 0) ? -skew : 0;
      $display("lockstep_sim: %s map latency %0d cycles longer", (skew > 0) ? "main line's" : "release 2.2's",
               extra_latency[0] + extra_latency[1]);
    end
    power_on();
    write_steering();
    fresh_calibration(32'h9abc);
    write_registers(32'h3060_4080, 32'h5a00_1c00, 32'h0000_0100, 32'h0000_4002);
    scenario_stream();
    scenario_commits();
    scenario_back_to_back();
    scenario_cal_writes();
    scenario_settings();
    finish_test();
  end

endmodule
