/u_gain_gate/,/gated_clk/ s/\.enable(update_field\[0\])/.enable(busy)/
