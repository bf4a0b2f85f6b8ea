# Global routing, repair on routed estimates and antenna diodes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set ::clock_tree_built 1
load_stage cts {func shift}

# Routes
# Overflow stops the route, because its cause lies in the placement.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_stage_timing $report_dir/global_route_before_repair.rpt
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
# Timing repair sizes against the nominal estimate, so the limits are checked again
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/antennas_global_route.rpt
check_placement -verbose

# Summary
estimate_parasitics -global_routing
report_stage_timing $report_dir/global_route_timing.rpt
report_clock_tree $report_dir/clocks_global_route.rpt

save_stage global_route
