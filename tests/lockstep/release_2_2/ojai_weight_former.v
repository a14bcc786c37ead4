module ojai_weight_former (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        ctrl_enable,
  input  wire        ctrl_cal_enable,
  input  wire        ctrl_bank_select,
  output wire        status_active_bank,
  output wire        status_cal_pending,

  input  wire        job_valid,
  output wire        job_ready,
  input  wire [1:0]  job_slot,
  input  wire [4:0]  job_bin,
  input  wire        job_reference,
  output reg         weight_issue,

  output reg         weight_write,
  output wire [7:0]  weight_addr,
  output reg  [31:0] weight_data0,
  output reg  [31:0] weight_data1,

  input  wire        request_valid,
  input  wire        request_ready,
  input  wire        slot_release,
  input  wire [1:0]  slot_release_slot,
  input  wire        result_valid,
  input  wire        result_discard,

  output wire        steer_req,
  output wire [8:0]  steer_addr,
  input  wire        steer_gnt,
  input  wire [63:0] steer_rdata,

  output wire        cal_req,
  output wire        cal_write,
  output wire [5:0]  cal_addr,
  output wire [63:0] cal_wdata,
  input  wire        cal_gnt,
  input  wire [63:0] cal_rdata,

  output reg         pass_start,
  output reg         pass_skip,
  output wire        pass_bank,
  input  wire        pass_ready,
  input  wire        pass_centre_ok,
  input  wire        pass_done,

  input  wire        pass_table_req,
  input  wire        pass_table_write,
  input  wire [5:0]  pass_table_addr,
  input  wire [63:0] pass_table_wdata,

  input  wire        multiply_valid,
  input  wire        multiply_conjugate,
  input  wire [31:0] multiply_a,
  input  wire [31:0] multiply_b,
  output wire [31:0] multiply_result
);

  localparam ENGINE_IDLE   = 2'd0;
  localparam ENGINE_WEIGHT = 2'd1;
  localparam ENGINE_PASS   = 2'd2;

  reg  [1:0] engine_state;
  reg  [2:0] weight_count;
  reg  [2:0] pass_count;
  reg  [1:0] result_count;
  reg  [2:0] request_count;
  reg  [3:0] slot_busy;
  reg  [3:0] gate_reference;
  reg  [3:0] gate_bank;
  reg  [3:0] gate_discarded;
  reg        active_bank;

  // weight job registers
  reg  [1:0] job_slot_held;
  reg  [4:0] job_bin_held;
  reg        job_bank_held;
  reg  [5:0] read_index;
  reg        read_valid;
  reg  [4:0] read_channel;
  reg        capture_valid;
  reg  [4:0] capture_channel;
  reg  [31:0] steer_capture_low;
  reg  [31:0] steer_capture_high;
  reg  [31:0] coef_capture;

  // shared multiplier pipeline
  reg        operand_valid;
  reg        operand_conjugate;
  reg  [4:0] operand_channel;
  reg  signed [15:0] operand_a_re;
  reg  signed [15:0] operand_a_im;
  reg  signed [15:0] operand_b_re;
  reg  signed [15:0] operand_b_im;
  reg        product_valid;
  reg        product_conjugate;
  reg  [4:0] product_channel;
  reg  signed [31:0] product_rr;
  reg  signed [31:0] product_ii;
  reg  signed [31:0] product_ri;
  reg  signed [31:0] product_ir;
  reg        result_ready;
  reg  [4:0] result_channel;
  reg  [15:0] result_re;
  reg  [15:0] result_im;
  reg  [31:0] even_weight;
  reg  [5:0]  weight_word;

  // job order
  wire [2:0] jobs_ahead = weight_count - pass_count;
  wire [1:0] pass_slot = pass_count[1:0];
  wire weight_allowed = (jobs_ahead[2:1] == 2'b00) && !slot_busy[job_slot];
  wire pass_allowed = (jobs_ahead != 3'd0) && ((jobs_ahead == 3'd2) || !ctrl_enable);
  wire engine_idle = (engine_state == ENGINE_IDLE);
  wire start_weight = engine_idle && job_valid && weight_allowed && ctrl_enable;
  // the calibrator drops pass_ready on the cycle after a skip, so no pass is
  // resolved on that cycle, or the next one would start on the skipped gate's products
  wire pass_front = engine_idle && !start_weight && pass_allowed && !pass_skip;

  // a pass is resolved once its gate is known to be plain, discarded or measured
  wire pass_plain = !gate_reference[pass_slot];
  wire pass_dropped = gate_discarded[pass_slot];
  wire pass_runs = ctrl_cal_enable && (gate_bank[pass_slot] == ctrl_bank_select) && pass_centre_ok;
  wire resolve_skip = pass_front && (pass_plain || pass_dropped || (pass_ready && !pass_runs));
  wire resolve_run = pass_front && !pass_plain && !pass_dropped && pass_ready && pass_runs;

  wire weight_reading = (engine_state == ENGINE_WEIGHT) && !read_index[5];
  wire weight_result = result_ready && (engine_state == ENGINE_WEIGHT);
  wire weight_last = weight_result && (result_channel == 5'd31);

  assign job_ready = start_weight;
  assign status_active_bank = active_bank;
  // passes of requested gates; a gate held back by CTRL.enable may already have been skipped
  wire [2:0] passes_behind = request_count - pass_count;
  assign status_cal_pending = (passes_behind != 3'd0) && (passes_behind <= 3'd4);
  assign pass_bank = gate_bank[pass_slot];

  // engine control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      weight_count <= 3'd0;
      pass_count <= 3'd0;
      active_bank <= 1'b0;
      pass_start <= 1'b0;
      pass_skip <= 1'b0;
      weight_issue <= 1'b0;
    end else begin
      pass_start <= resolve_run;
      pass_skip <= resolve_skip && !pass_plain && !pass_dropped;
      // the gate is requested while its job still runs: at a map latency of 1
      // the lanes read weight word 15 two cycles after it is written
      weight_issue <= weight_reading && (read_index == 6'd17);

      if (start_weight || resolve_run || resolve_skip)
        active_bank <= ctrl_bank_select;

      case (engine_state)
        ENGINE_IDLE: begin
          if (start_weight)
            engine_state <= ENGINE_WEIGHT;
          else if (resolve_run)
            engine_state <= ENGINE_PASS;
          if (resolve_skip)
            pass_count <= pass_count + 3'd1;
        end
        ENGINE_WEIGHT: begin
          if (weight_last) begin
            engine_state <= ENGINE_IDLE;
            weight_count <= weight_count + 3'd1;
          end
        end
        default: begin
          if (pass_done) begin
            engine_state <= ENGINE_IDLE;
            pass_count <= pass_count + 3'd1;
          end
        end
      endcase
    end
  end

  // per-gate flags, indexed by weight slot
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      gate_reference <= 4'd0;
      gate_bank <= 4'd0;
      gate_discarded <= 4'd0;
      result_count <= 2'd0;
      request_count <= 3'd0;
    end else begin
      if (request_valid && request_ready)
        request_count <= request_count + 3'd1;
      if (slot_release)
        slot_busy[slot_release_slot] <= 1'b0;
      if (result_valid) begin
        result_count <= result_count + 2'd1;
        if (result_discard)
          gate_discarded[result_count] <= 1'b1;
      end
      if (start_weight) begin
        slot_busy[job_slot] <= 1'b1;
        gate_reference[job_slot] <= job_reference;
        gate_bank[job_slot] <= ctrl_bank_select;
        gate_discarded[job_slot] <= 1'b0;
      end
    end
  end

  // weight job reads: coefficient every cycle, steering word every other cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 6'd0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_ready <= 1'b0;
      weight_write <= 1'b0;
    end else begin
      if (start_weight)
        read_index <= 6'd0;
      else if (weight_reading && cal_gnt && (read_index[0] || steer_gnt))
        read_index <= read_index + 6'd1;
      read_valid <= weight_reading && cal_gnt && (read_index[0] || steer_gnt);
      capture_valid <= read_valid;
      operand_valid <= capture_valid || multiply_valid;
      product_valid <= operand_valid;
      result_ready <= product_valid;
      weight_write <= weight_result && result_channel[0];
    end
  end

  assign steer_req = weight_reading && !read_index[0];
  assign steer_addr = {job_bin_held, read_index[4:1]};
  assign cal_req = weight_reading || pass_table_req;
  assign cal_write = !weight_reading && pass_table_write;
  assign cal_addr = weight_reading ? {job_bank_held, read_index[4:0]} : pass_table_addr;
  assign cal_wdata = pass_table_wdata;

  // datapath on the gated clock, held registers on gates of their own
  wire gated_clk;
  wire datapath_enable = !engine_idle || start_weight || resolve_run;
  wire coef_load = datapath_enable && read_valid;
  wire steer_load = coef_load && !read_channel[0];
  wire job_clk;
  wire coef_clk;
  wire steer_clk;

  ojai_clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  ojai_clock_gate u_job_gate (
    .clk(clk),
    .enable(start_weight),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  ojai_clock_gate u_coef_gate (
    .clk(clk),
    .enable(coef_load),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  ojai_clock_gate u_steer_gate (
    .clk(clk),
    .enable(steer_load),
    .test_enable(scan_en),
    .gated_clk(steer_clk)
  );

  always @(posedge job_clk) begin
    job_slot_held <= job_slot;
    job_bin_held <= job_bin;
    job_bank_held <= ctrl_bank_select;
  end

  always @(posedge gated_clk) begin
    read_channel <= read_index[4:0];
    capture_channel <= read_channel;
  end

  // the read captures take the macro outputs with no logic in front
  always @(posedge coef_clk)
    coef_capture <= cal_rdata[31:0];

  always @(posedge steer_clk) begin
    steer_capture_low <= steer_rdata[31:0];
    steer_capture_high <= steer_rdata[63:32];
  end

  // cmul: operands, products, rounded and saturated sums
  wire [31:0] operand_a_next = capture_valid ? (capture_channel[0] ? steer_capture_high : steer_capture_low) : multiply_a;
  wire [31:0] operand_b_next = capture_valid ? coef_capture : multiply_b;

  wire signed [32:0] sum_re = product_conjugate ?
    ({product_rr[31], product_rr} + {product_ii[31], product_ii} + 33'sd16384) :
    ({product_rr[31], product_rr} - {product_ii[31], product_ii} + 33'sd16384);
  wire signed [32:0] sum_im = product_conjugate ?
    ({product_ir[31], product_ir} - {product_ri[31], product_ri} + 33'sd16384) :
    ({product_ri[31], product_ri} + {product_ir[31], product_ir} + 33'sd16384);
  wire [17:0] scaled_re = sum_re[32:15];
  wire [17:0] scaled_im = sum_im[32:15];

  function [15:0] saturate;
    input [17:0] value;
    begin
      if (!value[17] && (value[16:15] != 2'b00))
        saturate = 16'h7fff;
      else if (value[17] && (value[16:15] != 2'b11))
        saturate = 16'h8000;
      else
        saturate = value[15:0];
    end
  endfunction

  always @(posedge gated_clk) begin
    operand_conjugate <= !capture_valid && multiply_conjugate;
    operand_channel <= capture_channel;
    operand_a_re <= operand_a_next[15:0];
    operand_a_im <= operand_a_next[31:16];
    operand_b_re <= operand_b_next[15:0];
    operand_b_im <= operand_b_next[31:16];

    product_conjugate <= operand_conjugate;
    product_channel <= operand_channel;
    product_rr <= operand_a_re * operand_b_re;
    product_ii <= operand_a_im * operand_b_im;
    product_ri <= operand_a_re * operand_b_im;
    product_ir <= operand_a_im * operand_b_re;

    result_channel <= product_channel;
    result_re <= saturate(scaled_re);
    result_im <= saturate(scaled_im);
  end

  // weight words, even channel first
  wire even_clk;
  wire word_clk;

  ojai_clock_gate u_even_gate (
    .clk(clk),
    .enable(weight_result && !result_channel[0]),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  ojai_clock_gate u_word_gate (
    .clk(clk),
    .enable(weight_result && result_channel[0]),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always @(posedge even_clk)
    even_weight <= {result_im, result_re};

  always @(posedge word_clk) begin
    weight_word <= {job_slot_held, result_channel[4:1]};
    weight_data0 <= even_weight;
    weight_data1 <= {result_im, result_re};
  end

  assign multiply_result = {result_im, result_re};
  assign weight_addr = {2'b00, weight_word};

endmodule
