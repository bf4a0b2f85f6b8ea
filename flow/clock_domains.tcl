# Clock insertion delay and skew by clock-gate domain, on the final layout at the slow corner

source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
    puts "FAIL clock_domains: $message"
    exit 1
}

foreach name {FLOW_BUILD_DIR DESIGN_TOP SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set build_dir $::env(FLOW_BUILD_DIR)
set design $::env(DESIGN_TOP)
set database [setting CLOCK_DB $build_dir/final/$design.odb]
set parasitics [setting CLOCK_SPEF $build_dir/final/$design.slow.spef]
set report_path [setting CLOCK_REPORT $build_dir/reports/clock_domains.rpt]
foreach {kind path} [list database $database parasitics $parasitics constraints $::env(SDC_FILE)] {
    if {![file isfile $path]} {
        fail "no $kind at $path"
    }
}

# Slow corner alone
# The slow libraries are read alone, so that every arrival and slew property
# is the slow corner's.
set corner slow
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
set libraries [dict get $corners $corner]
foreach library $libraries {
    read_liberty $library
}
read_db $database
read_spef $parasitics

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Clocks
if {[info exists ::env(CLOCK_NAMES)]} {
    set clock_names $::env(CLOCK_NAMES)
} else {
    set clock_names [lmap clock [all_clocks] { get_name $clock }]
}
if {![llength $clock_names]} {
    fail "no clock to report"
}
foreach name $clock_names {
    if {![llength [get_clocks -quiet $name]]} {
        fail "no clock $name in the design"
    }
}

# Drivers without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} continue
    dict set unannotated [string map {\\ ""} $line] 1
}

# Tree walk
# A domain holds the sinks that a clock gate or the clock port reaches
# through buffers and inverters. A gate's clock pin is a sink of its parent
# domain and starts a domain of its own.
set pass_through {}
proc passes_clock {cell} {
    global pass_through
    set master [get_property $cell ref_name]
    if {![dict exists $pass_through $master]} {
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        dict set pass_through $master [expr {[llength $lib_cell] > 0 \
            && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    dict get $pass_through $master
}

# Rising-edge arrival of the clock at a pin, midway between early and late
proc arrival {pin clock} {
    set name [get_full_name $pin]
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
        fail "$name has no arrival of $clock"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "$name has no rising arrival of $clock ($early, $late)"
        }
    }
    expr {($early + $late) / 2.0}
}

proc worst_slew {domain net} {
    global domains
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > [dict get $domains $domain slew]} {
            dict set domains $domain slew $slew
        }
    }
}

proc new_domain {name clock parent level gate_arrival} {
    global domains
    dict set domains $name [dict create clock $clock parent $parent level $level gate $gate_arrival \
        sinks {} nets {} cells 0 others {} slew 0.0]
}

proc append_to {domain field value} {
    global domains
    dict set domains $domain $field [linsert [dict get $domains $domain $field] end $value]
}

proc walk_net {domain net} {
    global domains clock_gate_cells sink_domain
    set clock [dict get $domains $domain clock]
    append_to $domain nets [get_full_name $net]
    worst_slew $domain $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        if {[get_property $cell ref_name] in $clock_gate_cells && [get_property $pin lib_pin_name] eq "CLK"} {
            set time [arrival $pin $clock]
            append_to $domain sinks [list gate $instance $time]
            dict set sink_domain [get_full_name $pin] $domain
            new_domain $instance $clock $domain [expr {[dict get $domains $domain level] + 1}] $time
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                foreach next [get_nets -quiet -of_objects $output] {
                    walk_net $instance $next
                }
            }
        } elseif {[get_property $pin is_register_clock]} {
            set kind [expr {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock] ? "sram" : "register"}]
            append_to $domain sinks [list $kind $instance [arrival $pin $clock]]
            dict set sink_domain [get_full_name $pin] $domain
        } elseif {[passes_clock $cell]} {
            dict set domains $domain cells [expr {[dict get $domains $domain cells] + 1}]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                foreach next [get_nets -quiet -of_objects $output] {
                    walk_net $domain $next
                }
            }
        } else {
            append_to $domain others [get_full_name $pin]
        }
    }
}

set domains {}
set sink_domain {}
foreach name $clock_names {
    set sources [get_property [get_clocks $name] sources]
    if {![llength $sources]} {
        fail "clock $name has no source"
    }
    set root "$name port"
    new_domain $root $name - 0 -
    foreach source $sources {
        set net [get_nets -quiet -of_objects $source]
        if {![llength $net]} {
            fail "clock source [get_full_name $source] drives no net"
        }
        walk_net $root $net
    }
}

# Completeness
# Every net of the tree needs parasitics, and every clocked register must
# have been reached, or the walk stopped at a cell it does not know.
set gate_count 0
set sink_count 0
dict for {domain_name domain} $domains {
    foreach net [dict get $domain nets] {
        foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                fail "clock net $net has no parasitics in $parasitics"
            }
        }
    }
    if {[dict get $domain level] > 0} {
        incr gate_count
    }
    incr sink_count [llength [dict get $domain sinks]]
}
if {$gate_count == 0} {
    fail "no clock gate ($clock_gate_cells) found on [join $clock_names {, }]"
}
set gates_in_design 0
foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        incr gates_in_design
    }
}
set missed {}
foreach pin [all_registers -clock_pins] {
    if {[dict exists $sink_domain [get_full_name $pin]]} continue
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $clock_names} {
            lappend missed [get_full_name $pin]
            break
        }
    }
}
if {[llength $missed]} {
    fail "[llength $missed] clocked register pins were not reached by the walk, such as [lindex $missed 0]"
}

# Figures of a list of sinks {kind instance arrival}
proc spread {sinks} {
    if {![llength $sinks]} {
        return {}
    }
    set sorted [lsort -real -index 2 $sinks]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    dict create min [lindex $first 2] max [lindex $last 2] skew [expr {[lindex $last 2] - [lindex $first 2]}] \
        earliest [lindex $first 1] latest [lindex $last 1]
}

proc count {sinks kind} {
    llength [lsearch -all -index 0 -exact $sinks $kind]
}

proc number {value} {
    if {$value eq "-"} {
        return -
    }
    format %.3f $value
}

# Rows padded to their widest cell, the columns named in left to the left
proc table {channel header rows left} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    foreach row [linsert $rows 0 $header] {
        set cells {}
        set index 0
        foreach cell $row width $widths {
            lappend cells [format [expr {$index in $left ? "%-*s" : "%*s"}] $width $cell]
            incr index
        }
        puts $channel [string trimright [join $cells "  "]]
    }
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Clock domains of $design"
puts $report ""
puts $report "Database:    [file normalize $database]"
puts $report "Parasitics:  [file normalize $parasitics]"
puts $report "Constraints: $::env(SDC_FILE), mode func, clocks propagated"
puts $report "Corner:      $corner ([join [lmap library $libraries { file tail $library }] {, }])"
puts $report "Arrival:     rising edge at the sink's clock pin, midway between the early and late arrival"
puts $report "             (early and late as the constraints derate them)"
puts $report ""
puts $report "A domain is a clock gate and the sinks it reaches through buffers and inverters alone. A gate"
puts $report "further down is a sink of its parent and a domain of its own. Skew is taken over the registers"
puts $report "and SRAM clock pins of a domain. Gate pins are listed apart, because the tree reaches them"
puts $report "early on purpose. Slew is the worst on the domain's nets."

foreach name $clock_names {
    set clock_domains [dict filter $domains script {key value} { expr {[dict get $value clock] eq $name} }]
    set period [get_property [get_clocks $name] period]

    # Whole clock
    set registers {}
    set srams {}
    set gates {}
    dict for {domain values} $clock_domains {
        foreach sink [dict get $values sinks] {
            switch [lindex $sink 0] {
                register { lappend registers [linsert $sink end $domain] }
                sram { lappend srams [linsert $sink end $domain] }
                gate { lappend gates [linsert $sink end $domain] }
            }
        }
    }
    puts $report ""
    puts $report [string repeat = 100]
    puts $report [format "Clock %s, period %.3f ns: %d registers, %d SRAM clock pins, %d clock gates" \
        $name $period [llength $registers] [llength $srams] [llength $gates]]
    puts $report ""
    set rows {}
    foreach {label sinks} [list registers $registers "registers and SRAMs" [concat $registers $srams] \
            "clock gates" $gates] {
        if {![llength $sinks]} {
            lappend rows [list $label 0 - - - - - - -]
            continue
        }
        set figures [spread $sinks]
        set by_instance {}
        foreach sink $sinks {
            dict set by_instance [lindex $sink 1] [lindex $sink 3]
        }
        lappend rows [list $label [llength $sinks] [number [dict get $figures min]] [number [dict get $figures max]] \
            [number [dict get $figures skew]] [dict get $figures earliest] [dict get $by_instance [dict get $figures earliest]] \
            [dict get $figures latest] [dict get $by_instance [dict get $figures latest]]]
    }
    puts $report [format "%-20s %6s %7s %7s %7s  %s" Sinks Count "Min ns" "Max ns" "Skew ns" "Earliest and latest sink (domain)"]
    foreach row $rows {
        lassign $row label total low high skew earliest early_domain latest late_domain
        puts $report [format "%-20s %6s %7s %7s %7s  %s" $label $total $low $high $skew \
            [expr {$earliest eq "-" ? "-" : "$earliest ($early_domain)"}]]
        if {$latest ne "-"} {
            puts $report [format "%-20s %6s %7s %7s %7s  %s" "" "" "" "" "" "$latest ($late_domain)"]
        }
    }

    # Register skew with one domain left out
    if {[llength $registers] > 1} {
        puts $report ""
        set figures [spread $registers]
        foreach side {latest earliest} {
            set instance [dict get $figures $side]
            set domain [lindex [lsearch -inline -index 1 -exact $registers $instance] 3]
            set rest [spread [lsearch -all -inline -not -index 3 -exact $registers $domain]]
            if {![dict size $rest]} continue
            puts $report [format "Without domain %s (%s register): skew %.3f ns, from %.3f to %.3f ns" \
                $domain $side [dict get $rest skew] [dict get $rest min] [dict get $rest max]]
        }
    }

    # Domains by skew
    puts $report ""
    puts $report "Domains by skew (registers and SRAMs), widest first"
    puts $report ""
    set rows {}
    dict for {domain values} $clock_domains {
        set sinks [dict get $values sinks]
        set timed [lsearch -all -inline -not -index 0 -exact $sinks gate]
        set figures [spread $timed]
        if {[llength $timed]} {
            set row [list $domain [dict get $values parent] [number [dict get $figures skew]] \
                [number [dict get $figures min]] [number [dict get $figures max]] \
                [count $sinks register] [count $sinks sram] [count $sinks gate] \
                [number [dict get $values gate]] [dict get $values cells] [number [dict get $values slew]] \
                [dict get $figures earliest] [dict get $figures latest]]
            set key [dict get $figures skew]
        } else {
            set row [list $domain [dict get $values parent] - - - 0 0 [count $sinks gate] \
                [number [dict get $values gate]] [dict get $values cells] [number [dict get $values slew]] - -]
            set key -1
        }
        lappend rows [list $key $row]
    }
    set rows [lmap entry [lsort -real -decreasing -index 0 [lsort -index {1 0} $rows]] { lindex $entry 1 }]
    table $report {Domain Parent "Skew ns" "Min ns" "Max ns" Registers SRAMs Gates "Gate ns" Cells "Slew ns" "Earliest sink" "Latest sink"} $rows {0 1 11 12}

    # Gate hierarchy
    puts $report ""
    puts $report "Gate hierarchy (registers, SRAMs, gates below each domain; skew in ns)"
    puts $report ""
    set children {}
    dict for {domain values} $clock_domains {
        dict lappend children [dict get $values parent] $domain
    }
    set stack [list "$name port"]
    while {[llength $stack]} {
        set domain [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set values [dict get $clock_domains $domain]
        set sinks [dict get $values sinks]
        set figures [spread [lsearch -all -inline -not -index 0 -exact $sinks gate]]
        set skew -
        if {[dict size $figures]} {
            set skew [number [dict get $figures skew]]
        }
        puts $report [format "%s%s  %d/%d/%d  %s" [string repeat "  " [dict get $values level]] $domain \
            [count $sinks register] [count $sinks sram] [count $sinks gate] $skew]
        if {[dict exists $children $domain]} {
            lappend stack {*}[lsort -decreasing -dictionary [dict get $children $domain]]
        }
    }
    set others [concat {*}[dict values [dict map {domain values} $clock_domains { dict get $values others }]]]
    if {[llength $others]} {
        puts $report ""
        puts $report "[llength $others] loads of the tree that are no clock pin, such as [lindex $others 0]"
    }
}

# Timed pairs
# report_clock_skew takes the pairs that have a path between them, and the
# enable checks of the clock gates count among them. Those checks are then
# disabled for a second pass, which leaves register and SRAM pairs alone.
# Nothing is timed after it.
proc report_pairs {channel title} {
    global clock_names sink_domain
    foreach name $clock_names {
        foreach check {setup hold} {
            with_output_to_variable text [list report_clock_skew -$check -clock $name -digits 3]
            puts $channel ""
            puts $channel "report_clock_skew -$check -clock $name, $title"
            foreach line [split [string trimright $text] \n] {
                if {[regexp {^\s*\[} $line]} continue
                if {[regexp {^\s*\S+\s+(?:source|target) latency\s+(\S+)} $line -> pin]} {
                    set domain "no domain"
                    if {[dict exists $sink_domain $pin]} {
                        set domain [dict get $sink_domain $pin]
                    }
                    append line "  ($domain)"
                }
                puts $channel "    $line"
            }
        }
    }
}

puts $report ""
puts $report [string repeat = 100]
puts $report "Register pairs with a timed path, with late and early latencies as each check takes them"
report_pairs $report "clock gate enables included"
set_disable_timing -from CLK -to GATE [get_lib_cells $clock_gate_cells]
set_disable_timing -from CLK -to SCE [get_lib_cells $clock_gate_cells]
report_pairs $report "clock gate enables left out"

close $report

puts "PASS clock_domains: [llength $clock_names] clocks, $gate_count gate domains of $gates_in_design gates, $sink_count sinks, report in $report_path"
