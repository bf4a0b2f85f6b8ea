# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set block [stage_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port $scan_enable_port drives no net"
}

# Flops to replace
# The layout tool has no scan insertion, so each flop is rebuilt by hand with
# its scan master, under its own name and on its own nets.
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[dict exists $scan_equivalents [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach flop $flops {
    set name [$flop getName]
    set scan_name [dict get $scan_equivalents [[$flop getMaster] getName]]
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
        error "scan: the library has no $scan_name"
    }
    set replacement [odb::dbInst_create $block $master "${name}__scan"]
    $replacement setOrient [$flop getOrient]
    $replacement setLocation {*}[$flop getLocation]

    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$replacement findITerm SCE] connect $scan_enable

    # The scan input loops back from Q until the chains are stitched after a
    # first placement, so that no pin floats.
    set output [$replacement findITerm Q]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}__scan_q"]
        $output connect $output_net
    }
    [$replacement findITerm SCD] connect $output_net

    odb::dbInst_destroy $flop
    $replacement rename $name
    incr swapped
}

# Sequential cells left over
set remaining 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $clock_gate_cells} continue
    if {[$master isSequential] && [$master getName] ni [dict values $scan_equivalents]} {
        puts "not a scan flop: [$inst getName] ([$master getName])"
        incr remaining
    }
}
set report [open $report_dir/scan_swap.rpt w]
puts $report "flops replaced $swapped"
puts $report "sequential cells without scan $remaining"
close $report
if {$remaining > 0} {
    error "scan: $remaining sequential cells have no scan equivalent"
}

save_stage scan
