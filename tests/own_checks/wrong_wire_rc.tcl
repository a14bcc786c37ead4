# deliberately wrong estimates: every wire capacitance of the kit's typical
# corner at one and a half times its value
set channel [open $env(KIT_DIR)/rc_typ.tcl]
foreach line [split [read $channel] \n] {
    if {![regexp {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail]} continue
    eval "$head[expr {1.5 * $value}]$tail"
}
close $channel
# and the route stage's global-route estimate at the same factor
set wrong_scale 1.5
