# The clk_dsp domain's clear is launched by the reset synchroniser's last
# register and reaches the track, steering and calibration memories only
# through the registers' clear pins. Those arcs are off by default in static
# timing, so this check turns them on and times every such path against the
# memories' hold at the edge that launches the clear. At the next edge the
# enables are held off by the synchroniser's open register, whose paths are
# timed as usual
source $env(FLOW_DIR)/common.tcl
set corner $env(CLEAR_CORNER)
set report $env(CLEAR_REPORT)

# one corner in the session, as the sign-off times them
set timing_corners [list $corner]
load_stage 6_final
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/6_final_$corner.spef
if {[info exists env(CLEAR_EXTRA_HOLD)]} { set_clock_uncertainty -hold $env(CLEAR_EXTRA_HOLD) [get_clocks clk_dsp] }

# the synchroniser's clear and open registers, and the memory pins
proc register_clock {name} {
    set cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *reset_sync_dsp*.$name*]
    if {[llength $cells] != 1} { error "expected one register $name in the reset synchroniser, found [llength $cells]" }
    get_pins -of_objects $cells -filter "name == CLK"
}
set clear [register_clock clear2]
set open [register_clock open]
set enables {}
set targets {}
foreach table {u_track0 u_track1 u_steer u_cal} {
    set cell [get_cells $table.u_macro]
    if {![llength $cell]} { error "no memory $table.u_macro" }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[regexp {/(A_CLK|A_DLY|A_BIST_.*)$} $name]} continue
        lappend targets $pin
        if {[regexp {/A_(MEN|WEN|REN)$} $name]} { lappend enables $pin }
    }
}
if {[llength $enables] != 12} { error "expected 12 enable pins of the four memories, found [llength $enables]" }

proc worst {launch targets delay} {
    set paths [find_timing_paths -from $launch -to $targets -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $paths]
    set slack inf
    set endpoint -
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "inf" || $value < $slack} {
            set slack $value
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    list $count $slack $endpoint
}

# With the clear arcs off, the clear may reach no memory pin, and the open
# register must reach every enable
lassign [worst $clear $targets max] off_count
lassign [worst $open $enables max] open_count open_slack open_end
set sta_preset_clear_arcs_enabled 1
lassign [worst $clear $targets min] hold_count hold_slack hold_end
lassign [worst $clear $targets max] late_count late_slack late_end

set channel [open $report w]
puts $channel "corner $corner: [llength $targets] pins of the tables' memories, [llength $enables] of them enables"
puts $channel "clear paths without the clear arcs: $off_count"
puts $channel [format "open register to the enables: %d pins reached, worst setup slack %s ns at %s" $open_count $open_slack $open_end]
puts $channel [format "clear through the clear arcs, hold: %d pins reached, worst slack %s ns at %s" $hold_count $hold_slack $hold_end]
puts $channel [format "clear through the clear arcs, setup at the next edge (enables held off there): %d pins, worst slack %s ns at %s" $late_count $late_slack $late_end]
set failed {}
if {$off_count != 0} { lappend failed "clear paths that do not pass a clear arc" }
if {$open_count != [llength $enables]} { lappend failed "enables not held by the open register" }
if {$open_slack eq "inf" || $open_slack < 0} { lappend failed "open setup" }
if {$hold_count == 0} { lappend failed "no path through the clear arcs" }
if {$hold_slack eq "inf" || $hold_slack < 0} { lappend failed "hold" }
if {[llength $failed]} {
    puts $channel "clear_timing $corner: FAIL ([join $failed {, }])"
} else {
    puts $channel "clear_timing $corner: PASS"
}
close $channel
puts [exec cat $report]
