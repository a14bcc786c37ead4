module ojai_report (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        report_push,
  input  wire [63:0] report_beat0,
  input  wire [63:0] report_beat1,
  output reg         report_issued,
  output reg         credit_return,

  output reg         rpt_valid,
  input  wire        rpt_ready,
  output reg  [63:0] rpt_data,
  output reg         rpt_last
);

  reg  [56:0] queue_beat0 [0:3];
  reg  [63:0] queue_beat1 [0:3];
  reg  [1:0]  queue_read;
  reg  [1:0]  queue_write;
  reg  [2:0]  queue_count;

  wire [56:0] head_entry = queue_beat0[queue_read];
  wire [63:0] head_beat0 = {head_entry[56:25], 6'd0, head_entry[24:15], 1'b0, head_entry[14:0]};

  // the port takes a new beat when it is empty or its beat is accepted
  wire port_free = !rpt_valid || rpt_ready;
  wire send_second = rpt_valid && !rpt_last;
  wire load_beat = port_free && (send_second || (queue_count != 3'd0));
  wire pop = load_beat && send_second;

  always @(posedge clk) begin
    if (report_push) begin
      queue_beat0[queue_write] <= {report_beat0[63:32], report_beat0[25:16], report_beat0[14:0]};
      queue_beat1[queue_write] <= report_beat1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_data <= 64'd0;
      report_issued <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      report_issued <= report_push;
      credit_return <= rpt_valid && rpt_ready && rpt_last;

      if (report_push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      if (report_push && !pop)
        queue_count <= queue_count + 3'd1;
      else if (pop && !report_push)
        queue_count <= queue_count - 3'd1;

      if (load_beat)
        rpt_data <= send_second ? queue_beat1[queue_read] : head_beat0;
      if (port_free) begin
        rpt_valid <= load_beat;
        rpt_last <= load_beat && send_second;
      end
    end
  end

endmodule
