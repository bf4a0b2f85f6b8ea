# ECO netlist: the patched cones on the routed database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

set eco_dir $::env(ECO_BUILD_DIR)
set changed_nets {}
set added_cells {}

# Liberty's fanout limit
set liberty [open [lindex [dict get $corners slow] 0]]
regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $liberty] -> max_fanout
close $liberty

proc load_count {net} {
    global antenna_diode
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            incr count
        }
    }
    return $count
}

proc register_net {name pin} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_netlist: the database has no register $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_netlist: $name/$pin is not connected"
    }
    return $net
}

# A net of the patch: a new one, the output of a register, or the net at an
# input of the first register in a list whose net has room for another load
# (a clock, reset or scan enable tree has many such nets)
proc patch_net {reference} {
    global block eco_prefix max_fanout
    lassign $reference kind name pin
    if {$kind eq "new"} {
        set net_name [expr {[string match {_*} $name] ? "$eco_prefix$name" : $name}]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        return $net
    }
    if {$kind eq "output"} {
        return [register_net $name $pin]
    }
    foreach candidate $name {
        set net [register_net {*}$candidate]
        if {[load_count $net] < $max_fanout} {
            return $net
        }
    }
    error "eco_netlist: no net with room for another load at [lindex $name 0]"
}

proc add_cell {name master connections} {
    global block db added_cells changed_nets
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_netlist: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco_netlist: $name is already in the database"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach connection $connections {
        set net [patch_net [lrange $connection 1 end]]
        [$inst findITerm [lindex $connection 0]] connect $net
        lappend changed_nets [$net getName]
    }
    lappend added_cells $name
    return $inst
}

# Changed endpoints
# Each leaves its old fan-in, which may fall dead below.
set old_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        lappend changed_nets [$old getName]
    }
    $iterm disconnect
    set net [patch_net [lrange $endpoint 2 end]]
    $iterm connect $net
    lappend changed_nets [$net getName]
}

# New gates and registers
# Registers take the scan flop at once. Their scan pins are connected once
# they are placed.
foreach gate $eco_gates {
    lassign $gate name master connections
    add_cell $eco_prefix$name $master $connections
}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master connections
    set scan_master [dict get $scan_equivalents $master]
    set inst [add_cell $name $scan_master $connections]
    lappend new_registers $name
}

# Dead logic
# Cells whose outputs reach nothing any more go, and so on up their cones.
# Registers, clock gates and macros stay whatever they drive.
set removed_cells {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    # Antenna diodes only load a net, so they go with it
    set loads 0
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
            lappend diodes [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    if {[lsearch -exact $::clock_gate_cells [[$driver getMaster] getName]] >= 0} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $pending $input] < 0} {
            lappend pending $input
        }
    }
    foreach diode $diodes {
        lappend removed_cells [$diode getName]
        odb::dbInst_destroy $diode
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    lappend changed_nets [$net getName]
}

# Nets left with no pin at all
set removed_nets {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets $name
        odb::dbNet_destroy $net
    }
}

# Loads
# Nets that only gained loads must stay within the fanout limit.
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [load_count $net] > $max_fanout} {
        error "eco_netlist: $name drives [load_count $net] loads, more than $max_fanout"
    }
}

# Record
set changed_nets [lsort -unique [lmap name $changed_nets {
    expr {[$block findNet $name] ne "NULL" ? $name : [continue]}
}]]
set record [open $eco_dir/netlist_changes.tcl w]
puts $record "# Cells and nets that the ECO netlist step changed"
puts $record [list set eco_added_cells [lsort $added_cells]]
puts $record [list set eco_new_registers [lsort $new_registers]]
puts $record [list set eco_removed_cells [lsort $removed_cells]]
puts $record [list set eco_changed_nets $changed_nets]
puts $record [list set eco_removed_nets [lsort $removed_nets]]
close $record
puts "eco_netlist: [llength $added_cells] cells added ([llength $new_registers] registers),\
    [llength $removed_cells] removed, [llength $changed_nets] nets changed"

write_db $eco_dir/eco_netlist.odb
