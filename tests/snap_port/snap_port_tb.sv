`timescale 1ns/1ps

module snap_port_tb;

  localparam real PERIOD = 7.407;
  localparam int RESETS = 3000;
  localparam int ERROR_LIMIT = 30;
  localparam int MIN_BEATS = 100000;
  localparam int MIN_REQUESTS = 100000;
  localparam int MIN_FULL_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  // snapshot side
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic [63:0] snap_data = 'x;
  logic        snap_last = 1'bx;
  logic [7:0]  snap_tag = 'x;
  logic        beat_valid;
  logic        beat_ready = 1'b0;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [7:0]  beat_tag;

  // gate request side
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [31:0] request_data = 'x;
  logic [1:0]  request_slot = 'x;
  logic        request_reference = 1'bx;
  logic        snap_req_valid;
  logic        snap_req_ready = 1'b0;
  logic [31:0] snap_req_data;
  logic        context_push;
  logic [7:0]  context_track;
  logic [1:0]  context_slot;
  logic        context_reference;
  logic        context_room = 1'b1;
  logic        request_sent;

  ojai_snap_port u_snap_port (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port_n(rst_n),
    .scan_en(1'b0),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_last(snap_last),
    .snap_tag(snap_tag),
    .snap_req_valid(snap_req_valid),
    .snap_req_ready(snap_req_ready),
    .snap_req_data(snap_req_data),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .request_slot(request_slot),
    .request_reference(request_reference),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .context_push(context_push),
    .context_track(context_track),
    .context_slot(context_slot),
    .context_reference(context_reference),
    .context_room(context_room),
    .request_sent(request_sent)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // xorshift64, one state for the stimulus and one for the resets, so that
  // both simulators draw the same sequence
  logic [63:0] drive_state = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] reset_state = 64'hd1b5_4a32_d192_ed03;

  function automatic logic [63:0] step(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic logic [31:0] drive_draw();
    drive_state = step(drive_state);
    return drive_state[63:32];
  endfunction

  function automatic int reset_draw(int limit);
    reset_state = step(reset_state);
    return int'(reset_state[63:32] % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    return drive_draw() % 100 < 32'(percent);
  endfunction

  // rates in percent, drawn again at every reset
  localparam int RATES [6] = '{3, 20, 50, 80, 97, 100};
  int  snap_rate = 60;
  int  beat_rate = 70;
  int  request_rate = 60;
  int  send_rate = 70;
  int  room_rate = 90;
  logic idle_unknown = 1'b0;

  // stimulus
  logic [31:0] beat_number = 0;
  logic [23:0] request_number = 0;

  always @(posedge clk) begin : drive
    if (!snap_valid || snap_ready || !rst_n) begin
      if (chance(snap_rate)) begin
        beat_number++;
        snap_valid <= 1'b1;
        snap_data <= {drive_draw(), beat_number};
        snap_tag <= 8'(drive_draw());
        snap_last <= 1'(drive_draw());
      end else begin
        snap_valid <= 1'b0;
        if (idle_unknown) begin
          snap_data <= 'x;
          snap_tag <= 'x;
          snap_last <= 1'bx;
        end else begin
          snap_data <= {drive_draw(), drive_draw()};
          snap_tag <= 8'(drive_draw());
          snap_last <= 1'(drive_draw());
        end
      end
    end
    beat_ready <= chance(beat_rate);

    if (!request_valid || request_ready || !rst_n) begin
      if (chance(request_rate)) begin
        request_number++;
        request_valid <= 1'b1;
        request_data <= {8'(drive_draw()), request_number};
        request_slot <= 2'(drive_draw());
        request_reference <= 1'(drive_draw());
      end else begin
        request_valid <= 1'b0;
        if (idle_unknown) begin
          request_data <= 'x;
          request_slot <= 'x;
          request_reference <= 1'bx;
        end else begin
          request_data <= drive_draw();
          request_slot <= 2'(drive_draw());
          request_reference <= 1'(drive_draw());
        end
      end
    end
    snap_req_ready <= chance(send_rate);
    context_room <= chance(room_rate);
  end

  // scoreboards
  logic [72:0] beats_held [$];
  logic [31:0] requests_held [$];
  int  beats_sent = 0;
  int  beats_checked = 0;
  int  beats_dropped = 0;
  int  requests_taken = 0;
  int  requests_checked = 0;
  int  requests_dropped = 0;
  int  beat_full_cycles = 0;
  int  request_full_cycles = 0;
  int  resets = 0;
  logic first_edge = 1'b1;
  logic sent_expected = 1'b0;
  logic room_before = 1'b0;

  always @(posedge clk) begin : check
    logic [72:0] beat;
    logic [72:0] expected_beat;
    logic [31:0] expected_request;
    if (!rst_n) begin
      if ({snap_ready, beat_valid, request_ready, snap_req_valid, request_sent} !== 5'b0)
        fail($sformatf("in reset: snap_ready %b, beat_valid %b, request_ready %b, snap_req_valid %b, request_sent %b",
                       snap_ready, beat_valid, request_ready, snap_req_valid, request_sent));
      beats_dropped += beats_held.size();
      requests_dropped += requests_held.size();
      beats_held.delete();
      requests_held.delete();
      first_edge = 1'b1;
      sent_expected = 1'b0;
    end else begin
      if ($isunknown({snap_ready, beat_valid, request_ready, snap_req_valid, context_push, request_sent}))
        fail($sformatf("unknown handshake: snap_ready %b, beat_valid %b, request_ready %b, snap_req_valid %b, context_push %b, request_sent %b",
                       snap_ready, beat_valid, request_ready, snap_req_valid, context_push, request_sent));

      // beats
      if (!first_edge && snap_ready !== (beats_held.size() < 2))
        fail($sformatf("snap_ready %b with %0d beats held", snap_ready, beats_held.size()));
      if (beats_held.size() == 2)
        beat_full_cycles++;
      if (beat_valid && $isunknown({beat_last, beat_tag, beat_data}))
        fail($sformatf("valid beat with unknown bits: last %b, tag %h, data %h", beat_last, beat_tag, beat_data));
      if (beat_valid && beat_ready) begin
        beat = {beat_last, beat_tag, beat_data};
        if (beats_held.size() == 0) begin
          fail($sformatf("beat %0d: last %b, tag %h, data %h with no beat held", beats_checked, beat_last, beat_tag, beat_data));
        end else begin
          expected_beat = beats_held.pop_front();
          if (beat !== expected_beat)
            fail($sformatf("beat %0d: last %b, tag %h, data %h, expected last %b, tag %h, data %h", beats_checked,
                           beat_last, beat_tag, beat_data, expected_beat[72], expected_beat[71:64], expected_beat[63:0]));
        end
        beats_checked++;
      end
      if (snap_valid && snap_ready) begin
        beats_held.push_back({snap_last, snap_tag, snap_data});
        beats_sent++;
      end

      // gate requests
      if (!first_edge && request_ready !== (requests_held.size() < 2 && room_before))
        fail($sformatf("request_ready %b with %0d requests held and context_room %b", request_ready,
                       requests_held.size(), room_before));
      if (requests_held.size() == 2)
        request_full_cycles++;
      if (context_push !== (request_valid & request_ready))
        fail($sformatf("context_push %b, request_valid %b, request_ready %b", context_push, request_valid, request_ready));
      if (context_push && {context_track, context_slot, context_reference} !== {request_data[31:24], request_slot, request_reference})
        fail($sformatf("context track %h, slot %0d, reference %b, request %h, slot %0d, reference %b", context_track,
                       context_slot, context_reference, request_data, request_slot, request_reference));
      if (request_sent !== sent_expected)
        fail($sformatf("request_sent %b, expected %b", request_sent, sent_expected));
      if (snap_req_valid && $isunknown(snap_req_data))
        fail($sformatf("valid gate request with unknown bits: %h", snap_req_data));
      if (snap_req_valid && snap_req_ready) begin
        if (requests_held.size() == 0) begin
          fail($sformatf("request %0d: %h with no request held", requests_checked, snap_req_data));
        end else begin
          expected_request = requests_held.pop_front();
          if (snap_req_data !== expected_request)
            fail($sformatf("request %0d: %h, expected %h", requests_checked, snap_req_data, expected_request));
        end
        requests_checked++;
      end
      if (request_valid && request_ready) begin
        requests_held.push_back(request_data);
        requests_taken++;
      end
      sent_expected = snap_req_valid & snap_req_ready;
      first_edge = 1'b0;
    end
    room_before = context_room;
  end

  task automatic finish_test();
    $display("beats: %0d accepted, %0d checked, %0d dropped by reset, %0d cycles with both entries full",
             beats_sent, beats_checked, beats_dropped, beat_full_cycles);
    $display("gate requests: %0d accepted, %0d checked, %0d dropped by reset, %0d cycles with both entries full",
             requests_taken, requests_checked, requests_dropped, request_full_cycles);
    $display("resets: %0d", resets);
    if (errors == 0 && (beats_checked < MIN_BEATS || requests_checked < MIN_REQUESTS
        || beat_full_cycles < MIN_FULL_CYCLES || request_full_cycles < MIN_FULL_CYCLES || resets < RESETS))
      fail($sformatf("coverage below the floor of %0d beats, %0d requests, %0d full cycles on each side and %0d resets",
                     MIN_BEATS, MIN_REQUESTS, MIN_FULL_CYCLES, RESETS));
    if (errors == 0) begin
      $display("snap_port_sim: PASS");
    end else begin
      $display("snap_port_sim: FAIL (%0d errors)", errors);
      $fatal(1, "snap_port_sim: %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (errors >= ERROR_LIMIT) begin
      $display("snap_port_sim: stopped after %0d errors", errors);
      finish_test();
    end

  // rates of the next interval
  task automatic draw_rates();
    snap_rate = RATES[reset_draw(6)];
    beat_rate = RATES[reset_draw(6)];
    request_rate = RATES[reset_draw(6)];
    send_rate = RATES[reset_draw(6)];
    room_rate = RATES[2 + reset_draw(4)];
    idle_unknown = 1'(reset_draw(2));
  endtask

  int seed = 0;
  int planned_resets = RESETS;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      drive_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
      reset_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    end
    void'($value$plusargs("resets=%d", planned_resets));
    $display("seed %0d, %0d resets", seed, planned_resets);

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD / 2.0) rst_n = 1'b1;

    // resets in mid-traffic, at a random tenth of the clock period
    for (int interval = 0; interval < planned_resets; interval++) begin
      repeat (5 + reset_draw(296)) @(posedge clk);
      repeat (1 + reset_draw(9)) #(PERIOD / 10.0);
      rst_n = 1'b0;
      resets++;
      draw_rates();
      repeat (1 + reset_draw(4)) @(posedge clk);
      #(PERIOD / 2.0) rst_n = 1'b1;
    end

    // drain, so that a beat or request still held at the end counts as lost
    snap_rate = 0;
    request_rate = 0;
    beat_rate = 100;
    send_rate = 100;
    room_rate = 100;
    repeat (20) @(posedge clk);
    if (beats_held.size() != 0)
      fail($sformatf("%0d beats never came out", beats_held.size()));
    if (requests_held.size() != 0)
      fail($sformatf("%0d gate requests never came out", requests_held.size()));
    finish_test();
  end

endmodule
