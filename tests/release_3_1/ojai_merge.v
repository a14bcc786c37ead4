module ojai_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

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
  reg       norm_valid;
  reg       square_valid;
  reg       power_valid;
  reg       load_valid;
  reg [5:0] end_delay;
  reg [5:0] discard_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      norm_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      add_valid <= beam_valid;
      norm_valid <= add_valid;
      square_valid <= norm_valid;
      power_valid <= square_valid;
      load_valid <= power_valid;
    end
  end

  // end and discard marks, clocked only while one is on its way; the gates
  // stay open in reset so that a simulation starting in reset still clears them
  wire end_clk;
  wire discard_clk;

  ojai_clock_gate u_end_gate (.clk(clk), .enable(beam_end | (|end_delay) | !rst_n), .test_enable(scan_en), .gated_clk(end_clk));
  ojai_clock_gate u_discard_gate (.clk(clk), .enable(beam_discard | (|discard_delay) | !rst_n), .test_enable(scan_en),
    .gated_clk(discard_clk));

  always @(posedge end_clk or negedge rst_n) begin
    if (!rst_n)
      end_delay <= 6'd0;
    else
      end_delay <= {end_delay[4:0], beam_end};
  end

  always @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n)
      discard_delay <= 6'd0;
    else
      discard_delay <= {discard_delay[4:0], beam_discard};
  end

  // cell beams
  wire [37:0] cell_sum_re = {lane0_sum_re[36], lane0_sum_re} + {lane1_sum_re[36], lane1_sum_re};
  wire [37:0] cell_sum_im = {lane0_sum_im[36], lane0_sum_im} + {lane1_sum_im[36], lane1_sum_im};
  wire [37:0] cell_az_re = {lane0_az_re[36], lane0_az_re} + {lane1_az_re[36], lane1_az_re};
  wire [37:0] cell_az_im = {lane0_az_im[36], lane0_az_im} + {lane1_az_im[36], lane1_az_im};
  wire [37:0] cell_el_re = {lane0_el_re[36], lane0_el_re} + {lane1_el_re[36], lane1_el_re};
  wire [37:0] cell_el_im = {lane0_el_im[36], lane0_el_im} + {lane1_el_im[36], lane1_el_im};

  // the sum beam is shifted in the add stage. the front pair then takes
  // the azimuth beam for the power stage and the elevation beam for the load
  // stage, and the back pair loads with the cell alone. the shifted azimuth
  // beam waits in the low bits of the middle pair for the load stage
  wire chain_load = beam_valid;
  wire chain_step = chain_load | square_valid | power_valid;

  wire cell_clk;
  wire step_clk;

  ojai_clock_gate u_cell_gate (
    .clk(clk),
    .enable(chain_load),
    .test_enable(scan_en),
    .gated_clk(cell_clk)
  );

  ojai_clock_gate u_step_gate (
    .clk(clk),
    .enable(chain_step),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  reg [37:0] front_re;
  reg [37:0] front_im;
  reg [37:0] middle_re;
  reg [37:0] middle_im;
  reg [37:0] back_re;
  reg [37:0] back_im;
  reg [3:0]  current_cell;

  always @(posedge cell_clk) begin
    back_re <= cell_el_re;
    back_im <= cell_el_im;
  end

  always @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_cell <= 4'd0;
    end else begin
      current_cell <= beam_cell;
    end
  end

  // common shift s = max(0, w - 18), w = the highest bit that differs from
  // the sign + 2, over all six parts in the add stage
  wire [36:17] spread = (front_re[36:17] ^ {20{front_re[37]}})
                      | (front_im[36:17] ^ {20{front_im[37]}})
                      | (middle_re[36:17] ^ {20{middle_re[37]}})
                      | (middle_im[36:17] ^ {20{middle_im[37]}})
                      | (back_re[36:17] ^ {20{back_re[37]}})
                      | (back_im[36:17] ^ {20{back_im[37]}});

  reg [4:0] cell_shift;
  integer   bit_index;

  always @(*) begin
    cell_shift = 5'd0;
    for (bit_index = 17; bit_index <= 36; bit_index = bit_index + 1) begin
      if (spread[bit_index]) begin
        cell_shift = bit_index[4:0] - 5'd16;
      end
    end
  end

  // shift and sum beam clocked in the add stage alone
  wire add_clk;

  ojai_clock_gate u_add_gate (
    .clk(clk),
    .enable(add_valid),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  reg [4:0] held_shift;

  always @(posedge add_clk) begin
    held_shift <= cell_shift;
  end

  wire [4:0] shift = add_valid ? cell_shift : held_shift;

  // one shifter pair: the sum beam in the add stage, the azimuth beam in
  // the power stage and the elevation beam in the load stage
  wire [37:0] shifted_re = $signed(front_re) >>> shift;
  wire [37:0] shifted_im = $signed(front_im) >>> shift;

  always @(posedge step_clk) begin
    if (chain_load) begin
      front_re <= cell_sum_re;
      front_im <= cell_sum_im;
      middle_re <= cell_az_re;
      middle_im <= cell_az_im;
    end else if (power_valid) begin
      front_re <= middle_re;
      front_im <= middle_im;
      middle_re <= {back_re[37:18], shifted_re[17:0]};
      middle_im <= {back_im[37:18], shifted_im[17:0]};
    end else begin
      front_re <= middle_re;
      front_im <= middle_im;
      middle_re <= back_re;
      middle_im <= back_im;
    end
  end

  reg [17:0] norm_sum_re;
  reg [17:0] norm_sum_im;

  always @(posedge add_clk) begin
    norm_sum_re <= shifted_re[17:0];
    norm_sum_im <= shifted_im[17:0];
  end

  // one squarer: the real part, then the imaginary part added to it; the
  // power then holds to the load stage
  reg [35:0] power;
  wire power_clk;

  wire signed [17:0] square_in = ({18{norm_valid}} & norm_sum_re) | ({18{square_valid}} & norm_sum_im);
  wire signed [35:0] square = square_in * square_in;
  wire        [35:0] square_base = norm_valid ? 36'd0 : power;

  ojai_clock_gate u_power_gate (.clk(clk), .enable(norm_valid | square_valid), .test_enable(scan_en), .gated_clk(power_clk));

  always @(posedge power_clk) begin
    power <= square_base + square;
  end

  assign centre_valid = power_valid & (current_cell == 4'd0);
  assign centre_shift = held_shift;
  assign centre_sum_re = norm_sum_re;
  assign centre_sum_im = norm_sum_im;
  assign centre_power = power;

  // peak cell by (shift, power); only a strictly larger key replaces it.
  // every field loads on the same edge, a cycle after the power stage, so
  // cell 0 of the next gate changes none of them within 16 cycles of
  // peak_valid
  reg [3:0]  peak_cell_q;
  reg [4:0]  peak_shift_q;
  reg [35:0] peak_power_q;
  reg [17:0] peak_sum_re_q;
  reg [17:0] peak_sum_im_q;
  reg [17:0] peak_az_re_q;
  reg [17:0] peak_az_im_q;
  reg [17:0] peak_el_re_q;
  reg [17:0] peak_el_im_q;

  wire larger = {held_shift, power} > {peak_shift_q, peak_power_q};
  wire replace = load_valid & ((current_cell == 4'd0) | larger);
  wire peak_clk;

  ojai_clock_gate u_peak_gate (
    .clk(clk),
    .enable(replace),
    .test_enable(scan_en),
    .gated_clk(peak_clk)
  );

  always @(posedge peak_clk) begin
    peak_cell_q <= current_cell;
    peak_shift_q <= held_shift;
    peak_power_q <= power;
    peak_sum_re_q <= norm_sum_re;
    peak_sum_im_q <= norm_sum_im;
    peak_az_re_q <= middle_re[17:0];
    peak_az_im_q <= middle_im[17:0];
    peak_el_re_q <= shifted_re[17:0];
    peak_el_im_q <= shifted_im[17:0];
  end

  assign peak_valid = end_delay[5];
  assign peak_discard = discard_delay[5];
  assign peak_cell = peak_cell_q;
  assign peak_shift = peak_shift_q;
  assign peak_power = peak_power_q;
  assign peak_sum_re = peak_sum_re_q;
  assign peak_sum_im = peak_sum_im_q;
  assign peak_az_re = peak_az_re_q;
  assign peak_az_im = peak_az_im_q;
  assign peak_el_re = peak_el_re_q;
  assign peak_el_im = peak_el_im_q;

  // schedule checks: one user a cycle of the shifter pair and of the squarer,
  // and no new beam or sum beam while the steps that read them run
  always @(posedge clk) if (rst_n) assert (!(add_valid && power_valid) && !(add_valid && load_valid) && !(power_valid && load_valid));
  always @(posedge clk) if (rst_n) assert (!(norm_valid && square_valid));
  always @(posedge clk) if (rst_n && chain_load) assert (!(add_valid || norm_valid || square_valid || power_valid));
  always @(posedge clk) if (rst_n && add_valid) assert (!(norm_valid || square_valid || power_valid || load_valid));

endmodule
