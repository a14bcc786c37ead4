module ojai_mpt (
  input  wire        clk_dsp,
  input  wire        rst_dsp_n,
  input  wire        hclk,
  input  wire        ahb_hresetn,

  input  wire        snap_valid,
  output wire        snap_ready,
  input  wire [63:0] snap_data,
  input  wire        snap_last,
  input  wire [7:0]  snap_tag,
  output wire        snap_req_valid,
  input  wire        snap_req_ready,
  output wire [31:0] snap_req_data,

  output wire        rpt_valid,
  input  wire        rpt_ready,
  output wire [63:0] rpt_data,
  output wire        rpt_last,

  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  wire         rst_n;
  wire         rst_port_n;
  wire         tables_open;

  // registers
  wire         ctrl_enable;
  wire         ctrl_cal_enable;
  wire         ctrl_bank_select;
  wire [7:0]   alpha_r;
  wire [7:0]   beta_r;
  wire [7:0]   alpha_a;
  wire [7:0]   beta_a;
  wire [15:0]  az_scale;
  wire [15:0]  el_scale;
  wire [31:0]  cal_threshold;
  wire [2:0]   cal_shift;
  wire [7:0]   cal_step;
  wire         status_active_bank;
  wire         status_outstanding;
  wire         status_cal_pending;
  wire         framing_error;
  wire         report_issued;
  wire         commit_valid;
  wire [7:0]   commit_track;
  wire         commit_active;

  // host crossing
  wire         cross_start;
  wire         cross_write;
  wire [15:0]  cross_addr;
  wire [127:0] cross_wdata;
  wire         cross_cancel;
  wire         cross_ready;
  wire         cross_done;
  wire         cross_dsp_reset;
  wire [31:0]  cross_rdata;
  wire         host_valid;
  wire         host_write;
  wire [15:0]  host_addr;
  wire [127:0] host_wdata;
  wire         host_done;
  wire [31:0]  host_rdata;

  // tables
  wire         track_filter_req;
  wire         track_filter_write;
  wire [7:0]   track_filter_addr;
  wire [127:0] track_filter_wdata;
  wire         track_filter_gnt;
  wire         track_seq_req;
  wire [7:0]   track_seq_addr;
  wire         track_seq_gnt;
  wire [127:0] track_rdata;
  wire         steer_req;
  wire [8:0]   steer_addr;
  wire         steer_gnt;
  wire [63:0]  steer_rdata;
  wire         cal_req;
  wire         cal_write;
  wire [5:0]   cal_addr;
  wire [63:0]  cal_wdata;
  wire         cal_gnt;
  wire [63:0]  cal_rdata;
  wire         track_mem_enable;
  wire         track_mem_write;
  wire [7:0]   track_mem_addr;
  wire [127:0] track_mem_write_data;
  wire [127:0] track_mem_write_mask;
  wire         steer_mem_enable;
  wire         steer_mem_write;
  wire [8:0]   steer_mem_addr;
  wire [63:0]  steer_mem_write_data;
  wire [63:0]  steer_mem_write_mask;
  wire         cal_mem_enable;
  wire         cal_mem_write;
  wire [5:0]   cal_mem_addr;
  wire [63:0]  cal_mem_write_data;
  wire [63:0]  cal_mem_write_mask;

  // gate requests and weights
  wire         request_valid;
  wire         request_ready;
  wire [31:0]  request_data;
  wire [1:0]   request_slot;
  wire         request_reference;
  wire         weight_write;
  wire [7:0]   weight_addr;
  wire [31:0]  weight_data0;
  wire [31:0]  weight_data1;
  wire         slot_release;
  wire [1:0]   slot_release_slot;

  // snapshot path
  wire         beat_valid;
  wire         beat_ready;
  wire [63:0]  beat_data;
  wire         beat_last;
  wire [7:0]   beat_tag;
  wire         context_push;
  wire [7:0]   context_track;
  wire [1:0]   context_slot;
  wire         context_reference;
  wire         context_room;
  wire         request_sent;
  wire         snap_write;
  wire [8:0]   snap_write_addr;
  wire         read_valid;
  wire [8:0]   read_addr;
  wire [7:0]   read_weight_addr;
  wire [3:0]   read_cell;
  wire [3:0]   read_pair;
  wire         read_end;
  wire         read_cal;
  wire         read_discard;

  // lane products
  wire         product0_valid;
  wire [3:0]   product0_cell;
  wire [3:0]   product0_pair;
  wire         product0_end;
  wire         product0_cal;
  wire         product0_discard;
  wire         product1_valid;
  wire [3:0]   product1_cell;
  wire [3:0]   product1_pair;
  wire         product1_end;
  wire         product1_cal;
  wire         product1_discard;
  wire         lane1_cal_valid;
  wire         cal_valid;
  wire [3:0]   cal_pair;
  wire [32:0]  cal_product0_re;
  wire [32:0]  cal_product0_im;
  wire [32:0]  cal_product1_re;
  wire [32:0]  cal_product1_im;

  // beams
  wire         beam_valid;
  wire [3:0]   beam_cell;
  wire         beam_end;
  wire         beam_discard;
  wire         lane1_beam_valid;
  wire [3:0]   lane1_beam_cell;
  wire         lane1_beam_end;
  wire         lane1_beam_discard;
  wire [36:0]  lane0_sum_re;
  wire [36:0]  lane0_sum_im;
  wire [36:0]  lane0_az_re;
  wire [36:0]  lane0_az_im;
  wire [36:0]  lane0_el_re;
  wire [36:0]  lane0_el_im;
  wire [36:0]  lane1_sum_re;
  wire [36:0]  lane1_sum_im;
  wire [36:0]  lane1_az_re;
  wire [36:0]  lane1_az_im;
  wire [36:0]  lane1_el_re;
  wire [36:0]  lane1_el_im;

  // centre and peak cells
  wire         centre_valid;
  wire [4:0]   centre_shift;
  wire [17:0]  centre_sum_re;
  wire [17:0]  centre_sum_im;
  wire [35:0]  centre_power;
  wire         peak_valid;
  wire         peak_discard;
  wire [3:0]   peak_cell;
  wire [4:0]   peak_shift;
  wire [35:0]  peak_power;
  wire [17:0]  peak_sum_re;
  wire [17:0]  peak_sum_im;
  wire [17:0]  peak_az_re;
  wire [17:0]  peak_az_im;
  wire [17:0]  peak_el_re;
  wire [17:0]  peak_el_im;

  // gate results
  wire         result_valid;
  wire         result_discard;
  wire [7:0]   result_track;
  wire [3:0]   result_peak;
  wire [4:0]   result_shift;
  wire         result_zero;
  wire [15:0]  result_offset_az;
  wire [15:0]  result_offset_el;

  // track side
  wire         job_valid;
  wire         job_ready;
  wire [1:0]   job_slot;
  wire [4:0]   job_bin;
  wire         job_reference;
  wire         weight_issue;
  wire         weight_busy;
  wire         rewind;
  wire [3:0]   rewind_slots;
  wire         completion_valid;
  wire         completion_discard;
  wire         credit_return;
  wire [11:0]  head_range_bin;
  wire [11:0]  head_doppler_bin;
  wire [4:0]   head_bin;
  wire         head_reference;
  wire         head_dirty;
  wire         report_push;
  wire [63:0]  report_beat0;
  wire [63:0]  report_beat1;

  // calibration pass
  wire         pass_start;
  wire         pass_skip;
  wire         pass_bank;
  wire         pass_ready;
  wire         pass_centre_ok;
  wire         pass_done;
  wire [6:0]   pass_step;
  wire         pass_table_req;
  wire         pass_table_write;
  wire [5:0]   pass_table_addr;
  wire [63:0]  pass_table_wdata;
  wire         multiply_valid;
  wire         multiply_conjugate;
  wire [31:0]  multiply_a;
  wire [31:0]  multiply_b;
  wire [31:0]  multiply_result;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  ojai_reset_sync u_reset_sync_dsp (
    .clk(clk_dsp),
    .rst_in_n(rst_dsp_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n),
    .rst_port_n(rst_port_n),
    .tables_open(tables_open)
  );

  // host side
  ojai_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .test_mode(test_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cross_start(cross_start),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_cancel(cross_cancel),
    .cross_ready(cross_ready),
    .cross_done(cross_done),
    .cross_dsp_reset(cross_dsp_reset),
    .cross_rdata(cross_rdata)
  );

  ojai_cdc_handshake u_cdc (
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cross_start(cross_start),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_cancel(cross_cancel),
    .cross_ready(cross_ready),
    .cross_done(cross_done),
    .cross_dsp_reset(cross_dsp_reset),
    .cross_rdata(cross_rdata),
    .clk(clk_dsp),
    .rst_n(rst_n),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata)
  );

  ojai_regs u_regs (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .ctrl_enable(ctrl_enable),
    .ctrl_cal_enable(ctrl_cal_enable),
    .ctrl_bank_select(ctrl_bank_select),
    .alpha_r(alpha_r),
    .beta_r(beta_r),
    .alpha_a(alpha_a),
    .beta_a(beta_a),
    .az_scale(az_scale),
    .el_scale(el_scale),
    .cal_threshold(cal_threshold),
    .cal_shift(cal_shift),
    .cal_step(cal_step),
    .status_active_bank(status_active_bank),
    .status_outstanding(status_outstanding),
    .status_cal_pending(status_cal_pending),
    .framing_error(framing_error),
    .report_issued(report_issued),
    .commit_valid(commit_valid),
    .commit_track(commit_track),
    .commit_active(commit_active),
    .track_filter_req(track_filter_req),
    .track_filter_write(track_filter_write),
    .track_filter_addr(track_filter_addr),
    .track_filter_wdata(track_filter_wdata),
    .track_filter_gnt(track_filter_gnt),
    .track_seq_req(track_seq_req),
    .track_seq_addr(track_seq_addr),
    .track_seq_gnt(track_seq_gnt),
    .steer_req(steer_req),
    .steer_addr(steer_addr),
    .steer_gnt(steer_gnt),
    .cal_req(cal_req),
    .cal_write(cal_write),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_gnt(cal_gnt),
    .pass_bank(pass_bank),
    .pass_step(pass_step),
    .track_mem_enable(track_mem_enable),
    .track_mem_write(track_mem_write),
    .track_mem_addr(track_mem_addr),
    .track_mem_write_data(track_mem_write_data),
    .track_mem_write_mask(track_mem_write_mask),
    .track_rdata(track_rdata),
    .steer_mem_enable(steer_mem_enable),
    .steer_mem_write(steer_mem_write),
    .steer_mem_addr(steer_mem_addr),
    .steer_mem_write_data(steer_mem_write_data),
    .steer_mem_write_mask(steer_mem_write_mask),
    .steer_rdata(steer_rdata),
    .cal_mem_enable(cal_mem_enable),
    .cal_mem_write(cal_mem_write),
    .cal_mem_addr(cal_mem_addr),
    .cal_mem_write_data(cal_mem_write_data),
    .cal_mem_write_mask(cal_mem_write_mask),
    .cal_rdata(cal_rdata)
  );

  // shared tables, idle from the edge that launches the domain's clear
  ojai_sram_1p_256x64 u_track0 (
    .clk(clk_dsp),
    .enable(track_mem_enable & tables_open),
    .write(track_mem_write),
    .addr(track_mem_addr),
    .write_data(track_mem_write_data[63:0]),
    .write_mask(track_mem_write_mask[63:0]),
    .read_data(track_rdata[63:0])
  );

  ojai_sram_1p_256x64 u_track1 (
    .clk(clk_dsp),
    .enable(track_mem_enable & tables_open),
    .write(track_mem_write),
    .addr(track_mem_addr),
    .write_data(track_mem_write_data[127:64]),
    .write_mask(track_mem_write_mask[127:64]),
    .read_data(track_rdata[127:64])
  );

  ojai_sram_1p_512x64 u_steer (
    .clk(clk_dsp),
    .enable(steer_mem_enable & tables_open),
    .write(steer_mem_write),
    .addr(steer_mem_addr),
    .write_data(steer_mem_write_data),
    .write_mask(steer_mem_write_mask),
    .read_data(steer_rdata)
  );

  ojai_sram_1p_64x64 u_cal (
    .clk(clk_dsp),
    .enable(cal_mem_enable & tables_open),
    .write(cal_mem_write),
    .addr(cal_mem_addr),
    .write_data(cal_mem_write_data),
    .write_mask(cal_mem_write_mask),
    .read_data(cal_rdata)
  );

  // gate datapath
  ojai_snap_port u_snap_port (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_last(snap_last),
    .snap_tag(snap_tag),
    .snap_req_valid(snap_req_valid),
    .snap_req_ready(snap_req_ready),
    .snap_req_data(snap_req_data),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .request_slot(request_slot),
    .request_reference(request_reference),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .context_push(context_push),
    .context_track(context_track),
    .context_slot(context_slot),
    .context_reference(context_reference),
    .context_room(context_room),
    .request_sent(request_sent)
  );

  ojai_snap_ctrl u_snap_ctrl (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .context_push(context_push),
    .context_track(context_track),
    .context_slot(context_slot),
    .context_reference(context_reference),
    .context_room(context_room),
    .request_sent(request_sent),
    .snap_write(snap_write),
    .snap_write_addr(snap_write_addr),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_weight_addr(read_weight_addr),
    .read_cell(read_cell),
    .read_pair(read_pair),
    .read_end(read_end),
    .read_cal(read_cal),
    .read_discard(read_discard),
    .result_valid(result_valid),
    .result_track(result_track),
    .framing_error(framing_error),
    .slot_release(slot_release),
    .slot_release_slot(slot_release_slot)
  );

  ojai_lane u_lane0 (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_data(beat_data[31:0]),
    .snap_write(snap_write),
    .snap_write_addr(snap_write_addr),
    .weight_write(weight_write),
    .weight_addr(weight_addr),
    .weight_data(weight_data0),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_weight_addr(read_weight_addr),
    .read_cell(read_cell),
    .read_pair(read_pair),
    .read_end(read_end),
    .read_cal(read_cal),
    .read_discard(read_discard),
    .product_valid(product0_valid),
    .product_re(cal_product0_re),
    .product_im(cal_product0_im),
    .product_cell(product0_cell),
    .product_pair(product0_pair),
    .product_end(product0_end),
    .product_cal(product0_cal),
    .product_discard(product0_discard),
    .cal_valid(cal_valid)
  );

  ojai_lane u_lane1 (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_data(beat_data[63:32]),
    .snap_write(snap_write),
    .snap_write_addr(snap_write_addr),
    .weight_write(weight_write),
    .weight_addr(weight_addr),
    .weight_data(weight_data1),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_weight_addr(read_weight_addr),
    .read_cell(read_cell),
    .read_pair(read_pair),
    .read_end(read_end),
    .read_cal(read_cal),
    .read_discard(read_discard),
    .product_valid(product1_valid),
    .product_re(cal_product1_re),
    .product_im(cal_product1_im),
    .product_cell(product1_cell),
    .product_pair(product1_pair),
    .product_end(product1_end),
    .product_cal(product1_cal),
    .product_discard(product1_discard),
    .cal_valid(lane1_cal_valid)
  );

  assign cal_pair = product0_pair;

  ojai_accumulate u_accumulate0 (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .product_valid(product0_valid),
    .product_re(cal_product0_re),
    .product_im(cal_product0_im),
    .product_cell(product0_cell),
    .product_pair(product0_pair),
    .product_end(product0_end),
    .product_cal(product0_cal),
    .product_discard(product0_discard),
    .beam_valid(beam_valid),
    .beam_cell(beam_cell),
    .beam_end(beam_end),
    .beam_discard(beam_discard),
    .sum_re(lane0_sum_re),
    .sum_im(lane0_sum_im),
    .az_re(lane0_az_re),
    .az_im(lane0_az_im),
    .el_re(lane0_el_re),
    .el_im(lane0_el_im)
  );

  ojai_accumulate u_accumulate1 (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .product_valid(product1_valid),
    .product_re(cal_product1_re),
    .product_im(cal_product1_im),
    .product_cell(product1_cell),
    .product_pair(product1_pair),
    .product_end(product1_end),
    .product_cal(product1_cal),
    .product_discard(product1_discard),
    .beam_valid(lane1_beam_valid),
    .beam_cell(lane1_beam_cell),
    .beam_end(lane1_beam_end),
    .beam_discard(lane1_beam_discard),
    .sum_re(lane1_sum_re),
    .sum_im(lane1_sum_im),
    .az_re(lane1_az_re),
    .az_im(lane1_az_im),
    .el_re(lane1_el_re),
    .el_im(lane1_el_im)
  );

  ojai_merge u_merge (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beam_valid(beam_valid),
    .beam_cell(beam_cell),
    .beam_end(beam_end),
    .beam_discard(beam_discard),
    .lane0_sum_re(lane0_sum_re),
    .lane0_sum_im(lane0_sum_im),
    .lane0_az_re(lane0_az_re),
    .lane0_az_im(lane0_az_im),
    .lane0_el_re(lane0_el_re),
    .lane0_el_im(lane0_el_im),
    .lane1_sum_re(lane1_sum_re),
    .lane1_sum_im(lane1_sum_im),
    .lane1_az_re(lane1_az_re),
    .lane1_az_im(lane1_az_im),
    .lane1_el_re(lane1_el_re),
    .lane1_el_im(lane1_el_im),
    .centre_valid(centre_valid),
    .centre_shift(centre_shift),
    .centre_sum_re(centre_sum_re),
    .centre_sum_im(centre_sum_im),
    .centre_power(centre_power),
    .peak_valid(peak_valid),
    .peak_discard(peak_discard),
    .peak_cell(peak_cell),
    .peak_shift(peak_shift),
    .peak_power(peak_power),
    .peak_sum_re(peak_sum_re),
    .peak_sum_im(peak_sum_im),
    .peak_az_re(peak_az_re),
    .peak_az_im(peak_az_im),
    .peak_el_re(peak_el_re),
    .peak_el_im(peak_el_im)
  );

  ojai_monopulse u_monopulse (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .peak_valid(peak_valid),
    .peak_discard(peak_discard),
    .peak_cell(peak_cell),
    .peak_shift(peak_shift),
    .peak_power(peak_power),
    .peak_sum_re(peak_sum_re),
    .peak_sum_im(peak_sum_im),
    .peak_az_re(peak_az_re),
    .peak_az_im(peak_az_im),
    .peak_el_re(peak_el_re),
    .peak_el_im(peak_el_im),
    .az_scale(az_scale),
    .el_scale(el_scale),
    .result_valid(result_valid),
    .result_discard(result_discard),
    .result_peak(result_peak),
    .result_shift(result_shift),
    .result_zero(result_zero),
    .result_offset_az(result_offset_az),
    .result_offset_el(result_offset_el)
  );

  // track side
  ojai_sequencer u_sequencer (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .ctrl_enable(ctrl_enable),
    .status_outstanding(status_outstanding),
    .commit_valid(commit_valid),
    .commit_track(commit_track),
    .commit_active(commit_active),
    .track_seq_req(track_seq_req),
    .track_seq_addr(track_seq_addr),
    .track_seq_gnt(track_seq_gnt),
    .track_rdata(track_rdata),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_bin(job_bin),
    .job_reference(job_reference),
    .weight_issue(weight_issue),
    .weight_busy(weight_busy),
    .rewind(rewind),
    .rewind_slots(rewind_slots),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .request_slot(request_slot),
    .request_reference(request_reference),
    .completion_valid(completion_valid),
    .completion_discard(completion_discard),
    .credit_return(credit_return),
    .head_range_bin(head_range_bin),
    .head_doppler_bin(head_doppler_bin),
    .head_bin(head_bin),
    .head_reference(head_reference),
    .head_dirty(head_dirty)
  );

  ojai_weight_former u_weight_former (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctrl_enable(ctrl_enable),
    .ctrl_cal_enable(ctrl_cal_enable),
    .ctrl_bank_select(ctrl_bank_select),
    .status_active_bank(status_active_bank),
    .status_cal_pending(status_cal_pending),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_bin(job_bin),
    .job_reference(job_reference),
    .weight_issue(weight_issue),
    .weight_busy(weight_busy),
    .rewind(rewind),
    .rewind_slots(rewind_slots),
    .weight_write(weight_write),
    .weight_addr(weight_addr),
    .weight_data0(weight_data0),
    .weight_data1(weight_data1),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .slot_release(slot_release),
    .slot_release_slot(slot_release_slot),
    .result_valid(result_valid),
    .result_discard(result_discard),
    .steer_req(steer_req),
    .steer_addr(steer_addr),
    .steer_gnt(steer_gnt),
    .steer_rdata(steer_rdata),
    .cal_req(cal_req),
    .cal_write(cal_write),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_gnt(cal_gnt),
    .cal_rdata(cal_rdata),
    .pass_start(pass_start),
    .pass_skip(pass_skip),
    .pass_bank(pass_bank),
    .pass_ready(pass_ready),
    .pass_centre_ok(pass_centre_ok),
    .pass_done(pass_done),
    .pass_table_req(pass_table_req),
    .pass_table_write(pass_table_write),
    .pass_table_addr(pass_table_addr),
    .pass_table_wdata(pass_table_wdata),
    .multiply_valid(multiply_valid),
    .multiply_conjugate(multiply_conjugate),
    .multiply_a(multiply_a),
    .multiply_b(multiply_b),
    .multiply_result(multiply_result)
  );

  ojai_calibrator u_calibrator (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .centre_valid(centre_valid),
    .centre_shift(centre_shift),
    .centre_sum_re(centre_sum_re),
    .centre_sum_im(centre_sum_im),
    .centre_power(centre_power),
    .cal_valid(cal_valid),
    .cal_pair(cal_pair),
    .cal_product0_re(cal_product0_re),
    .cal_product0_im(cal_product0_im),
    .cal_product1_re(cal_product1_re),
    .cal_product1_im(cal_product1_im),
    .cal_threshold(cal_threshold),
    .cal_shift(cal_shift),
    .cal_step(cal_step),
    .pass_start(pass_start),
    .pass_skip(pass_skip),
    .pass_bank(pass_bank),
    .pass_ready(pass_ready),
    .pass_centre_ok(pass_centre_ok),
    .pass_done(pass_done),
    .pass_step(pass_step),
    .multiply_valid(multiply_valid),
    .multiply_conjugate(multiply_conjugate),
    .multiply_a(multiply_a),
    .multiply_b(multiply_b),
    .multiply_result(multiply_result),
    .pass_table_req(pass_table_req),
    .pass_table_write(pass_table_write),
    .pass_table_addr(pass_table_addr),
    .pass_table_wdata(pass_table_wdata),
    .cal_rdata(cal_rdata)
  );

  ojai_filter u_filter (
    .clk(clk_dsp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_discard(result_discard),
    .result_track(result_track),
    .result_peak(result_peak),
    .result_shift(result_shift),
    .result_zero(result_zero),
    .result_offset_az(result_offset_az),
    .result_offset_el(result_offset_el),
    .head_range_bin(head_range_bin),
    .head_doppler_bin(head_doppler_bin),
    .head_bin(head_bin),
    .head_reference(head_reference),
    .head_dirty(head_dirty),
    .alpha_r(alpha_r),
    .beta_r(beta_r),
    .alpha_a(alpha_a),
    .beta_a(beta_a),
    .track_filter_req(track_filter_req),
    .track_filter_write(track_filter_write),
    .track_filter_addr(track_filter_addr),
    .track_filter_wdata(track_filter_wdata),
    .track_filter_gnt(track_filter_gnt),
    .track_rdata(track_rdata),
    .report_push(report_push),
    .report_beat0(report_beat0),
    .report_beat1(report_beat1),
    .completion_valid(completion_valid),
    .completion_discard(completion_discard)
  );

  ojai_report u_report (
    .clk(clk_dsp),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .report_push(report_push),
    .report_beat0(report_beat0),
    .report_beat1(report_beat1),
    .report_issued(report_issued),
    .credit_return(credit_return),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last)
  );

  // the clear leaves every table memory idle as well
  always @(posedge clk_dsp) begin
    if (!rst_n)
      tables_idle_in_reset : assert (!track_mem_enable && !steer_mem_enable && !cal_mem_enable);
  end

endmodule
