# Writes a copy of the placed DEF with one standard cell moved into the PLL keep-out

source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [[[ord::get_db] getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} break
}
set x [expr {[$core xMax] - round($keepout_size / 2 * $units)}]
set y [expr {[$core yMax] - round($keepout_size / 2 * $units)}]
$inst setLocation $x $y
puts "moved [$inst getName] to [expr {double($x) / $units}] [expr {double($y) / $units}]"
write_def $::env(BAD_DEF)
