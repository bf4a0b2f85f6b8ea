# Spare cell clusters, fixed into the spread placement
#
# A cluster is laid at each point of a square grid over the core, on the
# nearest free rows outside the keep-out, the macros with their halos and
# the strips at the SRAMs' pin edges. Every input is tied through the
# cluster's own tie cells and every output stays open, so a metal-only change
# can take any of them over.

set block [stage_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [db_units $spare_pitch]

# Areas no cluster may touch
# The register port band's density cap is no bar: a cluster there serves
# the port's registers, which have no other cluster within 600 um.
set closed {}
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set closed $keepouts
set halo_x [db_units $macro_halo]
set halo_y [db_units $row_halo_y]
set channel [db_units $buffer_channel]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    lappend macros [list $left [expr {[$box yMin] - $halo_y}] $right [expr {[$box yMax] + $halo_y}]]
    # Pins face south in R0 and north in MX
    if {[$inst getOrient] eq "R0"} {
        lappend closed [list $left [expr {[$box yMin] - $channel}] $right [$box yMin]]
    } else {
        lappend closed [list $left [$box yMax] $right [expr {[$box yMax] + $channel}]]
    }
}
set closed [concat $closed $macros]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box regions} {
    lassign $box left bottom right top
    foreach region $regions {
        lassign $region x1 y1 x2 y2
        if {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2} {
            return 1
        }
    }
    return 0
}

proc inside {x y regions} {
    foreach region $regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Rows by height
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# Cells of one cluster, dealt to its rows widest first
set cells {}
dict for {master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: the library has no $master_name"
    }
    set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} $master_name ""] ""]
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master ${kind}$index]
    }
}

# Ties: one low per 8 low inputs, one high per 8 high inputs
set low_pins 0
set high_pins 0
foreach cell $cells {
    foreach mterm [[lindex $cell 0] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in $spare_high_pins} {
            incr high_pins
        } else {
            incr low_pins
        }
    }
}
set ties {}
foreach {tie pins} [list $spare_tie_low $low_pins $spare_tie_high $high_pins] {
    set master [$db findMaster [lindex $tie 0]]
    set kind [regsub {^sg13g2_} [lindex $tie 0] ""]
    for {set index 0} {$index < ($pins + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend ties [list $master ${kind}$index]
    }
}

set layout [lrepeat $spare_rows {}]
set widths [lrepeat $spare_rows 0]
foreach cell [lsort -integer -decreasing -index 2 [lmap cell [concat $cells $ties] {
    list {*}$cell [[lindex $cell 0] getWidth]
}]] {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset layout $row [concat [lindex $layout $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
}
set cluster_width [expr {([tcl::mathfunc::max {*}$widths] + $site_width - 1) / $site_width * $site_width}]
set cluster_height [expr {$spare_rows * $row_height}]

# Does every row of a box at this corner exist over its whole width?
proc on_rows {x y} {
    global rows spare_rows row_height cluster_width
    for {set row 0} {$row < $spare_rows} {incr row} {
        set found 0
        foreach segment [expr {[dict exists $rows [expr {$y + $row * $row_height}]] ? [dict get $rows [expr {$y + $row * $row_height}]] : {}}] {
            lassign $segment left right
            if {$x >= $left && $x + $cluster_width <= $right} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Free places near a grid point, nearest first
proc cluster_place {target_x target_y reach} {
    global rows site_width row_height cluster_width cluster_height closed core
    set candidates {}
    set low_y [expr {$target_y - $cluster_height / 2 - $reach}]
    set high_y [expr {$target_y - $cluster_height / 2 + $reach}]
    set row_origins [lsort -integer -unique [dict keys $rows]]
    foreach y $row_origins {
        if {$y < $low_y || $y > $high_y} continue
        set step [expr {10 * $site_width}]
        set start [expr {$target_x - $cluster_width / 2 - $reach}]
        set start [expr {[$core xMin] + max(0, ($start - [$core xMin]) / $site_width) * $site_width}]
        for {set x $start} {$x <= $target_x - $cluster_width / 2 + $reach} {incr x $step} {
            set dx [expr {$x + $cluster_width / 2 - $target_x}]
            set dy [expr {$y + $cluster_height / 2 - $target_y}]
            lappend candidates [list [expr {hypot($dx, $dy)}] $x $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {$distance > $reach} break
        set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        if {[overlaps $box $closed] || ![on_rows $x $y]} continue
        return [list $x $y]
    }
    return {}
}

# Clusters
set report [open $report_dir/spares.rpt w]
puts $report "# cluster, x and y of the lower left corner (um), cells, centre to grid point (um)"
set clusters 0
set skipped {}
set count 0
set centres {}

# Grid points
# Points under a macro come last and may look a whole pitch away, which
# finds the narrow strips beside the macros. Such a cluster is kept only
# where no other lies within the spread, so that none doubles up.
set open_points {}
set covered_points {}
for {set grid_y [expr {[$core yMin] + $pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
    for {set grid_x [expr {[$core xMin] + $pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
        if {[inside $grid_x $grid_y $keepouts]} continue
        if {[inside $grid_x $grid_y $macros]} {
            lappend covered_points [list $grid_x $grid_y $pitch [db_units $spare_spread]]
        } else {
            lappend open_points [list $grid_x $grid_y [db_units $spare_search] 0]
        }
    }
}

foreach point [concat $open_points $covered_points] {
    lassign $point grid_x grid_y reach spread
    set place [cluster_place $grid_x $grid_y $reach]
    set crowded 0
    if {$place ne ""} {
        set centre_x [expr {[lindex $place 0] + $cluster_width / 2}]
        set centre_y [expr {[lindex $place 1] + $cluster_height / 2}]
        foreach centre $centres {
            if {hypot($centre_x - [lindex $centre 0], $centre_y - [lindex $centre 1]) < $spread} {
                set crowded 1
            }
        }
    }
    if {$place eq "" || $crowded} {
        if {$spread == 0} {
            lappend skipped [format "%.0f,%.0f" [microns $grid_x] [microns $grid_y]]
        }
        continue
    }
    lappend centres [list $centre_x $centre_y]
    lassign $place x y
    set name [format "spare_%02d" $clusters]
    lappend closed [list [expr {$x - 2 * $site_width}] $y [expr {$x + $cluster_width + 2 * $site_width}] [expr {$y + $cluster_height}]]

    # Cells row by row, each in its row's orientation
    set placed {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        foreach segment [dict get $rows $row_y] {
            lassign $segment left right orient
            if {$x >= $left && $x + $cluster_width <= $right} break
        }
        set cell_x $x
        foreach cell [lindex $layout $row] {
            lassign $cell master kind width
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend placed $inst
            incr cell_x $width
            incr count
        }
    }

    # Tie nets, each up to the fanout limit
    set drivers [dict create low {} high {}]
    foreach inst $placed {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq [lindex $spare_tie_low 0]} {
            dict lappend drivers low [$inst findITerm [lindex $spare_tie_low 1]]
        } elseif {$master_name eq [lindex $spare_tie_high 0]} {
            dict lappend drivers high [$inst findITerm [lindex $spare_tie_high 1]]
        }
    }
    set loads [dict create low {} high {}]
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            dict lappend loads [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}] $iterm
        }
    }
    foreach level {low high} {
        set index 0
        foreach driver [dict get $drivers $level] {
            set net [odb::dbNet_create $block ${name}_${level}$index]
            $driver connect $net
            foreach iterm [lrange [dict get $loads $level] [expr {$index * $spare_tie_fanout}] \
                    [expr {($index + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr index
        }
    }

    # Repair must leave the ties as they are, or it would buffer them
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    puts $report [format "%s %.2f %.2f %d %.1f" $name [microns $x] [microns $y] [llength $placed] \
        [microns [expr {hypot($centre_x - $grid_x, $centre_y - $grid_y)}]]]
    incr clusters
}

# Supplies
global_connect
set unpowered 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    error "spares: $unpowered supply pins of spare cells are left unconnected"
}

puts $report [format "clusters %d, cells %d, cluster %.2f x %.2f um" $clusters $count \
    [microns $cluster_width] [microns $cluster_height]]
puts $report "grid points without room: $skipped"
close $report
puts [format "spares: %d clusters of %d cells, %d grid points without room" $clusters [expr {$count / max(1, $clusters)}] [llength $skipped]]
