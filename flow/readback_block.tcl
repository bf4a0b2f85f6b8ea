# Pins and port timing of the block itself, for the read-back of its views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set build_dir $::env(FLOW_BUILD_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/readback
file mkdir $out_dir

# Final layout at one corner, as the views were written
set libraries [dict create {*}$corners typical [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $sram_masters { kit_view lib ${master}_typ_1p20V_25C.lib }]]]
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_def $build_dir/final/$design.def

# Pins
# Shapes in nanometres from the lower left corner of the die, with the
# outline and the keep-out in the first two lines.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc nanometres {value origin} {
    global units
    expr {round(($value - $origin) * 1000.0 / $units)}
}
proc shape {layer box} {
    global die
    list $layer [nanometres [$box xMin] [$die xMin]] [nanometres [$box yMin] [$die yMin]] \
        [nanometres [$box xMax] [$die xMin]] [nanometres [$box yMax] [$die yMin]]
}
set pins [open $out_dir/block_pins.txt w]
puts $pins [list outline [nanometres [$die xMax] [$die xMin]] [nanometres [$die yMax] [$die yMin]]]
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [lrange [shape keepout $box] 1 end]
    }
}
if {$keepout eq ""} {
    error "no placement blockage in the north-east corner of the die"
}
puts $pins [list keepout {*}$keepout]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape [[$box getTechLayer] getName] $box]
        }
    }
    puts $pins [list pin [$bterm getName] [$bterm getIoType] [lsort $shapes]]
}
close $pins

# Constraints of the timing model
# The same as the views were written from: func mode, without input drivers.
# The drivers are put back for a second set of figures.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set drivers [regexp -all -line -inline {^\s*set_driving_cell\M.*$} $constraints]
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s} $constraints -> output_load]} {
    error "$::env(SDC_FILE) sets no output load"
}
set model_sdc $out_dir/$design.$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $constraints
close $target

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $model_sdc
read_spef $build_dir/final/$design.$corner.spef

# Port timing
set report [open $out_dir/block_$corner.txt w]
foreach clock [all_clocks] {
    puts $report [list clock [get_name $clock] [get_property $clock period]]
}
puts $report [list load $output_load]
foreach driver $drivers {
    puts $report [list driver [string trim $driver]]
}
zero_port_delays ""
dict for {group figures} [port_timing ""] {
    puts $report [list group ideal $group {*}$figures]
}
foreach driver $drivers {
    eval $driver
}
dict for {group figures} [port_timing ""] {
    puts $report [list group driven $group {*}$figures]
}
close $report
