module ojai_merge (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        beam_valid,
  input  wire [3:0]  beam_cell,
  input  wire        beam_end,
  input  wire        beam_discard,
  input  wire [36:0] lane0_sum_re,
  input  wire [36:0] lane0_sum_im,
  input  wire [36:0] lane0_az_re,
  input  wire [36:0] lane0_az_im,
  input  wire [36:0] lane0_el_re,
  input  wire [36:0] lane0_el_im,
  input  wire [36:0] lane1_sum_re,
  input  wire [36:0] lane1_sum_im,
  input  wire [36:0] lane1_az_re,
  input  wire [36:0] lane1_az_im,
  input  wire [36:0] lane1_el_re,
  input  wire [36:0] lane1_el_im,

  output wire        centre_valid,
  output wire [4:0]  centre_shift,
  output wire [17:0] centre_sum_re,
  output wire [17:0] centre_sum_im,
  output wire [35:0] centre_power,

  output wire        peak_valid,
  output wire        peak_discard,
  output wire [3:0]  peak_cell,
  output wire [4:0]  peak_shift,
  output wire [35:0] peak_power,
  output wire [17:0] peak_sum_re,
  output wire [17:0] peak_sum_im,
  output wire [17:0] peak_az_re,
  output wire [17:0] peak_az_im,
  output wire [17:0] peak_el_re,
  output wire [17:0] peak_el_im
);

  // stage control
  reg       add_valid;
  reg [3:0] add_cell;
  reg       add_end;
  reg       add_discard;
  reg       norm_valid;
  reg [3:0] norm_cell;
  reg       norm_end;
  reg       norm_discard;
  reg       square_valid;
  reg [3:0] square_cell;
  reg       square_end;
  reg       square_discard;
  reg       power_valid;
  reg [3:0] power_cell;
  reg       power_end;
  reg       power_discard;
  reg       centre_valid_q;
  reg       peak_valid_q;
  reg       peak_discard_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_cell <= 4'd0;
      add_end <= 1'b0;
      add_discard <= 1'b0;
      norm_valid <= 1'b0;
      norm_cell <= 4'd0;
      norm_end <= 1'b0;
      norm_discard <= 1'b0;
      square_valid <= 1'b0;
      square_cell <= 4'd0;
      square_end <= 1'b0;
      square_discard <= 1'b0;
      power_valid <= 1'b0;
      power_cell <= 4'd0;
      power_end <= 1'b0;
      power_discard <= 1'b0;
      centre_valid_q <= 1'b0;
      peak_valid_q <= 1'b0;
      peak_discard_q <= 1'b0;
    end else begin
      add_valid <= beam_valid;
      add_end <= beam_end;
      add_discard <= beam_discard;
      if (beam_valid) begin
        add_cell <= beam_cell;
      end

      norm_valid <= add_valid;
      norm_cell <= add_cell;
      norm_end <= add_end;
      norm_discard <= add_discard;

      square_valid <= norm_valid;
      square_cell <= norm_cell;
      square_end <= norm_end;
      square_discard <= norm_discard;

      power_valid <= square_valid;
      power_cell <= square_cell;
      power_end <= square_end;
      power_discard <= square_discard;

      centre_valid_q <= square_valid & (square_cell == 4'd0);
      peak_valid_q <= power_end;
      peak_discard_q <= power_discard;
    end
  end

  // cell beams
  wire [37:0] cell_sum_re = {lane0_sum_re[36], lane0_sum_re} + {lane1_sum_re[36], lane1_sum_re};
  wire [37:0] cell_sum_im = {lane0_sum_im[36], lane0_sum_im} + {lane1_sum_im[36], lane1_sum_im};
  wire [37:0] cell_az_re = {lane0_az_re[36], lane0_az_re} + {lane1_az_re[36], lane1_az_re};
  wire [37:0] cell_az_im = {lane0_az_im[36], lane0_az_im} + {lane1_az_im[36], lane1_az_im};
  wire [37:0] cell_el_re = {lane0_el_re[36], lane0_el_re} + {lane1_el_re[36], lane1_el_re};
  wire [37:0] cell_el_im = {lane0_el_im[36], lane0_el_im} + {lane1_el_im[36], lane1_el_im};

  reg [37:0] add_sum_re;
  reg [37:0] add_sum_im;
  reg [37:0] add_az_re;
  reg [37:0] add_az_im;
  reg [37:0] add_el_re;
  reg [37:0] add_el_im;

  always @(posedge clk) begin
    if (beam_valid) begin
      add_sum_re <= cell_sum_re;
      add_sum_im <= cell_sum_im;
      add_az_re <= cell_az_re;
      add_az_im <= cell_az_im;
      add_el_re <= cell_el_re;
      add_el_im <= cell_el_im;
    end
  end

  // bits of each part that differ from its sign
  wire [36:17] add_spread = (add_sum_re[36:17] ^ {20{add_sum_re[37]}})
                         | (add_sum_im[36:17] ^ {20{add_sum_im[37]}})
                         | (add_az_re[36:17] ^ {20{add_az_re[37]}})
                         | (add_az_im[36:17] ^ {20{add_az_im[37]}})
                         | (add_el_re[36:17] ^ {20{add_el_re[37]}})
                         | (add_el_im[36:17] ^ {20{add_el_im[37]}});

  // common shift s = max(0, w - 18), w = the highest differing bit + 2
  reg [4:0] shift;
  integer   bit_index;

  always @(*) begin
    shift = 5'd0;
    for (bit_index = 17; bit_index <= 36; bit_index = bit_index + 1) begin
      if (add_spread[bit_index]) begin
        shift = bit_index[4:0] - 5'd16;
      end
    end
  end

  // one shifter pair takes the sum beam into the norm stage; the add stage
  // holds until the next cell, at least 16 cycles later, so the same pair
  // and a second one give the difference beams straight to the peak stage
  wire [37:0] shift_re = add_valid ? add_sum_re : add_az_re;
  wire [37:0] shift_im = add_valid ? add_sum_im : add_az_im;
  wire [37:0] shifted_re = $signed(shift_re) >>> shift;
  wire [37:0] shifted_im = $signed(shift_im) >>> shift;
  wire [37:0] shifted_el_re = $signed(add_el_re) >>> shift;
  wire [37:0] shifted_el_im = $signed(add_el_im) >>> shift;

  reg [4:0]  norm_shift;
  reg [17:0] norm_sum_re;
  reg [17:0] norm_sum_im;

  always @(posedge clk) begin
    if (add_valid) begin
      norm_shift <= shift;
      norm_sum_re <= shifted_re[17:0];
      norm_sum_im <= shifted_im[17:0];
    end
  end

  // power of the normalised sum beam through one multiplier, real part
  // then imaginary part; the sum of the two squares is left unregistered
  // and holds until the next cell
  wire signed [17:0] square_in = square_valid ? norm_sum_im : norm_sum_re;

  reg [35:0] square_re;
  reg [35:0] square_im;

  always @(posedge clk) begin
    if (norm_valid) begin
      square_re <= square_in * square_in;
    end
    if (square_valid) begin
      square_im <= square_in * square_in;
    end
  end

  wire [35:0] power = square_re + square_im;

  assign centre_valid = centre_valid_q;
  assign centre_shift = norm_shift;
  assign centre_sum_re = norm_sum_re;
  assign centre_sum_im = norm_sum_im;
  assign centre_power = power;

  // peak cell by (shift, power); only a strictly larger key replaces it
  reg [3:0]  peak_cell_q;
  reg [4:0]  peak_shift_q;
  reg [35:0] peak_power_q;
  reg [17:0] peak_sum_re_q;
  reg [17:0] peak_sum_im_q;
  reg [17:0] peak_az_re_q;
  reg [17:0] peak_az_im_q;
  reg [17:0] peak_el_re_q;
  reg [17:0] peak_el_im_q;

  wire larger = {norm_shift, power} > {peak_shift_q, peak_power_q};
  wire replace = power_valid & ((power_cell == 4'd0) | larger);

  always @(posedge clk) begin
    if (replace) begin
      peak_cell_q <= power_cell;
      peak_shift_q <= norm_shift;
      peak_power_q <= power;
      peak_sum_re_q <= norm_sum_re;
      peak_sum_im_q <= norm_sum_im;
      peak_az_re_q <= shifted_re[17:0];
      peak_az_im_q <= shifted_im[17:0];
      peak_el_re_q <= shifted_el_re[17:0];
      peak_el_im_q <= shifted_el_im[17:0];
    end
  end

  assign peak_valid = peak_valid_q;
  assign peak_discard = peak_discard_q;
  assign peak_cell = peak_cell_q;
  assign peak_shift = peak_shift_q;
  assign peak_power = peak_power_q;
  assign peak_sum_re = peak_sum_re_q;
  assign peak_sum_im = peak_sum_im_q;
  assign peak_az_re = peak_az_re_q;
  assign peak_az_im = peak_az_im_q;
  assign peak_el_re = peak_el_re_q;
  assign peak_el_im = peak_el_im_q;

endmodule
