# chains by clock domain
set scan_chains {clk_dsp {0 1 2 3 4 5 6} hclk {7}}
set scan_enable scan_en
# each domain's flops are ordered along a Hilbert curve over a grid of
# 256 x 256 squares of the core, which keeps neighbours on the chain close
set scan_grid 256
# a link that jumps further gets a buffer beside its launching flop, so that
# its wire does not load the flop's functional net
set scan_link_limit 100.0
set scan_link_buffer sg13g2_buf_2

proc swap_scan_flops {} {
    global kit
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $::scan_enable]
    if {$enable eq "NULL"} { error "no net $::scan_enable" }
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $kit(scan_map) $master]} continue
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $kit(scan_map) $master]] $name.scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        [$scan findITerm SCE] connect $enable
        incr count
    }

    # full scan: every register must now have a scan twin
    set scan_masters [dict values $kit(scan_map)]
    set plain [lmap cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {[[[$block findInst $name] getMaster] isBlock] || [get_property $cell ref_name] in $scan_masters} continue
        set name
    }]
    if {[llength $plain]} { error "flops without scan: [lrange $plain 0 9]" }
    puts "scan: $count flops swapped"
}

# a synchroniser's first stage travels with its second, so that it feeds
# nothing but that flop and never ends a chain
proc scan_units {cells} {
    set names [lmap cell $cells { get_full_name $cell }]
    foreach name $names { dict set by_base [regsub {\$.*$} $name ""] $name }
    set units {}
    set taken {}
    foreach name $names {
        if {[dict exists $taken $name]} continue
        set base [regsub {\$.*$} $name ""]
        if {[regexp {^(.*[./])stage1(\[\d+\])?$} $base -> prefix index]} {
            if {![dict exists $by_base ${prefix}stage2$index]} { error "no second stage beside $name" }
            set second [dict get $by_base ${prefix}stage2$index]
            lappend units [list $name $second]
            dict set taken $second 1
        } elseif {![regexp {[./]stage2(\[\d+\])?$} $base]} {
            lappend units [list $name]
        }
        dict set taken $name 1
    }

    set flops [llength [concat {*}$units]]
    if {$flops != [llength $names]} { error "scan units hold $flops of [llength $names] flops" }
    return $units
}

proc unit_place {block unit} {
    set box [[$block findInst [lindex $unit 0]] getBBox]
    list [$box xCenter] [$box yCenter]
}

# position of square (x, y) along the Hilbert curve of a grid of side n
proc hilbert_index {n x y} {
    set index 0
    for {set side [expr {$n / 2}]} {$side > 0} {set side [expr {$side / 2}]} {
        set right [expr {($x & $side) > 0}]
        set up [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc stitch_scan_chains {} {
    global kit scan_grid
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [expr {max([$core dx], [$core dy]) / double($scan_grid)}]
    set scan_masters [dict values $kit(scan_map)]
    foreach {clock chains} $::scan_chains {
        set cells [lmap cell [all_registers -clock $clock -edge_triggered -cells] {
            if {[get_property $cell ref_name] in $scan_masters} { set cell } else continue
        }]

        set ordered {}
        foreach unit [scan_units $cells] {
            lassign [unit_place $block $unit] x y
            set column [expr {min($scan_grid - 1, int(($x - [$core xMin]) / $step))}]
            set row [expr {min($scan_grid - 1, int(($y - [$core yMin]) / $step))}]
            lappend ordered [list [hilbert_index $scan_grid $column $row] $x $unit]
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

        # equal shares of flops, never splitting a unit
        set share [expr {double([llength $cells]) / [llength $chains]}]
        set chain_index 0
        set count 0
        set members {}
        foreach entry $ordered {
            set unit [lindex $entry 2]
            if {$count >= ($chain_index + 1) * $share && $chain_index < [llength $chains] - 1} { incr chain_index }
            dict lappend members [lindex $chains $chain_index] {*}$unit
            incr count [llength $unit]
        }
        dict for {chain names} $members {
            connect_chain $block $chain $names
            puts "scan: chain $chain on $clock, [llength $names] flops"
        }
    }
}

proc connect_chain {block chain names} {
    global scan_link_limit scan_link_buffer
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set launch ""
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        if {$launch ne ""} {
            lassign [unit_place $block [list [$launch getName]]] x y
            lassign [unit_place $block [list $name]] to_x to_y
            if {[ord::dbu_to_microns [expr {abs($x - $to_x) + abs($y - $to_y)}]] > $scan_link_limit} {
                insert_buffer -buffer_cell $scan_link_buffer -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SCD"] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_link -net_name scan_link
            }
        }
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block $name.scan_q] }
        set previous [$output getNet]
        set launch $inst
    }

    # the output leaves its constant for the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_constant $old
}

proc single_input_repeater {master} {
    set cell [lindex [get_lib_cells */$master] 0]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# a net that only a tie cell drives, through buffers or inverters, and that nothing reads
proc remove_constant {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] == 0 && [string match *tie* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[llength $inputs] == 1 && [single_input_repeater $master]} {
            set upstream [[lindex $inputs 0] getNet]
            odb::dbInst_destroy $driver
            remove_constant $upstream
        } else {
            error "[$net getName] is driven by $master, not by a constant"
        }
    }
    odb::dbNet_destroy $net
}
