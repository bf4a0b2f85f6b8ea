# Constraints of the acquisition engine
source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "acq.sdc: SIGNOFF_MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
    error "acq.sdc: unknown mode $mode"
}

# Speed grade
# clk_core's period in func is the grade's: 8.333 ns for acq (120 MHz) and
# 7.142 ns for acq140 (140 MHz). It is the one variable that the grades'
# constraints differ by, and it comes from ::ACQ_CORE_PERIOD (sign-off's mode
# variables) or the environment (the flow, from the grade's design
# description).
if {[info exists ::ACQ_CORE_PERIOD]} {
    set grade_period $::ACQ_CORE_PERIOD
} elseif {[info exists ::env(ACQ_CORE_PERIOD)]} {
    set grade_period $::env(ACQ_CORE_PERIOD)
} else {
    error "acq.sdc: ACQ_CORE_PERIOD is not set (8.333 or 7.142)"
}
if {![string is double -strict $grade_period] || $grade_period < 7.0 || $grade_period > 8.333} {
    error "acq.sdc: ACQ_CORE_PERIOD $grade_period is not a grade's period"
}

# Periods and port budgets
# In shift the tester drives both clocks at 40 ns in phase, and every port has
# half of that period. The port budgets in func are the same nanoseconds in
# both grades.
if {$mode eq "func"} {
    set core_period $grade_period
    set cfg_period 20.0
    set sample_budget 3.3
    set channel_budget 3.8
    set report_budget 4.5
    set scan_budget [expr {$core_period / 2}]
    set register_budget [expr {$cfg_period / 2}]
} else {
    set core_period 40.0
    set cfg_period 40.0
    set sample_budget 20.0
    set channel_budget 20.0
    set report_budget 20.0
    set scan_budget 20.0
    set register_budget 20.0
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$mode eq "func"} {
    # The chip ties both test controls low in func, which takes the scan
    # multiplexers and the reset bypasses out of timing.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # The tester holds both test controls high for the whole of shift.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# clk_core: buffer SRAM read clocks
# The read access (up to 7.04 ns derated at the slow corner) does not fit the
# 140 MHz period, so the layout clocks each buffer SRAM's read port ahead of
# its capture registers: 0.7 ns nominal at the slow corner at 140 MHz, which
# leaves at least 0.1 ns from B_DOUT to the capture registers once the two
# branches are derated apart, and 0.02 ns at 120 MHz. The lead is built in
# the tree and timed on propagated clocks, so no constraint sets it here.

# clk_core: sample input on the west
set core_clock [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_clock -max $sample_budget $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# clk_core: channel stream on the east
set channel_outputs [get_ports {chn_valid chn_index[*] chn_i[*] chn_q[*]}]
set_output_delay {*}$core_clock -max $channel_budget $channel_outputs
set_output_delay {*}$core_clock -min 0.0 $channel_outputs

# clk_core: report queue on the east
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_clock -max $report_budget $report_outputs
set_output_delay {*}$core_clock -min 0.0 $report_outputs
set_input_delay {*}$core_clock -max $report_budget [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]

# clk_core: scan chains on the west
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# clk_cfg: register port on the south
set cfg_clock [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max $register_budget $register_inputs
set_input_delay {*}$cfg_clock -min 0.0 $register_inputs
set_output_delay {*}$cfg_clock -max $register_budget $register_outputs
set_output_delay {*}$cfg_clock -min 0.0 $register_outputs

# Crossings between clk_cfg and clk_core
# The bound is the whole nanoseconds under the grade's core period: 8.0 ns for
# acq and 7.0 ns for acq140, as each grade's specification limits give it.
set crossing_bound [expr {floor($grade_period)}]
set resets [get_ports {rst_core_n rst_cfg_n}]

# The reset ports are asynchronous to both clocks. Their assertion path is bounded so that
# every register clears within one core period, and removal is left to the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# Reset release is timed inside the synchronizers, not from the ports.
set_false_path -hold -from $resets

set sync_inputs [get_pins -hierarchical *sync_stage1*/D]
# The request and acknowledge levels enter a two-register synchronizer. The bound holds
# the crossing under one core period, so each level is seen within a known number of cycles.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
# A level that changes once per handshake has no hold relation to the other clock.
set_false_path -hold -to $sync_inputs

set held_request [get_cells -hierarchical {*cfg_addr_q* *cfg_write_q* *cfg_wdata_q*}]
# Address, direction and write data are held by the host from the request until the
# acknowledge, so the core reads them only after the synchronized request, two core
# cycles after they settle. The bound keeps that margin.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
# The held access stays still from before the synchronized request until the acknowledge.
set_false_path -hold -from $held_request -to [get_clocks clk_core]

set held_read_data [get_pins -hierarchical *cfg_rdata_q*/D]
# The core holds its read data from the access until the acknowledge falls, and the
# cfg side loads it only after the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $held_read_data
# The read data stays still from the access until the acknowledge falls.
set_false_path -hold -from [get_clocks clk_core] -to $held_read_data

# Scan data pins are timed whatever scan_en holds, since the kit's Liberty puts no
# condition on them. In func the chain heads and the lockup latch are don't-care, but
# chain 0 crosses from clk_cfg to clk_core there, so both crossings keep the same bound.
if {$mode eq "func"} {
    set scan_lockups [get_cells -quiet scan_lockup_*]
    # scan_in[0] feeds the first clk_cfg flop of chain 0.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]
    # The same scan input never shifts in func, so no hold relation to clk_cfg exists.
    set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]
    if {[llength $scan_lockups] > 0} {
        # The lockup latch hands chain 0 from clk_cfg to clk_core, which only matters in shift.
        set_max_delay $crossing_bound -ignore_clock_latency -from $scan_lockups -to [get_clocks clk_core]
        # In func the latch never shifts, so its output has no hold relation to clk_core.
        set_false_path -hold -from $scan_lockups -to [get_clocks clk_core]
    }
}
