s/^module ojai_lane (/module ojai_lane_mutant (/
/^ *out_valid <= 1'b0;/d
