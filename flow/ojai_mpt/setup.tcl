# stage guard bands, as shares of each clock's period on top of the SDC's setup uncertainty
set guard_band(synthesis) 0.15
set guard_band(placement) 0.10
set guard_band(cts) 0.05
set guard_band(route) 0.0

# layout repairs aim at this slew, well inside the library's 2.5 ns, so that
# long wires get repeaters before any timing repair
set max_slew 0.8

# signals and clocks route on Metal2 to Metal5; Metal1 holds the rails and pin access
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# clock pins of the snapshot and steering macros, by master and instance.
# At 135 MHz their reads need a lead of about 0.58 ns over their capture flops
# to meet the tree's guard band, once the derate of the clock paths that they
# do not share is counted, so the tree's taps aim at 0.7 ns
set early_macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set early_macro_names {u_snap u_steer}
set early_macro_latency -0.7

# the SDC's own setup uncertainty of a clock, which no timer command returns
proc sdc_setup_uncertainty {sdc clock} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set pattern "set_clock_uncertainty -setup (\\S+) \\\[get_clocks $clock\\\]"
    if {![regexp $pattern $text -> value]} { error "no setup uncertainty for $clock in $sdc" }
    return $value
}

proc early_macro_clock_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        if {[get_property $cell ref_name] ni $::early_macro_masters} continue
        set path [split [get_full_name $cell] {./}]
        if {![llength [lmap name $::early_macro_names { if {$name in $path} { set name } else continue }]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin name] in {A_CLK B_CLK}} { lappend pins $pin }
        }
    }
    return $pins
}

proc apply_stage_margins {stage sdc} {
    if {$stage ne "synthesis"} { set_max_transition $::max_slew [current_design] }

    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set base [sdc_setup_uncertainty $sdc $name]
        set_clock_uncertainty -setup [expr {$base + $::guard_band($stage) * [get_property $clock period]}] $clock
    }

    # before the tree the macros' clocks are ideal: the capture of their read
    # data gets the lead that an earlier tap of the tree will give them
    if {$stage in {synthesis placement}} {
        set pins [early_macro_clock_pins]
        if {[llength $pins] != 5} { error "expected 5 early macro clock pins, found [llength $pins]" }
        set_clock_latency $::early_macro_latency $pins
    }
}
