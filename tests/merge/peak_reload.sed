/u_peak_gate/,/gated_clk/ s/\.enable(replace)/.enable(replace | end_delay[5])/
