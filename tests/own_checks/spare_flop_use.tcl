# a spare flop taken as any spare stays on a gate that the group's first flop
# holds off, which the used-spare check must name; taken with its gate opened,
# it must not be named, and the spare check passes with both listed as used
source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
read_db $env(SPARE_DATABASE)

set data {{u_regs.cal_pending$_DFF_PP0_} Q}
eco_use_spare spare_g07_sdfrbpq_1_1 [list D $data] Q flop_use_plain
set kept [lmap pin {RESET_B SCD SCE} { list spare_g07_sdfrbpq_1_1 $pin }]
if {![catch {eco_check_used_spares $kept} message] || ![string match "*spare_g07_sdfrbpq_1_1 on a gate that spare_g07_sdfrbpq_1_0 holds off*" $message]} {
    puts "used-spare check missed a flop on a closed gate: $message"
    exit 1
}
puts "used-spare check, plain use: $message"

set ::eco_spares_used {}
set ::eco_spares_kept {}
eco_use_spare_flop spare_g08_sdfrbpq_1_1 [list D $data] Q flop_use_gated
set block [ord::get_db_block]
set enable [[[$block findInst spare_g08_slgcp_1_0] findITerm GATE] getNet]
set driver [spare_net_driver $enable]
if {[[$driver getMaster] getName] ne [lindex $spare(tie_high) 0] || [spare_group $driver] ne "g08"} {
    puts "the gate's enable is not on its group's tie-high"
    exit 1
}
set kept [lmap pin {RESET_B SCD SCE} { list spare_g08_sdfrbpq_1_1 $pin }]
catch {eco_check_used_spares $kept} message
if {[string match "*holds off*" $message]} {
    puts "used-spare check named a flop on an opened gate: $message"
    exit 1
}
puts "used-spare check, use with the gate: [expr {$message eq "" ? "passed" : $message}]"
lappend ::eco_spares_used spare_g07_sdfrbpq_1_1
eco_write_spares_used $env(SPARE_USED)
check_spare_cells flop_used $env(SPARE_RECORD) $env(SPARE_REPORT) $env(SPARE_USED)
