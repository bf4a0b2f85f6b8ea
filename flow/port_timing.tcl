# Bare setup, hold and clock-to-output times of the port groups

# Groups as {name ports clock}, timed alike in the block and in a top with
# two copies of its views
set port_groups {
    smp_*          {smp_valid smp_i[*] smp_q[*]}                clk_core
    rpt_ready      {rpt_ready}                                  clk_core
    {cfg_* in}     {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} clk_cfg
    chn_*          {chn_valid chn_index[*] chn_i[*] chn_q[*]}   clk_core
    {rpt_* out}    {rpt_valid rpt_data[*]}                      clk_core
    {cfg_* out}    {cfg_ack cfg_rdata[*]}                       clk_cfg
}

# Every port delay is set to 0 against its clock at the clock port, and the
# uncertainty to 0, so that a group's worst slack gives its time directly.
# The ports of a copy carry the given prefix, and so do its clocks.
proc zero_port_delays {prefix} {
    global port_groups
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }
    foreach {group ports clock} $port_groups {
        set objects [get_ports [lmap port $ports { string cat $prefix $port }]]
        if {[get_property [lindex $objects 0] direction] eq "input"} {
            set_input_delay 0 -clock $prefix$clock $objects
        } else {
            set_output_delay 0 -clock $prefix$clock $objects
        }
    }
}

# {group {latest earliest late_path early_path}} with zero port delays. An
# input's latest time is its setup time (period less setup slack) and its
# earliest the hold time (less the hold slack). An output's are its
# clock-to-output times (period less setup slack, and the hold slack).
proc port_timing {prefix {scene ""}} {
    global port_groups
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set figures {}
    foreach {group ports clock} $port_groups {
        set objects [get_ports [lmap port $ports { string cat $prefix $port }]]
        set period [get_property [get_clocks $prefix$clock] period]
        set input [expr {[get_property [lindex $objects 0] direction] eq "input"}]
        set side [expr {$input ? "-from" : "-to"}]
        set late [worst_path [find_timing_paths $side $objects -path_delay max -group_path_count 1 {*}$scenes]]
        set early [worst_path [find_timing_paths $side $objects -path_delay min -group_path_count 1 {*}$scenes]]
        set latest [expr {$period - [lindex $late 0]}]
        set earliest [expr {$input ? -[lindex $early 0] : [lindex $early 0]}]
        dict set figures $group [list $latest $earliest [lindex $late 1] [lindex $early 1]]
    }
    return $figures
}

# Slack and {start end} of the worst of the paths
proc worst_path {paths} {
    if {![llength $paths]} {
        error "no constrained path"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [list [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]]
        }
    }
    return $worst
}
