# Flow settings of the acquisition engine, by stage

# Speed grade, acq (120 MHz) or acq140 (140 MHz)
if {![info exists ::env(ACQ_LEVEL)] || $::env(ACQ_LEVEL) ni {acq acq140}} {
    error "ACQ_LEVEL is not set to a grade (acq or acq140)"
}
set grade $::env(ACQ_LEVEL)

# Kit
# The same views as sign-off reads: the flow platform's copies where it has
# them, the PDK's otherwise.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
proc kit_view {kind file} {
    global platform_dir sram_dir
    if {[file exists $platform_dir/$kind/$file]} {
        return $platform_dir/$kind/$file
    }
    return $sram_dir/$kind/$file
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters [list $buffer_master $table_master]
set sram_lefs [lmap master $sram_masters { kit_view lef $master.lef }]
set corners [dict create \
    slow [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        [lmap master $sram_masters { kit_view lib ${master}_slow_1p08V_125C.lib }]] \
    fast [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        [lmap master $sram_masters { kit_view lib ${master}_fast_1p32V_m55C.lib }]]]
set site CoreSite
set rc_script $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules

# A corner's copy of a SPEF written with the nominal rules, which differs in
# its capacitance unit alone
proc scale_spef {nominal corner_spef scale} {
    set source [open $nominal r]
    set target [open $corner_spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            puts $target "*C_UNIT $scale PF"
            set scaled 1
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
        file delete $corner_spef
        error "$nominal has no line *C_UNIT 1 PF to scale"
    }
}
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds [lmap master $sram_masters { kit_view gds $master.gds }]
set layout_tech $platform_dir/sg13g2.lyt

# Floorplan
set utilization 0.54
set aspect_ratio 1.25
# Core fixed at RTL freeze from the scan-sized cell area of run trial-1
# (605,253 um2), by the 54% starting utilization and the 1.25 aspect ratio
set frozen_core {1549.92 1239.84}
set core_margin {3.84 3.78}
set keepout_size 320.0
# Widening of the keep-out while cells are spread, taken off before legalization
set keepout_place_margin 10.0
set buffer_channel 60.0
set buffer_lift 60.0
set table_gap 40.0
set register_band_density 25
set macro_halo 2.0
set row_halo_y 6.0
set track_pitch {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42} Metal5 {0.48 0.42}}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_sides {
    west {clk_* rst_* smp_* scan_*}
    east {chn_* rpt_*}
    south {cfg_*}
}

# Routing layers
# TopMetal2 belongs to the chip grid.
set signal_layers Metal1-TopMetal1

# Scan
set scan_equivalents {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set clock_gate_cells {sg13g2_slgcp_1}

# Scan chains
# The clk_cfg flops lead chain 0 and hand over to clk_core through a lockup
# latch. A synchronizer's first stage is always followed by its second.
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock_ports {clk_cfg clk_core}
set scan_first_stages {*sync_stage1* *reset_stage1*}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell {sg13g2_tiehi L_HI}
set scan_enable_fanout 8
set scan_enable_leaf_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set metal5_width 1.4
set metal5_rows 14
set topmetal1_width 2.2
set topmetal1_pitch 75.0
set topmetal1_spacing 5.0
set sram_stripe_width 2.2
set sram_stripe_pitch 20.0

# Spare cells
# One cluster per grid point over the standard-cell area. The mix follows
# the cell use of the netlist, and a tie cell drives at most the library's
# fanout limit of 8.
set spare_pitch 180.0
set spare_rows 4
set spare_search 90.0
set spare_spread 120.0
set spare_cluster {
    sg13g2_sdfrbpq_1 2
    sg13g2_slgcp_1 1
    sg13g2_nand2_1 3
    sg13g2_nor2_1 3
    sg13g2_inv_1 2
    sg13g2_a22oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_a21oi_1 2
    sg13g2_xnor2_1 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 1
    sg13g2_buf_2 1
}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_reach 150.0
set spare_reach_channel 400.0

# Placement
set place_density 0.62

# Repair
set port_buffer sg13g2_buf_4
set clock_port_buffer sg13g2_buf_8
set test_ports {scan_en scan_mode}
# The flow times with the kit's nominal RC rules at every corner, while
# sign-off takes 1.12 times their capacitance at the slow corner. That read
# 0.37 ns worse on the polyphase filter's worst path in run route-1, so the
# setup margin covers it at 120 MHz. At 140 MHz a margin of 0.5 ns repairs to
# about 150 MHz and costs power, and the repair on the routed layout takes
# over what routing takes back (run grade-140, A5).
set setup_margin [dict get {acq 0.5 acq140 0.3} $grade]
set max_utilization 80
# Sign-off's slow corner takes 1.12 times the nominal capacitance, so design
# repair keeps that much off the capacitance and slew limits, and a little
# more for the difference between global routes and extracted wires.
set cap_margin 15
set slew_margin 15

# Detailed placement
set max_displacement {500 100}

# Clock tree
# Hold into the SRAMs needs a margin of 0.1 ns, and every SRAM clock pin
# leads the registers capturing its data by 20 ps at least. Port registers
# must stay within 3% of the period or 0.5 ns of the mean arrival, whichever
# is larger, the bound for a block with macros.
# Sign-off reads skew wider than the builder's bound: 0.205 ns for a bound
# of 0.2 in release 1.2, and up to 0.257 ns in run power-2, so the bound
# stays 0.075 ns under the target of 0.225 ns.
set cts_cluster_size 8
set cts_max_skew 0.15
# The tree is built without sg13g2_buf_16. No clock net has more than 8
# loads, which buf_8 drives, and a buf_16 input doubles its parent's load.
# In run cts-1 the tree drew 0.27 mW less at full load and 0.12 mW less at
# idle after the tree. The skew it leaves on the routed layout moved with the
# placement (0.057 ns wider in run cts-1, 0.036 ns narrower in run power-1).
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Delay chains in front of gates move below them at 140 MHz, where they took
# idle from 3.01% to 2.64% (run grade-140, A7). At 120 MHz the register
# skew rose to 0.8 ns with the move (A6 and A7), the gated domains of the
# lanes' staging registers coming late, and idle met its target without it.
set move_delay_chains [dict get {acq 0 acq140 1} $grade]
# SRAM clock leads at the slow corner by clock pin, the first pattern that
# matches, and at least sram_clock_lead_floor at every corner. At 140 MHz the
# buffer SRAMs' read access (up to 7.04 ns derated at the slow corner) does
# not fit the period, so their read clocks are built early against the
# capture registers. A nominal lead of 0.7 ns leaves about 0.1 ns of slack
# once sign-off derates the two branches apart below their common point. The
# table's read needs no lead in either grade.
set sram_clock_lead_floor 0.02
# Buffer SRAM read port gates, hung on the tree after it is built, and the
# clock-to-output of the kit's gate at the slow corner
set read_port_gate_pattern {u_buffers.g_buffer*.u_read_port_gate.u_cell}
set read_port_count 4
set clock_gate_delay 0.2
if {$grade eq "acq140"} {
    set sram_lead_by_pin {*/B_CLK 0.7 * 0.02}
} else {
    set sram_lead_by_pin {* 0.02}
}
proc sram_clock_lead_of {pin_name corner} {
    if {$corner ne "slow"} {
        return $::sram_clock_lead_floor
    }
    foreach {pattern lead} $::sram_lead_by_pin {
        if {[string match $pattern $pin_name]} {
            return [expr {max($lead, $::sram_clock_lead_floor)}]
        }
    }
    error "no SRAM clock lead for $pin_name"
}
# Repair meets hold on estimated wires, and routing and extraction took
# 0.065 ns off the worst SRAM address path in sign-off (0.035 ns left for a
# margin of 0.1 in release 1.4's first layout). A margin of 0.15 left
# 0.101 ns but cost 900 hold buffers, so the margin is 0.13.
set hold_margin 0.13
set port_spread_share 0.03
set port_spread_floor 0.5

# Reset races of the register port
# Each entry: the last stage of a reset synchronizer, the handshake level it
# clears, and the endpoints that must change no earlier than the level's
# reset plus the margin. The repair on the routed layout delays the endpoints
# that come too early, and make reset-races checks them.
set reset_races {
    u_core_reset_sync.reset_stage2 u_cfg_port.ack_level
    {u_cfg_port.u_regfile.read_data*/D u_cfg_port.u_regfile.u_root_gate.u_cell/GATE}
    u_cfg_reset_sync.reset_stage2 u_cfg_port.request_level
    {u_cfg_port.u_hold_gate.u_cell/GATE}
}
set reset_race_margin 0.1
set reset_race_repair_margin 0.05
set race_delay_cell sg13g2_dlygate4sd1_1

# Repair on the routed layout
# Setup is repaired on extracted wires to the grade's margin over its target:
# release 1.4's +0.417 ns less the flow's reading within 0.05 ns of sign-off
# at 120 MHz, and met with 0.1 ns in hand at 140 MHz. Hold is mended only
# where the new cells took it under its target.
set route_setup_margin [dict get {acq 0.5 acq140 0.1} $grade]
set route_hold_margin 0.05

# Routing
# Global routing keeps a share of each layer's tracks free for the detailed
# router. Metal1 carries the rails and most cell pins, and Metal2 the pin
# access, so both keep most of theirs.
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
