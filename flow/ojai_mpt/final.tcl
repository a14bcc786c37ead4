source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/report.tcl
source $env(BLOCK_DIR)/taps.tcl
source $env(BLOCK_DIR)/constants.tcl
load_stage 5_2_eco
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]

check_placement
report_constants final
check_spare_cells final $results/spares.txt $reports/spares_final.txt
check_macros {R0 MX}
check_supplies
check_constrained final
save_stage 6_final
write_verilog $results/6_final.v

# extracted timing of the final layout, after the files are written
read_extracted_parasitics 6_final
report_groups final signoff
report_summary final
report_early_taps $reports/final_early_taps.txt
report_interface_clocks $reports/final_interface_clocks.txt
report_clock_skew -digits 3 > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
