source $env(KIT_DIR)/kit.tcl
set database $env(DRIFT_DATABASE)
set reports $env(DRIFT_REPORTS)
set scratch $env(OWN_DIR)
set endpoint_count 200

# stage reports round to 0.1 ps, and a SPEF written and read again moves a
# slack by up to a picosecond, so drifts within 2 ps count as none
set tolerance 0.002

# the specification's guard bands, as shares of the capturing clock's period
set stages {place 0.10 cts 0.05 route 0.0}
set stage_names {place placement cts "after the tree" route routed}

proc verdict {text} {
    puts "stage_drift: $text"
    if {![string match PASS* $text]} { exit 1 }
    exit 0
}

if {![file exists $database]} { verdict "FAIL (no database $database)" }
define_corners slow
foreach lib $kit(libs,slow) { read_liberty -corner slow $lib }
read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}

# signed-off view: the routed wires extracted as the sign-off reads them at
# the slow corner (the kit's one nominal rule set, capacitance times its
# maximum-RC factor through the SPEF's unit, resistance unscaled), the
# functional constraints as sign-off reads them, propagated clocks
if {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $scratch/stage_drift_nominal.spef
    set channel [open $scratch/stage_drift_nominal.spef]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $kit(rc_scale,slow) PF" text]} { verdict "FAIL (no capacitance unit in the SPEF)" }
    set channel [open $scratch/stage_drift.spef w]
    puts -nonewline $channel $text
    close $channel
    set view "extracted, capacitance at $kit(rc_scale,slow) times nominal, as signed off"
} else {
    source $env(KIT_DIR)/rc_slow.tcl
    set view "global-route estimate, not routed"
}

set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$routed} {
    read_spef $scratch/stage_drift.spef
} else {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route
    estimate_parasitics -global_routing
}

# the worst endpoints of the signed-off view, each with its capturing clock's
# period, or the launching one's where a maximum delay ends the path
proc path_period {path} {
    foreach end {endpoint_clock startpoint_clock} {
        set clock [get_property $path $end]
        if {$clock ne ""} { return [get_property $clock period] }
    }
    return 0.0
}
set signed_off {}
set periods {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -endpoint_path_count 1 -group_path_count 1000000] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $signed_off $endpoint] && [dict get $signed_off $endpoint] <= $slack} continue
    dict set signed_off $endpoint $slack
    dict set periods $endpoint [path_period $path]
}
set worst [lrange [lsort -real -stride 2 -index 1 $signed_off] 0 [expr {2 * $endpoint_count - 1}]]
if {[llength $worst] < 2 * $endpoint_count} { verdict "FAIL (only [expr {[llength $worst] / 2}] timed endpoints)" }
puts "database $database"
puts "signed-off view: $view"
puts [format "signed-off slack of the %d worst endpoints: %.3f to %.3f ns" $endpoint_count [lindex $worst 1] [lindex $worst end]]

# each stage's own report of every endpoint's slack
set failures {}
puts "stage            compared  worst drift ns  limit ns  over  endpoint"
foreach {stage band} $stages {
    set file $reports/${stage}_endpoints.txt
    # a change order after routing reports the routed block that it leaves
    if {$stage eq "route" && [file exists $reports/eco_endpoints.txt]} { set file $reports/eco_endpoints.txt }
    if {![file exists $file]} {
        puts [format "%-16s no report %s" [dict get $stage_names $stage] $file]
        lappend failures "no $stage report"
        continue
    }
    set channel [open $file]
    set stage_slack {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] != 2} continue
        lassign $line slack endpoint
        if {![dict exists $stage_slack $endpoint] || [dict get $stage_slack $endpoint] > $slack} { dict set stage_slack $endpoint $slack }
    }
    close $channel

    set missing 0
    set over 0
    set worst_drift -1e9
    set worst_endpoint ""
    set worst_limit 0
    foreach {endpoint slack} $worst {
        if {![dict exists $stage_slack $endpoint]} { incr missing; continue }
        set drift [expr {[dict get $stage_slack $endpoint] - $slack}]
        set limit [expr {$band * [dict get $periods $endpoint]}]
        if {$drift > $limit + $tolerance} { incr over }
        if {$drift - $limit > $worst_drift - $worst_limit} {
            lassign [list $drift $endpoint $limit] worst_drift worst_endpoint worst_limit
        }
    }
    puts [format "%-16s %8d  %14.3f  %8.3f  %4d  %s" [dict get $stage_names $stage] [expr {$endpoint_count - $missing}] \
        $worst_drift $worst_limit $over $worst_endpoint]
    if {$missing} { lappend failures "$missing endpoints not in the $stage report" }
    if {$over} { lappend failures "$over endpoints over the $stage band" }
}

if {!$routed} { lappend failures "not routed" }
if {[llength $failures]} { verdict "FAIL ([join $failures {, }])" }
verdict PASS
