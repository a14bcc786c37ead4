`timescale 1ns/1ps

module monopulse_tb;

  localparam int MAX_GATES = 8192;
  localparam int LATENCY = 20;
  localparam int RELEASE_LATENCY = 13;
  localparam int HOLD = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        peak_valid = 1'b0;
  logic        peak_discard = 1'b0;
  logic [3:0]  peak_cell = '0;
  logic [4:0]  peak_shift = '0;
  logic [35:0] peak_power = '0;
  logic [17:0] peak_sum_re = '0;
  logic [17:0] peak_sum_im = '0;
  logic [17:0] peak_az_re = '0;
  logic [17:0] peak_az_im = '0;
  logic [17:0] peak_el_re = '0;
  logic [17:0] peak_el_im = '0;
  logic [15:0] az_scale = '0;
  logic [15:0] el_scale = '0;

  logic        result_valid;
  logic        result_discard;
  logic [3:0]  result_peak;
  logic [4:0]  result_shift;
  logic        result_zero;
  logic [15:0] result_offset_az;
  logic [15:0] result_offset_el;

  logic        release_valid;
  logic        release_discard;
  logic [3:0]  release_peak;
  logic [4:0]  release_shift;
  logic        release_zero;
  logic [15:0] release_offset_az;
  logic [15:0] release_offset_el;

  ojai_monopulse dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .peak_valid       (peak_valid),
    .peak_discard     (peak_discard),
    .peak_cell        (peak_cell),
    .peak_shift       (peak_shift),
    .peak_power       (peak_power),
    .peak_sum_re      (peak_sum_re),
    .peak_sum_im      (peak_sum_im),
    .peak_az_re       (peak_az_re),
    .peak_az_im       (peak_az_im),
    .peak_el_re       (peak_el_re),
    .peak_el_im       (peak_el_im),
    .az_scale         (az_scale),
    .el_scale         (el_scale),
    .result_valid     (result_valid),
    .result_discard   (result_discard),
    .result_peak      (result_peak),
    .result_shift     (result_shift),
    .result_zero      (result_zero),
    .result_offset_az (result_offset_az),
    .result_offset_el (result_offset_el)
  );

  // release 1.1, for the lockstep comparison
  monopulse_release release_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .peak_valid       (peak_valid),
    .peak_discard     (peak_discard),
    .peak_cell        (peak_cell),
    .peak_shift       (peak_shift),
    .peak_power       (peak_power),
    .peak_sum_re      (peak_sum_re),
    .peak_sum_im      (peak_sum_im),
    .peak_az_re       (peak_az_re),
    .peak_az_im       (peak_az_im),
    .peak_el_re       (peak_el_re),
    .peak_el_im       (peak_el_im),
    .az_scale         (az_scale),
    .el_scale         (el_scale),
    .result_valid     (release_valid),
    .result_discard   (release_discard),
    .result_peak      (release_peak),
    .result_shift     (release_shift),
    .result_zero      (release_zero),
    .result_offset_az (release_offset_az),
    .result_offset_el (release_offset_el)
  );

  always #4.255 clk = ~clk;

  // vectors
  logic [255:0] gate_list [0:MAX_GATES-1];
  logic [63:0]  expected_list [0:MAX_GATES-1];

  string folder = "build/monopulse/vectors";
  int    gates = 0;
  int    results = 0;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  int cycle = 0;
  int dut_count = 0;
  int release_count = 0;
  int discarded = 0;
  int resets = 0;
  int last_start = -1000;
  int dut_starts [$];
  int release_starts [$];
  logic [51:0] unit_results [$];
  logic [51:0] release_results [$];

  task automatic finish_test();
    if (errors == 0 && dut_count == results && release_count == results && unit_results.size() == 0)
      $display("monopulse_sim: PASS (%0d gates, %0d results, %0d discarded, %0d reset in mid-division)",
               gates, results, discarded, resets);
    else begin
      $display("monopulse_sim: FAIL (%0d errors, %0d of %0d results, release %0d)", errors, dut_count, results,
               release_count);
      $fatal(1, "monopulse_sim: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic load_vectors();
    int fd;
    string names [2];
    names = '{"gates.hex", "expected.hex"};
    foreach (names[i]) begin
      fd = $fopen({folder, "/", names[i]}, "r");
      if (fd == 0) begin
        fail({"vector file missing: ", folder, "/", names[i]});
        finish_test();
      end
      $fclose(fd);
    end
    for (int i = 0; i < MAX_GATES; i++) begin
      gate_list[i] = '1;
      expected_list[i] = '1;
    end
    $readmemh({folder, "/gates.hex"}, gate_list);
    $readmemh({folder, "/expected.hex"}, expected_list);
    while (gates < MAX_GATES && gate_list[gates] !== '1)
      gates++;
    while (results < MAX_GATES && expected_list[results] !== '1)
      results++;
    if (gates == 0 || results == 0 || gates == MAX_GATES || results == MAX_GATES) begin
      fail($sformatf("vectors give %0d gates and %0d results", gates, results));
      finish_test();
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // results against the model, in gate order
  function automatic void check_result(string unit, int index, int start, int latency, logic discard,
                                       logic [3:0] peak, logic [4:0] shift, logic zero,
                                       logic [15:0] offset_az, logic [15:0] offset_el);
    logic [63:0] expected;
    if (index >= results) begin
      fail($sformatf("%s: result %0d beyond the %0d expected", unit, index, results));
      return;
    end
    expected = expected_list[index];
    if (cycle - start > latency)
      fail($sformatf("%s: result %0d after %0d cycles", unit, index, cycle - start));
    if (discard !== expected[60]) begin
      fail($sformatf("%s: result %0d discard %b, expected %b", unit, index, discard, expected[60]));
      return;
    end
    if (discard)
      return;
    if (peak !== expected[55:52] || shift !== expected[48:44] || zero !== expected[40]
        || offset_az !== expected[31:16] || offset_el !== expected[15:0])
      fail($sformatf("%s: result %0d peak %0d shift %0d zero %b offsets %0d %0d, expected %0d %0d %b %0d %0d",
                     unit, index, peak, shift, zero, $signed(offset_az), $signed(offset_el),
                     expected[55:52], expected[48:44], expected[40],
                     $signed(expected[31:16]), $signed(expected[15:0])));
  endfunction

  always @(posedge clk) begin
    if (rst_n && $isunknown({result_valid, release_valid}))
      fail("result_valid unknown");
    if (rst_n && result_valid) begin
      check_result("unit", dut_count, dut_starts.size() > 0 ? dut_starts.pop_front() : cycle, LATENCY,
                   result_discard, result_peak, result_shift, result_zero, result_offset_az, result_offset_el);
      unit_results.push_back({result_discard, result_peak, result_shift, result_zero, result_offset_az,
                              result_offset_el, 9'd0});
      dut_count++;
    end
    if (rst_n && release_valid) begin
      check_result("release 1.1", release_count,
                   release_starts.size() > 0 ? release_starts.pop_front() : cycle, RELEASE_LATENCY,
                   release_discard, release_peak, release_shift, release_zero, release_offset_az,
                   release_offset_el);
      release_results.push_back({release_discard, release_peak, release_shift, release_zero,
                                 release_offset_az, release_offset_el, 9'd0});
      release_count++;
    end
    // lockstep: the same results as release 1.1 in the same order, stale
    // fields of a discarded gate included
    if (unit_results.size() > 0 && release_results.size() > 0) begin
      if (unit_results[0] !== release_results[0])
        fail($sformatf("unit: result %0d differs from release 1.1", dut_count - unit_results.size()));
      void'(unit_results.pop_front());
      void'(release_results.pop_front());
    end
    // the datapath clock stops between gates
    if (rst_n && cycle - last_start > LATENCY + 4 && dut.u_clock_gate.enable !== 1'b0)
      fail($sformatf("datapath clock enabled %0d cycles after the last gate", cycle - last_start));
  end

  // fields of no gate, as when the merge moves on to the next cell
  task automatic scramble();
    peak_cell = 4'($urandom);
    peak_shift = 5'($urandom);
    peak_power = {4'($urandom), 32'($urandom)};
    peak_sum_re = 18'($urandom);
    peak_sum_im = 18'($urandom);
    peak_az_re = 18'($urandom);
    peak_az_im = 18'($urandom);
    peak_el_re = 18'($urandom);
    peak_el_im = 18'($urandom);
  endtask

  initial begin
    logic [255:0] word;
    int hold;
    int gap;
    int reset_at;
    int collide;
    int burst;
    collide = -1;
    burst = -1;
    void'($value$plusargs("vectors=%s", folder));
    load_vectors();
    // for the failing runs: a gate 10 cycles behind the one before, or eight
    // discarded gates on end behind a gate
    if ($value$plusargs("collide=%d", collide))
      while (collide < gates - 1 && (gate_list[collide][201] || gate_list[collide + 1][201]
                                     || gate_list[collide][7:0] != 0))
        collide++;
    if ($value$plusargs("burst=%d", burst))
      while (burst < gates - 1 && (gate_list[burst][201] || gate_list[burst][7:0] != 0 || gate_list[burst][15:8] < 144))
        burst++;
    scramble();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    hold = 0;
    for (int g = 0; g < gates; g++) begin
      word = gate_list[g];
      gap = g == collide ? 10 : int'(word[15:8]);
      reset_at = int'(word[7:0]);
      @(negedge clk);
      peak_valid = 1'b1;
      peak_discard = word[201];
      if (!word[201]) begin
        {peak_cell, peak_shift, peak_power, peak_sum_re, peak_sum_im, peak_az_re, peak_az_im, peak_el_re,
         peak_el_im, az_scale, el_scale} = word[200:16];
        hold = HOLD - 1;
      end else if (hold > 0) begin
        hold--;
      end else begin
        scramble();
      end
      last_start = cycle;
      if (reset_at == 0) begin
        dut_starts.push_back(cycle);
        release_starts.push_back(cycle);
        discarded += int'(word[201]);
      end else begin
        resets++;
      end
      for (int i = 1; i < gap; i++) begin
        @(negedge clk);
        peak_valid = 1'b0;
        peak_discard = 1'($urandom);
        rst_n = !(i == reset_at);
        if (g == burst && i <= 8) begin
          peak_valid = 1'b1;
          peak_discard = 1'b1;
        end
        if (hold > 0)
          hold--;
        else
          scramble();
      end
    end
    repeat (LATENCY + 20) @(negedge clk);
    finish_test();
  end

  initial begin
    #(20ms);
    fail("timeout");
    finish_test();
  end

endmodule
