module ojai_cdc_handshake (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         cross_start,
  input  wire         cross_write,
  input  wire [15:0]  cross_addr,
  input  wire [127:0] cross_wdata,
  input  wire         cross_cancel,
  output wire         cross_ready,
  output wire         cross_done,
  output wire         cross_dsp_reset,
  output wire [31:0]  cross_rdata,

  input  wire         clk,
  input  wire         rst_n,
  output reg          host_valid,
  output reg          host_write,
  output reg  [15:0]  host_addr,
  output reg  [127:0] host_wdata,
  input  wire         host_done,
  input  wire [31:0]  host_rdata
);

  // test mode holds the bus reset off so that scan shift owns the flops
  wire bus_reset_n = hresetn | test_mode;

  reg         request;
  reg  [2:0]  settle;
  reg         held_write;
  reg  [15:0] held_addr;
  reg [127:0] held_wdata;

  reg         busy;
  reg         acknowledge;
  reg         alive;
  reg  [31:0] response_data;

  wire        acknowledge_seen;
  wire        busy_seen;
  wire        alive_seen;
  wire        request_seen;

  // clk_dsp state seen in hclk
  ojai_sync u_sync_acknowledge (
    .clk(hclk),
    .rst_n(bus_reset_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  ojai_sync u_sync_busy (
    .clk(hclk),
    .rst_n(bus_reset_n),
    .async_in(busy),
    .sync_out(busy_seen)
  );

  ojai_sync u_sync_alive (
    .clk(hclk),
    .rst_n(bus_reset_n),
    .async_in(alive),
    .sync_out(alive_seen)
  );

  // requests and errors wait three hclk cycles after the bus reset and after a
  // cancelled request, because a request that fell just before can still be
  // captured on the clk_dsp side, and its busy flag needs up to three clk_dsp
  // cycles and the synchroniser to show here
  wire settled = settle[2];

  assign cross_ready = settled & alive_seen & ~request & ~acknowledge_seen & ~busy_seen;
  assign cross_done = request & acknowledge_seen;
  assign cross_dsp_reset = settled & ~alive_seen;
  assign cross_rdata = response_data;

  // request side
  always @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      request <= 1'b0;
      settle <= 3'b000;
    end else if (cross_cancel) begin
      request <= 1'b0;
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
      if (cross_start) begin
        request <= 1'b1;
      end else if (cross_done) begin
        request <= 1'b0;
      end
    end
  end

  // held access, written only while the clk_dsp side is idle
  wire held_clk;

  ojai_clock_gate u_held_gate (.clk(hclk), .enable(cross_start), .test_enable(scan_en), .gated_clk(held_clk));

  always @(posedge held_clk) begin
    held_write <= cross_write;
    held_addr <= cross_addr;
    held_wdata <= cross_wdata;
  end

  // clk_dsp side
  ojai_sync u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  wire capture = ~busy & request_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      alive <= 1'b1;
      host_valid <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if (busy & host_done) begin
        acknowledge <= 1'b1;
      end else if (acknowledge & ~request_seen) begin
        acknowledge <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // held access taken over when the request is first seen
  wire capture_clk;

  ojai_clock_gate u_capture_gate (.clk(clk), .enable(capture), .test_enable(scan_en), .gated_clk(capture_clk));

  always @(posedge capture_clk) begin
    host_write <= held_write;
    host_addr <= held_addr;
    host_wdata <= held_wdata;
  end

  // answer held while the acknowledge is up
  wire response_clk;

  ojai_clock_gate u_response_gate (.clk(clk), .enable(host_done), .test_enable(scan_en), .gated_clk(response_clk));

  always @(posedge response_clk) begin
    response_data <= host_rdata;
  end

endmodule
