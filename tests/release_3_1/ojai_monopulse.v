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

  // one multiplier and one divider per gate, by cycle after peak_valid:
  // 0-1 azimuth products, 2 azimuth magnitude, 3-4 elevation products,
  // 3-10 azimuth division, 10 elevation magnitude, 11 azimuth scaling,
  // 11-18 elevation division, 19 elevation scaling, 20 result_valid
  localparam AZ_IM = 5'd1;
  localparam AZ_MAGNITUDE = 5'd2;
  localparam AZ_FIRST = 5'd3;
  localparam EL_RE = 5'd3;
  localparam EL_IM = 5'd4;
  localparam EL_MAGNITUDE = 5'd10;
  localparam EL_FIRST = 5'd11;
  localparam AZ_SCALE = 5'd11;
  localparam LAST = 5'd19;

  reg [4:0] step;
  reg       discard;
  reg [2:0] pending;
  reg       result_valid_q;
  reg       result_discard_q;

  // a discarded gate can follow a gate by one cycle; it waits in pending and
  // leaves after that gate's result, so results stay in gate order
  wire idle = (step == 5'd0) & (pending == 3'd0);
  wire start = peak_valid & idle;
  wire queue = peak_valid & ~idle;
  wire finish = step == LAST;
  wire drain = (step == 5'd0) & (pending != 3'd0);

  wire [4:0] step_next = start ? 5'd1 : ((finish | (step == 5'd0)) ? 5'd0 : step + 5'd1);

  // selects of the datapath come straight from flops; the flags of single
  // operations drive only the checks at the end
  reg product_az_im;
  reg magnitude_az;
  reg product_el_re;
  reg product_el_im;
  reg magnitude_el;
  reg first;
  reg scale_az;
  reg scale_el;
  reg magnitude;
  reg accumulate;
  reg imaginary;
  reg elevation;
  reg scale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
      discard <= 1'b0;
      pending <= 3'd0;
      result_valid_q <= 1'b0;
      result_discard_q <= 1'b0;
      product_az_im <= 1'b0;
      magnitude_az <= 1'b0;
      product_el_re <= 1'b0;
      product_el_im <= 1'b0;
      magnitude_el <= 1'b0;
      first <= 1'b0;
      scale_az <= 1'b0;
      scale_el <= 1'b0;
      magnitude <= 1'b0;
      accumulate <= 1'b0;
      imaginary <= 1'b0;
      elevation <= 1'b0;
      scale <= 1'b0;
    end else begin
      step <= step_next;
      if (start) begin
        discard <= peak_discard;
      end
      pending <= pending + {2'b00, queue} - {2'b00, drain};
      result_valid_q <= finish | drain;
      result_discard_q <= drain | (finish & discard);
      product_az_im <= step_next == AZ_IM;
      magnitude_az <= step_next == AZ_MAGNITUDE;
      product_el_re <= step_next == EL_RE;
      product_el_im <= step_next == EL_IM;
      magnitude_el <= step_next == EL_MAGNITUDE;
      first <= step_next == EL_FIRST;
      scale_az <= step_next == AZ_SCALE;
      scale_el <= step_next == LAST;
      magnitude <= (step_next == AZ_MAGNITUDE) | (step_next == EL_MAGNITUDE);
      accumulate <= (step_next == AZ_IM) | (step_next == EL_IM) | (step_next == AZ_MAGNITUDE) | (step_next == EL_MAGNITUDE);
      imaginary <= (step_next == AZ_IM) | (step_next == EL_IM);
      elevation <= (step_next == EL_RE) | (step_next == EL_IM);
      scale <= (step_next == AZ_SCALE) | (step_next == LAST);
    end
  end

  wire datapath_clk;

  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(peak_valid | (step != 5'd0)),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // schedule
  wire product_az_re = start;
  wire divide_az = (step >= AZ_FIRST) & (step < AZ_FIRST + 5'd8);
  wire divide_el = (step >= EL_FIRST) & (step < EL_FIRST + 5'd8);

  wire load = ~discard;

  reg [36:0] acc;
  reg [35:0] divisor;
  reg [1:0]  signs;
  reg [35:0] rem;
  reg [15:0] low;
  reg [3:0]  result_peak_q;
  reg [4:0]  result_shift_q;
  reg        result_zero_q;
  reg [15:0] result_offset_az_q;
  reg [15:0] result_offset_el_q;

  // multiply-accumulate: the products of a plane add into acc, then acc
  // turns to its magnitude as ~acc + 1; a scaling adds the scale once more
  // to the product of the inverted ratio, which gives the signed ratio times
  // the scale
  wire negative = acc[36];
  wire invert = magnitude & negative;
  wire sign = signs[1];
  wire [15:0] scale_factor = scale_el ? el_scale : az_scale;
  wire [14:0] limit = result_zero_q ? 15'd0 : (low[15] ? 15'h7fff : low[14:0]);

  wire [17:0] beam_diff = elevation ? (imaginary ? peak_el_im : peak_el_re) : (imaginary ? peak_az_im : peak_az_re);
  wire [17:0] beam_sum = imaginary ? peak_sum_im : peak_sum_re;
  wire [17:0] left = scale ? ({3'b000, limit} ^ {18{sign}}) : (magnitude ? {17'd0, invert} : beam_diff);
  wire [17:0] right = scale ? {2'b00, scale_factor} : (magnitude ? 18'd1 : beam_sum);
  wire [36:0] addend = (accumulate ? (acc ^ {37{invert}}) : 37'd0) | ((scale & sign) ? {21'd0, scale_factor} : 37'd0);
  wire [36:0] mac = $signed(addend) + $signed(left) * $signed(right);

  wire acc_load = start | accumulate | elevation;
  wire acc_clk;

  ojai_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_load),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always @(posedge acc_clk) begin
    acc <= mac;
  end

  always @(posedge datapath_clk) begin
    if (magnitude | scale_az) begin
      signs <= {signs[0], negative};
    end
  end

  // non-restoring division, two quotient bits per cycle, as in release 1.1.
  // a magnitude loads |num| >> 4 into rem, and low takes the four low bits
  // ahead of twelve zeros. the elevation magnitude comes in the last azimuth
  // step, whose remainder is not needed, and its low bits wait in acc until
  // low has given the azimuth quotient to the scaling. a ratio at or above
  // 2^16 leaves the first quotient bit set, so bit 15 alone tells saturation
  wire [15:0] low_in = first ? {acc[3:0], 12'd0} : low;
  wire [35:0] trial_one = rem[35] ? {rem[34:0], low_in[15]} + divisor : {rem[34:0], low_in[15]} - divisor;
  wire [35:0] trial_two = trial_one[35] ? {trial_one[34:0], low_in[14]} + divisor : {trial_one[34:0], low_in[14]} - divisor;

  wire divisor_load = start;
  wire divisor_clk;

  ojai_clock_gate u_divisor_gate (
    .clk(clk),
    .enable(divisor_load),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  always @(posedge divisor_clk) begin
    divisor <= peak_power;
  end

  always @(posedge datapath_clk) begin
    if (magnitude) begin
      rem <= {4'd0, mac[35:4]};
    end else begin
      rem <= trial_two;
    end
    if (magnitude_az) begin
      low <= {mac[3:0], 12'd0};
    end else begin
      low <= {low_in[13:0], ~trial_one[35], ~trial_two[35]};
    end
  end

  // offset saturation
  wire [18:0] shifted = mac[32:14];
  wire        above = ~shifted[18] & (shifted[17:15] != 3'b000);
  wire        below = shifted[18] & (shifted[17:15] != 3'b111);
  wire [15:0] offset = above ? 16'h7fff : (below ? 16'h8000 : shifted[15:0]);

  // result registers, each loaded once a gate
  wire peak_clk;
  wire offset_az_clk;
  wire offset_el_clk;

  ojai_clock_gate u_peak_gate (
    .clk(clk),
    .enable(start & ~peak_discard),
    .test_enable(scan_en),
    .gated_clk(peak_clk)
  );

  ojai_clock_gate u_offset_az_gate (
    .clk(clk),
    .enable(scale_az & load),
    .test_enable(scan_en),
    .gated_clk(offset_az_clk)
  );

  ojai_clock_gate u_offset_el_gate (
    .clk(clk),
    .enable(scale_el & load),
    .test_enable(scan_en),
    .gated_clk(offset_el_clk)
  );

  always @(posedge peak_clk) begin
    result_peak_q <= peak_cell;
    result_shift_q <= peak_shift;
    result_zero_q <= peak_power == 36'd0;
  end

  always @(posedge offset_az_clk) begin
    result_offset_az_q <= offset;
  end

  always @(posedge offset_el_clk) begin
    result_offset_el_q <= offset;
  end

  assign result_valid = result_valid_q;
  assign result_discard = result_discard_q;
  assign result_peak = result_peak_q;
  assign result_shift = result_shift_q;
  assign result_zero = result_zero_q;
  assign result_offset_az = result_offset_az_q;
  assign result_offset_el = result_offset_el_q;

  // schedule checks: one user of the multiplier and of the divider a cycle,
  // acc holds the elevation numerator until its magnitude and then its low
  // bits until the divider takes them, the divisor holds through both
  // divisions, a gate never meets a busy unit
  wire [7:0] multiply_users = {product_az_re, product_az_im, magnitude_az, product_el_re, product_el_im, magnitude_el,
                               scale_az, scale_el};
  wire       elevation_waits = ((step > EL_IM) & (step < EL_MAGNITUDE)) | ((step > EL_MAGNITUDE) & (step < EL_FIRST));

  always @(posedge clk) begin
    if (rst_n) begin
      multiplier_shared: assert ((multiply_users & (multiply_users - 8'd1)) == 8'd0);
      divider_shared: assert (!(divide_az & divide_el));
      elevation_held: assert (!(elevation_waits & acc_load));
      divisor_held: assert (!((divide_az | divide_el) & divisor_load));
      gate_spacing: assert (!(peak_valid & ~idle & ~peak_discard));
      pending_room: assert (!(queue & (pending == 3'd7)));
    end
  end

endmodule
