source $env(FLOW_DIR)/common.tcl
set stage $env(POWER_STAGE)

# typical corner, with the placement's wire estimates unless a SPEF is given
define_corners typ
foreach lib $kit(libs,typ) { read_liberty -corner typ $lib }
read_db $results/$stage.odb
read_sdc $sdc_func
if {$env(POWER_SPEF) ne ""} {
    read_spef -corner typ $env(POWER_SPEF)
} else {
    source $env(KIT_DIR)/rc_typ.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
}

# activity of each net of the run: transitions per ns and share of time high
set channel [open $env(POWER_ACTIVITY)]
gets $channel line
set duration_ns [lindex [split $line] 1]
gets $channel line
lassign [split $line] -> -> clock_cycles
while {[gets $channel line] >= 0} {
    lassign [split $line] name density duty
    set activity($name) [list $density $duty]
}
close $channel

# clock nets: from the clock ports through buffers, inverters and clock gates
proc is_buffer {cell} { string match {sg13g2_buf_*} $cell }
proc is_inverter {cell} { string match {sg13g2_inv_*} $cell }
proc is_clock_gate {cell} { expr {[string match {sg13g2_slgcp*} $cell] || [string match {sg13g2_lgcp*} $cell]} }

set block [ord::get_db_block]
set front {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { lappend front [[$block findBTerm [get_full_name $port]] getNet] }
}
array set clock_nets {}
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[info exists clock_nets([$net getName])]} continue
    set clock_nets([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $cell] || [is_inverter $cell] || ([is_clock_gate $cell] && $pin eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
            }
        }
    }
}

proc on_clock_net {inst} {
    global clock_nets
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [info exists clock_nets([[$iterm getNet] getName])]} { return 1 }
    }
    return 0
}

# a clock tree, once built, is timed with its own delays and slews
set tree_cells 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {([is_buffer $cell] || [is_inverter $cell]) && [on_clock_net $inst]} { incr tree_cells }
}
if {$tree_cells} { set_propagated_clock [all_clocks] }

# every pin of a net, and each input port, takes its net's activity
set missing_nets {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if {[[$block findNet $name] getSigType] in {POWER GROUND}} continue
    if {![info exists activity($name)]} {
        lappend missing_nets $net
        continue
    }
    lassign $activity($name) density duty
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        foreach pin $pins { set annotated_pin([get_full_name $pin]) 1 }
    }
    set port [get_ports -quiet [get_full_name $net]]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}

# the spares' outputs have no net, and take the activity that the timer
# propagates from their tied inputs
set all_pins [get_pins -hierarchical *]
set pin_count [llength $all_pins]
set annotated [array size annotated_pin]
set channel [open $env(POWER_UNANNOTATED) w]
foreach pin $all_pins {
    if {![info exists annotated_pin([get_full_name $pin])]} { puts $channel [get_full_name $pin] }
}
close $channel

# power of each instance, with its class, unit and share of clocked cycles
proc unit_of {name} {
    if {[string match spare_* $name]} { return spare }
    set dot [string first . $name]
    if {$dot < 0} { return top }
    string range $name 0 [expr {$dot - 1}]
}

proc class_of {inst cell} {
    if {[string match RM_IHPSG13_* $cell]} { return memory }
    if {[is_clock_gate $cell]} { return clock_gate }
    if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} { return flop }
    if {[is_buffer $cell] || [is_inverter $cell] || [string match sg13g2_dlygate* $cell]} {
        return [expr {[on_clock_net $inst] ? "clock_buffer" : "data_buffer"}]
    }
    return logic
}

proc clock_share {inst} {
    global activity duration_ns clock_cycles
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![info exists activity([$net getName])]} { return "" }
        return [format %.4f [expr {[lindex $activity([$net getName]) 0] * $duration_ns / 2.0 / $clock_cycles}]]
    }
    return ""
}

set scene [sta::cmd_corner]
set channel [open $env(POWER_TABLE) w]
puts $channel [join {instance cell class unit internal_w switching_w leakage_w total_w clock_share} \t]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $cell]} continue
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} { error "instance $name not in the timer" }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    set class [class_of $inst $cell]
    set share [expr {$class eq "flop" ? [clock_share $inst] : ""}]
    puts $channel [join [list [string map {\\ {}} $name] $cell $class [unit_of $name] $internal $switching $leakage $total $share] \t]
}
close $channel

set channel [open $env(POWER_FACTS) w]
puts $channel "stage: $stage"
puts $channel "parasitics: [expr {$env(POWER_SPEF) ne "" ? $env(POWER_SPEF) : "placement estimate"}]"
puts $channel "clocks: [expr {$tree_cells ? "propagated" : "ideal"}]"
puts $channel "clock nets: [array size clock_nets]"
puts $channel "pins: $pin_count"
puts $channel "annotated: $annotated"
puts $channel "unannotated: [expr {$pin_count - $annotated}]"
puts $channel "nets not in the run: [llength $missing_nets]"
close $channel

report_power -corner typ
report_activity_annotation
