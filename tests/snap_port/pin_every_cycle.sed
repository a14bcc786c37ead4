s/wire pin_load = ~(skid_keep & pin_keep);/wire pin_load = 1'b1;/
