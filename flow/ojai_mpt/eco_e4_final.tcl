source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/constants.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
read_libraries
read_def $results/6_3_final.def
set block [ord::get_db_block]

# a DEF carries no dont_touch: the unused spares and their ties get theirs
# back as the insertion set them
set channel [open $results/spares_used.txt]
set ::eco_spares_used [split [string trim [read $channel]] \n]
close $channel
foreach inst [spare_cells] {
    if {[$inst getName] in $::eco_spares_used} continue
    if {[[$inst getMaster] getName] ni $spare(clocked)} { $inst setDoNotTouch 1 }
}
set ties [list [lindex $spare(tie_low) 0] [lindex $spare(tie_high) 0]]
foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] ni $ties} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates

# the spliced wiring: connected, clean and within the antenna rules. A net
# cut back on the lower layers keeps its upper wiring as a stub, whose ends
# are the only dead ends allowed
set channel [open $results/6_2_hold.txt]
set trimmed [split [string trim [read $channel]] \n]
close $channel
set log $reports/e4_final_wiring.txt
log_begin $log
check_wiring -verbose
log_end
set channel [open $log]
set faults [regexp -all -inline -line {^(?:Open|DeadEnd|Ring|Joint|Short)\S* .*$} [read $channel]]
close $channel
set stubs 0
foreach fault $faults {
    if {[lindex $fault 0] eq "DeadEnd" && [lindex $fault 1] in $trimmed} { incr stubs; continue }
    error "eco final: wiring fault $fault"
}
detailed_route -check_only -output_drc $reports/e4_final_drc.rpt
set markers 0
if {[file exists $reports/e4_final_drc.rpt]} {
    set channel [open $reports/e4_final_drc.rpt]
    foreach {- type net} [regexp -all -inline {violation type: (\S+)\s+srcs: net:(\S+)} [read $channel]] {
        if {$type eq "DeadEnd" && $net in $trimmed} continue
        incr markers
    }
    close $channel
}
set antennas [check_antennas -report_file $reports/e4_final_antenna.rpt]
puts "eco final: [expr {[llength $faults] - $stubs}] wiring faults, $stubs stub ends, $markers router violations, $antennas antenna violations"
if {$markers || $antennas} { error "eco final: $markers router and $antennas antenna violations" }

# each changed net's worst antenna ratio against the rule, held under 45% as
# in the route stage; a pin over it must stand as it did in release 2.1
set channel [open $results/6_1_antenna_start.txt]
array set start [read $channel]
close $channel
set channel [open $results/6_1_touched.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set rows {}
set over {}
foreach name [lsort $touched] {
    set worst 0.0
    set note ""
    dict for {pin ratio} [eco_antenna_ratios $name $reports/e4_antenna_net.rpt] {
        if {$ratio > 0.45 && [info exists start($pin)] && abs($ratio - $start($pin)) < 0.001} {
            set note "  $pin at [format %.1f%% [expr {100 * $ratio}]] as in release 2.1"
            continue
        }
        set worst [expr {max($worst, $ratio)}]
    }
    lappend rows [format "%-34s %5.1f%%%s" $name [expr {100 * $worst}] $note]
    if {$worst > 0.45} { lappend over $name }
}
set channel [open $reports/e4_antenna_margin.txt w]
puts $channel [join $rows \n]
close $channel
puts "eco final: [llength $touched] changed nets, [llength $over] over 45% of the antenna rule"
if {[llength $over]} { error "eco final: antenna ratio over 45% of the rule on $over" }

check_placement
report_constants final
check_spare_cells e4 $env(SPARE_RECORD) $reports/spares_e4.txt $results/spares_used.txt
check_macros {R0 MX}
check_supplies
check_constrained final
save_stage 6_final
write_verilog $results/6_final.v

# each changed net's loads, length and worst slew, the slow corner's, against
# the limits of 8 loads and 0.8 ns
read_extracted_parasitics 6_final
set rows {}
set over {}
foreach name [lsort $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco final: no net $name" }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    lappend rows [format "%-34s %3d loads %8.1f um %6.3f ns" $name $loads $length $slew]
    if {$slew > 0.8 || $loads > 8} { lappend over $name }
}
set channel [open $reports/e4_nets.txt w]
puts $channel [join $rows \n]
close $channel
if {[llength $over]} { error "eco final: slew over 0.8 ns or over 8 loads on $over" }

# timing through the change and over the block
report_checks -path_delay max -through [get_nets cal_offered*] -fields {slew cap fanout} -digits 3 > $reports/e4_setup_offered.txt
report_checks -path_delay min -through [get_nets cal_offered*] -digits 3 > $reports/e4_hold_offered.txt
report_checks -path_delay max -through [get_nets cal_kept*] -fields {slew cap fanout} -digits 3 > $reports/e4_setup_kept.txt
report_checks -path_delay min -through [get_nets cal_kept*] -digits 3 > $reports/e4_hold_kept.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_groups final signoff
report_summary final
report_clock_skew -digits 3 > $reports/final_skew.txt
report_design_area
