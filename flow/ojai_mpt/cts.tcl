source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/taps.tcl
source $env(BLOCK_DIR)/constants.tcl
load_stage 3_place
read_constraints $sdc_func cts
read_wire_estimates

# trees for clk_dsp and hclk; the library's fanout limit of 8 binds the leaf
# clusters and every level above them. Buffers 160 um apart and clusters of
# 60 um gave clk_dsp 29 levels and 4 ns of insertion, 300 um gives 18 and 2.5 ns
set_max_fanout 8 [current_design]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $kit(clock_buffers) \
    -sink_clustering_size 8 -distance_between_buffers 300
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement
detailed_placement

# the snapshot and steering macros take their clock from an earlier tap
foreach pin [early_macro_clock_pins] { move_to_early_tap $pin }
estimate_parasitics -placement
detailed_placement
report_early_taps $reports/cts_early_taps.txt

# the hold rows beside the macro pin edges are free for hold cells from here on
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree in place, at the guard band of this stage
set ::clock_tree_built 1
read_constraints $sdc_func cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one; the SRAMs' hold checks
# move by tens of picoseconds once routed, so every end is padded 0.1 ns.
# The mode pins are left free for hold repair, so that the chains' links,
# which only shift uses, get their hold cells too
repair_timing -setup
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports

# the chain inputs have no hold check in the functional mode; in shift they
# arrive at the clock's mean with no delay, so that check is added here
set chain_inputs [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from $chain_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival clk_dsp] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -min 0.0 {*}[at_mean_arrival hclk] [get_ports {scan_in[7]}]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 $mode_ports
repair_timing -setup
detailed_placement
check_placement
global_connect
report_constants cts
check_spare_cells cts $results/spares.txt $reports/spares_cts.txt

check_macros {R0 MX}
check_supplies
check_constrained cts
save_stage 4_cts

# timing against the guard band, then against the sign-off constraints alone.
# The early macros' reads must meet this stage's band, since no later step
# can move their taps
report_groups cts guard_band
foreach {group names} {snapshot u_snap steering u_steer} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -from [macro_pins $names output]] 0]
    if {[get_property $path slack] < 0} { error "cts: the $group reads miss the tree's guard band by [expr {-[get_property $path slack]}] ns" }
}
apply_stage_margins route $sdc_func
report_groups cts signoff
report_summary cts
report_interface_clocks $reports/cts_interface_clocks.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
