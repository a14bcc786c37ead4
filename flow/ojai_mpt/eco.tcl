source $env(FLOW_DIR)/common.tcl
load_stage 5_route
read_constraints $sdc_func route

error "eco: no change order is open"
