module ojai_snap_port (
  input  wire        clk,
  input  wire        rst_n,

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
      snap_ready_q <= 1'b0;
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      snap_ready_q <= ~(skid_valid_next & pin_valid_next);
      pin_valid <= pin_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // the pin register loads whenever its beat moves on or is empty, so that
  // snap_valid reaches only the valid and ready flops and not every data enable
  wire pin_load = ~(skid_keep & pin_keep);

  always @(posedge clk) begin
    if (pin_load) begin
      pin_data <= snap_data;
      pin_last <= snap_last;
      pin_tag <= snap_tag;
    end
    if (pin_to_skid) begin
      skid_data <= pin_data;
      skid_last <= pin_last;
      skid_tag <= pin_tag;
    end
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
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      request_ready_q <= ~hold_valid_next & context_room;
      if (out_free) begin
        out_valid <= hold_valid | take;
      end
      hold_valid <= hold_valid_next;
      sent_q <= out_valid & snap_req_ready;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      out_data <= hold_valid ? hold_data : request_data;
    end
    if (~out_free & take) begin
      hold_data <= request_data;
    end
  end

  assign snap_req_valid = out_valid;
  assign snap_req_data = out_data;
  assign request_ready = request_ready_q;

  assign context_push = take;
  assign context_track = request_data[31:24];
  assign context_slot = request_slot;
  assign context_reference = request_reference;
  assign request_sent = sent_q;

endmodule
