# ECO routing: fill, then only the changed nets routed again

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
set eco_dir $::env(ECO_BUILD_DIR)
read_db $eco_dir/eco_scan.odb
read_constraints {func shift}
set_routing_layers -signal $signal_layers
source $eco_dir/netlist_changes.tcl
source $eco_dir/scan_changes.tcl
set block [ord::get_db_block]

# Fill and supplies
# Fill goes back into what the new cells left of the removed fill, before
# routing, as in the released flow.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Global routes
# The incremental router takes every net from the database as it stands, and
# the changed nets lose their old wires, so that the detailed router draws
# them again and leaves every other net as it is.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set rerouted {}
foreach name [lsort -unique [concat $eco_changed_nets $eco_scan_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Detailed routes
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

set record [open $eco_dir/route_changes.tcl w]
puts $record "# Nets that the ECO routing drew again"
puts $record [list set eco_rerouted_nets $rerouted]
close $record
puts "eco_route: [llength $rerouted] nets drawn again"

write_db $eco_dir/detail_route.odb
