s/peak_power_q <= power;/peak_power_q <= {power[35:10], 1'b0, power[8:0]};/
