/^  logic \[63:0\]   cal_rdata = '0;$/a\
\
  // the pass inputs of the changed unit, at the step values that hold no write\
  logic          pass_bank = '0;\
  logic [6:0]    pass_step = '0;\
\
  always @(posedge clk) begin\
    pass_bank <= 1'($urandom);\
    pass_step <= ($urandom % 3 == 0) ? 7'd70 : 7'd0;\
  end
/^  ojai_regs dut ($/,/^  );$/s/^    \.cal_rdata            (cal_rdata),$/&\
    .pass_bank            (pass_bank),\
    .pass_step            (pass_step),/
