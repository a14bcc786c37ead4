`timescale 1ns/1ps

module reset_sweep_tb;

  localparam int GATE_BEATS = 144;
  localparam int CAL_WORDS = 64;
  localparam int STEER_WORDS = 512;
  localparam int TRACKS = 256;
  localparam int STEER_FIRST = CAL_WORDS;
  localparam int TRACK0_FIRST = STEER_FIRST + STEER_WORDS;
  localparam int TRACK1_FIRST = TRACK0_FIRST + TRACKS;
  localparam int IMAGE_WORDS = TRACK1_FIRST + TRACKS;
  localparam int REGISTERS = 4;
  localparam int TRACK_COUNT = 6;
  localparam int HOST_WRITES = 3;
  localparam real HCLK_PERIOD = 20.0;
  localparam real PHASE = 0.2;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_ID = 16'h0020;
  localparam logic [15:0] TRACK_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4F4A_0102;
  localparam logic [31:0] CTRL_PASS = 32'h7;
  localparam logic [31:0] CTRL_PASS_HOLD = 32'h6;
  localparam logic [31:0] CTRL_CHECK = 32'h1;

  // tracks.hex order
  localparam int REFERENCE = 0;
  localparam int PLAIN_FIRST = 1;
  localparam int PLAIN_COUNT = 3;
  localparam int COMMITTED = 4;
  localparam int CHECKED = 5;

  // host.hex order
  localparam int STEER_WRITE = 0;
  localparam int CAL_WRITE = 1;
  localparam int HELD_WRITE = 2;

  localparam int MAP_LATENCY = 24;
  // the held write's address phase starts this many cycles before the pass,
  // which brings its request to the clk_dsp side at step 2, where the pass
  // holds it until step 64
  localparam int HELD_LEAD = 7;
  // write-backs of the traffic before the swept ones
  localparam int WRITEBACKS_BEFORE = 2;
  localparam int WRITEBACKS_SWEPT = 2;

  // ports
  logic        clk_dsp = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        hclk = 1'b0;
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
  int runs = 0;
  int words_compared = 0;
  int gates_after_reset = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("reset_sweep_sim: PASS (%0d runs, %0d table words compared, %0d gates reported after the reset)", runs,
               words_compared, gates_after_reset);
    end else begin
      $display("reset_sweep_sim: FAIL (%0d errors, %0d runs, %0d table words compared)", errors, runs, words_compared);
      $fatal(1, "reset_sweep_sim: %0d errors", errors);
    end
    $finish;
  endtask

  // clocks, stopped between runs and restarted at the same phase, so that
  // every run of an activity is the same up to its reset
  real     dsp_period = 8.51;
  realtime dsp_half;
  bit      clocks_on = 1'b0;
  longint  dsp_edges = 0;

  initial begin : dsp_clock
    forever begin
      wait (clocks_on);
      #1.9;
      while (clocks_on) begin
        #(dsp_half);
        if (clocks_on) begin
          clk_dsp = ~clk_dsp;
          if (clk_dsp)
            dsp_edges++;
        end
      end
      clk_dsp = 1'b0;
    end
  end

  initial begin : bus_clock
    forever begin
      wait (clocks_on);
      #7.3;
      while (clocks_on) begin
        #(HCLK_PERIOD / 2.0);
        if (clocks_on)
          hclk = ~hclk;
      end
      hclk = 1'b0;
    end
  end

  // vectors
  string        folder = "build/reset_sweep/vectors";
  logic [63:0]  image_list [0:IMAGE_WORDS-1];
  logic [47:0]  register_list [0:REGISTERS-1];
  logic [135:0] track_list [0:TRACK_COUNT-1];
  logic [72:0]  beat_list [0:GATE_BEATS-1];
  logic [63:0]  pass_list [0:33];
  logic [63:0]  after_reset_list [0:2];
  logic [47:0]  host_list [0:HOST_WRITES-1];

  task automatic load_vectors();
    int fd;
    string names [7];
    names = '{"image.hex", "registers.hex", "tracks.hex", "beats.hex", "pass.hex", "after_reset.hex", "host.hex"};
    foreach (names[i]) begin
      fd = $fopen({folder, "/", names[i]}, "r");
      if (fd == 0) begin
        fail({"vector file missing: ", folder, "/", names[i]});
        finish_test();
      end
      $fclose(fd);
    end
    image_list[IMAGE_WORDS - 1] = 'x;
    register_list[REGISTERS - 1] = 'x;
    track_list[TRACK_COUNT - 1] = 'x;
    beat_list[GATE_BEATS - 1] = 'x;
    pass_list[33] = 'x;
    after_reset_list[2] = 'x;
    host_list[HOST_WRITES - 1] = 'x;
    $readmemh({folder, "/image.hex"}, image_list);
    $readmemh({folder, "/registers.hex"}, register_list);
    $readmemh({folder, "/tracks.hex"}, track_list);
    $readmemh({folder, "/beats.hex"}, beat_list);
    $readmemh({folder, "/pass.hex"}, pass_list);
    $readmemh({folder, "/after_reset.hex"}, after_reset_list);
    $readmemh({folder, "/host.hex"}, host_list);
    if ($isunknown({image_list[IMAGE_WORDS - 1], register_list[REGISTERS - 1], track_list[TRACK_COUNT - 1],
                    beat_list[GATE_BEATS - 1], pass_list[33], after_reset_list[2], host_list[HOST_WRITES - 1]})
        || !beat_list[GATE_BEATS - 1][72]) begin
      fail({"vector files in ", folder, " are short or unreadable"});
      finish_test();
    end
  endtask

  // range-Doppler map, reset with the block: answers each gate a fixed
  // latency after its request
  longint      gate_ready [$];
  logic [7:0]  gate_tag [$];
  int          send_beat = 0;
  logic [31:0] request_words [$];

  always @(posedge clk_dsp or negedge rst_dsp_n) begin : map_model
    if (!rst_dsp_n) begin
      gate_ready.delete();
      gate_tag.delete();
      send_beat = 0;
      snap_req_ready <= 1'b0;
      snap_valid <= 1'b0;
      snap_last <= 1'b0;
    end else begin
      if (snap_req_valid && snap_req_ready) begin
        request_words.push_back(snap_req_data);
        gate_ready.push_back(dsp_edges + MAP_LATENCY);
        gate_tag.push_back(snap_req_data[31:24]);
      end
      if (snap_valid && snap_ready) begin
        send_beat++;
        if (send_beat == GATE_BEATS) begin
          void'(gate_ready.pop_front());
          void'(gate_tag.pop_front());
          send_beat = 0;
        end
      end
      snap_req_ready <= 1'b1;
      if (!snap_valid || snap_ready) begin
        if (gate_ready.size() > 0 && dsp_edges >= gate_ready[0]) begin
          snap_valid <= 1'b1;
          snap_data <= beat_list[send_beat][63:0];
          snap_last <= beat_list[send_beat][72];
          snap_tag <= gate_tag[0];
        end else begin
          snap_valid <= 1'b0;
          snap_last <= 1'b0;
        end
      end
    end
  end

  // reports, two beats each; a report cut by the reset is dropped
  logic [63:0] report_beats [$];
  logic [63:0] first_beat;
  bit          first_taken = 1'b0;

  always @(posedge clk_dsp or negedge rst_dsp_n) begin : report_consumer
    if (!rst_dsp_n) begin
      rpt_ready <= 1'b0;
      first_taken = 1'b0;
    end else begin
      if (rpt_valid && rpt_ready) begin
        if (rpt_last !== first_taken)
          fail($sformatf("report beat %0d: rpt_last %b", first_taken, rpt_last));
        if (first_taken) begin
          report_beats.push_back(first_beat);
          report_beats.push_back(rpt_data);
        end
        first_beat = rpt_data;
        first_taken = !first_taken;
      end
      rpt_ready <= 1'b1;
    end
  end

  // probes of the current run, by cycle: the pass's step 0, the filter's
  // write-backs, and the host's request and write to the table of
  // probe_region (1 track, 2 steering, 3 calibration)
  longint pass_cycle;
  logic [1:0] probe_region = 2'd0;
  longint writeback_cycles [$];
  int     writeback_tracks [$];
  longint host_valid_cycles [$];
  longint host_table_cycles [$];

  always @(negedge clk_dsp) begin : probes
    if (rst_dsp_n) begin
      if (dut.pass_table_req && !dut.pass_table_write && dut.pass_step == 7'd0 && pass_cycle < 0)
        pass_cycle = dsp_edges;
      if (dut.track_mem_enable && dut.track_mem_write && dut.track_filter_req) begin
        writeback_cycles.push_back(dsp_edges);
        writeback_tracks.push_back(int'(dut.track_mem_addr));
      end
      if (probe_region != 2'd0 && dut.host_valid && dut.host_write && dut.host_addr[13:12] == probe_region)
        host_valid_cycles.push_back(dsp_edges);
      if ((probe_region == 2'd1 && dut.track_mem_enable && dut.track_mem_write && !dut.track_filter_req)
          || (probe_region == 2'd2 && dut.steer_mem_enable && dut.steer_mem_write)
          || (probe_region == 2'd3 && dut.cal_mem_enable && dut.cal_mem_write && !dut.cal_req))
        host_table_cycles.push_back(dsp_edges);
    end
  end

  // table images from the kit's memory models: calibration, steering, track
  // macro 0 and track macro 1
  typedef logic [63:0] image_t [0:IMAGE_WORDS-1];

  task automatic read_image(output image_t image);
    for (int a = 0; a < CAL_WORDS; a++)
      image[a] = dut.u_cal.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    for (int a = 0; a < STEER_WORDS; a++)
      image[STEER_FIRST + a] = dut.u_steer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    for (int a = 0; a < TRACKS; a++) begin
      image[TRACK0_FIRST + a] = dut.u_track0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      image[TRACK1_FIRST + a] = dut.u_track1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    end
  endtask

  task automatic load_tables();
    for (int a = 0; a < CAL_WORDS; a++)
      dut.u_cal.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = image_list[a];
    for (int a = 0; a < STEER_WORDS; a++)
      dut.u_steer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = image_list[STEER_FIRST + a];
    for (int a = 0; a < TRACKS; a++) begin
      dut.u_track0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = image_list[TRACK0_FIRST + a];
      dut.u_track1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = image_list[TRACK1_FIRST + a];
    end
  endtask

  // AHB-Lite master, one transfer at a time; the first edge waited for
  // carries the address phase. An ERROR response is returned, not failed,
  // since the reset may end any access
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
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
    error = ahb_hresp;
  endtask

  task automatic write_word(string label, logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("%s: AHB write %04h: ERROR response", label, address));
  endtask

  task automatic commit_track(string label, int index);
    for (int word = 0; word < 4; word++)
      write_word(label, TRACK_BASE + 16'(16 * track_list[index][135:128] + 4 * word), track_list[index][32 * word +: 32]);
  endtask

  task automatic wait_requests(string label, int count);
    int waited;
    waited = 0;
    while (request_words.size() < count) begin
      @(negedge clk_dsp);
      if (++waited > 5000) begin
        fail($sformatf("%s: request %0d never came", label, count - 1));
        return;
      end
    end
  endtask

  task automatic wait_cycle(longint cycle);
    while (dsp_edges < cycle)
      @(posedge clk_dsp);
  endtask

  // activities
  typedef enum int { PASS, WRITEBACK, TRACK_COMMIT, STEER, CALIBRATION, HELD } activity_t;

  function automatic string activity_name(activity_t activity);
    case (activity)
      PASS: return "calibration pass";
      WRITEBACK: return "filter write-backs";
      TRACK_COMMIT: return "host track commit";
      STEER: return "host steering write";
      CALIBRATION: return "host calibration write";
      default: return "host calibration write held by a pass";
    endcase
  endfunction

  // the pass's step 0 in its baseline, where the held write is placed from
  longint baseline_pass_cycle = -1;

  // an ERROR response to any transfer of the host's write
  bit host_error;

  task automatic stimulus(activity_t activity, string label);
    logic [31:0] unused;
    bit          error;
    case (activity)
      TRACK_COMMIT: probe_region = 2'd1;
      STEER: probe_region = 2'd2;
      CALIBRATION, HELD: probe_region = 2'd3;
      default: probe_region = 2'd0;
    endcase
    for (int i = 0; i < REGISTERS; i++)
      write_word(label, register_list[i][47:32], register_list[i][31:0]);
    case (activity)
      PASS, HELD: begin
        commit_track(label, REFERENCE);
        write_word(label, REG_CTRL, CTRL_PASS);
        wait_requests(label, 1);
        write_word(label, REG_CTRL, CTRL_PASS_HOLD);
        if (activity == HELD) begin
          wait_cycle(baseline_pass_cycle - HELD_LEAD);
          ahb_transfer(1'b1, host_list[HELD_WRITE][47:32], host_list[HELD_WRITE][31:0], unused, error);
          host_error = error;
        end
      end
      WRITEBACK: begin
        for (int i = 0; i < PLAIN_COUNT; i++)
          commit_track(label, PLAIN_FIRST + i);
        write_word(label, REG_CTRL, CTRL_CHECK);
      end
      TRACK_COMMIT: begin
        repeat (10) @(posedge hclk);
        for (int word = 0; word < 4; word++) begin
          ahb_transfer(1'b1, TRACK_BASE + 16'(16 * track_list[COMMITTED][135:128] + 4 * word),
                       track_list[COMMITTED][32 * word +: 32], unused, error);
          host_error |= error;
        end
      end
      STEER, CALIBRATION: begin
        int index;
        index = (activity == STEER) ? STEER_WRITE : CAL_WRITE;
        repeat (10) @(posedge hclk);
        ahb_transfer(1'b1, host_list[index][47:32], host_list[index][31:0], unused, error);
        host_error = error;
      end
    endcase
  endtask

  // every run starts from both resets with the clocks stopped and the tables
  // loaded into the memory models
  task automatic start_run();
    clocks_on = 1'b0;
    #(4.0 * HCLK_PERIOD);
    rst_dsp_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= '0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= '0;
    request_words.delete();
    report_beats.delete();
    host_error = 1'b0;
    pass_cycle = -1;
    writeback_cycles.delete();
    writeback_tracks.delete();
    host_valid_cycles.delete();
    host_table_cycles.delete();
    #1.0;
    load_tables();
    dsp_edges = 0;
    clocks_on = 1'b1;
    repeat (6) @(posedge hclk);
    #3.1;
    rst_dsp_n = 1'b1;
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  // reset at the cycle's edge: 0.2 ns after it, or 0.2 ns before it, held
  // for hold cycles and released between edges
  longint release_cycle;
  image_t old_image;

  task automatic apply_reset(longint cycle, bit early, int hold);
    if (early) begin
      wait_cycle(cycle - 1);
      #(2.0 * dsp_half - PHASE);
    end else begin
      wait_cycle(cycle);
      #(PHASE);
    end
    read_image(old_image);
    rst_dsp_n = 1'b0;
    repeat (hold) @(posedge clk_dsp);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    release_cycle = dsp_edges;
  endtask

  // baseline of the current activity: images at 0.2 ns after each swept edge
  // and at its end
  longint sweep_cycles [$];
  longint end_cycle;
  image_t baseline_images [longint];
  image_t new_image;

  task automatic record_images();
    foreach (sweep_cycles[i]) begin
      for (longint cycle = sweep_cycles[i] - 1; cycle <= sweep_cycles[i]; cycle++)
        if (!baseline_images.exists(cycle)) begin
          wait_cycle(cycle);
          #(PHASE);
          read_image(baseline_images[cycle]);
        end
    end
  endtask

  // a unit is a calibration word, a steering word or a track (a word of each
  // track macro); it must hold its old or its new value
  localparam int UNITS = CAL_WORDS + STEER_WORDS + TRACKS;
  localparam int TRACK_UNIT = CAL_WORDS + STEER_WORDS;

  image_t got_image;

  // the unit of a host write, which may also hold the old value with the
  // host's write made, and, for a write held by the pass, the pass's word
  // alone, since either write under way may be completed or not
  int           host_unit = -1;
  logic [127:0] host_values [$];
  bit           trace_taken = 1'b0;

  function automatic string unit_name(int unit);
    if (unit < CAL_WORDS)
      return $sformatf("calibration word %0d (bank %0d channel %0d)", unit, unit / 32, unit % 32);
    if (unit < TRACK_UNIT)
      return $sformatf("steering word %0d", unit - CAL_WORDS);
    return $sformatf("track %0d", unit - TRACK_UNIT);
  endfunction

  // 0 the old image, 1 the new one, 2 the one got
  function automatic logic [127:0] unit_value(int which, int unit);
    int track;
    track = unit - TRACK_UNIT;
    case (which)
      0: return (unit < TRACK_UNIT) ? {64'd0, old_image[unit]}
                                    : {old_image[TRACK1_FIRST + track], old_image[TRACK0_FIRST + track]};
      1: return (unit < TRACK_UNIT) ? {64'd0, new_image[unit]}
                                    : {new_image[TRACK1_FIRST + track], new_image[TRACK0_FIRST + track]};
      default: return (unit < TRACK_UNIT) ? {64'd0, got_image[unit]}
                                          : {got_image[TRACK1_FIRST + track], got_image[TRACK0_FIRST + track]};
    endcase
  endfunction

  function automatic string unit_text(int unit, logic [127:0] value);
    if (unit < TRACK_UNIT)
      return $sformatf("%016h", value[63:0]);
    return $sformatf("%016h %016h", value[63:0], value[127:64]);
  endfunction

  function automatic bit host_value(logic [127:0] value);
    foreach (host_values[i])
      if (value === host_values[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic set_host_values(activity_t activity);
    logic [15:0]  address;
    logic [127:0] value;
    int           index;
    host_unit = -1;
    host_values.delete();
    case (activity)
      TRACK_COMMIT: begin
        host_unit = TRACK_UNIT + int'(track_list[COMMITTED][135:128]);
        host_values.push_back(track_list[COMMITTED][127:0]);
      end
      STEER, CALIBRATION, HELD: begin
        index = (activity == STEER) ? STEER_WRITE : (activity == CALIBRATION) ? CAL_WRITE : HELD_WRITE;
        address = host_list[index][47:32];
        host_unit = (activity == STEER) ? CAL_WORDS + int'(address[11:3]) : int'(address[8:3]);
        value = unit_value(0, host_unit);
        value[32 * address[2] +: 32] = host_list[index][31:0];
        host_values.push_back(value);
        if (activity == HELD)
          host_values.push_back({64'd0, pass_list[address[7:3]]});
      end
      default: ;
    endcase
  endtask

  // a host write that ended OKAY was made, so its words must be in the table
  function automatic void check_host_okay(activity_t activity, string label);
    logic [15:0]  address;
    logic [127:0] value;
    int           index;
    if (host_unit < 0 || host_error)
      return;
    value = unit_value(2, host_unit);
    if (activity == TRACK_COMMIT) begin
      if (value !== track_list[COMMITTED][127:0])
        fail($sformatf("%s: the commit ended OKAY, but %s holds %s", label, unit_name(host_unit),
                       unit_text(host_unit, value)));
    end else begin
      index = (activity == STEER) ? STEER_WRITE : (activity == CALIBRATION) ? CAL_WRITE : HELD_WRITE;
      address = host_list[index][47:32];
      if (value[32 * address[2] +: 32] !== host_list[index][31:0])
        fail($sformatf("%s: the write ended OKAY, but %s holds %s", label, unit_name(host_unit),
                       unit_text(host_unit, value)));
    end
  endfunction

  // every unit of got_image against old_image and new_image; returns the
  // units that took their new value, of those that differ
  function automatic int compare_tables(string label, output int changed);
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] got_value;
    int           taken;
    taken = 0;
    changed = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      old_value = unit_value(0, unit);
      new_value = unit_value(1, unit);
      got_value = unit_value(2, unit);
      words_compared += (unit < TRACK_UNIT) ? 1 : 2;
      if (old_value !== new_value)
        changed++;
      if (got_value === new_value && old_value !== new_value) begin
        taken++;
        if (trace_taken)
          $display("taken: %s: %s", label, unit_name(unit));
      end else if (unit == host_unit && got_value !== old_value && host_value(got_value)) begin
        taken++;
        if (trace_taken)
          $display("taken: %s: %s, one of the writes", label, unit_name(unit));
      end else if (got_value !== old_value)
        fail($sformatf("%s: %s: old %s, new %s, got %s", label, unit_name(unit), unit_text(unit, old_value),
                       unit_text(unit, new_value), unit_text(unit, got_value)));
    end
    return taken;
  endfunction

  // after the reset a plain track is committed again, and its gate must be
  // requested and reported as the reference model gives it
  task automatic check_after_reset(string label);
    logic [31:0] data;
    bit          error;
    int          requests_before;
    int          beats_before;
    int          waited;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_transfer(1'b0, REG_ID, 32'h0, data, error);
      if (!error)
        break;
      repeat (4) @(posedge hclk);
    end
    if (error || data !== ID_VALUE) begin
      fail($sformatf("%s: after the reset ID read %08h, error %b", label, data, error));
      return;
    end
    commit_track(label, CHECKED);
    requests_before = request_words.size();
    beats_before = report_beats.size();
    write_word(label, REG_CTRL, CTRL_CHECK);
    wait_requests(label, requests_before + 1);
    if (request_words.size() <= requests_before)
      return;
    if (request_words[requests_before] !== after_reset_list[0][31:0])
      fail($sformatf("%s: request after the reset %08h, expected %08h", label, request_words[requests_before],
                     after_reset_list[0][31:0]));
    waited = 0;
    while (report_beats.size() < beats_before + 2) begin
      @(negedge clk_dsp);
      if (++waited > 5000) begin
        fail($sformatf("%s: no report after the reset", label));
        return;
      end
    end
    if (request_words[requests_before] === after_reset_list[0][31:0]
        && {report_beats[beats_before + 1], report_beats[beats_before]} === {after_reset_list[2], after_reset_list[1]})
      gates_after_reset++;
    for (int beat = 0; beat < 2; beat++)
      if (report_beats[beats_before + beat] !== after_reset_list[1 + beat])
        fail($sformatf("%s: report beat %0d after the reset %016h, expected %016h", label, beat,
                       report_beats[beats_before + beat], after_reset_list[1 + beat]));
  endtask

  // the baseline: the activity without a reset, which places the sweep
  string placement;

  task automatic run_baseline(activity_t activity);
    string  label;
    longint lower;
    longint upper;
    longint request_step;
    label = {activity_name(activity), ", baseline"};
    start_run();
    stimulus(activity, label);
    sweep_cycles.delete();
    case (activity)
      PASS: begin
        wait_cycle(dsp_edges + 600);
        if (pass_cycle < 0) begin
          fail({label, ": no pass"});
          finish_test();
        end
        baseline_pass_cycle = pass_cycle;
        for (longint k = 0; k <= 75; k++)
          sweep_cycles.push_back(pass_cycle + k);
        end_cycle = pass_cycle + 80;
        placement = $sformatf("step 0 at cycle %0d, steps 0 to 75 swept", pass_cycle);
      end
      WRITEBACK: begin
        while (writeback_cycles.size() < WRITEBACKS_BEFORE + WRITEBACKS_SWEPT && dsp_edges < 20000)
          @(posedge clk_dsp);
        if (writeback_cycles.size() < WRITEBACKS_BEFORE + WRITEBACKS_SWEPT) begin
          fail({label, ": too few write-backs"});
          finish_test();
        end
        // from the track read of the first swept write-back to past the last
        lower = writeback_cycles[WRITEBACKS_BEFORE] - 10;
        upper = writeback_cycles[WRITEBACKS_BEFORE + WRITEBACKS_SWEPT - 1] + 4;
        for (longint cycle = lower; cycle <= upper; cycle++)
          sweep_cycles.push_back(cycle);
        end_cycle = upper + 4;
        placement = "write-backs at cycles";
        foreach (writeback_cycles[i])
          placement = $sformatf("%s %0d (track %0d)", placement, writeback_cycles[i], writeback_tracks[i]);
        placement = $sformatf("%s, cycles %0d to %0d swept", placement, lower, upper);
      end
      HELD: begin
        wait_cycle(dsp_edges + 300);
        if (pass_cycle != baseline_pass_cycle || host_valid_cycles.size() != 1 || host_table_cycles.size() != 1) begin
          fail($sformatf("%s: pass at cycle %0d (%0d without the write), %0d host requests, %0d host table writes",
                         label, pass_cycle, baseline_pass_cycle, host_valid_cycles.size(), host_table_cycles.size()));
          finish_test();
        end
        request_step = host_valid_cycles[0] - pass_cycle;
        if (request_step < -1 || request_step > 4 || host_table_cycles[0] != pass_cycle + 64)
          fail($sformatf("%s: request at step %0d and write at step %0d, expected steps -1 to 4 and 64", label,
                         request_step, host_table_cycles[0] - pass_cycle));
        for (longint cycle = host_valid_cycles[0] - 4; cycle <= host_valid_cycles[0] + 6; cycle++)
          sweep_cycles.push_back(cycle);
        for (longint cycle = host_table_cycles[0] - 4; cycle <= host_table_cycles[0] + 5; cycle++)
          sweep_cycles.push_back(cycle);
        end_cycle = pass_cycle + 80;
        placement = $sformatf("request at step %0d (cycle %0d), written at step 64 (cycle %0d), cycles %0d to %0d and %0d to %0d swept",
                              request_step, host_valid_cycles[0], host_table_cycles[0], host_valid_cycles[0] - 4,
                              host_valid_cycles[0] + 6, host_table_cycles[0] - 4, host_table_cycles[0] + 5);
      end
      default: begin
        wait_cycle(dsp_edges + 100);
        if (host_valid_cycles.size() != 1 || host_table_cycles.size() != 1) begin
          fail($sformatf("%s: %0d host requests, %0d host table writes", label, host_valid_cycles.size(),
                         host_table_cycles.size()));
          finish_test();
        end
        for (longint cycle = host_valid_cycles[0] - 4; cycle <= host_table_cycles[0] + 5; cycle++)
          sweep_cycles.push_back(cycle);
        end_cycle = host_table_cycles[0] + 10;
        placement = $sformatf("request at cycle %0d, written at cycle %0d, cycles %0d to %0d swept", host_valid_cycles[0],
                              host_table_cycles[0], host_valid_cycles[0] - 4, host_table_cycles[0] + 5);
      end
    endcase

    // once more, with the images taken on the way
    baseline_images.delete();
    start_run();
    fork
      stimulus(activity, label);
      record_images();
    join
    wait_cycle(end_cycle);
    #(PHASE);
    read_image(new_image);
    check_baseline(activity, label);
  endtask

  // the baseline must change the words that the activity writes, and give the
  // reference model's words where it has them
  task automatic check_baseline(activity_t activity, string label);
    int changed;
    int track;
    changed = 0;
    old_image = image_list;
    for (int unit = 0; unit < UNITS; unit++)
      if (unit_value(0, unit) !== unit_value(1, unit))
        changed++;
    case (activity)
      PASS, HELD: begin
        for (int channel = 0; channel < 32; channel++) begin
          logic [63:0] expected;
          expected = pass_list[channel];
          if (activity == HELD && channel == 0)
            expected[31:0] = host_list[HELD_WRITE][31:0];
          if (new_image[32 + channel] !== expected)
            fail($sformatf("%s: bank 1 channel %0d %016h, expected %016h", label, channel, new_image[32 + channel],
                           expected));
        end
        track = int'(track_list[REFERENCE][135:128]);
        if ({new_image[TRACK1_FIRST + track], new_image[TRACK0_FIRST + track]} !== {pass_list[33], pass_list[32]})
          fail($sformatf("%s: track %0d %016h %016h, expected %016h %016h", label, track,
                         new_image[TRACK0_FIRST + track], new_image[TRACK1_FIRST + track], pass_list[32], pass_list[33]));
      end
      default: ;
    endcase
    $display("%s: %s, %0d units changed from the loaded tables by cycle %0d", label, placement, changed, end_cycle);
  endtask

  string phases [2] = '{"after", "before"};
  int    host_error_runs;

  // one run: the same start as the baseline, the reset at the cycle
  task automatic run_reset(activity_t activity, longint cycle, bit early, int hold, output int taken,
                           output int changed);
    string  label;
    longint image_cycle;
    longint compare_cycle;
    label = $sformatf("%s, reset %0.1f ns %s cycle %0d (hold %0d)", activity_name(activity), PHASE,
                      phases[early], cycle, hold);
    runs++;
    start_run();
    fork
      stimulus(activity, label);
      apply_reset(cycle, early, hold);
    join

    // the start must be the baseline's up to the reset
    image_cycle = early ? cycle - 1 : cycle;
    if (!baseline_images.exists(image_cycle) || old_image !== baseline_images[image_cycle])
      fail({label, ": tables before the reset differ from the baseline's"});

    set_host_values(activity);
    compare_cycle = (release_cycle + 16 > end_cycle) ? release_cycle + 16 : end_cycle;
    wait_cycle(compare_cycle);
    #(PHASE);
    read_image(got_image);
    taken = compare_tables(label, changed);
    check_host_okay(activity, label);
    if (host_unit >= 0 && host_error)
      host_error_runs++;
    check_after_reset(label);
  endtask

  task automatic sweep(activity_t activity);
    int    errors_before;
    int    taken;
    int    changed;
    int    taken_runs [2];
    string answers;
    errors_before = errors;
    run_baseline(activity);
    host_error_runs = 0;
    for (int phase = 0; phase < 2; phase++) begin
      taken_runs[phase] = 0;
      foreach (sweep_cycles[i]) begin
        run_reset(activity, sweep_cycles[i], phase == 1, 3 + i % 4, taken, changed);
        $display("run: %s, %s cycle %0d: %0d of %0d changed units new", activity_name(activity), phases[phase],
                 sweep_cycles[i], taken, changed);
        if (taken != 0)
          taken_runs[phase]++;
      end
    end
    answers = (host_unit >= 0) ? $sformatf(", the host's write ended with ERROR in %0d runs", host_error_runs) : "";
    $display("%s: %0d runs, reset at cycles %0d to %0d (%0d cycles) %0.1f ns after and before the edge, a write completed in %0d and %0d runs%s: %s",
             activity_name(activity), 2 * sweep_cycles.size(), sweep_cycles[0], sweep_cycles[sweep_cycles.size() - 1],
             sweep_cycles.size(), PHASE, taken_runs[0], taken_runs[1], answers,
             (errors == errors_before) ? "PASS" : $sformatf("FAIL (%0d errors)", errors - errors_before));
  endtask

  initial begin : watchdog
    #50_000_000;
    fail("watchdog: the test did not end in 50 ms of simulated time");
    finish_test();
  end

  initial begin : main
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("period_ns=%f", dsp_period));
    trace_taken = $test$plusargs("trace_taken");
    dsp_half = dsp_period / 2.0;
    load_vectors();
    sweep(PASS);
    sweep(WRITEBACK);
    sweep(TRACK_COMMIT);
    sweep(STEER);
    sweep(CALIBRATION);
    sweep(HELD);
    finish_test();
  end

endmodule
