source $env(FLOW_DIR)/common.tcl
load_stage 2_2_scan

# supplies: the macros' array and periphery both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, Metal5 over the logic, then the top metals, whose TopMetal2
# straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# each Metal5 strap runs midway between two rails, one row apart from its
# partner: over a rail of the other net it would block that rail's vias to TopMetal1
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 60.48 -offset 32.13 -spacing 1.58
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros: Metal5 straps across their Metal4 supply pins; the pitch is below the
# 18.9 um over which the calibration macro's VDDARRAY! pins run
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -pitch 15.12 -offset 7.56
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_supplies
save_stage 2_3_pdn
