`timescale 1ns/1ps

module scan_shift_sim;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 1 << 16;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // shift mode: both clocks at the shift period, resets held off, other inputs at 0
  ojai_mpt dut (
    .clk_dsp        (clock),
    .rst_dsp_n      (1'b1),
    .hclk           (clock),
    .ahb_hresetn    (1'b1),
    .snap_valid     (1'b0),
    .snap_ready     (),
    .snap_data      (64'd0),
    .snap_last      (1'b0),
    .snap_tag       (8'd0),
    .snap_req_valid (),
    .snap_req_ready (1'b0),
    .snap_req_data  (),
    .rpt_valid      (),
    .rpt_ready      (1'b0),
    .rpt_data       (),
    .rpt_last       (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int phase_errors [CHAINS][4];
  logic stream_in [CHAINS][];
  logic stream_out [CHAINS][];
  string phase_names [4] = '{"zeros", "ones", "pattern", "drain"};

  // one phase each of zeros, ones, a pseudo-random pattern and zeros again,
  // every phase longer than the longest chain
  function automatic logic stimulus(int chain, int cycle, int phase_length, ref logic [15:0] lfsr);
    case (cycle / phase_length)
      0, 3: return 1'b0;
      1: return 1'b1;
      default: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
      end
    endcase
  endfunction

  initial begin
    int longest = 0;
    int phase_length;
    int cycles;
    int failures = 0;
    logic [15:0] lfsr [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]))
        $fatal(1, "no expected length for chain %0d", chain);
      longest = expected[chain] > longest ? expected[chain] : longest;
      lfsr[chain] = 16'hace1 + 16'(chain * 977);
    end
    phase_length = longest + MARGIN;
    cycles = 4 * phase_length;
    if (cycles > MAX_CYCLES) $fatal(1, "chains too long: %0d", longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_in[chain] = new[cycles];
      stream_out[chain] = new[cycles];
    end

    // scan_in changes on the falling edge, scan_out is read just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
        stream_in[chain][cycle] = stimulus(chain, cycle, phase_length, lfsr[chain]);
        scan_in[chain] = stream_in[chain][cycle];
      end
    end

    // length: cycles from the first one in to the first one out;
    // content: every bit out equals the bit shifted in that many cycles before
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = expected[chain];
      measured[chain] = -1;
      for (int cycle = phase_length; cycle < cycles; cycle++) begin
        if (stream_out[chain][cycle] === 1'b1) begin
          measured[chain] = cycle - phase_length;
          break;
        end
      end
      for (int phase = 0; phase < 4; phase++) phase_errors[chain][phase] = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        int phase = (cycle - length) / phase_length;
        if (stream_out[chain][cycle] !== stream_in[chain][cycle - length]) phase_errors[chain][phase]++;
      end
      if (measured[chain] != length) failures++;
      else if (phase_errors[chain][0] + phase_errors[chain][1] + phase_errors[chain][2] + phase_errors[chain][3]) failures++;
    end

    $display("chain  expected  measured  errors (zeros ones pattern drain)");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %8d  %8d  %6d %4d %7d %5d  %s", chain, expected[chain], measured[chain],
               phase_errors[chain][0], phase_errors[chain][1], phase_errors[chain][2], phase_errors[chain][3],
               (measured[chain] == expected[chain] && phase_errors[chain].sum() == 0) ? "ok" : "FAIL");
    end
    $display("shifted %0d cycles of %.0f ns, pattern of %0d bits a chain", cycles, PERIOD, phase_length);
    if (failures) begin
      $display("scan shift simulation: FAIL (%0d chains)", failures);
      $error("scan chains do not shift as stitched");
    end else begin
      $display("scan shift simulation: PASS");
    end
    $finish;
  end

endmodule
