# Timing model of the final layout at one corner

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set handoff_dir $build_dir/handoff
set work_dir $build_dir/timing_model
file mkdir $handoff_dir $work_dir

# Kit at this corner alone
# With several corners in one session the fast model would take the slow
# corner's clock-to-output delays.
set libraries [dict create {*}$corners typical [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $sram_masters { kit_view lib ${master}_typ_1p20V_25C.lib }]]]
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $build_dir/final/$design.odb

# Constraints without input drivers
# write_timing_model would count the driving cell of the clock port into
# every arc, which makes hold at the top look better than it is.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set model_sdc $work_dir/$design.$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $constraints
close $target

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $model_sdc
read_spef $build_dir/final/$design.$corner.spef

# Model
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/$design.$corner.lib
