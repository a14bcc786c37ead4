# a buffer behind a tie-high cell and an inverter behind a tie-low cell; the
# constant-net item must count both. A logic input moved onto a spare group's
# tie-low net must fail the spare tie item
proc plant_repeater {tie master} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $tie 0] || [is_spare $inst]} continue
        set net [[$inst findITerm [lindex $tie 1]] getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] planted_$master]
        $repeater setLocation {*}[$inst getLocation]
        $repeater setPlacementStatus PLACED
        set output [odb::dbNet_create $block planted_$master]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        foreach iterm [$repeater getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
            if {[$iterm isOutputSignal]} { $iterm connect $output }
        }
        return
    }
    error "no [lindex $tie 0] to plant a $master behind"
}
plant_repeater $kit(tie_high) sg13g2_buf_1
plant_repeater $kit(tie_low) sg13g2_inv_1

proc plant_spare_tie_load {} {
    set block [ord::get_db_block]
    set spare_net NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [lindex $::kit(tie_low) 0] && [is_spare $inst]} {
            set spare_net [[$inst findITerm [lindex $::kit(tie_low) 1]] getNet]
            break
        }
    }
    if {$spare_net eq "NULL"} { error "no spare tie-low cell to share" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $::kit(tie_low) 0] || [is_spare $inst]} continue
        set net [[$inst findITerm [lindex $::kit(tie_low) 1]] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $net setDoNotTouch 0
            $spare_net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $spare_net
            return
        }
    }
    error "no tie-low load to move"
}
plant_spare_tie_load
