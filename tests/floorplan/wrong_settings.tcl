# deliberately wrong flow settings: signals up to TopMetal1, chain 6 on hclk
# no guard band at placement, and release 1.x's outline; the floorplan check
# must fail on each
set signal_layers {Metal2 TopMetal1}
set scan_chains {clk_dsp {0 1 2 3 4 5} hclk {6 7}}
set guard_band(placement) 0.0
set target_die_area 3207525
