proc repeater_kind {master} {
    if {![info exists ::repeater_kinds($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind ""
        if {$cell ne "" && [get_property $cell is_inverter]} {
            set kind inverter
        } elseif {$cell ne "" && [get_property $cell is_buffer]} {
            set kind buffer
        }
        set ::repeater_kinds($master) $kind
    }
    return $::repeater_kinds($master)
}

proc tie_value {master} {
    if {$master eq [lindex $::kit(tie_high) 0]} { return 1 }
    if {$master eq [lindex $::kit(tie_low) 0]} { return 0 }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# buffers and inverters that a tie cell drives, directly or through others,
# each with the value at its input; spare cells are tied on purpose
proc constant_repeaters {} {
    set found {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set value [tie_value [[$inst getMaster] getName]]
        if {$value eq "" || [is_spare $inst]} continue
        set net [output_net $inst]
        if {$net ne "NULL"} { lappend nets $net $value }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net value]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [repeater_kind [[$inst getMaster] getName]]
            if {$kind eq ""} continue
            lappend found $inst $value
            set output [output_net $inst]
            if {$output ne "NULL"} { lappend nets $output [expr {$kind eq "inverter" ? !$value : $value}] }
        }
    }
    return $found
}

# Buffers go by remove_buffers, which must get a list that is not empty: with
# none it strips every buffer of the design, the clock tree too. An inverter
# gives way to a tie cell of the opposite value in its place. Each round takes
# the repeaters that a tie cell drives now, until none is left.
proc clear_constant_repeaters {} {
    set block [ord::get_db_block]
    set removed 0
    set replaced 0
    set repeaters [constant_repeaters]
    while {[llength $repeaters]} {
        set buffers {}
        set inverters {}
        foreach {inst value} $repeaters {
            if {[repeater_kind [[$inst getMaster] getName]] eq "buffer"} {
                lappend buffers [$inst getName]
            } else {
                lappend inverters $inst $value
            }
        }
        if {[llength $buffers]} {
            remove_buffers {*}$buffers
            incr removed [llength $buffers]
        }
        foreach {inst value} $inverters {
            set net [output_net $inst]
            set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
            set upstream [$input getNet]
            set tie [expr {$value ? $::kit(tie_low) : $::kit(tie_high)}]
            lassign [$inst getLocation] x y
            set name [$inst getName]
            odb::dbInst_destroy $inst
            set new [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie 0]] ${name}_tie]
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            [$new findITerm [lindex $tie 1]] connect $net
            remove_idle_tie $upstream
            incr replaced
        }
        set left [constant_repeaters]
        if {[llength $left] >= [llength $repeaters]} { error "constants: [expr {[llength $left] / 2}] buffers or inverters stay on tie nets" }
        set repeaters $left
    }
    puts "constants: $removed buffers removed, $replaced inverters replaced by ties"
}

# a tie net whose last load has gone
proc remove_idle_tie {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} return
    set inst [[lindex $iterms 0] getInst]
    if {[tie_value [[$inst getMaster] getName]] eq ""} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Nearby loads share a tie cell: from each tie cell that drives one
# load, the nearest such tie cells around it give up their loads to it while
# the net stays within max_length um of half-perimeter and max_fanout loads.
# Macro pins keep a tie cell each.
proc share_tie_cells_nearby {tie max_fanout max_length} {
    set master [lindex $tie 0]
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $max_length]
    set singles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm getInst] ne $inst} { set iterm } else continue }]
        if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set key [$inst getName]
        set entry($key) [list $inst $net [lindex $loads 0] $x $y]
        lappend singles [list $key $x $y]
        lappend bins([expr {$x / $reach}],[expr {$y / $reach}]) $key
    }

    set shared 0
    foreach single [lsort -integer -index 1 [lsort -integer -index 2 $singles]] {
        set key [lindex $single 0]
        if {[info exists taken($key)]} continue
        set taken($key) 1
        lassign $entry($key) keeper net - x y
        set column [expr {$x / $reach}]
        set row [expr {$y / $reach}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} continue
                foreach other $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
                    if {[info exists taken($other)]} continue
                    lassign $entry($other) - - - ox oy
                    lappend near [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
                }
            }
        }
        set left $x
        set right $x
        set bottom $y
        set top $y
        set fanout 1
        foreach candidate [lsort -integer -index 1 $near] {
            if {$fanout >= $max_fanout} break
            set other [lindex $candidate 0]
            lassign $entry($other) inst other_net load ox oy
            set width [expr {max($right, $ox) - min($left, $ox)}]
            set height [expr {max($top, $oy) - min($bottom, $oy)}]
            if {$width + $height > $reach} continue
            set left [expr {min($left, $ox)}]
            set right [expr {max($right, $ox)}]
            set bottom [expr {min($bottom, $oy)}]
            set top [expr {max($top, $oy)}]
            set taken($other) 1
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $other_net
            incr fanout
            incr shared
        }
    }
    puts "constants: $shared loads moved onto a shared $master"
}

proc tie_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[tie_value [[$inst getMaster] getName]] eq "" || [is_spare $inst]} continue
        set net [output_net $inst]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc hold_tie_nets {} {
    set nets [tie_nets]
    foreach net $nets { $net setDoNotTouch 1 }
    puts "constants: [llength $nets] tie nets held"
}

proc report_constants {stage} {
    set ties 0
    set loads 0
    set longest 0.0
    foreach net [tie_nets] {
        incr ties
        incr loads [expr {[llength [$net getITerms]] - 1}]
        set box [$net getTermBBox]
        set longest [expr {max($longest, [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]])}]
    }
    set repeaters [expr {[llength [constant_repeaters]] / 2}]
    puts [format "constants %s: %d tie cells, %d loads, %d buffers or inverters, longest tie net %.1f um" \
        $stage $ties $loads $repeaters $longest]
}
