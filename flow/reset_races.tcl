# Reset races of the register port on the final layout, one corner a run
#
# A reset asserted just after the edge that raises a handshake level leaves
# a runt on that level, which the other side may take. That is harmless only
# while the same reset, on its way through the other registers of its
# domain, cannot reach a clock gate's enable or the held data before that
# edge's hold time is over. The check asks for every such endpoint to change
# no earlier than the level's reset arrives, plus a margin for the
# endpoint's hold time.

source [file join [file dirname [info script]] common.tcl]

foreach name {RACE_CORNER RACE_DB RACE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(RACE_CORNER)

# Races, from the flow settings unless RACE_LIST gives others
set races $reset_races
set race_margin $reset_race_margin
if {[info exists ::env(RACE_LIST)] && $::env(RACE_LIST) ne ""} {
    source $::env(RACE_LIST)
}

read_kit
read_db $::env(RACE_DB)
read_constraints func
read_spef -corner $corner $::env(RACE_SPEF)

# Arrivals pass through the flops' asynchronous clear arcs, which STA
# leaves out by default.
set ::sta_preset_clear_arcs_enabled 1

set failed 0
set checked 0
foreach {synchronizer level endpoints} $races {
    set source [get_pins -quiet $synchronizer*/Q]
    set reset_pin [get_pins -quiet $level*/RESET_B]
    if {[llength $source] != 1 || [llength $reset_pin] != 1} {
        puts "FAIL reset_races $corner: no single pin for $synchronizer or $level"
        incr failed
        continue
    }
    set level_path [find_timing_paths -from $source -to $reset_pin -path_delay max -corner $corner -unconstrained]
    if {[llength $level_path] == 0} {
        puts "FAIL reset_races $corner: no path from $synchronizer to $level"
        incr failed
        continue
    }
    set level_arrival [get_property [lindex $level_path 0] arrival]

    foreach pattern $endpoints {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            puts "FAIL reset_races $corner: no pin matches $pattern"
            incr failed
            continue
        }
        set paths [find_timing_paths -from $source -to $pins -path_delay min -corner $corner -unconstrained \
            -group_path_count [llength $pins] -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL reset_races $corner: no path from $synchronizer to $pattern"
            incr failed
            continue
        }
        set earliest ""
        foreach path $paths {
            set arrival [get_property $path arrival]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
                set first [get_full_name [get_property $path endpoint]]
            }
        }
        set margin [expr {$earliest - $level_arrival}]
        incr checked
        set verdict [expr {$margin >= $race_margin ? "ok" : "short"}]
        puts [format "race %s %s: level %s reset at %.3f ns, %s changes at %.3f ns (%d paths), margin %.3f ns %s" \
            $corner $synchronizer $level $level_arrival $first $earliest [llength $paths] $margin $verdict]
        if {$verdict ne "ok"} {
            incr failed
        }
    }
}

if {$failed > 0 || $checked == 0} {
    puts "FAIL reset_races $corner: $failed of the races fall short of $race_margin ns or could not be timed"
} else {
    puts "PASS reset_races $corner: $checked races, each with at least $race_margin ns"
}
