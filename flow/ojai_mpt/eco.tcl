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

# Hold cells that the tree stage sized on estimated wires can delay a port
# path by more than the routed wires need, and that delay comes on top of the
# placement's guard band. On the 200 worst setup endpoints each such cell
# takes the next shorter delay where hold keeps the margin that this stage
# repairs to (0.05 ns) at the fast corner
set trim_margin 0.05
proc hold_trims {apply} {
    global kit trim_margin
    set shorter {}
    set masters [lsort $kit(hold_cells)]
    foreach longer [lrange $masters 1 end] next [lrange $masters 0 end-1] { dict set shorter $longer $next }
    set cells {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] && [dict exists $shorter [get_property $cell ref_name]]} { dict set cells [get_full_name $cell] 1 }
        }
    }
    # hold in both modes, as the tree stage repaired it
    set mode_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $mode_ports
    set trimmed {}
    foreach name [lsort [dict keys $cells]] {
        set master [get_property [get_cells $name] ref_name]
        replace_cell $name [dict get $shorter $master]
        set paths [find_timing_paths -through [get_pins $name/X] -path_delay min -group_path_count 1]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] >= $trim_margin} {
            lappend trimmed "$name $master"
        }
        if {!$apply || ![llength $paths] || [get_property [lindex $paths 0] slack] < $trim_margin} {
            replace_cell $name $master
        }
    }
    set_case_analysis 0 $mode_ports
    return $trimmed
}
set trims [hold_trims 0]
puts "eco: [llength $trims] hold cells on the worst setup endpoints can take a shorter delay"

# with both met and nothing to trim the routed files pass on unchanged, since
# extraction has dropped the router's patches from the database in memory
if {$setup >= 0 && $hold >= 0 && ![llength $trims]} {
    foreach suffix {odb def} { file copy -force $results/5_route.$suffix $results/5_2_eco.$suffix }
    file delete -force $reports/eco_endpoints.txt $reports/eco_hold_trims.txt
    puts "eco: no change"
} else {
    # change order: repair on the extracted wires, then route the touched
    # nets again, which also restores the patches of the whole design
    remove_fillers
    global_route -start_incremental
    set mode_ports [get_ports {scan_en test_mode}]
    set trims [hold_trims 1]
    set channel [open $reports/eco_hold_trims.txt w]
    foreach trim $trims { puts $channel $trim }
    close $channel
    puts "eco: [llength $trims] hold cells trimmed"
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
