# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage pdn

# Keep-out margin
# Global placement lets cells spill a few microns over a blockage's edge (one
# inverter's centre lay 7 um inside the keep-out in release 1.3), so while it
# runs the keep-out's blockage is widened by a margin on its open sides.
set block [stage_block]
set core [$block getCoreArea]
set reach [db_units [expr {$keepout_size + $keepout_place_margin}]]
set margin_blockage [odb::dbBlockage_create $block [expr {[$core xMax] - $reach}] \
    [expr {[$core yMax] - $reach}] [$core xMax] [$core yMax]]

global_placement -timing_driven -routability_driven -density $place_density

odb::dbBlockage_destroy $margin_blockage

# Register port band
# The band's density cap has done its work once the cells are spread: the
# detailed placer takes any blockage as closed and would move every cell out
# of the band, so the cap goes before legalization.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Spare cells
# The clusters go into the spread placement, fixed, and legalization makes
# room for them, so that they move the logic's cells only locally.
source [file join [file dirname [info script]] spares.tcl]

write_verilog $build_dir/place.v
save_stage place 1
