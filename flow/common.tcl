# shared by the stage scripts; make sets the environment
source $env(KIT_DIR)/kit.tcl
source $env(BLOCK_DIR)/setup.tcl
source $env(FLOW_DIR)/spares.tcl
source $env(BLOCK_DIR)/spares.tcl
set design $env(DESIGN)
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
set sdc_func $env(SDC_FUNC)
set sdc_shift $env(SDC_SHIFT)
set timing_corners {slow fast}

proc read_libraries {} {
    global kit timing_corners
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib $kit(libs,$corner) { read_liberty -corner $corner $lib }
    }
}

proc read_wire_estimates {} {
    global kit timing_corners
    foreach corner $timing_corners { source $::env(KIT_DIR)/rc_$corner.tcl }
    set_dont_use $kit(dont_use)
}

# routed timing on extracted wires, as the sign-off reads them: the kit's one
# nominal extraction, its capacitance scaled at each corner (1.12 at slow,
# 0.88 at fast) through the SPEF's capacitance unit, resistance unscaled
proc read_extracted_parasitics {name} {
    global kit timing_corners
    extract_parasitics -ext_model_file $kit(rcx_rules)
    set nominal $::results/${name}_nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach corner $timing_corners {
        set unit "*C_UNIT $kit(rc_scale,$corner) PF"
        if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled]} { error "no capacitance unit of 1 PF in $nominal" }
        set file $::results/${name}_$corner.spef
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $file
    }
    file delete $nominal
}

# a name in the SDC that matches nothing stops the flow
proc read_constraints {sdc stage} {
    set log $::reports/sdc_$stage.log
    log_begin $log
    read_sdc $sdc
    log_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    set misses [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
    if {[llength $misses]} { error "constraints match nothing:\n[join $misses \n]" }
    apply_stage_margins $stage $sdc
}

proc load_netlist {netlist} {
    global kit design
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(macro_lefs) { read_lef $lef }
    read_libraries
    read_verilog $netlist
    link_design $design
}

proc load_stage {name} {
    read_libraries
    read_db $::results/$name.odb
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# every register endpoint and port is timed; in the functional mode scan_en is
# held at 0, so the scan data pins are idle there and sign-off passes them over
proc check_constrained {stage {idle {*/SCD}}} {
    set report $::reports/unconstrained_$stage.txt
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set endpoints {}
    set unclocked {}
    set list ""
    foreach line $lines {
        if {[regexp {unconstrained endpoint} $line]} { set list endpoints; continue }
        if {[regexp {unclocked register|no clock} $line]} { set list unclocked; continue }
        if {$list eq "" || ![regexp {^\s+(\S+)$} $line -> pin]} continue
        if {$list eq "endpoints" && [llength $idle] && [string match $idle $pin]} continue
        # an input that the logic leaves unread (ahb_htrans[0]) ends no path
        if {$list eq "endpoints" && [llength [get_ports -quiet $pin]] && [llength [get_fanout -from [get_ports $pin] -pin_levels 1]] == 1} continue
        lappend $list $pin
    }
    if {[llength $endpoints]} { error "[llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4]" }
    if {[llength $unclocked]} { error "[llength $unclocked] register clock pins without a clock, such as [lrange $unclocked 0 4]" }
}

# macros fixed inside the core, on the manufacturing grid, apart and in an allowed orientation
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$inst getOrient] ni $orientations} { error "macro $name is in [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other left bottom right top} $boxes {
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $boxes]} { error "no macro found" }
}

# every supply pin on its net, and each net in one piece
proc check_supplies {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $loose]} { error "[llength $loose] supply pins on no net: [lrange $loose 0 9]" }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::reports/grid_$net.rpt
    }
}

# Every switching port keeps a buffer of its own. Setup repair can hand a
# port's loads back to the port net, so the missing buffers are put back and
# all of them are then held.
proc restore_port_buffers {cell} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {[$net getSigType] ni {SIGNAL}} continue
        if {[llength [get_clocks -quiet]] && [lsearch -exact [lmap clock [all_clocks] { get_name [get_property $clock sources] }] $name] >= 0} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match [regsub {_[0-9]+$} $cell _*] [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            set_dont_touch [[[lindex $iterms 0] getInst] getName]
            continue
        }
        if {![llength $iterms]} continue
        set safe [regsub -all {[\[\]]} $name _]
        set buffer [insert_buffer -buffer_cell $cell -net $name -buffer_name port_${safe}buffer -net_name port_${safe}net]
        set_dont_touch [get_full_name $buffer]
        incr added
    }
    puts "port buffers: $added put back"
}
