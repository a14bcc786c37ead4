module ojai_report (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_port_n,
  input  wire        scan_en,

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

  // three places for first beats suffice, because the credit holds at most
  // four reports here until their last beat is taken, and with four queued
  // the head's first beat has moved to the port
  localparam FIRST_PLACES = 3;

  wire [56:0] first_store [0:FIRST_PLACES-1];
  wire [63:0] second_store [0:3];
  reg  [1:0]  first_read;
  reg  [1:0]  first_write;
  reg  [1:0]  second_read;
  reg  [2:0]  queue_count;

  wire [1:0]  second_write = second_read + queue_count[1:0];

  // the port takes a new beat when it is empty or its beat is accepted
  wire port_free = !rpt_valid || rpt_ready;
  wire send_second = rpt_valid && !rpt_last;
  wire load_beat = port_free && (send_second || (queue_count != 3'd0));
  wire pop = load_beat && send_second;
  wire take_first = load_beat && !send_second;
  wire [2:0] first_count = queue_count - {2'd0, send_second};

  // next port beat
  reg  [63:0] port_next;
  integer entry;
  always @(*) begin
    port_next = load_beat ? 64'd0 : rpt_data;
    for (entry = 0; entry < FIRST_PLACES; entry = entry + 1)
      if (take_first && (first_read == entry[1:0]))
        port_next = port_next | {first_store[entry][56:25], 6'd0, first_store[entry][24:15], 1'b0, first_store[entry][14:0]};
    for (entry = 0; entry < 4; entry = entry + 1)
      if (pop && (second_read == entry[1:0]))
        port_next = port_next | second_store[entry];
  end

  // store entries on their own gated clocks
  genvar place;
  generate
    for (place = 0; place < FIRST_PLACES; place = place + 1) begin : first_place
      wire gated_clk;
      ojai_clock_gate u_clock_gate (
        .clk(clk),
        .enable(report_push && (first_write == place)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );
      reg [56:0] beat;
      always @(posedge gated_clk)
        beat <= {report_beat0[63:32], report_beat0[25:16], report_beat0[14:0]};
      assign first_store[place] = beat;
    end
    for (place = 0; place < 4; place = place + 1) begin : second_place
      wire gated_clk;
      ojai_clock_gate u_clock_gate (
        .clk(clk),
        .enable(report_push && (second_write == place)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );
      reg [63:0] beat;
      always @(posedge gated_clk)
        beat <= report_beat1;
      assign second_store[place] = beat;
    end
  endgenerate

  // the port's data is clocked only with a beat to send, and keeps its hold on
  // rpt_ready in the multiplexer, since that port input must reach no gate.
  // The gate stays open in reset so that a simulation starting in reset still
  // loads the reset value
  wire data_clk;

  ojai_clock_gate u_data_gate (.clk(clk), .enable(send_second || (queue_count != 3'd0) || !rst_n), .test_enable(scan_en),
    .gated_clk(data_clk));

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      rpt_data <= 64'd0;
    else
      rpt_data <= port_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_read <= 2'd0;
      first_write <= 2'd0;
      second_read <= 2'd0;
      queue_count <= 3'd0;
      rpt_last <= 1'b0;
      report_issued <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      report_issued <= report_push;
      credit_return <= rpt_valid && rpt_ready && rpt_last;

      if (report_push)
        first_write <= (first_write == FIRST_PLACES - 1) ? 2'd0 : first_write + 2'd1;
      if (take_first)
        first_read <= (first_read == FIRST_PLACES - 1) ? 2'd0 : first_read + 2'd1;
      if (pop)
        second_read <= second_read + 2'd1;
      if (report_push && !pop)
        queue_count <= queue_count + 3'd1;
      else if (pop && !report_push)
        queue_count <= queue_count - 3'd1;

      if (port_free)
        rpt_last <= load_beat && send_second;
    end
  end

  // port flop
  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      rpt_valid <= 1'b0;
    else if (port_free)
      rpt_valid <= load_beat;
  end

  // store bounds
  always @(posedge clk) begin
    if (rst_n && report_push && !take_first)
      first_store_room : assert (first_count < FIRST_PLACES);
    if (rst_n && report_push && !pop)
      second_store_room : assert (queue_count < 3'd4);
    if (rst_n && send_second)
      head_queued : assert (queue_count != 3'd0);
  end

endmodule
