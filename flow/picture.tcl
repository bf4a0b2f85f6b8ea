# Layout picture of the placed design, drawn from its DEF

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(FLOW_BUILD_DIR)

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $build_dir/detail_place.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -width 1600 $build_dir/reports/layout.png
