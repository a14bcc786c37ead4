module snap_discard_proof (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         snap_valid,
  input wire [63:0]  snap_data,
  input wire         snap_last,
  input wire [7:0]   snap_tag,
  input wire         snap_req_ready,
  input wire         request_valid,
  input wire [31:0]  request_data,
  input wire [1:0]   request_slot,
  input wire         request_reference,
  input wire         weight_write,
  input wire [7:0]   weight_addr,
  input wire [31:0]  weight_data,
  input wire [221:0] lane1_sums,
  input wire [15:0]  az_scale,
  input wire [15:0]  el_scale
);

  wire        snap_ready;
  wire        snap_req_valid;
  wire [31:0] snap_req_data;
  wire        request_ready;
  wire        beat_valid;
  wire        beat_ready;
  wire [63:0] beat_data;
  wire        beat_last;
  wire [7:0]  beat_tag;
  wire        context_push;
  wire [7:0]  context_track;
  wire [1:0]  context_slot;
  wire        context_reference;
  wire        context_room;
  wire        request_sent;
  wire        snap_write;
  wire [8:0]  snap_write_addr;
  wire        read_valid;
  wire [8:0]  read_addr;
  wire [7:0]  read_weight_addr;
  wire [3:0]  read_cell;
  wire [3:0]  read_pair;
  wire        read_end;
  wire        read_cal;
  wire        read_discard;
  wire        result_valid;
  wire [7:0]  result_track;
  wire        framing_error;
  wire        slot_release;
  wire [1:0]  slot_release_slot;

  // the port flops leave reset with the domain; the proof takes one reset
  wire        rst_port_n = rst_n;

  ojai_snap_port u_snap_port (.*);

  ojai_snap_ctrl u_snap_ctrl (.*);

  wire        product_valid;
  wire [32:0] product_re;
  wire [32:0] product_im;
  wire [3:0]  product_cell;
  wire [3:0]  product_pair;
  wire        product_end;
  wire        product_cal;
  wire        product_discard;
  wire        cal_valid;

  ojai_lane u_lane0 (
    .*,
    .beat_data(beat_data[31:0])
  );

  wire        beam_valid;
  wire [3:0]  beam_cell;
  wire        beam_end;
  wire        beam_discard;
  wire [36:0] sum_re, sum_im, az_re, az_im, el_re, el_im;

  ojai_accumulate u_accumulate0 (.*);

  wire        centre_valid;
  wire        peak_valid;
  wire        peak_discard;
  wire [3:0]  peak_cell;
  wire [4:0]  peak_shift;
  wire [35:0] peak_power;
  wire [17:0] peak_sum_re, peak_sum_im, peak_az_re, peak_az_im, peak_el_re, peak_el_im;

  ojai_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .beam_valid(beam_valid),
    .beam_cell(beam_cell),
    .beam_end(beam_end),
    .beam_discard(beam_discard),
    .lane0_sum_re(sum_re),
    .lane0_sum_im(sum_im),
    .lane0_az_re(az_re),
    .lane0_az_im(az_im),
    .lane0_el_re(el_re),
    .lane0_el_im(el_im),
    .lane1_sum_re(lane1_sums[36:0]),
    .lane1_sum_im(lane1_sums[73:37]),
    .lane1_az_re(lane1_sums[110:74]),
    .lane1_az_im(lane1_sums[147:111]),
    .lane1_el_re(lane1_sums[184:148]),
    .lane1_el_im(lane1_sums[221:185]),
    .centre_valid(centre_valid),
    .centre_shift(),
    .centre_sum_re(),
    .centre_sum_im(),
    .centre_power(),
    .peak_valid(peak_valid),
    .peak_discard(peak_discard),
    .peak_cell(peak_cell),
    .peak_shift(peak_shift),
    .peak_power(peak_power),
    .peak_sum_re(peak_sum_re),
    .peak_sum_im(peak_sum_im),
    .peak_az_re(peak_az_re),
    .peak_az_im(peak_az_im),
    .peak_el_re(peak_el_re),
    .peak_el_im(peak_el_im)
  );

  wire result_discard;

  ojai_monopulse u_monopulse (
    .*,
    .result_peak(),
    .result_shift(),
    .result_zero(),
    .result_offset_az(),
    .result_offset_el()
  );

  // starts in reset
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // a step of the global clock is half a clk period
  half_period_clock u_clock (.clk(clk));

  // context pointers from the oldest
  wire [2:0] read_depth = u_snap_ctrl.read_ptr - u_snap_ctrl.head_ptr;
  wire [2:0] frame_depth = u_snap_ctrl.frame_ptr - u_snap_ctrl.head_ptr;
  wire [2:0] sent_depth = u_snap_ctrl.sent_ptr - u_snap_ctrl.head_ptr;
  wire [2:0] tail_depth = u_snap_ctrl.tail_ptr - u_snap_ctrl.head_ptr;

  // each gate's end token shifts from read_end through the lane, the
  // accumulator and the merge in 13 flops; the monopulse unit then holds it
  // as its step count, or counts it as pending behind the running gate, up
  // to its result flop
  wire [12:0] token_shift = {u_merge.end_delay, u_accumulate0.beam_end_q, u_lane0.out_end, u_lane0.sum_end,
                             u_lane0.partial_end, u_lane0.capture_end, u_lane0.read_stage_end,
                             u_snap_ctrl.read_end_q};
  wire [15:0] token_chain = {u_monopulse.step == 5'd3, u_monopulse.step == 5'd2, u_monopulse.step == 5'd1,
                             token_shift};
  wire [4:0] tokens = $countones(token_shift) + {4'd0, u_monopulse.step != 5'd0} + {2'd0, u_monopulse.pending}
                      + {4'd0, u_monopulse.result_valid_q};

  wire [12:0] discard_shift = {u_merge.discard_delay, u_accumulate0.beam_discard_q, u_lane0.out_discard,
                               u_lane0.sum_discard, u_lane0.partial_discard, u_lane0.capture_discard,
                               u_lane0.read_stage_discard, u_snap_ctrl.read_discard_q};

  // tokens younger than the reader's count, tokens older than the youngest
  // kept gate's token, and the cycles until the monopulse unit is idle
  wire [12:0] token_young = token_shift & ((13'd1 << u_snap_ctrl.read_count) - 13'd1);
  wire [12:0] token_kept = token_shift & ~discard_shift;
  wire [12:0] token_behind_kept = token_shift & ~((token_kept & -token_kept) | ((token_kept & -token_kept) - 13'd1));
  wire [5:0] monopulse_busy = (u_monopulse.step == 5'd0 ? 6'd0 : 6'd20 - {1'b0, u_monopulse.step})
                              + {3'd0, u_monopulse.pending};

  wire [2:0] port_requests = {2'b00, u_snap_port.out_valid} + {2'b00, u_snap_port.hold_valid}
                             + {2'b00, u_snap_port.sent_q};

  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      // invariants for the induction
      assert (read_depth <= frame_depth);
      assert (frame_depth <= sent_depth);
      assert (sent_depth <= tail_depth);
      assert (tail_depth <= 3'd4);
      assert (tail_depth - sent_depth == port_requests);
      assert ({2'b00, read_depth} + {4'd0, u_snap_ctrl.calibrating} == tokens);
      assert (u_snap_ctrl.frame_count <= 8'd143);
      assert (u_snap_ctrl.calibrating ? u_snap_ctrl.read_count <= 8'd15 : u_snap_ctrl.read_count <= 8'd143);
      assert (!u_snap_ctrl.calibrating || token_chain[u_snap_ctrl.read_count[3:0]]);
      assert (!u_snap_ctrl.calibrating || read_depth != frame_depth);
      assert (read_depth != frame_depth || u_snap_ctrl.read_count <= u_snap_ctrl.frame_count);

      // the monopulse unit's selects decode the step count
      assert (u_monopulse.step <= 5'd19);
      assert (u_monopulse.product_az_im == (u_monopulse.step == 5'd1));
      assert (u_monopulse.magnitude_az == (u_monopulse.step == 5'd2));
      assert (u_monopulse.product_el_re == (u_monopulse.step == 5'd3));
      assert (u_monopulse.product_el_im == (u_monopulse.step == 5'd4));
      assert (u_monopulse.magnitude_el == (u_monopulse.step == 5'd10));
      assert (u_monopulse.first == (u_monopulse.step == 5'd11));
      assert (u_monopulse.scale_az == (u_monopulse.step == 5'd11));
      assert (u_monopulse.scale_el == (u_monopulse.step == 5'd19));
      assert (u_monopulse.magnitude == (u_monopulse.step == 5'd2 || u_monopulse.step == 5'd10));
      assert (u_monopulse.accumulate == (u_monopulse.step == 5'd1 || u_monopulse.step == 5'd2
                                         || u_monopulse.step == 5'd4 || u_monopulse.step == 5'd10));
      assert (u_monopulse.imaginary == (u_monopulse.step == 5'd1 || u_monopulse.step == 5'd4));
      assert (u_monopulse.elevation == (u_monopulse.step == 5'd3 || u_monopulse.step == 5'd4));
      assert (u_monopulse.scale == (u_monopulse.step == 5'd11 || u_monopulse.step == 5'd19));

      // the reader counts at most one read a cycle from the last token, so
      // no token is younger than its count and the monopulse unit is idle
      // by a count of 32; a kept gate's token follows 144 reads
      assert (u_snap_ctrl.calibrating || token_young == 13'd0);
      assert (u_monopulse.step == 5'd0 || {2'd0, u_monopulse.pending} < u_monopulse.step);
      assert (u_snap_ctrl.calibrating || u_monopulse.step == 5'd0
              || {2'd0, u_monopulse.step} + 7'd12 >= {1'b0, u_snap_ctrl.read_count} + {4'd0, u_monopulse.pending});
      assert (u_snap_ctrl.calibrating || monopulse_busy == 6'd0
              || {2'd0, u_snap_ctrl.read_count} + {4'd0, monopulse_busy} <= 10'd32);
      assert (token_kept == 13'd0 || (token_behind_kept == 13'd0 && monopulse_busy == 6'd0));

      // a result only for a live context, which report_credit assumes
      assert (!result_valid || tail_depth != 3'd0);

`ifdef WRONG_MUTANT
      // a mutant that is not equivalent, ~read_discarded dropped from
      // issue_main, changes it whenever this holds
      assert (!(!u_snap_ctrl.calibrating && u_snap_ctrl.read_discarded
                && u_snap_ctrl.read_count < u_snap_ctrl.read_limit));
`else
      // the mutant changes issue_discard only where both hold
      assert (!(u_snap_ctrl.calibrating && u_snap_ctrl.read_discarded));
`endif
    end
  end

endmodule
