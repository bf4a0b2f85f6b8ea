# Supply feed points of the block, found on its TopMetal1 straps

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {FEED_DEF FEED_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL feed_points: $name is not set"
        exit 1
    }
}
if {![file exists $::env(FEED_DEF)]} {
    puts "FAIL feed_points: no DEF at $::env(FEED_DEF)"
    exit 1
}

foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
    read_lef $lef
}
read_def $::env(FEED_DEF)

set block [[[ord::get_db] getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Chip straps
# The chip's TopMetal2 straps are taken to run east to west every 150 um, a
# VDD and VSS pair at each place, the first 75 um above the block's south
# edge. Each strap feeds every TopMetal1 strap of its net that it crosses.
set chip_pitch 150.0
set chip_first 75.0
set chip_rows {}
for {set y $chip_first} {$y < [$die dy] / double($units)} {set y [expr {$y + $chip_pitch}]} {
    lappend chip_rows $y
}

# Crossings with the block's straps
set points {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL feed_points: no net $net_name"
        exit 1
    }
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire getDY] <= [$wire getDX]} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
            set bottom [expr {[$wire yMin] / double($units)}]
            set top [expr {[$wire yMax] / double($units)}]
            foreach y $chip_rows {
                if {$y > $bottom && $y < $top} {
                    lappend found [list $x $y]
                }
            }
        }
    }
    if {[llength $found] == 0} {
        puts "FAIL feed_points: $net_name has no TopMetal1 strap under the chip's straps"
        exit 1
    }
    dict set points $net_name [lsort -real -index 0 [lsort -real -index 1 $found]]
}

# Sources table
# One line for each strap, so that the table reads like the grid.
set out [open $::env(FEED_OUT) w]
dict for {net_name found} $points {
    puts $out "sources.$net_name = \["
    set line {}
    set strap ""
    foreach point $found {
        lassign $point x y
        if {$strap ne "" && $x != $strap} {
            puts $out "  [join $line {, }],"
            set line {}
        }
        set strap $x
        lappend line [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
    puts $out "  [join $line {, }],"
    puts $out "\]"
}
close $out

# Against the configuration
# The listed points must be the ones found here, or the drop is judged from
# places where the grid no longer is.
if {[info exists ::env(FEED_CONFIG)] && $::env(FEED_CONFIG) ne ""} {
    set config [open $::env(FEED_CONFIG)]
    set text [read $config]
    close $config
    set listed {}
    set net_name ""
    foreach line [split $text \n] {
        if {[regexp {^\s*sources\.(\w+)\s*=} $line -> name]} {
            set net_name $name
        } elseif {[string trim $line] eq "\]"} {
            set net_name ""
        }
        if {$net_name eq ""} continue
        foreach {all x y} [regexp -all -inline {\["TopMetal1",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
            lappend listed [format {%s %.3f %.3f} $net_name $x $y]
        }
    }
    set measured {}
    dict for {net_name found} $points {
        foreach point $found {
            lappend measured [format {%s %.3f %.3f} $net_name {*}$point]
        }
    }
    set differ 0
    foreach point $measured {
        if {$point ni $listed} {
            incr differ
        }
    }
    foreach point $listed {
        if {$point ni $measured} {
            incr differ
        }
    }
    if {$differ > 0} {
        puts "FAIL feed_points: [llength $listed] points listed in $::env(FEED_CONFIG), [llength $measured] on the straps, $differ differ (new table in $::env(FEED_OUT))"
        exit 1
    }
    puts "PASS feed_points: [llength $measured] points on the TopMetal1 straps, as listed"
} else {
    puts "feed_points: [dict size $points] nets, table in $::env(FEED_OUT)"
}
