# Spare cells of a placed DEF against the flow settings

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_DEF SCAN_CHAINS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL inputs: $name is not set or names no file"
        exit 1
    }
}

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {box region} {
    lassign $box left bottom right top
    lassign $region x1 y1 x2 y2
    expr {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2}
}

# Spares and their clusters
set spares {}
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
        lappend spares $inst
        dict lappend clusters $cluster $inst
    }
}
set expected [dict create]
dict for {master count} $spare_cluster {
    dict set expected $master $count
}
result [expr {[dict size $clusters] > 0}] spare_clusters "[dict size $clusters] clusters, [llength $spares] cells"

# Content of every cluster
set short {}
dict for {cluster members} $clusters {
    set found [dict create]
    foreach inst $members {
        dict incr found [[$inst getMaster] getName]
    }
    dict for {master count} $expected {
        if {![dict exists $found $master] || [dict get $found $master] != $count} {
            lappend short "$cluster:$master"
        }
    }
    foreach tie [list [lindex $spare_tie_low 0] [lindex $spare_tie_high 0]] {
        if {![dict exists $found $tie]} {
            lappend short "$cluster:$tie"
        }
    }
}
result [expr {[llength $short] == 0}] spare_content "clusters short of a cell of the mix: [lrange $short 0 5]"

# Fixed, and clear of the keep-out, macro halos and pin-edge strips
set closed {}
set keepout_units [expr {round($keepout_size * $units)}]
lappend closed [list keepout [expr {[$core xMax] - $keepout_units}] [expr {[$core yMax] - $keepout_units}] [$core xMax] [$core yMax]]
set halo_x [expr {round($macro_halo * $units)}]
set halo_y [expr {round($row_halo_y * $units)}]
set channel [expr {round($buffer_channel * $units)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [box_of $inst] left bottom right top
    set name [$inst getName]
    lappend closed [list "halo $name" [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
    if {[$inst getOrient] eq "R0"} {
        lappend closed [list "pins $name" [expr {$left - $halo_x}] [expr {$bottom - $channel}] [expr {$right + $halo_x}] $bottom]
    } else {
        lappend closed [list "pins $name" [expr {$left - $halo_x}] $top [expr {$right + $halo_x}] [expr {$top + $channel}]]
    }
}

set loose {}
set intruders {}
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose [$inst getName]
    }
    foreach region $closed {
        if {[overlaps [box_of $inst] [lrange $region 1 4]]} {
            lappend intruders "[$inst getName]:[lindex $region 0]"
        }
    }
}
result [expr {[llength $loose] == 0}] spare_fixed "[llength $loose] spare cells not fixed [lrange $loose 0 4]"
result [expr {[llength $intruders] == 0}] spare_regions "[llength $intruders] spare cells in a closed area [lrange $intruders 0 4]"

# Ties: inputs on their own cluster's ties, outputs open, supplies connected
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set bad_inputs {}
set driven {}
set unpowered {}
foreach inst $spares {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
                lappend unpowered [$inst getName]/$pin
            }
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[string match sg13g2_tie* $master_name]} {
                foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                    if {![string match ${cluster}_* [[$load getInst] getName]]} {
                        lappend bad_inputs "[[$load getInst] getName]/[[$load getMTerm] getName] on $cluster's tie"
                    }
                }
                if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                    lappend bad_inputs "[$net getName] reaches a port"
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend driven [$inst getName]/$pin
            }
            continue
        }
        set wanted [expr {$pin in $spare_high_pins ? [lindex $spare_tie_high 0] : [lindex $spare_tie_low 0]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $wanted
                || ![string match ${cluster}_* [[$driver getInst] getName]]} {
            lappend bad_inputs "[$inst getName]/$pin"
        }
    }
}
result [expr {[llength $bad_inputs] == 0}] spare_ties \
    "[llength $bad_inputs] spare inputs not on their cluster's tie of the right level [lrange $bad_inputs 0 4]"
result [expr {[llength $driven] == 0}] spare_outputs "[llength $driven] spare outputs drive a net [lrange $driven 0 4]"
result [expr {[llength $unpowered] == 0}] spare_supplies "[llength $unpowered] spare supply pins off their net [lrange $unpowered 0 4]"

# Scan chains
set chained {}
set chains [open $::env(SCAN_CHAINS)]
foreach line [split [read $chains] \n] {
    if {[string match "*spare_*" $line]} {
        lappend chained [lindex $line 2]
    }
}
close $chains
result [expr {[llength $chained] == 0}] spare_chains "[llength $chained] spare cells in $::env(SCAN_CHAINS) [lrange $chained 0 4]"

# Distance from every register to the centre of the nearest cluster
# Registers are the kit's flops and latches, by master name, because the LEF
# alone does not tell a sequential cell.
set centres {}
dict for {cluster members} $clusters {
    set left {}
    set bottom {}
    set right {}
    set top {}
    foreach inst $members {
        lassign [box_of $inst] x1 y1 x2 y2
        lappend left $x1
        lappend bottom $y1
        lappend right $x2
        lappend top $y2
    }
    lappend centres [list $cluster [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$bottom] + [tcl::mathfunc::max {*}$top]) / 2.0}]]
}
set registers 0
set open_registers 0
set worst 0.0
set worst_register ""
set worst_open 0.0
set worst_open_register ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(s?df|dl[lh])} [$master getName]] || [string match spare_* [$inst getName]]} continue
    if {[llength $centres] == 0} break
    incr registers
    lassign [box_of $inst] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set nearest Inf
    set nearest_cluster ""
    foreach centre $centres {
        lassign $centre cluster cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    set nearest [um $nearest]
    set in_closed 0
    foreach region $closed {
        if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] [lrange $region 1 4]]} {
            set in_closed 1
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register "[$inst getName] to $nearest_cluster"
    }
    if {!$in_closed} {
        incr open_registers
    }
    if {!$in_closed && $nearest > $worst_open} {
        set worst_open $nearest
        set worst_open_register "[$inst getName] to $nearest_cluster"
    }
}
result [expr {$open_registers > 0 && $worst_open <= $spare_reach}] spare_reach \
    [format "worst %.1f um over %d registers outside the closed areas (limit %.1f um): %s" \
        $worst_open $open_registers $spare_reach $worst_open_register]
result [expr {$registers > 0 && $worst <= $spare_reach_channel}] spare_reach_channel \
    [format "worst %.1f um over all %d registers, those in the halos and pin-edge strips too (limit %.1f um): %s" \
        $worst $registers $spare_reach_channel $worst_register]

if {$failures > 0} {
    puts "FAIL spares: $failures checks failed"
    exit 1
}
puts "PASS spares: every check"
