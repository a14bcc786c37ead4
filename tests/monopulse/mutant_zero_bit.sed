s/result_zero_q <= peak_power == 36'd0;/result_zero_q <= {peak_power[35:4], 1'b0, peak_power[2:0]} == 36'd0;/
