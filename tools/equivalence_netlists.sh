#!/bin/sh
# Usage: equivalence_netlists.sh WORK_DIR GOLDEN_NETLIST CANDIDATE_NETLIST [synthesis], with DESIGN_TOP set
# Proves a later netlist of the layout equal to an earlier one, gate to gate,
# or with "synthesis" equal to the synthesized netlist before scan.
set -eu

work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
kind=${4:-layout}
libraries=$(echo 'source flow/settings.tcl; puts [dict get $corners slow]' | tclsh)

# Work folder
# eqcheck refuses paths through links and inputs in its own folder, so both
# netlists are copied one folder below a real work folder.
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"

# A synthesized golden has no chains, so the scan outputs are taken off both
# netlists, where they stay as wires
without_scan_out() {
    python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(';')
header = re.sub(r'\s*\bscan_out\b\s*,?', ' ', text[:header_end])
header = re.sub(r',\s*\)$', ')', header.rstrip())
body = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text[header_end:], count=1)
open(sys.argv[2], 'w').write(header + body)
PYTHON
}

case $kind in
    layout)
        cp "$golden" "$work/golden/netlist.v"
        cp "$candidate" "$work/candidate/netlist.v"
        # Both netlists hold the same registers under the same names, so they
        # are paired one to one. Both hold the scan chains, so scan_out is
        # compared too.
        claim="registers: paired"
        ;;
    synthesis)
        without_scan_out "$golden" "$work/golden/netlist.v"
        without_scan_out "$candidate" "$work/candidate/netlist.v"
        # The lockup latches of the chains have no partner in the golden, so
        # registers are matched as in the proof against the RTL
        claim="mode: replace"
        ;;
    *)
        echo "equivalence_netlists.sh: unknown kind $kind" >&2
        exit 2
        ;;
esac

# Job
# With two clocks the control rule must be off, so glitches on clocks and
# resets go unchecked. Antenna diodes only load a net and are let off.
library_list=$(printf "'%s', " $libraries | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - golden/netlist.v
  - candidate/netlist.v
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [$library_list]
$claim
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
