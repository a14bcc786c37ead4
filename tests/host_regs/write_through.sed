/^  assign \(alpha_r\|beta_r\|alpha_a\|beta_a\|az_scale\|el_scale\) = /d
/^  wire register_load = /a\
  wire [31:0] filter_gain_seen = (register_load & (register_index == 4'd4)) ? host_wdata[31:0] : filter_gain;\
  wire [31:0] angle_scale_seen = (register_load & (register_index == 4'd5)) ? host_wdata[31:0] : angle_scale;\
  assign alpha_r = filter_gain_seen[7:0];\
  assign beta_r = filter_gain_seen[15:8];\
  assign alpha_a = filter_gain_seen[23:16];\
  assign beta_a = filter_gain_seen[31:24];\
  assign az_scale = angle_scale_seen[15:0];\
  assign el_scale = angle_scale_seen[31:16];
