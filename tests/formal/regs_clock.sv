module regs_clock_proof (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         next_host_valid,
  input wire         next_host_write,
  input wire [15:0]  next_host_addr,
  input wire [127:0] next_host_wdata,
  input wire [4:0]   next_status,
  input wire         next_track_filter_req,
  input wire         next_track_filter_write,
  input wire [7:0]   next_track_filter_addr,
  input wire [127:0] next_track_filter_wdata,
  input wire         next_track_seq_req,
  input wire [7:0]   next_track_seq_addr,
  input wire         next_steer_req,
  input wire [8:0]   next_steer_addr,
  input wire         next_cal_req,
  input wire         next_cal_write,
  input wire [5:0]   next_cal_addr,
  input wire [63:0]  next_cal_wdata,
  input wire         next_pass_bank,
  input wire [6:0]   next_pass_step,
  input wire [127:0] next_track_rdata,
  input wire [63:0]  next_steer_rdata,
  input wire [63:0]  next_cal_rdata
);

  // the inputs come from flops on the rising edge, as in the block
  reg         host_valid, host_write;
  reg [15:0]  host_addr;
  reg [127:0] host_wdata;
  reg [4:0]   status;
  reg         track_filter_req, track_filter_write;
  reg [7:0]   track_filter_addr;
  reg [127:0] track_filter_wdata;
  reg         track_seq_req;
  reg [7:0]   track_seq_addr;
  reg         steer_req;
  reg [8:0]   steer_addr;
  reg         cal_req, cal_write;
  reg [5:0]   cal_addr;
  reg [63:0]  cal_wdata;
  reg         pass_bank;
  reg [6:0]   pass_step;
  reg [127:0] track_rdata;
  reg [63:0]  steer_rdata;
  reg [63:0]  cal_rdata;

  always @(posedge clk) begin
    host_valid <= next_host_valid;
    host_write <= next_host_write;
    host_addr <= next_host_addr;
    host_wdata <= next_host_wdata;
    status <= next_status;
    track_filter_req <= next_track_filter_req;
    track_filter_write <= next_track_filter_write;
    track_filter_addr <= next_track_filter_addr;
    track_filter_wdata <= next_track_filter_wdata;
    track_seq_req <= next_track_seq_req;
    track_seq_addr <= next_track_seq_addr;
    steer_req <= next_steer_req;
    steer_addr <= next_steer_addr;
    cal_req <= next_cal_req;
    cal_write <= next_cal_write;
    cal_addr <= next_cal_addr;
    cal_wdata <= next_cal_wdata;
    pass_bank <= next_pass_bank;
    pass_step <= next_pass_step;
    track_rdata <= next_track_rdata;
    steer_rdata <= next_steer_rdata;
    cal_rdata <= next_cal_rdata;
  end

  wire        status_active_bank = status[0];
  wire        status_outstanding = status[1];
  wire        status_cal_pending = status[2];
  wire        framing_error = status[3];
  wire        report_issued = status[4];

  // the table side's clear is a copy of the domain's, from the same edge

  wire        original_done, mutant_done;
  wire [31:0] original_rdata, mutant_rdata;
  wire [280:0] original_others, mutant_others;

  ojai_regs original (
    .*,
    .host_done(original_done),
    .host_rdata(original_rdata),
    .ctrl_enable(original_others[0]),
    .ctrl_cal_enable(original_others[1]),
    .ctrl_bank_select(original_others[2]),
    .alpha_r(original_others[10:3]),
    .beta_r(original_others[18:11]),
    .alpha_a(original_others[26:19]),
    .beta_a(original_others[34:27]),
    .az_scale(original_others[50:35]),
    .el_scale(original_others[66:51]),
    .cal_threshold(original_others[98:67]),
    .cal_shift(original_others[101:99]),
    .cal_step(original_others[109:102]),
    .commit_valid(original_others[110]),
    .commit_track(original_others[118:111]),
    .commit_active(original_others[119]),
    .track_filter_gnt(original_others[120]),
    .track_seq_gnt(original_others[121]),
    .steer_gnt(original_others[122]),
    .cal_gnt(original_others[123]),
    .track_mem_enable(original_others[124]),
    .track_mem_write(original_others[125]),
    .track_mem_addr(original_others[133:126]),
    .track_mem_write_data(),
    .track_mem_write_mask(),
    .steer_mem_enable(original_others[134]),
    .steer_mem_write(original_others[135]),
    .steer_mem_addr(original_others[144:136]),
    .steer_mem_write_data(),
    .steer_mem_write_mask(original_others[208:145]),
    .cal_mem_enable(original_others[209]),
    .cal_mem_write(original_others[210]),
    .cal_mem_addr(original_others[216:211]),
    .cal_mem_write_data(),
    .cal_mem_write_mask(original_others[280:217])
  );

  ojai_regs_mutant mutant (
    .*,
    .host_done(mutant_done),
    .host_rdata(mutant_rdata),
    .ctrl_enable(mutant_others[0]),
    .ctrl_cal_enable(mutant_others[1]),
    .ctrl_bank_select(mutant_others[2]),
    .alpha_r(mutant_others[10:3]),
    .beta_r(mutant_others[18:11]),
    .alpha_a(mutant_others[26:19]),
    .beta_a(mutant_others[34:27]),
    .az_scale(mutant_others[50:35]),
    .el_scale(mutant_others[66:51]),
    .cal_threshold(mutant_others[98:67]),
    .cal_shift(mutant_others[101:99]),
    .cal_step(mutant_others[109:102]),
    .commit_valid(mutant_others[110]),
    .commit_track(mutant_others[118:111]),
    .commit_active(mutant_others[119]),
    .track_filter_gnt(mutant_others[120]),
    .track_seq_gnt(mutant_others[121]),
    .steer_gnt(mutant_others[122]),
    .cal_gnt(mutant_others[123]),
    .track_mem_enable(mutant_others[124]),
    .track_mem_write(mutant_others[125]),
    .track_mem_addr(mutant_others[133:126]),
    .track_mem_write_data(),
    .track_mem_write_mask(),
    .steer_mem_enable(mutant_others[134]),
    .steer_mem_write(mutant_others[135]),
    .steer_mem_addr(mutant_others[144:136]),
    .steer_mem_write_data(),
    .steer_mem_write_mask(mutant_others[208:145]),
    .cal_mem_enable(mutant_others[209]),
    .cal_mem_write(mutant_others[210]),
    .cal_mem_addr(mutant_others[216:211]),
    .cal_mem_write_data(),
    .cal_mem_write_mask(mutant_others[280:217])
  );

  // the host side's contract, as the handshake keeps it: one access at a
  // time, its address and data held from host_valid until the next access
  reg in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 1'b0;
    else if (host_valid)
      in_flight <= 1'b1;
    else if (original_done)
      in_flight <= 1'b0;
  end

  always @(*) begin
    assume (!(next_host_valid && (host_valid || in_flight)));
    if (!next_host_valid)
      assume ({next_host_write, next_host_addr, next_host_wdata} == {host_write, host_addr, host_wdata});
  end

  // a step of the global clock is half a clk period; the reset may fall
  // between edges but rises only with clk
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
      assume (!clk);
    end else begin
      assume (clk != $past(clk));
      if (!$rose(clk))
        assume (!rst_n || $past(rst_n));
    end
  end

  // the handshake answers a read with host_rdata as host_done rises; before
  // the first read the copies' data flops hold unrelated start values
  always @(*) begin
    assert (original_done == mutant_done);
    assert (!(original_done && !host_write) || original_rdata == mutant_rdata);
    assert (original_others == mutant_others);
  end

endmodule
