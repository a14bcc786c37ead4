module ojai_sequencer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         ctrl_enable,
  output wire         status_outstanding,

  input  wire         commit_valid,
  input  wire [7:0]   commit_track,
  input  wire         commit_active,

  output wire         track_seq_req,
  output wire [7:0]   track_seq_addr,
  input  wire         track_seq_gnt,
  input  wire [127:0] track_rdata,

  output wire         job_valid,
  input  wire         job_ready,
  output wire [1:0]   job_slot,
  output wire [4:0]   job_bin,
  output wire         job_reference,
  input  wire         weight_issue,
  input  wire         weight_busy,
  output wire         rewind,
  output wire [3:0]   rewind_slots,

  output wire         request_valid,
  input  wire         request_ready,
  output wire [31:0]  request_data,
  output wire [1:0]   request_slot,
  output wire         request_reference,

  input  wire         completion_valid,
  input  wire         completion_discard,
  input  wire         credit_return,

  output wire [11:0]  head_range_bin,
  output wire [11:0]  head_doppler_bin,
  output wire [4:0]   head_bin,
  output wire         head_reference,
  output wire         head_dirty
);

  localparam SCAN_FIND    = 3'd0;
  localparam SCAN_CHECK   = 3'd1;
  localparam SCAN_READ    = 3'd2;
  localparam SCAN_CAPTURE = 3'd3;
  localparam SCAN_FORM    = 3'd4;

  wire [255:0] track_active;
  reg  [2:0]   scan_state;
  reg  [7:0]   scan_index;
  reg  [7:0]   candidate;
  reg  [7:0]   last_track;
  reg  [2:0]   credits;

  reg  [2:0]   allocate_count;
  reg  [2:0]   job_count;
  reg  [2:0]   weight_count;
  reg  [2:0]   request_count;
  reg  [2:0]   head_count;

  reg  [3:0]   context_valid;
  reg  [3:0]   context_dirty;
  reg          rewind_pending;
  wire [7:0]   context_track [0:3];
  wire [11:0]  context_range [0:3];
  wire [11:0]  context_doppler [0:3];
  wire [4:0]   context_bin [0:3];
  wire [3:0]   context_reference;

  reg  [11:0]  read_range;
  reg  [11:0]  read_doppler;
  reg          read_reference;
  reg  [4:0]   read_bin;

  // one group of 16 tracks per cycle, from the scan index upwards
  wire [15:0] group_active = track_active[{scan_index[7:4], 4'd0} +: 16];
  wire [15:0] group_mask = 16'hffff << scan_index[3:0];
  wire [15:0] group_hits = group_active & group_mask;
  reg  [3:0]  group_first;
  integer bit_index;
  always @(*) begin
    group_first = 4'd0;
    for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
      if (group_hits[bit_index])
        group_first = bit_index[3:0];
  end

  // live contexts of the candidate and of a committed track
  reg        candidate_busy;
  reg  [3:0] commit_match;
  integer context_index;
  always @(*) begin
    candidate_busy = 1'b0;
    commit_match = 4'd0;
    for (context_index = 0; context_index < 4; context_index = context_index + 1) begin
      if (context_valid[context_index] && (context_track[context_index] == candidate))
        candidate_busy = 1'b1;
      if (commit_valid && context_valid[context_index] && (context_track[context_index] == commit_track))
        commit_match[context_index] = 1'b1;
    end
  end

  wire [1:0] allocate_slot = allocate_count[1:0];
  wire [1:0] head_slot = head_count[1:0];
  wire [1:0] request_pointer = request_count[1:0];

  // gates prepared but not requested, and those of them with a weight job
  wire [2:0] prepared_count = allocate_count - request_count;
  wire [2:0] formed_count = job_count - request_count;
  reg  [3:0] prepared;
  reg  [3:0] formed;
  integer slot_index;
  always @(*) begin
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
      prepared[slot_index] = {1'b0, slot_index[1:0] - request_pointer} < prepared_count;
      formed[slot_index] = {1'b0, slot_index[1:0] - request_pointer} < formed_count;
    end
  end

  // A commit to a track whose gate is prepared but not requested drops every
  // prepared gate, and the scan prepares them again from the committed state.
  // The drop waits for a running weight job and for the scan to leave the read
  assign rewind = rewind_pending && !weight_busy && ((scan_state == SCAN_FIND) || (scan_state == SCAN_CHECK));
  assign rewind_slots = rewind ? formed : 4'd0;
  wire rewind_scan = rewind && (prepared_count != 3'd0);
  wire [7:0] rewind_track = context_track[request_pointer];

  wire issue_ready = ctrl_enable && !rewind_pending && !candidate_busy && (credits != 3'd0) && !context_valid[allocate_slot];
  wire allocate = (scan_state == SCAN_READ) && track_seq_gnt;
  wire request_taken = request_valid && request_ready;

  // a gate is formed two cycles after its allocation
  wire forming = (scan_state == SCAN_CAPTURE) || (scan_state == SCAN_FORM);
  wire [2:0] form_count = allocate_count - {2'd0, forming};

  assign track_seq_req = (scan_state == SCAN_READ);
  assign track_seq_addr = candidate;

  // scan and state read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_FIND;
      scan_index <= 8'd0;
    end else if (rewind_scan) begin
      scan_index <= rewind_track;
      scan_state <= SCAN_FIND;
    end else begin
      case (scan_state)
        SCAN_FIND: begin
          if (commit_valid)
            scan_index <= last_track + 8'd1;
          else if (group_hits != 16'd0) begin
            scan_state <= SCAN_CHECK;
          end else
            scan_index <= {scan_index[7:4] + 4'd1, 4'd0};
        end
        SCAN_CHECK: begin
          if (commit_valid) begin
            scan_index <= last_track + 8'd1;
            scan_state <= SCAN_FIND;
          end else if (issue_ready)
            scan_state <= SCAN_READ;
        end
        SCAN_READ: begin
          if (track_seq_gnt) begin
            scan_state <= SCAN_CAPTURE;
          end
        end
        SCAN_CAPTURE: scan_state <= SCAN_FORM;
        default: begin
          scan_index <= last_track + 8'd1;
          scan_state <= SCAN_FIND;
        end
      endcase
    end
  end

  // candidate and last track on clocks of their own; the gates stay open in
  // reset so that a simulation starting in reset still loads the reset values
  wire candidate_clk;
  wire last_clk;

  ojai_clock_gate u_candidate_gate (.clk(clk), .enable(((scan_state == SCAN_FIND) && !commit_valid && (group_hits != 16'd0)) || !rst_n),
    .test_enable(scan_en), .gated_clk(candidate_clk));
  ojai_clock_gate u_last_gate (.clk(clk), .enable(allocate || rewind_scan || !rst_n), .test_enable(scan_en),
    .gated_clk(last_clk));

  always @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n)
      candidate <= 8'd0;
    else
      candidate <= {scan_index[7:4], group_first};
  end

  always @(posedge last_clk or negedge rst_n) begin
    if (!rst_n)
      last_track <= 8'hff;
    else if (rewind_scan)
      last_track <= rewind_track - 8'd1;
    else
      last_track <= candidate;
  end

  // the state word loads in the capture state alone, so the form state must
  // directly follow the capture
  wire [2:0] read_azimuth = track_rdata[47:45];
  wire [1:0] read_elevation = track_rdata[95:94];
  wire read_clk;

  ojai_clock_gate u_read_gate (.clk(clk), .enable(scan_state == SCAN_CAPTURE), .test_enable(scan_en), .gated_clk(read_clk));

  always @(posedge read_clk) begin
    read_range <= track_rdata[15:4];
    read_doppler <= track_rdata[79:68];
    read_reference <= track_rdata[113];
    // steering bin: the reference's own, else the cell holding the predicted angles
    read_bin <= track_rdata[113] ? track_rdata[118:114] :
                {~read_elevation[1], read_elevation[0], ~read_azimuth[2], read_azimuth[1:0]};
  end

  // active bits, set or cleared by row and column
  wire [15:0] commit_row = commit_valid ? (16'd1 << commit_track[7:4]) : 16'd0;
  wire [15:0] commit_column = 16'd1 << commit_track[3:0];
  wire [15:0] set_column = commit_active ? commit_column : 16'd0;
  wire [15:0] clear_column = commit_active ? 16'd0 : commit_column;
  // each row clocked only by a commit to it; the gates stay open in reset so
  // that a simulation starting in reset still loads the reset values
  genvar row;
  generate
    for (row = 0; row < 16; row = row + 1) begin : active_row
      wire row_clk;
      ojai_clock_gate u_row_gate (.clk(clk), .enable(commit_row[row] | !rst_n), .test_enable(scan_en), .gated_clk(row_clk));
      reg [15:0] active;
      always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n)
          active <= 16'd0;
        else
          active <= (active & ~clear_column) | set_column;
      end
      assign track_active[16 * row +: 16] = active;
    end
  endgenerate

  // gate contexts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 4'd0;
      context_dirty <= 4'd0;
      rewind_pending <= 1'b0;
      credits <= 3'd4;
      allocate_count <= 3'd0;
      job_count <= 3'd0;
      weight_count <= 3'd0;
      request_count <= 3'd0;
      head_count <= 3'd0;
    end else begin
      context_dirty <= context_dirty | commit_match;
      rewind_pending <= !rewind && (rewind_pending || ((commit_match & prepared) != 4'd0));
      if (completion_valid) begin
        context_valid[head_slot] <= 1'b0;
        head_count <= head_count + 3'd1;
      end

      if (rewind) begin
        context_valid <= context_valid & ~prepared & ~({3'd0, completion_valid} << head_slot);
        allocate_count <= request_count;
        job_count <= request_count;
        weight_count <= request_count;
        credits <= credits + prepared_count + {2'd0, credit_return} + {2'd0, completion_valid && completion_discard};
      end else begin
        if (allocate) begin
          context_valid[allocate_slot] <= 1'b1;
          context_dirty[allocate_slot] <= 1'b0;
          allocate_count <= allocate_count + 3'd1;
        end

        credits <= credits - {2'd0, allocate} + {2'd0, credit_return} + {2'd0, completion_valid && completion_discard};

        if (job_ready)
          job_count <= job_count + 3'd1;
        if (weight_issue)
          weight_count <= weight_count + 3'd1;
      end
      if (request_taken)
        request_count <= request_count + 3'd1;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : context_slot
      wire track_clk;
      wire form_clk;
      ojai_clock_gate u_track_gate (.clk(clk), .enable(allocate && (allocate_slot == slot)), .test_enable(scan_en), .gated_clk(track_clk));
      ojai_clock_gate u_form_gate (.clk(clk), .enable((scan_state == SCAN_FORM) && (form_count[1:0] == slot)), .test_enable(scan_en), .gated_clk(form_clk));
      reg [7:0]  track;
      reg [11:0] range;
      reg [11:0] doppler;
      reg [4:0]  bin;
      reg        reference;
      always @(posedge track_clk)
        track <= candidate;
      always @(posedge form_clk) begin
        range <= read_range;
        doppler <= read_doppler;
        bin <= read_bin;
        reference <= read_reference;
      end
      assign context_track[slot] = track;
      assign context_range[slot] = range;
      assign context_doppler[slot] = doppler;
      assign context_bin[slot] = bin;
      assign context_reference[slot] = reference;
    end
  endgenerate

  assign job_valid = (form_count != job_count) && !rewind_pending;
  assign job_slot = job_count[1:0];
  assign job_bin = context_bin[job_slot];
  assign job_reference = context_reference[job_slot];

  assign request_valid = (weight_count != request_count) && ctrl_enable && !rewind_pending;
  assign request_slot = request_pointer;
  assign request_reference = context_reference[request_pointer];
  assign request_data = {context_track[request_pointer], context_doppler[request_pointer], context_range[request_pointer]};

  assign head_range_bin = context_range[head_slot];
  assign head_doppler_bin = context_doppler[head_slot];
  assign head_bin = context_bin[head_slot];
  assign head_reference = context_reference[head_slot];
  assign head_dirty = context_dirty[head_slot];

  assign status_outstanding = (request_count != head_count);

  // form right after capture
  always @(posedge clk) begin
    if (rst_n && (scan_state == SCAN_FORM))
      form_after_capture : assert (($past(scan_state) == SCAN_CAPTURE) && ($past(scan_state, 2) == SCAN_READ));
  end

endmodule
