module ojai_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         host_valid,
  input  wire         host_write,
  input  wire [15:0]  host_addr,
  input  wire [127:0] host_wdata,
  output reg          host_done,
  output reg  [31:0]  host_rdata,

  output wire         ctrl_enable,
  output wire         ctrl_cal_enable,
  output wire         ctrl_bank_select,
  output wire [7:0]   alpha_r,
  output wire [7:0]   beta_r,
  output wire [7:0]   alpha_a,
  output wire [7:0]   beta_a,
  output wire [15:0]  az_scale,
  output wire [15:0]  el_scale,
  output wire [31:0]  cal_threshold,
  output wire [2:0]   cal_shift,
  output wire [7:0]   cal_step,

  input  wire         status_active_bank,
  input  wire         status_outstanding,
  input  wire         status_cal_pending,
  input  wire         framing_error,
  input  wire         report_issued,

  output wire         commit_valid,
  output wire [7:0]   commit_track,
  output wire         commit_active,

  input  wire         track_filter_req,
  input  wire         track_filter_write,
  input  wire [7:0]   track_filter_addr,
  input  wire [127:0] track_filter_wdata,
  output wire         track_filter_gnt,
  input  wire         track_seq_req,
  input  wire [7:0]   track_seq_addr,
  output wire         track_seq_gnt,

  input  wire         steer_req,
  input  wire [8:0]   steer_addr,
  output wire         steer_gnt,

  input  wire         cal_req,
  input  wire         cal_write,
  input  wire [5:0]   cal_addr,
  input  wire [63:0]  cal_wdata,
  output wire         cal_gnt,
  input  wire         pass_bank,
  input  wire [6:0]   pass_step,

  output wire         track_mem_enable,
  output wire         track_mem_write,
  output wire [7:0]   track_mem_addr,
  output wire [127:0] track_mem_write_data,
  output wire [127:0] track_mem_write_mask,
  input  wire [127:0] track_rdata,

  output wire         steer_mem_enable,
  output wire         steer_mem_write,
  output wire [8:0]   steer_mem_addr,
  output wire [63:0]  steer_mem_write_data,
  output wire [63:0]  steer_mem_write_mask,
  input  wire [63:0]  steer_rdata,

  output wire         cal_mem_enable,
  output wire         cal_mem_write,
  output wire [5:0]   cal_mem_addr,
  output wire [63:0]  cal_mem_write_data,
  output wire [63:0]  cal_mem_write_mask,
  input  wire [63:0]  cal_rdata
);

  reg   [2:0] ctrl;
  reg  [15:0] frame_errors;
  reg  [31:0] gate_count;
  reg  [31:0] filter_gain;
  reg  [31:0] angle_scale;
  reg  [31:0] threshold;
  reg   [2:0] shift;
  reg   [7:0] step;

  reg         track_pending;
  reg         steer_pending;
  reg         cal_pending;
  reg         capture_pending;
  reg         select_pending;
  reg [127:0] track_capture;
  reg  [63:0] steer_capture;
  reg  [63:0] cal_capture;
  reg  [31:0] register_data;
  reg  [31:0] table_data;

  // host access decode
  wire [1:0] region = host_addr[13:12];
  wire register_access = host_valid & (region == 2'd0);
  wire register_write = register_access & host_write;
  wire [3:0] register_index = host_addr[5:2];
  wire register_space = host_addr[11:6] == 6'd0;

  // register outputs
  assign ctrl_enable = ctrl[0];
  assign ctrl_cal_enable = ctrl[1];
  assign ctrl_bank_select = ctrl[2];
  assign alpha_r = filter_gain[7:0];
  assign beta_r = filter_gain[15:8];
  assign alpha_a = filter_gain[23:16];
  assign beta_a = filter_gain[31:24];
  assign az_scale = angle_scale[15:0];
  assign el_scale = angle_scale[31:16];
  assign cal_threshold = threshold;
  assign cal_shift = shift;
  assign cal_step = step;

  // register writes, each register on its own gated clock
  // the gates stay open in reset so that a simulation that starts in reset,
  // with no falling edge on rst_n, still loads the reset values
  wire register_load = register_write & register_space;
  wire ctrl_clk;
  wire filter_gain_clk;
  wire angle_scale_clk;
  wire threshold_clk;
  wire cal_config_clk;

  ojai_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(!rst_n | (register_load & (register_index == 4'd0))),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  ojai_clock_gate u_filter_gain_gate (
    .clk(clk),
    .enable(!rst_n | (register_load & (register_index == 4'd4))),
    .test_enable(scan_en),
    .gated_clk(filter_gain_clk)
  );

  ojai_clock_gate u_angle_scale_gate (
    .clk(clk),
    .enable(!rst_n | (register_load & (register_index == 4'd5))),
    .test_enable(scan_en),
    .gated_clk(angle_scale_clk)
  );

  ojai_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(!rst_n | (register_load & (register_index == 4'd6))),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  ojai_clock_gate u_cal_config_gate (
    .clk(clk),
    .enable(!rst_n | (register_load & (register_index == 4'd7))),
    .test_enable(scan_en),
    .gated_clk(cal_config_clk)
  );

  always @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n)
      ctrl <= 3'd0;
    else
      ctrl <= host_wdata[2:0];
  end

  always @(posedge filter_gain_clk or negedge rst_n) begin
    if (!rst_n)
      filter_gain <= 32'h1040_1040;
    else
      filter_gain <= host_wdata[31:0];
  end

  always @(posedge angle_scale_clk or negedge rst_n) begin
    if (!rst_n)
      angle_scale <= 32'h2000_2000;
    else
      angle_scale <= host_wdata[31:0];
  end

  always @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n)
      threshold <= 32'h0000_1000;
    else
      threshold <= host_wdata[31:0];
  end

  always @(posedge cal_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 3'd3;
      step <= 8'h10;
    end else begin
      shift <= host_wdata[2:0];
      step <= host_wdata[15:8];
    end
  end

  // counters
  wire frame_errors_clear = register_load & (register_index == 4'd2);
  wire frame_errors_clk;
  wire gate_count_clk;

  ojai_clock_gate u_frame_errors_gate (
    .clk(clk),
    .enable(!rst_n | frame_errors_clear | (framing_error & (frame_errors != 16'hffff))),
    .test_enable(scan_en),
    .gated_clk(frame_errors_clk)
  );

  always @(posedge frame_errors_clk or negedge rst_n) begin
    if (!rst_n)
      frame_errors <= 16'd0;
    else if (frame_errors_clear)
      frame_errors <= {15'd0, framing_error};
    else
      frame_errors <= frame_errors + 16'd1;
  end

  ojai_clock_gate u_gate_count_gate (
    .clk(clk),
    .enable(!rst_n | report_issued),
    .test_enable(scan_en),
    .gated_clk(gate_count_clk)
  );

  always @(posedge gate_count_clk or negedge rst_n) begin
    if (!rst_n)
      gate_count <= 32'd0;
    else
      gate_count <= gate_count + 32'd1;
  end

  // register reads
  always @(*) begin
    register_data = 32'd0;
    if (register_space) begin
      case (register_index)
        4'd0: register_data = {29'd0, ctrl};
        4'd1: register_data = {29'd0, status_cal_pending, status_outstanding, status_active_bank};
        4'd2: register_data = {16'd0, frame_errors};
        4'd3: register_data = gate_count;
        4'd4: register_data = filter_gain;
        4'd5: register_data = angle_scale;
        4'd6: register_data = threshold;
        4'd7: register_data = {16'd0, step, 5'd0, shift};
        4'd8: register_data = 32'h4F4A_0102;
        default: register_data = 32'd0;
      endcase
    end
  end

  // a pass reads channel c at step 2c and writes it back at 2c + 7, so a host
  // write in between waits, or the pass would overwrite it. The table is free
  // of the pass at steps 1, 3 and 5, with channels 0 to step / 2 in flight,
  // and at 64, 66 and 68, with channels 29 + (step - 64) / 2 to 31 in flight.
  // Step bits 5 to 3 are 0 at these steps, and the step rests at 0 or 70
  // between passes, where nothing is held
  wire [4:0] host_channel = host_addr[7:3];
  wire channel_reached = host_channel[1:0] <= pass_step[2:1];
  wire early_held = pass_step[0] & (host_channel[4:2] == 3'd0) & channel_reached;
  wire late_held = pass_step[6] & (host_channel[4:2] == 3'd7) & ~channel_reached;
  wire cal_write_hold = host_write & (host_addr[8] == pass_bank) & (early_held | late_held);
  wire cal_offered = cal_pending & ~cal_write_hold;

  // table arbitration, internal clients first
  wire host_track_gnt = track_pending & ~track_filter_req & ~track_seq_req;
  wire host_steer_gnt = steer_pending & ~steer_req;
  wire host_cal_gnt = cal_offered & ~cal_req;
  wire host_table_gnt = host_track_gnt | host_steer_gnt | host_cal_gnt;

  assign track_filter_gnt = track_filter_req;
  assign track_seq_gnt = track_seq_req & ~track_filter_req;
  assign steer_gnt = steer_req;
  assign cal_gnt = cal_req;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_pending <= 1'b0;
      steer_pending <= 1'b0;
      cal_pending <= 1'b0;
    end else begin
      track_pending <= (host_valid & (region == 2'd1)) | (track_pending & ~host_track_gnt);
      steer_pending <= (host_valid & (region == 2'd2)) | (steer_pending & ~host_steer_gnt);
      cal_pending <= (host_valid & (region == 2'd3)) | (cal_pending & ~host_cal_gnt);
    end
  end

  // track macros, both halves together
  wire [127:0] all_ones = {128{1'b1}};

  assign track_mem_enable = track_filter_req | track_seq_req | track_pending;
  assign track_mem_write = track_filter_req ? track_filter_write : (~track_seq_req & host_write);
  assign track_mem_addr = track_filter_req ? track_filter_addr : (track_seq_req ? track_seq_addr : host_addr[11:4]);
  assign track_mem_write_data = track_filter_req ? track_filter_wdata : host_wdata;
  assign track_mem_write_mask = all_ones;

  assign commit_valid = host_track_gnt & host_write;
  assign commit_track = host_addr[11:4];
  assign commit_active = host_wdata[112];

  // steering and calibration macros, host writes masked to one half
  wire [63:0] half_mask = host_addr[2] ? {all_ones[31:0], 32'd0} : {32'd0, all_ones[31:0]};
  wire [63:0] half_data = {host_wdata[31:0], host_wdata[31:0]};

  assign steer_mem_enable = steer_req | steer_pending;
  assign steer_mem_write = ~steer_req & host_write;
  assign steer_mem_addr = steer_req ? steer_addr : host_addr[11:3];
  assign steer_mem_write_data = half_data;
  assign steer_mem_write_mask = half_mask;

  assign cal_mem_enable = cal_req | cal_offered;
  assign cal_mem_write = cal_req ? cal_write : host_write;
  assign cal_mem_addr = cal_req ? cal_addr : host_addr[8:3];
  assign cal_mem_write_data = cal_req ? cal_wdata : half_data;
  assign cal_mem_write_mask = cal_req ? all_ones[63:0] : half_mask;

  // host table reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      select_pending <= 1'b0;
    end else begin
      capture_pending <= host_table_gnt & ~host_write;
      select_pending <= capture_pending;
    end
  end

  // the capture flops take the macro outputs with no logic in front, so they
  // load through a clock gate instead of an enable
  wire capture_clk;

  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(capture_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk) begin
    track_capture <= track_rdata;
    steer_capture <= steer_rdata;
    cal_capture <= cal_rdata;
  end

  always @(*) begin
    case ({region, host_addr[3:2]})
      4'b01_00: table_data = track_capture[31:0];
      4'b01_01: table_data = track_capture[63:32];
      4'b01_10: table_data = track_capture[95:64];
      4'b01_11: table_data = track_capture[127:96];
      4'b10_00: table_data = steer_capture[31:0];
      4'b10_01: table_data = steer_capture[63:32];
      4'b10_10: table_data = steer_capture[31:0];
      4'b10_11: table_data = steer_capture[63:32];
      4'b11_00: table_data = cal_capture[31:0];
      4'b11_01: table_data = cal_capture[63:32];
      4'b11_10: table_data = cal_capture[31:0];
      default: table_data = cal_capture[63:32];
    endcase
  end

  // host answer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
    end else begin
      host_done <= register_access | (host_table_gnt & host_write) | select_pending;
    end
  end

  wire answer_clk;

  ojai_clock_gate u_answer_gate (
    .clk(clk),
    .enable(register_access | select_pending),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always @(posedge answer_clk)
    host_rdata <= register_access ? register_data : table_data;

endmodule
