source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/taps.tcl
load_stage 6_final
set ::clock_tree_built 1
read_constraints $env(TIMING_SDC) route
set_propagated_clock [all_clocks]
read_extracted_parasitics timing_groups

proc macro_pins_of {name direction} {
    set cells [get_cells $name.u_macro]
    if {![llength $cells]} { error "no macro $name" }
    get_pins -of_objects $cells -filter "direction == $direction"
}

proc reset_pins {} {
    set pins {}
    foreach cell [all_registers -edge_triggered -cells] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "name == RESET_B"] { lappend pins $pin }
    }
    return $pins
}

# every group must match a path, or the table is wrong
set groups [list \
    "snapshot inputs" max slow [list -from [get_ports {snap_valid snap_data[*] snap_last snap_tag[*]}]] \
    "request input" max slow [list -from [get_ports snap_req_ready]] \
    "snapshot and request outputs" max slow [list -to [get_ports {snap_ready snap_req_valid snap_req_data[*]}]] \
    "report input" max slow [list -from [get_ports rpt_ready]] \
    "report outputs" max slow [list -to [get_ports {rpt_valid rpt_data[*] rpt_last}]] \
    "AHB inputs" max slow [list -from [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]] \
    "AHB outputs" max slow [list -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]] \
    "lane 0 snapshot read" max slow [list -from [macro_pins_of u_lane0.u_snap output]] \
    "lane 1 snapshot read" max slow [list -from [macro_pins_of u_lane1.u_snap output]] \
    "steering read" max slow [list -from [macro_pins_of u_steer output]] \
    "lane 0 weights read" max slow [list -from [macro_pins_of u_lane0.u_wgt output]] \
    "lane 1 weights read" max slow [list -from [macro_pins_of u_lane1.u_wgt output]] \
    "calibration read" max slow [list -from [macro_pins_of u_cal output]] \
    "track 0 read" max slow [list -from [macro_pins_of u_track0 output]] \
    "track 1 read" max slow [list -from [macro_pins_of u_track1 output]] \
    "lane 0 snapshot inputs" max slow [list -to [macro_pins_of u_lane0.u_snap input]] \
    "lane 1 snapshot inputs" max slow [list -to [macro_pins_of u_lane1.u_snap input]] \
    "steering inputs" max slow [list -to [macro_pins_of u_steer input]] \
    "lane 0 weights inputs" max slow [list -to [macro_pins_of u_lane0.u_wgt input]] \
    "lane 1 weights inputs" max slow [list -to [macro_pins_of u_lane1.u_wgt input]] \
    "calibration inputs" max slow [list -to [macro_pins_of u_cal input]] \
    "track 0 inputs" max slow [list -to [macro_pins_of u_track0 input]] \
    "track 1 inputs" max slow [list -to [macro_pins_of u_track1 input]] \
    "lane multiply" max slow [list -from [lane_registers] -to [lane_registers]] \
    "weight former multiply" max slow [list -to [get_cells {u_weight_former.product_*}]] \
    "reset recovery" max slow [list -to [reset_pins]] \
    "all, setup" max slow {} \
    "macro inputs, hold" min fast [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]] \
    "reset removal" min fast [list -to [reset_pins]] \
    "all, hold" min fast {}]

set table [open $env(TIMING_TABLE) w]
puts $table [format "%-30s %-6s %8s  %s" group corner slack endpoint]
foreach {name delay corner selector} $groups {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 {*}$selector]
    if {![llength $paths]} { error "timing group '$name' matches no path" }
    set path [lindex $paths 0]
    puts $table [format "%-30s %-6s %8.3f  %s" $name $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# clock insertion at the registers of clk_dsp
foreach corner {slow fast} {
    set block [ord::get_db_block]
    set pins [lmap pin [all_registers -rise_clock clk_dsp -edge_triggered -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        set pin
    }]
    puts $table [format "%-30s %-6s %8.3f  mean over %d register clock pins" "clk_dsp insertion" $corner [mean_arrival $pins $corner] [llength $pins]]
}
close $table
puts [exec cat $env(TIMING_TABLE)]
