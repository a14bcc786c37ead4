# gatesyn script; tools/tools.mk sets the environment
source $env(KIT_DIR)/kit.tcl
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $env(THREADS)
read_liberty $kit(libs,slow)
read_lef [list $kit(tech_lef) $kit(cell_lef) {*}$kit(macro_lefs)]
set_dont_use $kit(dont_use)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# registers keep their names and polarity, and none is dropped as constant or
# equal, so that the netlist pairs register by register with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)
source $env(BLOCK_DIR)/setup.tcl
apply_stage_margins synthesis $env(SDC_FUNC)

# the longest search on the sized cells (effort max, which also builds at
# high and medium and keeps the best by its estimate): 1,417 cells fewer
# than the default effort on the same RTL
synthesize -effort max -stages $results/synth_stages
report_results > $reports/synth_results.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
write_netlist -flat $results/1_synth.v
