# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage pdn

global_placement -timing_driven -routability_driven -density $place_density

write_verilog $build_dir/place.v
save_stage place 1
