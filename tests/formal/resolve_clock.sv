module resolve_clock_proof (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        ctrl_enable,
  input wire        ctrl_cal_enable,
  input wire        ctrl_bank_select,
  input wire        job_valid,
  input wire [1:0]  job_slot,
  input wire [4:0]  job_bin,
  input wire        job_reference,
  input wire        rewind,
  input wire [3:0]  rewind_slots,
  input wire        request_valid,
  input wire        request_ready,
  input wire        slot_release,
  input wire [1:0]  slot_release_slot,
  input wire        result_valid,
  input wire        result_discard,
  input wire        steer_gnt,
  input wire [63:0] steer_rdata,
  input wire        cal_gnt,
  input wire [63:0] cal_rdata,
  input wire [63:0] pass_table_wdata,
  input wire [31:0] multiply_a,
  input wire [31:0] multiply_b,
  input wire        centre_valid,
  input wire [4:0]  centre_shift,
  input wire [17:0] centre_sum_re,
  input wire [17:0] centre_sum_im,
  input wire [35:0] centre_power,
  input wire        cal_valid,
  input wire [3:0]  cal_pair,
  input wire [32:0] cal_product0_re,
  input wire [32:0] cal_product0_im,
  input wire [32:0] cal_product1_re,
  input wire [32:0] cal_product1_im,
  input wire [31:0] cal_threshold,
  input wire [2:0]  cal_shift,
  input wire [7:0]  cal_step
);

  wire        pass_start, pass_skip, pass_bank;
  wire        pass_ready, pass_centre_ok, pass_done;
  wire [6:0]  pass_step;
  wire        pass_table_req, pass_table_write;
  wire [5:0]  pass_table_addr;
  wire        multiply_valid, multiply_conjugate;
  wire [31:0] multiply_result;
  wire        weight_busy;

  ojai_weight_former u_weight_former (
    .*,
    .status_active_bank(),
    .status_cal_pending(),
    .job_ready(),
    .weight_issue(),
    .weight_write(),
    .weight_addr(),
    .weight_data0(),
    .weight_data1(),
    .steer_req(),
    .steer_addr(),
    .cal_req(),
    .cal_write(),
    .cal_addr(),
    .cal_wdata()
  );

  // the operands and table data that the calibrator sends are left free
  ojai_calibrator u_calibrator (
    .*,
    .multiply_a(),
    .multiply_b(),
    .pass_table_wdata()
  );

  // starts in reset; a step of the global clock is half a clk period
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  half_period_clock u_clock (.clk(clk));

  always @(*) begin
    assume (!scan_en);
    if (!started)
      assume (!rst_n);

    // the sequencer drops prepared jobs only while no weight job runs
    assume (!rewind || !weight_busy);
  end

  // the mutant's datapath clock enable, from the same state
  wire weighting = u_weight_former.engine_state == 2'd1;
  wire passing = u_weight_former.engine_state == 2'd2;
`ifdef WRONG_MUTANT
  // a mutant that is not equivalent: the datapath clock stopped in a pass
  wire mutant_enable = weighting || u_weight_former.start_weight || u_weight_former.resolve_run;
`else
  wire mutant_enable = !u_weight_former.engine_idle || u_weight_former.start_weight;
`endif
  wire original_only = u_weight_former.datapath_enable && !mutant_enable;

  // The flags mark the datapath registers that the mutant may hold at
  // another value. An edge that only the RTL takes marks them all, and at
  // each edge of both clocks a register takes the mark of its source.
  reg read_channel_differs = 1'b0;
  reg capture_channel_differs = 1'b0;
  reg operand_differs = 1'b0;
  reg operand_channel_differs = 1'b0;
  reg product_differs = 1'b0;
  reg product_channel_differs = 1'b0;
  reg result_differs = 1'b0;
  reg result_channel_differs = 1'b0;

  always @(posedge clk) begin
    if (original_only) begin
      read_channel_differs <= 1'b1;
      capture_channel_differs <= 1'b1;
      operand_differs <= 1'b1;
      operand_channel_differs <= 1'b1;
      product_differs <= 1'b1;
      product_channel_differs <= 1'b1;
      result_differs <= 1'b1;
      result_channel_differs <= 1'b1;
    end else if (mutant_enable) begin
      read_channel_differs <= 1'b0;
      capture_channel_differs <= read_channel_differs;
      operand_differs <= u_weight_former.capture_valid && capture_channel_differs;
      operand_channel_differs <= capture_channel_differs;
      product_differs <= operand_differs;
      product_channel_differs <= operand_channel_differs;
      result_differs <= product_differs;
      result_channel_differs <= product_channel_differs;
    end
  end

  // in a weight job the stages hold the channels read last, in order
  wire [5:0] read_index = u_weight_former.read_index;
  wire [5:0] read_channel = {1'b0, u_weight_former.read_channel};
  wire [5:0] capture_channel = {1'b0, u_weight_former.capture_channel};
  wire [5:0] operand_channel = {1'b0, u_weight_former.operand_channel};
  wire [5:0] product_channel = {1'b0, u_weight_former.product_channel};
  wire [5:0] result_channel = {1'b0, u_weight_former.result_channel};
  wire [5:0] behind_capture = {5'd0, u_weight_former.read_valid};
  wire [5:0] behind_operand = behind_capture + {5'd0, u_weight_former.capture_valid};
  wire [5:0] behind_product = behind_operand + {5'd0, u_weight_former.operand_valid};
  wire [5:0] behind_result = behind_product + {5'd0, u_weight_former.product_valid};

  wire weight_result = u_weight_former.weight_result;
  wire result_taken = u_calibrator.u_rotate_gate.enable;

  always @(*) begin
    if (started) begin
      // invariants for the induction
      assert (!u_calibrator.pass_active || passing);
      assert (weighting || (!u_weight_former.read_valid && !u_weight_former.capture_valid));
      assert (!(weighting && u_weight_former.read_valid) || read_channel + 6'd1 == read_index);
      assert (!(weighting && u_weight_former.capture_valid) || capture_channel + 6'd1 + behind_capture == read_index);
      assert (!(weighting && u_weight_former.operand_valid) || operand_channel + 6'd1 + behind_operand == read_index);
      assert (!(weighting && u_weight_former.product_valid) || product_channel + 6'd1 + behind_product == read_index);
      assert (!(weighting && u_weight_former.result_ready) || result_channel + 6'd1 + behind_result == read_index);

      // the captures load on the same edges, and no register of the
      // datapath clock is read where the mutant's may differ
      assert (!(original_only && u_weight_former.read_valid));
      assert (!(u_weight_former.read_valid && read_channel_differs));
      assert (!(weight_result && (result_differs || result_channel_differs)));
      assert (!(result_taken && result_differs));
    end
  end

endmodule
