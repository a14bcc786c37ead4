`timescale 1ns / 1ps

module accumulate_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg        rst_n = 1'b0;
  reg        product_valid = 1'b0;
  reg [32:0] product_re = 33'd0;
  reg [32:0] product_im = 33'd0;
  reg [3:0]  product_cell = 4'd0;
  reg [3:0]  product_pair = 4'd0;
  reg        product_end = 1'b0;
  reg        product_cal = 1'b0;
  reg        product_discard = 1'b0;

  wire        beam_valid;
  wire [3:0]  beam_cell;
  wire        beam_end;
  wire        beam_discard;
  wire [36:0] beam [0:5];

  wire        release_beam_valid;
  wire [3:0]  release_beam_cell;
  wire        release_beam_end;
  wire        release_beam_discard;
  wire [36:0] release_beam [0:5];

  ojai_accumulate dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .product_valid(product_valid),
    .product_re(product_re),
    .product_im(product_im),
    .product_cell(product_cell),
    .product_pair(product_pair),
    .product_end(product_end),
    .product_cal(product_cal),
    .product_discard(product_discard),
    .beam_valid(beam_valid),
    .beam_cell(beam_cell),
    .beam_end(beam_end),
    .beam_discard(beam_discard),
    .sum_re(beam[0]),
    .sum_im(beam[1]),
    .az_re(beam[2]),
    .az_im(beam[3]),
    .el_re(beam[4]),
    .el_im(beam[5])
  );

  ojai_accumulate_release release_unit (
    .clk(clk),
    .rst_n(rst_n),
    .product_valid(product_valid),
    .product_re(product_re),
    .product_im(product_im),
    .product_cell(product_cell),
    .product_pair(product_pair),
    .product_end(product_end),
    .product_cal(product_cal),
    .product_discard(product_discard),
    .beam_valid(release_beam_valid),
    .beam_cell(release_beam_cell),
    .beam_end(release_beam_end),
    .beam_discard(release_beam_discard),
    .sum_re(release_beam[0]),
    .sum_im(release_beam[1]),
    .az_re(release_beam[2]),
    .az_im(release_beam[3]),
    .el_re(release_beam[4]),
    .el_im(release_beam[5])
  );

  integer errors = 0;
  integer cycle = 0;
  integer lockstep_checks = 0;
  integer model_checks = 0;
  integer part;

  task report_error(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  reg        model_due = 1'b0;
  reg [36:0] expected [0:5];

  // both units after each edge, and the model's beams after a last product
  task check_outputs;
    begin
      lockstep_checks = lockstep_checks + 1;
      if (beam_valid !== release_beam_valid || beam_end !== release_beam_end
          || beam_discard !== release_beam_discard) begin
        report_error("beam flags differ from release 1.1");
      end
      if (beam_cell !== release_beam_cell) begin
        report_error("beam_cell differs from release 1.1");
      end
      for (part = 0; part < 6; part = part + 1) begin
        if (beam[part] !== release_beam[part]) begin
          $display("ERROR cycle %0d: beam part %0d %h differs from release 1.1 %h", cycle, part, beam[part],
                   release_beam[part]);
          errors = errors + 1;
        end
      end
      if (model_due) begin
        model_checks = model_checks + 1;
        if (beam_valid !== 1'b1) begin
          report_error("no beam_valid after the last product");
        end
        for (part = 0; part < 6; part = part + 1) begin
          if (beam[part] !== expected[part]) begin
            $display("ERROR cycle %0d: beam part %0d %h, model %h", cycle, part, beam[part], expected[part]);
            errors = errors + 1;
          end
        end
      end
    end
  endtask

  // driver
  reg [8*256-1:0] folder;
  integer fd;
  integer code;
  integer reset_level;
  integer valid;
  integer cal;
  integer end_flag;
  integer discard_flag;
  integer cell_index;
  integer pair_index;
  integer check;
  reg [32:0] value_re;
  reg [32:0] value_im;
  reg [36:0] value [0:5];
  integer index;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "accumulate_sim: no +vectors=FOLDER");
    end
    fd = $fopen({folder, "/cycles.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "accumulate_sim: no cycles.txt in %0s", folder);
    end
    repeat (2) @(negedge clk);

    code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", reset_level, valid, cal, end_flag, discard_flag,
                   cell_index, pair_index, value_re, value_im, check);
    while (code == 10) begin
      for (index = 0; index < 6; index = index + 1) begin
        code = $fscanf(fd, "%h", value[index]);
      end
      if (code != 1) begin
        $fatal(1, "accumulate_sim: short line at cycle %0d", cycle);
      end
      rst_n = reset_level[0];
      product_valid = valid[0];
      product_cal = cal[0];
      product_end = end_flag[0];
      product_discard = discard_flag[0];
      product_cell = cell_index[3:0];
      product_pair = pair_index[3:0];
      product_re = value_re;
      product_im = value_im;
      @(negedge clk);
      cycle = cycle + 1;
      model_due = check[0];
      for (index = 0; index < 6; index = index + 1) begin
        expected[index] = value[index];
      end
      check_outputs();
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", reset_level, valid, cal, end_flag, discard_flag,
                     cell_index, pair_index, value_re, value_im, check);
    end
    $fclose(fd);

    rst_n = 1'b1;
    product_valid = 1'b0;
    @(negedge clk);
    cycle = cycle + 1;
    model_due = 1'b0;
    check_outputs();
    $display("cycles %0d, lockstep checks %0d, model checks %0d", cycle, lockstep_checks, model_checks);
    if (cycle < 1000 || model_checks == 0) begin
      report_error("a vector or a check did not run");
    end
    if (errors != 0) begin
      $fatal(1, "accumulate_sim: FAIL, %0d errors", errors);
    end
    $display("accumulate_sim: PASS");
    $finish;
  end

endmodule
