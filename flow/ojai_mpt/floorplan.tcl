source $env(FLOW_DIR)/common.tcl
load_netlist $results/1_synth.v
read_constraints $sdc_func placement

# outline of release 2.0, from the netlist of the RTL freeze: 880,786 um2 of
# macros and 647,510 um2 of logic at 53% give a core of 2,883,577 um2, which
# at 3:2 is 2,079.8 x 1,386.5 um. That is 367 rows, 1,387.26 um, and 4,325
# sites, 2,076.00 um, the width that puts the east column's west face on the
# 7.2 um grid of the global route, since a macro edge inside a route cell
# leaves that cell a sliver of capacity (53.1%, 1.496:1)
set core_width 2076.00
set core_height 1387.26
set core_left 4.80
set core_bottom 3.78
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
set row_height 3.78
set site_width 0.48
set halo 20.0

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc find_macro {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match "*$path*" [string map {/ .} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one $master at $path, found [llength $found]" }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_at {inst x y orientation} {
    global core_left core_bottom site_width row_height
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
    # exact: the macros' pins lie off any track pitch, so aligning them gains nothing
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $y
}

set lane0_snap [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_lane0.u_snap]
set lane0_weights [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_lane0.u_wgt]
set lane1_weights [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_lane1.u_wgt]
set lane1_snap [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_lane1.u_snap]
set steering [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_steer]
set calibration [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist u_cal]
set track0 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_track0]
set track1 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_track1]

# west column: the lane channels split the height left by the macros and the
# gap between the back-to-back weight macros
lassign [macro_size $lane0_snap] snap_width snap_height
lassign [macro_size $lane0_weights] weights_width weights_height
set lane_channel [expr {($core_height - 2 * $snap_height - 2 * $weights_height - $halo) / 2}]
set lane1_snap_y [place_at $lane1_snap $core_left $core_bottom MX]
set lane1_weights_y [place_at $lane1_weights $core_left [expr {$core_bottom + $snap_height + $lane_channel}] R0]
set lane0_weights_y [place_at $lane0_weights $core_left [expr {$lane1_weights_y + $weights_height + $halo}] MX]
set lane0_snap_y [place_at $lane0_snap $core_left [expr {$core_top - $snap_height - $row_height / 2}] R0]

# east column: the sequencer and filter channel and the weight-former channel
# share the height left by the macros equally
lassign [macro_size $steering] east_width steering_height
lassign [macro_size $calibration] - calibration_height
lassign [macro_size $track0] - track_height
set east_left [expr {$core_right - $east_width - $site_width / 2}]
set east_channel [expr {($core_height - $steering_height - $calibration_height - 2 * $track_height - $halo) / 2}]
set track1_y [place_at $track1 $east_left $core_bottom MX]
set track0_y [place_at $track0 $east_left [expr {$core_bottom + $track_height + $east_channel}] R0]
set calibration_y [place_at $calibration $east_left [expr {$track0_y + $track_height + $halo}] MX]
set steering_y [place_at $steering $east_left [expr {$core_top - $steering_height - $row_height / 2}] R0]

# no rows within a halo of any macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# the gap between back-to-back pairs stays free of cells
set west_right [expr {$core_left + $weights_width}]
set east_left [ord::dbu_to_microns [[$track0 getBBox] xMin]]
create_blockage -region [list $core_left [expr {$lane1_weights_y + $weights_height}] $west_right $lane0_weights_y]
create_blockage -region [list $east_left [expr {$track0_y + $track_height}] $core_right $calibration_y]

# every wire between the weight-former and sequencer channels passes the
# west face of the calibration and track 0 pair, since the macros block
# Metal2 to Metal4: a strip beyond the halo stays free of cells for them
set passage 20.0
create_blockage -region [list [expr {$east_left - $halo - $passage}] [expr {$track0_y - $halo}] \
    [expr {$east_left - $halo}] [expr {$calibration_y + $calibration_height + $halo}]]

# rows beside each pin-edge halo are kept for the hold cells of the macro
# inputs: a blockage of 5% density keeps placement out, and the clock tree
# stage lifts it before hold repair (a soft blockage did not keep cells out)
set hold_band [expr {3 * $row_height}]
foreach inst [list $lane0_snap $lane0_weights $lane1_weights $lane1_snap $steering $calibration $track0 $track1] {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
        create_blockage -max_density 5 -region [list $left [expr {$edge - $hold_band}] $right $edge]
    } else {
        set edge [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
        create_blockage -max_density 5 -region [list $left $edge $right [expr {$edge + $hold_band}]]
    }
}

# pins
proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

set lane0_low [expr {$lane0_weights_y + $weights_height + $halo}]
set lane0_high [expr {$lane0_snap_y - $halo}]
set lane1_low [expr {$lane1_snap_y + $snap_height + $halo}]
set lane1_high [expr {$lane1_weights_y - $halo}]
set sequencer_low [expr {$track1_y + $track_height + $halo}]
set sequencer_high [expr {$track0_y - $halo}]
set central_left [expr {$west_right + $halo}]
set central_right [expr {$east_left - $halo}]

set lane0_pins [port_names [list {*}[bits snap_data 0 31] snap_valid snap_ready snap_last snap_tag*]]
set lane1_pins [port_names [list {*}[bits snap_data 32 63] snap_req_*]]
set report_pins [port_names rpt_*]
set south_pins [port_names {ahb_* clk_dsp rst_dsp_n hclk scan_en test_mode scan_in* scan_out*}]
set placed [expr {[llength $lane0_pins] + [llength $lane1_pins] + [llength $report_pins] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} { error "pins: $placed of [llength [get_ports *]] ports have a side" }

# every pin where release 2.1 has it, so that the chip's routes to the block
# stand; the table holds each pin's layer, centre and size
set pin_table [open $env(BLOCK_DIR)/pins.txt]
set tabled {}
foreach line [split [read $pin_table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend tabled $name
}
close $pin_table
if {[lsort $tabled] ne [lsort [port_names *]]} { error "pins: the pin table and the ports differ" }

# each pin on its side and within its span
proc check_pin_side {names side low high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name $names {
        set box [[$block findBTerm $name] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $side {
            left { set edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
            right { set edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
            bottom { set edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
        }
        if {!$edge || $along < $low || $along > $high} { error "pins: $name is not on the $side edge between $low and $high" }
    }
}
check_pin_side $lane0_pins left $lane0_low $lane0_high
check_pin_side $lane1_pins left $lane1_low $lane1_high
check_pin_side $report_pins right $sequencer_low $sequencer_high
check_pin_side $south_pins bottom $central_left $central_right

check_macros {R0 MX}
check_constrained floorplan
save_stage 2_1_floorplan

# scan flops before the grid, which the swap cannot follow; their scan inputs
# stay open until the chains are stitched after a first placement
source $env(BLOCK_DIR)/scan.tcl
swap_scan_flops
save_stage 2_2_scan
