/u_filter_gain_gate/,/);/s/(register_index == 4'd4)/(register_index == 4'd5)/
