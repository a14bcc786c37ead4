s/^\(  wire steer_load = coef_load\) && !read_channel\[0\];/\1;/
