# Cells, area, utilization and leakage with the spare cells apart

proc report_spares {path} {
    set block [stage_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set scene [sta::cmd_scene]
    foreach group {logic spare physical macro} {
        set cells($group) 0
        set area($group) 0.0
        set leakage($group) 0.0
    }

    # Fill, decap and antenna cells count as physical
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            set group macro
        } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_decap* [$master getName]]} {
            set group physical
        } elseif {[string match spare_* $name]} {
            set group spare
        } else {
            set group logic
        }
        incr cells($group)
        set area($group) [expr {$area($group) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set sta_inst [sta::find_instance $name]
        if {$sta_inst ne "NULL"} {
            set leakage($group) [expr {$leakage($group) + [lindex [sta::instance_power $sta_inst $scene] 2]}]
        }
    }

    # Utilization as the layout tool gives it: every placed cell but fill
    # over the core
    set with_spares [expr {$area(logic) + $area(spare) + $area(macro)}]
    set standard [expr {$area(logic) + $area(spare)}]
    set report [open $path w]
    puts $report "leakage at scene [$scene name]"
    puts $report [format "%-10s %8s %12s %14s" group cells "area um2" "leakage uW"]
    foreach group {logic spare physical macro} {
        puts $report [format "%-10s %8d %12.1f %14.3f" $group $cells($group) $area($group) [expr {$leakage($group) * 1e6}]]
    }
    puts $report [format "spare share of standard-cell area %.2f%%, of logic area %.2f%%" \
        [expr {100 * $area(spare) / $standard}] [expr {100 * $area(spare) / $area(logic)}]]
    puts $report [format "spare share of standard-cell leakage %.2f%%" \
        [expr {100 * $leakage(spare) / ($leakage(logic) + $leakage(spare))}]]
    puts $report [format "utilization with spares %.2f%%, without %.2f%% (macros included, fill excluded)" \
        [expr {100 * $with_spares / $core_area}] [expr {100 * ($with_spares - $area(spare)) / $core_area}]]
    close $report
}
