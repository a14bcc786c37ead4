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
    if {$name in $::eco_spares_used} { error "eco: spare $name is in use" }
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
