# placed timing at the slow corner, by path group

proc macro_pins {names direction} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set path [split [$inst getName] {./}]
        if {![llength [lmap name $names { if {$name in $path} { set name } else continue }]]} continue
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"]
    }
    return $pins
}

proc lane_registers {} {
    set block [ord::get_db_block]
    lmap cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {![string match u_lane* $name] || [[[$block findInst $name] getMaster] isBlock]} continue
        set cell
    }
}

proc append_text {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

proc report_groups {stage view} {
    set file $::reports/${stage}_timing_$view.txt
    file delete $file
    set groups [list \
        snapshot_read [list -from [macro_pins u_snap output]] \
        steering_read [list -from [macro_pins u_steer output]] \
        other_macro_read [list -from [macro_pins {u_wgt u_cal u_track0 u_track1} output]] \
        early_macro_inputs [list -to [macro_pins {u_snap u_steer} input]] \
        other_macro_inputs [list -to [macro_pins {u_wgt u_cal u_track0 u_track1} input]] \
        lane_multiply [list -from [lane_registers] -to [lane_registers]] \
        port_inputs [list -from [all_inputs -no_clocks]] \
        port_outputs [list -to [all_outputs]] \
        all {}]
    set summary {}
    foreach {name selector} $groups {
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selector]
        if {![llength $paths]} {
            lappend summary [format "%-18s none" $name]
            continue
        }
        set path [lindex $paths 0]
        lappend summary [format "%-18s %7.3f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        append_text $file "==== $name"
        report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -fields {slew cap fanout} -digits 3 >> $file
    }
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    puts "timing ($view view):\n  [join $summary "\n  "]"
}

# one line for the table of runs: setup at the slow corner, hold at the fast one
proc report_summary {stage} {
    set setup [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    set hold [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -endpoint_path_count 1 -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::kit(fillers)} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
    }
    set line [format "summary %s: wns %.3f tns %.3f hold %.3f cell_area %.0f cells %d" $stage \
        [get_property [lindex $setup 0] slack] $tns [get_property [lindex $hold 0] slack] $area $cells]
    puts $line
    file delete $::reports/${stage}_summary.txt
    append_text $::reports/${stage}_summary.txt $line

    # every endpoint's setup slack, for the drift from stage to stage
    set channel [open $::reports/${stage}_endpoints.txt w]
    foreach path [find_timing_paths -path_delay max -sort_by_slack -endpoint_path_count 1 -group_path_count 1000000] {
        puts $channel [format "%.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $channel
}

# clock arrival at the registers of each interface against the mean of their
# clock's registers, at each corner
proc report_interface_clocks {file} {
    set interfaces {
        snapshot clk_dsp {snap_valid snap_data[*] snap_last snap_tag[*] snap_ready}
        gate_request clk_dsp {snap_req_ready snap_req_valid snap_req_data[*]}
        report clk_dsp {rpt_ready rpt_valid rpt_data[*] rpt_last}
        ahb hclk {ahb_*}
    }
    set block [ord::get_db_block]
    set channel [open $file w]
    puts $channel [format "%-13s %-7s %-6s %5s %8s %8s %8s %8s %8s" interface clock corner flops mean clock_mean min max off_mean]
    foreach {interface clock patterns} $interfaces {
        set ports [get_ports $patterns]
        set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
        set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
        set cells {}
        if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells] }
        if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells] }
        set pins {}
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
            dict set pins [$inst getName] [get_pins [$inst getName]/CLK]
        }
        set all [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
            if {[string match *clock_gate* [get_full_name $pin]]} continue
            set pin
        }]
        foreach corner {slow fast} {
            set times [lmap pin [dict values $pins] { clock_arrival $pin $corner }]
            set clock_mean [mean_arrival $all $corner]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set off [expr {max($high - $clock_mean, $clock_mean - $low)}]
            puts $channel [format "%-13s %-7s %-6s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $interface $clock $corner \
                [llength $times] $mean $clock_mean $low $high $off]
        }
    }
    close $channel
    puts [exec cat $file]
}
