module ojai_snap_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_port_n,
  input  wire        scan_en,

  input  wire        snap_valid,
  output wire        snap_ready,
  input  wire [63:0] snap_data,
  input  wire        snap_last,
  input  wire [7:0]  snap_tag,

  output wire        snap_req_valid,
  input  wire        snap_req_ready,
  output wire [31:0] snap_req_data,

  input  wire        request_valid,
  output wire        request_ready,
  input  wire [31:0] request_data,
  input  wire [1:0]  request_slot,
  input  wire        request_reference,

  output wire        beat_valid,
  input  wire        beat_ready,
  output wire [63:0] beat_data,
  output wire        beat_last,
  output wire [7:0]  beat_tag,

  output wire        context_push,
  output wire [7:0]  context_track,
  output wire [1:0]  context_slot,
  output wire        context_reference,
  input  wire        context_room,
  output wire        request_sent
);

  // snapshot input flops and skid entry
  reg        snap_ready_q;
  reg        pin_valid;
  reg [63:0] pin_data;
  reg        pin_last;
  reg [7:0]  pin_tag;
  reg        skid_valid;
  reg [63:0] skid_data;
  reg        skid_last;
  reg [7:0]  skid_tag;

  wire accept = snap_valid & snap_ready_q;
  wire consume = (skid_valid | pin_valid) & beat_ready;

  // the skid entry is always the older beat
  wire skid_keep = skid_valid & ~consume;
  wire pin_keep = pin_valid & ~(consume & ~skid_valid);
  wire pin_to_skid = ~skid_keep & pin_keep;
  wire skid_valid_next = skid_keep | pin_keep;
  wire pin_valid_next = (skid_keep & pin_keep) | accept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // port flops
  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      snap_ready_q <= 1'b0;
    else
      snap_ready_q <= ~(skid_valid_next & pin_valid_next);
  end

  // the pin register loads whenever its beat moves on or is empty, so that
  // snap_valid reaches only the valid and ready flops. A port input on a gate's
  // enable would put the gate on a port path, and its clock is early
  wire pin_load = ~(skid_keep & pin_keep);
  wire pin_clk;
  wire skid_clk;

  ojai_clock_gate u_pin_gate (.clk(clk), .enable(pin_load), .test_enable(scan_en), .gated_clk(pin_clk));
  ojai_clock_gate u_skid_gate (.clk(clk), .enable(pin_to_skid), .test_enable(scan_en), .gated_clk(skid_clk));

  always @(posedge pin_clk) begin
    pin_data <= snap_data;
    pin_last <= snap_last;
    pin_tag <= snap_tag;
  end

  always @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_last <= pin_last;
    skid_tag <= pin_tag;
  end

  assign snap_ready = snap_ready_q;
  assign beat_valid = skid_valid | pin_valid;
  assign beat_data = skid_valid ? skid_data : pin_data;
  assign beat_last = skid_valid ? skid_last : pin_last;
  assign beat_tag = skid_valid ? skid_tag : pin_tag;

  // gate request output flops and skid entry
  reg        request_ready_q;
  reg        out_valid;
  reg [31:0] out_data;
  reg        hold_valid;
  reg [31:0] hold_data;
  reg        sent_q;

  wire take = request_valid & request_ready_q;
  wire out_free = ~out_valid | snap_req_ready;
  wire hold_valid_next = out_free ? 1'b0 : (hold_valid | take);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ready_q <= 1'b0;
      hold_valid <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      request_ready_q <= ~hold_valid_next & context_room;
      hold_valid <= hold_valid_next;
      sent_q <= out_valid & snap_req_ready;
    end
  end

  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= hold_valid | take;
  end

  // the output is clocked only with a request to send, and keeps its hold on
  // snap_req_ready in a multiplexer, since that port input must reach no gate.
  // The hold entry may load on every request taken, since a request is only
  // taken while it is free
  wire out_clk;
  wire hold_clk;

  ojai_clock_gate u_out_gate (.clk(clk), .enable(hold_valid | take), .test_enable(scan_en), .gated_clk(out_clk));
  ojai_clock_gate u_hold_gate (.clk(clk), .enable(take), .test_enable(scan_en), .gated_clk(hold_clk));

  always @(posedge out_clk) begin
    if (out_free) begin
      out_data <= hold_valid ? hold_data : request_data;
    end
  end

  always @(posedge hold_clk)
    hold_data <= request_data;

  assign snap_req_valid = out_valid;
  assign snap_req_data = out_data;
  assign request_ready = request_ready_q;

  assign context_push = take;
  assign context_track = request_data[31:24];
  assign context_slot = request_slot;
  assign context_reference = request_reference;
  assign request_sent = sent_q;

endmodule
