# Floorplan and scan targets, checked on a placed DEF against the flow settings

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_DEF NETLIST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL inputs: $name is not set or names no file"
        exit 1
    }
}
set placed [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED)}]

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global units
    expr {double($value) / $units}
}

proc overlaps {box region} {
    overlaps_coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region
}

proc overlaps_coordinates {box region} {
    lassign $box left bottom right top
    lassign $region x1 y1 x2 y2
    expr {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2}
}

proc area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 1.25) < 0.01 && $aspect_ratio == 1.25}] outline \
    [format "core %.2f x %.2f um, width over height %.3f (setting %s)" $core_width $core_height $ratio $aspect_ratio]

# Starting utilization
# The standard-cell area of the synthesized netlist, each flop at the size of
# its scan equivalent, over the core less macros and keep-out.
set cell_area 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s} $line -> name]} continue
    if {[dict exists $scan_equivalents $name]} {
        set name [dict get $scan_equivalents $name]
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        result 0 utilization "netlist cell $name has no LEF"
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
}
close $netlist
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area - $keepout_size * $keepout_size}]
set starting [expr {100.0 * $cell_area / $free_area}]
# Once the outline is frozen at RTL freeze, the 54% rule has been applied to
# the freeze netlist. Later netlists are held to the frozen core, and their
# starting utilization is reported.
if {[info exists frozen_core]} {
    lassign $frozen_core frozen_width frozen_height
    result [expr {abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005}] utilization \
        [format "core frozen at %.2f x %.2f um; this netlist starts at %.2f%% of %.0f um2 free" \
            $frozen_width $frozen_height $starting $free_area]
} else {
    result [expr {abs($starting - 54.0) <= 0.5 && $utilization == 0.54}] utilization \
        [format "starting %.2f%% of %.0f um2 free (setting %s)" $starting $free_area $utilization]
}

# Keep-out
set keepout [list [expr {[$core xMax] - round($keepout_size * $units)}] [expr {[$core yMax] - round($keepout_size * $units)}] \
    [$core xMax] [$core yMax]]
# Global placement is not yet legal and lets cells overhang the blockage edge,
# so before legalization only cell centres count.
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {!$placed} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set coordinates [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
    }
    if {[overlaps_coordinates $coordinates $keepout]} {
        lappend intruders [$inst getName]
    }
}
result [expr {[llength $intruders] == 0}] keepout_cells \
    "[llength $intruders] instances inside[expr {$placed ? "" : " by their centres"}] [lrange $intruders 0 4]"

set pins_inside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign $keepout x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box yMax] >= $y1} {
                lappend pins_inside [$bterm getName]
            }
        }
    }
}
result [expr {[llength $pins_inside] == 0}] keepout_pins "[llength $pins_inside] pins on its edges [lrange $pins_inside 0 4]"

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        set covered 1
    }
}
result $covered keepout_placement_blockage "placement blockage over the whole keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend open_layers [$layer getName]
    }
}
result [expr {[llength $open_layers] == 0}] keepout_routing_blockage "layers without a blockage: $open_layers"

set grid_inside 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps $wire $keepout]} {
                incr grid_inside
            }
        }
    }
}
result [expr {$grid_inside == 0}] keepout_grid "$grid_inside supply shapes inside"

# Pin sides
proc side_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set buffer_master_db [$db findMaster $buffer_master]
set column_right [expr {[$core xMin] + [$buffer_master_db getWidth]}]
set misplaced {}
set unassigned {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        lappend unassigned $name
        continue
    }
    set actual [side_of $bterm]
    if {$actual ne $wanted} {
        lappend misplaced "$name:$actual"
    } elseif {$wanted eq "south" && [[[lindex [$bterm getBPins] 0] getBBox] xMax] > $column_right} {
        lappend misplaced "$name:east_of_column"
    }
}
result [expr {[llength $unassigned] == 0}] pin_prefixes "ports with no side: $unassigned"
result [expr {[llength $misplaced] == 0}] pin_sides "$ports ports, [llength $misplaced] off their side [lrange $misplaced 0 5]"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set edges {}
    if {[$box xMin] == [$core xMin]} { lappend edges west }
    if {[$box xMax] == [$core xMax]} { lappend edges east }
    if {[$box yMin] == [$core yMin]} { lappend edges south }
    if {[$box yMax] == [$core yMax]} { lappend edges north }
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result [expr {$orient in {R0 MX} && [llength $edges] > 0 && $inside && $on_grid && $fixed}] macro \
        "$name $orient at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]], edges {$edges}, fixed $fixed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [lindex $macros $i]
        set second [lindex $macros $j]
        set box [$second getBBox]
        if {[overlaps [$first getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            result 0 macro_overlap "[$first getName] overlaps [$second getName]"
        }
    }
}

# Buffer pairs face their channel
# In R0 the pins are on the south edge, in MX on the north edge.
set faces {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $buffer_master} continue
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    lappend faces [list [$inst getName] [$inst getOrient] $pin_edge]
}
foreach face $faces {
    lassign $face name orient edge
    set partner ""
    foreach other $faces {
        lassign $other other_name other_orient other_edge
        if {$other_name eq $name || $other_orient eq $orient} continue
        set gap [expr {$orient eq "R0" ? $edge - $other_edge : $other_edge - $edge}]
        if {abs([um $gap] - $buffer_channel) < 0.01} {
            set partner $other_name
        }
    }
    result [expr {$partner ne ""}] buffer_channel "$name faces [expr {$partner eq "" ? "no buffer" : $partner}] across $buffer_channel um"
}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $table_master} {
        result [expr {[$inst getOrient] eq "MX" && [[$inst getBBox] yMin] == [$core yMin]}] table \
            "[$inst getName] [$inst getOrient] against the south edge with pins up"
    }
}

# Routing layers
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
result [expr {$signal_layers eq "Metal1-TopMetal1" && $top_shapes == 0}] routing_layers \
    "signal layers $signal_layers, $top_shapes shapes on TopMetal2"

# Scan
# Every flop is a scan flop, and its scan enable comes from the port through
# buffers and inverter pairs alone.
set scan_masters [dict values $scan_equivalents]
set plain {}
set loose {}
set flops 0
# Follows a net back through buffers and inverters; true if it is the port
# itself after an even number of inversions.
proc reaches_port {net port} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [expr {$inversions % 2 == 0}] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
# Spare flops stay off the chains with their scan enable tied low, which
# the spare check judges
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {$name in $scan_masters} {
            incr spare_flops
        }
        continue
    }
    if {[dict exists $scan_equivalents $name]} {
        lappend plain [$inst getName]
    } elseif {$name in $scan_masters} {
        incr flops
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || ![reaches_port $net $scan_enable_port]} {
            lappend loose [$inst getName]
        }
    }
}
result [expr {[llength $plain] == 0 && $flops > 0}] scan_flops \
    "$flops scan flops, [llength $plain] plain flops [lrange $plain 0 4], $spare_flops spare flops apart"
result [expr {[llength $loose] == 0}] scan_enable "[llength $loose] scan flops not enabled from $scan_enable_port [lrange $loose 0 4]"

# Scan chains
# Each chain is traced from its scan input through buffers, inverters and
# delay cells to the next scan input of a flop, the data input of a lockup
# latch or a scan output.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_successors {net} {
    global scan_masters lockup_cell scan_out_port
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$master in $scan_masters && $pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {$master eq $lockup_cell && $pin eq "D"} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [list [output_net $inst] $inversions]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

proc clock_port {net} {
    global clock_gate_cells
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master in $clock_gate_cells} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set visits [dict create]
set whole 0
set lengths {}
set broken {}
set handovers {}
set latches_used 0
set bad_ends {}
set lead_clock [lindex $scan_clock_ports 0]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend broken "$chain:no_input"
        continue
    }
    set net [$scan_in getNet]
    set faults [llength $broken]
    set length 0
    set clock ""
    set last ""
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend broken "$chain:after_${length}_reaches_[llength $next]"
            break
        }
        lassign [lindex $next 0] kind object inversions
        if {$inversions % 2} {
            lappend broken "$chain:inverted_after_$length"
        }
        if {$kind eq "port"} {
            if {[$object getName] ne "$scan_out_port\[$chain\]"} {
                lappend broken "$chain:ends_on_[$object getName]"
            }
            break
        }
        if {$kind eq "latch"} {
            set gate_clock [clock_port [[$object findITerm GATE_N] getNet]]
            if {$gate_clock ne $clock} {
                lappend broken "$chain:latch_on_$gate_clock"
            }
            set net [[$object findITerm Q] getNet]
            set clock latch
            incr latches_used
            continue
        }
        if {[dict exists $visits $object]} {
            lappend broken "$chain:loops_at_[$object getName]"
            break
        }
        dict incr visits $object
        set flop_clock [clock_port [[$object findITerm CLK] getNet]]
        if {$clock eq "latch"} {
            lappend handovers "$chain:latch"
        } elseif {$clock ne "" && $flop_clock ne $clock} {
            lappend broken "$chain:${clock}_to_${flop_clock}_without_latch"
        }
        set clock $flop_clock
        set last $object
        set net [[$object findITerm Q] getNet]
        incr length
    }
    lappend lengths $length
    if {[llength $broken] == $faults} {
        incr whole
    }
    if {$last ne ""} {
        foreach pattern $scan_first_stages {
            if {[string match $pattern [$last getName]]} {
                lappend bad_ends "$chain:[$last getName]"
            }
        }
    }
}
set lockups [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $lockup_cell]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result [expr {$whole == $scan_chain_count && [llength $broken] == 0}] scan_chains \
    "$whole of $scan_chain_count chains whole from $scan_in_port to $scan_out_port [lrange $broken 0 5]"
# A synchronizer pair joins a chain whole, which can move one cut by a flop.
result [expr {[llength $lengths] == $scan_chain_count && 0 ni $lengths && $spread <= 2}] scan_lengths "lengths $lengths, spread $spread flops"
result [expr {[dict size $visits] == $flops}] scan_coverage \
    "[dict size $visits] of $flops scan flops on exactly one chain"
result [expr {$latches_used > 0 && [llength $handovers] == $latches_used && $lockups == $latches_used}] scan_lockup \
    "$latches_used $lockup_cell between $lead_clock and the other clock, $lockups in the design"
result [expr {[llength $bad_ends] == 0}] scan_ends "chains ending on a synchronizer's first stage: $bad_ends"

# Legal placement
if {$placed} {
    set legal [expr {![catch {check_placement} message]}]
    result $legal placement "check_placement [expr {$legal ? "clean" : $message}]"
}

if {$failures > 0} {
    puts "FAIL floorplan check: $failures failures"
    exit 1
}
puts "PASS floorplan check"
