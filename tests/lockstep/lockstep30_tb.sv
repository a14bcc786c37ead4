`timescale 1ns/1ps

module lockstep30_tb;

  localparam int SIDES = 2;
  localparam int REFERENCE = 1;
  localparam int ERROR_LIMIT = 30;
  localparam real HCLK_PERIOD = 20.0;
  localparam int GATE_BEATS = 144;
  localparam int MAP_DEPTH = 8;
  localparam int BUS_SLOTS = 4096;

  localparam int CASES = 7;
  localparam int MAX_CASE_GATES = 128;
  localparam int MAX_CASE_BEATS = 16384;
  localparam int MAX_CASE_HOST = 1024;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0008;
  localparam logic [15:0] REG_FILTER_GAIN = 16'h0010;
  localparam logic [15:0] REG_ANGLE_SCALE = 16'h0014;
  localparam logic [15:0] REG_CAL_THRESHOLD = 16'h0018;
  localparam logic [15:0] REG_CAL_CONFIG = 16'h001C;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [15:0] STEER_BASE = 16'h2000;
  localparam logic [15:0] CAL_BASE = 16'h3000;

  localparam logic [1:0] RESULT_OKAY = 2'd0;
  localparam logic [1:0] RESULT_ERROR = 2'd1;
  localparam logic [1:0] RESULT_ABANDONED = 2'd2;

  // side 0 is the main line and side 1 release 3.0. Both get the same
  // inputs, and the environment answers release 3.0's outputs
  logic clk_dsp;
  logic hclk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("lockstep30_sim: PASS");
    end else begin
      $display("lockstep30_sim: FAIL (%0d errors)", errors);
      $fatal(1, "lockstep30_sim: %0d errors", errors);
    end
    $finish;
  endtask

  // a faulty design stops the run early
  always @(posedge clk_dsp)
    if (errors >= ERROR_LIMIT) begin
      $display("lockstep30_sim: stopped after %0d errors", errors);
      finish_test();
    end

  // clk_dsp of the 135 MHz grade unless +period_ns gives another period
  real dsp_period = 7.407;

  initial begin
    clk_dsp = 1'b0;
    void'($value$plusargs("period_ns=%f", dsp_period));
    if (!(dsp_period > 1.0))
      $fatal(1, "lockstep30_sim: clk_dsp period %f ns", dsp_period);
    #1.9;
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    hclk = 1'b0;
    #7.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint dsp_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk_dsp)
    dsp_cycle <= dsp_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // random streams, one for each process that draws, so that each stream
  // sees its draws in the same order in both simulators
  localparam int MAP_STREAM = 0;
  localparam int REQUEST_STREAM = 1;
  localparam int REPORT_STREAM = 2;
  localparam int BUS_STREAM = 3;
  localparam int HOST_STREAM = 4;
  localparam int PLAN_STREAM = 5;
  localparam int MAP_JUNK_STREAM = 6;
  localparam int BUS_JUNK_STREAM = 7;
  localparam int STREAMS = 8;

  logic [63:0] stream_state [STREAMS];
  int          seed = 1;

  function automatic logic [31:0] draw(int stream);
    logic [63:0] value;
    stream_state[stream] = stream_state[stream] + 64'h9e37_79b9_7f4a_7c15;
    value = stream_state[stream];
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    value = value ^ (value >> 31);
    return value[63:32];
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % 32'(limit));
  endfunction

  function automatic int between(int stream, int low, int high);
    return low + below(stream, high - low + 1);
  endfunction

  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // rst_dsp_n is driven off the clock edges, and the bus reset is asserted
  // at any time and released on an hclk edge
  logic rst_dsp_n = 1'b0;
  logic ahb_reset_request = 1'b1;
  logic ahb_hresetn = 1'b0;

  always @(posedge hclk or posedge ahb_reset_request)
    if (ahb_reset_request)
      ahb_hresetn <= 1'b0;
    else
      ahb_hresetn <= 1'b1;

  // Release 3.0 takes a reset of its own. The main line's domain clears on
  // the second clk_dsp edge after rst_dsp_n falls and leaves reset two cycles
  // later than release 3.0's, so release 3.0 is reset 0.1 ns after that edge
  // and released two clk_dsp periods after rst_dsp_n. Until its reset the
  // clk_dsp ports are not compared, since the main line's port flops clear at
  // once
  logic rst_release_n = 1'b0;
  bit   reset_window = 1'b1;
  bit   powered = 1'b0;

  initial begin
    repeat (2) @(posedge clk_dsp);
    #0.1;
    reset_window = 1'b0;
    powered = 1'b1;
  end

  always @(negedge rst_dsp_n) begin
    reset_window = 1'b1;
    repeat (2) @(posedge clk_dsp);
    #0.1;
    rst_release_n = 1'b0;
    reset_window = 1'b0;
  end

  always @(posedge rst_dsp_n) begin
    #(2.0 * dsp_period);
    rst_release_n = 1'b1;
  end

  // inputs, the same for both sides
  logic        snap_valid = 1'b0;
  logic [63:0] snap_data = '0;
  logic        snap_last = 1'b0;
  logic [7:0]  snap_tag = '0;
  logic        snap_req_ready = 1'b0;
  logic        rpt_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [7:0]  scan_in = '0;

  // outputs of each side
  logic        snap_ready [SIDES];
  logic        snap_req_valid [SIDES];
  logic [31:0] snap_req_data [SIDES];
  logic        rpt_valid [SIDES];
  logic [63:0] rpt_data [SIDES];
  logic        rpt_last [SIDES];
  logic        ahb_hreadyout [SIDES];
  logic        ahb_hresp [SIDES];
  logic [31:0] ahb_hrdata [SIDES];
  logic [7:0]  scan_out [SIDES];

  // another slave's data phase holds hready low for a few cycles
  logic other_phase = 1'b0;
  logic other_wait = 1'b0;

  assign ahb_hready = other_phase ? !other_wait : ahb_hreadyout[REFERENCE];

  ojai_mpt u_design (
    .clk_dsp(clk_dsp), .rst_dsp_n(rst_dsp_n), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
    .snap_valid(snap_valid), .snap_ready(snap_ready[0]), .snap_data(snap_data), .snap_last(snap_last),
    .snap_tag(snap_tag), .snap_req_valid(snap_req_valid[0]), .snap_req_ready(snap_req_ready),
    .snap_req_data(snap_req_data[0]),
    .rpt_valid(rpt_valid[0]), .rpt_ready(rpt_ready), .rpt_data(rpt_data[0]), .rpt_last(rpt_last[0]),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout[0]),
    .ahb_hresp(ahb_hresp[0]), .ahb_hrdata(ahb_hrdata[0]),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out[0]));

  ojai_mpt_r30 u_release (
    .clk_dsp(clk_dsp), .rst_dsp_n(rst_release_n), .hclk(hclk), .ahb_hresetn(ahb_hresetn),
    .snap_valid(snap_valid), .snap_ready(snap_ready[1]), .snap_data(snap_data), .snap_last(snap_last),
    .snap_tag(snap_tag), .snap_req_valid(snap_req_valid[1]), .snap_req_ready(snap_req_ready),
    .snap_req_data(snap_req_data[1]),
    .rpt_valid(rpt_valid[1]), .rpt_ready(rpt_ready), .rpt_data(rpt_data[1]), .rpt_last(rpt_last[1]),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout[1]),
    .ahb_hresp(ahb_hresp[1]), .ahb_hrdata(ahb_hrdata[1]),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out[1]));

  // probes of release 3.0 alone, for the counts of what a run went through,
  // so that the main line's internals are free to change
  wire framing_probe = u_release.framing_error;
  wire pass_probe = u_release.pass_start;
  wire held_probe = u_release.u_regs.cal_pending & u_release.u_regs.cal_write_hold;

  // A commit of a track whose gate is prepared but not yet requested is held
  // back in both designs until the gate is requested, because the main line
  // then drops the prepared gates and prepares them again from the committed
  // state, where release 3.0 requests the gate with its old state. The hold
  // keeps the register unit's track grant low, with the host's part of the
  // track memory enable, so the commit waits as it does behind the table's
  // own clients. Prepared gates are taken from release 3.0's sequencer
  function automatic bit release_prepared(logic [7:0] track);
    logic [2:0] count;
    logic [1:0] place;
    count = u_release.u_sequencer.allocate_count - u_release.u_sequencer.request_count;
    for (int slot = 0; slot < 4; slot++) begin
      place = 2'(slot) - u_release.u_sequencer.request_count[1:0];
      if (u_release.u_sequencer.context_valid[slot] && u_release.u_sequencer.context_track[slot] == track
          && {1'b0, place} < count)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  int     held_commits = 0;
  longint held_cycles = 0;
  longint hold_start = 0;
  longint longest_hold = 0;
  bit     holding = 1'b0;

  always @(negedge clk_dsp) begin : commit_hold
    bit meets;
    meets = u_release.u_regs.track_pending && u_release.u_regs.host_write
            && release_prepared(u_release.u_regs.host_addr[11:4]);
    if (meets) begin
      force u_design.u_regs.host_track_gnt = 1'b0;
      force u_release.u_regs.host_track_gnt = 1'b0;
    end else begin
      release u_design.u_regs.host_track_gnt;
      release u_release.u_regs.host_track_gnt;
    end

    // the enable is forced low only while no client of the table requests,
    // as a constant, because a forced expression is not followed in Verilator
    if (meets && !u_design.u_regs.track_filter_req && !u_design.u_regs.track_seq_req)
      force u_design.u_regs.track_mem_enable = 1'b0;
    else
      release u_design.u_regs.track_mem_enable;
    if (meets && !u_release.u_regs.track_filter_req && !u_release.u_regs.track_seq_req)
      force u_release.u_regs.track_mem_enable = 1'b0;
    else
      release u_release.u_regs.track_mem_enable;

    if (meets && !holding) begin
      held_commits++;
      hold_start = dsp_cycle;
    end
    if (!meets && holding && dsp_cycle - hold_start > longest_hold)
      longest_hold = dsp_cycle - hold_start;
    if (meets)
      held_cycles++;
    holding = meets;
    if (holding && dsp_cycle - hold_start > 100000) begin
      fail($sformatf("a commit of track %0d held back for %0d cycles", u_release.u_regs.host_addr[11:4],
                     dsp_cycle - hold_start));
      finish_test();
    end
  end

  // port comparison: every output in every cycle, data whenever either
  // side marks it valid. Outputs are sampled at the falling edge, where
  // every input of the cycle has settled
  function automatic void port_error(string clock, longint count, string port, logic [63:0] main_value,
                                     logic [63:0] release_value);
    fail($sformatf("%s cycle %0d: %s: %0h, release 3.0 %0h", clock, count, port, main_value, release_value));
  endfunction

  longint dsp_compared = 0;
  longint hclk_compared = 0;
  longint data_beats_compared = 0;
  longint reads_compared = 0;
  int     readout_words = 0;

  longint dsp_left_out = 0;
  longint reset_cycles = 0;

  // the main line's domain reset must be release 3.0's in every cycle
  always @(negedge clk_dsp) begin : domain_reset
    if (powered) begin
      if (u_design.rst_n !== u_release.rst_n)
        fail($sformatf("clk_dsp cycle %0d: domain reset: %b, release 3.0 %b", dsp_cycle, u_design.rst_n,
                       u_release.rst_n));
      if (u_release.rst_n === 1'b0)
        reset_cycles++;
    end
  end

  always @(negedge clk_dsp) begin : dsp_ports
    if (reset_window) begin
      dsp_left_out++;
    end else begin
      dsp_compared++;
      if (snap_ready[0] !== snap_ready[1])
        port_error("clk_dsp", dsp_cycle, "snap_ready", snap_ready[0], snap_ready[1]);
      if (snap_req_valid[0] !== snap_req_valid[1])
        port_error("clk_dsp", dsp_cycle, "snap_req_valid", snap_req_valid[0], snap_req_valid[1]);
      if (rpt_valid[0] !== rpt_valid[1])
        port_error("clk_dsp", dsp_cycle, "rpt_valid", rpt_valid[0], rpt_valid[1]);
      if (rpt_last[0] !== rpt_last[1])
        port_error("clk_dsp", dsp_cycle, "rpt_last", rpt_last[0], rpt_last[1]);
      if (scan_out[0] !== scan_out[1])
        port_error("clk_dsp", dsp_cycle, "scan_out", scan_out[0], scan_out[1]);
      if (snap_req_valid[0] !== 1'b0 || snap_req_valid[1] !== 1'b0) begin
        data_beats_compared++;
        if (snap_req_data[0] !== snap_req_data[1])
          port_error("clk_dsp", dsp_cycle, "snap_req_data", snap_req_data[0], snap_req_data[1]);
      end
      if (rpt_valid[0] !== 1'b0 || rpt_valid[1] !== 1'b0) begin
        data_beats_compared++;
        if (rpt_data[0] !== rpt_data[1])
          port_error("clk_dsp", dsp_cycle, "rpt_data", rpt_data[0], rpt_data[1]);
      end
    end
  end

  // AHB master state, read by the bus comparison below
  typedef struct packed {
    logic        other;
    logic        readout;
    logic        write;
    logic [2:0]  size;
    logic [15:0] address;
    logic [31:0] data;
  } bus_op_t;

  bit      address_busy = 0;
  bit      data_busy = 0;
  bus_op_t address_op;
  bus_op_t data_op;
  int      address_id = -1;
  int      data_id = -1;

  always @(negedge hclk) begin : bus_ports
    hclk_compared++;
    if (ahb_hreadyout[0] !== ahb_hreadyout[1])
      port_error("hclk", hclk_cycle, "ahb_hreadyout", ahb_hreadyout[0], ahb_hreadyout[1]);
    if (ahb_hresp[0] !== ahb_hresp[1])
      port_error("hclk", hclk_cycle, "ahb_hresp", ahb_hresp[0], ahb_hresp[1]);
    if (ahb_hresetn && data_busy && !data_op.other && !data_op.write && ahb_hready === 1'b1
        && ahb_hresp[REFERENCE] === 1'b0) begin
      reads_compared++;
      if (data_op.readout)
        readout_words++;
      if (ahb_hrdata[0] !== ahb_hrdata[1])
        fail($sformatf("hclk cycle %0d: ahb_hrdata of a read of %04h: %h, release 3.0 %h", hclk_cycle,
                       data_op.address, ahb_hrdata[0], ahb_hrdata[1]));
    end
  end

  // case files, loaded whole
  string       case_names [CASES] = '{"workload", "update", "angles", "framing", "traffic", "backlog", "reference"};
  logic [31:0] meta_file [10];
  logic [47:0] host_file [MAX_CASE_HOST];
  logic [63:0] gate_file [MAX_CASE_GATES + 1];
  logic [75:0] beat_file [MAX_CASE_BEATS + 1];

  logic [47:0] case_host [CASES][MAX_CASE_HOST];
  int          case_host_count [CASES];
  logic [63:0] case_gate [CASES][MAX_CASE_GATES];
  int          case_gate_count [CASES];
  int          case_gate_first [CASES][MAX_CASE_GATES];
  logic [75:0] case_beat [CASES][MAX_CASE_BEATS];

  task automatic load_cases(string folder);
    string path;
    int    total;
    for (int c = 0; c < CASES; c++) begin
      path = {folder, "/", case_names[c], "/"};
      foreach (meta_file[i])
        meta_file[i] = '1;
      foreach (gate_file[i])
        gate_file[i] = '1;
      foreach (beat_file[i])
        beat_file[i] = '1;
      $readmemh({path, "meta.hex"}, meta_file);
      if (meta_file[0] === '1 || meta_file[3] === '1) begin
        fail({"case file missing or short: ", path, "meta.hex"});
        finish_test();
      end
      if (meta_file[0] > MAX_CASE_GATES || meta_file[2] > MAX_CASE_BEATS || meta_file[3] > MAX_CASE_HOST) begin
        fail({"case larger than the bench holds: ", path});
        finish_test();
      end
      $readmemh({path, "host.hex"}, host_file);
      $readmemh({path, "gates.hex"}, gate_file);
      $readmemh({path, "beats.hex"}, beat_file);
      case_gate_count[c] = int'(meta_file[0]);
      case_host_count[c] = int'(meta_file[3]);
      for (int i = 0; i < case_host_count[c]; i++)
        case_host[c][i] = host_file[i];
      total = 0;
      for (int g = 0; g < case_gate_count[c]; g++) begin
        case_gate[c][g] = gate_file[g];
        case_gate_first[c][g] = total;
        total += int'(gate_file[g][47:32]);
      end
      if (gate_file[case_gate_count[c] - 1][63:48] !== 16'h0000 || total != int'(meta_file[2])
          || beat_file[total - 1][75:73] !== 3'b000 || beat_file[total][75:73] === 3'b000) begin
        fail({"case files disagree with meta.hex: ", path});
        finish_test();
      end
      for (int b = 0; b < total; b++)
        case_beat[c][b] = beat_file[b];
    end
  endtask

  // stimulus settings, drawn for each stretch by the main sequence
  int  active_case = 0;
  bit  map_on = 0;
  bit  map_flush = 1;
  bit  junk_x = 0;
  int  latency_low = 1;
  int  latency_high = 64;
  int  forced_low = 0;
  int  forced_high = 0;
  int  request_percent = 100;
  int  stall_percent = 0;
  int  synthetic_percent = 20;
  int  fault_percent = 3;
  int  report_mode = 0;
  int  report_percent = 100;
  bit  background_on = 0;
  int  host_percent = 30;
  int  gap_percent = 20;

  // counts of what the run went through, taken on release 3.0's side
  int  report_beats = 0;
  int  report_stalls = 0;
  int  requests_taken = 0;
  int  request_stalls = 0;
  int  beats_taken = 0;
  int  beat_stalls = 0;
  int  framing_errors = 0;
  int  passes = 0;
  int  held_writes = 0;
  int  dropped_writebacks = 0;
  int  case_gates = 0;
  int  synthetic_gates = 0;
  int  dsp_resets = 0;
  int  flushed_resets = 0;
  int  bus_resets = 0;
  int  bus_reads = 0;
  int  bus_writes = 0;
  int  bus_errors = 0;
  int  other_transfers = 0;
  int  abandoned = 0;

  logic held_before = 1'b0;

  always @(posedge clk_dsp) begin : counts
    held_before <= held_probe;
    if (rst_dsp_n) begin
      if (rpt_valid[REFERENCE] && rpt_ready) begin
        report_beats++;
        if (!rpt_last[REFERENCE] && rpt_data[REFERENCE][14])
          dropped_writebacks++;
      end
      if (rpt_valid[REFERENCE] && !rpt_ready)
        report_stalls++;
      if (snap_req_valid[REFERENCE] && snap_req_ready)
        requests_taken++;
      if (snap_req_valid[REFERENCE] && !snap_req_ready)
        request_stalls++;
      if (snap_valid && snap_ready[REFERENCE])
        beats_taken++;
      if (snap_valid && !snap_ready[REFERENCE])
        beat_stalls++;
      if (framing_probe)
        framing_errors++;
      if (pass_probe)
        passes++;
      if (held_probe && !held_before)
        held_writes++;
    end
  end

  // range-Doppler map: takes requests into a queue of MAP_DEPTH gates and
  // sends each gate after its latency. A gate of a track that the stretch's
  // case holds is sent as the case's next gate of that track, with the tag of
  // the request and the case's damage kept; other gates are synthetic
  logic [7:0]  map_track [MAP_DEPTH];
  int          map_case [MAP_DEPTH];
  int          map_gate [MAP_DEPTH];
  logic [31:0] map_seed [MAP_DEPTH];
  int          map_kind [MAP_DEPTH];
  int          map_peak [MAP_DEPTH];
  int          map_fault [MAP_DEPTH];
  int          map_length [MAP_DEPTH];
  longint      map_due [MAP_DEPTH];
  int          map_head = 0;
  int          map_count = 0;
  int          send_beat = 0;
  int          case_cursor [256];

  // one channel's sample of a synthetic gate. Kinds are 0 random full
  // scale, 1 small, 2 zero, 3 and 4 sum beam cancelled or almost cancelled
  // in azimuth, 5 to 7 one strong cell with a phase slope across the array
  function automatic logic [31:0] sample(logic [31:0] gate_seed, int kind, int peak, int beat, int channel);
    logic [31:0] noise;
    int          cell_index;
    int          receiver;
    int          slot;
    logic signed [15:0] part_re;
    logic signed [15:0] part_im;
    noise = mix(gate_seed * 32'h9e3779b9 ^ 32'(beat * 64 + channel) * 32'h85ebca6b);
    cell_index = beat / 16;
    receiver = channel % 8;
    slot = channel / 8;
    case (kind)
      0: return noise;
      1: return {14'(noise[31] ? -1 : 0), noise[17:16], 14'(noise[15] ? -1 : 0), noise[1:0]};
      2: return 32'd0;
      3, 4: begin
        noise = mix(gate_seed * 32'h9e3779b9 ^ 32'(cell_index * 64 + (channel & ~4)) * 32'h85ebca6b);
        part_re = 16'(noise[12:0]);
        part_im = 16'(noise[28:16]);
        if (receiver >= 4) begin
          part_re = -part_re;
          part_im = -part_im;
        end
        if (kind == 4 && channel == 0)
          part_re = part_re + 16'(noise[31] ? -8 : 8);
        if (cell_index != 4) begin
          part_re = part_re >>> 6;
          part_im = part_im >>> 6;
        end
        return {part_im, part_re};
      end
      default: begin
        part_re = (cell_index == peak) ? 16'sd9000 : 16'sd40;
        part_im = 16'(int'(part_re) * (receiver - 4 + 2 * slot) / 8 + int'(noise[4:0]) - 16);
        return {part_im, part_re};
      end
    endcase
  endfunction

  function automatic int find_case_gate(int c, logic [7:0] track);
    int g;
    for (int step = 0; step < case_gate_count[c]; step++) begin
      g = (case_cursor[track] + step) % case_gate_count[c];
      if (case_gate[c][g][31:24] == track) begin
        case_cursor[track] = g + 1;
        return g;
      end
    end
    return -1;
  endfunction

  // synthetic faults are 1 one beat with a wrong tag, 2 two to five beats,
  // 3 no snap_last on beat 143 and a 145th beat, 4 a wrong tag on beat 40
  task automatic take_request(logic [31:0] request);
    int place;
    int g;
    place = (map_head + map_count) % MAP_DEPTH;
    map_track[place] = request[31:24];
    g = find_case_gate(active_case, request[31:24]);
    if (g >= 0 && !chance(MAP_STREAM, synthetic_percent)) begin
      map_case[place] = active_case;
      map_gate[place] = g;
      map_length[place] = int'(case_gate[active_case][g][47:32]);
      case_gates++;
    end else begin
      map_case[place] = -1;
      map_seed[place] = draw(MAP_STREAM);
      map_kind[place] = below(MAP_STREAM, 8);
      map_peak[place] = below(MAP_STREAM, 9);
      map_fault[place] = chance(MAP_STREAM, fault_percent) ? between(MAP_STREAM, 1, 4) : 0;
      case (map_fault[place])
        1: map_length[place] = 1;
        2: map_length[place] = between(MAP_STREAM, 2, 5);
        3: map_length[place] = GATE_BEATS + 1;
        default: map_length[place] = GATE_BEATS;
      endcase
      synthetic_gates++;
    end
    map_due[place] = dsp_cycle + longint'(between(MAP_STREAM, latency_low, latency_high));
    map_count++;
  endtask

  function automatic logic [63:0] map_junk64();
    return junk_x ? 64'bx : {draw(MAP_JUNK_STREAM), draw(MAP_JUNK_STREAM)};
  endfunction

  always @(posedge clk_dsp) begin : map_model
    logic [75:0] word;
    int          place;
    int          c;
    int          g;
    if (!rst_dsp_n && map_flush) begin
      map_count = 0;
      send_beat = 0;
      snap_req_ready <= 1'b0;
      snap_valid <= 1'b0;
      snap_last <= 1'b0;
      snap_tag <= '0;
      snap_data <= '0;
    end else begin
      if (snap_req_valid[REFERENCE] && snap_req_ready)
        take_request(snap_req_data[REFERENCE]);
      snap_req_ready <= map_on && map_count < MAP_DEPTH && chance(REQUEST_STREAM, request_percent);

      if (snap_valid && snap_ready[REFERENCE]) begin
        send_beat++;
        if (send_beat == map_length[map_head]) begin
          map_head = (map_head + 1) % MAP_DEPTH;
          map_count--;
          send_beat = 0;
        end
      end
      if (!snap_valid || snap_ready[REFERENCE]) begin
        place = map_head;
        if (map_count > 0 && (send_beat != 0 || dsp_cycle >= map_due[place]) && !chance(MAP_STREAM, stall_percent)) begin
          snap_valid <= 1'b1;
          c = map_case[place];
          if (c >= 0) begin
            g = map_gate[place];
            word = case_beat[c][case_gate_first[c][g] + send_beat];
            snap_data <= word[63:0];
            snap_tag <= word[71:64] ^ case_gate[c][g][31:24] ^ map_track[place];
            snap_last <= word[72];
          end else begin
            for (int half = 0; half < 2; half++)
              snap_data[32 * half +: 32] <= sample(map_seed[place], map_kind[place], map_peak[place], send_beat,
                                                   2 * (send_beat % 16) + half);
            snap_tag <= map_track[place] ^ ((map_fault[place] == 1) ? 8'h80 : 8'h00)
                        ^ ((map_fault[place] == 4 && send_beat == 40) ? 8'h01 : 8'h00);
            snap_last <= (map_fault[place] == 3) ? (send_beat == GATE_BEATS) : (send_beat == map_length[place] - 1);
          end
        end else begin
          snap_valid <= 1'b0;
          snap_data <= map_junk64();
          snap_tag <= 8'(map_junk64());
          snap_last <= junk_x ? 1'bx : 1'(draw(MAP_JUNK_STREAM));
        end
      end
    end
  end

  // report consumer modes are 0 always ready, 1 ready at random, 2 stalls
  // of 1 to 30 cycles and now and then of 100 to 800, 3 ready one cycle in 41
  int report_hold = 0;

  always @(posedge clk_dsp) begin : consumer
    case (report_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= chance(REPORT_STREAM, report_percent);
      2: begin
        if (report_hold > 0) begin
          report_hold--;
          rpt_ready <= 1'b0;
        end else if (chance(REPORT_STREAM, 4)) begin
          report_hold = chance(REPORT_STREAM, 10) ? between(REPORT_STREAM, 100, 800) : between(REPORT_STREAM, 1, 30);
          rpt_ready <= 1'b0;
        end else begin
          rpt_ready <= 1'b1;
        end
      end
      default: rpt_ready <= below(REPORT_STREAM, 41) == 0;
    endcase
    scan_in <= 8'(draw(REPORT_STREAM));
  end

  // tracks of the stretch's case, which the host's track writes favour
  int          stretch_tracks [256];
  int          stretch_track_count = 0;

  function automatic int track_bin(int track);
    return (track * 5 + 3) % 32;
  endfunction

  function automatic logic [31:0] track_word(int track, int word, bit reference, bit active, logic [31:0] value);
    case (word)
      0: return {value[31:16] & 16'h00ff, value[15:0]};
      1: return {value[31:16] & 16'h01ff, value[15:0]};
      2: return value;
      default: return {value[31:24], 1'b0, 5'(track_bin(track)), reference, active, value[15:0] & 16'h01ff};
    endcase
  endfunction

  function automatic logic [31:0] coefficient(logic [31:0] value);
    return {16'(int'($signed(value[23:16])) * 8), 16'h7000 + 16'(value[9:0])};
  endfunction

  // background host traffic of register, track, steering and calibration
  // reads and writes, CTRL changes, illegal accesses and transfers to
  // another slave
  function automatic bus_op_t random_op();
    bus_op_t op;
    int      kind;
    int      track;
    bit      listed;
    logic [31:0] value;
    op = '0;
    op.size = 3'd2;
    value = draw(HOST_STREAM);
    kind = below(HOST_STREAM, 100);
    listed = stretch_track_count > 0 && chance(HOST_STREAM, 70);
    track = listed ? stretch_tracks[below(HOST_STREAM, stretch_track_count)] : below(HOST_STREAM, 256);
    if (kind < 16) begin
      op.address = 16'(4 * below(HOST_STREAM, 18));
    end else if (kind < 30) begin
      op.address = TRACK_BASE + 16'(16 * track + 4 * below(HOST_STREAM, 4));
    end else if (kind < 38) begin
      op.address = STEER_BASE + 16'(4 * below(HOST_STREAM, 1024));
    end else if (kind < 48) begin
      op.address = CAL_BASE + 16'(4 * below(HOST_STREAM, 128));
    end else if (kind < 62) begin
      op.write = 1'b1;
      op.address = CAL_BASE + 16'(4 * below(HOST_STREAM, 128));
      op.data = op.address[2] ? 32'(value[11:0]) : coefficient(value);
    end else if (kind < 68) begin
      op.write = 1'b1;
      op.address = STEER_BASE + 16'(4 * below(HOST_STREAM, 1024));
      op.data = {value[31:16] >>> 1, value[15:0] >>> 1};
    end else if (kind < 80) begin
      op.write = 1'b1;
      op.address = TRACK_BASE + 16'(16 * track + 4 * below(HOST_STREAM, 4));
      op.data = track_word(track, op.address[3:2], value[20], chance(HOST_STREAM, listed ? 90 : 5), mix(value));
    end else if (kind < 84) begin
      op.write = 1'b1;
      op.address = 16'(4 * below(HOST_STREAM, 9));
      case (op.address)
        REG_CTRL: op.data = {29'd0, value[2:1], 1'b1};
        REG_FILTER_GAIN: op.data = {value[7:0], value[15:8], 8'h40, 8'h80} ^ 32'h0101_0101;
        REG_ANGLE_SCALE: op.data = mix(value);
        REG_CAL_THRESHOLD: op.data = 32'(value[11:0]);
        REG_CAL_CONFIG: op.data = {16'h0, 8'(16 << value[1:0]), 5'd0, 3'(value[4:2])};
        default: op.data = value;
      endcase
    end else if (kind < 86) begin
      op.write = 1'b1;
      op.address = REG_CTRL;
      op.data = {29'd0, value[2:1], chance(HOST_STREAM, 80)};
    end else if (kind < 93) begin
      op.write = value[0];
      op.data = mix(value);
      case (below(HOST_STREAM, 3))
        0: begin
          op.address = 16'(4 * below(HOST_STREAM, 16384));
          op.size = 3'(below(HOST_STREAM, 2));
        end
        1: op.address = 16'(below(HOST_STREAM, 65536)) | 16'h0001;
        default: op.address = 16'h3200 + 16'(4 * below(HOST_STREAM, 13184));
      endcase
    end else begin
      op.other = 1'b1;
      op.write = value[0];
      op.address = 16'(value[31:16]);
      op.data = mix(value);
    end
    return op;
  endfunction

  // AHB-Lite master of single transfers, pipelined back to back, posted by
  // the main sequence or drawn in the background
  bus_op_t     bus_queue [$];
  int          bus_queue_id [$];
  int          bus_posted = 0;
  int          bus_finished = 0;
  logic [1:0]  bus_result [BUS_SLOTS];
  logic [31:0] bus_rdata [BUS_SLOTS];
  int          other_left = 0;

  // Release 3.0 keeps its prepared gates while CTRL.enable is 0, so a commit
  // of one of their tracks could not be held back until its gate is
  // requested, and would stop the bus. The master sends no such commit: a
  // posted one waits at the head of the queue, with background traffic going
  // on, until CTRL.enable is set, and a background one is dropped
  int     commits_dropped = 0;
  int     commits_waited = 0;
  int     waited_id = -1;
  longint commit_wait_cycles = 0;

  function automatic bit commit_waits(bus_op_t op);
    if (op.other || !op.write || op.size != 3'd2 || op.address[15:12] != 4'h1 || op.address[3:0] != 4'hc
        || u_release.ctrl_enable !== 1'b0)
      return 1'b0;
    return release_prepared(op.address[11:4]);
  endfunction

  function automatic logic [31:0] bus_junk();
    return junk_x ? 32'bx : draw(BUS_JUNK_STREAM);
  endfunction

  function automatic void bus_end(int id, logic [1:0] result, logic [31:0] rdata);
    if (id < 0)
      return;
    bus_result[id % BUS_SLOTS] = result;
    bus_rdata[id % BUS_SLOTS] = rdata;
    bus_finished++;
  endfunction

  always @(posedge hclk or posedge ahb_reset_request) begin : bus_master
    bit      back_to_back;
    bit      issue;
    bus_op_t op;
    int      id;
    if (ahb_reset_request) begin
      if (data_busy) begin
        bus_end(data_id, RESULT_ABANDONED, '0);
        abandoned++;
      end
      if (address_busy) begin
        bus_end(address_id, RESULT_ABANDONED, '0);
        abandoned++;
      end
      data_busy = 0;
      address_busy = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'(bus_junk());
      ahb_hwdata <= bus_junk();
      other_phase <= 1'b0;
      other_wait <= 1'b0;
    end else if (ahb_hready) begin
      back_to_back = address_busy;
      if (data_busy) begin
        if (data_op.other)
          other_transfers++;
        else if (ahb_hresp[REFERENCE])
          bus_errors++;
        else if (data_op.write)
          bus_writes++;
        else
          bus_reads++;
        bus_end(data_id, (ahb_hresp[REFERENCE] && !data_op.other) ? RESULT_ERROR : RESULT_OKAY,
                ahb_hrdata[REFERENCE]);
        data_busy = 0;
      end
      other_phase <= 1'b0;
      other_wait <= 1'b0;
      if (address_busy) begin
        data_busy = 1;
        data_op = address_op;
        data_id = address_id;
        address_busy = 0;
        ahb_hwdata <= data_op.write ? data_op.data : bus_junk();
        if (data_op.other) begin
          other_left = below(BUS_STREAM, 4);
          other_phase <= 1'b1;
          other_wait <= (other_left > 0);
        end
      end else begin
        ahb_hwdata <= bus_junk();
      end
      issue = 0;
      if (!chance(BUS_STREAM, gap_percent)) begin
        if (bus_queue.size() > 0 && !commit_waits(bus_queue[0])) begin
          op = bus_queue.pop_front();
          id = bus_queue_id.pop_front();
          issue = 1;
        end else if (background_on && chance(BUS_STREAM, host_percent)) begin
          op = random_op();
          id = -1;
          issue = !commit_waits(op);
          if (!issue)
            commits_dropped++;
        end
      end
      if (bus_queue.size() > 0 && commit_waits(bus_queue[0])) begin
        commit_wait_cycles++;
        if (bus_queue_id[0] != waited_id)
          commits_waited++;
        waited_id = bus_queue_id[0];
      end
      if (issue) begin
        address_op = op;
        address_id = id;
        address_busy = 1;
        ahb_hsel <= !op.other;
        // the next word of an incrementing run goes as SEQ
        if (back_to_back && !op.other && !data_op.other && op.write == data_op.write && op.size == data_op.size
            && op.address == data_op.address + 16'd4 && op.address[9:0] != 10'd0)
          ahb_htrans <= 2'b11;
        else
          ahb_htrans <= 2'b10;
        ahb_haddr <= op.address;
        ahb_hwrite <= op.write;
        ahb_hsize <= op.size;
      end else begin
        // idle cycles carry junk that the slave must ignore
        ahb_hsel <= 1'(draw(BUS_JUNK_STREAM));
        ahb_htrans <= 2'b00;
        ahb_haddr <= 16'(bus_junk());
        ahb_hwrite <= junk_x ? 1'bx : 1'(draw(BUS_JUNK_STREAM));
        ahb_hsize <= 3'd2;
      end
    end else if (other_phase && other_left > 0) begin
      other_left--;
      other_wait <= (other_left > 0);
    end
  end

  function automatic int bus_post(logic write, logic [15:0] address, logic [31:0] data, logic readout = 1'b0);
    bus_op_t op;
    op = '0;
    op.readout = readout;
    op.write = write;
    op.size = 3'd2;
    op.address = address;
    op.data = data;
    bus_queue.push_back(op);
    bus_queue_id.push_back(bus_posted);
    bus_posted++;
    return bus_posted - 1;
  endfunction

  task automatic bus_wait(int id, output logic [1:0] result, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (bus_finished <= id) begin
      @(negedge hclk);
      if (++waited > 200000) begin
        fail($sformatf("AHB access %0d never completed", id));
        finish_test();
      end
    end
    result = bus_result[id % BUS_SLOTS];
    rdata = bus_rdata[id % BUS_SLOTS];
  endtask

  task automatic bus_flush();
    logic [1:0]  result;
    logic [31:0] rdata;
    bus_wait(bus_post(1'b0, REG_CTRL, 32'h0), result, rdata);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    void'(bus_post(1'b1, address, data));
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  logic [31:0] ctrl_now = 32'h0;

  task automatic write_ctrl(logic [31:0] value);
    ctrl_now = value;
    write(REG_CTRL, value);
  endtask

  // every table word from the host, with the tracks inactive, steering bins
  // 0 to 15 flat and 16 to 31 random, coefficients near one and averages at 0
  task automatic load_tables();
    logic [31:0] value;
    for (int track = 0; track < 256; track++)
      for (int word = 0; word < 4; word++)
        write(TRACK_BASE + 16'(16 * track + 4 * word), track_word(track, word, 1'b0, 1'b0, mix(32'(track * 4 + word + seed))));
    for (int index = 0; index < 1024; index++) begin
      value = mix(32'(index) + 32'h1234);
      write(STEER_BASE + 16'(4 * index), (index < 512) ? 32'h0000_7fff : {value[31:16] >>> 1, value[15:0] >>> 1});
    end
    for (int address = 0; address < 64; address++) begin
      write(CAL_BASE + 16'(8 * address), coefficient(mix(32'(address) + 32'(seed))));
      write(CAL_BASE + 16'(8 * address + 4), 32'h0000_0000);
    end
    bus_flush();
  endtask

  // the case's host writes: steering bins, calibration banks, tracks,
  // registers, and CTRL last, with its enable set and bank and
  // calibration bits sometimes changed. After a clk_dsp reset, which keeps
  // the tables, only the tracks and registers are written again
  task automatic apply_case(int c, bit tables = 1'b1);
    logic [15:0] address;
    logic [31:0] data;
    stretch_track_count = 0;
    for (int i = 0; i < case_host_count[c]; i++) begin
      address = case_host[c][i][47:32];
      data = case_host[c][i][31:0];
      if (!tables && (address[15:12] == 4'h2 || address[15:12] == 4'h3))
        continue;
      if (address == REG_CTRL) begin
        data[0] = 1'b1;
        if (chance(PLAN_STREAM, 20))
          data[1] = ~data[1];
        if (chance(PLAN_STREAM, 20))
          data[2] = ~data[2];
        write_ctrl(data);
      end else begin
        write(address, data);
      end
      if (address[15:12] == 4'h1 && address[3:2] == 2'd3 && data[16])
        stretch_tracks[stretch_track_count++] = int'(address[11:4]);
    end
  endtask

  // tracks of the last stretch, made inactive
  task automatic retire_tracks();
    logic [31:0] value;
    for (int index = 0; index < stretch_track_count; index++) begin
      value = mix(32'(stretch_tracks[index]) ^ 32'h7e7e);
      write(TRACK_BASE + 16'(16 * stretch_tracks[index] + 12),
            track_word(stretch_tracks[index], 3, value[0], 1'b0, value));
    end
  endtask

  task automatic dsp_reset();
    int length;
    length = between(PLAN_STREAM, 1, 6);
    map_flush = chance(PLAN_STREAM, 50);
    @(negedge clk_dsp);
    #(dsp_period * (0.05 + 0.4 * real'(below(PLAN_STREAM, 100)) / 100.0));
    rst_dsp_n = 1'b0;
    repeat (length) @(posedge clk_dsp);
    @(negedge clk_dsp);
    #(dsp_period * 0.2);
    rst_dsp_n = 1'b1;
    dsp_resets++;
    if (map_flush)
      flushed_resets++;
    map_flush = 1;
  endtask

  task automatic bus_reset();
    int length;
    length = between(PLAN_STREAM, 1, 5);
    if (chance(PLAN_STREAM, 50))
      @(negedge hclk);
    else
      @(posedge hclk);
    #(HCLK_PERIOD * (0.05 + 0.4 * real'(below(PLAN_STREAM, 100)) / 100.0));
    ahb_reset_request = 1'b1;
    repeat (length) @(negedge hclk);
    ahb_reset_request = 1'b0;
    bus_resets++;
  endtask

  // no new gate, every gate, pass and report ended, then 300 quiet cycles
  task automatic drain();
    logic [1:0]  result;
    logic [31:0] status;
    int          quiet;
    int          waited;
    background_on = 0;
    report_mode = 0;
    request_percent = 100;
    stall_percent = 0;
    write_ctrl(ctrl_now & ~32'h1);
    quiet = 0;
    waited = 0;
    while (quiet < 300) begin
      bus_wait(bus_post(1'b0, REG_STATUS, 32'h0), result, status);
      wait_dsp(20);
      if (result == RESULT_OKAY && status[2:1] == 2'b00 && map_count == 0 && !snap_valid
          && !rpt_valid[REFERENCE] && !snap_req_valid[REFERENCE])
        quiet += 20;
      else
        quiet = 0;
      if (++waited > 20000) begin
        fail($sformatf("the block never went idle (STATUS %08h, %0d gates at the map)", status, map_count));
        finish_test();
      end
    end
  endtask

  // a stretch of traffic on one case, with an event after each segment
  string event_names [5] = '{"none", "clk_dsp reset", "bus reset", "settings", "enable toggle"};

  task automatic run_stretch(int index, int segments, int segment_cycles);
    int          kind;
    logic [31:0] value;
    string       events;
    retire_tracks();
    active_case = index % CASES;
    for (int track = 0; track < 256; track++)
      case_cursor[track] = 0;
    latency_low = (forced_low > 0) ? forced_low : between(PLAN_STREAM, 1, 20);
    latency_high = (forced_high > 0) ? forced_high : between(PLAN_STREAM, latency_low, 64);
    if (forced_low == 0 && forced_high == 0 && chance(PLAN_STREAM, 30)) begin
      latency_low = 1;
      latency_high = between(PLAN_STREAM, 1, 8);
    end
    request_percent = chance(PLAN_STREAM, 50) ? 100 : between(PLAN_STREAM, 20, 90);
    stall_percent = chance(PLAN_STREAM, 40) ? 0 : between(PLAN_STREAM, 1, 15);
    synthetic_percent = between(PLAN_STREAM, 0, 40);
    fault_percent = between(PLAN_STREAM, 0, 10);
    report_mode = below(PLAN_STREAM, 4);
    report_percent = between(PLAN_STREAM, 20, 95);
    host_percent = between(PLAN_STREAM, 5, 60);
    gap_percent = between(PLAN_STREAM, 0, 50);
    junk_x = chance(PLAN_STREAM, 50);
    apply_case(active_case);
    bus_flush();
    map_on = 1;
    background_on = 1;
    events = "";
    for (int segment = 0; segment < segments; segment++) begin
      wait_dsp(segment_cycles);
      kind = below(PLAN_STREAM, 5);
      events = {events, (segment == 0) ? "" : ", ", event_names[kind]};
      case (kind)
        1: begin
          dsp_reset();
          wait_dsp(between(PLAN_STREAM, 0, 40));
          apply_case(active_case, 1'b0);
        end
        2: begin
          bus_reset();
          write_ctrl(ctrl_now | 32'h1);
        end
        3: begin
          drain();
          value = draw(PLAN_STREAM);
          write(REG_FILTER_GAIN, {value[7:0], value[15:8], 8'h40, 8'h80} ^ 32'h0101_0101);
          write(REG_CAL_CONFIG, {16'h0, 8'(16 << value[17:16]), 5'd0, 3'(value[20:18])});
          if (value[21])
            write(REG_FRAME_ERRORS, 32'h0);
          write_ctrl({29'd0, value[23:22], 1'b1});
          report_mode = below(PLAN_STREAM, 4);
          request_percent = between(PLAN_STREAM, 20, 100);
          background_on = 1;
        end
        4: begin
          write_ctrl(ctrl_now & ~32'h1);
          wait_dsp(between(PLAN_STREAM, 0, 200));
          write_ctrl(ctrl_now | 32'h1);
        end
        default: ;
      endcase
    end
    $display("stretch %0d: case %s, %0d tracks, map latency %0d to %0d, request ready %0d%%, stalls %0d%%, synthetic gates %0d%%, faults %0d%%, report mode %0d, host %0d%% with %0d%% gaps, idle junk %s; events: %s",
             index, case_names[active_case], stretch_track_count, latency_low, latency_high, request_percent,
             stall_percent, synthetic_percent, fault_percent, report_mode, host_percent, gap_percent,
             junk_x ? "X" : "random", events);
  endtask

  // every register, track, steering and calibration word read over the bus,
  // where the bus comparison takes each answer
  task automatic read_tables();
    for (int index = 0; index < 16; index++)
      void'(bus_post(1'b0, 16'(4 * index), 32'h0, 1'b1));
    for (int address = 0; address < 1024; address++)
      void'(bus_post(1'b0, TRACK_BASE + 16'(4 * address), 32'h0, 1'b1));
    for (int address = 0; address < 1024; address++)
      void'(bus_post(1'b0, STEER_BASE + 16'(4 * address), 32'h0, 1'b1));
    for (int address = 0; address < 128; address++)
      void'(bus_post(1'b0, CAL_BASE + 16'(4 * address), 32'h0, 1'b1));
    bus_flush();
  endtask

  // the track table's halves, steering, calibration and each lane's
  // weights, read from the kit's memory models of both sides
  int memory_words = 0;

  function automatic void compare_memory_word(string name, int address, logic [63:0] main_word,
                                              logic [63:0] release_word);
    memory_words++;
    if (main_word !== release_word)
      fail($sformatf("table word %s %0d: %h, release 3.0 %h", name, address, main_word, release_word));
  endfunction

  task automatic compare_memories();
    for (int address = 0; address < 256; address++) begin
      compare_memory_word("track0", address, u_design.u_track0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
                          u_release.u_track0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      compare_memory_word("track1", address, u_design.u_track1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
                          u_release.u_track1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      compare_memory_word("weights0", address,
                          64'(u_design.u_lane0.u_wgt.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]),
                          64'(u_release.u_lane0.u_wgt.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]));
      compare_memory_word("weights1", address,
                          64'(u_design.u_lane1.u_wgt.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]),
                          64'(u_release.u_lane1.u_wgt.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]));
    end
    for (int address = 0; address < 512; address++)
      compare_memory_word("steering", address, u_design.u_steer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
                          u_release.u_steer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
    for (int address = 0; address < 64; address++)
      compare_memory_word("calibration", address, u_design.u_cal.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
                          u_release.u_cal.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
  endtask

  // a run that misses a floor has not tested what it claims
  task automatic floor(string name, int count, int least);
    if (count < least)
      fail($sformatf("coverage: %s %0d, below the floor of %0d", name, count, least));
  endtask

  task automatic check_floors(int stretches);
    floor("report beats", report_beats, 200 * stretches);
    floor("cycles of report back-pressure", report_stalls, 20000);
    floor("cycles of request back-pressure", request_stalls, 500);
    floor("cycles of snapshot back-pressure", beat_stalls, 100);
    floor("gates from the cases", case_gates, 50 * stretches);
    floor("synthetic gates", synthetic_gates, 20 * stretches);
    floor("framing errors", framing_errors, 4 * stretches);
    floor("calibration passes", passes, 15 * stretches);
    floor("held calibration writes", held_writes, 30);
    floor("dropped write-backs", dropped_writebacks, 50);
    floor("clk_dsp resets", dsp_resets, 3);
    floor("bus resets", bus_resets, 3);
    floor("bus error responses", bus_errors, 300);
    floor("table words read at the end", readout_words, 2192);
    floor("memory words compared", memory_words, 1600);
  endtask

  initial begin : watchdog
    #200ms;
    fail("watchdog");
    finish_test();
  end

  initial begin : main
    string folder;
    int    stretches;
    int    segments;
    int    segment_cycles;
    folder = "tests/cases";
    stretches = 21;
    segments = 3;
    segment_cycles = 10000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("stretches=%d", stretches));
    void'($value$plusargs("segment_cycles=%d", segment_cycles));
    void'($value$plusargs("latency_low=%d", forced_low));
    void'($value$plusargs("latency_high=%d", forced_high));
    for (int stream = 0; stream < STREAMS; stream++)
      stream_state[stream] = 64'(seed) * 64'hd1b5_4a32_d192_ed03 + 64'(stream) * 64'h8cb9_2ba7_2f3d_8dd7;
    $display("lockstep30_sim: seed %0d, clk_dsp period %0.3f ns, hclk period %0.1f ns, %0d stretches of %0d cycles%s",
             seed, dsp_period, HCLK_PERIOD, stretches, segments * segment_cycles,
             (forced_low > 0 || forced_high > 0) ? $sformatf(", map latency %0d to %0d", forced_low, forced_high) : "");
    load_cases(folder);

    ahb_reset_request = 1'b1;
    rst_dsp_n = 1'b0;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n = 1'b1;
    @(negedge hclk);
    ahb_reset_request = 1'b0;
    repeat (8) @(posedge hclk);

    load_tables();
    for (int index = 0; index < stretches; index++)
      run_stretch(index, segments, segment_cycles);
    drain();
    read_tables();
    compare_memories();
    check_floors(stretches);

    $display("ports: %0d clk_dsp and %0d hclk cycles compared, %0d cycles of valid report or request data",
             dsp_compared, hclk_compared, data_beats_compared);
    $display("clk_dsp side: %0d report beats (%0d cycles held), %0d gate requests (%0d held), %0d snapshot beats (%0d held), %0d gates from the cases, %0d synthetic",
             report_beats, report_stalls, requests_taken, request_stalls, beats_taken, beat_stalls, case_gates,
             synthetic_gates);
    $display("gates: %0d framing errors, %0d calibration passes, %0d held calibration writes, %0d dropped write-backs",
             framing_errors, passes, held_writes, dropped_writebacks);
    $display("host: %0d reads compared, %0d writes, %0d error responses, %0d transfers to another slave, %0d abandoned at a bus reset",
             reads_compared, bus_writes, bus_errors, other_transfers, abandoned);
    $display("resets: %0d clk_dsp (%0d with the map flushed), %0d bus, %0d clk_dsp cycles in the domain's reset, %0d left out before release 3.0's reset",
             dsp_resets, flushed_resets, bus_resets, reset_cycles, dsp_left_out);
    $display("commits: %0d held back while their gate was prepared (%0d clk_dsp cycles, %0d at most), with CTRL.enable at 0 %0d background ones dropped and %0d posted ones delayed (%0d hclk cycles)",
             held_commits, held_cycles, longest_hold, commits_dropped, commits_waited, commit_wait_cycles);
    $display("tables: %0d words read over the bus at the end, %0d memory words compared", readout_words, memory_words);
    finish_test();
  end

endmodule
