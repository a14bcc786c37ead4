`timescale 1ns / 1ps

module merge_tb;

  // cycles from a beam to its outputs
  localparam CENTRE_DELAY = 4;
  localparam PEAK_DELAY = 6;
  localparam PEAK_HOLD = 16;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg        rst_n = 1'b0;
  reg        beam_valid = 1'b0;
  reg [3:0]  beam_cell = 4'd0;
  reg        beam_end = 1'b0;
  reg        beam_discard = 1'b0;
  reg [36:0] lane [0:11];

  wire        centre_valid;
  wire [4:0]  centre_shift;
  wire [17:0] centre_sum_re;
  wire [17:0] centre_sum_im;
  wire [35:0] centre_power;
  wire        peak_valid;
  wire        peak_discard;
  wire [3:0]  peak_cell;
  wire [4:0]  peak_shift;
  wire [35:0] peak_power;
  wire [17:0] peak_part [0:5];

  wire        release_centre_valid;
  wire [4:0]  release_centre_shift;
  wire [17:0] release_centre_sum_re;
  wire [17:0] release_centre_sum_im;
  wire [35:0] release_centre_power;
  wire        release_peak_valid;
  wire        release_peak_discard;
  wire [3:0]  release_peak_cell;
  wire [4:0]  release_peak_shift;
  wire [35:0] release_peak_power;
  wire [17:0] release_peak_part [0:5];

  ojai_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .beam_valid(beam_valid),
    .beam_cell(beam_cell),
    .beam_end(beam_end),
    .beam_discard(beam_discard),
    .lane0_sum_re(lane[0]),
    .lane0_sum_im(lane[1]),
    .lane0_az_re(lane[2]),
    .lane0_az_im(lane[3]),
    .lane0_el_re(lane[4]),
    .lane0_el_im(lane[5]),
    .lane1_sum_re(lane[6]),
    .lane1_sum_im(lane[7]),
    .lane1_az_re(lane[8]),
    .lane1_az_im(lane[9]),
    .lane1_el_re(lane[10]),
    .lane1_el_im(lane[11]),
    .centre_valid(centre_valid),
    .centre_shift(centre_shift),
    .centre_sum_re(centre_sum_re),
    .centre_sum_im(centre_sum_im),
    .centre_power(centre_power),
    .peak_valid(peak_valid),
    .peak_discard(peak_discard),
    .peak_cell(peak_cell),
    .peak_shift(peak_shift),
    .peak_power(peak_power),
    .peak_sum_re(peak_part[0]),
    .peak_sum_im(peak_part[1]),
    .peak_az_re(peak_part[2]),
    .peak_az_im(peak_part[3]),
    .peak_el_re(peak_part[4]),
    .peak_el_im(peak_part[5])
  );

  ojai_merge_release release_unit (
    .clk(clk),
    .rst_n(rst_n),
    .beam_valid(beam_valid),
    .beam_cell(beam_cell),
    .beam_end(beam_end),
    .beam_discard(beam_discard),
    .lane0_sum_re(lane[0]),
    .lane0_sum_im(lane[1]),
    .lane0_az_re(lane[2]),
    .lane0_az_im(lane[3]),
    .lane0_el_re(lane[4]),
    .lane0_el_im(lane[5]),
    .lane1_sum_re(lane[6]),
    .lane1_sum_im(lane[7]),
    .lane1_az_re(lane[8]),
    .lane1_az_im(lane[9]),
    .lane1_el_re(lane[10]),
    .lane1_el_im(lane[11]),
    .centre_valid(release_centre_valid),
    .centre_shift(release_centre_shift),
    .centre_sum_re(release_centre_sum_re),
    .centre_sum_im(release_centre_sum_im),
    .centre_power(release_centre_power),
    .peak_valid(release_peak_valid),
    .peak_discard(release_peak_discard),
    .peak_cell(release_peak_cell),
    .peak_shift(release_peak_shift),
    .peak_power(release_peak_power),
    .peak_sum_re(release_peak_part[0]),
    .peak_sum_im(release_peak_part[1]),
    .peak_az_re(release_peak_part[2]),
    .peak_az_im(release_peak_part[3]),
    .peak_el_re(release_peak_part[4]),
    .peak_el_im(release_peak_part[5])
  );

  integer errors = 0;
  integer cycle = 0;

  task report_error(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // expected values, written by the driver with the beam they belong to
  reg [4:0]  expected_centre_shift;
  reg [17:0] expected_centre_re;
  reg [17:0] expected_centre_im;
  reg [35:0] expected_centre_power;
  reg [3:0]  expected_peak_cell;
  reg [4:0]  expected_peak_shift;
  reg [35:0] expected_peak_power;
  reg [17:0] expected_peak_part [0:5];
  reg        expected_peak_discard;

  integer centre_due = -1;
  integer peak_due = -1;
  integer hold_left = 0;
  integer centre_checks = 0;
  integer peak_checks = 0;
  integer release_checks = 0;
  integer part;
  reg     release_peak_seen = 1'b0;

  reg [3:0]  held_cell;
  reg [4:0]  held_shift;
  reg [35:0] held_power;
  reg [17:0] held_part [0:5];
  reg        held_discard;
  reg [3:0]  release_cell;
  reg [4:0]  release_shift;
  reg [35:0] release_power;
  reg [17:0] release_part [0:5];
  reg        release_discard;

  // model checks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_due <= -1;
      peak_due <= -1;
      hold_left <= 0;
    end else begin
      cycle <= cycle + 1;
      if (beam_valid && beam_cell == 4'd0) begin
        centre_due <= cycle + CENTRE_DELAY;
      end
      if (beam_valid && beam_end) begin
        peak_due <= cycle + PEAK_DELAY;
      end

      if (centre_valid !== (cycle == centre_due)) begin
        report_error("centre_valid out of its cycle");
      end
      if (centre_valid === 1'b1) begin
        centre_checks <= centre_checks + 1;
        if (centre_shift !== expected_centre_shift || centre_sum_re !== expected_centre_re
            || centre_sum_im !== expected_centre_im || centre_power !== expected_centre_power) begin
          $display("ERROR cycle %0d: centre shift %0d sum %h %h power %h, expected %0d %h %h %h", cycle,
                   centre_shift, centre_sum_re, centre_sum_im, centre_power, expected_centre_shift,
                   expected_centre_re, expected_centre_im, expected_centre_power);
          errors = errors + 1;
        end
      end

      if (peak_valid !== (cycle == peak_due)) begin
        report_error("peak_valid out of its cycle");
      end
      if (peak_valid === 1'b1) begin
        peak_checks <= peak_checks + 1;
        hold_left <= PEAK_HOLD - 1;
        held_cell <= peak_cell;
        held_shift <= peak_shift;
        held_power <= peak_power;
        held_discard <= peak_discard;
        for (part = 0; part < 6; part = part + 1) begin
          held_part[part] <= peak_part[part];
        end
        if (peak_cell !== expected_peak_cell || peak_shift !== expected_peak_shift
            || peak_power !== expected_peak_power || peak_discard !== expected_peak_discard) begin
          $display("ERROR cycle %0d: peak cell %0d shift %0d power %h discard %b, expected %0d %0d %h %b", cycle,
                   peak_cell, peak_shift, peak_power, peak_discard, expected_peak_cell, expected_peak_shift,
                   expected_peak_power, expected_peak_discard);
          errors = errors + 1;
        end
        for (part = 0; part < 6; part = part + 1) begin
          if (peak_part[part] !== expected_peak_part[part]) begin
            $display("ERROR cycle %0d: peak part %0d %h, expected %h", cycle, part, peak_part[part],
                     expected_peak_part[part]);
            errors = errors + 1;
          end
        end
      end else if (hold_left > 0) begin
        hold_left <= hold_left - 1;
        if (peak_cell !== held_cell || peak_shift !== held_shift || peak_power !== held_power
            || peak_part[0] !== held_part[0] || peak_part[1] !== held_part[1] || peak_part[2] !== held_part[2]
            || peak_part[3] !== held_part[3] || peak_part[4] !== held_part[4] || peak_part[5] !== held_part[5]) begin
          report_error("peak outputs changed within 16 cycles of peak_valid");
        end
      end
    end
  end

  // lockstep with the release 1.1 unit: the same centre outputs in every
  // cycle, and the same peak outputs a cycle later. The power is left out
  // in the release unit's square stage, where it adds a new square to an old
  // one, and from a reset to the next cell's power stage, where its squares
  // can be of two cells
  reg power_unsettled = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (centre_valid !== release_centre_valid || centre_shift !== release_centre_shift
          || centre_sum_re !== release_centre_sum_re || centre_sum_im !== release_centre_sum_im) begin
        report_error("centre outputs differ from release 1.1");
      end
      if (release_unit.power_valid) begin
        power_unsettled <= 1'b0;
      end
      if (centre_power !== release_centre_power && release_unit.square_valid !== 1'b1 && !power_unsettled) begin
        report_error("centre_power differs from release 1.1");
      end
      release_peak_seen <= release_peak_valid;
      if (peak_valid !== release_peak_seen) begin
        report_error("peak_valid is not a cycle behind release 1.1");
      end
      if (release_peak_seen) begin
        release_checks <= release_checks + 1;
        if (peak_cell !== release_cell || peak_shift !== release_shift || peak_power !== release_power
            || peak_discard !== release_discard || peak_part[0] !== release_part[0]
            || peak_part[1] !== release_part[1] || peak_part[2] !== release_part[2]
            || peak_part[3] !== release_part[3] || peak_part[4] !== release_part[4]
            || peak_part[5] !== release_part[5]) begin
          report_error("peak outputs differ from release 1.1");
        end
      end
      release_cell <= release_peak_cell;
      release_shift <= release_peak_shift;
      release_power <= release_peak_power;
      release_discard <= release_peak_discard;
      for (part = 0; part < 6; part = part + 1) begin
        release_part[part] <= release_peak_part[part];
      end
    end else begin
      release_peak_seen <= 1'b0;
      power_unsettled <= 1'b1;
    end
  end

  // driver
  reg [8*256-1:0] folder;
  integer fd;
  integer code;
  integer kind;
  integer gap;
  integer reset_after;
  integer cell_index;
  integer end_flag;
  integer discard_flag;
  integer index;
  integer cells = 0;
  integer gates = 0;
  reg [36:0] value [0:11];
  reg [35:0] field [0:3];
  reg [35:0] peak_field [0:9];

  task idle_lanes;
    begin
      for (index = 0; index < 12; index = index + 1) begin
        lane[index] = {$random, $random};
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "merge_sim: no +vectors=FOLDER");
    end
    fd = $fopen({folder, "/cells.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "merge_sim: no cells.txt in %0s", folder);
    end
    idle_lanes();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    code = $fscanf(fd, "%h", kind);
    while (code == 1) begin
      if (kind == 0) begin
        code = $fscanf(fd, "%h %h %h %h %h", gap, reset_after, cell_index, end_flag, discard_flag);
        for (index = 0; index < 12; index = index + 1) begin
          code = $fscanf(fd, "%h", value[index]);
        end
        for (index = 0; index < 4; index = index + 1) begin
          code = $fscanf(fd, "%h", field[index]);
        end
        if (code != 1) begin
          $fatal(1, "merge_sim: short line after cell %0d", cells);
        end
        repeat (gap) begin
          @(negedge clk);
          idle_lanes();
        end
        @(negedge clk);
        beam_valid = 1'b1;
        beam_cell = cell_index[3:0];
        beam_end = end_flag[0];
        beam_discard = discard_flag[0];
        for (index = 0; index < 12; index = index + 1) begin
          lane[index] = value[index];
        end
        if (cell_index == 0) begin
          expected_centre_shift = field[0][4:0];
          expected_centre_re = field[1][17:0];
          expected_centre_im = field[2][17:0];
          expected_centre_power = field[3];
        end
        cells = cells + 1;
        @(negedge clk);
        beam_valid = 1'b0;
        beam_cell = $random;
        beam_end = 1'b0;
        idle_lanes();
        if (reset_after != 0) begin
          repeat (reset_after - 1) begin
            @(negedge clk);
            idle_lanes();
          end
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
        end
      end else begin
        for (index = 0; index < 10; index = index + 1) begin
          code = $fscanf(fd, "%h", peak_field[index]);
        end
        if (code != 1) begin
          $fatal(1, "merge_sim: short peak line after cell %0d", cells);
        end
        expected_peak_cell = peak_field[0][3:0];
        expected_peak_shift = peak_field[1][4:0];
        expected_peak_power = peak_field[2];
        for (index = 0; index < 6; index = index + 1) begin
          expected_peak_part[index] = peak_field[3 + index][17:0];
        end
        expected_peak_discard = peak_field[9][0];
        gates = gates + 1;
      end
      code = $fscanf(fd, "%h", kind);
    end
    $fclose(fd);

    repeat (PEAK_DELAY + PEAK_HOLD + 4) @(negedge clk);
    $display("cells %0d, gates %0d, centre checks %0d, peak checks %0d, release 1.1 peak checks %0d",
             cells, gates, centre_checks, peak_checks, release_checks);
    if (cells == 0 || peak_checks != gates || release_checks != gates) begin
      report_error("a vector or a check did not run");
    end
    if (errors != 0) begin
      $fatal(1, "merge_sim: FAIL, %0d errors", errors);
    end
    $display("merge_sim: PASS");
    $finish;
  end

endmodule
