# Copies the abstract with the pin clk_cfg moved 10 um into the block, where
# the full-cover blockage closes it off from the chip

lassign $argv source target
file mkdir [file dirname $target]

set file [open $source]
set lef [read $file]
close $file
if {![regexp -indices {PIN clk_cfg\n.*?RECT\s+0 ([0-9.]+) 0.72 ([0-9.]+) ;} $lef -> bottom top]} {
    error "no west pin shape of clk_cfg in $source"
}
set rect_start [string last RECT $lef [lindex $bottom 0]]
set rect_end [string first ";" $lef $rect_start]
set y0 [string range $lef {*}$bottom]
set y1 [string range $lef {*}$top]
set lef [string replace $lef $rect_start $rect_end "RECT  10 $y0 10.72 $y1 ;"]
set file [open $target w]
puts -nonewline $file $lef
close $file
puts "clk_cfg moved to 10 $y0 10.72 $y1"
