s/wire divisor_load = start;/wire divisor_load = peak_valid;/
