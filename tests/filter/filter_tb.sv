`timescale 1ns/1ps

module filter_tb;

  localparam int MAX_UPDATES = 8192;
  localparam int FIELDS = 21;
  localparam int FULL = 20;
  localparam int CONTEXTS = 4;
  localparam int IDLE_CYCLES = 2000;
  localparam int LATE_CYCLES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic result_valid = 1'b0;
  int   result_index = 0;

  always #4.255 clk = ~clk;

  // the unit and the release unit side by side, each with its own track
  // table, head fields and gains
  filter_harness #(.RELEASE(1'b0)) lane (
    .clk(clk), .rst_n(rst_n), .result_valid(result_valid), .result_index(result_index)
  );
  filter_harness #(.RELEASE(1'b1)) release_lane (
    .clk(clk), .rst_n(rst_n), .result_valid(result_valid), .result_index(result_index)
  );

  logic [127:0] update_list [0:FIELDS*MAX_UPDATES-1];
  string        folder = "build/filter/vectors";
  int           updates = 0;
  int           full_planned = 0;
  int           errors = 0;
  bit           isolated [0:MAX_UPDATES-1];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_test();
    int total;
    total = errors + lane.errors + release_lane.errors;
    if (total == 0)
      $display("filter_sim: PASS (%0d results, %0d writes, %0d reports, %0d discards)", updates, lane.writes,
               lane.reports, lane.discards);
    else begin
      $display("filter_sim: FAIL (%0d errors: unit %0d, release unit %0d, comparison %0d)", total, lane.errors,
               release_lane.errors, errors);
      $fatal(1, "filter_sim: %0d errors", total);
    end
    $finish;
  endtask

  task automatic load_vectors();
    int fd;
    fd = $fopen({folder, "/updates.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/updates.hex"});
      finish_test();
    end
    $fclose(fd);
    fd = $fopen({folder, "/table.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/table.hex"});
      finish_test();
    end
    $fclose(fd);
    for (int i = 0; i < FIELDS * MAX_UPDATES; i++)
      update_list[i] = '1;
    $readmemh({folder, "/updates.hex"}, update_list);
    // ones beyond the last result show where the file ends
    while (updates < MAX_UPDATES && update_list[FIELDS * updates] !== '1)
      updates++;
    if (updates < 1000 || $isunknown(update_list[FIELDS * updates - 1])) begin
      fail($sformatf("updates.hex holds %0d whole results", updates));
      finish_test();
    end
  endtask

  function automatic int field(int index, int which);
    return int'(update_list[FIELDS * index + which]);
  endfunction

  // a new result only when a context is free in both lanes, since the
  // sequencer has four and frees one at its completion
  task automatic send(int index);
    int waited;
    waited = 0;
    while ((lane.pending_count >= CONTEXTS || release_lane.pending_count >= CONTEXTS) && waited < IDLE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited == IDLE_CYCLES) begin
      fail($sformatf("result %0d: no free context after %0d cycles", index, IDLE_CYCLES));
      finish_test();
    end
    isolated[index] = lane.pending_count == 0 && release_lane.pending_count == 0;
    result_valid = 1'b1;
    result_index = index;
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  // a result sent to the unit's full queue in the cycle of its oldest
  // result's completion, which frees that entry on the same edge. The release
  // unit frees its entry a cycle before its completion, so it takes the result
  // with room to spare or in its own completion cycle
  task automatic send_full(int index);
    int waited;
    waited = 0;
    while (!(lane.pending_count == CONTEXTS && lane.completion_valid
             && (release_lane.pending_count < CONTEXTS || release_lane.completion_valid))) begin
      if (lane.pending_count < CONTEXTS || waited == IDLE_CYCLES) begin
        fail($sformatf("result %0d: the unit's queue holds %0d results, not a full queue, after %0d cycles", index,
                       lane.pending_count, waited));
        finish_test();
      end
      @(negedge clk);
      waited++;
    end
    isolated[index] = 1'b0;
    result_valid = 1'b1;
    result_index = index;
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((lane.pending_count != 0 || release_lane.pending_count != 0) && waited < IDLE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited == IDLE_CYCLES) begin
      fail($sformatf("results still pending after %0d cycles: unit %0d, release unit %0d", IDLE_CYCLES,
                     lane.pending_count, release_lane.pending_count));
      finish_test();
    end
  endtask

  // reset in the given cycle after the read request, before either write
  task automatic reset_during(int index);
    int waited;
    drain();
    send(index);
    waited = 0;
    while (!(lane.in_flight && lane.cycle - lane.request_cycle + 1 >= field(index, 12)) && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    if (!lane.in_flight) begin
      fail($sformatf("result %0d: no read request before the reset", index));
      finish_test();
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (lane.pending_count != 0 || release_lane.pending_count != 0)
      fail($sformatf("result %0d: results pending after the reset", index));
  endtask

  // writes and reports of both units in order, and the delay of each report
  task automatic compare();
    int late;
    int most_isolated;
    int most_queued;
    int counted;
    if (lane.writes != release_lane.writes || lane.reports != release_lane.reports)
      fail($sformatf("unit gives %0d writes and %0d reports, release unit %0d and %0d", lane.writes, lane.reports,
                     release_lane.writes, release_lane.reports));
    for (int i = 0; i < lane.writes && i < release_lane.writes; i++)
      if (lane.write_addr_log[i] !== release_lane.write_addr_log[i]
          || lane.write_data_log[i] !== release_lane.write_data_log[i])
        fail($sformatf("write %0d: unit track %0d word %h, release unit track %0d word %h", i,
                       lane.write_addr_log[i], lane.write_data_log[i], release_lane.write_addr_log[i],
                       release_lane.write_data_log[i]));
    most_isolated = -100;
    most_queued = -100;
    counted = 0;
    for (int i = 0; i < lane.reports && i < release_lane.reports; i++) begin
      if (lane.beat0_log[i] !== release_lane.beat0_log[i] || lane.beat1_log[i] !== release_lane.beat1_log[i])
        fail($sformatf("report %0d: unit %h %h, release unit %h %h", i, lane.beat0_log[i], lane.beat1_log[i],
                       release_lane.beat0_log[i], release_lane.beat1_log[i]));
      late = lane.push_cycle[lane.report_index_log[i]] - release_lane.push_cycle[lane.report_index_log[i]];
      if (isolated[lane.report_index_log[i]]) begin
        counted++;
        if (late > most_isolated)
          most_isolated = late;
        if (late < 0 || late > LATE_CYCLES)
          fail($sformatf("result %0d: report %0d cycles after the release unit's", lane.report_index_log[i], late));
      end else if (late > most_queued)
        most_queued = late;
    end
    $display("reports against the release unit: %0d of results sent to an idle unit, %0d cycles later at most",
             counted, most_isolated);
    $display("reports against the release unit: %0d of results sent behind others, %0d cycles later at most",
             lane.reports - counted, most_queued);
  endtask

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    load_vectors();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int index = 0; index < updates; index++) begin
      repeat (field(index, 15)) @(negedge clk);
      if (field(index, 0) == 2)
        reset_during(index);
      else if (field(index, FULL) == 1) begin
        send_full(index);
        full_planned++;
      end else
        send(index);
    end
    drain();
    repeat (10) @(negedge clk);
    compare();
    $display("full queue: %0d results taken in the cycle that frees an entry, %0d planned", lane.full_arrivals,
             full_planned);
    if (lane.full_arrivals != full_planned)
      fail($sformatf("%0d results reached the unit's full queue, %0d planned", lane.full_arrivals, full_planned));
    finish_test();
  end

endmodule
