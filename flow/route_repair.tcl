# Timing repair on the routed layout, with the wires as extracted

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
read_db $build_dir/detail_route.odb
read_constraints func
set_routing_layers -signal $signal_layers
set block [stage_block]

# Parasitics
# The kit's rules as sign-off reads them, with the capacitance taken 1.12
# times at the slow corner and 0.88 times at the fast one. Repair at the
# global routes left long nets behind weak drivers that the router then drew
# longer still, and one driver 0.4 fF over its capacitance limit.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route_repair.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $build_dir/route_repair.spef $build_dir/route_repair.$corner.spef $scale
    read_spef -corner $corner $build_dir/route_repair.$corner.spef
}
report_stage_timing $report_dir/route_repair_before.rpt

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
# Reset races
# An endpoint that the reset reaches through other registers of its domain
# sooner than its handshake level's own reset, plus the check's margin and a
# little more, gets a delay cell in front of it (release 1.5's first
# candidate fell 0.08 ns short at the register file's gate).
set ::sta_preset_clear_arcs_enabled 1
set race_count 0
foreach {synchronizer level endpoints} $reset_races {
    set source [get_pins $synchronizer*/Q]
    set reset_pin [get_pins $level*/RESET_B]
    set needed [dict create]
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -from $source -to $reset_pin -path_delay max -corner $corner -unconstrained] 0]
        dict set needed $corner [expr {[get_property $path arrival] + $reset_race_margin + $reset_race_repair_margin}]
    }
    foreach pin [get_pins $endpoints] {
        set short 0
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -from $source -to $pin -path_delay min -corner $corner -unconstrained] 0]
            if {$path eq ""} continue
            if {[get_property $path arrival] < [dict get $needed $corner]} {
                set short 1
            }
        }
        if {!$short} continue
        set name [get_full_name $pin]
        insert_buffer -buffer_cell $race_delay_cell -load_pins [list $name] -buffer_name race_delay -net_name race_delay
        incr race_count
        puts "route_repair: delay cell before $name"
    }
}
set ::sta_preset_clear_arcs_enabled 0
puts "route_repair: $race_count reset race endpoints delayed"

detailed_placement -max_displacement $max_displacement
filler_placement $fill_cells
global_connect
check_placement -verbose

# Nets drawn again
# Every net on a cell that is new, resized or moved loses its wires, so that
# the detailed router draws it again and leaves every other net as it is.
set rerouted [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
puts "route_repair: [dict size $rerouted] nets drawn again"

# Routes
detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_repair_antennas.rpt

save_stage route_repair
