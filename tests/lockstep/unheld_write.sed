s/wire cal_write_hold = host_write &/wire cal_write_hold = 1'b0 \& host_write \&/
