# one spare moved by a site, one resized and one removed: the spare check of
# every stage must name all three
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

if {![catch {check_spare_cells edited $env(SPARE_RECORD) $env(SPARE_REPORT)} message]} {
    puts "spare check passed the edits"
    exit 1
}
puts "spare check: $message"
