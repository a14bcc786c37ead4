/^  assign request_valid = /{
i\
  reg [5:0] request_wait;\
  always @(posedge clk or negedge rst_n)\
    if (!rst_n)\
      request_wait <= 6'd0;\
    else if (weight_issue)\
      request_wait <= 6'd36;\
    else if (request_wait != 6'd0)\
      request_wait <= request_wait - 6'd1;
s/ctrl_enable \(.*\);$/ctrl_enable \1 \&\& (request_wait == 6'd0);/
}
