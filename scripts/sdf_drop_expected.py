#!/usr/bin/env python3
"""Copy an SDF without the timing checks whose violations are expected."""

import argparse
import re
import sys

from gate_violations import FIRST_STAGE, RESET_SECOND_STAGE

# The checks that the gate-level classifier calls synchronizer or scan pin
# violations. With notifiers active they would turn a synchronizer's first
# stage unknown, where silicon settles to either value.
FIRST_STAGE_KINDS = {"SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM"}
RELEASE_KINDS = {"RECOVERY", "REMOVAL", "RECREM"}
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")

CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S*?)\)\s*$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\s+"
                   r"(?:\((?:posedge|negedge)\s+([^\s()]+)\)|([^\s()]+))\s.*\)\s*$")


def dropped(kind, pin, cell, instance):
    if FIRST_STAGE.search(instance) and kind in FIRST_STAGE_KINDS:
        return "synchronizer"
    if RESET_SECOND_STAGE.search(instance) and kind in RELEASE_KINDS:
        return "synchronizer"
    if SCAN_FLOPS.match(cell) and pin == "SCD":
        return "scan pin"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("output")
    arguments = parser.parse_args()

    counts = {"synchronizer": 0, "scan pin": 0, "kept": 0}
    problems = []
    lines = []
    block = None
    cell = instance = ""
    with open(arguments.sdf) as source:
        for number, line in enumerate(source, 1):
            match = CELLTYPE.match(line)
            if match:
                cell, instance = match.group(1), ""
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
            if block is None:
                if line.strip() == "(TIMINGCHECK":
                    block = [line]
                else:
                    lines.append(line)
                continue
            if line.strip() == ")":
                # An empty TIMINGCHECK is not valid SDF
                if len(block) > 1:
                    lines.extend(block)
                    lines.append(line)
                block = None
                continue
            match = CHECK.match(line)
            if not match:
                problems.append(f"{arguments.sdf}:{number}: unparsed check: {line.strip()}")
                block.append(line)
                continue
            reason = dropped(match.group(1), match.group(2) or match.group(3), cell, instance)
            if reason:
                counts[reason] += 1
            else:
                counts["kept"] += 1
                block.append(line)
    if block is not None:
        problems.append(f"{arguments.sdf}: the file ends inside a TIMINGCHECK")

    for problem in problems:
        print(problem)
    if problems or counts["kept"] == 0:
        print(f"FAIL sdf_drop_expected: {len(problems)} unparsed lines, {counts['kept']} checks kept")
        return 1
    with open(arguments.output, "w") as target:
        target.writelines(lines)
    print(f"sdf_drop_expected: {counts['synchronizer']} synchronizer and {counts['scan pin']} scan pin checks dropped, "
          f"{counts['kept']} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
