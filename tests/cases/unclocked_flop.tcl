# Writes a copy of the stitched layout in which one functional flop has lost
# its clock, which the constraint check must report beside the spare flops

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_kit
read_db $build_dir/scan_stitch.odb

set victim ""
foreach inst [[stage_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "unclocked_flop: no functional flop in the layout"
}
[$victim findITerm CLK] disconnect
puts "unclocked_flop: [$victim getName] has no clock"
file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/scan_stitch.odb
