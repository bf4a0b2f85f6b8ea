# Abstract and constraints of the final layout

source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN_TOP)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_kit
read_db $build_dir/final/$design.odb

# Keep-out
# The chip places its PLL in the north-east keep-out, so the abstract leaves
# that corner open on every layer, and its outline leaves the corner out. The
# routing blockages that kept our own wires out of it are dropped here, in a
# session that saves nothing.
set block [stage_block]
set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "no placement blockage in the north-east corner of the die"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Abstract
set lef $handoff_dir/$design.lef
# Every layer that the block uses is blocked over the whole outline, so that
# the chip routes across the block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $lef
set keepout_left [microns [expr {[lindex $keepout 0] - [$die xMin]}]]
set keepout_bottom [microns [expr {[lindex $keepout 1] - [$die yMin]}]]
set width [microns [$die dx]]
set height [microns [$die dy]]
set outline [join [list "  OBS" "    LAYER OVERLAP ;" \
    "      RECT 0 0 $width $keepout_bottom ;" \
    "      RECT 0 $keepout_bottom $keepout_left $height ;"] \n]
set file [open $lef]
set abstract [read $file]
close $file
if {![regsub -line {^  OBS$} $abstract $outline abstract]} {
    error "$lef has no OBS section for the outline"
}

# Each layer's blockage takes the L shape of the outline
set lines {}
set blocked_layers 0
foreach line [split $abstract \n] {
    if {[regexp {^( +)RECT +(\S+) +(\S+) +(\S+) +(\S+) *;$} $line -> indent x0 y0 x1 y1]
            && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
        lappend lines "${indent}RECT 0 0 $width $keepout_bottom ;" \
            "${indent}RECT 0 $keepout_bottom $keepout_left $height ;"
        incr blocked_layers
    } else {
        lappend lines $line
    }
}
set abstract [join $lines \n]
if {$blocked_layers < 6} {
    error "$lef blocks $blocked_layers layers over the outline, Metal1 to TopMetal1 expected"
}
set file [open $lef w]
puts -nonewline $file $abstract
close $file

# Constraints by mode
# The written files give each port budget against a register clock pin of
# this layout, so they need neither the mode variable nor the sign-off command's SDC procedures.
set ::clock_tree_built 1
read_constraints {func shift}
foreach mode {func shift} {
    set_mode $mode
    write_sdc -no_timestamp $handoff_dir/$design.$mode.sdc
}
