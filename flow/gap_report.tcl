# Endpoints of a routed layout against a grade's period, one mode and corner a
# session
#
# Reads a final database and the parasitics that the sign-off command
# extracted from it, with the constraints of both modes at the grade's period
# (ACQ_CORE_PERIOD) in one mode (GAP_MODE), and writes every endpoint whose slack is under
# GAP_SLACK_LIMIT as a line of tab-separated fields: mode, check (setup or
# hold), slack, endpoint, startpoint, and the clock arrivals at the start and
# end registers. The slow corner gives setup, the fast corner hold. It also
# writes the arrivals of every clock pin of the buffer SRAMs' read side.

source [file join [file dirname [info script]] settings.tcl]

foreach name {GAP_DB GAP_SPEF GAP_CORNER GAP_MODE GAP_OUT SDC_FILE ACQ_CORE_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(GAP_CORNER)
if {![dict exists $corners $corner]} {
    error "no corner $corner in the flow settings"
}
set limit [expr {[info exists ::env(GAP_SLACK_LIMIT)] ? $::env(GAP_SLACK_LIMIT) : 0.0}]
set check [expr {$corner eq "slow" ? "max" : "min"}]

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
foreach library [dict get $corners $corner] {
    read_liberty $library
}
read_db $::env(GAP_DB)
set ::clock_tree_built 1

proc clock_arrival {pin} {
    if {$pin eq ""} {
        return ""
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [format "%.3f" [expr {($early + $late) / 2}]]
    }
    return ""
}

proc clock_pin_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    set clock_pins [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pins eq ""} {
        set clock_pins [get_pins -quiet [get_full_name $cell]/*_CLK]
    }
    return [lindex $clock_pins 0]
}

set mode $::env(GAP_MODE)
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
read_spef $::env(GAP_SPEF)

set out [open $::env(GAP_OUT) w]
set paths [find_timing_paths -path_delay $check -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    set slack [get_property $path slack]
    puts $out [join [list $mode [expr {$check eq "max" ? "setup" : "hold"}] [format "%.3f" $slack] \
        [get_full_name $endpoint] [get_full_name $startpoint] \
        [clock_arrival [clock_pin_of $startpoint]] [clock_arrival [clock_pin_of $endpoint]]] "\t"]
}
puts "gap_report: $mode $corner [llength $paths] endpoints under $limit ns"
close $out

# Read side of the buffers: the root gate, the port gates, the SRAM clock
# pins and the capture gates
if {$corner eq "slow" && $mode eq "func"} {
    set arrivals [open $::env(GAP_OUT).clocks w]
    foreach pattern {u_buffers.u_read_gate.u_cell/* u_buffers.g_buffer*.u_read_port_gate.u_cell/*
            u_buffers.g_buffer*.u_sram.u_macro/B_CLK u_buffers.g_buffer*.u_capture_gate.u_cell/*} {
        foreach pin [get_pins -quiet $pattern] {
            if {[get_name $pin] ni {CLK GCLK B_CLK}} continue
            puts $arrivals "[get_full_name $pin]\t[clock_arrival $pin]"
        }
    }
    foreach pin [get_pins -quiet u_buffers.g_buffer*.word*/CLK] {
        puts $arrivals "[get_full_name $pin]\t[clock_arrival $pin]"
    }
    close $arrivals
}
