# Clock arrivals at registers, port registers and SRAM clock pins, by corner

# Rising-edge arrival at a clock pin, midway between early and late, as
# {clock {corner ns}}
proc clock_arrivals {pin} {
    global corners
    set found {}
    foreach corner [dict keys $corners] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            dict set found $clock $corner [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Clock pins of the registers that capture an SRAM port's read data
proc capture_clock_pins {macro side} {
    set captures {}
    set outputs [get_pins -quiet $macro/${side}_DOUT*]
    if {![llength $outputs]} {
        return {}
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_name $pin] eq "D"} {
            lappend captures [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
        }
    }
    return $captures
}

# SRAM clock pins against the registers that capture their read data, as
# {pin corner arrival lead captures}
proc sram_clock_leads {} {
    global corners
    set leads {}
    foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {![regexp {^(\w)_CLK$} [get_name $clock_pin] -> side]} continue
            set captures [capture_clock_pins $name $side]
            if {![llength $captures]} continue
            set capture_arrivals [lmap capture $captures { clock_arrivals $capture }]
            dict for {clock times} [clock_arrivals $clock_pin] {
                foreach corner [dict keys $corners] {
                    set earliest [tcl::mathfunc::min {*}[lmap arrival $capture_arrivals { dict get $arrival $clock $corner }]]
                    lappend leads [list [get_full_name $clock_pin] $corner [dict get $times $corner] \
                        [expr {$earliest - [dict get $times $corner]}] [llength $captures]]
                }
            }
        }
    }
    return $leads
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Skew is the spread of the arrivals over all registers. The timer's own skew
# report counts the clock gates' pins, which the tree reaches early on
# purpose, so it is not used. Port registers must sit within a share of the
# period, or a fixed time, of the mean arrival.
proc report_clock_tree {path} {
    global corners clock_gate_cells port_spread_share port_spread_floor
    set db_block [[[ord::get_db] getChip] getBlock]

    # Register clock pins, without clock gates and SRAMs
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$db_block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $clock_gate_cells} continue
        dict for {clock times} [clock_arrivals $pin] {
            dict set arrivals $clock [get_full_name $pin] $times
        }
    }

    # Registers at the ports, from the data pins that inputs reach and the
    # registers that outputs start from
    set port_pins {}
    foreach port [all_inputs] {
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[get_name $pin] in {D SCD}} {
                lappend port_pins [get_full_name [get_cells -of_objects $pin]]/CLK
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_name $pin] eq "CLK"} {
                lappend port_pins [get_full_name $pin]
            }
        }
    }
    set port_pins [lsort -unique $port_pins]

    set report [open $path w]
    dict for {clock pins} $arrivals {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max($port_spread_share * $period, $port_spread_floor)}]
        foreach corner [dict keys $corners] {
            set times [lmap {pin values} $pins { dict get $values $corner }]
            set average [mean $times]
            puts $report [format "%s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                $average [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            set furthest 0.0
            set furthest_pin ""
            set count 0
            foreach pin $port_pins {
                if {![dict exists $pins $pin]} continue
                incr count
                set offset [expr {[dict get $pins $pin $corner] - $average}]
                if {abs($offset) > abs($furthest)} {
                    set furthest $offset
                    set furthest_pin $pin
                }
            }
            puts $report [format "%s %s: %d port registers, furthest %+.3f ns from the mean (%s), limit %.3f, %s" \
                $clock $corner $count $furthest $furthest_pin $limit [expr {abs($furthest) <= $limit ? "met" : "MISSED"}]]
        }
    }

    foreach lead [sram_clock_leads] {
        lassign $lead pin corner arrival ahead captures
        puts $report [format "%s %s: %.3f ns, %+.3f ns ahead of the earliest of %d capture registers, %s" \
            $pin $corner $arrival $ahead $captures [expr {$ahead >= 0 ? "met" : "LAGS"}]]
    }
    close $report
}
