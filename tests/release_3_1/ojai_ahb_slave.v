module ojai_ahb_slave (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         test_mode,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  output wire         cross_start,
  output wire         cross_write,
  output wire [15:0]  cross_addr,
  output wire [127:0] cross_wdata,
  output wire         cross_cancel,
  input  wire         cross_ready,
  input  wire         cross_done,
  input  wire         cross_dsp_reset,
  input  wire [31:0]  cross_rdata
);

  localparam STATE_IDLE = 2'd0;
  localparam STATE_START = 2'd1;
  localparam STATE_WAIT = 2'd2;
  localparam STATE_ERROR = 2'd3;

  // test mode holds the bus reset off so that scan shift owns the flops
  wire reset_n = hresetn | test_mode;

  reg   [1:0] state;
  reg         ready_out;
  reg         error_out;
  reg         buffer_pending;
  reg   [1:0] buffer_index;
  reg  [95:0] buffer;
  reg         access_write;
  reg  [15:0] access_addr;
  reg  [31:0] read_data;

  // address decode
  wire [3:0] region = ahb_haddr[15:12];
  wire in_map = (region == 4'h0) | (region == 4'h1) | (region == 4'h2) | ((region == 4'h3) & (ahb_haddr[11:9] == 3'd0));
  wire legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & in_map;
  wire buffer_word = ahb_hwrite & (region == 4'h1) & (ahb_haddr[3:2] != 2'b11);
  wire accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // a track write that reaches the handshake is always word 3, the commit
  wire commit = access_write & (access_addr[15:12] == 4'h1);

  assign cross_start = (state == STATE_START) & cross_ready;
  assign cross_cancel = (state == STATE_WAIT) & ~cross_done & cross_dsp_reset;
  assign cross_write = access_write;
  assign cross_addr = access_addr;
  assign cross_wdata[31:0] = commit ? buffer[31:0] : ahb_hwdata;
  assign cross_wdata[95:32] = buffer[95:32];
  assign cross_wdata[127:96] = ahb_hwdata;

  assign ahb_hreadyout = ready_out;
  assign ahb_hresp = error_out;
  assign ahb_hrdata = read_data;

  // address phase and response
  always @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      buffer_pending <= 1'b0;
    end else begin
      buffer_pending <= 1'b0;
      case (state)
        STATE_IDLE: begin
          ready_out <= 1'b1;
          error_out <= 1'b0;
          if (accept & (~legal | (buffer_word & cross_dsp_reset))) begin
            state <= STATE_ERROR;
            ready_out <= 1'b0;
            error_out <= 1'b1;
          end else if (accept & buffer_word) begin
            buffer_pending <= 1'b1;
          end else if (accept) begin
            state <= STATE_START;
            ready_out <= 1'b0;
          end
        end
        STATE_START: begin
          if (cross_dsp_reset) begin
            state <= STATE_ERROR;
            error_out <= 1'b1;
          end else if (cross_ready) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (cross_done) begin
            state <= STATE_IDLE;
            ready_out <= 1'b1;
          end else if (cross_dsp_reset) begin
            state <= STATE_ERROR;
            error_out <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
          ready_out <= 1'b1;
        end
      endcase
    end
  end

  // access held through the data phase
  always @(posedge hclk) begin
    if (accept & (state == STATE_IDLE)) begin
      access_write <= ahb_hwrite;
      access_addr <= ahb_haddr;
      buffer_index <= ahb_haddr[3:2];
    end
  end

  // track write buffer, words 0 to 2
  always @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      buffer <= 96'd0;
    end else if (buffer_pending) begin
      case (buffer_index)
        2'd0: buffer[31:0] <= ahb_hwdata;
        2'd1: buffer[63:32] <= ahb_hwdata;
        default: buffer[95:64] <= ahb_hwdata;
      endcase
    end
  end

  // read data
  always @(posedge hclk) begin
    if ((state == STATE_WAIT) & cross_done) begin
      read_data <= cross_rdata;
    end
  end

endmodule
