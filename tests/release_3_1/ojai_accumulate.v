module ojai_accumulate (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        product_valid,
  input  wire [32:0] product_re,
  input  wire [32:0] product_im,
  input  wire [3:0]  product_cell,
  input  wire [3:0]  product_pair,
  input  wire        product_end,
  input  wire        product_cal,
  input  wire        product_discard,

  output wire        beam_valid,
  output wire [3:0]  beam_cell,
  output wire        beam_end,
  output wire        beam_discard,
  output wire [36:0] sum_re,
  output wire [36:0] sum_im,
  output wire [36:0] az_re,
  output wire [36:0] az_im,
  output wire [36:0] el_re,
  output wire [36:0] el_im
);

  wire add = product_valid & ~product_cal;
  wire first = product_pair == 4'd0;

  // the half signs depend on k alone: receiver 2k + lane is below 4 when
  // k[1] is 0, and slot k / 4 is 0 or 1 when k[3] is 0
  wire az_negative = product_pair[1];
  wire el_negative = product_pair[3];

  wire [36:0] value_re = {{4{product_re[32]}}, product_re};
  wire [36:0] value_im = {{4{product_im[32]}}, product_im};

  // accumulators and cell clocked only on a product
  wire add_clk;

  ojai_clock_gate u_add_gate (
    .clk(clk),
    .enable(add),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  reg [36:0] sum_re_q;
  reg [36:0] sum_im_q;
  reg [36:0] az_re_q;
  reg [36:0] az_im_q;
  reg [36:0] el_re_q;
  reg [36:0] el_im_q;

  wire [36:0] sum_re_base = first ? 37'd0 : sum_re_q;
  wire [36:0] sum_im_base = first ? 37'd0 : sum_im_q;
  wire [36:0] az_re_base = first ? 37'd0 : az_re_q;
  wire [36:0] az_im_base = first ? 37'd0 : az_im_q;
  wire [36:0] el_re_base = first ? 37'd0 : el_re_q;
  wire [36:0] el_im_base = first ? 37'd0 : el_im_q;

  // j p = -p.im + j p.re, turned by the half's sign; a turned part adds the
  // ones' complement and a carry
  always @(posedge add_clk) begin
    sum_re_q <= sum_re_base + value_re;
    sum_im_q <= sum_im_base + value_im;
    az_re_q <= az_re_base + (value_im ^ {37{~az_negative}}) + {36'd0, ~az_negative};
    az_im_q <= az_im_base + (value_re ^ {37{az_negative}}) + {36'd0, az_negative};
    el_re_q <= el_re_base + (value_im ^ {37{~el_negative}}) + {36'd0, ~el_negative};
    el_im_q <= el_im_base + (value_re ^ {37{el_negative}}) + {36'd0, el_negative};
  end

  reg [3:0] beam_cell_q;

  always @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_cell_q <= 4'd0;
    end else begin
      beam_cell_q <= product_cell;
    end
  end

  reg beam_valid_q;
  reg beam_end_q;
  reg beam_discard_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid_q <= 1'b0;
      beam_end_q <= 1'b0;
      beam_discard_q <= 1'b0;
    end else begin
      beam_valid_q <= add & (product_pair == 4'd15);
      beam_end_q <= product_end;
      beam_discard_q <= product_discard;
    end
  end

  assign beam_valid = beam_valid_q;
  assign beam_cell = beam_cell_q;
  assign beam_end = beam_end_q;
  assign beam_discard = beam_discard_q;
  assign sum_re = sum_re_q;
  assign sum_im = sum_im_q;
  assign az_re = az_re_q;
  assign az_im = az_im_q;
  assign el_re = el_re_q;
  assign el_im = el_im_q;

endmodule
