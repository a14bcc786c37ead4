source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/taps.tcl
source $env(BLOCK_DIR)/constants.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Metal2 is kept the least full, since crowding it slows detailed routing
# most; the stock 0.65 on Metal2 and 0.5 on Metal3 left edges over capacity at
# the lower west corner of the track 0 macro
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# global route; the router writes the congestion report only where edges
# stay over capacity, and any such edge stops the stage
set congestion $reports/route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion
if {[file exists $congestion]} {
    set channel [open $congestion]
    set edges [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$edges} { error "global route: $edges gcell edges over capacity, see $congestion" }
}

# the antenna repair and the detailed route go on from the global-route
# estimate; the global route is timed at the slow corner alone, in a session
# of its own (global_route.tcl) that reads it back with this database
estimate_parasitics -global_routing
check_spare_cells global_route $results/spares.txt $reports/spares_global_route.txt
write_db $results/5_1_global_route.odb

# antennas on the global routes, before the wires are drawn
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

# detailed route, then fill without decap cells, which break M1.b beside the wires
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1

# on a macro's input pin the sign-off counts the Metal2 under the pin into the
# cumulative ratio, which this check leaves out: a track address net read 97 here
# and 200.55 there, against 200. The drawn wires get diodes wherever the ratio
# is above 45% of the limit, and the router connects them
repair_antennas sg13g2_antennanp -ratio_margin 55 -diode_only
detailed_placement
global_connect
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
filler_placement $kit(fillers)
global_connect
check_placement
report_constants route
check_spare_cells route $results/spares.txt $reports/spares_route.txt

set antennas [check_antennas -report_file $reports/route_antenna.rpt]
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "route: $markers router violations, $antennas antenna violations"

check_macros {R0 MX}
check_supplies

# extraction drops the router's patches, so the database and DEF are saved first
save_stage 5_route
write_verilog $results/5_route.v

read_extracted_parasitics 5_route
report_groups route signoff
report_summary route
report_interface_clocks $reports/route_interface_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_design_area
