s/^module ojai_lane (/module ojai_lane_mutant (/
s/^\( *\)cal_valid_q <= 1.b0;/\1cal_valid_q <= sum_valid \& sum_cal;/
