# Copies the abstract and the Liberty views with chn_valid moved to Metal4 and
# the setup time of rpt_ready 0.1 ns longer at the slow corner

lassign $argv source target
file mkdir $target

set file [open $source/acq.lef]
set lef [read $file]
close $file
if {![regsub {(PIN chn_valid\n.*?PORT\n\s*LAYER )Metal3} $lef {\1Metal4} lef]} {
    error "no Metal3 port of chn_valid in $source/acq.lef"
}
set file [open $target/acq.lef w]
puts -nonewline $file $lef
close $file

foreach corner {typical fast} {
    file copy -force $source/acq.$corner.lib $target/acq.$corner.lib
}
set file [open $source/acq.slow.lib]
set library [read $file]
close $file
set start [string first {pin("rpt_ready")} $library]
set setup [string first {timing_type : setup_rising;} $library $start]
if {$start < 0 || $setup < 0 || ![regexp -start $setup -indices {values\("([-0-9.]+)} $library -> first]} {
    error "no setup table of rpt_ready in $source/acq.slow.lib"
}
set value [string range $library {*}$first]
set library [string replace $library {*}$first [format %.5f [expr {$value + 0.1}]]]
set file [open $target/acq.slow.lib w]
puts -nonewline $file $library
close $file
puts "chn_valid moved to Metal4, rpt_ready setup $value ns made [format %.5f [expr {$value + 0.1}]] ns"
