# E4's spare mapping made on a copy of the final database with the flow's
# change-order steps, to measure its nets: groups g13 and g03 near the host
# address, g23 beside cal_pending. Not a release change: it writes only to
# its own folder
source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
source $env(BLOCK_DIR)/report.tcl
read_libraries
read_db $env(TRIAL_DATABASE)
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# release 2.0 nets; pass_bank exists only inverted, so the bank compare is an
# xnor and the channel-pair compare an xor, with the pair mux's inputs swapped
set host_addr(3) {{u_cdc.host_addr[3]$_DFFE_PP_} Q}
set host_addr(4) {{u_cdc.host_addr[4]$_DFFE_PP_} Q}
set host_addr(5) {{u_cdc.host_addr[5]$_DFFE_PP_} Q}
set host_addr(6) {{u_cdc.host_addr[6]$_DFFE_PP_} Q}
set host_addr(7) {{u_cdc.host_addr[7]$_DFFE_PP_} Q}
set host_addr(8) {{u_cdc.host_addr[8]$_DFFE_PP_} Q}
set host_write {{u_cdc.host_write$_DFFE_PP_} Q}
set cal_pending {{u_regs.cal_pending$_DFF_PP0_} Q}
foreach bit {0 1 2 6} { set pass_step($bit) [list "u_calibrator.pass_step\[$bit\]\$_DFFE_PP0P_" Q] }
set pass_bank_n {_39287_ X}
set cal_req {rebuffer6966 X}

global_route -start_incremental

eco_use_spare spare_g13_nor2_1_0 [list A $host_addr(7) B $host_addr(6)] Y upper_clear
eco_use_spare spare_g13_nand2_1_0 [list A $host_addr(7) B $host_addr(6)] Y upper_set_n
eco_use_spare spare_g13_nand2_1_1 [list A upper_clear B $pass_step(0)] Y early_open_n
eco_use_spare spare_g13_nor2_1_1 [list A early_open_n B $host_addr(5)] Y early_window
eco_use_spare spare_g03_nand2_1_0 [list A $host_addr(5) B $pass_step(6)] Y late_open_n
eco_use_spare spare_g03_nor2_1_0 [list A upper_set_n B late_open_n] Y late_window
eco_use_spare spare_g13_xor2_1_0 [list A $host_addr(4) B $pass_step(2)] X pair_high_differs
eco_use_spare spare_g13_inv_1_0 [list A $pass_step(1)] Y step_low_n
eco_use_spare spare_g13_a21oi_1_0 [list A1 $host_addr(3) A2 step_low_n] Y pair_low_reached
eco_use_spare spare_g13_mux2_1_0 [list A0 pair_low_reached A1 $pass_step(2) S pair_high_differs] X channel_reached
eco_use_spare spare_g03_mux2_1_0 [list A0 late_window A1 early_window S channel_reached] X window_held
eco_use_spare spare_g13_xnor2_1_0 [list A $host_addr(8) B $pass_bank_n] Y bank_differs
eco_use_spare spare_g03_nand2_1_1 [list A window_held B $host_write] Y write_held_n
eco_use_spare spare_g13_o21ai_1_0 [list A1 write_held_n A2 bank_differs B1 $cal_pending] Y offered_n
eco_use_spare spare_g13_inv_1_1 [list A offered_n] Y cal_offered
eco_use_spare spare_g23_o21ai_1_0 [list A1 $cal_req A2 offered_n B1 $cal_pending] Y cal_keep_n

# the loads that change: cal_mem_enable's gate and the pending flag's keep term
eco_reconnect _39386_ B cal_offered
eco_reconnect remap16817 B1 cal_keep_n
eco_write_spares_used $results/spares_used.txt

# a change's route stops on any router or antenna violation
eco_route e4_trial
check_spare_cells e4_trial $env(SPARE_RECORD) $reports/spares_e4_trial.txt $results/spares_used.txt
write_db $results/e4_trial.odb

set channel [open $reports/e4_trial_nets.txt w]
foreach name [lsort $::eco_touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
    puts $channel [format "%-40s %3d pins  routed %7.1f um" $name [llength [$net getITerms]] $length]
}
close $channel

read_extracted_parasitics e4_trial
report_checks -path_delay max -through [get_nets cal_offered] -fields {slew cap fanout} -digits 3 > $reports/e4_trial_setup.txt
report_checks -path_delay min -through [get_nets cal_offered] -digits 3 > $reports/e4_trial_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/e4_trial_electrical.txt
set slews {}
foreach name [lsort $::eco_touched] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend slews [format "%s %.3f" $name $worst]
}
set channel [open $reports/e4_trial_slews.txt w]
puts $channel [join $slews \n]
close $channel
puts "e4 trial: setup [get_property [lindex [find_timing_paths -through [get_nets cal_offered] -path_delay max] 0] slack], hold [get_property [lindex [find_timing_paths -through [get_nets cal_offered] -path_delay min] 0] slack]"
