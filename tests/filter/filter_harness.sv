`timescale 1ns/1ps

module filter_harness #(
  parameter bit RELEASE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic result_valid,
  input int   result_index
);

  localparam int MAX_UPDATES = 8192;
  localparam int FIELDS = 21;
  localparam int QUEUE = 8;

  localparam int KIND = 0;
  localparam int TRACK = 1;
  localparam int PEAK = 2;
  localparam int SHIFT = 3;
  localparam int ZERO = 4;
  localparam int OFFSET_AZ = 5;
  localparam int OFFSET_EL = 6;
  localparam int RANGE_BIN = 7;
  localparam int DOPPLER_BIN = 8;
  localparam int STEER_BIN = 9;
  localparam int REFERENCE = 10;
  localparam int DIRTY = 11;
  localparam int DELAY = 12;
  localparam int GAINS = 13;
  localparam int DECOY = 14;
  localparam int WRITTEN = 16;
  localparam int WORD = 17;
  localparam int BEAT0 = 18;
  localparam int BEAT1 = 19;

  localparam int DIRTY_AT_HEAD = 1;
  localparam int DIRTY_DURING = 2;
  localparam int DIRTY_AFTER_WRITE = 3;

  logic [127:0] update_list [0:FIELDS*MAX_UPDATES-1];
  logic [127:0] table_list [0:255];
  string        folder = "build/filter/vectors";

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/updates.hex"}, update_list);
    $readmemh({folder, "/table.hex"}, table_list);
  end

  function automatic logic [127:0] field(int index, int which);
    return update_list[FIELDS * index + which];
  endfunction

  // unit
  logic         result_discard;
  logic [7:0]   result_track;
  logic [3:0]   result_peak;
  logic [4:0]   result_shift;
  logic         result_zero;
  logic [15:0]  result_offset_az;
  logic [15:0]  result_offset_el;
  logic [11:0]  head_range_bin = '0;
  logic [11:0]  head_doppler_bin = '0;
  logic [4:0]   head_bin = '0;
  logic         head_reference = 1'b0;
  logic         head_dirty = 1'b0;
  logic [31:0]  gains = 32'h1040_1040;
  logic         track_filter_req;
  logic         track_filter_write;
  logic [7:0]   track_filter_addr;
  logic [127:0] track_filter_wdata;
  logic [127:0] track_rdata = 'x;
  logic         report_push;
  logic [63:0]  report_beat0;
  logic [63:0]  report_beat1;
  logic         completion_valid;
  logic         completion_discard;

  // result fields only in the result_valid cycle
  always_comb begin
    {result_discard, result_track, result_peak, result_shift, result_zero, result_offset_az, result_offset_el} = 'x;
    if (result_valid) begin
      result_discard = field(result_index, KIND) == 1;
      result_track = 8'(field(result_index, TRACK));
      result_peak = 4'(field(result_index, PEAK));
      result_shift = 5'(field(result_index, SHIFT));
      result_zero = 1'(field(result_index, ZERO));
      result_offset_az = 16'(field(result_index, OFFSET_AZ));
      result_offset_el = 16'(field(result_index, OFFSET_EL));
    end
  end

  generate
    if (RELEASE) begin : unit
      ojai_filter_release u_filter (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .result_valid(result_valid), .result_discard(result_discard), .result_track(result_track),
        .result_peak(result_peak), .result_shift(result_shift), .result_zero(result_zero),
        .result_offset_az(result_offset_az), .result_offset_el(result_offset_el),
        .head_range_bin(head_range_bin), .head_doppler_bin(head_doppler_bin), .head_bin(head_bin),
        .head_reference(head_reference), .head_dirty(head_dirty),
        .alpha_r(gains[7:0]), .beta_r(gains[15:8]), .alpha_a(gains[23:16]), .beta_a(gains[31:24]),
        .track_filter_req(track_filter_req), .track_filter_write(track_filter_write),
        .track_filter_addr(track_filter_addr), .track_filter_wdata(track_filter_wdata),
        .track_filter_gnt(track_filter_req), .track_rdata(track_rdata),
        .report_push(report_push), .report_beat0(report_beat0), .report_beat1(report_beat1),
        .completion_valid(completion_valid), .completion_discard(completion_discard)
      );
    end else begin : unit
      ojai_filter u_filter (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .result_valid(result_valid), .result_discard(result_discard), .result_track(result_track),
        .result_peak(result_peak), .result_shift(result_shift), .result_zero(result_zero),
        .result_offset_az(result_offset_az), .result_offset_el(result_offset_el),
        .head_range_bin(head_range_bin), .head_doppler_bin(head_doppler_bin), .head_bin(head_bin),
        .head_reference(head_reference), .head_dirty(head_dirty),
        .alpha_r(gains[7:0]), .beta_r(gains[15:8]), .alpha_a(gains[23:16]), .beta_a(gains[31:24]),
        .track_filter_req(track_filter_req), .track_filter_write(track_filter_write),
        .track_filter_addr(track_filter_addr), .track_filter_wdata(track_filter_wdata),
        .track_filter_gnt(track_filter_req), .track_rdata(track_rdata),
        .report_push(report_push), .report_beat0(report_beat0), .report_beat1(report_beat1),
        .completion_valid(completion_valid), .completion_discard(completion_discard)
      );
    end
  endgenerate

  // results sent and not yet completed, oldest first
  int pending [0:QUEUE-1];
  int pending_read = 0;
  int pending_count = 0;
  int head_index;
  assign head_index = pending[pending_read];

  int cycle = 0;
  int request_cycle = 0;
  bit in_flight = 1'b0;
  bit write_seen = 1'b0;
  bit write_step_seen = 1'b0;

  // logs for the comparison of the two units
  int           errors = 0;
  int           writes = 0;
  int           reports = 0;
  int           completions = 0;
  int           discards = 0;
  int           full_arrivals = 0;
  logic [7:0]   write_addr_log [0:MAX_UPDATES-1];
  logic [127:0] write_data_log [0:MAX_UPDATES-1];
  logic [63:0]  beat0_log [0:MAX_UPDATES-1];
  logic [63:0]  beat1_log [0:MAX_UPDATES-1];
  int           report_index_log [0:MAX_UPDATES-1];
  int           sent_cycle [0:MAX_UPDATES-1];
  int           push_cycle [0:MAX_UPDATES-1];
  int           write_cycle [0:MAX_UPDATES-1];

  string name = RELEASE ? "release unit" : "unit";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s at %0.3f ns: %s", name, $realtime, message);
  endfunction

  // track table: a read gives its word after the edge, unknown data in any
  // cycle after one without a read; the grant is the request itself
  logic [127:0] table_words [0:255];
  initial begin
    #0;
    foreach (table_words[i])
      table_words[i] = table_list[i];
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    track_rdata <= 'x;
    if (!rst_n) begin
      pending_count = 0;
      in_flight = 1'b0;
      write_seen = 1'b0;
      write_step_seen = 1'b0;
    end else begin
      if (track_filter_req && !track_filter_write) begin
        if (pending_count == 0 || in_flight)
          fail($sformatf("a read of track %0d with no result waiting", track_filter_addr));
        else if (track_filter_addr !== 8'(field(head_index, TRACK)))
          fail($sformatf("result %0d reads track %0d, not %0d", head_index, track_filter_addr,
                         field(head_index, TRACK)));
        track_rdata <= table_words[track_filter_addr];
        in_flight = 1'b1;
        request_cycle = cycle;
      end

      if (track_filter_write) begin
        write_step_seen = 1'b1;
        if (!in_flight)
          fail("a write step with no update in flight");
      end
      if (track_filter_req && track_filter_write) begin
        if (!in_flight || field(head_index, WRITTEN) != 1)
          fail($sformatf("result %0d writes track %0d, which the model drops", head_index, track_filter_addr));
        else if (track_filter_addr !== 8'(field(head_index, TRACK)) || track_filter_wdata !== field(head_index, WORD))
          fail($sformatf("result %0d writes track %0d word %h, model track %0d word %h", head_index,
                         track_filter_addr, track_filter_wdata, field(head_index, TRACK), field(head_index, WORD)));
        table_words[track_filter_addr] <= track_filter_wdata;
        write_addr_log[writes] = track_filter_addr;
        write_data_log[writes] = track_filter_wdata;
        write_cycle[head_index] = cycle;
        writes++;
        write_seen = 1'b1;
      end

      if (report_push) begin
        if (pending_count == 0 || !completion_valid || completion_discard)
          fail("a report with no update completing");
        else if (report_beat0 !== 64'(field(head_index, BEAT0)) || report_beat1 !== 64'(field(head_index, BEAT1)))
          fail($sformatf("result %0d reports %h %h, model %h %h", head_index, report_beat0, report_beat1,
                         64'(field(head_index, BEAT0)), 64'(field(head_index, BEAT1))));
        beat0_log[reports] = report_beat0;
        beat1_log[reports] = report_beat1;
        report_index_log[reports] = head_index;
        push_cycle[head_index] = cycle;
        reports++;
      end

      if (completion_valid) begin
        if (pending_count == 0)
          fail("a completion with no result waiting");
        else begin
          if (completion_discard !== (field(head_index, KIND) == 1))
            fail($sformatf("result %0d completes with discard %b", head_index, completion_discard));
          if (!completion_discard && !report_push)
            fail($sformatf("result %0d completes with no report", head_index));
          if (!completion_discard && (write_seen != (field(head_index, WRITTEN) == 1)))
            fail($sformatf("result %0d completes %s a write, model %0d", head_index,
                           write_seen ? "after" : "without", field(head_index, WRITTEN)));
          completions++;
          discards += int'(completion_discard);
          pending_read = (pending_read + 1) % QUEUE;
          pending_count--;
          in_flight = 1'b0;
          write_seen = 1'b0;
          write_step_seen = 1'b0;
        end
      end

      // the unit's own count, so that the run shows its full-queue case reached
      if (result_valid && unit.u_filter.fifo_count == 3'd4) begin
        full_arrivals++;
        if (!completion_valid)
          fail($sformatf("result %0d sent to a full queue outside a completion", result_index));
      end

      if (result_valid) begin
        if (pending_count == QUEUE)
          fail("bench queue overflow");
        pending[(pending_read + pending_count) % QUEUE] = result_index;
        pending_count++;
        sent_cycle[result_index] = cycle;
      end
    end
  end

  // head fields of the oldest result, unknown-free random values when there
  // is none; gains and the dirty bit as the result's vectors ask
  always @(negedge clk) begin
    int mode;
    int since;
    if (pending_count == 0) begin
      head_range_bin = 12'($urandom);
      head_doppler_bin = 12'($urandom);
      head_bin = 5'($urandom);
      head_reference = 1'($urandom);
      head_dirty = 1'($urandom);
    end else begin
      head_range_bin = 12'(field(head_index, RANGE_BIN));
      head_doppler_bin = 12'(field(head_index, DOPPLER_BIN));
      head_bin = 5'(field(head_index, STEER_BIN));
      head_reference = 1'(field(head_index, REFERENCE));
      mode = int'(field(head_index, DIRTY));
      since = cycle - request_cycle + 1;
      head_dirty = (mode == DIRTY_AT_HEAD)
                   || (mode == DIRTY_DURING && in_flight && since >= int'(field(head_index, DELAY)))
                   || (mode == DIRTY_AFTER_WRITE && write_step_seen);
      // the gains count only in the third cycle after the read request
      gains = 32'((in_flight && since == 3) ? field(head_index, GAINS) : field(head_index, DECOY));
    end
  end

endmodule
