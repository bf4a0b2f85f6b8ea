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

# The constraints read the mode from this variable, as in sign-off
set ::SIGNOFF_MODE func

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

proc read_constraints {} {
    global rc_script
    read_sdc $::env(SDC_FILE)
    source $rc_script
}

proc load_stage {stage} {
    global build_dir
    read_kit
    read_db $build_dir/$stage.odb
    read_constraints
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
