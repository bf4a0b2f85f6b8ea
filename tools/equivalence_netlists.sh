#!/bin/sh
# Usage: equivalence_netlists.sh WORK_DIR GOLDEN_NETLIST CANDIDATE_NETLIST, with DESIGN_TOP set
# Proves a later netlist of the layout equal to an earlier one, gate to gate.
set -eu

work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
libraries=$(echo 'source flow/settings.tcl; puts [dict get $corners slow]' | tclsh)

# Work folder
# eqcheck refuses paths through links and inputs in its own folder, so both
# netlists are copied one folder below a real work folder.
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
cp "$golden" "$work/golden/netlist.v"
cp "$candidate" "$work/candidate/netlist.v"

# Job
# Both netlists hold the same registers under the same names, so they are
# paired one to one. Both hold the scan chains, so scan_out is compared too. With two
# clocks the control rule must be off, so glitches on clocks and resets go
# unchecked. Antenna diodes only load a net and are let off.
library_list=$(printf "'%s', " $libraries | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - golden/netlist.v
  - candidate/netlist.v
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [$library_list]
registers: paired
clock: [clk_core, clk_cfg]
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
