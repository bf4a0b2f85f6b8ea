# Scan chains stitched by location, and the scan enable tree

source [file join [file dirname [info script]] common.tcl]

load_stage place

set block [stage_block]
set db [ord::get_db]
set core [$block getCoreArea]
set scan_masters [dict values $scan_equivalents]
set lead_clock [lindex $scan_clock_ports 0]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Position on a Hilbert curve over the core
# The grid's rows and columns are swapped so that the curve starts and ends
# on the west edge, which holds the scan pins.
proc curve_index {x y} {
    global core
    set size 1024
    set a [expr {min($size - 1, max(0, int(double($y - [$core yMin]) / [$core dy] * $size)))}]
    set b [expr {min($size - 1, max(0, int(double($x - [$core xMin]) / [$core dx] * $size)))}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set upper_a [expr {($a & $step) > 0}]
        set upper_b [expr {($b & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $upper_a) ^ $upper_b)}]
        if {!$upper_b} {
            if {$upper_a} {
                set a [expr {$size - 1 - $a}]
                set b [expr {$size - 1 - $b}]
            }
            lassign [list $b $a] a b
        }
    }
    return $index
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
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
        } elseif {[is_repeater $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops and their clocks
# Spare flops stay out of the chains, with their inputs on their ties.
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_clock_ports} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not from one of $scan_clock_ports"
    }
    lappend flops $inst
    dict set domain $inst $clock
}

# Synchronizer pairs
# A first stage is followed in its chain by the second stage that it drives,
# so that its output never reaches another flop or a scan output.
set second_stage [dict create]
foreach flop $flops {
    set first 0
    foreach pattern $scan_first_stages {
        if {[string match $pattern [$flop getName]]} {
            set first 1
        }
    }
    if {!$first} continue
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $scan_masters} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "scan_stitch: synchronizer stage [$flop getName] drives [llength $loads] flops"
    }
    set follower [lindex $loads 0]
    if {[dict get $domain $flop] ne [dict get $domain $follower]} {
        error "scan_stitch: [$flop getName] and [$follower getName] are on different clocks"
    }
    dict set second_stage $flop $follower
}
set followers [dict values $second_stage]

# Order along the curve
# The lead clock's flops come first, then every other flop, and the list is
# cut into chains of equal length.
set lead {}
set rest {}
foreach flop $flops {
    if {$flop in $followers} continue
    set members [list $flop]
    if {[dict exists $second_stage $flop]} {
        lappend members [dict get $second_stage $flop]
    }
    set x 0
    set y 0
    foreach member $members {
        lassign [centre $member] member_x member_y
        set x [expr {$x + $member_x / [llength $members]}]
        set y [expr {$y + $member_y / [llength $members]}]
    }
    set unit [list [curve_index $x $y] $members]
    if {[dict get $domain $flop] eq $lead_clock} {
        lappend lead $unit
    } else {
        lappend rest $unit
    }
}
set units [concat [lsort -integer -index 0 $lead] [lsort -integer -index 0 $rest]]

set total [llength $flops]
set chains [lrepeat $scan_chain_count {}]
set chain 0
set count 0
foreach unit $units {
    set members [lindex $unit 1]
    lset chains $chain [concat [lindex $chains $chain] $members]
    incr count [llength $members]
    if {$count >= round(($chain + 1) * double($total) / $scan_chain_count) && $chain < $scan_chain_count - 1} {
        incr chain
    }
}

# Chain ends
# A flop that the RTL never resets has its reset pin tied off, at times
# through buffers or inverters, so its output is unknown after reset. Each
# chain ends on a reset flop of the same clock, taken from as near the end as
# there is one, so that no scan output is unknown after reset.
proc has_reset {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![is_repeater $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set last [lindex $members end]
    if {[has_reset $last]} continue
    set found -1
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set flop [lindex $members $index]
        if {[dict exists $second_stage $flop] || $flop in $followers} continue
        if {[dict get $domain $flop] ne [dict get $domain $last]} continue
        if {[has_reset $flop]} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        error "scan_stitch: chain $chain has no reset flop of its last clock to end on"
    }
    set flop [lindex $members $found]
    lset chains $chain [concat [lreplace $members $found $found] [list $flop]]
}

# Stitching
# Each scan input moves from the flop's own output to the one before it.
proc lockup_latch {chain net flop} {
    global block db lockup_cell tie_high_cell
    lassign [centre $flop] x y
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$chain]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    lassign $tie_high_cell tie_master tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_lockup_${chain}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block scan_lockup_${chain}_reset]
    [$tie findITerm $tie_pin] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $net
    # The latch opens while the launching clock is low, so it holds the last
    # lead flop's bit across the edge at which the next clock captures.
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    set output [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# Buffers and inverters that drove a scan output from a tie cell go once
# nothing else reads them.
proc remove_tie_path {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![is_repeater $master] && ![string match sg13g2_tie* $master]} {
            error "scan_stitch: a scan output was driven by [$driver getName] ($master), not by a tie"
        }
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

set report [open $report_dir/scan_chains.rpt w]
puts $report "# chain position instance clock"
puts $report "# Position 0 takes scan_in. A lockup latch adds no shift cycle."
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port $scan_in_port\[$chain\] or $scan_out_port\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    puts $report "chain $chain [$scan_in getName] [$scan_out getName] [llength $members] flops"
    set position 0
    set previous ""
    foreach flop $members {
        set clock [dict get $domain $flop]
        if {$previous ne "" && $clock ne [dict get $domain $previous]} {
            if {[dict get $domain $previous] ne $lead_clock} {
                error "scan_stitch: chain $chain passes from [dict get $domain $previous] back to $clock"
            }
            set net [lockup_latch $chain $net $previous]
            puts $report "$chain lockup scan_lockup_$chain [dict get $domain $previous]"
        }
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$flop findITerm Q] getNet]
        puts $report "$chain $position [string map {\\ {}} [$flop getName]] $clock"
        incr position
        set previous $flop
    }
    if {[dict exists $second_stage $previous]} {
        error "scan_stitch: chain $chain ends on the synchronizer stage [$previous getName]"
    }
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_tie_path $constant
    lappend lengths [llength $members]
}
close $report
puts "scan chains: [join $lengths { }] flops"

# Scan enable tree
# The enable drives every scan flop and clock gate. Whatever buffering stands
# is taken out, and a tree of at most eight loads a net is built by
# location, level by level, so that no sink sits more than five buffers
# from the port.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
set repeaters {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $master]} {
            lappend repeaters $inst
            lappend pending [list [[output_of $inst] getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
        } elseif {$inversions % 2 == 0 && [[$iterm getMTerm] getName] eq "SCE"} {
            lappend sinks $iterm
        } else {
            error "scan_stitch: $scan_enable_port reaches [$inst getName]/[[$iterm getMTerm] getName] after $inversions inversions"
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $repeaters {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

set level [lmap iterm $sinks { list $iterm {*}[centre [$iterm getInst]] }]
set depth 0
while {[llength $level] > $scan_enable_fanout} {
    set ordered [lsort -integer -index 0 [lmap item $level { list [curve_index {*}[lrange $item 1 2]] {*}$item }]]
    set master [$db findMaster [expr {$depth == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]]
    set groups [expr {([llength $ordered] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {round(double($group) * [llength $ordered] / $groups)}]
        set last [expr {round(double($group + 1) * [llength $ordered] / $groups) - 1}]
        set members [lrange $ordered $first $last]

        # The buffer stands on the member nearest the group's centre, which
        # keeps it out of macros and the keep-out.
        set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members])}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / double([llength $members])}]
        set nearest [lindex [lsort -real -index 0 [lmap member $members {
            list [expr {abs([lindex $member 2] - $mean_x) + abs([lindex $member 3] - $mean_y)}] {*}[lrange $member 2 3]
        }]] 0]
        lassign $nearest distance x y
        set name scan_enable_${depth}_$group
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        # Nets take their own names, because a netlist reader refuses a
        # cell and a wire of the same name.
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        foreach member $members {
            [lindex $member 1] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set level $next
    incr depth
}
foreach item $level {
    [lindex $item 0] connect $port_net
}
puts "scan enable: [llength $sinks] sinks under $depth levels of buffers"

# Repair takes the enable for a constant, because both modes hold it by case
# analysis, and would otherwise strip the tree and chain its sinks up to
# twenty buffers deep.
set_dont_touch [get_cells scan_enable_*]

global_connect

write_verilog $build_dir/scan_stitch.v
save_stage scan_stitch 1
