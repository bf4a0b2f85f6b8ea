# Read-back of the hand-off views in a top with two copies of the block

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set build_dir $::env(FLOW_BUILD_DIR)
set design $::env(DESIGN_TOP)
set views_dir [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) : "$build_dir/handoff"}]
set block_dir $build_dir/readback
set out_dir [expr {[info exists ::env(READBACK_OUT)] ? $::env(READBACK_OUT) : $block_dir}]
set view_corners {slow typical fast}
set copies {u_acq_0 t0_ u_acq_1 t1_}

# Views
read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/$design.lef
define_corners {*}$view_corners
set cell_libraries [dict create slow [lindex [dict get $corners slow] 0] \
    typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib fast [lindex [dict get $corners fast] 0]]
foreach corner $view_corners {
    read_liberty -corner $corner [dict get $cell_libraries $corner]
    read_liberty -corner $corner $views_dir/$design.$corner.lib
}
read_verilog tests/cases/${design}_pair.v
link_design ${design}_pair

# Block figures
proc read_records {path} {
    set records {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lappend records $line
    }
    close $file
    return $records
}
set block_pins {}
foreach record [read_records $block_dir/block_pins.txt] {
    switch [lindex $record 0] {
        outline { set outline [lrange $record 1 end] }
        keepout { set keepout [lrange $record 1 end] }
        pin { dict set block_pins [lindex $record 1] [lrange $record 2 end] }
    }
}
set block_timing {}
foreach corner $view_corners {
    set drivers {}
    foreach record [read_records $block_dir/block_$corner.txt] {
        switch [lindex $record 0] {
            clock { dict set periods [lindex $record 1] [lindex $record 2] }
            load { set output_load [lindex $record 1] }
            driver { lappend drivers [lindex $record 1] }
            group { dict set block_timing $corner [lindex $record 1] [lindex $record 2] [lrange $record 3 end] }
        }
    }
}

# Floorplan
# The copies stand side by side, each at its own origin.
set readback_gap 100.0
set master [[ord::get_db] findMaster $design]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set die_width [expr {2 * $width + $readback_gap}]
initialize_floorplan -die_area [list 0 0 $die_width $height] -core_area [list 0 0 $die_width $height] -site $site
set x 0.0
foreach {instance prefix} $copies {
    place_inst -name $instance -origin [list $x 0] -status FIRM
    set x [expr {$x + $width + $readback_gap}]
}
file mkdir $out_dir
write_def $out_dir/${design}_pair.def

set report [open $out_dir/readback.rpt w]
proc record {line} {
    global report
    puts $report $line
    puts $line
}
set failures 0

# Pins against the final DEF
proc nanometres {value} {
    global units
    expr {round($value * 1000.0 / $units)}
}
proc side {shape} {
    global outline
    lassign $shape layer left bottom right top
    lassign $outline width height
    if {$left == 0} { return west }
    if {$right == $width} { return east }
    if {$bottom == 0} { return south }
    if {$top == $height} { return north }
    return inside
}
proc overlaps {shape box} {
    lassign $shape layer left bottom right top
    lassign $box box_left box_bottom box_right box_top
    expr {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom}
}

set abstract_outline [list [nanometres [$master getWidth]] [nanometres [$master getHeight]]]
if {$abstract_outline ne $outline} {
    record "FAIL outline: abstract $abstract_outline nm, final DEF $outline nm"
    incr failures
}
set mismatches {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [nanometres [$box xMin]] \
                [nanometres [$box yMin]] [nanometres [$box xMax]] [nanometres [$box yMax]]]
        }
    }
    set abstract [list [$mterm getIoType] [lsort $shapes]]
    if {![dict exists $block_pins $name]} {
        lappend mismatches "$name is not in the final DEF"
        continue
    }
    if {$abstract ne [dict get $block_pins $name]} {
        lappend mismatches "$name: abstract $abstract, final DEF [dict get $block_pins $name]"
        continue
    }
    foreach shape $shapes {
        dict lappend sides "[side $shape] [lindex $shape 0]" $name
    }
}
foreach name [dict keys $block_pins] {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend mismatches "$name is not in the abstract"
    }
}
foreach mismatch $mismatches {
    record "FAIL pin $mismatch"
}
incr failures [llength $mismatches]
record "pins: [llength [$master getMTerms]] in the abstract, [dict size $block_pins] in the final DEF, [llength $mismatches] differ"
foreach key [lsort [dict keys $sides]] {
    set names [lsort -unique [lmap name [dict get $sides $key] { regsub {\[\d+\]$} $name {[*]} }]]
    record "  $key: [llength [lsort -unique [dict get $sides $key]]] pins: $names"
}

# Keep-out
set intrusions 0
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    set shape [list $layer [nanometres [$obstruction xMin]] [nanometres [$obstruction yMin]] \
        [nanometres [$obstruction xMax]] [nanometres [$obstruction yMax]]]
    if {[overlaps $shape $keepout]} {
        incr intrusions
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[overlaps [list pin [nanometres [$box xMin]] [nanometres [$box yMin]] \
                    [nanometres [$box xMax]] [nanometres [$box yMax]]] $keepout]} {
                incr intrusions
            }
        }
    }
}
if {$intrusions} {
    record "FAIL keep-out: $intrusions obstruction or pin shapes of the abstract lie in it"
    incr failures
}
record "keep-out [lmap value $keepout { expr {$value / 1000.0} }] um: $intrusions shapes of the abstract in it"

# Placed copies
foreach {instance prefix} $copies {
    set inst [[ord::get_db_block] findInst $instance]
    set box [$inst getBBox]
    set signals 0
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr signals
        if {[$iterm getNet] ne "NULL"} {
            incr connected
        }
    }
    if {$connected != $signals} {
        record "FAIL $instance: [expr {$signals - $connected}] signal pins unconnected"
        incr failures
    }
    record [format "%s placed at %.2f %.2f to %.2f %.2f um, %d of %d signal pins connected" $instance \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}] \
        $connected $signals]
}

# Port timing of each copy
# The block's derates apply to the copies too. The timing model's setup and
# hold checks already carry them, but its clock-to-output arcs do not.
foreach {instance prefix} $copies {
    dict for {clock period} $periods {
        create_clock -name $prefix$clock -period $period [get_ports $prefix$clock]
    }
}
set_propagated_clock [all_clocks]
set source [open $::env(SDC_FILE)]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
        eval $line
    }
}
close $source
foreach {instance prefix} $copies {
    set_load $output_load [get_ports "${prefix}*" -filter "direction == output"]
    zero_port_delays $prefix
}
set model_timing {}
foreach case {ideal driven} {
    if {$case eq "driven"} {
        foreach driver $drivers {
            eval $driver
        }
    }
    foreach corner $view_corners {
        foreach {instance prefix} $copies {
            dict set model_timing $corner $case $instance [port_timing $prefix $corner]
        }
    }
}

# Each corner against the block
proc time_names {ports clock} {
    global copies
    if {[get_property [get_ports [lindex $copies 1][lindex $ports 0]] direction] eq "input"} {
        return [list "setup to $clock" "hold to $clock"]
    }
    list "$clock to out, max" "$clock to out, min"
}
# Columns: Liberty, block and difference without input drivers, as the
# model was written, then with the constraints' drivers. The model and the
# block's own timing may differ by 20 ps, as the model's tables are
# interpolated between their transition steps.
set readback_tolerance 0.02
proc compare {corner case group index} {
    global block_timing model_timing copies readback_tolerance failures
    set block_value [lindex [dict get $block_timing $corner $case $group] $index]
    set copy_values [lmap {instance prefix} $copies {
        lindex [dict get $model_timing $corner $case $instance $group] $index
    }]
    if {[llength [lsort -unique [lmap value $copy_values { format %.4f $value }]]] != 1} {
        record "FAIL $group at $corner: the copies differ, $copy_values"
        incr failures
    }
    set model_value [lindex $copy_values 0]
    set difference [expr {$model_value - $block_value}]
    if {abs($difference) > $readback_tolerance} {
        set label [dict get {ideal "without drivers" driven "with drivers"} $case]
        record [format "FAIL %s at %s, %s: the Liberty differs from the block by %+.3f ns" $group $corner $label $difference]
        incr failures
    }
    format "%9.3f %9.3f %+7.3f" $model_value $block_value $difference
}
foreach corner $view_corners {
    record ""
    record [format "%-12s %-20s %27s   %27s" $corner "" "without drivers" "with drivers"]
    record [format "%-12s %-20s %9s %9s %7s   %9s %9s %7s" "ports" "time (ns)" "Liberty" "block" "diff" "Liberty" "block" "diff"]
    foreach {group ports clock} $port_groups {
        foreach index {0 1} name [time_names $ports $clock] {
            record [format "%-12s %-20s %s   %s" $group $name [compare $corner ideal $group $index] \
                [compare $corner driven $group $index]]
        }
    }
}

record ""
if {$failures} {
    record "FAIL readback: $failures differences between the views and the final layout"
    close $report
    exit 1
}
record "PASS readback: pins, keep-out and port timing of the views agree with the final layout"
close $report
