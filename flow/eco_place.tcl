# ECO placement: new cells into the fill nearest their connections

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
set eco_dir $::env(ECO_BUILD_DIR)
read_db $eco_dir/eco_netlist.odb
source $eco_dir/netlist_changes.tcl
set block [ord::get_db_block]

# Targets
# Each new cell aims at the mean of the placed pins that its data pins
# connect to, and cells that connect only to other new cells follow once
# those have a target. A register with no such neighbour aims at the other
# registers on its clock net. Resets and the scan enable reach too far to
# tell.
proc connected_points {inst targets pins} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16
            || [lsearch -exact $pins $pin] < 0} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[dict exists $targets [$neighbour getName]]} {
                lappend points [dict get $targets [$neighbour getName]]
            } elseif {[$neighbour isPlaced]} {
                lappend points [$neighbour getLocation]
            }
        }
    }
    return $points
}

proc data_pins {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [lsearch -exact {CLK RESET_B SCE SCD} [$mterm getName]] < 0} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach name $eco_added_cells {
        set inst [$block findInst $name]
        set pins [data_pins $inst]
        if {$round >= 4 && ![dict exists $targets $name]} {
            lappend pins CLK
        } elseif {$round >= 4} {
            continue
        }
        set points [connected_points $inst $targets $pins]
        if {[llength $points] > 0} {
            set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
            set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
            dict set targets $name [list $x $y]
        }
    }
}
foreach name $eco_added_cells {
    if {![dict exists $targets $name]} {
        error "eco_place: no placed neighbour for $name"
    }
}

# Fill runs by row
set fill_masters $fill_cells
set runs [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend runs $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
dict for {y fills} $runs {
    dict set runs $y [lsort -integer -index 0 $fills]
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Placement
# The widest cells go first. Each takes the start of the run of abutting
# fill cells, wide enough for it, whose start lies nearest its target, and
# the fill cells under it are removed.
set removed_fill {}
set order [lsort -decreasing -integer -index 1 [lmap name $eco_added_cells {
    list $name [[[$block findInst $name] getMaster] getWidth]
}]]
foreach entry $order {
    lassign $entry name width
    lassign [dict get $targets $name] target_x target_y
    set best ""
    dict for {y fills} $runs {
        set distance_y [expr {abs($y - $target_y)}]
        if {$best ne "" && $distance_y >= [lindex $best 0]} {
            continue
        }
        for {set first 0} {$first < [llength $fills]} {incr first} {
            lassign [lindex $fills $first] start end
            set last $first
            while {$end - $start < $width && $last + 1 < [llength $fills]
                   && [lindex $fills [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $fills $last 1]
            }
            if {$end - $start < $width} {
                continue
            }
            set distance [expr {abs($start - $target_x) + $distance_y}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $y $first $last $start]
            }
        }
    }
    if {$best eq ""} {
        error "eco_place: no run of fill wide enough for $name"
    }
    lassign $best distance y first last start
    set fills [dict get $runs $y]
    foreach fill [lrange $fills $first $last] {
        set fill_inst [$block findInst [lindex $fill 2]]
        lappend removed_fill [lindex $fill 2]
        odb::dbInst_destroy $fill_inst
    }
    dict set runs $y [lreplace $fills $first $last]
    set inst [$block findInst $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED
}

# Legality
# Every other cell is held while the placer checks the new ones, and gets its
# status back afterwards, so that nothing else can move.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach name $eco_added_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $targets $name] target_x target_y
    puts [format "eco_place: %-50s at %9.3f %9.3f, %7.1f um from its target" $name \
        [microns $x] [microns $y] [microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
}

set record [open $eco_dir/place_changes.tcl w]
puts $record "# Fill cells that the ECO placement removed"
puts $record [list set eco_removed_fill [lsort $removed_fill]]
close $record
puts "eco_place: [llength $eco_added_cells] cells placed, [llength $removed_fill] fill cells removed"

write_db $eco_dir/eco_place.odb
