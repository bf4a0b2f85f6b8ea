# Worst paths of the placed design at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage detail_place
estimate_parasitics -placement

# Paths and limits
set report $report_dir/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary over both corners; setup is worst at the slow one
set summary [open $report a]
puts $summary [format "worst setup slack %.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative setup slack %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "worst hold slack %.3f ns (ideal clocks)" [sta::worst_slack -min]]
close $summary
