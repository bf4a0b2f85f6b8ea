#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, one run through every chain.

Usage: flush.py NETLIST CHAIN_REPORT WORK_DIR
"""

import os
import re
import subprocess
import sys

CHAINS = 8
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join(ROOT, "scripts", "scan", "acq_scan_flush_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", re.M)
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def fail(message):
    print("FAIL scan_flush: " + message)
    sys.exit(1)


def scan_flops(netlist):
    # Spare flops stay off the chains
    return {name for master, name in INSTANCE.findall(open(netlist).read())
            if SCAN_FLOP.match(master) and not name.startswith("spare_")}


def chain_lengths(report, flops):
    """Flops of each chain, counted in the list below its "chain N" line.

    Lockup latches add no shift cycle and are not counted. A length printed
    on the chain's own line must agree with the list.
    """
    header = re.compile(r"^\s*chain\s+(\d+)", re.I)
    stated_pattern = re.compile(r"\b(?:length|flops)\D{0,3}(\d+)|(\d+)\s+(?:flops|registers|cells)\b", re.I)
    counted = {}
    stated = {}
    current = None
    for line in open(report):
        match = header.search(line)
        if match:
            current = int(match.group(1))
            counted.setdefault(current, 0)
            length = stated_pattern.search(line[match.end():])
            if length:
                stated[current] = int(length.group(1) or length.group(2))
            continue
        if current is None:
            continue
        for token in line.split():
            if token.strip("\\,;") in flops:
                counted[current] += 1

    lengths = {}
    for chain in sorted(set(counted) | set(stated)):
        count = counted.get(chain, 0)
        if chain in stated and count and stated[chain] != count:
            fail("{}: chain {} is said to hold {} flops and lists {}".format(report, chain, stated[chain], count))
        lengths[chain] = count or stated.get(chain, 0)
    if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) < 1:
        fail("{}: expected chains 0 to {}, read {}".format(report, CHAINS - 1, lengths))
    return lengths


def kit_libraries():
    script = "source {}; puts [dict get $corners slow]".format(os.path.join(ROOT, "flow", "settings.tcl"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("flow settings: " + result.stderr.strip())
    return result.stdout.split()


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    netlist, report, work = (os.path.abspath(argument) for argument in sys.argv[1:])
    for path in (netlist, report):
        if not os.path.isfile(path):
            fail("no file " + path)
    os.makedirs(work, exist_ok=True)

    flops = scan_flops(netlist)
    if not flops:
        fail("no scan flop in " + netlist)
    lengths = chain_lengths(report, flops)
    if sum(lengths.values()) != len(flops):
        fail("the chains hold {} flops and the netlist {}".format(sum(lengths.values()), len(flops)))

    # Cell models
    # Functions come from the kit's Liberty. It gives the clock gate none, so
    # that model is the testbench's own.
    libraries = kit_libraries()
    cells = os.path.join(work, "cells.v")
    if run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func {}; write_verilog -noattr {}".format(libraries[0], cells)],
           os.path.join(work, "cells.log")) != 0:
        fail("cell models from {} (see {}/cells.log)".format(libraries[0], work))
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sram_models = [os.path.join(sram_dir, name) for name in (
        "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    # Build
    objects = os.path.join(work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1",
             "--top-module", "acq_scan_flush_tb", "-Mdir", objects, "+define+FUNCTIONAL",
             cells, CLOCK_GATE_MODEL] + sram_models + [netlist, BENCH]
    if run(build, os.path.join(work, "build.log")) != 0:
        errors = [line for line in open(os.path.join(work, "build.log")) if line.startswith("%Error")]
        fail("the testbench did not build, {} (see {}/build.log)".format(
            errors[0].strip() if errors else "no error line", work))

    # Shift
    plusargs = ["+length{}={}".format(chain, length) for chain, length in sorted(lengths.items())]
    log = os.path.join(work, "flush.log")
    status = run([os.path.join(objects, "Vacq_scan_flush_tb")] + plusargs, log)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "scan_flush:", "FAIL", "PASS")):
            print(line)
    if status != 0 or not any(line.startswith("PASS scan_flush") for line in lines):
        if not any(line.startswith("FAIL") for line in lines):
            print("FAIL scan_flush: the simulation ended with status {} (see {})".format(status, log))
        sys.exit(1)


if __name__ == "__main__":
    main()
