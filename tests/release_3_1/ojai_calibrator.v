module ojai_calibrator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        centre_valid,
  input  wire [4:0]  centre_shift,
  input  wire [17:0] centre_sum_re,
  input  wire [17:0] centre_sum_im,
  input  wire [35:0] centre_power,

  input  wire        cal_valid,
  input  wire [3:0]  cal_pair,
  input  wire [32:0] cal_product0_re,
  input  wire [32:0] cal_product0_im,
  input  wire [32:0] cal_product1_re,
  input  wire [32:0] cal_product1_im,

  input  wire [31:0] cal_threshold,
  input  wire [2:0]  cal_shift,
  input  wire [7:0]  cal_step,

  input  wire        pass_start,
  input  wire        pass_skip,
  input  wire        pass_bank,
  output reg         pass_ready,
  output wire        pass_centre_ok,
  output reg         pass_done,
  output reg  [6:0]  pass_step,

  output wire        multiply_valid,
  output wire        multiply_conjugate,
  output wire [31:0] multiply_a,
  output wire [31:0] multiply_b,
  input  wire [31:0] multiply_result,

  output wire        pass_table_req,
  output wire        pass_table_write,
  output wire [5:0]  pass_table_addr,
  output wire [63:0] pass_table_wdata,
  input  wire [63:0] cal_rdata
);

  reg        pass_active;
  reg        table_read_last;
  reg        table_write;

  reg  [4:0]  latest_shift;
  reg  [31:0] latest_sigma;
  reg         latest_ok;
  reg  [31:0] held_sigma;
  reg         held_ok;
  wire [31:0] normalised [0:31];

  reg  [31:0] coef_capture;
  reg  [31:0] average_capture;
  reg  [8:0]  coef_shear_re;
  reg  [31:0] stage1_average;
  reg  [31:0] stage1_coef;
  reg         stage1_hold;
  reg         stage1_back;
  reg  [8:0]  stage1_shear;
  reg  [31:0] stage2_average;
  reg  [15:0] stage2_first;
  reg  [15:0] stage2_other;
  reg         stage2_back;
  reg         stage2_hold;
  reg  [8:0]  stage3_shear;
  reg  [63:0] write_data;

  wire pass_clk;
  wire centre_clk;
  wire capture_clk;
  wire rotate_clk;
  wire write_clk;

  // pass schedule: channel c is read at step 2c, rotated at 2c + 3 and written at 2c + 7
  wire read_now = pass_active && !pass_step[0] && !pass_step[6];
  wire rotate_now = pass_active && pass_step[0] && (pass_step >= 7'd3) && (pass_step <= 7'd65);
  wire load_write = pass_active && !pass_step[0] && (pass_step >= 7'd6);
  wire [4:0] read_channel = pass_step[5:1];
  wire [4:0] write_channel = pass_step[5:1] - 5'd3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_step <= 7'd0;
      pass_done <= 1'b0;
      pass_ready <= 1'b0;
      table_read_last <= 1'b0;
      table_write <= 1'b0;
    end else begin
      pass_done <= pass_active && (pass_step == 7'd69);
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_step <= 7'd0;
      end else if (pass_active) begin
        pass_step <= pass_step + 7'd1;
        if (pass_step == 7'd69)
          pass_active <= 1'b0;
      end

      // the pass reads pair k four cycles apart, behind products that arrive one pair a cycle
      if (pass_start || pass_skip)
        pass_ready <= 1'b0;
      else if (cal_valid && (cal_pair == 4'd0))
        pass_ready <= 1'b1;

      table_read_last <= read_now;
      table_write <= load_write;
    end
  end

  assign pass_centre_ok = held_ok;

  // products normalised by the centre cell's shift; the bits above the kept
  // window are compared with the sign before the shift, which keeps the path short
  function [15:0] normalise;
    input [32:0] product;
    input [4:0]  shift;
    reg   [32:0] shifted;
    reg   [16:0] differ;
    begin
      shifted = $signed(product) >>> shift;
      differ = product[31:15] ^ {17{product[32]}};
      if ((differ >> shift) != 17'd0)
        normalise = product[32] ? 16'h8000 : 16'h7fff;
      else
        normalise = shifted[15:0];
    end
  endfunction

  // phase-error average and rotation
  wire [15:0] z_re = multiply_result[15:0];
  wire [15:0] z_im = multiply_result[31:16];
  wire [15:0] average_re = average_capture[15:0];
  wire [15:0] average_im = average_capture[31:16];
  wire signed [16:0] difference_re = $signed({z_re[15], z_re}) - $signed({average_re[15], average_re});
  wire signed [16:0] difference_im = $signed({z_im[15], z_im}) - $signed({average_im[15], average_im});
  wire signed [16:0] step_re = difference_re >>> cal_shift;
  wire signed [16:0] step_im = difference_im >>> cal_shift;
  wire [15:0] next_average_re = average_re + step_re[15:0];
  wire [15:0] next_average_im = average_im + step_im[15:0];
  wire rotate_none = (next_average_im == 16'd0);

  assign multiply_valid = read_now;
  assign multiply_conjugate = read_now;
  assign multiply_a = normalised[read_channel];
  assign multiply_b = held_sigma;

  assign pass_table_req = read_now || table_write;
  assign pass_table_write = table_write;
  assign pass_table_addr = {pass_bank, table_write ? write_channel : read_channel};
  assign pass_table_wdata = write_data;

  // a clock gate for each register group in place of hold muxes
  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pass_active),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  ojai_clock_gate u_centre_gate (
    .clk(clk),
    .enable(centre_valid),
    .test_enable(scan_en),
    .gated_clk(centre_clk)
  );

  ojai_clock_gate u_capture_gate (
    .clk(clk),
    .enable(table_read_last),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  ojai_clock_gate u_rotate_gate (
    .clk(clk),
    .enable(rotate_now),
    .test_enable(scan_en),
    .gated_clk(rotate_clk)
  );

  ojai_clock_gate u_write_gate (
    .clk(clk),
    .enable(load_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // centre cell
  always @(posedge centre_clk) begin
    latest_shift <= centre_shift;
    latest_sigma <= {centre_sum_im[17:2], centre_sum_re[17:2]};
    latest_ok <= (centre_shift != 5'd0) || (centre_power >= {4'd0, cal_threshold});
  end

  // product store: each pair on its own clock gate, so no flop has a hold mux
  wire [31:0] even_word = {normalise(cal_product0_im, latest_shift), normalise(cal_product0_re, latest_shift)};
  wire [31:0] odd_word = {normalise(cal_product1_im, latest_shift), normalise(cal_product1_re, latest_shift)};

  genvar pair;
  generate
    for (pair = 0; pair < 16; pair = pair + 1) begin : store
      wire pair_clk;

      ojai_clock_gate u_pair_gate (
        .clk(clk),
        .enable(cal_valid && (cal_pair == pair)),
        .test_enable(scan_en),
        .gated_clk(pair_clk)
      );

      reg  [31:0] even_product;
      reg  [31:0] odd_product;

      always @(posedge pair_clk) begin
        even_product <= even_word;
        odd_product <= odd_word;
      end

      assign normalised[2 * pair] = even_product;
      assign normalised[2 * pair + 1] = odd_product;

      if (pair == 0) begin : centre_hold
        always @(posedge pair_clk) begin
          held_sigma <= latest_sigma;
          held_ok <= latest_ok;
        end
      end
    end
  endgenerate

  // coefficient turn by two shears: forward, re then im; back, im then re.
  // One multiplier shears coef.re at step 2c + 2 and coef.im at 2c + 3, the
  // other shears the first result at 2c + 5.
  function [8:0] shear;
    input [15:0] part;
    input [7:0]  step;
    reg   signed [8:0]  size;
    reg   signed [24:0] product;
    reg   [24:0] rounded;
    begin
      // a signed step of its own, as Verilator 5.046 reads $signed({1'b0, step})
      // as negative for steps from 128
      size = {1'b0, step};
      product = $signed(part) * size;
      rounded = product + 25'h3fff + {24'd0, !product[24]};
      shear = rounded[23:15];
    end
  endfunction

  function [15:0] saturate;
    input [16:0] value;
    begin
      if (value[16] == value[15])
        saturate = value[15:0];
      else if (value[16])
        saturate = 16'h8000;
      else
        saturate = 16'h7fff;
    end
  endfunction

  wire [15:0] shear_part = pass_step[0] ? coef_capture[31:16] : coef_capture[15:0];
  wire [8:0]  part_shear = shear(shear_part, cal_step);
  wire        turn_back = !next_average_im[15];
  wire [8:0]  turn_shear = turn_back ? coef_shear_re : part_shear;
  wire [15:0] first = stage1_back ? stage1_coef[31:16] : stage1_coef[15:0];
  wire [16:0] first_sum = {first[15], first} - {{8{stage1_shear[8]}}, stage1_shear};
  wire [8:0]  second_shear = shear(stage2_first, cal_step);
  wire [16:0] other_sum = {stage2_other[15], stage2_other} + {{8{stage3_shear[8]}}, stage3_shear};
  wire [15:0] other_turned = saturate(other_sum);

  // channel update pipeline
  always @(posedge capture_clk) begin
    coef_capture <= cal_rdata[31:0];
    average_capture <= cal_rdata[63:32];
  end

  always @(posedge rotate_clk) begin
    stage1_average <= {next_average_im, next_average_re};
    stage1_coef <= coef_capture;
    stage1_hold <= rotate_none;
    stage1_back <= turn_back;
    stage1_shear <= rotate_none ? 9'd0 : turn_shear;
  end

  // stage 1 holds a channel for two steps, so stage 2 still holds channel c
  // at the write load of step 2c + 6
  always @(posedge pass_clk) begin
    coef_shear_re <= part_shear;
    stage2_average <= stage1_average;
    stage2_first <= saturate(first_sum);
    stage2_other <= stage1_back ? stage1_coef[15:0] : stage1_coef[31:16];
    stage2_back <= stage1_back;
    stage2_hold <= stage1_hold;
    stage3_shear <= stage2_hold ? 9'd0 : second_shear;
  end

  always @(posedge write_clk) begin
    write_data <= {stage2_average, stage2_back ? {stage2_first, other_turned} : {other_turned, stage2_first}};
  end

  // write address one step after its load
  always @(posedge clk)
    if (rst_n && table_write)
      assert (pass_step === $past(pass_step) + 7'd1);

  // coefficient held while both parts are sheared
  always @(posedge clk)
    if (rst_n && rotate_now)
      assert ((coef_capture === $past(coef_capture)) && !$past(pass_step[0]));

  // stage 2 held over the write load
  always @(posedge clk)
    if (rst_n && load_write)
      assert ((stage2_average === $past(stage2_average)) && (stage2_first === $past(stage2_first))
              && (stage2_other === $past(stage2_other)) && (stage2_back === $past(stage2_back)));

endmodule
