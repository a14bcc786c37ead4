source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
read_libraries
read_def $results/6_2_scratch.def
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# the nets to route lose their old wires; the trimmed nets are held whole
proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}
set ::eco_touched [read_names $results/6_2_route.txt]
eco_clear_wires
set held [eco_hold_upper_wiring {Metal5 TopMetal1 TopMetal2} Metal2-Metal4 [read_names $results/6_2_hold.txt]]

# the changed nets routed below Metal5, with every wire that reaches Metal5
# or above held in place
global_route -congestion_report_file $reports/e4_congestion.rpt
detailed_route -output_drc $reports/e4_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer Metal4 -verbose 1

proc route_markers {} {
    set markers 0
    if {[file exists $::reports/e4_route_drc.rpt]} {
        set channel [open $::reports/e4_route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    return $markers
}
set markers [route_markers]
puts "eco: $markers router violations after the route"
if {$markers} { error "eco: the routed change has $markers router violations" }

# the routes of every net that was free to move
eco_mark_held $held 0
write_def $results/6_2_routes.def
eco_mark_held $held 1

# antennas on the changed nets by layer jumps alone, kept under 45% of the
# limit as in the route stage; every other net is held, since some of
# release 2.1's final nets stand above that margin and would take jumpers too
set rest [eco_hold_upper_wiring {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} Metal2-Metal4]
repair_antennas sg13g2_antennanp -ratio_margin 55 -jumper_only
detailed_route -output_drc $reports/e4_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer Metal4 -verbose 1
set markers [route_markers]
set antennas [check_antennas -report_file $reports/e4_antenna.rpt]
puts "eco: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} { error "eco: the routed change has $markers router and $antennas antenna violations" }
eco_mark_held [concat $held $rest] 0
write_def $results/6_2_antenna.def
set channel [open $results/6_2_held.txt w]
puts $channel [join $held \n]
close $channel
