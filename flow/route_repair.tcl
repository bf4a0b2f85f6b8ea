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
