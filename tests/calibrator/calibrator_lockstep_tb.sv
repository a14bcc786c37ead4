`timescale 1ns/1ps

module calibrator_lockstep_tb;

  localparam int EPISODES = 3000;
  localparam int EPISODE_CYCLES = 170;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        centre_valid = 1'b0;
  logic [4:0]  centre_shift = '0;
  logic [17:0] centre_sum_re = '0;
  logic [17:0] centre_sum_im = '0;
  logic [35:0] centre_power = '0;
  logic        cal_valid = 1'b0;
  logic [3:0]  cal_pair = '0;
  logic [32:0] cal_product0_re = '0;
  logic [32:0] cal_product0_im = '0;
  logic [32:0] cal_product1_re = '0;
  logic [32:0] cal_product1_im = '0;
  logic [31:0] cal_threshold = '0;
  logic [2:0]  cal_shift = '0;
  logic [7:0]  cal_step = '0;
  logic        pass_start = 1'b0;
  logic        pass_skip = 1'b0;
  logic        pass_bank = 1'b0;
  logic [31:0] multiply_result = '0;
  logic [63:0] cal_rdata;

  // outputs of the unit and of the release copy
  logic        pass_ready [2];
  logic        pass_centre_ok [2];
  logic        pass_done [2];
  logic        multiply_valid [2];
  logic        multiply_conjugate [2];
  logic [31:0] multiply_a [2];
  logic [31:0] multiply_b [2];
  logic        pass_table_req [2];
  logic        pass_table_write [2];
  logic [5:0]  pass_table_addr [2];
  logic [63:0] pass_table_wdata [2];

  ojai_calibrator dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .centre_valid(centre_valid), .centre_shift(centre_shift), .centre_sum_re(centre_sum_re),
    .centre_sum_im(centre_sum_im), .centre_power(centre_power),
    .cal_valid(cal_valid), .cal_pair(cal_pair),
    .cal_product0_re(cal_product0_re), .cal_product0_im(cal_product0_im),
    .cal_product1_re(cal_product1_re), .cal_product1_im(cal_product1_im),
    .cal_threshold(cal_threshold), .cal_shift(cal_shift), .cal_step(cal_step),
    .pass_start(pass_start), .pass_skip(pass_skip), .pass_bank(pass_bank),
    .pass_ready(pass_ready[0]), .pass_centre_ok(pass_centre_ok[0]), .pass_done(pass_done[0]),
    .multiply_valid(multiply_valid[0]), .multiply_conjugate(multiply_conjugate[0]),
    .multiply_a(multiply_a[0]), .multiply_b(multiply_b[0]), .multiply_result(multiply_result),
    .pass_table_req(pass_table_req[0]), .pass_table_write(pass_table_write[0]),
    .pass_table_addr(pass_table_addr[0]), .pass_table_wdata(pass_table_wdata[0]),
    .cal_rdata(cal_rdata)
  );

  ojai_calibrator_release release_copy (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .centre_valid(centre_valid), .centre_shift(centre_shift), .centre_sum_re(centre_sum_re),
    .centre_sum_im(centre_sum_im), .centre_power(centre_power),
    .cal_valid(cal_valid), .cal_pair(cal_pair),
    .cal_product0_re(cal_product0_re), .cal_product0_im(cal_product0_im),
    .cal_product1_re(cal_product1_re), .cal_product1_im(cal_product1_im),
    .cal_threshold(cal_threshold), .cal_shift(cal_shift), .cal_step(cal_step),
    .pass_start(pass_start), .pass_skip(pass_skip), .pass_bank(pass_bank),
    .pass_ready(pass_ready[1]), .pass_centre_ok(pass_centre_ok[1]), .pass_done(pass_done[1]),
    .multiply_valid(multiply_valid[1]), .multiply_conjugate(multiply_conjugate[1]),
    .multiply_a(multiply_a[1]), .multiply_b(multiply_b[1]), .multiply_result(multiply_result),
    .pass_table_req(pass_table_req[1]), .pass_table_write(pass_table_write[1]),
    .pass_table_addr(pass_table_addr[1]), .pass_table_wdata(pass_table_wdata[1]),
    .cal_rdata(cal_rdata)
  );

  always #4.255 clk = ~clk;

  int errors = 0;
  int cycles = 0;
  int words = 0;
  int operands = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // every cycle the controls, and the data wherever they are valid
  task automatic compare();
    cycles++;
    if ({pass_ready[0], pass_done[0], pass_centre_ok[0], multiply_valid[0], multiply_conjugate[0],
         pass_table_req[0], pass_table_write[0]}
        !== {pass_ready[1], pass_done[1], pass_centre_ok[1], multiply_valid[1], multiply_conjugate[1],
             pass_table_req[1], pass_table_write[1]})
      fail($sformatf("lockstep mismatch in controls: ready %b/%b done %b/%b centre_ok %b/%b multiply %b%b/%b%b table %b%b/%b%b",
                     pass_ready[0], pass_ready[1], pass_done[0], pass_done[1], pass_centre_ok[0], pass_centre_ok[1],
                     multiply_valid[0], multiply_conjugate[0], multiply_valid[1], multiply_conjugate[1],
                     pass_table_req[0], pass_table_write[0], pass_table_req[1], pass_table_write[1]));
    if (multiply_valid[1] === 1'b1) begin
      operands++;
      if (multiply_a[0] !== multiply_a[1] || multiply_b[0] !== multiply_b[1])
        fail($sformatf("lockstep mismatch in multiply operands: a %h/%h b %h/%h",
                       multiply_a[0], multiply_a[1], multiply_b[0], multiply_b[1]));
    end
    if (pass_table_req[1] === 1'b1) begin
      if (pass_table_write[1] === 1'b1)
        words++;
      if (pass_table_addr[0] !== pass_table_addr[1] || pass_table_wdata[0] !== pass_table_wdata[1])
        fail($sformatf("lockstep mismatch in table access: address %h/%h data %h/%h",
                       pass_table_addr[0], pass_table_addr[1], pass_table_wdata[0], pass_table_wdata[1]));
    end
  endtask

  // calibration table: a read gives its word after the edge, unknown data otherwise
  logic [63:0] table_words [0:63];

  always @(posedge clk) begin
    cal_rdata <= 'x;
    if (pass_table_req[1] && !pass_table_write[1])
      cal_rdata <= table_words[pass_table_addr[1]];
    if (pass_table_req[1] && pass_table_write[1])
      table_words[pass_table_addr[1]] <= pass_table_wdata[1];
  end

  function automatic logic [63:0] random_word();
    logic [15:0] parts [4];
    foreach (parts[i]) begin
      case ($urandom_range(0, 7))
        0: parts[i] = 16'h7fff;
        1: parts[i] = 16'h8000;
        2: parts[i] = 16'h0000;
        3: parts[i] = 16'(int'($urandom_range(0, 64)) - 32);
        default: parts[i] = 16'($urandom);
      endcase
    end
    return {parts[3], parts[2], parts[1], parts[0]};
  endfunction

  // the shared multiplier, three cycles from operands to result, or a random
  // result that now and then repeats the average, so that turns are held
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_conjugate;
  longint      product_re;
  longint      product_im;
  logic [31:0] result;
  bit          random_results = 1'b0;

  function automatic logic [15:0] scale(longint value);
    longint rounded;
    rounded = (value + 16384) >>> 15;
    if (rounded > 32767)
      return 16'h7fff;
    if (rounded < -32768)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  always @(posedge clk) begin
    longint a_re, a_im, b_re, b_im;
    operand_a <= multiply_a[1];
    operand_b <= multiply_b[1];
    operand_conjugate <= multiply_conjugate[1];
    a_re = longint'($signed(operand_a[15:0]));
    a_im = longint'($signed(operand_a[31:16]));
    b_re = longint'($signed(operand_b[15:0]));
    b_im = longint'($signed(operand_b[31:16]));
    if (operand_conjugate) begin
      product_re <= a_re * b_re + a_im * b_im;
      product_im <= a_im * b_re - a_re * b_im;
    end else begin
      product_re <= a_re * b_re - a_im * b_im;
      product_im <= a_re * b_im + a_im * b_re;
    end
    result <= {scale(product_im), scale(product_re)};
  end

  // products: in range after the shift, past it, or at its edge
  function automatic logic [32:0] random_product(int shift);
    longint value;
    case ($urandom_range(0, 5))
      0: value = longint'(32767) <<< shift;
      1: value = -(longint'(32768) <<< shift);
      2: value = (longint'(32768) <<< shift) + longint'($urandom_range(0, 3));
      3: value = longint'($signed(33'($urandom) ^ {$urandom, 1'b0}));
      default: value = (longint'($urandom_range(0, 65535)) - longint'(32768)) <<< shift;
    endcase
    return value[32:0];
  endfunction

  // coverage of the cases the test is for
  int passes = 0;
  int late_passes = 0;
  int early_passes = 0;
  int unready_passes = 0;
  int skipped = 0;
  int slot_resets = 0;
  int pass_resets = 0;
  int held_turns = 0;
  int back_turns = 0;
  int forward_turns = 0;
  int saturated = 0;
  int shuffled_slots = 0;
  bit pass_running = 1'b0;
  bit slot_running = 1'b0;

  always @(posedge clk) begin
    if (release_copy.rotate_now) begin
      if (release_copy.rotate_none)
        held_turns++;
      else if (release_copy.next_average_im[15])
        forward_turns++;
      else
        back_turns++;
    end
    if (cal_valid && (release_copy.normalise(cal_product0_re, release_copy.latest_shift) == 16'h7fff
                      || release_copy.normalise(cal_product1_im, release_copy.latest_shift) == 16'h8000))
      saturated++;
  end

  // one episode: a centre cell, a slot of 16 pairs, and a pass that starts
  // in the slot, after it, without one, or not at all
  task automatic episode();
    int  centre_at = $urandom_range(0, 6);
    int  slot_at = centre_at + $urandom_range(1, 12);
    int  slot_length = 16;
    int  start_at = -1;
    int  skip_at = -1;
    int  reset_at = -1;
    int  reset_length = $urandom_range(1, 3);
    int  late_centre_at = -1;
    int  order [16];
    int  kind = $urandom_range(0, 99);
    bit  shuffled = 1'b0;
    bit  has_slot = 1'b1;

    foreach (order[i])
      order[i] = i;
    if (kind < 40)
      start_at = slot_at + 2;
    else if (kind < 55)
      start_at = slot_at + $urandom_range(3, 15);
    else if (kind < 70)
      start_at = slot_at + $urandom_range(16, 40);
    else if (kind < 78) begin
      skip_at = slot_at + $urandom_range(1, 20);
      if ($urandom_range(0, 1) == 1)
        start_at = skip_at + $urandom_range(1, 10);
    end else if (kind < 84) begin
      has_slot = 1'b0;
      start_at = slot_at + $urandom_range(0, 10);
    end else if (kind < 90) begin
      shuffled = 1'b1;
      slot_length = $urandom_range(1, 16);
      order.shuffle();
      start_at = slot_at + $urandom_range(2, 20);
    end else if (kind < 96) begin
      start_at = slot_at + 2;
      reset_at = slot_at + $urandom_range(0, 15);
    end else begin
      start_at = slot_at + $urandom_range(2, 20);
      reset_at = start_at + $urandom_range(1, 72);
    end
    if ($urandom_range(0, 2) == 0)
      late_centre_at = slot_at + $urandom_range(16, 60);
    shuffled_slots += int'(shuffled);

    pass_bank = 1'($urandom);
    random_results = ($urandom_range(0, 2) == 0);
    if ($urandom_range(0, 3) == 0) begin
      cal_shift = 3'($urandom);
      cal_step = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(128, 255)) : 8'($urandom);
      cal_threshold = $urandom_range(0, 3) == 0 ? $urandom : 32'($urandom_range(0, 1 << 20));
    end

    for (int cycle = 0; cycle < EPISODE_CYCLES; cycle++) begin
      @(negedge clk);
      centre_valid = 1'b0;
      cal_valid = 1'b0;
      pass_start = 1'b0;
      pass_skip = ($urandom_range(0, 199) == 0);
      if (cycle == centre_at || cycle == late_centre_at) begin
        centre_valid = 1'b1;
        centre_shift = ($urandom_range(0, 3) == 0) ? 5'($urandom) : 5'($urandom_range(0, 7));
        centre_sum_re = 18'($urandom);
        centre_sum_im = 18'($urandom);
        centre_power = ($urandom_range(0, 1) == 0) ? {4'd0, $urandom} : 36'(longint'($urandom) * 16);
      end
      if (has_slot && cycle >= slot_at && cycle < slot_at + slot_length) begin
        cal_valid = 1'b1;
        cal_pair = 4'(order[cycle - slot_at]);
        cal_product0_re = random_product(int'(centre_shift));
        cal_product0_im = random_product(int'(centre_shift));
        cal_product1_re = random_product(int'(centre_shift));
        cal_product1_im = random_product(int'(centre_shift));
        slot_running = 1'b1;
      end else
        slot_running = 1'b0;
      if (cycle == start_at) begin
        pass_start = 1'b1;
        if (!pass_ready[1])
          unready_passes++;
        else if (has_slot && cycle < slot_at + slot_length)
          early_passes++;
        else
          late_passes++;
        passes++;
        pass_running = 1'b1;
      end
      if (cycle == skip_at) begin
        pass_skip = 1'b1;
        skipped++;
      end
      if (pass_done[1])
        pass_running = 1'b0;
      if (cycle == reset_at) begin
        rst_n = 1'b0;
        slot_resets += int'(slot_running);
        pass_resets += int'(pass_running);
        pass_running = 1'b0;
      end
      if (cycle == reset_at + reset_length)
        rst_n = 1'b1;
      multiply_result = result;
      if (random_results) begin
        multiply_result = 32'($urandom);
        if ($urandom_range(0, 3) == 0)
          multiply_result[31:16] = release_copy.average_capture[31:16];
      end
      #1 compare();
    end
    pass_running = 1'b0;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (table_words[i]) begin
      table_words[i] = random_word();
      if ($urandom_range(0, 2) == 0)
        table_words[i][63:48] = 16'd0;
    end
    cal_step = 8'd16;
    cal_shift = 3'd3;
    cal_threshold = 32'h1000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < EPISODES; index++)
      episode();
    $display("passes %0d: %0d in the slot, %0d after it, %0d without one; %0d skips, %0d shuffled or short slots",
             passes, early_passes, late_passes, unready_passes, skipped, shuffled_slots);
    $display("resets %0d in a slot, %0d in a pass; turns %0d forward, %0d back, %0d held; %0d saturated products",
             slot_resets, pass_resets, forward_turns, back_turns, held_turns, saturated);
    if (early_passes == 0 || late_passes == 0 || unready_passes == 0 || skipped == 0 || slot_resets == 0
        || pass_resets == 0 || held_turns == 0 || back_turns == 0 || forward_turns == 0 || saturated == 0)
      fail("a case of the test was never reached");
    if (errors == 0)
      $display("calibrator_lockstep: PASS (%0d cycles, %0d multiply operands, %0d table words)", cycles, operands, words);
    else begin
      $display("calibrator_lockstep: FAIL (%0d errors in %0d cycles)", errors, cycles);
      $fatal(1, "calibrator_lockstep: %0d errors", errors);
    end
    $finish;
  end

endmodule
