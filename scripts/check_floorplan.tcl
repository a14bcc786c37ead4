# holds the placed design and the flow's settings to the floorplan and scan targets
source $env(KIT_DIR)/kit.tcl
source $env(BLOCK_DIR)/setup.tcl
source $env(BLOCK_DIR)/scan.tcl
source [file dirname [info script]]/constant_nets.tcl
set results $env(RESULTS_DIR)

# targets
set target_utilisation {0.52 0.54}
set target_aspect {1.40 1.60}
# the outline frozen at release 2.0's RTL freeze, 2,085.60 x 1,394.82 um, within 2%
set target_die_area 2909037

# a failing run's settings, sourced over the flow's and these targets
if {[info exists env(CHECK_SETTINGS)]} { source $env(CHECK_SETTINGS) }
set halo 20.0
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_guard_bands {synthesis 0.15 placement 0.10 cts 0.05 route 0.0}
set target_chains {clk_dsp {0 1 2 3 4 5 6} hclk {7}}
# macros: column, orientation and place from the top of their column
set target_macros {
    u_lane0.u_snap west R0 0
    u_lane0.u_wgt  west MX 1
    u_lane1.u_wgt  west R0 2
    u_lane1.u_snap west MX 3
    u_steer        east R0 0
    u_cal          east MX 1
    u_track0       east R0 2
    u_track1       east MX 3
}

set failures 0
proc figure {name value verdict {note ""}} {
    puts [format "%-34s %-16s %s %s" $name $value [expr {$verdict ? "ok" : "FAIL"}] $note]
    if {!$verdict} { incr ::failures }
}
proc within {value range} { expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]} }
proc um {dbu} { ord::dbu_to_microns $dbu }

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
foreach lib $kit(libs,slow) { read_liberty $lib }
read_def $results/3_place.def
read_sdc $env(SDC_FUNC)
if {[info exists env(CHECK_EDIT)]} { source $env(CHECK_EDIT) }
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilisation at the floorplan, from the cells as synthesised
set channel [open $results/2_1_floorplan.def]
set text [read $channel]
close $channel
set cell_area 0.0
foreach {- master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
    set lib_master [$db findMaster $master]
    set cell_area [expr {$cell_area + [um [$lib_master getWidth]] * [um [$lib_master getHeight]]}]
}
set utilisation [expr {$cell_area / ($core_width * $core_height)}]
figure "utilisation at the floorplan" [format %.3f $utilisation] [within $utilisation $target_utilisation] "target $target_utilisation"
set die_box [$block getDieArea]
set die_area [expr {[um [$die_box dx]] * [um [$die_box dy]]}]
figure "die area" [format %.0f $die_area] [expr {abs($die_area / $target_die_area - 1.0) <= 0.02}] "target $target_die_area um2 within 2%"
set aspect [expr {$core_width / $core_height}]
figure "core aspect (width/height)" [format "%.3f" $aspect] [within $aspect $target_aspect] [format "%.2f x %.2f um" $core_width $core_height]

# macros: orientation, column and order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
figure "macros" [llength $macros] [expr {[llength $macros] == 8}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {path column orientation rank} $target_macros {
    set found [lmap inst $macros { if {[string match "$path.*" [string map {/ .} [$inst getName]]]} { set inst } else continue }]
    if {[llength $found] != 1} { figure "macro $path" missing 0; continue }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    # a column's macros stand against the core's edge
    set side middle
    if {[$box xMin] == [$core xMin]} { set side west }
    if {[$core xMax] - [$box xMax] < [ord::microns_to_dbu 1.0]} { set side east }
    set above 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] > [$box yMin] && ([$other_box xMax] <= $core_middle) == ([$box xMax] <= $core_middle)} { incr above }
    }
    set ok [expr {$side eq $column && [$inst getOrient] eq $orientation && $above == $rank}]
    figure "macro $path" "$side [$inst getOrient] $above" $ok "target $column $orientation $rank"
}

# halos: no cell within the halo of a macro
set inside 0
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
            && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            incr inside
            break
        }
    }
}
figure "cells within a macro halo" $inside [expr {$inside == 0}] "halo $halo um"

# rows kept for hold cells stay empty until the clock tree stage
set kept 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} continue
    set keep [$blockage getBBox]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} { incr kept }
    }
}
figure "cells in the hold rows" $kept [expr {$kept == 0}]

# pin sides: each group on its edge, beside its channel
proc macro_box {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$path.*" [string map {/ .} [$inst getName]]]} { return [$inst getBBox] }
    }
    error "no macro $path"
}
set die [$block getDieArea]
set pin_groups [list \
    snapshot_lane0 left [[macro_box u_lane0.u_wgt] yMax] [[macro_box u_lane0.u_snap] yMin] \
        {^snap_data\[([0-9]|[12][0-9]|3[01])\]$|^snap_(valid|ready|last|tag.*)$} \
    snapshot_lane1 left [[macro_box u_lane1.u_snap] yMax] [[macro_box u_lane1.u_wgt] yMin] \
        {^snap_data\[(3[2-9]|[4-6][0-9])\]$|^snap_req_} \
    report right [[macro_box u_track1] yMax] [[macro_box u_track0] yMin] {^rpt_} \
    south bottom [[macro_box u_lane1.u_snap] xMax] [[macro_box u_track1] xMin] \
        {^(ahb_|clk_dsp$|rst_dsp_n$|hclk$|scan_en$|test_mode$|scan_in|scan_out)}]
set unplaced_ports [llength [lmap port [$block getBTerms] { if {[$port getSigType] in {POWER GROUND}} continue; set port }]]
foreach {group edge low high pattern} $pin_groups {
    set wrong {}
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        if {![regexp $pattern $name]} continue
        incr count
        incr unplaced_ports -1
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
            left   { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
            right  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
            bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
        }
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ni $allowed_layers} { set ok 0 }
            }
        }
        if {!$ok} { lappend wrong $name }
    }
    figure "pins $group" "$count on $edge" [expr {$count > 0 && ![llength $wrong]}] [lrange $wrong 0 3]
}
figure "pins without a group" $unplaced_ports [expr {$unplaced_ports == 0}]

# routing layers of the flow
set layers [list {*}$signal_layers {*}$clock_layers]
figure "signal layers" [join $signal_layers -] [expr {![llength [lmap layer $layers { if {$layer in $allowed_layers} continue; set layer }]]}] "allowed Metal1 to Metal5"

# stage guard bands of the flow
foreach {stage band} $target_guard_bands {
    figure "guard band $stage" $guard_band($stage) [expr {$guard_band($stage) == $band}] "target $band"
}

# scan chains: traced from scan_in through buffers and inverter pairs to scan_out
proc lib_property {inst property} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] $property
}

proc next_scan_inputs {net} {
    set found {}
    set nets [list $net 0]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
                continue
            }
            set buffer [lib_property $inst is_buffer]
            if {!$buffer && ![lib_property $inst is_inverter]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] [expr {$inverted ^ !$buffer}] }
            }
        }
    }
    return $found
}

foreach {clock chains} $scan_chains {
    foreach chain $chains { dict set chain_clock $chain $clock }
}
foreach {clock chains} $target_chains {
    set domain [lmap cell [all_registers -clock $clock -edge_triggered -cells] { get_full_name $cell }]
    foreach name $domain { dict set flop_clock $name $clock }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set verdict ok
    set last ""
    while 1 {
        set next [next_scan_inputs $net]
        if {[llength $next] != 1} { set verdict "branches or ends at [llength $next]"; break }
        lassign [lindex $next 0] kind what inverted
        if {$inverted} { set verdict "inverts"; break }
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} { set verdict "ends at $what" }
            break
        }
        incr length
        set previous $last
        set last [string map {\\ ""} [$what getName]]
        if {[regexp {^(.*[./])stage1(\[\d+\])?(\$.*)?$} $previous -> prefix index]
            && ![regexp "^[string map {. \\. [ \\[ ] \\] $ \\$} $prefix]stage2" $last]} {
            set verdict "$previous is followed by $last"
            break
        }
        if {[dict exists $flop_clock $last]} { dict set clocks [dict get $flop_clock $last] 1 }
        set net [[$what findITerm Q] getNet]
        if {$length > 100000} { set verdict loop; break }
    }
    incr chained $length
    set target_clock [lindex [lmap {clock chains} $target_chains { if {$chain in $chains} { set clock } else continue }] 0]
    set ok [expr {$verdict eq "ok" && [dict keys $clocks] eq [list $target_clock] && [dict get $chain_clock $chain] eq $target_clock}]
    if {[regexp {[./]stage1(\[\d+\])?(\$|$)} $last]} { set ok 0; set verdict "ends on a synchroniser's first stage" }
    figure "scan chain $chain" "$length flops" $ok "[dict keys $clocks]; flow: [dict get $chain_clock $chain]; $verdict"
}
# spare flops stay off the chains until a change order uses one
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[is_spare $inst]} { incr spare_flops } else { incr scan_flops }
}
figure "flops on a chain" "$chained of $scan_flops" [expr {$chained == $scan_flops}] "$spare_flops spare flops off the chains"

# scan enable: a tree of buffers and inverters, within the kit's fan-out of 8, to every scan and clock-gate enable
set nets [list [[$block findBTerm $scan_enable] getNet]]
set widest 0
set enables 0
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[lib_property $inst is_buffer] || [lib_property $inst is_inverter]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enables
        }
    }
}
set sce_pins 0
set spare_enables 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL"} continue
    if {[is_spare $inst]} { incr spare_enables } else { incr sce_pins }
}
figure "scan enable tree" "[dict size $seen] nets" [expr {$widest <= 8 && $enables == $sce_pins}] \
    "widest $widest; reaches $enables of $sce_pins enables; $spare_enables spare enables tied low"

# constants: each load on a tie cell, with no buffer or inverter between
check_constant_nets $block

puts "floorplan check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
if {$failures} { exit 1 }
