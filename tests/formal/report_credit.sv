module report_credit_proof (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         ctrl_enable,
  input wire         commit_valid,
  input wire [7:0]   commit_track,
  input wire         commit_active,
  input wire         track_seq_gnt,
  input wire         track_filter_gnt,
  input wire [127:0] track_rdata,
  input wire         request_ready,
  input wire         job_ready,
  input wire         weight_issue,
  input wire         weight_busy,
  input wire         result_valid,
  input wire         result_discard,
  input wire [7:0]   result_track,
  input wire [3:0]   result_peak,
  input wire [4:0]   result_shift,
  input wire         result_zero,
  input wire [15:0]  result_offset_az,
  input wire [15:0]  result_offset_el,
  input wire [7:0]   alpha_r,
  input wire [7:0]   beta_r,
  input wire [7:0]   alpha_a,
  input wire [7:0]   beta_a,
  input wire         rpt_ready
);

  // track side
  wire         job_valid;
  wire         request_valid;
  wire         completion_valid;
  wire         completion_discard;
  wire         credit_return;
  wire         credit_back;
  wire [11:0]  head_range_bin;
  wire [11:0]  head_doppler_bin;
  wire [4:0]   head_bin;
  wire         head_reference;
  wire         head_dirty;
  wire         track_seq_req;
  wire         track_filter_req;

  ojai_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctrl_enable(ctrl_enable),
    .status_outstanding(),
    .commit_valid(commit_valid),
    .commit_track(commit_track),
    .commit_active(commit_active),
    .track_seq_req(track_seq_req),
    .track_seq_addr(),
    .track_seq_gnt(track_seq_gnt),
    .track_rdata(track_rdata),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(),
    .job_bin(),
    .job_reference(),
    .weight_issue(weight_issue),
    .weight_busy(weight_busy),
    .rewind(),
    .rewind_slots(),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(),
    .request_slot(),
    .request_reference(),
    .completion_valid(completion_valid),
    .completion_discard(completion_discard),
    .credit_return(credit_back),
    .head_range_bin(head_range_bin),
    .head_doppler_bin(head_doppler_bin),
    .head_bin(head_bin),
    .head_reference(head_reference),
    .head_dirty(head_dirty)
  );

  wire         report_push;
  wire [63:0]  report_beat0;
  wire [63:0]  report_beat1;

  ojai_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_discard(result_discard),
    .result_track(result_track),
    .result_peak(result_peak),
    .result_shift(result_shift),
    .result_zero(result_zero),
    .result_offset_az(result_offset_az),
    .result_offset_el(result_offset_el),
    .head_range_bin(head_range_bin),
    .head_doppler_bin(head_doppler_bin),
    .head_bin(head_bin),
    .head_reference(head_reference),
    .head_dirty(head_dirty),
    .alpha_r(alpha_r),
    .beta_r(beta_r),
    .alpha_a(alpha_a),
    .beta_a(beta_a),
    .track_filter_req(track_filter_req),
    .track_filter_write(),
    .track_filter_addr(),
    .track_filter_wdata(),
    .track_filter_gnt(track_filter_gnt),
    .track_rdata(track_rdata),
    .report_push(report_push),
    .report_beat0(report_beat0),
    .report_beat1(report_beat1),
    .completion_valid(completion_valid),
    .completion_discard(completion_discard)
  );

  wire         rpt_valid;
  wire         rpt_last;

  ojai_report u_report (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port_n(rst_n),
    .scan_en(scan_en),
    .report_push(report_push),
    .report_beat0(report_beat0),
    .report_beat1(report_beat1),
    .report_issued(),
    .credit_return(credit_return),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(),
    .rpt_last(rpt_last)
  );

  // starts in reset
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // a step of the global clock is half a clk period
  half_period_clock u_clock (.clk(clk));

  // requests taken by the snapshot port and not yet answered by a result,
  // the snapshot controller's context count (tail_ptr - head_ptr)
  reg [2:0] gates_sent;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      gates_sent <= 3'd0;
    else
      gates_sent <= gates_sent + {2'd0, request_valid && request_ready} - {2'd0, result_valid};

  // jobs taken by the weight former and not yet issued
  reg [2:0] jobs_taken;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      jobs_taken <= 3'd0;
    else
      jobs_taken <= jobs_taken + {2'd0, job_ready} - {2'd0, weight_issue};

`ifdef WRONG_MUTANT
  // one credit more than the store holds, returned once after reset
  localparam [3:0] CREDITS = 4'd5;
  reg extra_pending;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      extra_pending <= 1'b1;
    else
      extra_pending <= 1'b0;

  assign credit_back = credit_return || extra_pending;
  wire [3:0] credits_owed = {3'd0, extra_pending};
`else
  localparam [3:0] CREDITS = 4'd4;
  assign credit_back = credit_return;
  wire [3:0] credits_owed = 4'd0;
`endif

  // sequencer counts from the oldest live context
  wire [2:0] head_count = u_sequencer.head_count;
  wire       forming = (u_sequencer.scan_state == 3'd3) || (u_sequencer.scan_state == 3'd4);
  wire [2:0] live_depth = u_sequencer.allocate_count - head_count;
  wire [2:0] form_depth = u_sequencer.allocate_count - {2'd0, forming} - head_count;
  wire [2:0] job_depth = u_sequencer.job_count - head_count;
  wire [2:0] weight_depth = u_sequencer.weight_count - head_count;
  wire [2:0] request_depth = u_sequencer.request_count - head_count;

  reg [3:0] live_window;
  integer slot;
  always @(*)
    for (slot = 0; slot < 4; slot = slot + 1)
      live_window[slot] = {1'b0, slot[1:0] - head_count[1:0]} < live_depth;

  // reports that hold a credit after their context is freed
  wire [3:0] reports = {1'b0, u_report.queue_count} + {3'd0, rpt_valid && rpt_last} + {3'd0, credit_return};

  wire filter_busy = u_filter.step != 7'd0;

  always @(*) begin
    if (!started)
      assume (!rst_n);

    // the weight former's job_ready is its start_weight, which needs
    // job_valid; read_index restarts with it and, with the register unit's
    // grants equal to the requests, passes word 17 once, so a job is issued
    // once
    assume (!job_ready || job_valid);
    assume (!weight_issue || jobs_taken != 3'd0);

    // the engine is busy from the cycle after job_ready to the end of the
    // job, which comes after its weight_issue
    assume (!job_ready || !weight_busy);
    assume (jobs_taken == 3'd0 || weight_busy);

    // proved in snap_discard: a result only with a live snapshot context
    assume (!result_valid || gates_sent != 3'd0);

    // scan_en only opens the clock gates, for the scan shift; with it high
    // the filter's datapath assertions do not hold, and no function is claimed
    assume (!scan_en);

    if (started) begin
      // credit
      assert ({1'b0, u_sequencer.credits} + {1'b0, live_depth} + reports + credits_owed == CREDITS);
      assert (u_sequencer.scan_state != 3'd2 || u_sequencer.credits != 3'd0);
      assert (u_sequencer.context_valid == live_window);

      // contexts in order of allocation, forming, job, weight, request and result
      assert (live_depth <= 3'd4);
      assert (form_depth <= live_depth);
      assert (job_depth <= form_depth);
      assert (weight_depth <= job_depth);
      assert (request_depth <= weight_depth);
      assert (u_filter.fifo_count <= 3'd4);
      assert (gates_sent <= 3'd4);
      assert ({1'b0, request_depth} == {1'b0, u_filter.fifo_count} + {1'b0, gates_sent});
      assert (jobs_taken <= 3'd4);
      assert (job_depth - weight_depth == jobs_taken);

      // filter queue and steps
      assert (u_filter.fifo_write == u_filter.fifo_read + u_filter.fifo_count[1:0]);
      assert (!filter_busy || u_filter.fifo_count != 3'd0);
      assert (!u_filter.completion_valid || (u_filter.fifo_count != 3'd0 && !filter_busy));
      assert (report_push == (u_filter.completion_valid && !u_filter.completion_discard));

      // report store
      assert (u_report.queue_count <= 3'd4);
      assert (!rpt_last || rpt_valid);
      assert (!(rpt_valid && !rpt_last) || u_report.queue_count != 3'd0);
    end
  end

endmodule
