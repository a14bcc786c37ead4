source $env(FLOW_DIR)/spares.tcl
source $env(BLOCK_DIR)/spares.tcl

proc repeater_master {master} {
    if {![info exists ::repeater_masters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set ::repeater_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::repeater_masters($master)
}

proc tie_cells {block} {
    set masters [list [lindex $::kit(tie_high) 0] [lindex $::kit(tie_low) 0]]
    lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $masters} { set inst } else continue }
}

# a spare cell is tied on purpose, when its tie is a spare of its own group
proc spare_tied {inst} {
    if {![is_spare $inst]} { return 0 }
    set group [spare_group $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [spare_group [$driver getInst]] ne $group} { return 0 }
        }
    }
    return 1
}


# spare ties that reach a cell outside their own group
proc spare_tie_leaks {block} {
    set leaks {}
    foreach tie [tie_cells $block] {
        if {![is_spare $tie]} continue
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[spare_group [$load getInst]] ne [spare_group $tie]} { lappend leaks [[$load getInst] getName] }
            }
        }
    }
    return $leaks
}

# buffers and inverters that a tie cell drives, directly or through others
proc constant_repeaters {block} {
    set nets {}
    foreach tie [tie_cells $block] {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![repeater_master [[$inst getMaster] getName]] || [$inst getName] in $found} continue
            if {[spare_tied $inst]} continue
            lappend found [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# the item of the floorplan and final checks; figure is the caller's
proc check_constant_nets {block} {
    set ties [tie_cells $block]
    set found [constant_repeaters $block]
    set longest 0.0
    foreach tie $ties {
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set box [[$iterm getNet] getTermBBox]
            set longest [expr {max($longest, [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]])}]
        }
    }
    set note [format "%d tie cells, longest tie net %.1f um" [llength $ties] $longest]
    if {[llength $found]} { append note "; [lrange $found 0 2]" }
    figure "constant repeaters" [llength $found] [expr {[llength $ties] > 0 && ![llength $found]}] $note

    set spare_ties [llength [lmap tie $ties { if {[is_spare $tie]} { set tie } else continue }]]
    set leaks [spare_tie_leaks $block]
    set note "$spare_ties of the tie cells are spares, tying only their own group"
    if {[llength $leaks]} { set note "loads outside their group: [lrange $leaks 0 2]" }
    figure "spare ties" [llength $leaks] [expr {![llength $leaks]}] $note
}
