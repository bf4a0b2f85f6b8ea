# Layout picture of the routed design, drawn from its final DEF

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(FLOW_BUILD_DIR)

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $build_dir/final/$::env(DESIGN_TOP).def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -width 1600 $build_dir/reports/layout.png
