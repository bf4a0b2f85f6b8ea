#!/usr/bin/env python3
"""The release's own power targets on the power check's report, at the slow
corner. A missed target passes only while signoff/pending lists it."""

import argparse
import re
import sys
from pathlib import Path

# Release 1.3: 62% on the bench's partial run, the specification's 65% with
# channels 0 to 3, release 1.2's 22.23 mW and 1%, and idle at 3% of full load
TARGETS = [
    ("power-1.3-partial", "partial load of full load", "ratio", "partial", 0.62),
    ("power-1.3-partial-low", "partial load with channels 0 to 3 of full load", "ratio", "partial_low", 0.65),
    ("power-1.3-full", "full load", "mw", "workload", 22.45),
    ("power-1.3-idle", "idle of full load", "ratio", "idle", 0.03),
]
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
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

try:
    figures = read_report(args.report)
except (OSError, ValueError) as error:
    print(f"FAIL power targets could not run: {error}")
    sys.exit(2)
pending = read_pending(args.pending)

failed = []
listed = []
for key, text, kind, run, target in TARGETS:
    cells_mw, ratio = figures[run]
    value = ratio if kind == "ratio" else cells_mw
    shown = f"{value:.3f}" if kind == "ratio" else f"{value:.3f} mW"
    limit = f"{target:.2f}" if kind == "ratio" else f"{target} mW"
    if value <= target:
        print(f"met     {key}: {text} {shown}, target {limit}")
    elif key in pending:
        print(f"PENDING {key}: {text} {shown}, target {limit}; signoff/pending: {pending[key]}")
        listed.append(key)
    else:
        print(f"FAIL    {key}: {text} {shown}, target {limit}, and signoff/pending does not list it")
        failed.append(key)

if failed:
    print(f"FAIL power targets: {len(failed)} missed and not listed as pending: {' '.join(failed)}")
    sys.exit(1)
note = f", {len(listed)} missed and listed as pending: {' '.join(listed)}" if listed else ""
print(f"PASS power targets: {len(TARGETS) - len(listed)} of {len(TARGETS)} met at the {CORNER} corner{note}")
