source $env(KIT_DIR)/kit.tcl
set database $env(RC_DATABASE)
set scratch $env(OWN_DIR)
set min_length 50.0
set mean_limit 5.0
set p95_limit 15.0

proc verdict {text} {
    puts "rc_correlation: $text"
    if {![string match PASS* $text]} { exit 1 }
    exit 0
}

if {![file exists $database]} { verdict "FAIL (no database $database)" }

# both sides at nominal RC: the flow's typical wire estimate against the
# extraction rules' nominal model
define_corners typ
foreach lib $kit(libs,typ) { read_liberty -corner typ $lib }
read_db $database
source $env(KIT_DIR)/rc_typ.tcl
if {[info exists env(CHECK_SETTINGS)]} { source $env(CHECK_SETTINGS) }
set corner [sta::find_corner typ]
set block [ord::get_db_block]

# signal and clock nets with a driver and a load
set nets {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
}
puts "database $database"
puts "nets [llength $nets], routed [expr {$routed ? $routed : "none"}]"

proc wire_caps {nets} {
    set caps {}
    foreach net $nets {
        set timing_net [sta::find_net [$net getName]]
        if {$timing_net eq "NULL" || $timing_net eq ""} { error "no timing net [$net getName]" }
        dict set caps [$net getName] [$timing_net wire_capacitance $::corner max]
    }
    return $caps
}

# two estimates: the placement stages' Steiner estimate, which prices every
# wire at the one signal value, and the global-route estimate, which prices
# each layer that the route stage's global route takes at its own value
estimate_parasitics -placement
set estimate [wire_caps $nets]
set estimates [list placement $estimate]
# the route stage writes its global-route estimate at the slow corner, whose
# layer values are the nominal ones times the kit's slow wire scale
proc signal_capacitance {file corner} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "set_wire_rc -corner $corner -signal .*-capacitance (\\S+)" $text -> value]} { error "no signal wire RC in $file" }
    return $value
}
if {$routed} {
    set file $env(RC_ROUTE_ESTIMATE)
    if {![file exists $file]} { verdict "FAIL (no global-route estimate $file)" }
    set scale [expr {[signal_capacitance $env(KIT_DIR)/rc_typ.tcl typ] / [signal_capacitance $env(KIT_DIR)/rc_slow.tcl slow]}]
    if {[info exists env(CHECK_SETTINGS)]} { set scale [expr {$scale * $::wrong_scale}] }
    set channel [open $file]
    set route_estimate {}
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        # names keep their backslashes, so the line is split by pattern, not as a list
        if {![regexp {^(\S+) (\S+)$} $line -> name value] || ![string is double -strict $value]} {
            verdict "FAIL (unread line in $file: $line)"
        }
        dict set route_estimate $name [expr {$value * $scale}]
    }
    close $channel
    foreach net $nets {
        if {![dict exists $route_estimate [$net getName]]} { dict set route_estimate [$net getName] 0.0 }
    }
    lappend estimates "global route" $route_estimate
}

# the routed wires are extracted; a placed database gets a global route
# instead, which serves while the block is not routed but never passes
if {$routed} {
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $scratch/rc_correlation.spef
    read_spef $scratch/rc_correlation.spef
    set reference_name extraction
} else {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route
    estimate_parasitics -global_routing
    set reference_name "global route"
}
set reference [wire_caps $nets]

# long nets by routed length, or by the span of their pins before routing
set long {}
foreach net $nets {
    set wire [$net getWire]
    set length [ord::dbu_to_microns [expr {$wire ne "NULL" ? [$wire getLength] : [[$net getTermBBox] dx] + [[$net getTermBBox] dy]}]]
    if {$length <= $min_length} continue
    set name [$net getName]
    if {[dict get $reference $name] <= 0} { verdict "FAIL (net $name has no $reference_name capacitance)" }
    lappend long $name $length
}
if {[llength $long] < 200} { verdict "FAIL (only [expr {[llength $long] / 2}] nets over $min_length um)" }

proc statistics {errors} {
    set count [llength $errors]
    set mean [expr {[tcl::mathop::+ {*}$errors] / $count}]
    set magnitudes [lsort -real [lmap error $errors { expr {abs($error)} }]]
    set mean_abs [expr {[tcl::mathop::+ {*}$magnitudes] / $count}]
    list $count $mean $mean_abs [lindex $magnitudes [expr {int(ceil(0.95 * $count)) - 1}]]
}

# nets that an estimate leaves at no capacitance count as misses of 100%;
# the figures without them are printed beside, for the wire model alone
set failures {}
foreach {estimate_name estimate} $estimates {
    set errors {}
    set worst {}
    foreach {name length} $long {
        set measured [dict get $reference $name]
        set error [expr {100.0 * ([dict get $estimate $name] - $measured) / $measured}]
        lappend errors $error
        lappend worst [list $error $name $length [dict get $estimate $name] $measured]
    }
    lassign [statistics $errors] count mean mean_abs p95
    set priced [lmap entry $worst { if {[lindex $entry 3] > 0} { lindex $entry 0 } else continue }]
    set total_estimate [tcl::mathop::+ {*}[lmap entry $worst { lindex $entry 3 }]]
    set total_reference [tcl::mathop::+ {*}[lmap entry $worst { lindex $entry 4 }]]

    puts "$estimate_name estimate against $reference_name, nets over $min_length um: $count, of which [expr {$count - [llength $priced]}] without an estimate"
    puts [format "  total wire capacitance: estimate %.1f pF, %s %.1f pF" [expr {$total_estimate * 1e12}] $reference_name [expr {$total_reference * 1e12}]]
    puts [format "  error of the estimate: mean %+.1f%% (limit %.0f%%), mean magnitude %.1f%%, p95 %.1f%% (limit %.0f%%)" \
        $mean $mean_limit $mean_abs $p95 $p95_limit]
    if {[llength $priced] && [llength $priced] < $count} {
        puts [format "  without the nets left unestimated: mean %+.1f%%, mean magnitude %.1f%%, p95 %.1f%%" {*}[lrange [statistics $priced] 1 end]]
    }
    puts "  worst nets: error, length um, estimate fF, $reference_name fF"
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $worst { lset entry 0 [expr {abs([lindex $entry 0])}]; set entry }]] 0 9] {
        lassign $entry - name length estimated measured
        set signed [expr {100.0 * ($estimated - $measured) / $measured}]
        puts [format "    %+7.1f%% %8.1f %8.2f %8.2f  %s" $signed $length [expr {$estimated * 1e15}] [expr {$measured * 1e15}] $name]
    }
    set misses {}
    if {abs($mean) > $mean_limit} { lappend misses [format "mean %+.1f%%" $mean] }
    if {$p95 > $p95_limit} { lappend misses [format "p95 %.1f%%" $p95] }
    if {[llength $misses]} { lappend failures "[join $misses {, }] of the $estimate_name estimate" }
}
if {!$routed} { lappend failures "not routed, global-route figures only" }
if {[llength $failures]} { verdict "FAIL ([join $failures {, }])" }
verdict PASS
