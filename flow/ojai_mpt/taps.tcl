# the clock of a pin at a corner, midway between early and late
proc clock_arrival {pin {corner slow}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# clock pins of the registers that capture a macro's read data
proc capture_clock_pins {macro} {
    set block [ord::get_db_block]
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set found {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
        set name [get_full_name $end]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} { dict set found [$inst getName] [get_pins [$inst getName]/CLK] }
        }
    }
    dict values $found
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - 1}
}

# The tree balances the macros against their capture flops. The pin is moved
# up its branch to the last tap that is at least the lead ahead of those
# flops, and the buffers left without loads are removed.
proc move_to_early_tap {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    set macro [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $macro]
    set iterm [$inst findITerm [get_property $pin name]]
    set target [expr {[mean_arrival [capture_clock_pins $macro] slow] + $::early_macro_latency}]
    if {[clock_arrival $pin] <= $target + 0.05} return

    set net [$iterm getNet]
    set tap NULL
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {[[$buffer getMaster] getName] ni $::kit(clock_buffers)} break
        set net [[$buffer findITerm A] getNet]
        set arrival [clock_arrival [get_pins [$buffer getName]/A]]
        if {$arrival <= $target && [load_count $net] < 8} {
            set tap $net
            break
        }
    }
    if {$tap eq "NULL"} { error "no tap ahead of $name by [expr {-$::early_macro_latency}] ns" }

    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $tap
    while {[load_count $old] == 0} {
        set driver [driver_iterm $old]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $input
    }
}

proc report_early_taps {file} {
    set channel [open $file w]
    puts $channel [format "%-36s %7s %9s %9s %7s" pin corner arrival captures lead]
    foreach pin [early_macro_clock_pins] {
        set name [get_full_name $pin]
        set captures [capture_clock_pins [string range $name 0 [expr {[string last / $name] - 1}]]]
        foreach corner {slow fast} {
            set arrival [clock_arrival $pin $corner]
            set mean [mean_arrival $captures $corner]
            puts $channel [format "%-36s %7s %9.3f %9.3f %7.3f" $name $corner $arrival $mean [expr {$mean - $arrival}]]
        }
    }
    close $channel
}
