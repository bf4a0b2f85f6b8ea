# Delays of the final layout at one corner, for gate-level simulation

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(SDF_CORNER)
set final_dir $build_dir/final
if {![dict exists $corners $corner]} {
    error "no corner $corner in the flow settings"
}

# Kit at this corner alone
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
foreach library [dict get $corners $corner] {
    read_liberty $library
}
read_db $final_dir/$design.odb

# Functional constraints on extracted wires
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
read_spef $final_dir/$design.$corner.spef

# Delays and checks
# Arcs that case analysis disables (scan_en and scan_mode held low) are
# written too, because a cell model without an annotated path keeps its own
# default delay there.
write_sdf -divider . -digits 4 -compute_unused_arcs $final_dir/$design.$corner.sdf

# Mean clock arrivals
# The port budgets are measured from these, so the gate-level bench moves
# every input by them.
set arrivals [open $final_dir/$design.$corner.arrivals w]
foreach clock {clk_core clk_cfg} {
    puts $arrivals [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $arrivals
report_checks -path_delay min_max -format end -group_path_count 3
