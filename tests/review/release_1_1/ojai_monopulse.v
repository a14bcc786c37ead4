module ojai_monopulse (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        peak_valid,
  input  wire        peak_discard,
  input  wire [3:0]  peak_cell,
  input  wire [4:0]  peak_shift,
  input  wire [35:0] peak_power,
  input  wire [17:0] peak_sum_re,
  input  wire [17:0] peak_sum_im,
  input  wire [17:0] peak_az_re,
  input  wire [17:0] peak_az_im,
  input  wire [17:0] peak_el_re,
  input  wire [17:0] peak_el_im,

  input  wire [15:0] az_scale,
  input  wire [15:0] el_scale,

  output wire        result_valid,
  output wire        result_discard,
  output wire [3:0]  result_peak,
  output wire [4:0]  result_shift,
  output wire        result_zero,
  output wire [15:0] result_offset_az,
  output wire [15:0] result_offset_el
);

  // stages: 0 azimuth products, 1 elevation products and azimuth
  // numerator, 2 elevation numerator, 2 to 9 azimuth and 3 to 10 elevation
  // divider steps, 10 azimuth scaling, 11 elevation scaling and azimuth
  // offset, 12 elevation offset
  localparam LAST = 12;

  reg [LAST:0] token_valid;
  reg [LAST:0] token_discard;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= {(LAST + 1){1'b0}};
      token_discard <= {(LAST + 1){1'b0}};
    end else begin
      token_valid <= {token_valid[LAST-1:0], peak_valid};
      token_discard <= {token_discard[LAST-1:0], peak_discard};
    end
  end

  // a discarded gate passes the same stages and loads no result, so results
  // leave in gate order
  wire [LAST:1] load = token_valid[LAST-1:0] & ~token_discard[LAST-1:0];

  wire datapath_clk;

  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(peak_valid | (|token_valid)),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // two multipliers take the azimuth products, then the elevation ones a
  // cycle later, so the elevation divider runs one cycle behind; the first
  // multiplier also scales both ratios
  wire        scale_el = load[11];
  wire        scale = load[10] | load[11];
  wire [14:0] scale_ratio;
  wire [15:0] scale_factor = scale_el ? el_scale : az_scale;

  wire signed [17:0] left_a = scale ? {3'b000, scale_ratio} : (load[1] ? peak_el_re : peak_az_re);
  wire signed [17:0] right_a = scale ? {2'b00, scale_factor} : peak_sum_re;
  wire signed [17:0] left_b = load[1] ? peak_el_im : peak_az_im;

  reg signed [35:0] product_a;
  reg signed [35:0] product_b;

  // the products, remainders and low words are read only in the cycle after
  // they are loaded, so they take a new value on every gated clock
  always @(posedge datapath_clk) begin
    product_a <= left_a * right_a;
    product_b <= left_b * $signed(peak_sum_im);
  end

  // the merge holds the peak until its next cell, at least 16 cycles after
  // peak_valid, so the power, cell and shift are read there to the end
  wire [35:0] power = peak_power;
  wire        gate_zero = peak_power == 36'd0;

  // numerator as magnitude and sign, azimuth in stage 1, elevation in 2
  wire [36:0] numerator = {product_a[35], product_a} + {product_b[35], product_b};
  wire [35:0] magnitude = numerator[36] ? -numerator[35:0] : numerator[35:0];

  // non-restoring division, two quotient bits per cycle. the remainder stays
  // in [-power, power), which fits 36 bits signed, so each step is a 36-bit
  // add or subtract whose carry out is dropped. low holds the dividend bits
  // still to come and takes the quotient bits in behind them.
  reg        sign_az;
  reg        sign_el;
  reg        over_az;
  reg        over_el;
  reg [35:0] rem_az;
  reg [35:0] rem_el;
  reg [15:0] low_az;
  reg [15:0] low_el;

  wire [35:0] az_first = rem_az[35] ? {rem_az[34:0], low_az[15]} + power : {rem_az[34:0], low_az[15]} - power;
  wire [35:0] az_second = az_first[35] ? {az_first[34:0], low_az[14]} + power : {az_first[34:0], low_az[14]} - power;
  wire [35:0] el_first = rem_el[35] ? {rem_el[34:0], low_el[15]} + power : {rem_el[34:0], low_el[15]} - power;
  wire [35:0] el_second = el_first[35] ? {el_first[34:0], low_el[14]} + power : {el_first[34:0], low_el[14]} - power;

  // the first remainder, |num| >> 4, must lie below the power for the steps
  // to hold; otherwise the ratio is at least 2^16 and saturates
  wire [35:0] first_rem = load[2] ? rem_az : rem_el;
  wire        first_over = first_rem >= power;

  always @(posedge datapath_clk) begin
    if (load[1]) begin
      sign_az <= numerator[36];
      rem_az <= {4'd0, magnitude[35:4]};
      low_az <= {magnitude[3:0], 12'd0};
    end else begin
      rem_az <= az_second;
      low_az <= {low_az[13:0], ~az_first[35], ~az_second[35]};
    end
    if (load[2]) begin
      sign_el <= numerator[36];
      rem_el <= {4'd0, magnitude[35:4]};
      low_el <= {magnitude[3:0], 12'd0};
    end else begin
      rem_el <= el_second;
      low_el <= {low_el[13:0], ~el_first[35], ~el_second[35]};
    end
    if (load[2]) begin
      over_az <= first_over;
    end
    if (load[3]) begin
      over_el <= first_over;
    end
  end

  // the sign, the shift and sat16 follow a stage after each scaling
  wire        saturate_az = over_az | low_az[15];
  wire        saturate_el = over_el | low_el[15];
  wire [14:0] limit_az = gate_zero ? 15'd0 : (saturate_az ? 15'h7fff : low_az[14:0]);
  wire [14:0] limit_el = gate_zero ? 15'd0 : (saturate_el ? 15'h7fff : low_el[14:0]);

  assign scale_ratio = scale_el ? limit_el : limit_az;

  wire [30:0] scaled = product_a[30:0];
  wire        scaled_sign = load[11] ? sign_az : sign_el;
  wire [32:0] signed_scaled = scaled_sign ? -{2'b00, scaled} : {2'b00, scaled};
  wire [18:0] shifted = signed_scaled[32:14];
  wire        above = ~shifted[18] & (shifted[17:15] != 3'b000);
  wire        below = shifted[18] & (shifted[17:15] != 3'b111);
  wire [15:0] offset = above ? 16'h7fff : (below ? 16'h8000 : shifted[15:0]);

  reg [3:0]  result_peak_q;
  reg [4:0]  result_shift_q;
  reg        result_zero_q;
  reg [15:0] result_offset_az_q;
  reg [15:0] result_offset_el_q;

  always @(posedge datapath_clk) begin
    if (load[11]) begin
      result_offset_az_q <= offset;
    end
    if (load[12]) begin
      result_offset_el_q <= offset;
      result_peak_q <= peak_cell;
      result_shift_q <= peak_shift;
      result_zero_q <= gate_zero;
    end
  end

  assign result_valid = token_valid[LAST];
  assign result_discard = token_discard[LAST];
  assign result_peak = result_peak_q;
  assign result_shift = result_shift_q;
  assign result_zero = result_zero_q;
  assign result_offset_az = result_offset_az_q;
  assign result_offset_el = result_offset_el_q;

endmodule
