source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/scan.tcl
source $env(BLOCK_DIR)/constants.tcl
load_stage 2_3_pdn
read_constraints $sdc_func placement
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set density 0.60

# placement for timing, against the placement guard band; the chains are then
# stitched in the order of the placed flops, so that no later move stretches them
global_placement -timing_driven -density $density
stitch_scan_chains
save_stage 3_1_place_gp
estimate_parasitics -placement

# constants: synthesis leaves one tie cell of each value for the whole design,
# and timed placement buffers their nets like any other (1,623 buffers and
# inverters). These go, every load gets a tie cell beside it, nearby loads
# share one, up to the library's fanout of 8 within 25 um of half-perimeter,
# which keeps the routed tie nets under the 50 um that the wire estimates are
# judged on (the macros' pins keep one each), and the tie nets are held so
# that no later repair or tree touches them
clear_constant_repeaters
foreach tie [list $kit(tie_high) $kit(tie_low)] {
    repair_tie_fanout */[join $tie /]
    share_tie_cells_nearby $tie 8 25
}
hold_tie_nets

# spare groups for metal-only changes, after the ties so that no constant
# clean-up takes their tied inverters and buffers
write_spare_record [insert_spare_cells] $results/spares.txt

# port buffers; the mode pins sit under case analysis, which buffer_ports skips
buffer_ports -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# repairs; the mode pins' case analysis is lifted while the limits are
# repaired, since a constant net keeps all its loads and scan_en needs a tree.
# Setup repair can leave rebuilt gates that legalisation moves far from their
# loads, so the limits are repaired once more on the legal placement
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
repair_timing -setup
detailed_placement
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
restore_port_buffers sg13g2_buf_4
detailed_placement
check_placement
global_connect
report_constants place
check_spare_cells place $results/spares.txt $reports/spares_place.txt

check_macros {R0 MX}
check_supplies
check_constrained placement
save_stage 3_place
write_verilog $results/3_place.v

# timing against the guard band, then against the sign-off constraints alone
source $env(BLOCK_DIR)/report.tcl
estimate_parasitics -placement
report_groups place guard_band
apply_stage_margins route $sdc_func
report_groups place signoff
report_summary place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
