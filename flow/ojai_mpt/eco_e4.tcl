source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/eco.tcl
read_libraries
read_db $env(ECO_START)
set ::clock_tree_built 1
read_constraints $sdc_func route
set_propagated_clock [all_clocks]
read_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# release 2.1's signals, from the registers' RTL names
foreach bit {3 4 5 6 7 8} { set source(host_addr$bit) [eco_net_of [eco_register_pin "u_cdc.host_addr\[$bit\]" Q]] }
set source(host_write) [eco_net_of [eco_register_pin u_cdc.host_write Q]]
set source(cal_pending) [eco_net_of [eco_register_pin u_regs.cal_pending Q]]
foreach bit {0 1 2 6} { set source(pass_step$bit) [eco_net_of [eco_register_pin "u_calibrator.pass_step\[$bit\]" Q]] }

# the table's enable is cal_req | cal_pending, with the pending flag behind a
# buffer; its other input is the request
set enable_gate [lindex [eco_driver [eco_pin_net u_cal.u_macro A_MEN]] 0]
eco_expect {[eco_master $enable_gate] eq "sg13g2_or2_2"} "table enable from [eco_master $enable_gate]"
foreach pin {A B} {
    if {[eco_through_buffers [eco_pin_net $enable_gate $pin]] eq $source(cal_pending)} {
        set enable_pending [list $enable_gate $pin]
    } else {
        set source(cal_req) [eco_pin_net $enable_gate $pin]
    }
}
eco_expect {[info exists enable_pending] && [info exists source(cal_req)]} "table enable not from cal_pending and one request"

# the pending flag's next state is o21ai(set terms, keep_n), keep_n being
# nand(cal_pending, cal_req): the keep gate's request input moves
lassign [eco_driver [eco_pin_net {*}[eco_register_pin u_regs.cal_pending D]]] next_gate next_pin
eco_expect {[eco_master $next_gate] eq "sg13g2_o21ai_1"} "pending flag's next state from [eco_master $next_gate]"
set keep_gate [lindex [eco_driver [eco_pin_net $next_gate B1]] 0]
eco_expect {[string match "sg13g2_nand2_*" [eco_master $keep_gate]]} "keep term from [eco_master $keep_gate]"
foreach pin {A B} {
    set net [eco_pin_net $keep_gate $pin]
    if {$net eq $source(cal_req)} {
        set keep_request [list $keep_gate $pin]
    } elseif {[eco_through_buffers $net] ne $source(cal_pending)} {
        error "eco: keep term $keep_gate/$pin reads [$net getName]"
    }
}
eco_expect {[info exists keep_request]} "keep term without cal_req"

# the host's grant: the one logic load of cal_pending besides the buffer and
# the scan chain, an a22oi in the write-done term
set grant {}
foreach load [eco_loads $source(cal_pending)] {
    lassign $load inst pin
    if {$pin eq "SCD" || [string match "*_buf_*" [eco_master $inst]]} continue
    lappend grant $load
}
eco_expect {[llength $grant] == 1 && [eco_master [lindex $grant 0 0]] eq "sg13g2_a22oi_1"} "cal_pending's logic loads: $grant"
set grant_pending [lindex $grant 0]

# pass_bank is gate_bank[pass_count[1:0]] and stands in the netlist only
# inverted, as the output of _39287_; its cone must hold those six registers
set bank_net [eco_pin_net _39287_ X]
set cone [lsort [lmap name [eco_register_cone $bank_net 4] { regsub {\$.*} [string map {\\ {}} $name] {} }]]
eco_expect {$cone eq [lsort {u_weight_former.gate_bank[0] u_weight_former.gate_bank[1] u_weight_former.gate_bank[2]
    u_weight_former.gate_bank[3] u_weight_former.pass_count[0] u_weight_former.pass_count[1]}]} "_39287_ reads $cone"
set source(pass_bank_n) $bank_net
foreach name [array names source] { set source($name) [$source($name) getName] }

# the hold on spare cells: name, cell, inputs {pin source}, output pin. A
# source is a release 2.1 signal above or the output of an earlier gate. The
# a21oi keeps B1 on its tie low and serves as a nand with one input inverted
set gates {
    upper_clear       nor2_1  {A host_addr7 B host_addr6}                             Y
    upper_set_n       nand2_1 {A host_addr7 B host_addr6}                             Y
    early_open_n      nand2_1 {A upper_clear B pass_step0}                            Y
    early_window      nor2_1  {A early_open_n B host_addr5}                           Y
    late_open_n       nand2_1 {A host_addr5 B pass_step6}                             Y
    late_window       nor2_1  {A upper_set_n B late_open_n}                           Y
    pair_high_differs xor2_1  {A host_addr4 B pass_step2}                             X
    step_low_n        inv_1   {A pass_step1}                                          Y
    pair_low_reached  a21oi_1 {A1 host_addr3 A2 step_low_n}                           Y
    channel_reached   mux2_1  {A0 pair_low_reached A1 pass_step2 S pair_high_differs} X
    window_held       mux2_1  {A0 late_window A1 early_window S channel_reached}      X
    bank_differs      xnor2_1 {A host_addr8 B pass_bank_n}                            Y
    write_held_n      nand2_1 {A window_held B host_write}                            Y
    offered_n         o21ai_1 {A1 write_held_n A2 bank_differs B1 cal_pending}        Y
    cal_offered       inv_1   {A offered_n}                                           Y
    cal_req_n         inv_1   {A cal_req}                                             Y
    cal_kept          o21ai_1 {A1 write_held_n A2 bank_differs B1 cal_req_n}          Y
}

# each gate from the spare group nearest the mean of its inputs' drivers
proc source_xy {name} {
    if {[info exists ::chosen($name)]} { return [eco_inst_xy $::chosen($name)] }
    eco_inst_xy [lindex [eco_driver [[ord::get_db_block] findNet $::source($name)]] 0]
}
set plan [open $reports/e4_spares_chosen.txt w]
foreach {name cell inputs output} $gates {
    set xs {}
    set ys {}
    foreach {pin from} $inputs {
        lassign [source_xy $from] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set chosen($name) [eco_nearest_spare sg13g2_$cell $x $y]
    lassign [eco_inst_xy $chosen($name)] sx sy
    puts $plan [format "%-18s %-24s inputs' mean %7.1f %7.1f  spare at %7.1f %7.1f  %6.1f um away" $name $chosen($name) $x $y $sx $sy \
        [expr {abs($sx - $x) + abs($sy - $y)}]]
}

# A source whose farthest new load lies over repeat_um from its driver gets
# the spare buffer nearest the driver on the way to those loads, which takes
# them over. The trial
# without repeaters left the pass step nets 850 to 1,120 um long with slews
# of 1.0 to 1.2 ns
set repeat_um 250.0
set repeaters {}
foreach {name cell inputs output} $gates {
    foreach {pin from} $inputs { lappend loads($from) $chosen($name) }
}
lappend loads(cal_offered) [lindex $enable_pending 0] [lindex $grant_pending 0]
lappend loads(cal_kept) [lindex $keep_request 0]
set reach {}
foreach from [array names loads] {
    lassign [source_xy $from] dx dy
    set far 0.0
    set xs {}
    set ys {}
    foreach load $loads($from) {
        lassign [eco_inst_xy $load] lx ly
        set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
        lappend xs $lx
        lappend ys $ly
    }
    if {$far <= $repeat_um} continue
    lappend reach [list $from $far $dx $dy [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the longest reach chooses first
foreach entry [lsort -real -decreasing -index 1 $reach] {
    lassign $entry from far dx dy tx ty
    set buffer [eco_nearest_spare {sg13g2_buf_4 sg13g2_buf_2} $dx $dy [list $tx $ty] $repeat_um]
    lappend repeaters [list $from $buffer ${from}_far]
    lassign [eco_inst_xy $buffer] bx by
    puts $plan [format "%-18s %-24s driver at %7.1f %7.1f  spare at %7.1f %7.1f  farthest load %6.1f um" ${from}_far $buffer $dx $dy $bx $by $far]
}
close $plan
puts "eco: [expr {[llength $gates] / 4}] gates and [llength $repeaters] repeaters chosen"

# the change, in order: repeaters of release 2.1 signals first, each gate's
# repeater right after it
proc input_net {from} {
    if {[info exists ::repeated($from)]} { return $::repeated($from) }
    if {[info exists ::source($from)]} { return $::source($from) }
    return $from
}
proc use_repeaters {from} {
    foreach entry $::repeaters {
        lassign $entry name buffer net
        if {$name ne $from} continue
        eco_use_spare $buffer [list A [input_net $from]] X $net
        set ::repeated($from) $net
    }
}
foreach name [array names source] { use_repeaters $name }
foreach {name cell inputs output} $gates {
    set pins {}
    foreach {pin from} $inputs { lappend pins $pin [input_net $from] }
    eco_use_spare $chosen($name) $pins $output $name
    use_repeaters $name
}

# Liberty's fanout limit of 8: a release 2.1 signal that has no room for its
# repeater hands its scan-data load over to the repeater, which drives the
# same value, and a chain's next flop waits one buffer longer
set fanout_limit 8
foreach name [lsort [array names source]] {
    set net [$block findNet $source($name)]
    set pins [eco_loads $net]
    if {[llength $pins] <= $fanout_limit} continue
    if {![info exists repeated($name)]} { error "eco: $source($name) drives [llength $pins] loads" }
    set scan [lsearch -inline -index 1 $pins SCD]
    if {$scan eq ""} { error "eco: $source($name) drives [llength $pins] loads and none is scan data" }
    eco_reconnect {*}$scan $repeated($name)
    puts "eco: [lindex $scan 0]/SCD moves from $source($name) to $repeated($name)"
}

# the three loads that move: the table enable's and the write-done term's
# pending input to cal_offered, the keep term's request input to cal_kept
eco_reconnect {*}$enable_pending [input_net cal_offered]
eco_reconnect {*}$grant_pending [input_net cal_offered]
eco_reconnect {*}$keep_request [input_net cal_kept]
eco_check_used_spares [list [list $chosen(pair_low_reached) B1]]
eco_write_spares_used $results/spares_used.txt
write_def $results/6_1_edited.def

# the antenna ratios of the changed nets' pins in release 2.1
set channel [open $results/6_1_antenna_start.txt w]
foreach name $::eco_touched {
    if {[string match "spare_*_net" $name] || [$block findNet $name] eq "NULL"} continue
    dict for {pin ratio} [eco_antenna_ratios $name $reports/e4_antenna_net.rpt] { puts $channel "$pin $ratio" }
}
close $channel

# the pins of every cell on a changed net, for the wire trimming
set channel [open $results/6_1_pins.txt w]
set cells {}
foreach name $::eco_touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {$inst in $cells} continue
        lappend cells $inst
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} continue
            set box [$pin getBBox]
            puts $channel "[$inst getName] [[$pin getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $channel
set channel [open $results/6_1_touched.txt w]
puts $channel [join $::eco_touched \n]
close $channel
