`timescale 1ns/1ps

module lane_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // inputs
  logic [31:0] beat_data = '0;
  logic        snap_write = '0;
  logic [8:0]  snap_write_addr = '0;
  logic        weight_write = '0;
  logic [7:0]  weight_addr = '0;
  logic [31:0] weight_data = '0;
  logic        read_valid = '0;
  logic [8:0]  read_addr = '0;
  logic [7:0]  read_weight_addr = '0;
  logic [3:0]  read_cell = '0;
  logic [3:0]  read_pair = '0;
  logic        read_end = '0;
  logic        read_cal = '0;
  logic        read_discard = '0;

  // outputs of the unit and of its release copy
  logic        product_valid;
  logic [32:0] product_re;
  logic [32:0] product_im;
  logic [3:0]  product_cell;
  logic [3:0]  product_pair;
  logic        product_end;
  logic        product_cal;
  logic        product_discard;
  logic        cal_valid;
  logic        release_product_valid;
  logic [32:0] release_product_re;
  logic [32:0] release_product_im;
  logic [3:0]  release_product_cell;
  logic [3:0]  release_product_pair;
  logic        release_product_end;
  logic        release_product_cal;
  logic        release_product_discard;
  logic        release_cal_valid;

  ojai_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_data        (beat_data),
    .snap_write       (snap_write),
    .snap_write_addr  (snap_write_addr),
    .weight_write     (weight_write),
    .weight_addr      (weight_addr),
    .weight_data      (weight_data),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .read_weight_addr (read_weight_addr),
    .read_cell        (read_cell),
    .read_pair        (read_pair),
    .read_end         (read_end),
    .read_cal         (read_cal),
    .read_discard     (read_discard),
    .product_valid    (product_valid),
    .product_re       (product_re),
    .product_im       (product_im),
    .product_cell     (product_cell),
    .product_pair     (product_pair),
    .product_end      (product_end),
    .product_cal      (product_cal),
    .product_discard  (product_discard),
    .cal_valid        (cal_valid)
  );

  ojai_lane_release reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_data        (beat_data),
    .snap_write       (snap_write),
    .snap_write_addr  (snap_write_addr),
    .weight_write     (weight_write),
    .weight_addr      (weight_addr),
    .weight_data      (weight_data),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .read_weight_addr (read_weight_addr),
    .read_cell        (read_cell),
    .read_pair        (read_pair),
    .read_end         (read_end),
    .read_cal         (read_cal),
    .read_discard     (read_discard),
    .product_valid    (release_product_valid),
    .product_re       (release_product_re),
    .product_im       (release_product_im),
    .product_cell     (release_product_cell),
    .product_pair     (release_product_pair),
    .product_end      (release_product_end),
    .product_cal      (release_product_cal),
    .product_discard  (release_product_discard),
    .cal_valid        (release_cal_valid)
  );

  always #4.255 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected)
      fail($sformatf("%s %h differs from release 1.1, %h", name, value, expected));
  endfunction

  // every output, every cycle
  task automatic compare();
    check("product_valid", {63'd0, product_valid}, {63'd0, release_product_valid});
    check("product_re", {31'd0, product_re}, {31'd0, release_product_re});
    check("product_im", {31'd0, product_im}, {31'd0, release_product_im});
    check("product_cell", {60'd0, product_cell}, {60'd0, release_product_cell});
    check("product_pair", {60'd0, product_pair}, {60'd0, release_product_pair});
    check("product_end", {63'd0, product_end}, {63'd0, release_product_end});
    check("product_cal", {63'd0, product_cal}, {63'd0, release_product_cal});
    check("product_discard", {63'd0, product_discard}, {63'd0, release_product_discard});
    check("cal_valid", {63'd0, cal_valid}, {63'd0, release_cal_valid});
  endtask

  // the model's product of each read, five edges on
  logic        expected_valid [0:4];
  logic [32:0] expected_re [0:4];
  logic [32:0] expected_im [0:4];
  logic        reset = 1'b1;
  logic [32:0] read_re = '0;
  logic [32:0] read_im = '0;

  task automatic step_model();
    for (int stage = 4; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage - 1] && !reset;
      expected_re[stage] = expected_re[stage - 1];
      expected_im[stage] = expected_im[stage - 1];
    end
    expected_valid[0] = read_valid && !reset;
    expected_re[0] = read_re;
    expected_im[0] = read_im;
  endtask

  task automatic check_model();
    if (product_valid !== expected_valid[4])
      fail($sformatf("product_valid %b, model %b", product_valid, expected_valid[4]));
    else if (product_valid && (product_re !== expected_re[4] || product_im !== expected_im[4]))
      fail($sformatf("product %h %h, model %h %h", product_re, product_im, expected_re[4], expected_im[4]));
  endtask

  // coverage
  int products = 0;
  int corner_samples = 0;
  int corner_weights = 0;
  int corner_both = 0;
  int resets = 0;
  int resets_in_flight = 0;

  task automatic finish_test();
    $display("cycles %0d, %0d products, %0d resets, %0d with products in flight",
             cycle, products, resets, resets_in_flight);
    $display("products of -32768 in both parts: %0d samples, %0d weights, %0d both",
             corner_samples, corner_weights, corner_both);
    if (errors == 0 && cycle >= 50000 && products >= 30000 && resets >= 20 && resets_in_flight >= 10
        && corner_samples >= 1000 && corner_weights >= 1000 && corner_both >= 50)
      $display("lane_sim: PASS (%0d cycles compared)", cycle);
    else begin
      if (errors == 0)
        $display("ERROR: coverage short of the test's floor");
      $display("lane_sim: FAIL (%0d mismatches)", errors);
      $fatal(1, "lane_sim: FAIL");
    end
    $finish;
  endtask

  string folder = "build/lane/vectors";
  int fd;
  int count;

  initial begin
    for (int stage = 0; stage < 5; stage++)
      expected_valid[stage] = 1'b0;
    void'($value$plusargs("vectors=%s", folder));

    fd = $fopen({folder, "/cycles.hex"}, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", folder, "/cycles.hex"});
      finish_test();
    end

    forever begin
      @(negedge clk);
      step_model();
      compare();
      check_model();

      if (rst_n && product_valid)
        products++;
      if (rst_n && reference.capture_valid) begin
        if (reference.sample_q == 32'h80008000)
          corner_samples++;
        if (reference.weight_q == 32'h80008000)
          corner_weights++;
        if (reference.sample_q == 32'h80008000 && reference.weight_q == 32'h80008000)
          corner_both++;
      end

      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      reset, beat_data, snap_write, snap_write_addr,
                      weight_write, weight_addr, weight_data,
                      read_valid, read_addr, read_weight_addr,
                      read_cell, read_pair, read_end, read_cal, read_discard,
                      read_re, read_im);
      if (count != 17) begin
        if (!$feof(fd))
          fail($sformatf("vector line %0d holds %0d fields", cycle + 1, count));
        finish_test();
      end

      if (reset) begin
        if (rst_n) begin
          resets++;
          if (reference.read_stage_valid || reference.capture_valid || reference.partial_valid || reference.sum_valid)
            resets_in_flight++;
        end
        rst_n = 1'b0;
      end else
        rst_n = 1'b1;
      cycle++;
    end
  end

endmodule
