source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/constants.tcl
load_stage 5_route
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the routed block is judged on extracted wires, without guard band
read_extracted_parasitics 5_2_eco
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
puts [format "eco: routed setup %.3f hold %.3f" $setup $hold]

# with both met the routed files pass on unchanged, since extraction has
# dropped the router's patches from the database in memory
if {$setup >= 0 && $hold >= 0} {
    foreach suffix {odb def} { file copy -force $results/5_route.$suffix $results/5_2_eco.$suffix }
    puts "eco: no change"
} else {
    # change order: repair on the extracted wires, then route the touched
    # nets again, which also restores the patches of the whole design
    remove_fillers
    global_route -start_incremental
    set mode_ports [get_ports {scan_en test_mode}]
    if {$setup < 0} { repair_timing -setup }
    unset_case_analysis $mode_ports
    if {$hold < 0} { repair_timing -hold -hold_margin 0.05 }
    set_case_analysis 0 $mode_ports
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] -verbose 1
    filler_placement $kit(fillers)
    global_connect
    check_placement
    report_constants eco
    check_spare_cells eco $results/spares.txt $reports/spares_eco.txt
    check_macros {R0 MX}
    check_supplies
    save_stage 5_2_eco

    read_extracted_parasitics 5_2_eco
    report_summary eco
}
