#!/usr/bin/env python3
"""Manifest of the hand-off folder: run, commit and the checksum of every view."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

VIEWS = {
    ".gds": "layout, with the kit's cell and SRAM layouts merged in",
    ".lef": "abstract: L-shaped outline without the north-east keep-out, pins, obstructions Metal1 to TopMetal1",
    ".v": "netlist of the final layout",
    ".slow.spef": "parasitics, slow corner (nominal extraction, capacitance times 1.12)",
    ".typical.spef": "parasitics, typical corner (nominal extraction)",
    ".fast.spef": "parasitics, fast corner (nominal extraction, capacitance times 0.88)",
    ".slow.lib": "timing model, func mode, slow corner",
    ".typical.lib": "timing model, func mode, typical corner",
    ".fast.lib": "timing model, func mode, fast corner",
    ".func.sdc": "constraints of func mode as read on this layout",
    ".shift.sdc": "constraints of shift mode as read on this layout",
    ".sdc": "constraints as signed off, for either mode",
    "power_report.txt": "power at full load, two partial loads and idle, slow and typical corners",
}


def describe(name, design):
    for suffix in sorted(VIEWS, key=len, reverse=True):
        if name == suffix or name == design + suffix:
            return VIEWS[suffix]
    raise SystemExit(f"FAIL manifest: no description for {name}")


def spare_line(netlist):
    text = netlist.read_text()
    if not re.search(r"^\s*module\b", text, re.M):
        raise SystemExit(f"FAIL manifest: {netlist} holds no module")
    names = re.findall(r"^\s*sg13g2_\w+\s+\\?(spare_\d+)_\w+\s*\(", text, re.M)
    if not names:
        return "Spare cells: none."
    return (f"Spare cells: {len(names)} (spare_*) in {len(set(names))} clusters, inputs tied and outputs open;"
            " the power report lists them apart.")


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL manifest: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    folder = arguments.folder
    (folder / "MANIFEST").unlink(missing_ok=True)
    present = {path.name for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST"}
    missing = [name for name in arguments.files if name not in present]
    extra = sorted(present - set(arguments.files))
    if missing:
        raise SystemExit(f"FAIL manifest: {folder} lacks {', '.join(missing)}")
    if extra:
        raise SystemExit(f"FAIL manifest: {folder} holds files that are no view: {', '.join(extra)}")

    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += ", with local changes"
    rows = []
    for name in sorted(arguments.files):
        digest = hashlib.sha256((folder / name).read_bytes()).hexdigest()
        rows.append(f"{digest}  {name:<20}{describe(name, arguments.design)}")

    lines = [
        f"{arguments.design} hand-off views",
        "",
        f"Run: {arguments.run}",
        f"Commit: {commit}",
        "Every file below was made from the final layout of this run at this commit.",
        "",
        "Corners: slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C (SRAMs -55 C).",
        "The timing models are of func mode, each written in a session of its own, and without the input",
        "drivers of the constraints.",
        f"{arguments.design}.sdc is read with SIGNOFF_MODE set to func or shift and needs the sign-off",
        f"command's SDC procedures. {arguments.design}.func.sdc and {arguments.design}.shift.sdc need neither.",
        "The power report marks the figures that rest on the SRAM models as estimates.",
        spare_line(folder / f"{arguments.design}.v"),
        "",
        f"{'sha256':<66}{'file':<20}view",
        *rows,
    ]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
