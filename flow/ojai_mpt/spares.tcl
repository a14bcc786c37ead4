# spare groups of the block: the mix of one group and the grid
set spare(prefix) spare_
set spare(library_prefix) sg13g2_
set spare(mix) {
    sg13g2_inv_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_mux2_1 1
    sg13g2_buf_2 1
    sg13g2_buf_4 1
    sg13g2_sdfrbpq_1 2
    sg13g2_slgcp_1 1
}
set spare(tie_low) {sg13g2_tielo L_LO}
set spare(tie_high) {sg13g2_tiehi L_HI}
set spare(tie_fanout) 8
set spare(high_pins) {RESET_B}
set spare(clocked) {sg13g2_sdfrbpq_1}
set spare(clock_pin) CLK
set spare(clock_net) clk_dsp
# the group's flops stay off the clock behind its gate. A tied enable would make
# their clock a constant, which no timer counts as clocked, so the enable comes
# from the first flop, whose tied data clears it on the first edge
set spare(gate) {sg13g2_slgcp_1 CLK GCLK GATE Q}
set spare(rows) 3
set spare(site_width) 0.48
set spare(macro_halo) 20.0
set spare(pitch) {207.6 198.18}
set spare(offset) {103.8 99.09}

# every wire between the weight-former and sequencer channels passes west of
# the calibration and track 0 pair: no group within 40 um of that passage
set spare(keepout) {{1196.0 499.44 1296.0 823.66}}
