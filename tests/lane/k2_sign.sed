s/^\(  wire signed \[16:0\] weight_difference = \)weight_im - weight_re;/\1weight_re - weight_im;/
