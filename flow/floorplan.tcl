# Floorplan: outline, macros, keep-out and pins

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints

# Areas of the netlist
# Flops count at the size of their scan equivalents, because the outline
# is defined on the scan-inserted netlist and the swap comes after it.
set block [stage_block]
set db [ord::get_db]
proc area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[dict exists $scan_equivalents [$master getName]]} {
        set master [$db findMaster [dict get $scan_equivalents [$master getName]]]
    }
    set cell_area [expr {$cell_area + [area $master]}]
}

# Outline
# The margin round the core is a whole number of sites and rows, so that the
# cell pins stay on the tracks.
foreach library [$db getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {$cell_area / $utilization + $macro_area + $keepout_area}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
puts [format "outline from this netlist: core %.2f x %.2f um" $core_width $core_height]

# The outline is frozen with the RTL, so later netlists keep the frozen core
lassign $frozen_core core_width core_height
lassign $core_margin x0 y0
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
    -core_area [list $x0 $y0 $x1 $y1]

set outline [open $report_dir/floorplan_outline.rpt w]
puts $outline [format "standard cells (scan) %.1f um2" $cell_area]
puts $outline [format "macros %.1f um2" $macro_area]
puts $outline [format "keep-out %.1f um2" $keepout_area]
puts $outline [format "core %.2f x %.2f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $outline [format "die %.2f x %.2f um" [expr {$x1 + $x0}] [expr {$y1 + $y0}]]
puts $outline [format "starting utilization %.2f%%" \
    [expr {100 * $cell_area / ($core_width * $core_height - $macro_area - $keepout_area)}]]
close $outline

# Tracks
# Metal1 to Metal5 take the cell grid pitches, because the kit's own track
# offsets miss the cell pins and slow the router.
dict for {layer pitches} $track_pitch {
    lassign $pitches x_pitch y_pitch
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Sample buffers in the west column
# Pins lie on the lower long edge in R0, so R0 faces south and MX faces north.
# Each pair faces its shared channel. Pair 2/3 sits against the north edge and
# pair 0/1 is lifted off the south edge to leave a band for the register port.
set buffers [instances_of $buffer_master]
set tables [instances_of $table_master]
if {[llength $buffers] != 4 || [llength $tables] != 1} {
    error "floorplan: expected four $buffer_master and one $table_master, found [llength $buffers] and [llength $tables]"
}
set buffer_width [microns [[$db findMaster $buffer_master] getWidth]]
set buffer_height [microns [[$db findMaster $buffer_master] getHeight]]
set table_width [microns [[$db findMaster $table_master] getWidth]]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

set pair_low_bottom [expr {$y0 + $buffer_lift}]
set pair_low_top [expr {$pair_low_bottom + 2 * $buffer_height + $buffer_channel}]
set pair_high_bottom [expr {$y1 - 2 * $buffer_height - $buffer_channel}]
set column_right [expr {$x0 + [snap_up $buffer_width $site_width]}]
if {$pair_high_bottom - $pair_low_top < $buffer_channel} {
    error [format "floorplan: core height %.1f um leaves %.1f um between the buffer pairs" \
        $core_height [expr {$pair_high_bottom - $pair_low_top}]]
}
set buffer_places [list \
    [list $pair_low_bottom MX] \
    [list [expr {$pair_low_bottom + $buffer_height + $buffer_channel}] R0] \
    [list $pair_high_bottom MX] \
    [list [expr {$pair_high_bottom + $buffer_height + $buffer_channel}] R0]]
foreach inst $buffers place $buffer_places {
    lassign $place y orientation
    place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation $orientation -exact
}

# Hypothesis table against the south edge east of the column, pins up
set table_x [expr {$x0 + [snap_up [expr {$column_right - $x0 + $table_gap}] $site_width]}]
if {$table_x + $table_width > $x1 - $macro_halo} {
    error [format "floorplan: core width %.1f um cannot hold the table east of the buffer column" $core_width]
}
place_macro -macro_name [[lindex $tables 0] getName] -location [list $table_x $y0] -orientation MX -exact

foreach inst [concat $buffers $tables] {
    $inst setPlacementStatus FIRM
}

# Register port band
# The band under pair 0/1 is closed by the buffer above and the table to the
# east, and its wires leave through the strip between them. A density cap
# keeps the register port's own cells there and sends the register file out.
create_blockage -region [list $x0 $y0 $table_x $pair_low_bottom] -max_density $register_band_density

# Rows stop short of the long macro edges, where the pins crowd the via stacks
# that would take the first rail up to the grid.
cut_rows -halo_width_x $macro_halo -halo_width_y $row_halo_y

# PLL keep-out in the north-east corner of the core
# No cells, pins, signal wires or grid inside it. The blockages run on to the
# die edge, and the rows are trimmed so that the Metal1 rails stop at its edge.
set keepout_x [expr {$x1 - $keepout_size}]
set keepout_y [expr {$y1 - $keepout_size}]
set die [$block getDieArea]
set keepout [list $keepout_x $keepout_y [microns [$die xMax]] [microns [$die yMax]]]
create_blockage -region $keepout
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $keepout -layer [$layer getName]
    }
}
set keepout_left [db_units $keepout_x]
set keepout_bottom [db_units $keepout_y]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($keepout_left - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
}

# Pins by side
# West pins take the band between the buffer pairs, south pins the band under
# pair 0/1, and east pins the edge below the keep-out.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[stage_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}
set pin_regions [dict create \
    west [format "left:%.2f-%.2f" [expr {$pair_low_top + $macro_halo}] [expr {$pair_high_bottom - $macro_halo}]] \
    east [format "right:%.2f-%.2f" [expr {$y0 + $macro_halo}] [expr {$keepout_y - $macro_halo}]] \
    south [format "bottom:%.2f-%.2f" [expr {$x0 + $macro_halo}] [expr {$column_right - $macro_halo}]]]
dict for {side patterns} $pin_sides {
    set_io_pin_constraint -pin_names [ports_matching $patterns] -region [dict get $pin_regions $side]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage floorplan
