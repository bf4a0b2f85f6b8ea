# ECO scan: new flops into the released chains, lengths within one flop

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
set eco_dir $::env(ECO_BUILD_DIR)
read_db $eco_dir/eco_place.odb
source $eco_dir/netlist_changes.tcl
set block [ord::get_db_block]

# Released chains
# Each entry is {name clock}; chain 0 holds a lockup latch entry.
set chains [dict create]
set source [open $::env(ECO_START_CHAINS)]
while {[gets $source line] >= 0} {
    if {[regexp {^#} $line] || [regexp {^chain } $line]} {
        continue
    }
    lassign $line chain position name clock
    dict lappend chains $chain [list $name $clock [expr {$position eq "lockup"}]]
}
close $source

proc flop_count {chain} {
    global chains
    set count 0
    foreach entry [dict get $chains $chain] {
        if {![lindex $entry 2]} {
            incr count
        }
    }
    return $count
}

proc location {name} {
    global block locations
    if {![dict exists $locations $name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_scan: no instance $name"
        }
        dict set locations $name [$inst getLocation]
    }
    return [dict get $locations $name]
}
set locations [dict create]

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# A new flop may go ahead of any flop of its clock but a synchronizer's
# second stage, which must follow its first.
proc insertion_points {chain clock} {
    global chains
    set points {}
    set index 0
    set before_lockup 1
    foreach entry [dict get $chains $chain] {
        lassign $entry name entry_clock lockup
        if {$lockup} {
            set before_lockup 0
        } elseif {$entry_clock eq $clock && ![string match {*_stage2*} $name]
                  && ($chain != 0 || $before_lockup == ($clock eq "clk_cfg"))} {
            lappend points [list $index $name]
        }
        incr index
    }
    return $points
}

proc nearest_point {chain_list clock target} {
    set best ""
    foreach chain $chain_list {
        foreach point [insertion_points $chain $clock] {
            set length [distance [location [lindex $point 1]] $target]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $chain {*}$point]
            }
        }
    }
    return $best
}

set changed_nets {}

# Scan enable
# Each new flop takes the nearest net of the scan enable tree that has room
# for another load under Liberty's fanout limit.
set liberty [open [lindex [dict get $corners slow] 0]]
regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $liberty] -> max_fanout
close $liberty

set enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lsearch -exact $eco_new_registers [$inst getName]] < 0} {
        dict set enable_nets [[$pin getNet] getName] [$pin getNet]
    }
}
foreach name $eco_new_registers {
    set inst [$block findInst $name]
    set best ""
    dict for {net_name net} $enable_nets {
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? 1 : 0}
        }] 0]]
        if {$loads >= $max_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set length [distance [[$iterm getInst] getLocation] [$inst getLocation]]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $net]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco_scan: no scan enable net has room for $name"
    }
    [$inst findITerm SCE] connect [lindex $best 1]
    lappend changed_nets [[lindex $best 1] getName]
}

# The scan data of flops: each group goes ahead of the flop "before", the
# first takes that flop's scan input and the flop takes the last one's output
proc insert_ahead {names before} {
    global block changed_nets
    set next [[$block findInst $before] findITerm SCD]
    set scan_net [$next getNet]
    lappend changed_nets [$scan_net getName]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $scan_net
        set scan_net [[$inst findITerm Q] getNet]
    }
    $next disconnect
    $next connect $scan_net
    lappend changed_nets [$scan_net getName]
}

proc clock_of {name} {
    expr {[string match {*cfg_tick*} $name] ? "clk_cfg" : "clk_core"}
}

# Groups
# The synchronizer's two stages stay together. Chain 0 takes the clk_cfg
# flop, and the clk_core flops go to chains of the shorter length.
set tick [lsearch -inline $eco_new_registers {*cfg_tick*}]
set stages [lsort [lsearch -all -inline $eco_new_registers {*u_tick_sync.sync_stage*}]]
set others [lsearch -all -inline -not $eco_new_registers {*u_tick_sync.sync_stage*}]
set others [lsearch -all -inline -not $others {*cfg_tick*}]
set groups [list [list $tick] $stages {*}[lmap name $others {list $name}]]

set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {flop_count $chain}]]
set open_chains [lsearch -all -inline -not [lmap chain [dict keys $chains] {
    expr {[flop_count $chain] == $shortest ? $chain : -1}
}] -1]

set placed_groups {}
foreach group $groups {
    set clock [clock_of [lindex $group 0]]
    set candidates [expr {$clock eq "clk_cfg" ? {0} : [lsearch -all -inline -not $open_chains 0]}]
    set candidates [lmap chain $candidates {
        expr {[lsearch -exact $open_chains $chain] >= 0 ? $chain : [continue]}
    }]
    if {[llength $candidates] == 0} {
        error "eco_scan: no chain left for $group"
    }
    set best [nearest_point $candidates $clock [location [lindex $group 0]]]
    lassign $best length chain index before
    insert_ahead $group $before
    set entries [lmap name $group {list $name $clock 0}]
    dict set chains $chain [linsert [dict get $chains $chain] $index {*}$entries]
    set open_chains [lsearch -all -inline -not -exact $open_chains $chain]
    puts [format "eco_scan: %s ahead of %s in chain %d, %.1f um away" $group $before $chain [microns $length]]
}

# Balance
# A chain that took two flops hands one of its own to a chain of the shorter
# length: the flop whose scan output feeds the next flop directly and lies
# nearest a place in that chain.
set longest [tcl::mathfunc::max {*}[lmap chain [dict keys $chains] {flop_count $chain}]]
foreach chain [dict keys $chains] {
    if {[flop_count $chain] < $longest || [flop_count $chain] - $shortest < 2} {
        continue
    }
    set entries [dict get $chains $chain]
    set best ""
    for {set index 1} {$index + 1 < [llength $entries]} {incr index} {
        lassign [lindex $entries $index] name clock lockup
        lassign [lindex $entries [expr {$index - 1}]] previous
        lassign [lindex $entries [expr {$index + 1}]] next next_clock next_lockup
        if {$lockup || $next_lockup || $clock ne "clk_core" || [string match {*_stage*} $name]
            || [string match {*_stage1*} $previous] || [lsearch -exact $eco_new_registers $name] >= 0} {
            continue
        }
        set inst [$block findInst $name]
        if {[[[$block findInst $next] findITerm SCD] getNet] ne [[$inst findITerm Q] getNet]} {
            continue
        }
        set best_here [nearest_point $open_chains $clock [$inst getLocation]]
        if {$best_here ne "" && ($best eq "" || [lindex $best_here 0] < [lindex $best 0])} {
            set best [list {*}$best_here $index $name $next]
        }
    }
    if {$best eq ""} {
        error "eco_scan: no flop of chain $chain can move"
    }
    lassign $best length target_chain target_index before index name next
    set inst [$block findInst $name]
    set own_scan [[$inst findITerm SCD] getNet]
    set next_scan [[$block findInst $next] findITerm SCD]
    $next_scan disconnect
    $next_scan connect $own_scan
    [$inst findITerm SCD] disconnect
    insert_ahead [list $name] $before
    lappend changed_nets [$own_scan getName] [[[$inst findITerm Q] getNet] getName]
    dict set chains $chain [lreplace $entries $index $index]
    dict set chains $target_chain [linsert [dict get $chains $target_chain] $target_index \
        [list $name clk_core 0]]
    set open_chains [lsearch -all -inline -not -exact $open_chains $target_chain]
    puts [format "eco_scan: %s moves from chain %d to chain %d ahead of %s, %.1f um away" \
        $name $chain $target_chain $before [microns $length]]
}

# Lengths
set lengths [lmap chain [lsort -integer [dict keys $chains]] {flop_count $chain}]
puts "eco_scan: chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco_scan: the chains differ by more than one flop: $lengths"
}

# Report, in the released report's form
set report [open $report_dir/scan_chains.rpt w]
puts $report "# chain position instance clock"
puts $report "# Position 0 takes scan_in. A lockup latch adds no shift cycle."
foreach chain [lsort -integer [dict keys $chains]] {
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [flop_count $chain] flops"
    set position 0
    foreach entry [dict get $chains $chain] {
        lassign $entry name clock lockup
        if {$lockup} {
            puts $report "$chain lockup $name $clock"
        } else {
            puts $report "$chain $position $name $clock"
            incr position
        }
    }
}
close $report

set record [open $eco_dir/scan_changes.tcl w]
puts $record "# Nets that the ECO scan step changed"
puts $record [list set eco_scan_nets [lsort -unique $changed_nets]]
close $record

write_db $eco_dir/eco_scan.odb
