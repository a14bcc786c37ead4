s/wire \[15:0\] scale_factor = scale_el ? el_scale : az_scale;/wire [15:0] scale_factor = az_scale;/
