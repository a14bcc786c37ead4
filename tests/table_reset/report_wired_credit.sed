s/^  output reg         credit_return,$/  output wire        credit_return,/
/^      credit_return <= 1'b0;$/d
/^      credit_return <= rpt_valid && rpt_ready && rpt_last;$/d
/^  \/\/ port flop$/i\
  assign credit_return = rpt_valid && rpt_ready && rpt_last;\

