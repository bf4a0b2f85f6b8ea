# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage scan

# Supply connections
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# The Metal5 straps run along the middle of a row, between two rails, so that
# they stay clear of the via stacks that take the rails up to TopMetal1. The
# offset counts to a strap's centre line.
set row_height [microns [[[lindex [[stage_block] getRows] 0] getSite] getHeight]]
set metal5_pitch [expr {$metal5_rows * $row_height}]
# Metal1 rails, Metal5 straps east to west and TopMetal1 straps north to south.
# The rails run parallel to the Metal5 straps, so they reach the grid by via
# stacks under the TopMetal1 straps.
# The TopMetal1 straps are the block's supply pins, where the chip's TopMetal2
# straps feed it. The keep-out carries routing obstructions on every layer, so
# the straps stop at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$row_height - $metal5_width}] -offset [expr {$row_height / 2}] \
    -starts_with POWER

# The TopMetal1 straps come in pairs, and one pair is centred on the strip
# between the table and the east edge, which no other strap would reach.
set table [lindex [instances_of $table_master] 0]
set core [[stage_block] getCoreArea]
set strip_centre [expr {([microns [[$table getBBox] xMax]] + [microns [$core xMax]]) / 2}]
set pair_width [expr {2 * $topmetal1_width + $topmetal1_spacing}]
set topmetal1_offset [expr {fmod($strip_centre - $pair_width / 2, $topmetal1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing $topmetal1_spacing -offset $topmetal1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, with VDD! and
# VDDARRAY! in separate bands along the column. Metal5 stripes at a short pitch
# cross both bands of every column and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
    -offset [expr {$sram_stripe_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins on TopMetal1 alone
# pdngen also makes pins of the rails and Metal5 straps at the core edge, where
# the chip must not connect, so each pin is rebuilt from its TopMetal1 shapes.
foreach bterm [[stage_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
}

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage pdn
