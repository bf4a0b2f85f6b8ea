#!/usr/bin/env python3
"""The release's own targets of a speed grade: power on the power check's report at the slow
corner, and timing and clocks on the sign-off command's figures. A missed
target passes only while signoff/pending lists it."""

import argparse
import json
import re
import sys
from pathlib import Path

# By grade. The 120 MHz grade keeps release 1.4's targets: 62% on the bench's
# partial run, the specification's 65% with channels 0 to 3, release 1.3's
# 22.43 mW and 1%, and idle at 3% of full load. The 140 MHz grade keeps the
# same ratios, and its full load may take release 1.4's energy per cycle and
# 3% for its own sizing and SRAM clock lead.
TARGETS = {
    "acq": [
        ("power-1.4-partial", "partial load of full load", "ratio", "partial", 0.62),
        ("power-1.4-partial-low", "partial load with channels 0 to 3 of full load", "ratio", "partial_low", 0.65),
        ("power-1.4-full", "full load", "mw", "workload", 22.66),
        ("power-1.4-idle", "idle of full load", "ratio", "idle", 0.03),
    ],
    "acq140": [
        ("power-140-partial", "partial load of full load", "ratio", "partial", 0.62),
        ("power-140-partial-low", "partial load with channels 0 to 3 of full load", "ratio", "partial_low", 0.65),
        ("power-140-full", "full load", "mw", "workload", 26.9),
        ("power-140-idle", "idle of full load", "ratio", "idle", 0.03),
    ],
}

# No margin given away against release 1.0, in either grade: (key, text,
# figure, at least or at most, bound, unit)
TIMING_TARGETS = {
    "acq": [
        ("timing-1.4-setup", "setup slack, func, slow", "setup_slack_func_slow_1p08V_125C_ns", "min", 0.417, "ns"),
        ("timing-1.4-hold", "hold slack", "hold_slack_ns", "min", 0.043, "ns"),
        ("timing-1.4-slew", "clock slew", "clock_slew_ps", "max", 65.0, "ps"),
        ("timing-1.4-skew", "clock skew", "clock_skew_ns", "max", 0.225, "ns"),
    ],
    "acq140": [
        ("timing-140-hold", "hold slack", "hold_slack_ns", "min", 0.043, "ns"),
        ("timing-140-slew", "clock slew", "clock_slew_ps", "max", 65.0, "ps"),
    ],
}
LOADS = ("workload", "partial", "partial_low", "idle")
CORNER = "slow"


def read_report(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s+(workload|partial_low|partial|idle)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", line)
        if match and match.group(1) == CORNER:
            figures[match.group(2)] = (float(match.group(3)), float(match.group(5)))
    missing = [load for load in LOADS if load not in figures]
    if missing:
        raise ValueError(f"{path} has no {CORNER} line for {', '.join(missing)}")
    return figures


def read_pending(path):
    rows = {}
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("report", help="power.rpt of the power check")
parser.add_argument("--grade", required=True, choices=sorted(TARGETS), help="level of the speed grade")
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()
TARGETS = TARGETS[args.grade]
TIMING_TARGETS = TIMING_TARGETS[args.grade]

try:
    figures = read_report(args.report)
    signoff_figures = json.loads(Path(args.signoff).read_text())["figures"]
    missing = [figure for _, _, figure, _, _, _ in TIMING_TARGETS if figure not in signoff_figures]
    if missing:
        raise ValueError(f"{args.signoff} has no figure {', '.join(missing)}")
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL release targets could not run: {error}")
    sys.exit(2)
pending = read_pending(args.pending)

failed = []
listed = []
for key, text, kind, run, target in TARGETS:
    # Ratios from the loads themselves, since the report rounds them to 0.001
    cells_mw = figures[run][0]
    ratio = cells_mw / figures["workload"][0]
    value = ratio if kind == "ratio" else cells_mw
    shown = f"{value:.4f}" if kind == "ratio" else f"{value:.3f} mW"
    limit = f"{target:.2f}" if kind == "ratio" else f"{target} mW"
    if value <= target:
        print(f"met     {key}: {text} {shown}, target {limit}")
    elif key in pending:
        print(f"PENDING {key}: {text} {shown}, target {limit}; signoff/pending: {pending[key]}")
        listed.append(key)
    else:
        print(f"FAIL    {key}: {text} {shown}, target {limit}, and signoff/pending does not list it")
        failed.append(key)

for key, text, figure, sense, target, unit in TIMING_TARGETS:
    value = float(signoff_figures[figure])
    shown = f"{value:.3f} {unit}" if unit == "ns" else f"{value:.1f} {unit}"
    limit = f"{'at least' if sense == 'min' else 'at most'} {target} {unit}"
    if (value >= target) if sense == "min" else (value <= target):
        print(f"met     {key}: {text} {shown}, target {limit}")
    elif key in pending:
        print(f"PENDING {key}: {text} {shown}, target {limit}; signoff/pending: {pending[key]}")
        listed.append(key)
    else:
        print(f"FAIL    {key}: {text} {shown}, target {limit}, and signoff/pending does not list it")
        failed.append(key)
count = len(TARGETS) + len(TIMING_TARGETS)
if failed:
    print(f"FAIL release targets: {len(failed)} missed and not listed as pending: {' '.join(failed)}")
    sys.exit(1)
note = f", {len(listed)} missed and listed as pending: {' '.join(listed)}" if listed else ""
print(f"PASS release targets: {count - len(listed)} of {count} met{note}")
