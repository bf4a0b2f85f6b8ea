# Design and timing repair on the placed design

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

# Port buffers
# Case analysis hides the test controls from buffer_ports, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach port $test_ports {
    set net [[[stage_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Slew, load and fanout, then setup
# Both corners are loaded, and setup is repaired against the slow one, where
# it binds.
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Summary
report_worst_slack -max > $report_dir/repair_slack.rpt
report_tns >> $report_dir/repair_slack.rpt
report_design_area >> $report_dir/repair_slack.rpt

save_stage repair
