# everything comes from the installed platform and PDK: the set-up may only bar
# cells or make estimates more pessimistic than they are there

lassign $argv out_dir
set macros [lrange $argv 1 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc must_exist {path} {
    if {![file exists $path]} { error "kit: $path is missing" }
    return $path
}

# macro views from the PDK's SRAM library first: the platform's copies of the
# single-port views give their outputs' capacitance limit in farads
proc macro_view {name kind suffix} {
    foreach folder [list $::sram $::platform] {
        set path $folder/$kind/$name$suffix
        if {[file exists $path]} { return $path }
    }
    error "kit: no $kind view of $name"
}

# the kit's extraction rules are nominal only; the maximum and minimum wire
# corners are its capacitance times 1.12 and 0.88, as the sign-off reads them
set corners {
    slow {cells slow_1p08V_125C macros slow_1p08V_125C rc 1.12}
    typ  {cells typ_1p20V_25C   macros typ_1p20V_25C   rc 1.00}
    fast {cells fast_1p32V_m40C macros fast_1p32V_m55C rc 0.88}
}

set tech_lef [must_exist $platform/lef/sg13g2_tech.lef]
set cell_lef [must_exist $platform/lef/sg13g2_stdcell.lef]
set macro_lefs [lmap name $macros { macro_view $name lef .lef }]

# cell lists
set config [read_text $platform/config.mk]
regexp {DONT_USE_CELLS \+= \\\n((?:[^\n]*\\\n)*[^\n]*)} $config -> block
set dont_use [string map {\\ ""} $block]
# no tri-state drivers, and the scan flop with set and reset that the library bars
lappend dont_use sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1

set masters [regexp -all -inline -line {^MACRO (\S+)} [read_text $cell_lef]]
set masters [lmap {- name} $masters { set name }]
set clock_buffers [lsearch -all -inline -regexp $masters {^sg13g2_buf_(4|8|16)$}]
set clock_inverters [lsearch -all -inline -regexp $masters {^sg13g2_inv_(4|8|16)$}]
set hold_cells [lsearch -all -inline -glob $masters sg13g2_dlygate4sd*]

regexp {FILL_CELLS \?= ([^\n]*)} $config -> fillers
# decap cells break M1.b once routed beside signal wires
set fillers [lsearch -all -inline -not -glob $fillers sg13g2_decap*]

foreach {plain scan} {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
} {
    if {$plain ni $masters || $scan ni $masters} { error "kit: $plain or $scan is missing" }
    lappend scan_map $plain $scan
}

# settings for the flow's scripts
set channel [open $out_dir/kit.tcl w]
puts $channel "set kit(site) CoreSite"
puts $channel "set kit(tech_lef) [list $tech_lef]"
puts $channel "set kit(cell_lef) [list $cell_lef]"
puts $channel "set kit(macro_lefs) [list $macro_lefs]"
puts $channel "set kit(corners) [list [dict keys $corners]]"
dict for {corner views} $corners {
    set libs [list [must_exist $platform/lib/sg13g2_stdcell_[dict get $views cells].lib]]
    foreach name $macros { lappend libs [macro_view $name lib _[dict get $views macros].lib] }
    puts $channel "set kit(libs,$corner) [list $libs]"
    puts $channel "set kit(corner_name,$corner) [dict get $views cells]"
    puts $channel "set kit(rc_scale,$corner) [dict get $views rc]"
}
puts $channel "set kit(dont_use) [list $dont_use]"
puts $channel "set kit(clock_buffers) [list $clock_buffers]"
puts $channel "set kit(clock_inverters) [list $clock_inverters]"
puts $channel "set kit(hold_cells) [list $hold_cells]"
puts $channel "set kit(tie_high) {sg13g2_tiehi L_HI}"
puts $channel "set kit(tie_low) {sg13g2_tielo L_LO}"
puts $channel "set kit(fillers) [list $fillers]"
puts $channel "set kit(taps) {}"
puts $channel "set kit(scan_map) [list $scan_map]"
puts $channel "set kit(rcx_rules) [list [must_exist $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]]"
close $channel

# wire estimates: the platform's correlated values, resistance and
# capacitance scaled by the 12% that the extraction corners lie from nominal
# (max RC at slow, min RC at fast, where only hold is judged)
set rc_lines [regexp -all -inline -line {^set_(?:layer|wire)_rc .*$} [read_text $platform/setRC.tcl]]
dict for {corner views} $corners {
    set scale [dict get $views rc]
    set channel [open $out_dir/rc_$corner.tcl w]
    foreach line $rc_lines {
        set words [lassign $line command]
        foreach index [lsearch -all -regexp $words {^-(resistance|capacitance)$}] {
            incr index
            lset words $index [format %.5E [expr {[lindex $words $index] * $scale}]]
        }
        puts $channel "$command -corner $corner $words"
    }
    close $channel
}

# the same for make
set channel [open $out_dir/kit.mk w]
puts $channel "KIT_TECH_LEF := $tech_lef"
puts $channel "KIT_CELL_LEF := $cell_lef"
puts $channel "KIT_MACRO_LEFS := $macro_lefs"
dict for {corner views} $corners {
    set libs [list $platform/lib/sg13g2_stdcell_[dict get $views cells].lib]
    foreach name $macros { lappend libs [macro_view $name lib _[dict get $views macros].lib] }
    puts $channel "KIT_LIBS_[string toupper $corner] := $libs"
}
puts $channel "KIT_DONT_USE := $dont_use"
close $channel
