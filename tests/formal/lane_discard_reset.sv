module lane_discard_reset_proof (
  input wire        clk,
  input wire        rst_dsp_n,
  input wire        scan_en,
  input wire [31:0] beat_data,
  input wire        snap_write,
  input wire [8:0]  snap_write_addr,
  input wire        weight_write,
  input wire [7:0]  weight_addr,
  input wire [31:0] weight_data,
  input wire        read_valid,
  input wire [8:0]  read_addr,
  input wire [7:0]  read_weight_addr,
  input wire [3:0]  read_cell,
  input wire [3:0]  read_pair,
  input wire        read_end,
  input wire        read_cal,
  input wire        read_discard
);

  // the lanes take the block's reset from its synchroniser, which asserts
  // and releases it on clock edges, with at least one edge in reset
  wire rst_n;

  ojai_reset_sync reset_sync (.clk(clk), .rst_in_n(rst_dsp_n), .test_mode(1'b0), .rst_out_n(rst_n), .rst_port_n());

  wire [3:0] original_cell, mutant_cell;
  wire [3:0] original_pair, mutant_pair;
  wire       original_valid, mutant_valid;
  wire       original_end, mutant_end;
  wire       original_cal, mutant_cal;
  wire       original_discard, mutant_discard;
  wire       original_cal_valid, mutant_cal_valid;

  ojai_lane original (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .beat_data(beat_data), .snap_write(snap_write), .snap_write_addr(snap_write_addr),
    .weight_write(weight_write), .weight_addr(weight_addr), .weight_data(weight_data),
    .read_valid(read_valid), .read_addr(read_addr), .read_weight_addr(read_weight_addr),
    .read_cell(read_cell), .read_pair(read_pair), .read_end(read_end), .read_cal(read_cal),
    .read_discard(read_discard),
    .product_valid(original_valid), .product_re(), .product_im(),
    .product_cell(original_cell), .product_pair(original_pair), .product_end(original_end),
    .product_cal(original_cal), .product_discard(original_discard), .cal_valid(original_cal_valid)
  );

  ojai_lane_mutant mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .beat_data(beat_data), .snap_write(snap_write), .snap_write_addr(snap_write_addr),
    .weight_write(weight_write), .weight_addr(weight_addr), .weight_data(weight_data),
    .read_valid(read_valid), .read_addr(read_addr), .read_weight_addr(read_weight_addr),
    .read_cell(read_cell), .read_pair(read_pair), .read_end(read_end), .read_cal(read_cal),
    .read_discard(read_discard),
    .product_valid(mutant_valid), .product_re(), .product_im(),
    .product_cell(mutant_cell), .product_pair(mutant_pair), .product_end(mutant_end),
    .product_cal(mutant_cal), .product_discard(mutant_discard), .cal_valid(mutant_cal_valid)
  );

  // both start in reset
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!rst_dsp_n);
  end

  // The synchroniser's clear flops have no reset, so the lanes are compared
  // from the first edge at which the domain was in reset
  reg cleared = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      cleared <= 1'b1;

  // product_re and product_im come from the datapath, which the discard flag
  // does not reach
  always @(*) if (cleared || !rst_n) begin
    assert (original_valid == mutant_valid);
    assert (!original_valid || original_cal == mutant_cal);
    assert (original_cell == mutant_cell);
    assert (original_pair == mutant_pair);
    assert (original_end == mutant_end);
    assert (original_discard == mutant_discard);
    assert (original_cal_valid == mutant_cal_valid);
  end

endmodule
