source $env(FLOW_DIR)/common.tcl
source $env(BLOCK_DIR)/report.tcl
load_stage 3_place

# the placed design in the shift mode: every chain timed, nothing left open
read_constraints $sdc_shift placement
read_wire_estimates
check_constrained shift {}
estimate_parasitics -placement
apply_stage_margins route $sdc_shift
report_summary shift
