# Parasitics of the final layout, one SPEF a corner

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD_DIR)
set design $::env(DESIGN_TOP)
set final_dir $build_dir/final

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_db $final_dir/$design.odb

# Extraction
# No set_layer_rc comes first, so the vias keep the technology LEF's
# resistance, as in sign-off.
extract_parasitics -ext_model_file $rc_rules
set nominal $final_dir/$design.typical.spef
write_spef $nominal

# Corner copies
# The kit's rules are nominal only. Sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one.
foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $nominal $final_dir/$design.$corner.spef $scale
}
