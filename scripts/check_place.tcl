# Constraints and supplies of the placed design in one mode

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CHECK_STAGE)
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set failures 0

proc result {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name ($::SIGNOFF_MODE): $detail"
    if {!$ok} {
        incr failures
    }
}

read_kit
read_db $build_dir/$stage.odb

# Every line of the constraints applies to something
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set messages [utl::redirectStringEnd]
set complaints [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
result [expr {!$read_error && [llength $complaints] == 0}] constraints \
    "[llength $complaints] warnings [expr {$read_error ? $message : ""}] [join [lrange $complaints 0 4] {; }]"

# Every endpoint is constrained
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::redirectStringEnd]]
set lines [lsearch -all -inline -not -exact [split $messages \n] ""]

# Spare flops have their clock tied low, so they are unclocked on purpose.
# Their pins leave the list, and so does the count line when it names
# exactly those.
set spare_clocks [lsearch -all -inline -regexp $lines {^\s*spare_[0-9]+_\w+/CLK$}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*spare_[0-9]+_\w+/CLK$}]
set lines [lsearch -all -inline -not -exact $lines \
    "Warning: There are [llength $spare_clocks] unclocked register/latch pins."]
result [expr {[llength $lines] == 0}] constrained \
    "[llength $lines] lines from check_setup [join [lrange $lines 0 6] {; }], [llength $spare_clocks] spare clock pins tied low"

# Every supply pin is on its net
set loose {}
foreach inst [[stage_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $loose] == 0}] supply_pins "[llength $loose] supply pins off their net [lrange $loose 0 4]"
# Cells after global placement and scan stitching are off the rows, so only
# the grid itself is traced then.
set grid_options [expr {$stage in {place scan_stitch} ? "-floorplanning" : ""}]
foreach net [list $power_net $ground_net] {
    set grid_error [catch {check_power_grid -net $net {*}$grid_options} message]
    result [expr {!$grid_error}] grid_$net [expr {$grid_error ? $message : "in one piece"}]
}

if {$failures > 0} {
    puts "FAIL placement check ($::SIGNOFF_MODE): $failures failures"
    exit 1
}
puts "PASS placement check ($::SIGNOFF_MODE)"
