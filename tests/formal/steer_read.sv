module steer_read_proof (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         next_host_valid,
  input wire         next_host_write,
  input wire [15:0]  next_host_addr,
  input wire [127:0] next_host_wdata,
  input wire [2:0]   next_status,
  input wire         next_track_filter_req,
  input wire         next_track_filter_write,
  input wire [7:0]   next_track_filter_addr,
  input wire [127:0] next_track_filter_wdata,
  input wire         next_track_seq_req,
  input wire [7:0]   next_track_seq_addr,
  input wire [127:0] next_track_rdata,
  input wire [63:0]  next_steer_rdata,
  input wire [63:0]  next_cal_rdata,
  input wire [10:0]  next_job,
  input wire [4:0]   next_rewind,
  input wire [7:0]   next_gate,
  input wire [7:0]   next_pass,
  input wire [63:0]  next_pass_table_wdata,
  input wire [6:0]   next_pass_step,
  input wire [1:0]   next_multiply,
  input wire [31:0]  next_multiply_a,
  input wire [31:0]  next_multiply_b
);

  // the inputs come from flops on the rising edge, as in the block
  reg         host_valid, host_write;
  reg [15:0]  host_addr;
  reg [127:0] host_wdata;
  reg [2:0]   status;
  reg         track_filter_req, track_filter_write;
  reg [7:0]   track_filter_addr;
  reg [127:0] track_filter_wdata;
  reg         track_seq_req;
  reg [7:0]   track_seq_addr;
  reg [127:0] track_rdata;
  reg [63:0]  steer_rdata;
  reg [63:0]  cal_rdata;
  reg [10:0]  job;
  reg [4:0]   rewind;
  reg [7:0]   gate;
  reg [7:0]   pass;
  reg [63:0]  pass_table_wdata;
  reg [6:0]   pass_step;
  reg [1:0]   multiply;
  reg [31:0]  multiply_a, multiply_b;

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
    track_rdata <= next_track_rdata;
    steer_rdata <= next_steer_rdata;
    cal_rdata <= next_cal_rdata;
    job <= next_job;
    rewind <= next_rewind;
    gate <= next_gate;
    pass <= next_pass;
    pass_table_wdata <= next_pass_table_wdata;
    pass_step <= next_pass_step;
    multiply <= next_multiply;
    multiply_a <= next_multiply_a;
    multiply_b <= next_multiply_b;
  end

  wire host_done;
  wire steer_mem_enable;
  wire steer_mem_write;
  wire [2:0] table_pending;
  wire table_capture;
  wire table_select;
  wire steering_capture;

  steer_read_observer observer (
    .*,
    .status_outstanding(status[0]),
    .framing_error(status[1]),
    .report_issued(status[2]),
    .job_valid(job[0]),
    .job_slot(job[2:1]),
    .job_bin(job[7:3]),
    .job_reference(job[8]),
    .request_valid(job[9]),
    .request_ready(job[10]),
    .rewind(rewind[0]),
    .rewind_slots(rewind[4:1]),
    .slot_release(gate[0]),
    .slot_release_slot(gate[2:1]),
    .result_valid(gate[3]),
    .result_discard(gate[4]),
    .pass_ready(gate[5]),
    .pass_centre_ok(gate[6]),
    .pass_done(gate[7]),
    .pass_table_req(pass[0]),
    .pass_table_write(pass[1]),
    .pass_table_addr(pass[7:2]),
    .multiply_valid(multiply[0]),
    .multiply_conjugate(multiply[1])
  );

  // the host side's contract, as the handshake keeps it: one access at a
  // time, its address and data held from host_valid until the next access
  reg in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 1'b0;
    else if (host_valid)
      in_flight <= 1'b1;
    else if (host_done)
      in_flight <= 1'b0;
  end

  always @(*) begin
    assume (!(next_host_valid && (host_valid || in_flight)));
    if (!next_host_valid)
      assume ({next_host_write, next_host_addr, next_host_wdata} == {host_write, host_addr, host_wdata});
  end

  // the kind of the macro's last access, and of the one behind the word that
  // the table capture holds; the macro has no reset, so both start unknown
  reg last_read;
  reg table_read;

  always @(posedge clk) begin
    if (steer_mem_enable)
      last_read <= !steer_mem_write;
    if (table_capture)
      table_read <= last_read;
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

  wire [1:0] region = host_addr[13:12];
  wire       table_read_access = in_flight && !host_write;

  always @(*) begin
    if (started) begin
      // a table access waits or reads only within its host access and region
      assert (!table_pending[0] || (in_flight && region == 2'd1));
      assert (!table_pending[1] || (in_flight && region == 2'd2));
      assert (!table_pending[2] || (in_flight && region == 2'd3));
      assert (!table_capture || table_read_access);
      assert (!table_select || table_read_access);
      assert (!(table_capture && region == 2'd2) || last_read);

`ifdef WRONG_MUTANT
      // the read enable tied low keeps the output register at every read,
      // and would equal the RTL only if the readers took it after writes alone
      assert (!steering_capture || !last_read);
`else
      // The mutant's read enable, tied high, changes the output register only
      // at a write. Neither reader may take it while the last access was one.
      assert (!(table_select && region == 2'd2) || table_read);
      assert (!steering_capture || last_read);
`endif
    end
  end

endmodule
