# Routing from a chip's edge to the block's pins through the abstract

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD_DIR)
set abstract [expr {[info exists ::env(PIN_ACCESS_LEF)] ? $::env(PIN_ACCESS_LEF) : "$build_dir/handoff/acq.lef"}]
set top [expr {[info exists ::env(PIN_ACCESS_TOP)] ? $::env(PIN_ACCESS_TOP) : "acq_pin_access"}]
set out_dir [expr {[info exists ::env(PIN_ACCESS_OUT)] ? $::env(PIN_ACCESS_OUT) : "$build_dir/pin_access/$top"}]
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
read_verilog tests/cases/$top.v
link_design $top

# Floorplan
# The margin is a whole number of Metal2 and Metal3 pitches (0.48 and
# 0.42 um), so that the block's pins stay on the top's tracks.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster acq]
set block_width [expr {double([$master getWidth]) / $units}]
set block_height [expr {double([$master getHeight]) / $units}]
set margin 201.6
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
place_inst -name u_acq -origin [list $margin $margin] -status FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

dict for {layer pitches} $track_pitch {
    lassign $pitches x_pitch y_pitch
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Top pins on the die edge facing the block pins they drive or take
# The top's ports carry the names of the block pins on their net, so the
# block's own pin sides sort them.
foreach {side edge} {west left east right south bottom} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern [dict get $pin_sides $side] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Routes
set start [clock milliseconds]
global_route -verbose
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set start [clock milliseconds]
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set detailed_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def $out_dir/$top.def

# Summary
# A pin counts as reached where a wire or via of its net touches the pin
# shape on the pin's own layer.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}
proc reached {shapes layer box} {
    foreach shape $shapes {
        lassign $shape shape_layer left bottom right top
        if {$shape_layer eq $layer && $left <= [$box xMax] && $right >= [$box xMin]
                && $bottom <= [$box yMax] && $top >= [$box yMin]} {
            return 1
        }
    }
    return 0
}

set signal_nets 0
set wired_nets 0
set block_pins 0
set unreached {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    set shapes [wire_shapes $net]
    if {$shapes ne ""} {
        incr wired_nets
    }
    foreach iterm [$net getITerms] {
        incr block_pins
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
        if {![reached $shapes $layer [$iterm getBBox]]} {
            lappend unreached [[$iterm getMTerm] getName]
        }
    }
}
set report [open $out_dir/pin_access.rpt w]
foreach line [list \
    "top $top, abstract $abstract" \
    "nets with two or more pins: $signal_nets, with wire: $wired_nets" \
    "block pins on these nets: $block_pins, not reached: [llength $unreached] $unreached" \
    "router violations: $violations" \
    [format "global route %.1f s, detailed route %.1f s" $global_seconds $detailed_seconds]] {
    puts $report $line
    puts $line
}
close $report
if {$wired_nets < $signal_nets || [llength $unreached] || $violations} {
    puts "FAIL pin-access: $top, [llength $unreached] block pins not reached, $violations router violations"
    exit 1
}
puts "PASS pin-access: $top, $block_pins block pins reached on $signal_nets nets, no router violations"
