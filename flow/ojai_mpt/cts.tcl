source $env(FLOW_DIR)/common.tcl
load_stage 3_place
read_constraints $sdc_func cts
read_wire_estimates

# the tree replaces the macros' pre-tree latency: the snapshot and steering
# macros must hang on a tap about 0.5 ns ahead of their capture flops; the hold
# rows beside the macros (blockages of 5% density) are lifted before hold repair
error "cts: the clock tree stage is not written yet"
