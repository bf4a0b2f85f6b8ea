# Detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage repair

detailed_placement -max_displacement $max_displacement
check_placement -verbose

write_verilog $build_dir/detail_place.v
save_stage detail_place 1
