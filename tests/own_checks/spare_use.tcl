# one spare taken into use by the change-order procedure: the spare check
# passes with it listed as used and names it without the list
source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
read_db $env(SPARE_DATABASE)

eco_use_spare spare_g05_nand2_1_0 {A {{u_regs.cal_pending$_DFF_PP0_} Q} B {{u_cdc.host_write$_DFF_P_} Q}} Y spare_use_test
eco_write_spares_used $env(SPARE_USED)

check_spare_cells used $env(SPARE_RECORD) $env(SPARE_REPORT) $env(SPARE_USED)
if {![catch {check_spare_cells unlisted $env(SPARE_RECORD) $env(SPARE_REPORT)} message]} {
    puts "spare check passed a used spare that is not listed"
    exit 1
}
puts "spare check: $message"
