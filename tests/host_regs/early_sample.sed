s/^  assign alpha_r = filter_gain\[7:0\];/  reg  [31:0] filter_gain_seen;\n  reg  [31:0] angle_scale_seen;\n  always @(posedge clk) begin\n    filter_gain_seen <= filter_gain;\n    angle_scale_seen <= angle_scale;\n  end\n  assign alpha_r = filter_gain_seen[7:0];/
s/^\(  assign [a-z_]* = \)filter_gain\[\([0-9]*:[0-9]*\)\];/\1filter_gain_seen[\2];/
s/^\(  assign [a-z_]* = \)angle_scale\[\([0-9]*:[0-9]*\)\];/\1angle_scale_seen[\2];/
