# Final database, DEF and netlist, then checks and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] spare_report.tcl]

set ::clock_tree_built 1
# The release finishes the repaired routes, an ECO its own routes
if {![info exists ::env(FINISH_STAGE)] || $::env(FINISH_STAGE) ni {route_repair detail_route}} {
    error "FINISH_STAGE is not set to route_repair or detail_route"
}
load_stage $::env(FINISH_STAGE) {func shift}

# Hand-off views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final_dir $build_dir/final
set design $::env(DESIGN_TOP)
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# Checks
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antennas.rpt

# Timing on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_stage_timing $report_dir/final_timing.rpt
report_clock_tree $report_dir/clocks_final.rpt
report_spares $report_dir/final_spares.rpt
