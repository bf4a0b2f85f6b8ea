# Netlist and DEF of a saved stage, for power estimates between stages

source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(EXPORT_STAGE)] || $::env(EXPORT_STAGE) eq ""} {
    error "EXPORT_STAGE is not set"
}
set stage $::env(EXPORT_STAGE)
load_stage $stage

file mkdir $build_dir/views
write_verilog -remove_cells $fill_cells $build_dir/views/$stage.v
write_def $build_dir/views/$stage.def
