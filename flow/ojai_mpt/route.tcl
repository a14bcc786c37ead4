source $env(FLOW_DIR)/common.tcl
load_stage 4_cts
read_constraints $sdc_func route
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

error "route: the routing stage is not written yet"
