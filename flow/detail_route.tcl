# Fill and detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage global_route {func shift}

# Fill
# Plain fill cells only: decap cells break Metal1 spacing (M1.b). Placed
# before routing, the fill is clean.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Routes
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antennas.rpt

save_stage detail_route
