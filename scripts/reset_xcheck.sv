`timescale 1ns/1ps

module reset_xcheck;

  localparam real DSP_PERIOD = 7.407;
  localparam real HOST_PERIOD = 20.0;
  localparam int CYCLES = 300;
  localparam int OUTPUTS = 6;

  logic        clk_dsp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        snap_ready;
  logic        snap_req_valid;
  logic [31:0] snap_req_data;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  always #(HOST_PERIOD / 2) hclk = ~hclk;

  // every input idle: no transfer, consumers ready, functional mode
  ojai_mpt dut (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .snap_valid     (1'b0),
    .snap_ready     (snap_ready),
    .snap_data      (64'd0),
    .snap_last      (1'b0),
    .snap_tag       (8'd0),
    .snap_req_valid (snap_req_valid),
    .snap_req_ready (1'b1),
    .snap_req_data  (snap_req_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  wire [OUTPUTS-1:0] controls = {snap_ready, snap_req_valid, rpt_valid, rpt_last, ahb_hreadyout, ahb_hresp};
  string names [OUTPUTS] = '{"snap_ready", "snap_req_valid", "rpt_valid", "rpt_last", "ahb_hreadyout", "ahb_hresp"};

  // sampling window, opened at the first release and kept open to the end
  bit   watching = 1'b0;
  string window = "";
  int   samples [OUTPUTS];
  int   unknown [OUTPUTS];
  real  first_unknown [OUTPUTS];
  string first_window [OUTPUTS];

  task automatic sample();
    if (!watching) return;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]++;
      if ($isunknown(controls[OUTPUTS-1-i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
          first_window[i] = window;
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk_dsp) sample();
  always @(negedge hclk) sample();

  task automatic release_dsp(string name);
    @(posedge clk_dsp);
    #1 rst_dsp_n = 1'b1;
    window = name;
    watching = 1'b1;
    repeat (CYCLES) @(posedge clk_dsp);
  endtask

  // the bus reset is released just after a rising edge of hclk, as AHB-Lite has it
  task automatic release_host(string name);
    @(posedge hclk);
    #1 ahb_hresetn = 1'b1;
    window = name;
    watching = 1'b1;
    repeat (CYCLES) @(posedge hclk);
  endtask

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_window[i] = "";
    end

    // both resets asserted from the start, released one at a time
    repeat (10) @(posedge hclk);
    release_host("bus reset released");
    release_dsp("dsp reset released");

    // each reset once more on its own
    #3 rst_dsp_n = 1'b0;
    repeat (5) @(posedge clk_dsp);
    release_dsp("dsp reset pulsed");
    #3 ahb_hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    release_host("bus reset pulsed");

    report();
    $finish;
  end

  function automatic string padded(string text);
    padded = text;
    while (padded.len() < 16) padded = {padded, " "};
  endfunction

  task automatic report();
    int failures = 0;
    $display("%s%8s %8s  %s", padded("output"), "samples", "unknown", "first unknown");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("%s%8d %8d", padded(names[i]), samples[i], unknown[i]);
      else
        $display("%s%8d %8d  %.2f ns, %s", padded(names[i]), samples[i], unknown[i], first_unknown[i], first_window[i]);
      if (unknown[i] != 0 || samples[i] == 0) failures++;
    end
    if (failures) begin
      $display("reset_xcheck: FAIL (%0d outputs unknown after reset)", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_xcheck: PASS");
    end
  endtask

endmodule
