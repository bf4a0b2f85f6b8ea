# Clock trees, then repair on propagated clocks

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage detail_place

# Buffer SRAM read ports
# Their gates take the core clock above the read side's root gate. The tree
# builder would give each a branch of its own from the root, which runs free
# at idle (0.10 mW more idle power in the first layouts of release 1.5), so
# they stay out of the tree and hang on a tree net near them afterwards.
set block [stage_block]
set read_port_gates {}
foreach inst [$block getInsts] {
    if {[string match $read_port_gate_pattern [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        lappend read_port_gates [list $inst [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}
if {[llength $read_port_gates] != $read_port_count} {
    error "found [llength $read_port_gates] read port gates, not $read_port_count"
}

# Trees
# Liberty's fanout limit of 8 binds the clock nets too, at the root and at
# the leaves. The tree builder takes the root clock gates of the units as
# branch points and balances the gated branches against the rest. Without a
# bound on skew it spends skew on setup, which moves the port registers off
# the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers
report_cts -out_file $report_dir/cts.rpt

# Delay chains below the gates
# The builder balances a gate with a small domain by a chain of buffers in
# front of its clock pin, which runs whether the gate is open or not. Such a
# chain moves below the gate, where it carries the same delay but stops with
# the gate (82 buffers and 0.40 mW of the 140 MHz grade's idle ran in the
# upper tree of trial A5). The gate takes the chain's place at its head, so
# that no wire runs there and back.
proc single_load_driver {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
        return NULL
    }
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return NULL
}

if {$move_delay_chains} {
    set moved_chains 0
    set moved_buffers 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ni $clock_gate_cells} continue
        set clock_pin [$gate findITerm CLK]
        set gated_pin [$gate findITerm GCLK]
        if {[$clock_pin getNet] eq "NULL" || [$gated_pin getNet] eq "NULL"} continue
        set chain {}
        set net [$clock_pin getNet]
        while {[set buffer [single_load_driver $net]] ne "NULL"} {
            set chain [linsert $chain 0 $buffer]
            set net [[$buffer findITerm A] getNet]
        }
        if {![llength $chain]} continue
        set first [lindex $chain 0]
        set last_net [[[lindex $chain end] findITerm X] getNet]
        set gated_net [$gated_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$first findITerm A] disconnect
        foreach iterm [$gated_net getITerms] {
            if {$iterm ne $gated_pin} {
                $iterm disconnect
                $iterm connect $last_net
            }
        }
        [$first findITerm A] connect $gated_net
        lassign [$first getLocation] x y
        $gate setLocation $x $y
        incr moved_chains
        incr moved_buffers [llength $chain]
    }
    puts "cts: $moved_buffers buffers of $moved_chains delay chains moved below their gates"
}

# Clock ports
# The builder may place a tree's root far inside the core, which leaves the
# chip's driver a long wire on the port that the block's timing model, with
# its lumped pin load, does not show. A buffer next to each clock port takes
# that wire over, so the port sees one cell input.
foreach port $scan_clock_ports {
    set bterm [[stage_block] findBTerm $port]
    set pin_box [$bterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    insert_buffer -buffer_cell $clock_port_buffer -net [[$bterm getNet] getName] \
        -location [list [expr {$x + 5.0}] $y] -buffer_name ${port}_port -net_name ${port}_port
}

# SRAM clock pins
# The 2P read leaves about 0.7 ns at the slow corner at 120 MHz, so an SRAM
# clock that lags the registers capturing its data takes that time off the
# read. Such a pin, or the clock gate that feeds it alone, moves up the tree
# past an even number of inverters, to the first net that is early enough
# and has room, or else to the earliest such net below the next clock gate.
proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A move can leave the repeaters below the new tap without a load. These go,
# up to the first net that still has one, so no clock net is left without
# parasitics.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set repeater [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$repeater getMaster] getName]]} break
        set upstream [[$repeater findITerm A] getNet]
        puts "Removed [$repeater getName], left without a load on [$net getName]"
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Read port gates on the tree
# Each gate hangs on the upper-tree net with room that passes nearest to it,
# through its driver or a load, among those early enough for its lead at the
# slow corner, counting the gate's own delay. The gate then adds one input
# and a short wire to a net that runs anyway.
proc upper_tree_nets {port_net} {
    set found {}
    set waiting [list $port_net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend found $output
            lappend waiting $output
        }
    }
    return $found
}

estimate_parasitics -placement
set port_net [[$block findBTerm clk_core] getNet]
set tree_nets [upper_tree_nets $port_net]
foreach entry $read_port_gates {
    lassign $entry inst clock_net
    set gate_box [$inst getBBox]
    set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
    set macro_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![regexp {^(.*)/(\w)_CLK$} $macro_pin -> macro side]} {
        error "[$inst getName] clocks no SRAM port"
    }
    set captures [capture_clock_pins $macro $side]
    set earliest [tcl::mathfunc::min {*}[lmap pin $captures { dict get [clock_arrivals $pin] clk_core slow }]]
    set target [expr {$earliest - [sram_clock_lead_of $macro_pin slow] - $clock_gate_delay}]
    set chosen ""
    foreach net $tree_nets {
        if {[llength [$net getITerms]] > $cts_cluster_size} continue
        set driver [driver_of $net]
        set times [clock_arrivals [pin_of $driver]]
        if {![dict exists $times clk_core slow] || [dict get $times clk_core slow] > $target} continue
        set distance ""
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
            if {$distance eq "" || $reach < $distance} {
                set distance $reach
            }
        }
        if {$chosen eq "" || $distance < [lindex $chosen 1]} {
            set chosen [list $net $distance [dict get $times clk_core slow]]
        }
    }
    if {$chosen eq ""} {
        error "no tree net is early enough for [$inst getName] (target [format %.3f $target] ns)"
    }
    lassign $chosen net distance arrival
    [$inst findITerm CLK] connect $net
    puts [format "%s: hung on %s, %.3f ns at the slow corner for a target of %.3f ns, %.1f um away" \
        [$inst getName] [$net getName] $arrival $target [microns $distance]]
}

estimate_parasitics -placement
# Each pin moves for the corner that it misses by most.
set worst [dict create]
foreach entry [sram_clock_leads] {
    lassign $entry pin_name corner arrival ahead
    set lead [sram_clock_lead_of $pin_name $corner]
    set short [expr {$lead - $ahead}]
    if {![dict exists $worst $pin_name] || $short > [lindex [dict get $worst $pin_name] 3]} {
        dict set worst $pin_name [list $corner $ahead $lead $short]
    }
}
set block [stage_block]
dict for {pin_name entry} $worst {
    lassign $entry corner ahead lead
    if {$ahead >= $lead} continue
    set pin [get_pins $pin_name]
    set moving [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_name $pin]]
    set gate [[driver_of [$moving getNet]] getInst]
    if {[llength [[$moving getNet] getITerms]] == 2 && [[$gate getMaster] getName] in $clock_gate_cells} {
        set moving [$gate findITerm CLK]
    }
    set arrivals [clock_arrivals [pin_of $moving]]
    set clock [lindex [dict keys $arrivals] 0]
    set target [expr {[dict get $arrivals $clock $corner] - ($lead - $ahead)}]
    set net [$moving getNet]
    set inversions 0
    set best_net ""
    set best_time [dict get $arrivals $clock $corner]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set repeater [$driver getInst]
        set master [[$repeater getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        incr inversions [string match sg13g2_inv_* $master]
        set net [[$repeater findITerm A] getNet]
        set upstream [driver_of $net]
        if {$inversions % 2 || $upstream eq "NULL" || [llength [$net getITerms]] > $cts_cluster_size} continue
        set times [clock_arrivals [pin_of $upstream]]
        if {![dict exists $times $clock $corner]} continue
        set time [dict get $times $clock $corner]
        if {$time < $best_time} {
            set best_net $net
            set best_time $time
        }
        if {$time <= $target} break
    }
    if {$best_net ne ""} {
        set old_net [$moving getNet]
        $moving disconnect
        $moving connect $best_net
        remove_unloaded $old_net
        puts [format "%s: %+.3f ns at %s, moved up to %s (%.3f ns, target %.3f ns)" $pin_name $ahead $corner \
            [$best_net getName] $best_time $target]
    }
}

# Timing on the tree
# Port delays now count from the mean arrival at the port registers, so the
# constraints are read again. Both modes are loaded, so that repair also sees
# the scan paths of shift, where the two clocks run in phase.
set ::clock_tree_built 1
read_constraints {func shift}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Summary
estimate_parasitics -placement
report_stage_timing $report_dir/cts_timing.rpt
report_clock_tree $report_dir/clocks_cts.rpt

save_stage cts
