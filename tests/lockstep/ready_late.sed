s/wire accept = snap_valid & snap_ready_q;/wire accept = snap_valid \& snap_ready;/
s/assign snap_ready = snap_ready_q;/reg ready_seen;\
\
  always @(posedge clk or negedge rst_n)\
    if (!rst_n)\
      ready_seen <= 1'b0;\
    else\
      ready_seen <= snap_ready_q;\
\
  assign snap_ready = snap_ready_q \& ready_seen;/
