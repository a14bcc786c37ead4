# a second change order on release 2.2 that asks for a spare E4 has taken
source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
read_libraries
read_db $env(REUSE_DATABASE)
set taken [eco_nearest_spare sg13g2_o21ai_1 1350.0 296.7]
puts "reuse: nearest free o21ai $taken"
if {[catch {eco_use_spare spare_g13_o21ai_1_0 {A1 net1 A2 net2 B1 net3} Y reuse_net} message]} {
    puts "reuse: refused: $message"
} else {
    puts "reuse: spare_g13_o21ai_1_0 taken again"
}
