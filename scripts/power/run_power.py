#!/usr/bin/env python3
"""Idle and partial-load power against full load, judged at the slow corner."""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUNS = ("workload", "partial", "partial_low", "idle")
CORNERS = {"slow": "1.08 V, 125 C", "typical": "1.20 V, 25 C"}
JUDGED = "slow"
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.65
MIN_ANNOTATED_PCT = 95.0
SCOPE = "acq_power_bench/bench/dut"
LOADS = {
    "workload": "Full load (workload run): 16 channels, every lane",
    "partial": "Partial load (partial run): 4 of 16 channels, one lane",
    "partial_low": "Partial load, channels 0 to 3 (partial_low run): 4 of 16 channels, one lane",
    "idle": "Idle (idle run): clock running, no valid samples, all channels disabled",
}
# partial_low is the bench's partial run with channels 0 to 3, the set of four
# on which the FFT saves least. The testbench is locked, so a second bench is
# built from a copy of its tests with the one enable write changed.
BENCH_TESTS = {"partial_low": "partial"}
LOW_HEADER = "acq_tb_tests.svh"
LOW_TASK = "test_partial"
LOW_WRITE = ("reg_write(ADDR_CHANNEL_ENABLE, 32'h4444);", "reg_write(ADDR_CHANNEL_ENABLE, 32'h000F);")
KINDS = {
    "clock": "clock tree: buffers, inverters, gates",
    "register": "registers",
    "logic": "logic",
    "spare": "spare cells",
}
# Lines of the cells that serve no single unit, by role and by where their
# loads lie. A load of no unit is, for example, an output port fed straight
# from an input port.
ROLES = {
    "clock": "clock tree",
    "repair": "repair buffers and gates",
    "hold": "hold buffers",
    "scan_enable": "scan-enable buffers",
    "port": "port buffers",
    "lockup": "scan lockup latches",
    "tie": "tie cells",
    "antenna": "antenna diodes",
    "filler": "fill and decap cells",
    "gate": "synthesis gates",
    "spare": "spare cells",
}
REACHES = {"several": "serving several units", "nounit": "serving no unit", "none": "without loads"}
ORIGINS = ("design", "layout")
# Lines are printed to 1 uW. The design total of the power analysis differs
# from the sum of its own instances by up to about 15 ppm (0.00035 mW of
# 27 mW was seen), so a sum of lines must meet its total to half a printed
# digit or 50 ppm, whichever is larger.
PRINTED_MW = 0.001
SUM_TOLERANCE = 50e-6

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


class PowerError(Exception):
    pass


def require_file(path):
    if not Path(path).is_file():
        raise PowerError(f"missing file {path}")
    return Path(path)


def require_tool(variable, default):
    command = shlex.split(os.environ.get(variable) or default)
    if not command or shutil.which(command[0]) is None:
        raise PowerError(f"{variable}: {' '.join(command) or 'nothing'} not found")
    return command


def kit_paths():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise PowerError(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cell_liberty = require_file(platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_models = [require_file(sram / name) for name in (
        "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    return cell_liberty, sram_models


def run_logged(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, **options)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        raise PowerError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def file_digest(paths, extra):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    digest.update(" ".join(extra).encode())
    return digest.hexdigest()


# Channel set of partial_low
# The copy must differ from the testbench's file in the enable write of
# test_partial alone, so that the run keeps the partial run's lanes, rates and
# length. Anything else stops the check rather than measure another test.
def low_header(build, design):
    folders = design["bench"]["inc"]
    source = next((Path(folder) / LOW_HEADER for folder in folders if (Path(folder) / LOW_HEADER).is_file()), None)
    if source is None:
        raise PowerError(f"no {LOW_HEADER} in the bench's include folders ({', '.join(folders) or 'none'})")
    include = build / "partial_low_include"
    shutil.rmtree(include, ignore_errors=True)
    include.mkdir(parents=True)
    target = include / LOW_HEADER
    target.write_text(source.read_text().replace(*LOW_WRITE))
    check_low_header(source, target)
    return include, source


def check_low_header(source, target):
    original = source.read_text().splitlines()
    changed = target.read_text().splitlines()
    if len(original) != len(changed):
        raise PowerError(f"{target} has {len(changed)} lines, {source} has {len(original)}")
    differ = [number for number, (old, new) in enumerate(zip(original, changed)) if old != new]
    if len(differ) != 1:
        raise PowerError(f"{target} differs from {source} in {len(differ)} lines, not in exactly one"
                         + "".join(f"\n  line {number + 1}: {changed[number].strip()}" for number in differ[:10]))
    start = next((number for number, line in enumerate(original)
                  if re.match(rf"^\s*task\s+automatic\s+{LOW_TASK}\s*\(", line)), None)
    end = None
    if start is not None:
        end = next((number for number in range(start + 1, len(original))
                    if re.match(r"^\s*endtask\b", original[number])), None)
    if start is None or end is None:
        raise PowerError(f"{source} has no task {LOW_TASK} with its endtask")
    if not start < differ[0] < end:
        raise PowerError(f"line {differ[0] + 1} of {target} lies outside task {LOW_TASK}"
                         f" (lines {start + 1} to {end + 1})")
    if changed[differ[0]].strip() != LOW_WRITE[1]:
        raise PowerError(f"line {differ[0] + 1} of {target} is not {LOW_WRITE[1]}")


# Verilator lists every file that it read in its dependency file, which shows
# whether the copy took the place of the testbench's own.
def check_included(objects, wanted, shadowed):
    listed = require_file(objects / "Vacq_power_bench__ver.d").read_text().split()
    names = {Path(name.rstrip(":")).resolve() for name in listed if name.endswith(".svh")}
    if Path(wanted).resolve() not in names or Path(shadowed).resolve() in names:
        raise PowerError(f"the bench in {objects} was not built from {wanted} in place of {shadowed}")


# Cell models and the gate-level benches
# The clock gates have no Liberty function, so read_liberty leaves them out
# and the latch model from tb/models takes their place.
def build_benches(build, netlist, threads, design, benches):
    cell_liberty, sram_models = kit_paths()
    yosys = require_tool("YOSYS", "yosys")
    verilate = require_tool("VERILATE", "verilator")

    cell_models = build / "sg13g2_stdcell_typ.v"
    run_logged([*yosys, "-q", "-p",
                f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {cell_models}"],
               build / "cell_models.log")
    if "module sg13g2_slgcp_1" in cell_models.read_text():
        raise PowerError(f"{cell_models} has its own clock gate model")

    bench = design["bench"]
    sources = ([cell_models, require_file("tb/models/sg13g2_slgcp_1.v")] + sram_models
               + [require_file(netlist)] + [require_file(name) for name in bench["files"]]
               + [require_file(HERE / "acq_power_bench.sv")])
    control = require_file(HERE / "acq_power_bench.vlt")
    options = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace-saif", "--trace-underscore", "--top-module", "acq_power_bench",
               "+define+FUNCTIONAL", "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"]

    binaries = {}
    stale = []
    for name, include in benches.items():
        objects = build / name
        folders = [*map(str, include), *bench["inc"]]
        headers = [path for folder in folders for path in sorted(Path(folder).glob("*.svh"))]
        incdirs = [f"+incdir+{folder}" for folder in folders]
        digest = file_digest([control] + sources + headers, verilate + options + incdirs)
        binaries[name] = objects / "Vacq_power_bench"
        stamp = objects / "inputs.sha256"
        if binaries[name].is_file() and stamp.is_file() and stamp.read_text() == digest:
            print(f"bench: {binaries[name]} is up to date")
        else:
            stale.append((name, objects, incdirs, digest))

    # Side by side, sharing the threads
    at_once = max(1, min(len(stale), threads))
    jobs = max(1, threads // at_once)
    started = time.time()
    with ThreadPoolExecutor(max_workers=at_once) as pool:
        builds = {}
        for name, objects, incdirs, digest in stale:
            shutil.rmtree(objects, ignore_errors=True)
            objects.mkdir(parents=True)
            command = [*verilate, *options, "-j", str(jobs), *incdirs, "-Mdir", str(objects), str(control),
                       *map(str, sources)]
            builds[name] = (pool.submit(run_logged, command, build / f"{name}_build.log"), objects, digest)
        errors = []
        for name, (future, objects, digest) in builds.items():
            try:
                future.result()
                (objects / "inputs.sha256").write_text(digest)
            except PowerError as error:
                errors.append(str(error))
    if errors:
        raise PowerError("\n".join(errors))
    if stale:
        print(f"bench: {', '.join(name for name, *_ in stale)} built in {time.time() - started:.0f} s,"
              f" {at_once} at once with {jobs} threads each")
    return binaries


# Testbench runs
# Bench errors must not stop a run, since its activity is still wanted, so
# the error limit is raised and the verdict is read from the log.
def simulate(binaries, build, runs, period_ns):
    started = time.time()
    processes = {}
    for run in runs:
        folder = build / run
        folder.mkdir(parents=True, exist_ok=True)
        activity = folder / "activity.saif"
        activity.unlink(missing_ok=True)
        log = open(folder / "bench.log", "w")
        command = [str(binaries[run]), f"+test={BENCH_TESTS.get(run, run)}", f"+period_ns={period_ns}",
                   f"+activity={activity}", "+verilator+error+limit+1000000"]
        processes[run] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log)
    for process, log in processes.values():
        process.wait()
        log.close()
    verdicts = {}
    for run, (process, log) in processes.items():
        text = (build / run / "bench.log").read_text(errors="replace")
        activity = build / run / "activity.saif"
        if process.returncode != 0:
            raise PowerError(f"bench run {run} exited with {process.returncode}, see {build / run / 'bench.log'}")
        if not activity.is_file() or activity.stat().st_size == 0:
            raise PowerError(f"bench run {run} wrote no activity")
        verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
        if not verdict:
            raise PowerError(f"bench run {run} ended without a verdict, see {build / run / 'bench.log'}")
        verdicts[run] = verdict.group(1)
    print(f"bench: {len(runs)} runs in {time.time() - started:.0f} s")
    return verdicts


# Power of every run at every corner
# Each corner has a session of its own, and at most as many sessions run at
# once as the build may take threads.
def analyse(build, layout, activities, spefs, threads):
    openroad = require_tool("OPENROAD", "openroad")
    require_file(layout)
    for spef in spefs.values():
        require_file(spef)
    started = time.time()
    jobs = [(run, corner) for corner in CORNERS for run in activities]
    running = {}
    failed = []
    while jobs or running:
        while jobs and len(running) < max(threads, 1):
            run, corner = jobs.pop(0)
            folder = build / run / corner
            folder.mkdir(parents=True, exist_ok=True)
            for name in ("power.txt", "units.tsv", "instances.tsv"):
                (folder / name).unlink(missing_ok=True)
            environment = dict(os.environ, POWER_DEF=str(layout), POWER_ACTIVITY=str(require_file(activities[run])),
                               POWER_SCOPE=SCOPE, POWER_REPORT=str(folder / "power.txt"),
                               POWER_UNITS=str(folder / "units.tsv"), POWER_INSTANCES=str(folder / "instances.tsv"),
                               POWER_CORNER=corner,
                               POWER_SPEF=str(spefs.get(corner, "")), SDC_FILE="constraints/acq.sdc")
            command = [*openroad, "-exit", "-no_splash", "-threads", "1", str(HERE / "power.tcl")]
            with open(folder / "power.log", "w") as log:
                running[(run, corner)] = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                          cwd=ROOT, env=environment)
        time.sleep(1)
        for key, process in list(running.items()):
            if process.poll() is not None:
                del running[key]
                if process.returncode != 0:
                    failed.append(key)
    if failed:
        logs = ", ".join(str(build / run / corner / "power.log") for run, corner in failed)
        raise PowerError(f"power failed, see {logs}")
    results = {(run, corner): read_results(build / run / corner) for corner in CORNERS for run in activities}
    print(f"power: {len(activities)} runs at {len(CORNERS)} corners in {time.time() - started:.0f} s")
    return results


def read_results(folder):
    figures = {"sram_liberty": []}
    for line in (folder / "power.txt").read_text().splitlines():
        key, value = line.split()
        if key == "sram_liberty":
            figures[key].append(Path(value))
        else:
            figures[key] = value if key == "parasitics" else float(value)
    for key in ("parasitics", "unannotated_drivers", "annotated_pins", "total_pins", "standard_cell_mw", "sram_mw"):
        if key not in figures:
            raise PowerError(f"{folder / 'power.txt'} has no {key}")
    if figures["total_pins"] <= 0 or figures["standard_cell_mw"] <= 0:
        raise PowerError(f"{folder / 'power.txt'} has no power or no pins")
    if not figures["sram_liberty"]:
        raise PowerError(f"{folder / 'power.txt'} names no SRAM Liberty view")
    rows = {}
    for line in (folder / "units.tsv").read_text().splitlines():
        unit, kind, origin, cells, power = line.split("\t")
        if kind not in KINDS and kind != "sram":
            raise PowerError(f"{folder / 'units.tsv'} has an unknown kind {kind}")
        if origin not in ORIGINS:
            raise PowerError(f"{folder / 'units.tsv'} has an unknown origin {origin}")
        if unit.startswith("rest/"):
            _, role, reach = unit.split("/")
            if role not in ROLES or reach not in REACHES:
                raise PowerError(f"{folder / 'units.tsv'} has an unknown line {unit}")
        rows[(unit, kind, origin)] = (int(cells), float(power))
    if not rows:
        raise PowerError(f"{folder / 'units.tsv'} is empty")
    figures["rows"] = rows
    return figures


def unit_label(unit):
    if not unit.startswith("rest/"):
        return unit
    _, role, reach = unit.split("/")
    if role in ("antenna", "filler", "spare") and reach == "none":
        return ROLES[role]
    return f"{ROLES[role]} {REACHES[reach]}"


def unit_totals(rows):
    totals = {}
    for (unit, kind, origin), (cells, power) in rows.items():
        name = "SRAM macros" if kind == "sram" else unit_label(unit)
        count, total = totals.get(name, (0, 0.0))
        totals[name] = (count + cells, total + power)
    return totals


def split(rows, key):
    totals = {}
    for (unit, kind, origin), (cells, power) in rows.items():
        if kind == "sram":
            continue
        count, total = totals.get(key(unit, kind), (0, 0.0))
        totals[key(unit, kind)] = (count + cells, total + power)
    return totals


def unit_order(unit):
    if unit.startswith("rest/"):
        _, role, reach = unit.split("/")
        return (1, list(ROLES).index(role), list(REACHES).index(reach))
    return (0, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)])


def layout_cells(rows):
    given = [0, 0.0]
    rest = [0, 0.0]
    for (unit, kind, origin), (cells, power) in rows.items():
        if origin == "layout":
            share = rest if unit.startswith("rest/") else given
            share[0] += cells
            share[1] += power
    return given, rest


# Sums
# Both splits of every load and corner must add up to the standard-cell total
# of the power report, and the macros to its macro group.
def check_sums(results):
    misses = []
    for (run, corner), figures in results.items():
        rows = figures["rows"]
        total = figures["standard_cell_mw"]
        for name, lines in (("unit", split(rows, lambda unit, kind: unit)),
                            ("kind", split(rows, lambda unit, kind: kind))):
            summed = sum(power for _, power in lines.values())
            if abs(summed - total) > max(PRINTED_MW / 2, SUM_TOLERANCE * total):
                misses.append(f"the {name} lines of {run} at the {corner} corner sum to {summed:.4f} mW,"
                              f" not to the standard-cell total of {total:.4f} mW")
        sram = sum(power for (unit, kind, origin), (_, power) in rows.items() if kind == "sram")
        if abs(sram - figures["sram_mw"]) > max(PRINTED_MW / 2, SUM_TOLERANCE * figures["sram_mw"]):
            misses.append(f"the SRAM macros of {run} at the {corner} corner sum to {sram:.4f} mW,"
                          f" not to the macro total of {figures['sram_mw']:.4f} mW")
    return misses


# SRAM views
# The macros' power rests on their Liberty views alone, so the report says
# what those views hold at each corner.
def sram_views(results):
    views = {}
    corners = {}
    for (run, corner), figures in results.items():
        for liberty in figures["sram_liberty"]:
            views.setdefault(corner, {})[liberty.name] = liberty
            master = re.sub(r"_(slow|typ|fast)_\w+\.lib$", "", liberty.name)
            corners[master] = sorted(path.name.removeprefix(master + "_").removesuffix(".lib")
                                     for path in liberty.parent.glob(f"{master}_*.lib"))
    notes = []
    for corner, named in views.items():
        for name, liberty in sorted(named.items()):
            text = require_file(liberty).read_text(errors="replace")
            voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
            temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
            leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
            energy_values = re.findall(r"internal_power\s*\(\s*\)\s*\{[^}]*?values\s*\(\s*\"?([-\d.]+)", text)
            energies = [float(value) for value in energy_values]
            supplies = sorted(set(re.findall(r"^\s*pg_pin\s*\(\s*(\w+)\s*\)", text, re.M)))
            powered = sorted(set(re.findall(r"related_power_pin\s*:\s*(\w+)", text)))
            condition = (f"{voltage.group(1)} V, {temperature.group(1)} C" if voltage and temperature
                         else "no nominal conditions")
            if condition != CORNERS[corner]:
                condition += f", not the {corner} corner"
            tables = "access energy tables" if any(energies) else "no access energy"
            unpowered = [supply for supply in supplies if supply not in powered and not supply.startswith("VSS")]
            notes.append((corner, name.removesuffix(".lib"), condition, tables,
                          f"leakage {float(leakage.group(1)):.0f} nW" if leakage else "no leakage figure",
                          f"no table on {', '.join(unpowered)}" if unpowered else "tables on every supply"))
    return notes, corners


def power_report(results, verdicts, sources, misses):
    lines = ["Power of the acquisition engine at four loads", ""]
    lines.append(f"Netlist: {sources['netlist']} (sha256 {sources['netlist_sha256'][:16]})")
    lines.append(f"Layout: {sources['layout']}")
    parasitics = {figures["parasitics"] for figures in results.values()}
    lines.append("Parasitics: " + ("extracted from the routed layout, one SPEF a corner" if parasitics == {"extracted"}
                                   else "estimated from placement"))
    lines.append("Activity: each load from its own testbench run on this netlist, read at the block's pins and"
                 " cell pins")
    lines.append("Channel set: partial_low is the partial run on a second bench, built with channels 0 to 3"
                 " enabled in place of 2, 6, 10 and 14")
    lines.append(f"Corners: {JUDGED} ({CORNERS[JUDGED]}) is judged, "
                 + ", ".join(f"{corner} ({condition})" for corner, condition in CORNERS.items() if corner != JUDGED)
                 + " is given beside it")
    lines.append("")
    given, rest = layout_cells(results[("workload", JUDGED)]["rows"])
    paragraph = (
        "Units are read from the instance names of the flat netlist. Synthesis names its gates without"
        " the hierarchy, so each of those takes the unit of the named cells it feeds. The cells that"
        " the layout flow added (clock tree, repair, hold, port and scan-enable buffers, antenna diodes,"
        " tie cells) have no unit in their names. Such a cell is given to a unit when all its loads lie"
        " in that unit, and every line of the unit table counts as a unit here. A clock tree buffer or"
        " inverter is followed down the tree, through further buffers, inverters and clock gates, to"
        " the flops and macros it clocks. Any other added cell is followed through further added cells"
        " to the cells it drives. An input port buffer thus goes to the unit that the port feeds. An"
        " output port counts as a load in the unit that drives it, so an output port buffer goes to the"
        " unit whose output it carries."
        f" Of the {given[0] + rest[0]} added cells, {given[0]} are given to units in this way. The other"
        f" {rest[0]} ({rest[1]:.3f} mW at full load and the {JUDGED} corner) serve several units or have"
        " no loads, and they stand on lines by role. Clock gates count in their unit and in the clock"
        " tree. Cell counts leave out fill and decap cells, whose leakage stays on a line of its own."
        " The limits apply to standard-cell power. SRAM figures are estimates, see the notes at the end.")
    lines += textwrap.wrap(paragraph, width=96, break_on_hyphens=False)

    width = 52
    header = f"  {'':<{width}}{'cells':>7}" + "".join(f"{corner + ' mW':>14}" for corner in CORNERS)

    def line(label, cells, powers):
        count = f"{cells:>7}" if cells is not None else " " * 7
        return f"  {label:<{width}}{count}" + "".join(f"{power:>14.3f}" for power in powers)

    for run in RUNS:
        figures = {corner: results[(run, corner)] for corner in CORNERS}
        annotated = 100.0 * figures[JUDGED]["annotated_pins"] / figures[JUDGED]["total_pins"]
        title = (f"{LOADS[run]}, bench {verdicts.get(run, 'not run, activity given')},"
                 f" {annotated:.1f}% of pins annotated")
        lines += ["", title, "-" * len(title), header]
        kinds = {corner: split(figures[corner]["rows"], lambda unit, kind: kind) for corner in CORNERS}
        units = {corner: split(figures[corner]["rows"], lambda unit, kind: unit) for corner in CORNERS}
        lines.append("  standard cells by kind")
        for kind, label in KINDS.items():
            lines.append(line("  " + label, kinds[JUDGED].get(kind, (0, 0.0))[0],
                              [kinds[corner].get(kind, (0, 0.0))[1] for corner in CORNERS]))
        lines.append("  standard cells by unit")
        names = sorted({unit for corner in CORNERS for unit in units[corner]}, key=unit_order)
        for unit in names:
            label = unit_label(unit)
            if any(other.startswith(unit + ".") for other in names):
                label += ", other cells"
            cells = units[JUDGED].get(unit, (0, 0.0))[0]
            lines.append(line("  " + label, None if unit.startswith("rest/filler/") else cells,
                              [units[corner].get(unit, (0, 0.0))[1] for corner in CORNERS]))
        cells = sum(count for count, _ in units[JUDGED].values())
        lines.append(line("standard cells, total", cells, [figures[corner]["standard_cell_mw"] for corner in CORNERS]))
        macros = sum(count for (unit, kind, origin), (count, _) in figures[JUDGED]["rows"].items()
                     if kind == "sram")
        lines.append(line("SRAM macros, estimate", macros, [figures[corner]["sram_mw"] for corner in CORNERS]))
        lines.append(line("block with SRAM, estimate", None,
                          [figures[corner]["standard_cell_mw"] + figures[corner]["sram_mw"] for corner in CORNERS]))

    title = "Ratios of standard-cell power to full load"
    lines += ["", title, "-" * len(title)]
    lines.append(f"  {'':<24}" + "".join(f"{corner:>10}" for corner in CORNERS) + f"{'limit':>8}  verdict")
    for run, limit in (("partial", PARTIAL_LIMIT), ("partial_low", None), ("idle", IDLE_LIMIT)):
        ratios = {corner: results[(run, corner)]["standard_cell_mw"] / results[("workload", corner)]["standard_cell_mw"]
                  for corner in CORNERS}
        if limit is None:
            judged = f"{'':>8}  not judged here, see the release targets"
        else:
            judged = f"{limit:>8.2f}  {'PASS' if ratios[JUDGED] <= limit else 'FAIL'} at the {JUDGED} corner"
        lines.append(f"  {run + ' / workload':<24}" + "".join(f"{ratios[corner]:>10.3f}" for corner in CORNERS) + judged)

    title = "Notes"
    lines += ["", title, "-" * len(title)]
    lines.append("The SRAM power comes from the kit's Liberty views of the macros. They hold one energy per")
    lines.append("clock edge for each kind of access (read, write, both, none), and the analysis weighs these by")
    lines.append("the chance of each kind, taken from the duty of the enables as if they were independent. The")
    lines.append("SRAM lines and the block totals are therefore estimates. The views used:")
    views, corners = sram_views(results)
    for corner, name, condition, tables, leakage, supplies in views:
        lines.append(f"  {corner:<9}{name:<48}{condition}")
        lines.append(f"  {'':<9}{tables}, {leakage}, {supplies}")
    for master, found in corners.items():
        lines.append(f"The kit has views of {master} at {', '.join(found)}.")
    lines.append("")
    lines += [f"FAIL {miss}" for miss in dict.fromkeys(misses)] or [
        f"PASS idle and partial load within their limits at the {JUDGED} corner, and every split adds up"]
    return "\n".join(lines)


def report(results, verdicts, extra_misses):
    kinds = {figures["parasitics"] for figures in results.values()}
    if kinds == {"extracted"}:
        lines = ["Parasitics extracted from the routed layout, one SPEF a corner."]
    elif kinds == {"estimated"}:
        lines = ["Parasitics estimated from placement, since the layout has no wires yet."]
    else:
        raise PowerError("the corners were given parasitics of different kinds")
    others = " and ".join(corner for corner in CORNERS if corner != JUDGED)
    lines.append(f"Limits apply at the {JUDGED} corner ({CORNERS[JUDGED]}), and the {others} figures are"
                 f" for information.")
    lines.append("")
    lines.append(f"{'corner':<9}{'run':<13}{'cells mW':>10}{'SRAM mW':>10}{'of full':>9}{'limit':>7}"
                 f"{'annotated':>11}  bench")
    misses = []
    for corner in CORNERS:
        full = results[("workload", corner)]["standard_cell_mw"]
        for run in RUNS:
            figures = results[(run, corner)]
            ratio = figures["standard_cell_mw"] / full
            limit = {"idle": IDLE_LIMIT, "partial": PARTIAL_LIMIT}.get(run) if corner == JUDGED else None
            annotated = 100.0 * figures["annotated_pins"] / figures["total_pins"]
            lines.append(f"{corner:<9}{run:<13}{figures['standard_cell_mw']:>10.3f}{figures['sram_mw']:>10.3f}"
                         f"{ratio:>9.3f}{limit if limit else '':>7}{annotated:>10.1f}%  {verdicts.get(run, 'not run')}")
            if corner == JUDGED and run in verdicts and verdicts[run] != "PASS":
                misses.append(f"bench run {run} on the netlist ended {verdicts[run]}, so its activity is not trusted")
            if limit is not None and ratio > limit:
                misses.append(f"{run}/full is {ratio:.3f} at the {corner} corner, above {limit}")
            if annotated < MIN_ANNOTATED_PCT:
                misses.append(f"{run} activity annotates {annotated:.1f}% of the pins, under {MIN_ANNOTATED_PCT}%")
            if figures["unannotated_drivers"] > 0:
                misses.append(f"{run} at the {corner} corner has {figures['unannotated_drivers']:.0f} loaded drivers"
                              f" without parasitics")

    units = {run: unit_totals(results[(run, JUDGED)]["rows"]) for run in RUNS}
    rows = sorted({row for run in RUNS for row in units[run]}, key=lambda row: -units["workload"].get(row, (0, 0.0))[1])
    lines.append("")
    lines.append(f"{f'instances, {JUDGED} (mW)':<50}{'cells':>7}" + "".join(f"{run:>12}" for run in RUNS))
    for row in rows:
        cells = max(units[run].get(row, (0, 0.0))[0] for run in RUNS)
        powers = "".join(f"{units[run].get(row, (0, 0.0))[1]:>12.3f}" for run in RUNS)
        lines.append(f"{row:<50}{cells:>7}{powers}")
    misses += extra_misses
    lines.append("")
    lines += [f"FAIL {miss}" for miss in dict.fromkeys(misses)] or [
        f"PASS idle and partial load within their limits at the {JUDGED} corner"]
    return "\n".join(lines), misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the grade's design description")
    parser.add_argument("--netlist", default="build/acq/detail_place.v")
    parser.add_argument("--layout", default="build/acq/detail_place.def")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=SAIF",
                        help="take this run's activity from a file instead of the bench")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF",
                        help="extracted parasitics of a routed layout, for every corner; without them the"
                             " parasitics of a placed layout are estimated")
    arguments = parser.parse_args()
    activities = {}
    for item in arguments.activity:
        run, _, path = item.partition("=")
        if run not in RUNS or not path:
            parser.error(f"--activity takes RUN=SAIF with RUN one of {', '.join(RUNS)}")
        activities[run] = Path(path).resolve()
    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--spef takes CORNER=SPEF with CORNER one of {', '.join(CORNERS)}")
        spefs[corner] = Path(path).resolve()
    if spefs and set(spefs) != set(CORNERS):
        parser.error(f"--spef is needed for every corner: {', '.join(CORNERS)}")

    os.chdir(ROOT)
    started = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    for name in ("power.rpt", "power_report.txt"):
        (build / name).unlink(missing_ok=True)
    try:
        design = json.loads(require_file(arguments.design).read_text())
        period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
        simulated = [run for run in RUNS if run not in activities]
        verdicts = {}
        if simulated:
            benches = {}
            if any(run not in BENCH_TESTS for run in simulated):
                benches["bench"] = []
            if "partial_low" in simulated:
                include, shadowed = low_header(build, design)
                benches["bench_partial_low"] = [include]
            binaries = build_benches(build, arguments.netlist, arguments.threads, design, benches)
            if "partial_low" in simulated:
                check_included(build / "bench_partial_low", include / LOW_HEADER, shadowed)
            verdicts = simulate({run: binaries["bench_partial_low" if run == "partial_low" else "bench"]
                                 for run in simulated}, build, simulated, period_ns)
            activities.update({run: build / run / "activity.saif" for run in simulated})
        results = analyse(build, arguments.layout, {run: activities[run] for run in RUNS}, spefs, arguments.threads)
        text, misses = report(results, verdicts, check_sums(results))
        sources = {"netlist": arguments.netlist, "layout": arguments.layout,
                   "netlist_sha256": hashlib.sha256(require_file(arguments.netlist).read_bytes()).hexdigest()}
        readable = power_report(results, verdicts, sources, misses)
    except (PowerError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL power check could not run: {error}", file=sys.stderr)
        return 2
    (build / "power.rpt").write_text(text + "\n")
    (build / "power_report.txt").write_text(readable + "\n")
    print(text)
    print(f"power check took {time.time() - started:.0f} s, report in {build / 'power_report.txt'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
