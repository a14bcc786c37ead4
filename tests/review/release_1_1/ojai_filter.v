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

  localparam STATE_IDLE     = 3'd0;
  localparam STATE_CAPTURE  = 3'd1;
  localparam STATE_RESIDUAL = 3'd2;
  localparam STATE_PRODUCT  = 3'd3;
  localparam STATE_UPDATE   = 3'd4;
  localparam STATE_WRITE    = 3'd5;

  reg  [2:0]  state;
  reg  [2:0]  fifo_count;
  reg  [1:0]  fifo_read;
  reg  [1:0]  fifo_write;
  reg  [50:0] fifo_entry [0:3];

  reg  [127:0] track_state;
  reg  signed [15:0] residual_range;
  reg  signed [15:0] residual_doppler;
  reg  signed [15:0] residual_az;
  reg  signed [15:0] residual_el;
  reg  [15:0] gain_range_alpha;
  reg  [15:0] gain_range_beta;
  reg  [15:0] gain_doppler;
  reg  [15:0] gain_az_alpha;
  reg  [15:0] gain_az_beta;
  reg  [15:0] gain_el_alpha;
  reg  [15:0] gain_el_beta;
  reg  [127:0] next_state;
  reg  [55:0] report_header;
  reg         report_dropped;

  wire gated_clk;

  // result queue
  wire [50:0] head_entry = fifo_entry[fifo_read];
  wire        entry_discard = head_entry[50];
  wire [7:0]  entry_track = head_entry[49:42];
  wire [3:0]  entry_peak = head_entry[41:38];
  wire [4:0]  entry_shift = head_entry[37:33];
  wire        entry_zero = head_entry[32];
  wire [15:0] entry_offset_az = head_entry[31:16];
  wire [15:0] entry_offset_el = head_entry[15:0];

  wire entry_ready = (fifo_count != 3'd0) && !completion_valid;
  wire read_start = (state == STATE_IDLE) && entry_ready && !entry_discard;
  wire discard_now = (state == STATE_IDLE) && entry_ready && entry_discard;
  wire write_state = (state == STATE_WRITE);
  // the track table grants the filter's write at once, so a write state always finishes
  wire finish_now = write_state;
  wire pop = discard_now || finish_now;

  assign track_filter_req = read_start || (write_state && !head_dirty);
  assign track_filter_write = write_state;
  assign track_filter_addr = entry_track;
  assign track_filter_wdata = next_state;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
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

      completion_valid <= pop;
      completion_discard <= discard_now;
      report_push <= finish_now;

      case (state)
        STATE_IDLE: begin
          if (read_start && track_filter_gnt)
            state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: state <= STATE_RESIDUAL;
        STATE_RESIDUAL: state <= STATE_PRODUCT;
        STATE_PRODUCT: state <= STATE_UPDATE;
        STATE_UPDATE: state <= STATE_WRITE;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // track fields
  wire [15:0] range = track_state[15:0];
  wire [15:0] range_rate = track_state[31:16];
  wire [15:0] azimuth = track_state[47:32];
  wire [15:0] azimuth_rate = track_state[63:48];
  wire [15:0] doppler = track_state[79:64];
  wire [15:0] elevation = track_state[95:80];
  wire [15:0] elevation_rate = track_state[111:96];
  wire [7:0]  flags = track_state[119:112];
  wire [7:0]  update_count = track_state[127:120];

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

  // measurements and residuals
  wire [11:0] measured_range_bin = head_range_bin + range_offset;
  wire [11:0] measured_doppler_bin = head_doppler_bin + doppler_offset;
  wire [15:0] azimuth_centre = {head_bin[2:0], 13'd0} + 16'h9000;
  wire [15:0] elevation_centre = {head_bin[4:3], 14'd0} + 16'ha000;
  wire [15:0] range_error = {measured_range_bin, 4'd0} - range;
  wire [15:0] doppler_error = {measured_doppler_bin, 4'd0} - doppler;
  wire [15:0] azimuth_error = azimuth_centre + entry_offset_az - azimuth;
  wire [15:0] elevation_error = elevation_centre + entry_offset_el - elevation;
  wire hold_angles = entry_zero || head_reference;

  // gain products, (e g) >>> 8
  wire signed [23:0] product_range_alpha = residual_range * $signed({1'b0, alpha_r});
  wire signed [23:0] product_range_beta = residual_range * $signed({1'b0, beta_r});
  wire signed [23:0] product_doppler = residual_doppler * $signed({1'b0, alpha_r});
  wire signed [23:0] product_az_alpha = residual_az * $signed({1'b0, alpha_a});
  wire signed [23:0] product_az_beta = residual_az * $signed({1'b0, beta_a});
  wire signed [23:0] product_el_alpha = residual_el * $signed({1'b0, alpha_a});
  wire signed [23:0] product_el_beta = residual_el * $signed({1'b0, beta_a});

  // updates and prediction
  wire [15:0] range_rate_next = range_rate + gain_range_beta;
  wire [15:0] range_next = range + gain_range_alpha + range_rate_next;
  wire [15:0] doppler_next = doppler + gain_doppler;
  wire [15:0] azimuth_rate_next = azimuth_rate + gain_az_beta;
  wire [15:0] azimuth_next = head_reference ? azimuth : azimuth + gain_az_alpha + azimuth_rate_next;
  wire [15:0] elevation_rate_next = elevation_rate + gain_el_beta;
  wire [15:0] elevation_next = head_reference ? elevation : elevation + gain_el_alpha + elevation_rate_next;

  assign report_beat0 = {report_header[55:24], 6'd0, report_header[23:14], 1'b0, report_dropped, report_header[13:0]};
  assign report_beat1 = {next_state[95:80], next_state[47:32], next_state[79:64], next_state[15:0]};

  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(result_valid || (state != STATE_IDLE)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    if (result_valid)
      fifo_entry[fifo_write] <= {result_discard, result_track, result_peak, result_shift, result_zero,
                                 result_offset_az, result_offset_el};

    if (state == STATE_CAPTURE)
      track_state <= track_rdata;

    if (state == STATE_RESIDUAL) begin
      residual_range <= entry_zero ? 16'd0 : range_error;
      residual_doppler <= entry_zero ? 16'd0 : doppler_error;
      residual_az <= hold_angles ? 16'd0 : azimuth_error;
      residual_el <= hold_angles ? 16'd0 : elevation_error;
    end

    if (state == STATE_PRODUCT) begin
      gain_range_alpha <= product_range_alpha[23:8];
      gain_range_beta <= product_range_beta[23:8];
      gain_doppler <= product_doppler[23:8];
      gain_az_alpha <= product_az_alpha[23:8];
      gain_az_beta <= product_az_beta[23:8];
      gain_el_alpha <= product_el_alpha[23:8];
      gain_el_beta <= product_el_beta[23:8];
    end

    if (state == STATE_UPDATE) begin
      next_state <= {update_count + 8'd1, flags, elevation_rate_next, elevation_next, doppler_next,
                     azimuth_rate_next, azimuth_next, range_rate_next, range_next};
      report_header <= {entry_offset_el, entry_offset_az, entry_shift, head_bin, head_reference, entry_zero,
                        entry_peak, entry_track};
    end

    if (finish_now)
      report_dropped <= head_dirty;
  end

endmodule
