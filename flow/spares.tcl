# Spare cell groups for metal-only change orders. A block sets spare() in its
# own spares.tcl: prefix, mix {master count ...}, pitch {x y} and offset {x y}
# of the grid in um, rows of a group, tie cells {master pin}, the tie fanout,
# the input pins tied high, the masters whose clock pin joins a clock net, the
# group's clock gate {master clock_pin gated_clock_pin enable_pin flop_output}
# (empty for none), and boxes kept free of spares. With a gate, the clocked
# masters hang on its output, and its enable on the output of the group's
# first flop, whose data input is tied low.

proc is_spare {inst} {
    string match "$::spare(prefix)*" [$inst getName]
}

proc spare_cells {} {
    lmap inst [[ord::get_db_block] getInsts] { if {[is_spare $inst]} { set inst } else continue }
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

# a clocked master's clock pin, or the group clock gate's own clock pin
proc spare_clock_input {master pin} {
    expr {($master in $::spare(clocked) && $pin eq $::spare(clock_pin))
        || ([llength $::spare(gate)] && $master eq [lindex $::spare(gate) 0] && $pin eq [lindex $::spare(gate) 1])}
}

proc spare_is_gate {master} {
    expr {[llength $::spare(gate)] && $master eq [lindex $::spare(gate) 0]}
}

proc spare_gate_enable {master pin} {
    expr {[spare_is_gate $master] && $pin eq [lindex $::spare(gate) 3]}
}

# the group's first clocked flop, whose output holds the gate's enable
proc spare_enable_flop {inst} {
    expr {[[$inst getMaster] getName] eq [lindex $::spare(clocked) 0] && [string match *_0 [$inst getName]]}
}

proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

# the group's cells in order of placement, ties included, and the loads of each tie value
proc spare_group_cells {} {
    set cells {}
    set loads(low) 0
    set loads(high) 0
    foreach {name count} $::spare(mix) {
        set master [spare_master $name]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $name $index]
            foreach pin [spare_input_pins $master] {
                if {[spare_clock_input $name $pin] || [spare_gate_enable $name $pin]} continue
                incr loads([expr {$pin in $::spare(high_pins) ? "high" : "low"}])
            }
        }
    }
    foreach value {low high} {
        set ties [expr {($loads($value) + $::spare(tie_fanout) - 1) / $::spare(tie_fanout)}]
        for {set index 0} {$index < $ties} {incr index} {
            lappend cells [list [lindex $::spare(tie_$value) 0] $index]
        }
    }
    return $cells
}

# cells filled into the group's rows, each row about the same width
proc spare_group_layout {cells} {
    set site [ord::microns_to_dbu $::spare(site_width)]
    set total 0
    foreach cell $cells { incr total [[spare_master [lindex $cell 0]] getWidth] }
    set target [expr {($total + $::spare(rows) - 1) / $::spare(rows)}]
    set layout {}
    set row 0
    set x 0
    set width 0
    foreach cell $cells {
        set cell_width [[spare_master [lindex $cell 0]] getWidth]
        if {$x > 0 && $x + $cell_width > $target && $row < $::spare(rows) - 1} {
            incr row
            set x 0
        }
        lappend layout [list {*}$cell $row $x]
        incr x $cell_width
        set width [expr {max($width, $x)}]
    }
    return [list $layout [expr {(($width + $site - 1) / $site) * $site}]]
}

# a box is free when each of its rows lies inside one placement row and
# clear of blockages and fixed cells
proc spare_box_free {rows obstacles x y width} {
    set height [lindex [lindex $rows 0] 3]
    for {set index 0} {$index < $::spare(rows)} {incr index} {
        set row_y [expr {$y + $index * $height}]
        set inside 0
        foreach row $rows {
            lassign $row row_x0 row_x1 row_y0
            if {$row_y0 == $row_y && $x >= $row_x0 && $x + $width <= $row_x1} { set inside 1; break }
        }
        if {!$inside} { return 0 }
    }
    set y1 [expr {$y + $::spare(rows) * $height}]
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1b
        if {$x < $x1 && $x + $width > $x0 && $y < $y1b && $y1 > $y0} { return 0 }
    }
    return 1
}

proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box dy] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
    return $rows
}

# placement blockages of any density, fixed cells with the macros' halo, and
# the block's own keep-outs for spares
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set obstacles {}
    foreach box $::spare(keepout) {
        lappend obstacles [lmap value $box { ord::microns_to_dbu $value }]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [ord::microns_to_dbu $::spare(macro_halo)]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $obstacles
}

# the free box nearest to a grid point, searched over half a pitch each way
proc spare_find_place {rows obstacles px py width} {
    set height [lindex [lindex $rows 0] 3]
    set site [ord::microns_to_dbu $::spare(site_width)]
    set row_y0 [lindex [lindex $rows 0] 2]
    set row_x0 [lindex [lindex $rows 0] 6]
    foreach row $rows {
        set row_y0 [expr {min($row_y0, [lindex $row 2])}]
        set row_x0 [expr {min($row_x0, [lindex $row 6])}]
    }
    set reach_x [expr {[ord::microns_to_dbu [lindex $::spare(pitch) 0]] / 2}]
    set reach_y [expr {[ord::microns_to_dbu [lindex $::spare(pitch) 1]] / 2}]
    set best {}
    set best_distance {}
    for {set dy 0} {$dy <= $reach_y} {incr dy $height} {
        foreach sy [expr {$dy ? {-1 1} : {1}}] {
            set y [expr {$row_y0 + (($py - $height * $::spare(rows) / 2 + $sy * $dy - $row_y0) / $height) * $height}]
            for {set dx 0} {$dx <= $reach_x} {incr dx [expr {$site * 10}]} {
                if {$best_distance ne "" && $dx + $dy >= $best_distance} break
                foreach sx [expr {$dx ? {-1 1} : {1}}] {
                    set x [expr {$row_x0 + (($px - $width / 2 + $sx * $dx - $row_x0) / $site) * $site}]
                    if {[spare_box_free $rows $obstacles $x $y $width]} {
                        set distance [expr {abs($x + $width / 2 - $px) + abs($y + $height * $::spare(rows) / 2 - $py)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best [list $x $y]
                            set best_distance $distance
                        }
                    }
                }
            }
        }
    }
    return $best
}

proc spare_row_orient {rows y} {
    foreach row $rows {
        if {[lindex $row 2] == $y} { return [lindex $row 4] }
    }
    error "spares: no row at $y"
}

# groups on the grid: inputs tied within the group, outputs open, clock pins
# of the clocked masters on the clock net; every cell is held in place, and
# every one but the clocked masters is dont_touch, since the tree builder must
# connect those
proc insert_spare_cells {} {
    set block [ord::get_db_block]
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    set height [lindex [lindex $rows 0] 3]
    lassign [spare_group_layout [spare_group_cells]] layout width
    set clock_net [$block findNet $::spare(clock_net)]
    if {$clock_net eq "NULL"} { error "spares: no clock net $::spare(clock_net)" }

    set core [$block getCoreArea]
    lassign [lmap value $::spare(pitch) { ord::microns_to_dbu $value }] pitch_x pitch_y
    lassign [lmap value $::spare(offset) { ord::microns_to_dbu $value }] offset_x offset_y
    set group 0
    set skipped 0
    set record {}
    for {set py [expr {[$core yMin] + $offset_y}]} {$py < [$core yMax]} {incr py $pitch_y} {
        for {set px [expr {[$core xMin] + $offset_x}]} {$px < [$core xMax]} {incr px $pitch_x} {
            set place [spare_find_place $rows $obstacles $px $py $width]
            if {![llength $place]} { incr skipped; continue }
            lassign $place x y
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $::spare(rows) * $height}]]
            set name [format "%sg%02d" $::spare(prefix) $group]
            lappend record {*}[spare_build_group $name $layout $x $y $rows $clock_net]
            incr group
        }
    }
    set ::spare_groups $group
    puts "spares: $group groups of [llength $layout] cells, $skipped grid points without room, group [ord::dbu_to_microns $width] x [ord::dbu_to_microns [expr {$::spare(rows) * $height}]] um"
    return $record
}

proc spare_build_group {name layout x y rows clock_net} {
    set block [ord::get_db_block]
    set height [lindex [lindex $rows 0] 3]
    set cells {}
    foreach entry $layout {
        lassign $entry master_name index row offset
        set master [spare_master $master_name]
        set short [string map [list $::spare(library_prefix) ""] $master_name]
        set inst [odb::dbInst_create $block $master ${name}_${short}_$index]
        set cell_y [expr {$y + $row * $height}]
        $inst setOrient [spare_row_orient $rows $cell_y]
        $inst setLocation [expr {$x + $offset}] $cell_y
        $inst setPlacementStatus FIRM
        lappend cells $inst
    }

    # the group's clock gate, if any, clocks its flops; its enable is the
    # first flop's output, which the first edge clears for good
    set flop_clock $clock_net
    foreach inst $cells {
        if {[spare_is_gate [[$inst getMaster] getName]]} {
            set flop_clock [odb::dbNet_create $block ${name}_gated_clock]
            [$inst findITerm [lindex $::spare(gate) 2]] connect $flop_clock
            set enable [odb::dbNet_create $block ${name}_gate_enable]
            [$inst findITerm [lindex $::spare(gate) 3]] connect $enable
            foreach flop $cells {
                if {[spare_enable_flop $flop]} { [$flop findITerm [lindex $::spare(gate) 4]] connect $enable }
            }
            break
        }
    }

    # ties: each value's loads in order, tie_fanout to a tie cell
    set nets {}
    foreach value {low high} {
        set ties($value) [lmap inst $cells { if {[[$inst getMaster] getName] eq [lindex $::spare(tie_$value) 0]} { set inst } else continue }]
        set used($value) 0
    }
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        foreach pin [spare_input_pins [$inst getMaster]] {
            set iterm [$inst findITerm $pin]
            if {$master_name in $::spare(clocked) && $pin eq $::spare(clock_pin)} {
                $iterm connect $flop_clock
                continue
            }
            if {[spare_clock_input $master_name $pin]} {
                $iterm connect $clock_net
                continue
            }
            if {[spare_gate_enable $master_name $pin]} continue
            set value [expr {$pin in $::spare(high_pins) ? "high" : "low"}]
            set tie [lindex $ties($value) [expr {$used($value) / $::spare(tie_fanout)}]]
            set tie_pin [$tie findITerm [lindex $::spare(tie_$value) 1]]
            set net [$tie_pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$tie getName]_net]
                $tie_pin connect $net
                lappend nets $net
            }
            $iterm connect $net
            incr used($value)
        }
    }

    foreach net $nets { $net setDoNotTouch 1 }
    set record {}
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $::spare(clocked) && ![spare_is_gate $master_name]} { $inst setDoNotTouch 1 }
        set location [$inst getLocation]
        lappend record [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]]
    }
    return $record
}

# the spares as inserted, one line each: name, master, x and y in um, orientation
proc write_spare_record {record file} {
    set channel [open $file w]
    foreach entry $record {
        lassign $entry name master x y orient
        puts $channel [format "%s %s %.2f %.2f %s" $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
    }
    close $channel
}

proc spare_group {inst} {
    if {![is_spare $inst]} { return "" }
    lindex [split [string range [$inst getName] [string length $::spare(prefix)] end] _] 0
}

proc spare_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# the port at the root of a clock net, through cells of one signal input
# (the tree's buffers and inverters)
proc spare_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [spare_net_driver $net]
        if {$driver eq "NULL"} { return "no driver" }
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return [$driver getName] }
        set net [[lindex $inputs 0] getNet]
    }
    return "a loop"
}

# every inserted spare still there, of its master, in its place, each input
# on its own group's tie of the right value or, for a clock pin, on the
# clock's tree, and its outputs open; a difference stops the stage. A spare
# that a change used (a file of names) must only stay in place, of its cell
proc check_spare_cells {stage record_file report_file {used_file ""}} {
    set block [ord::get_db_block]
    set channel [open $record_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set used {}
    if {$used_file ne ""} {
        set channel [open $used_file]
        set used [split [string trim [read $channel]] \n]
        close $channel
    }
    set errors {}
    array set count {}
    set ties [list [lindex $::spare(tie_low) 0] [lindex $::spare(tie_high) 0]]
    set recorded {}
    foreach line $lines {
        lassign $line name master x y orient
        lappend recorded $name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend errors "$name removed"; continue }
        set in_use [expr {$name in $used}]
        if {$in_use} { incr count(in_use) }
        set now [[$inst getMaster] getName]
        incr count($now)
        if {$now ne $master} { lappend errors "$name resized to $now" }
        lassign [$inst getLocation] now_x now_y
        if {abs([ord::dbu_to_microns $now_x] - $x) > 0.001 || abs([ord::dbu_to_microns $now_y] - $y) > 0.001 || [$inst getOrient] ne $orient} {
            lappend errors "$name moved"
        }
        if {![$inst isFixed]} { lappend errors "$name not held in place" }
        if {$in_use} continue
        if {$master ni $::spare(clocked) && ![spare_is_gate $master] && ![$inst isDoNotTouch]} { lappend errors "$name not dont_touch" }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend errors "$name/$pin floating"
                } elseif {$master in $::spare(clocked) && $pin eq $::spare(clock_pin) && [llength $::spare(gate)]} {
                    set gate [spare_net_driver $net]
                    if {$gate eq "NULL" || ![spare_is_gate [[$gate getMaster] getName]] || [spare_group $gate] ne [spare_group $inst]} {
                        lappend errors "$name/$pin not on its group's clock gate"
                    }
                } elseif {[spare_clock_input $master $pin]} {
                    set root [spare_clock_root $net]
                    if {$root ne $::spare(clock_net)} { lappend errors "$name/$pin clocked from $root" }
                } elseif {[spare_gate_enable $master $pin]} {
                    set flop [spare_net_driver $net]
                    if {$flop eq "NULL" || ![spare_enable_flop $flop] || [spare_group $flop] ne [spare_group $inst]} {
                        lappend errors "$name/$pin not on its group's first flop"
                    }
                } else {
                    set value [expr {$pin in $::spare(high_pins) ? "high" : "low"}]
                    set tie [spare_net_driver $net]
                    if {$tie eq "NULL" || [[$tie getMaster] getName] ne [lindex $::spare(tie_$value) 0]
                        || [spare_group $tie] ne [spare_group $inst]} {
                        lappend errors "$name/$pin not on its group's tie $value"
                    }
                }
            }
            if {[$iterm isOutputSignal] && $net ne "NULL" && $master ni $ties && ![spare_is_gate $master]
                && !([llength $::spare(gate)] && [spare_enable_flop $inst] && $pin eq [lindex $::spare(gate) 4])} {
                lappend errors "$name/$pin connected"
            }
        }
    }
    set recorded [lsort $recorded]
    foreach inst [spare_cells] {
        if {[lsearch -sorted $recorded [$inst getName]] < 0} { lappend errors "[$inst getName] not in the record" }
    }

    set channel [open $report_file w]
    puts $channel "spares $stage: [llength $lines] recorded, [llength $errors] differences"
    foreach master [lsort [array names count]] { puts $channel [format "  %-20s %5d" $master $count($master)] }
    foreach error [lrange $errors 0 19] { puts $channel "  $error" }
    close $channel
    puts "spares $stage: [llength $lines] recorded, [llength $errors] differences"
    if {[llength $errors]} { error "spares $stage: [lrange $errors 0 4]" }
}
