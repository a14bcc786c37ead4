# functional changes on a routed block: cells added and joined by query, placed
# in the fill nearest their pins, and the nets that they touch routed again
set ::eco_added {}
set ::eco_touched {}
set ::eco_removed_fill {}

proc eco_touch {net} {
    if {[$net getName] ni $::eco_touched} { lappend ::eco_touched [$net getName] }
}

# the net on a pin of a named instance
proc eco_pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is on no net" }
    return $net
}

# a new cell; each input joins the net on a pin {instance pin} that exists, and
# the output drives a new net of the given name
proc eco_add_cell {master_name name inputs output net_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin source} $inputs {
        if {[llength $source] == 2} {
            set net [eco_pin_net {*}$source]
        } else {
            set net [$block findNet $source]
        }
        if {$net eq "NULL"} { error "eco: no net for $name/$pin" }
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    eco_touch $net
    global_connect
    lappend ::eco_added $name
    return $inst
}

# move one pin of an instance to another net
proc eco_reconnect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# A spare cell of the base taken into use, for a change of the metal layers
# alone: its hold is lifted, each named input leaves its group's tie for a net
# that exists, and its output drives a new net. The spare is listed as used,
# so that the spare check leaves it out, and a tie left with no load keeps
# its place and cell as a spare of its group.
proc eco_use_spare {name inputs output net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} { error "eco: no spare $name" }
    if {$name in $::eco_spares_used || ![eco_spare_free $inst]} { error "eco: spare $name is in use" }
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
        if {[llength $source] == 2} {
            set net [eco_pin_net {*}$source]
        } else {
            set net [$block findNet $source]
        }
        if {$net eq "NULL"} { error "eco: no net for $name/$pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
            eco_touch $old
        }
        $net setDoNotTouch 0
        $iterm connect $net
        eco_touch $net
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    eco_touch $net
    lappend ::eco_spares_used $name
    return $inst
}
set ::eco_spares_used {}
set ::eco_spares_kept {}

# A spare flop of the base taken into use. Its group's flops hang on the
# group's clock gate, whose enable the group's first flop holds off after the
# first edge, so the gate's enable moves to the change's enable ({instance
# pin} or a net) or, with none, to the group's tie-high, and the first flop's
# output is freed. The gate is listed as used; the flop is then taken as any
# spare, and both flops of the group run on the gate's new enable.
proc eco_use_spare_flop {name inputs output net_name {enable ""}} {
    set block [ord::get_db_block]
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![is_spare $flop] || [[$flop getMaster] getName] ni $::spare(clocked)} { error "eco: no spare flop $name" }
    set gate [spare_net_driver [[$flop findITerm $::spare(clock_pin)] getNet]]
    if {$gate eq "NULL" || ![spare_is_gate [[$gate getMaster] getName]] || [spare_group $gate] ne [spare_group $flop]} {
        error "eco: $name is not on its group's clock gate"
    }
    lassign $::spare(gate) gate_master gate_clock gated_clock enable_pin flop_output
    set gate_master_cell [$gate getMaster]
    set enable_iterm [$gate findITerm $enable_pin]
    set old [$enable_iterm getNet]
    if {[$gate getName] ni $::eco_spares_used} {
        if {$enable eq ""} {
            set net NULL
            foreach inst [spare_cells] {
                if {[spare_group $inst] eq [spare_group $gate] && [[$inst getMaster] getName] eq [lindex $::spare(tie_high) 0]} {
                    set net [[$inst findITerm [lindex $::spare(tie_high) 1]] getNet]
                }
            }
            lappend ::eco_spares_kept [$gate getName] $enable_pin
        } elseif {[llength $enable] == 2} {
            set net [eco_pin_net {*}$enable]
        } else {
            set net [$block findNet $enable]
        }
        if {$net eq "NULL"} { error "eco: no enable net for [$gate getName]" }
        $gate setDoNotTouch 0
        $enable_iterm disconnect
        $net setDoNotTouch 0
        $enable_iterm connect $net
        if {$enable eq ""} { $net setDoNotTouch 1 }
        eco_touch $net

        # the first flop's output is left open, a spare again
        foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
        odb::dbNet_destroy $old
        lappend ::eco_spares_used [$gate getName]
        foreach pin [spare_input_pins $gate_master_cell] {
            if {$pin ni [list $gate_clock $enable_pin]} { lappend ::eco_spares_kept [$gate getName] $pin }
        }
    }
    eco_use_spare $name $inputs $output $net_name
}

# a spare that no change has taken: its outputs open and each input on a
# tie cell of its own group, or for a flop's clock on a clock net; an earlier
# change's spares are found so even when its list is not at hand
proc eco_spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [[$inst getMaster] getName] ni [list [lindex $::spare(tie_low) 0] [lindex $::spare(tie_high) 0]]} { return 0 }
            continue
        }
        if {$net eq "NULL"} { return 0 }
        if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq $::spare(clock_pin)} continue
        set tie [spare_net_driver $net]
        if {$tie eq "NULL" || ![is_spare $tie] || [spare_group $tie] ne [spare_group $inst]} { return 0 }
    }
    return 1
}

# every used spare drives a net with a load and has left its ties, but for
# the pins named in kept {instance pin ...}, and is listed once
proc eco_check_used_spares {kept} {
    set block [ord::get_db_block]
    foreach {name pin} $::eco_spares_kept { lappend kept [list $name $pin] }
    set errors {}
    if {[llength [lsort -unique $::eco_spares_used]] != [llength $::eco_spares_used]} { lappend errors "a spare listed twice" }
    foreach name $::eco_spares_used {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL" || ![llength [eco_loads $net]]} { lappend errors "$name/$pin drives nothing" }
                continue
            }
            if {$net eq "NULL"} { lappend errors "$name/$pin floating"; continue }
            set driver [spare_net_driver $net]
            set on_tie [expr {$driver ne "NULL" && [is_spare $driver]
                && [[$driver getMaster] getName] in [list [lindex $::spare(tie_low) 0] [lindex $::spare(tie_high) 0]]}]
            if {$on_tie && [list $name $pin] ni $kept} { lappend errors "$name/$pin left on its tie" }
            if {!$on_tie && [list $name $pin] in $kept} { lappend errors "$name/$pin taken off its tie" }
        }

        # a used flop must hang on a gate that no spare flop holds off
        if {[[$inst getMaster] getName] in $::spare(clocked) && [llength $::spare(gate)]} {
            set gate [spare_net_driver [[$inst findITerm $::spare(clock_pin)] getNet]]
            if {$gate ne "NULL" && [spare_is_gate [[$gate getMaster] getName]]} {
                set holder [spare_net_driver [[$gate findITerm [lindex $::spare(gate) 3]] getNet]]
                if {$holder ne "NULL" && [is_spare $holder] && [[$holder getMaster] getName] in $::spare(clocked)} {
                    lappend errors "$name on a gate that [$holder getName] holds off"
                }
            }
        }
    }
    if {[llength $errors]} { error "eco: used spares: [lrange $errors 0 4]" }
    puts "eco: [llength $::eco_spares_used] used spares wired, [llength $kept] inputs kept on ties"
}

# the spares that a change has used, one name a line, read by the spare check
proc eco_write_spares_used {file} {
    set channel [open $file w]
    foreach name $::eco_spares_used { puts $channel $name }
    close $channel
}

# a register and its output net take the names that the changed RTL gives them
proc eco_rename_register {old_name new_name pin new_net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $old_name]
    if {$inst eq "NULL"} { error "eco: no register $old_name" }
    $inst rename $new_name
    [eco_pin_net $new_name $pin] rename $new_net_name
}

# Each new cell goes to the free span nearest the mean of the pins it joins,
# where free means covered by fill cells only. The fill there is removed and
# the cell placed on the row's site grid, so no other cell moves.
proc eco_place_in_fill {names {reach_rows 6} {reach_um 60}} {
    # names in order, so that a cell is placed after the new cells that drive it
    set block [ord::get_db_block]
    set fill_masters $::kit(fillers)
    foreach name $names {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            # an input is drawn to its driver, the output to its loads
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
                if {[$other isOutputSignal] == $output} continue
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} { error "eco: $name has no placed neighbour" }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set reach [ord::microns_to_dbu $reach_um]

        # the rows within reach, nearest first
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($centre - $y) > $reach_rows * ([$box yMax] - [$box yMin])} continue
            lappend rows [list [expr {abs($centre - $y)}] $row]
        }
        set row_height [expr {[[[lindex $rows 0 1] getBBox] yMax] - [[[lindex $rows 0 1] getBBox] yMin]}]
        set margin [expr {$reach + 2 * $width}]
        set nearby [eco_cells_in $block [expr {$x - $margin}] [expr {$y - ($reach_rows + 1) * $row_height}] \
            [expr {$x + $margin}] [expr {$y + ($reach_rows + 1) * $row_height}]]
        set best {}
        foreach entry [lsort -integer -index 0 $rows] {
            set row [lindex $entry 1]
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            # cells other than fill in the window, as blocked spans
            set blocked {}
            set fill {}
            foreach other [eco_cells_in $nearby [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                set obox [$other getBBox]
                if {[[$other getMaster] getName] in $fill_masters} {
                    lappend fill $other
                } else {
                    lappend blocked [list [$obox xMin] [$obox xMax]]
                }
            }
            set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    set right [expr {$left + $width}]
                    if {$left < [$box xMin] || $right > [$box xMax]} continue
                    set clear 1
                    foreach span $blocked {
                        if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0; break }
                    }
                    if {!$clear} continue
                    set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $row $left $fill]
                    }
                    break
                }
                if {[llength $best] && [lindex $best 1] eq $row} break
            }
        }
        if {![llength $best]} { error "eco: no free span for $name within $reach_rows rows and $reach_um um" }
        lassign $best distance row left fill
        set right [expr {$left + $width}]
        foreach other $fill {
            set obox [$other getBBox]
            if {$left < [$obox xMax] && $right > [$obox xMin]} {
                lappend ::eco_removed_fill [$other getName]
                odb::dbInst_destroy $other
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        puts [format "eco: %s placed at %.2f %.2f um, %.1f um from its pins' mean" $name \
            [ord::dbu_to_microns $left] [ord::dbu_to_microns [[$row getBBox] yMin]] [ord::dbu_to_microns $distance]]
        puts [format "eco: %s joins pins around %.2f %.2f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# the instances, of a block or of a list, that overlap a box
proc eco_cells_in {source left bottom right top} {
    if {[llength $source] == 1 && [string match *dbBlock* $source]} { set source [$source getInsts] }
    set cells {}
    foreach inst $source {
        set box [$inst getBBox]
        if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} continue
        lappend cells $inst
    }
    return $cells
}

# the wires of the touched nets go, so that the router draws them again
proc eco_clear_wires {} {
    set block [ord::get_db_block]
    foreach name $::eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# the incremental route of the touched nets, fill in the gaps, and a stop on
# any router or antenna violation
proc eco_route {name} {
    global kit reports signal_layers
    eco_clear_wires
    global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
    detailed_route -output_drc $reports/${name}_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] -verbose 1
    filler_placement $kit(fillers)
    global_connect
    check_placement
    set antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
    set markers 0
    if {[file exists $reports/${name}_route_drc.rpt]} {
        set channel [open $reports/${name}_route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    puts "$name: $markers router violations, $antennas antenna violations"
    if {$markers || $antennas} { error "$name: the routed change has $markers router and $antennas antenna violations" }
}

proc eco_report {file} {
    set channel [open $file w]
    puts $channel "cells added: [llength $::eco_added]"
    foreach name $::eco_added { puts $channel "  $name" }
    puts $channel "fill cells removed: [llength $::eco_removed_fill]"
    foreach name $::eco_removed_fill { puts $channel "  $name" }
    puts $channel "nets touched: [llength $::eco_touched]"
    foreach name $::eco_touched { puts $channel "  $name" }
    close $channel
}

# the pin {instance pin} of a register found by its RTL name; the netlist
# escapes brackets and adds a suffix after '$' (its ties too), and exactly
# one register may match
proc eco_register_pin {name pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] != 0} continue
        if {[[$inst getMaster] isSequential]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
    set inst [lindex $found 0]
    if {[$inst findITerm $pin] eq "NULL"} { error "eco: register $name has no pin $pin" }
    return [list [$inst getName] $pin]
}

proc eco_net_of {pin} {
    eco_pin_net {*}$pin
}

# the output pin {instance pin} that drives a net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    error "eco: net [$net getName] has no driving cell"
}

# the input pins {instance pin} on a net
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    return $loads
}

proc eco_master {inst_name} {
    [[[ord::get_db_block] findInst $inst_name] getMaster] getName
}

# a net followed back through buffers to the net of its source
proc eco_through_buffers {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        lassign [eco_driver $net] inst pin
        if {![string match "*_buf_*" [eco_master $inst]]} { return $net }
        set net [eco_pin_net $inst A]
    }
    error "eco: [$net getName] is behind more than eight buffers"
}

# the registers whose outputs reach a net through at most depth logic cells
proc eco_register_cone {net depth} {
    set registers {}
    lassign [eco_driver $net] inst pin
    set cell [[ord::get_db_block] findInst $inst]
    if {[[$cell getMaster] isSequential]} { return [list $inst] }
    if {$depth == 0} { return {} }
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach register [eco_register_cone [$iterm getNet] [expr {$depth - 1}]] {
            if {$register ni $registers} { lappend registers $register }
        }
    }
    return $registers
}

proc eco_expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { error "eco: $message" }
}

# centre of an instance in um
proc eco_inst_xy {inst_name} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the unused spare of the masters nearest a point in um, the first master
# where two are as near; spares taken by an earlier choice or already wired
# in the database are skipped. With a second point and a reach, spares
# within that reach of the first point are ranked by the distance to the
# second as well, counted half, so that a repeater stands by its driver on
# the way to its loads
set ::eco_spares_chosen {}
proc eco_nearest_spare {masters x y {toward {}} {reach 0}} {
    set best {}
    foreach inst [spare_cells] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set name [$inst getName]
        if {$name in $::eco_spares_chosen || $name in $::eco_spares_used || ![eco_spare_free $inst]} continue
        lassign [eco_inst_xy $name] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {[llength $toward] && $distance <= $reach} {
            lassign $toward tx ty
            set distance [expr {$distance + (abs($sx - $tx) + abs($sy - $ty)) / 2.0 - 1e6}]
        }
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $name $distance] }
    }
    if {![llength $best]} { error "eco: no unused spare of $masters" }
    lappend ::eco_spares_chosen [lindex $best 0]
    return [lindex $best 0]
}

# For a change of the lower metal layers alone. Every net outside the change
# whose wiring reaches one of the held layers, and every net named in
# forced, is held: its shapes become obstructions and the net is made special
# without wire, so the router can neither move nor cross it. The other nets
# keep their wires but may give way below the held layers. Returns the held
# nets; a DEF written while they are held lists them without wiring.
proc eco_hold_upper_wiring {held_layers free_layers {forced {}}} {
    set block [ord::get_db_block]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set held {}
    set free {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $::eco_touched} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set upper [expr {[$net getName] in $forced}]
        $walker begin $wire
        while {!$upper && [$walker next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in $held_layers} { set upper 1 }
        }
        if {!$upper} { lappend free [$net getName]; continue }

        # a port's own pin would short an obstruction over it
        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                foreach box [[$shape getTechVia] getBoxes] {
                    eco_obstruct $pins [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            } else {
                eco_obstruct $pins [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held [$net getName]
    }
    if {[llength $free]} { set_net_routing -layers $free_layers [get_nets $free] }
    set_net_routing -layers $free_layers [get_nets $::eco_touched]
    puts "eco: [llength $held] nets held, [llength $free] free below [lindex $held_layers 0]"
    return $held
}

# shapes within 2 um of the port's pin are left open instead, since the
# checker takes their spacing to the pin as a fault
proc eco_obstruct {pins layer x0 y0 x1 y1} {
    set margin [ord::microns_to_dbu 2.0]
    foreach pin $pins {
        lassign $pin name px0 py0 px1 py1
        if {$name eq [$layer getName] && $x0 <= $px1 + $margin && $px0 - $margin <= $x1
            && $y0 <= $py1 + $margin && $py0 - $margin <= $y1} return
    }
    odb::dbObstruction_create [ord::get_db_block] $layer $x0 $y0 $x1 $y1
}

# held nets as plain nets again, without wires, so that a DEF lists them
# with the rest; set them back with special 1
proc eco_mark_held {held special} {
    set block [ord::get_db_block]
    foreach name $held {
        set net [$block findNet $name]
        if {$special} {
            $net setSpecial
        } else {
            # a port's net made special gets its pin as a special wire
            foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
            $net clearSpecial
        }
    }
}

# each pin's worst antenna ratio on a net, as a share of the rule
proc eco_antenna_ratios {name report} {
    check_antennas -verbose -net $name -report_file $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    file delete $report
    set ratios {}
    foreach part [lrange [regexp -all -inline -indices -line {^\s*Pin:\s+\S+} $text] 0 end] {
        lappend starts [lindex $part 0]
    }
    if {![info exists starts]} { return {} }
    lappend starts [string length $text]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set block [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
        regexp {Pin:\s+(\S+)} $block - pin
        set worst 0.0
        foreach {- ratio required} [regexp -all -inline {ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+)} $block] {
            if {$required > 0} { set worst [expr {max($worst, $ratio / $required)}] }
        }
        dict set ratios $pin $worst
    }
    return $ratios
}
