# one spare moved by a site, one resized, one removed and five inputs moved:
# the spare check of every stage must name all eight
source $env(FLOW_DIR)/common.tcl
read_db $env(SPARE_DATABASE)
set block [ord::get_db_block]

set moved [$block findInst spare_g00_inv_1_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [ord::microns_to_dbu $spare(site_width)]}] $y
$moved setPlacementStatus FIRM

set resized [$block findInst spare_g01_nand2_1_0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]

set removed [$block findInst spare_g02_nor2_1_0]
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $removed

# five spare inputs moved: onto a logic net, onto a logic tie, a flop's clock
# and a group clock gate's clock onto hclk, and a flop's reset onto its
# group's tie-low
proc move_pin {inst_name pin net} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    $inst setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
}

set logic_net [[[$block findInst {u_regs.cal_pending$_DFF_PP0_}] findITerm Q] getNet]
move_pin spare_g23_nand2_1_0 A $logic_net

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $kit(tie_low) 0] && ![is_spare $inst]} {
        set logic_tie [[$inst findITerm [lindex $kit(tie_low) 1]] getNet]
        if {$logic_tie ne "NULL"} break
    }
}
move_pin spare_g10_nor2_1_0 B $logic_tie
move_pin spare_g30_sdfrbpq_1_0 CLK [$block findNet hclk]
move_pin spare_g32_slgcp_1_0 CLK [$block findNet hclk]
move_pin spare_g31_sdfrbpq_1_0 RESET_B [[[$block findInst spare_g31_tielo_0] findITerm L_LO] getNet]

if {![catch {check_spare_cells edited $env(SPARE_RECORD) $env(SPARE_REPORT)} message]} {
    puts "spare check passed the edits"
    exit 1
}
puts "spare check: $message"
