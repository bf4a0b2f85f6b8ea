#!/bin/sh
# Usage: equivalence.sh WORK_DIR NETLIST, with DESIGN_TOP, DESIGN_FILES and STAGE_DIR set
set -eu

work=$(realpath -m "$1")
netlist=$(realpath "$2")
libraries=$(echo 'source flow/settings.tcl; puts [dict get $corners slow]' | tclsh)

# Work folder
# eqcheck refuses paths through links and inputs in its own folder, so every
# input is copied one folder below a real work folder.
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/hints"

sources=""
for file in $DESIGN_FILES; do
    sources="$sources $(realpath "$file")"
done
library_options=""
for library in $libraries; do
    library_options="$library_options --lib $library"
done

# Reference without the scan outputs, which the chains will drive
gatesyn ref --top "$DESIGN_TOP" $library_options --remove-port scan_out \
    --findings "$work/golden/findings.txt" -o "$work/golden/reference.v" $sources

# The same port taken off a copy of the netlist, where it stays as a wire
python3 - "$netlist" "$work/candidate/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(';')
header = re.sub(r'\s*\bscan_out\b\s*,?', ' ', text[:header_end])
header = re.sub(r',\s*\)$', ')', header.rstrip())
body = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text[header_end:], count=1)
open(sys.argv[2], 'w').write(header + body)
PYTHON

# Hints from the synthesis stages
cp -r "$STAGE_DIR/." "$work/hints/"

# Job
# With two clocks the control rule must be off, so glitches on clocks and resets go unchecked.
library_list=$(printf "'%s', " $libraries | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/reference.v', 'golden/reference.v.boxes']
  - ['candidate/netlist.v', 'golden/reference.v.boxes']
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_cfg]
control_rule: off
constants: {scan_en: 0}
hints: ['hints']
threads: 4
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
