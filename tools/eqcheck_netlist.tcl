# the placed netlist without the scan outputs, which the RTL ties low
read_db $env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog $env(EQ_NETLIST)
