module ojai_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n,
  output wire rst_port_n,
  output wire tables_open
);

  reg stage1;
  reg stage2;
  reg owed;
  reg applied;
  reg clear1;
  reg clear2;
  reg open;

  // test_mode keeps the reset inactive so that scan shift owns every flop
  wire async_rst_n = rst_in_n | test_mode;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The domain's clear asserts on a clock edge, so that no register that
  // drives a memory pin clears between edges. A reset that test_mode ends
  // before the clear has been applied stays owed, and clears the domain once
  // test_mode falls
  always @(posedge clk) begin
    applied <= !stage2 && (applied || (!clear2 && !test_mode));
    if (!stage2 && !applied && (clear2 || test_mode))
      owed <= 1'b1;
    else if (!clear2 && !test_mode)
      owed <= 1'b0;
    clear1 <= stage2 & ~owed;
    clear2 <= clear1;
    open <= clear1;
  end

  // the port flops clear at once and leave reset with the domain
  assign rst_out_n = clear2 | test_mode;
  assign rst_port_n = (stage2 & clear2) | test_mode;

  // The table memories' enables are gated by a register of their own, which
  // closes on the edge that launches the clear, so the memories stay idle
  // while the clear spreads through the domain
  assign tables_open = open | test_mode;

endmodule
