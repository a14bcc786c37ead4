module half_period_clock (
  input wire clk
);

  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started)
      assume (!clk);
    else
      assume (clk != $past(clk));
  end

endmodule
