s/\.enable(report_push && (first_write == place)),/.enable(push_late \&\& (write_late == place)),/
/^  genvar place;/i\
  reg       push_late;\
  reg [1:0] write_late;\
\
  always @(posedge clk) begin\
    push_late <= report_push;\
    write_late <= first_write;\
  end\

