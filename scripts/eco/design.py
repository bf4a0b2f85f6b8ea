#!/usr/bin/env python3
"""Design description of the patched copy: the released one with the RTL and
testbench paths moved into the copy and the bench runs of the ECO added."""

import argparse
import json


def moved(path, copy):
    for folder in ("rtl/", "tb/"):
        if path == folder.rstrip("/") or path.startswith(folder):
            return f"{copy}/{path}"
    return path


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("design", help="released design.json")
parser.add_argument("copy", help="folder of the patched rtl/ and tb/")
parser.add_argument("--runs", help="file with the plusargs of one added bench run a line")
args = parser.parse_args()

design = json.load(open(args.design))
design["files"] = [moved(path, args.copy) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path, args.copy) for path in bench["files"]]
bench["inc"] = [moved(path, args.copy) for path in bench["inc"]]
added = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith("#")] if args.runs else []
bench["plusargs"] = bench["plusargs"] + [run for run in added if run not in bench["plusargs"]]
print(json.dumps(design, indent=2))
