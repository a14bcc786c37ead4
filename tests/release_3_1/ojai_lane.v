module ojai_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [31:0] beat_data,
  input  wire        snap_write,
  input  wire [8:0]  snap_write_addr,

  input  wire        weight_write,
  input  wire [7:0]  weight_addr,
  input  wire [31:0] weight_data,

  input  wire        read_valid,
  input  wire [8:0]  read_addr,
  input  wire [7:0]  read_weight_addr,
  input  wire [3:0]  read_cell,
  input  wire [3:0]  read_pair,
  input  wire        read_end,
  input  wire        read_cal,
  input  wire        read_discard,

  output wire        product_valid,
  output wire [32:0] product_re,
  output wire [32:0] product_im,
  output wire [3:0]  product_cell,
  output wire [3:0]  product_pair,
  output wire        product_end,
  output wire        product_cal,
  output wire        product_discard,
  output wire        cal_valid
);

  // snapshot write data, aligned with the write address from the controller
  reg [31:0] write_data_q;

  always @(posedge clk) begin
    write_data_q <= beat_data;
  end

  wire [31:0] snap_read_data;
  wire [31:0] weight_read_data;

  ojai_sram_2p_512x32 u_snap (
    .clk(clk),
    .read_en(read_valid),
    .read_addr(read_addr),
    .read_data(snap_read_data),
    .write_en(snap_write),
    .write_addr(snap_write_addr),
    .write_data(write_data_q)
  );

  ojai_sram_2p_256x32 u_wgt (
    .clk(clk),
    .read_en(read_valid),
    .read_addr(read_weight_addr),
    .read_data(weight_read_data),
    .write_en(weight_write),
    .write_addr(weight_addr),
    .write_data(weight_data)
  );

  // tags beside the data
  reg        read_stage_valid;
  reg [3:0]  read_stage_cell;
  reg [3:0]  read_stage_pair;
  reg        read_stage_end;
  reg        read_stage_cal;
  reg        read_stage_discard;
  reg        capture_valid;
  reg [3:0]  capture_cell;
  reg [3:0]  capture_pair;
  reg        capture_end;
  reg        capture_cal;
  reg        capture_discard;
  reg        partial_valid;
  reg [3:0]  partial_cell;
  reg [3:0]  partial_pair;
  reg        partial_end;
  reg        partial_cal;
  reg        partial_discard;
  reg        sum_valid;
  reg [3:0]  sum_cell;
  reg [3:0]  sum_pair;
  reg        sum_end;
  reg        sum_cal;
  reg        sum_discard;
  reg        out_valid;
  reg [3:0]  out_cell;
  reg [3:0]  out_pair;
  reg        out_end;
  reg        out_cal;
  reg        out_discard;
  reg        cal_valid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_cell <= 4'd0;
      read_stage_pair <= 4'd0;
      read_stage_end <= 1'b0;
      read_stage_cal <= 1'b0;
      read_stage_discard <= 1'b0;
      capture_valid <= 1'b0;
      capture_cell <= 4'd0;
      capture_pair <= 4'd0;
      capture_end <= 1'b0;
      capture_cal <= 1'b0;
      capture_discard <= 1'b0;
      partial_valid <= 1'b0;
      partial_cell <= 4'd0;
      partial_pair <= 4'd0;
      partial_end <= 1'b0;
      partial_cal <= 1'b0;
      partial_discard <= 1'b0;
      sum_valid <= 1'b0;
      sum_cell <= 4'd0;
      sum_pair <= 4'd0;
      sum_end <= 1'b0;
      sum_cal <= 1'b0;
      sum_discard <= 1'b0;
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_discard <= 1'b0;
      cal_valid_q <= 1'b0;
    end else begin
      read_stage_valid <= read_valid;
      read_stage_cell <= read_cell;
      read_stage_pair <= read_pair;
      read_stage_end <= read_end;
      read_stage_cal <= read_cal;
      read_stage_discard <= read_discard;

      capture_valid <= read_stage_valid;
      capture_cell <= read_stage_cell;
      capture_pair <= read_stage_pair;
      capture_end <= read_stage_end;
      capture_cal <= read_stage_cal;
      capture_discard <= read_stage_discard;

      partial_valid <= capture_valid;
      partial_cell <= capture_cell;
      partial_pair <= capture_pair;
      partial_end <= capture_end;
      partial_cal <= capture_cal;
      partial_discard <= capture_discard;

      sum_valid <= partial_valid;
      sum_cell <= partial_cell;
      sum_pair <= partial_pair;
      sum_end <= partial_end;
      sum_cal <= partial_cal;
      sum_discard <= partial_discard;

      out_valid <= sum_valid;
      out_end <= sum_end;
      out_discard <= sum_discard;
      cal_valid_q <= sum_valid & sum_cal;
    end
  end

  // datapath clock
  wire datapath_clk;

  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(read_stage_valid | capture_valid | partial_valid | sum_valid),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // capture flops take the macro outputs with no logic in front
  reg [31:0] sample_q;
  reg [31:0] weight_q;

  always @(posedge datapath_clk) begin
    sample_q <= snap_read_data;
    weight_q <= weight_read_data;
  end

  // three products in the first stage, their sums in the second
  wire signed [15:0] sample_re = sample_q[15:0];
  wire signed [15:0] sample_im = sample_q[31:16];
  wire signed [15:0] weight_re = weight_q[15:0];
  wire signed [15:0] weight_im = weight_q[31:16];

  wire signed [16:0] sample_sum = sample_re + sample_im;
  wire signed [16:0] weight_difference = weight_im - weight_re;
  wire signed [16:0] weight_sum = weight_re + weight_im;

  // p.re = k1 - k3 and p.im = k1 + k2 fit in 33 bits, so the products are
  // kept to 33 bits and the sums wrap exactly as the full-width ones would
  reg signed [32:0] k1;
  reg signed [32:0] k2;
  reg signed [32:0] k3;
  reg [32:0] sum_re;
  reg [32:0] sum_im;

  always @(posedge datapath_clk) begin
    k1 <= weight_re * sample_sum;
    k2 <= sample_re * weight_difference;
    k3 <= sample_im * weight_sum;

    sum_re <= k1 - k3;
    sum_im <= k1 + k2;
  end

  // product and its tags, loaded only with a valid sum
  wire out_clk;

  ojai_clock_gate u_out_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  reg [32:0] out_re;
  reg [32:0] out_im;

  always @(posedge out_clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

  // the tag gate stays open in reset so that a simulation starting in reset
  // with no falling edge on rst_n still loads the reset values
  wire out_tag_clk;

  ojai_clock_gate u_out_tag_gate (
    .clk(clk),
    .enable(sum_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(out_tag_clk)
  );

  always @(posedge out_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cell <= 4'd0;
      out_pair <= 4'd0;
      out_cal <= 1'b0;
    end else begin
      out_cell <= sum_cell;
      out_pair <= sum_pair;
      out_cal <= sum_cal;
    end
  end

  assign product_valid = out_valid;
  assign product_re = out_re;
  assign product_im = out_im;
  assign product_cell = out_cell;
  assign product_pair = out_pair;
  assign product_end = out_end;
  assign product_cal = out_cal;
  assign product_discard = out_discard;
  assign cal_valid = cal_valid_q;

endmodule
