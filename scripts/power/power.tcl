# Power of one testbench run at one corner

source [file join [file dirname [info script]] .. .. flow settings.tcl]
package require json

foreach name {POWER_DEF POWER_ACTIVITY POWER_SCOPE POWER_REPORT POWER_UNITS POWER_CORNER SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# Kit
set corner $::env(POWER_CORNER)
set view_names {slow slow_1p08V_125C typical typ_1p20V_25C}
if {![dict exists $view_names $corner]} {
    error "unknown corner $corner"
}
set view [dict get $view_names $corner]
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$view.lib
set sram_liberty [lmap master $sram_masters { kit_view lib ${master}_$view.lib }]
foreach liberty $sram_liberty {
    read_liberty $liberty
}

# Layout
# A routed layout also has its clock tree, so its clocks are propagated.
read_def $::env(POWER_DEF)
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set ::clock_tree_built [expr {$routed_nets > 0}]
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# Parasitics
# Estimates serve only a layout that has no wires yet.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
    if {$routed_nets == 0} {
        error "$::env(POWER_DEF) has no wires for the parasitics of $spef"
    }
    read_spef $spef
    set parasitics extracted
} elseif {$routed_nets > 0} {
    error "$::env(POWER_DEF) is routed, so its parasitics must be extracted"
} else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics estimated
}

# Drivers without parasitics
# Unused SRAM outputs drive no net and are listed too, so only a driver with
# a load counts.
set unannotated_drivers 0
if {$parasitics eq "extracted"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set block [ord::get_db_block]
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        if {[set pin [get_pins -quiet $name]] ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "no pin or port $name"
        }
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            puts "no parasitics: $name"
            incr unannotated_drivers
        }
    }
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set pin_counts [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
        dict incr pin_counts $origin $count
    }
}
set total_pins [tcl::mathop::+ 0 {*}[dict values $pin_counts]]
if {$total_pins == 0} {
    error "no pin count in the activity annotation report"
}
set annotated_pins [expr {[dict exists $pin_counts saif] ? [dict get $pin_counts saif] : 0}]

# Design power by group
with_output_to_variable power_json { report_power -format json -digits 6 }
set groups [json::json2dict $power_json]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    set group_mw($group) [expr {[dict get $groups $group total] * 1e3}]
}
set cell_mw [expr {$group_mw(Total) - $group_mw(Macro) - $group_mw(Pad)}]

# Clock tree
# Buffers and inverters reached from the clock ports through gates count as
# the clock tree. Before the tree is built there are none. Every clock gate
# opens a domain of its own that holds the buffers below it and the sinks
# they clock. Cells above the first gates are in the upper tree of their port.
set block [ord::get_db_block]
set clock_nets {}
set net_domains {}
foreach port {clk_core clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no clock port $port"
    }
    lappend clock_nets [$bterm getNet]
    lappend net_domains upper/$port
}
array set clock_tree {}
array set domain {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    set net_domain [lindex $net_domains $index]
    foreach sink [[lindex $clock_nets $index] getITerms] {
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {![$sink isInputSignal] || [info exists clock_tree($inst)]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
            if {![string match sg13g2_slgcp_* $master]} {
                set clock_tree($inst) 1
                set domain($inst) $net_domain
            } else {
                set domain($inst) [string map {\\ {}} [$inst getName]]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend clock_nets [$output getNet]
                    lappend net_domains $domain($inst)
                }
            }
        } elseif {![info exists domain($inst)]} {
            set domain($inst) $net_domain
        }
    }
}

# Units
# Flops, clock gates and macros carry their unit in the name. The
# channelizer, the register file and the table are split out of their
# parents. Synthesis names its gates without the hierarchy (_1234_), so a gate
# takes the unit of the named cells it feeds, nearest first, or failing that
# of the cells that feed it. The search passes through the cells that the
# layout flow added, which are given their units further down.
array set unit {}
array set design_cell {}
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_channelizer\.u_(?:polyphase|fft|reorder)|u_pass_control\.u_table|u_cfg_port\.u_regfile|u_[a-z_]+|g_[a-z_]+\[[0-9]+\])[.\[]} \
            $name -> prefix]} {
        set unit($inst) $prefix
        set design_cell($inst) 1
        lappend queue $inst
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        set design_cell($inst) 1
    }
}
foreach {from to} {isInputSignal isOutputSignal isOutputSignal isInputSignal} {
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        foreach iterm [$inst getITerms] {
            if {![$iterm $from] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[$other $to] && ![info exists unit($neighbour)]} {
                    set unit($neighbour) $unit($inst)
                    lappend queue $neighbour
                }
            }
        }
    }
}

# Units of the layout flow's cells
# A cell that the layout flow added serves the units of its loads. The search
# goes on through other such cells and, from a clock pin, through clock gates
# to the flops and macros they clock. An output port counts as the unit that
# drives it, found back through such cells. An empty name stands for a load
# of no unit, such as an input port fed straight through.
proc port_net {net direction} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $direction} {
            return 1
        }
    }
    return 0
}

proc driving_units {inst} {
    if {[info exists ::drivers($inst)]} {
        return $::drivers($inst)
    }
    set ::drivers($inst) {}
    set units {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} {
            continue
        }
        if {[port_net $net INPUT]} {
            lappend units {}
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set other [$driver getInst]
            if {![info exists ::design_cell($other)]} {
                lappend units {*}[driving_units $other]
            } elseif {[info exists ::unit($other)]} {
                lappend units $::unit($other)
            } else {
                lappend units {}
            }
        }
    }
    set ::drivers($inst) [lsort -unique $units]
}

proc served_units {inst} {
    if {[info exists ::served($inst)]} {
        return $::served($inst)
    }
    set ::served($inst) {}
    set units {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        if {[port_net $net OUTPUT]} {
            lappend units {*}[driving_units $inst]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            set clock_pin [expr {[string match sg13g2_slgcp_* [[$other getMaster] getName]]
                                 && [[$load getMTerm] getName] eq "CLK"}]
            if {![info exists ::design_cell($other)] || $clock_pin} {
                lappend units {*}[served_units $other]
            } elseif {[info exists ::unit($other)]} {
                lappend units $::unit($other)
            } else {
                lappend units {}
            }
        }
    }
    set ::served($inst) [lsort -unique $units]
}

# Cells whose loads lie in several units, or that have none, stand on lines
# by their role. Roles come from the structure where it shows them and from
# the names that the layout steps give otherwise.
proc layout_role {inst name} {
    set master [$inst getMaster]
    if {[info exists ::clock_tree($inst)]} {
        return clock
    } elseif {[$master getType] eq "CORE_SPACER"} {
        return filler
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        return antenna
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        return tie
    } elseif {[info exists ::register($inst)]} {
        return lockup
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL" && [port_net $net INPUT]} {
            return port
        }
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [port_net $net OUTPUT]} {
            return port
        }
    }
    if {[string match scan_enable_* $name]} {
        return scan_enable
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    return repair
}

# Registers
# Flops, the scan lockup latches and any other latch, as timing sees them
array set register {}
foreach sta_inst [all_registers -cells] {
    set register([sta::sta_to_db_inst $sta_inst]) 1
}

# Instance power by unit and kind
set scene [sta::cmd_scene]
set instance_lines {}
array set row_mw {}
array set row_cells {}
foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[string match sg13g2_slgcp_* [$master getName]] || [info exists clock_tree($inst)]} {
        set kind clock
    } elseif {[info exists register($inst)]} {
        set kind register
    } else {
        set kind logic
    }
    if {$kind eq "spare"} {
        set row [list rest/spare/none $kind layout]
    } elseif {[info exists design_cell($inst)]} {
        set row [list [expr {[info exists unit($inst)] ? $unit($inst) : "rest/gate/nounit"}] $kind design]
    } else {
        set units [served_units $inst]
        if {[llength $units] == 1 && [lindex $units 0] ne ""} {
            set row [list [lindex $units 0] $kind layout]
        } else {
            set reach [expr {[llength $units] == 0 ? "none" : [llength $units] == 1 ? "nounit" : "several"}]
            set row [list rest/[layout_role $inst $name]/$reach $kind layout]
        }
    }
    set power [lindex [sta::instance_power $sta_inst $scene] 3]
    lappend instance_lines [join [list $name [$master getName] [lindex $row 0] $kind \
        [expr {[info exists domain($inst)] ? $domain($inst) : "-"}] [expr {$power * 1e3}]] \t]
    if {![info exists row_mw($row)]} {
        set row_mw($row) 0.0
        set row_cells($row) 0
    }
    set row_mw($row) [expr {$row_mw($row) + $power * 1e3}]
    if {[$master getType] ne "CORE_SPACER"} {
        incr row_cells($row)
    }
}

# Results
set report [open $::env(POWER_REPORT) w]
puts $report "parasitics $parasitics"
puts $report "routed_nets $routed_nets"
puts $report "unannotated_drivers $unannotated_drivers"
puts $report "annotated_pins $annotated_pins"
puts $report "total_pins $total_pins"
puts $report "standard_cell_mw $cell_mw"
puts $report "sram_mw $group_mw(Macro)"
puts $report "sequential_mw $group_mw(Sequential)"
puts $report "combinational_mw $group_mw(Combinational)"
puts $report "clock_mw $group_mw(Clock)"
foreach liberty $sram_liberty {
    puts $report "sram_liberty [file normalize $liberty]"
}
close $report

set units [open $::env(POWER_UNITS) w]
foreach row [lsort -dictionary [array names row_mw]] {
    puts $units [join [list {*}$row $row_cells($row) $row_mw($row)] \t]
}
close $units

# Instance power
# Written only when asked for, as the breakdown by domain and register reads it.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set instances [open $::env(POWER_INSTANCES) w]
    puts $instances [join {instance master unit kind domain mw} \t]
    puts $instances [join $instance_lines \n]
    close $instances
}
