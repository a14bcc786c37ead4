source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/taps.tcl
source $env(BLOCK_DIR)/constants.tcl

# release 1.0's final database
read_libraries
read_db $env(ECO_START)
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental -allow_congestion

# The gate is requested while its weight job runs, on the cycle after the job
# reads channel 17: engine_state is 1 (weights) and read_index is 17. The
# register that held the end of the job takes the new next state and name.
set former u_weight_former
eco_rename_register "$former.weight_done\$_DFF_PP0_" "$former.weight_issue\$_DFF_PP0_" Q $former.weight_issue
proc former_bit {name} { list "$::former.$name\$_DFFE_PP0P_" Q }

eco_add_cell sg13g2_nor4_1 eco1_issue_nor [list A [former_bit {engine_state[1]}] B [former_bit {read_index[5]}] \
    C [former_bit {read_index[3]}] D [former_bit {read_index[2]}]] Y eco1_issue_high
eco_add_cell sg13g2_nor2b_1 eco1_issue_nor2b [list A [former_bit {read_index[1]}] B_N [former_bit {read_index[0]}]] \
    Y eco1_issue_low
eco_add_cell sg13g2_and4_1 eco1_issue_and [list A eco1_issue_high B eco1_issue_low C [former_bit {engine_state[0]}] \
    D [former_bit {read_index[4]}]] X eco1_issue_next
eco_reconnect "$former.weight_issue\$_DFF_PP0_" D eco1_issue_next

# new cells in the fill beside their pins, every other cell where it stood
eco_place_in_fill $::eco_added
check_placement

# only the touched nets lose their wires; the router then mends them
eco_route eco
report_constants eco

check_macros {R0 MX}
check_supplies
check_constrained eco
eco_report $reports/eco_changes.txt

# extraction drops the router's patches, so the database and DEF are saved first
save_stage 6_final
write_verilog $results/6_final.v

# Repair on the extracted wires, only where the change left a miss. A repair
# buffer goes into the fill like the change's own cells; a resized cell could
# need room that the fill can't give, so it stops the stage.
read_extracted_parasitics 6_final
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
puts [format "eco: extracted setup %.3f hold %.3f" $setup $hold]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental -allow_congestion
if {$setup < 0} { repair_timing -setup }
if {$hold < 0} {
    set mode_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $mode_ports
    repair_timing -hold -hold_margin 0.05
    set_case_analysis 0 $mode_ports
}
set repairs {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend repairs $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
puts "eco: repair on the extracted wires added [llength $repairs] cells and resized [llength $resized]"
if {[llength $resized]} { error "eco: the repair resized [lrange $resized 0 9], which the fill can't hold" }
if {[llength $repairs]} {
    eco_place_in_fill $repairs
    foreach name $repairs {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { eco_touch [$iterm getNet] }
        }
        lappend ::eco_added $name
    }
    eco_route eco_repair
    eco_report $reports/eco_changes.txt
    save_stage 6_final
    write_verilog $results/6_final.v
    read_extracted_parasitics 6_final
}

report_groups eco signoff
report_summary eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_design_area
