s/\.enable(pin_load)/.enable(1'b1)/
