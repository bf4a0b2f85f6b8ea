# gatesyn script for the acquisition engine at the slow corner

foreach name {DESIGN_TOP DESIGN_FILES SDC_FILE NETLIST REPORT_DIR STAGE_DIR ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top $::env(DESIGN_TOP)
source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count 4

# Libraries of the slow corner, standard cells first so that they set the units
set dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_*
}
set libraries [dict get $corners slow]
read_liberty -dont_use $dont_use [lindex $libraries 0]
foreach library [lrange $libraries 1 end] {
    read_liberty $library
}
read_lef -tech $tech_lef
read_lef $cell_lef

# Every register of the source stays under its own name, so that sign-off's
# comparison with the RTL can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(DESIGN_FILES)
link_design $top

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Cells are chosen for power as well, weighed by the port activity of the
# full-load bench run: 1% of power counts as much as 1% of area.
read_activity -scope acq_port_activity/bench/dut -clock clk_core $::env(ACTIVITY)
synthesize -power 1 -stages $::env(STAGE_DIR)

file mkdir $::env(REPORT_DIR)
report_results > $::env(REPORT_DIR)/synth_results.rpt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_timing.rpt
write_netlist $::env(NETLIST)
