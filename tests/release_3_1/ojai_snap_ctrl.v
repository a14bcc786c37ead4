module ojai_snap_ctrl (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,

  input  wire       beat_valid,
  output wire       beat_ready,
  input  wire       beat_last,
  input  wire [7:0] beat_tag,

  input  wire       context_push,
  input  wire [7:0] context_track,
  input  wire [1:0] context_slot,
  input  wire       context_reference,
  output wire       context_room,
  input  wire       request_sent,

  output wire       snap_write,
  output wire [8:0] snap_write_addr,

  output wire       read_valid,
  output wire [8:0] read_addr,
  output wire [7:0] read_weight_addr,
  output wire [3:0] read_cell,
  output wire [3:0] read_pair,
  output wire       read_end,
  output wire       read_cal,
  output wire       read_discard,

  input  wire       result_valid,
  output wire [7:0] result_track,

  output wire       framing_error,
  output wire       slot_release,
  output wire [1:0] slot_release_slot
);

  // expected-gate contexts, kept from the request until the result
  wire [31:0] ctx_track;
  wire [7:0]  ctx_slot;
  wire [3:0]  ctx_reference;
  reg [3:0]  ctx_discard;
  reg [3:0]  ctx_half;
  reg [3:0]  ctx_started;

  // context pointers, from the newest to the oldest gate
  reg [2:0] tail_ptr;
  reg [2:0] sent_ptr;
  reg [2:0] frame_ptr;
  reg [2:0] read_ptr;
  reg [2:0] head_ptr;

  wire [2:0] count = tail_ptr - head_ptr;
  wire [2:0] count_next = count + {2'b00, context_push} - {2'b00, result_valid};
  assign context_room = count_next != 3'd4;

  // framing check
  reg       dropping;
  reg [7:0] frame_count;
  reg       frame_half;
  reg [1:0] half_busy;
  reg       framing_error_q;
  reg       snap_write_q;
  reg [8:0] snap_write_addr_q;

  wire [1:0] frame_index = frame_ptr[1:0];
  wire       context_ready = frame_ptr != sent_ptr;
  wire [7:0] expect_track = ctx_track[frame_index * 8 +: 8];
  wire       frame_start = frame_count == 8'd0;
  wire       frame_final = frame_count == 8'd143;
  wire       free_half = half_busy[0];
  wire       write_half = frame_start ? free_half : frame_half;

  // a new gate's first beat waits for a free half, even if it breaks framing
  assign beat_ready = dropping | ~context_ready | ~frame_start | ~&half_busy;

  wire beat_take = beat_valid & beat_ready;
  wire beat_error = (beat_tag != expect_track) | (beat_last != frame_final);
  wire stray = beat_take & ~dropping & ~context_ready;
  wire broken = beat_take & ~dropping & context_ready & beat_error;
  wire good = beat_take & ~dropping & context_ready & ~beat_error;
  wire allocate = good & frame_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      frame_count <= 8'd0;
      frame_half <= 1'b0;
      framing_error_q <= 1'b0;
      snap_write_q <= 1'b0;
      snap_write_addr_q <= 9'd0;
      frame_ptr <= 3'd0;
    end else begin
      framing_error_q <= stray | broken;
      snap_write_q <= good;

      if (dropping) begin
        dropping <= ~(beat_take & beat_last);
      end else begin
        dropping <= (stray | broken) & ~beat_last;
      end

      if (good) begin
        snap_write_addr_q <= {write_half, frame_count};
      end

      if (allocate) begin
        frame_half <= free_half;
      end

      if (broken | (good & frame_final)) begin
        frame_count <= 8'd0;
        frame_ptr <= frame_ptr + 3'd1;
      end else if (good) begin
        frame_count <= frame_count + 8'd1;
      end
    end
  end

  assign snap_write = snap_write_q;
  assign snap_write_addr = snap_write_addr_q;
  assign framing_error = framing_error_q;

  // reader, cut through behind the writes, then the calibration slot
  reg       calibrating;
  reg [7:0] read_count;
  reg       read_valid_q;
  reg [8:0] read_addr_q;
  reg [7:0] read_weight_addr_q;
  reg [3:0] read_cell_q;
  reg [3:0] read_pair_q;
  reg       read_end_q;
  reg       read_cal_q;
  reg       read_discard_q;
  reg       release_q;
  reg [1:0] release_slot_q;
  reg       slot_release_q;
  reg [1:0] slot_release_slot_q;

  wire [1:0] read_index = read_ptr[1:0];
  wire       read_framed = read_ptr != frame_ptr;
  wire       read_discarded = read_framed & ctx_discard[read_index];
  wire [7:0] read_limit = read_framed ? 8'd144 : frame_count;
  wire       read_reference = ctx_reference[read_index];
  wire       read_half = ctx_half[read_index];
  wire [1:0] read_slot = ctx_slot[read_index * 2 +: 2];

  wire issue_main = ~calibrating & ~read_discarded & (read_count < read_limit);
  wire issue_cal = calibrating;
  wire issue_discard = ~calibrating & read_discarded;
  wire main_last = read_count == 8'd143;
  wire cal_last = read_count[3:0] == 4'd15;
  wire finish = issue_discard | (issue_main & main_last & ~read_reference) | (issue_cal & cal_last);
  wire release_half = finish & ctx_started[read_index];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calibrating <= 1'b0;
      read_count <= 8'd0;
      read_ptr <= 3'd0;
      read_valid_q <= 1'b0;
      read_addr_q <= 9'd0;
      read_weight_addr_q <= 8'd0;
      read_cell_q <= 4'd0;
      read_pair_q <= 4'd0;
      read_end_q <= 1'b0;
      read_cal_q <= 1'b0;
      read_discard_q <= 1'b0;
      release_q <= 1'b0;
      release_slot_q <= 2'd0;
      slot_release_q <= 1'b0;
      slot_release_slot_q <= 2'd0;
    end else begin
      read_valid_q <= issue_main | issue_cal;
      read_end_q <= issue_discard | (issue_main & main_last);
      read_cal_q <= issue_cal;
      read_discard_q <= issue_discard;

      if (issue_main | issue_cal) begin
        read_addr_q <= {read_half, calibrating ? 4'd0 : read_count[7:4], read_count[3:0]};
        read_weight_addr_q <= {2'b00, read_slot, read_count[3:0]};
        read_cell_q <= calibrating ? 4'd0 : read_count[7:4];
        read_pair_q <= read_count[3:0];
      end

      if (finish) begin
        calibrating <= 1'b0;
        read_count <= 8'd0;
        read_ptr <= read_ptr + 3'd1;
      end else if (issue_main & main_last) begin
        calibrating <= 1'b1;
        read_count <= 8'd0;
      end else if (issue_main | issue_cal) begin
        read_count <= read_count + 8'd1;
      end

      // the slot is released one cycle after its last weight read, so that a
      // weight write to it cannot meet that read
      release_q <= finish;
      if (finish) begin
        release_slot_q <= read_slot;
      end
      slot_release_q <= release_q;
      if (release_q) begin
        slot_release_slot_q <= release_slot_q;
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_addr = read_addr_q;
  assign read_weight_addr = read_weight_addr_q;
  assign read_cell = read_cell_q;
  assign read_pair = read_pair_q;
  assign read_end = read_end_q;
  assign read_cal = read_cal_q;
  assign read_discard = read_discard_q;
  assign slot_release = slot_release_q;
  assign slot_release_slot = slot_release_slot_q;

  // halves, contexts and the remaining pointers
  integer index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      ctx_discard <= 4'd0;
      ctx_half <= 4'd0;
      ctx_started <= 4'd0;
      tail_ptr <= 3'd0;
      sent_ptr <= 3'd0;
      head_ptr <= 3'd0;
    end else begin
      for (index = 0; index < 2; index = index + 1) begin
        if (allocate & (free_half == index)) begin
          half_busy[index] <= 1'b1;
        end else if (release_half & (read_half == index)) begin
          half_busy[index] <= 1'b0;
        end
      end

      for (index = 0; index < 4; index = index + 1) begin
        if (context_push & (tail_ptr[1:0] == index)) begin
          ctx_discard[index] <= 1'b0;
          ctx_started[index] <= 1'b0;
        end else begin
          if (allocate & (frame_index == index)) begin
            ctx_half[index] <= free_half;
            ctx_started[index] <= 1'b1;
          end
          if (broken & (frame_index == index)) begin
            ctx_discard[index] <= 1'b1;
          end
        end
      end

      if (context_push) begin
        tail_ptr <= tail_ptr + 3'd1;
      end
      if (request_sent) begin
        sent_ptr <= sent_ptr + 3'd1;
      end
      if (result_valid) begin
        head_ptr <= head_ptr + 3'd1;
      end
    end
  end

  // each context's request fields on a clock of its own; the gates stay open
  // in reset so that a simulation starting in reset still loads the reset values
  genvar place;
  generate
    for (place = 0; place < 4; place = place + 1) begin : context_place
      wire request_clk;
      reg [7:0] track;
      reg [1:0] slot;
      reg       reference;

      ojai_clock_gate u_request_gate (.clk(clk), .enable((context_push & (tail_ptr[1:0] == place)) | !rst_n),
        .test_enable(scan_en), .gated_clk(request_clk));

      always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
          track <= 8'd0;
          slot <= 2'd0;
          reference <= 1'b0;
        end else begin
          track <= context_track;
          slot <= context_slot;
          reference <= context_reference;
        end
      end

      assign ctx_track[place * 8 +: 8] = track;
      assign ctx_slot[place * 2 +: 2] = slot;
      assign ctx_reference[place] = reference;
    end
  endgenerate

  assign result_track = ctx_track[head_ptr[1:0] * 8 +: 8];

endmodule
