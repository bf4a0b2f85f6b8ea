# Loading and saving of flow stages

source [file join [file dirname [info script]] settings.tcl]

foreach name {FLOW_BUILD_DIR DESIGN_TOP SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_kit {} {
    global tech_lef cell_lef sram_lefs corners
    foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
        read_lef $lef
    }
    define_corners {*}[dict keys $corners]
    dict for {corner libraries} $corners {
        foreach library $libraries {
            read_liberty -corner $corner $library
        }
    }
}

# The constraints read their mode from ::SIGNOFF_MODE, as in sign-off. With
# more than one mode, each gets its own scenes at every corner, and the first
# stays the mode of later commands.
proc read_constraints {{modes func}} {
    global rc_script corners
    if {[llength $modes] == 1} {
        set ::SIGNOFF_MODE $modes
        read_sdc $::env(SDC_FILE)
    } else {
        foreach mode $modes {
            # A mode needs its scenes before its constraints, which measure
            # the mean clock arrival at every corner.
            if {$mode ne [lindex $modes 0]} {
                set_mode $mode
                dict for {corner libraries} $corners {
                    define_scene ${mode}_$corner -mode $mode -liberty $libraries
                }
            }
            set ::SIGNOFF_MODE $mode
            read_sdc -mode $mode $::env(SDC_FILE)
        }
        set_mode [lindex $modes 0]
        set ::SIGNOFF_MODE [lindex $modes 0]
    }
    source $rc_script
}

proc load_stage {stage {modes func}} {
    global build_dir
    read_kit
    read_db $build_dir/$stage.odb
    read_constraints $modes
    set_routing_layers -signal $::signal_layers
}

proc save_stage {stage {with_def 0}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$with_def} {
        write_def $build_dir/$stage.def
    }
}

proc stage_block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
    expr {double($value) / [[stage_block] getDbUnitsPerMicron]}
}

proc db_units {value} {
    expr {round($value * [[stage_block] getDbUnitsPerMicron])}
}

# Instances whose master is one of the given names, sorted by instance name
proc instances_of {masters} {
    set found {}
    foreach inst [[stage_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Slack by scene, the worst paths, limits and area
# Setup paths are listed at the slow corner and hold paths at the fast one,
# where each binds.
proc report_stage_timing {path} {
    set report [open $path w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $report [format "%-12s setup %7.3f ns  TNS %9.3f ns  hold %7.3f ns" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    close $report
    report_design_area >> $path
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $path
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $path
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -format full_clock_expanded >> $path
    report_checks -path_delay min -scenes fast -format full_clock_expanded >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
