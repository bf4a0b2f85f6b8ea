# Writes a copy of the final DEF with one spare cell moved into the PLL
# keep-out, one spare input cut from its tie and a spare output put on a
# functional net

source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [[[ord::get_db] getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set moved [$block findInst spare_00_nand20]
set cut [$block findInst spare_01_sdfrbpq0]
set driving [$block findInst spare_02_inv0]
if {$moved eq "NULL" || $cut eq "NULL" || $driving eq "NULL"} {
    error "spare_damage: the DEF lacks spare_00_nand20, spare_01_sdfrbpq0 or spare_02_inv0"
}
foreach inst [list $moved $cut $driving] {
    $inst setDoNotTouch 0
}

$moved setPlacementStatus PLACED
$moved setLocation [expr {[$core xMax] - round($keepout_size / 2 * $units)}] [expr {[$core yMax] - round($keepout_size / 2 * $units)}]
$moved setPlacementStatus FIRM
[$cut findITerm RESET_B] disconnect
[$driving findITerm Y] connect [[$block findBTerm chn_valid] getNet]
puts "moved [$moved getName], cut [$cut getName]/RESET_B, tied [$driving getName]/Y to chn_valid"
write_def $::env(BAD_DEF)
