module ojai_filter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         result_valid,
  input  wire         result_discard,
  input  wire [7:0]   result_track,
  input  wire [3:0]   result_peak,
  input  wire [4:0]   result_shift,
  input  wire         result_zero,
  input  wire [15:0]  result_offset_az,
  input  wire [15:0]  result_offset_el,

  input  wire [11:0]  head_range_bin,
  input  wire [11:0]  head_doppler_bin,
  input  wire [4:0]   head_bin,
  input  wire         head_reference,
  input  wire         head_dirty,

  input  wire [7:0]   alpha_r,
  input  wire [7:0]   beta_r,
  input  wire [7:0]   alpha_a,
  input  wire [7:0]   beta_a,

  output wire         track_filter_req,
  output wire         track_filter_write,
  output wire [7:0]   track_filter_addr,
  output wire [127:0] track_filter_wdata,
  input  wire         track_filter_gnt,
  input  wire [127:0] track_rdata,

  output reg          report_push,
  output wire [63:0]  report_beat0,
  output wire [63:0]  report_beat1,

  output reg          completion_valid,
  output reg          completion_discard
);

  reg  [6:0]  step;
  reg  [2:0]  fifo_count;
  reg  [1:0]  fifo_read;
  reg  [1:0]  fifo_write;
  wire [50:0] fifo_entry [0:3];

  reg  [31:0] range_pair;
  reg  [31:0] azimuth_pair;
  reg  [31:0] elevation_pair;
  reg  [31:0] doppler_word;
  reg  signed [15:0] residual;
  reg  [23:0] held_gains;
  reg         report_dropped;

  // result queue
  wire [50:0] head_entry = fifo_entry[fifo_read];
  wire        entry_discard = head_entry[50];
  wire [7:0]  entry_track = head_entry[49:42];
  wire [3:0]  entry_peak = head_entry[41:38];
  wire [4:0]  entry_shift = head_entry[37:33];
  wire        entry_zero = head_entry[32];
  wire [15:0] entry_offset_az = head_entry[31:16];
  wire [15:0] entry_offset_el = head_entry[15:0];

  // update steps: capture, residuals of range, azimuth, elevation and doppler,
  // each field updated one step after its residual, write
  wire busy = |step;
  wire capture_step = step[0];
  wire [3:0] residual_field = step[4:1];
  wire [3:0] update_field = step[5:2];
  wire write_step = step[6];

  wire entry_ready = (fifo_count != 3'd0) && !completion_valid;
  wire read_start = !busy && entry_ready && !entry_discard;
  wire discard_now = !busy && entry_ready && entry_discard;
  // the track table grants the filter's write at once, so a write step always finishes
  wire finish_now = discard_now || write_step;
  // an entry leaves the queue in its completion cycle, where the report beats
  // still read it. Its context is freed on the same edge, so the queue never
  // holds more results than there are contexts
  wire pop = completion_valid;

  assign track_filter_req = read_start || (write_step && !head_dirty);
  assign track_filter_write = write_step;
  assign track_filter_addr = entry_track;
  assign track_filter_wdata = {doppler_word[31:16], elevation_pair, doppler_word[15:0], azimuth_pair, range_pair};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
      fifo_count <= 3'd0;
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      completion_valid <= 1'b0;
      completion_discard <= 1'b0;
      report_push <= 1'b0;
    end else begin
      if (result_valid)
        fifo_write <= fifo_write + 2'd1;
      if (pop)
        fifo_read <= fifo_read + 2'd1;
      if (result_valid && !pop)
        fifo_count <= fifo_count + 3'd1;
      else if (pop && !result_valid)
        fifo_count <= fifo_count - 3'd1;

      completion_valid <= finish_now;
      completion_discard <= discard_now;
      report_push <= write_step;

      step <= {step[5:0], read_start && track_filter_gnt};
    end
  end

  // track fields
  wire [15:0] range = range_pair[15:0];
  wire [15:0] range_rate = range_pair[31:16];
  wire [15:0] azimuth = azimuth_pair[15:0];
  wire [15:0] azimuth_rate = azimuth_pair[31:16];
  wire [15:0] doppler = doppler_word[15:0];
  wire [7:0]  flags = doppler_word[23:16];
  wire [7:0]  update_count = doppler_word[31:24];
  wire [15:0] elevation = elevation_pair[15:0];
  wire [15:0] elevation_rate = elevation_pair[31:16];

  // cell offsets of the peak
  reg  [11:0] range_offset;
  reg  [11:0] doppler_offset;
  always @(*) begin
    case (entry_peak)
      4'd1: begin range_offset = 12'hfff; doppler_offset = 12'hfff; end
      4'd2: begin range_offset = 12'hfff; doppler_offset = 12'h000; end
      4'd3: begin range_offset = 12'hfff; doppler_offset = 12'h001; end
      4'd4: begin range_offset = 12'h000; doppler_offset = 12'hfff; end
      4'd5: begin range_offset = 12'h000; doppler_offset = 12'h001; end
      4'd6: begin range_offset = 12'h001; doppler_offset = 12'hfff; end
      4'd7: begin range_offset = 12'h001; doppler_offset = 12'h000; end
      4'd8: begin range_offset = 12'h001; doppler_offset = 12'h001; end
      default: begin range_offset = 12'h000; doppler_offset = 12'h000; end
    endcase
  end

  // residual of one field per step, from its captured value
  wire [15:0] azimuth_centre = {head_bin[2:0], 13'd0} + 16'h9000;
  wire [15:0] elevation_centre = {head_bin[4:3], 14'd0} + 16'ha000;
  wire [15:0] residual_base = residual_field[0] ? {head_range_bin, 4'd0} :
                              residual_field[1] ? azimuth_centre :
                              residual_field[2] ? elevation_centre :
                              {head_doppler_bin, 4'd0};
  wire [15:0] residual_offset = residual_field[0] ? {range_offset, 4'd0} :
                                residual_field[1] ? entry_offset_az :
                                residual_field[2] ? entry_offset_el :
                                {doppler_offset, 4'd0};
  wire [15:0] residual_position = residual_field[0] ? range :
                                  residual_field[1] ? azimuth :
                                  residual_field[2] ? elevation :
                                  doppler;
  wire residual_held = entry_zero || (head_reference && (residual_field[1] || residual_field[2]));
  wire [15:0] residual_next = residual_held ? 16'd0 : residual_base + residual_offset - residual_position;

  // the gains are taken once, in the range step, and held for the later steps
  // so that a host write during an update reaches none of its products
  wire [7:0] held_alpha_r = held_gains[7:0];
  wire [7:0] held_alpha_a = held_gains[15:8];
  wire [7:0] held_beta_a = held_gains[23:16];
  wire [7:0] alpha_gain = update_field[0] ? alpha_r : (update_field[3] ? held_alpha_r : held_alpha_a);
  wire [7:0] beta_gain = update_field[0] ? beta_r : (update_field[3] ? 8'd0 : held_beta_a);

  // the two shared multipliers, (e g) >>> 8
  wire signed [8:0]  alpha_operand = {1'b0, alpha_gain};
  wire signed [8:0]  beta_operand = {1'b0, beta_gain};
  wire signed [24:0] alpha_product = residual * alpha_operand;
  wire signed [24:0] beta_product = residual * beta_operand;

  // field update and prediction, doppler with no rate and a zero beta
  wire [15:0] position = update_field[0] ? range :
                         update_field[1] ? azimuth :
                         update_field[2] ? elevation :
                         doppler;
  wire [15:0] rate = update_field[0] ? range_rate :
                     update_field[1] ? azimuth_rate :
                     update_field[2] ? elevation_rate :
                     16'd0;
  wire angle_held = head_reference && (update_field[1] || update_field[2]);
  wire [15:0] rate_next = rate + beta_product[23:8];
  wire [15:0] position_next = angle_held ? position : position + alpha_product[23:8] + rate_next;

  // the head fields still name this context in its completion cycle
  assign report_beat0 = {entry_offset_el, entry_offset_az, 6'd0, entry_shift, head_bin, 1'b0, report_dropped,
                        head_reference, entry_zero, entry_peak, entry_track};
  assign report_beat1 = {elevation, azimuth, doppler, range};

  // register groups, each on its own clock gate
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : queue_slot
      wire slot_clk;
      reg  [50:0] entry;
      ojai_clock_gate u_clock_gate (
        .clk(clk),
        .enable(result_valid && (fifo_write == slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );
      always @(posedge slot_clk)
        entry <= {result_discard, result_track, result_peak, result_shift, result_zero,
                  result_offset_az, result_offset_el};
      assign fifo_entry[slot] = entry;
    end
  endgenerate

  wire range_clk;
  ojai_clock_gate u_range_gate (
    .clk(clk),
    .enable(capture_step || update_field[0]),
    .test_enable(scan_en),
    .gated_clk(range_clk)
  );
  always @(posedge range_clk)
    range_pair <= capture_step ? track_rdata[31:0] : {rate_next, position_next};

  wire azimuth_clk;
  ojai_clock_gate u_azimuth_gate (
    .clk(clk),
    .enable(capture_step || update_field[1]),
    .test_enable(scan_en),
    .gated_clk(azimuth_clk)
  );
  always @(posedge azimuth_clk)
    azimuth_pair <= capture_step ? track_rdata[63:32] : {rate_next, position_next};

  wire elevation_clk;
  ojai_clock_gate u_elevation_gate (
    .clk(clk),
    .enable(capture_step || update_field[2]),
    .test_enable(scan_en),
    .gated_clk(elevation_clk)
  );
  always @(posedge elevation_clk)
    elevation_pair <= capture_step ? track_rdata[111:80] : {rate_next, position_next};

  wire doppler_clk;
  ojai_clock_gate u_doppler_gate (
    .clk(clk),
    .enable(capture_step || update_field[3]),
    .test_enable(scan_en),
    .gated_clk(doppler_clk)
  );
  always @(posedge doppler_clk)
    doppler_word <= capture_step ? {track_rdata[127:112], track_rdata[79:64]} :
                                   {update_count + 8'd1, flags, position_next};

  wire residual_clk;
  ojai_clock_gate u_residual_gate (
    .clk(clk),
    .enable(|residual_field),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );
  always @(posedge residual_clk)
    residual <= residual_next;

  wire gain_clk;
  ojai_clock_gate u_gain_gate (
    .clk(clk),
    .enable(update_field[0]),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );
  always @(posedge gain_clk)
    held_gains <= {beta_a, alpha_a, alpha_r};

  always @(posedge clk)
    if (write_step)
      report_dropped <= head_dirty;

  // one step at a time, so the residual adder, both multipliers and the update
  // adders each serve one field per cycle
  always @(posedge clk)
    if (rst_n)
      assert ((step & (step - 7'd1)) == 7'd0);

  // each update takes the residual formed for its field in the cycle before
  always @(posedge clk)
    if (rst_n && (|update_field))
      assert (residual == $past(residual_next) && update_field == $past(residual_field));

  // every product takes the gains of the range step
  always @(posedge clk)
    if (rst_n && update_field[1])
      assert (alpha_gain == $past(alpha_a) && beta_gain == $past(beta_a));
  always @(posedge clk)
    if (rst_n && update_field[2])
      assert (alpha_gain == $past(alpha_a, 2) && beta_gain == $past(beta_a, 2));
  always @(posedge clk)
    if (rst_n && update_field[3])
      assert (alpha_gain == $past(alpha_r, 3) && beta_gain == 8'd0);

  // residuals and updates read the captured word, not an updated field
  always @(posedge clk)
    if (rst_n && residual_field[0])
      assert (residual_position == $past(track_rdata[15:0], 1));
  always @(posedge clk)
    if (rst_n && residual_field[1])
      assert (residual_position == $past(track_rdata[47:32], 2));
  always @(posedge clk)
    if (rst_n && residual_field[2])
      assert (residual_position == $past(track_rdata[95:80], 3));
  always @(posedge clk)
    if (rst_n && residual_field[3])
      assert (residual_position == $past(track_rdata[79:64], 4));
  always @(posedge clk)
    if (rst_n && update_field[0])
      assert ({rate, position} == $past(track_rdata[31:0], 2));
  always @(posedge clk)
    if (rst_n && update_field[1])
      assert ({rate, position} == $past(track_rdata[63:32], 3));
  always @(posedge clk)
    if (rst_n && update_field[2])
      assert ({rate, position} == $past(track_rdata[111:80], 4));
  always @(posedge clk)
    if (rst_n && update_field[3])
      assert ({update_count, flags, position} == $past({track_rdata[127:112], track_rdata[79:64]}, 5));

  // head fields and the queue entry hold from the request to the report
  always @(posedge clk)
    if (rst_n && (busy || report_push))
      assert ({head_range_bin, head_doppler_bin, head_bin, head_reference, head_entry}
              == $past({head_range_bin, head_doppler_bin, head_bin, head_reference, head_entry}));

  // a full queue takes a new result only in the cycle that frees an entry
  always @(posedge clk)
    if (rst_n && result_valid && (fifo_count == 3'd4))
      assert (pop);

endmodule
