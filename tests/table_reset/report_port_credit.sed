/^      credit_return <= 1'b0;$/d
/^      credit_return <= rpt_valid && rpt_ready && rpt_last;$/d
/^  \/\/ port flop$/i\
  always @(posedge clk or negedge rst_port_n) begin\
    if (!rst_port_n)\
      credit_return <= 1'b0;\
    else\
      credit_return <= rpt_valid && rpt_ready && rpt_last;\
  end\

