#!/usr/bin/env python3
"""Power by unit, kind and clock-gate domain, and register activity, from the power check's runs."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_power import (JUDGED, LOADS, PRINTED_MW, RUNS, SCOPE, SUM_TOLERANCE, PowerError,  # noqa: E402
                       require_file, unit_label, unit_order)

ROOT = Path(__file__).resolve().parents[2]
COLUMNS = ("clock", "register", "logic", "spare", "sram")
HEADINGS = {"clock": "clock", "register": "regs", "logic": "logic", "spare": "spare", "sram": "SRAM"}
NAMES = {"clock": "clock tree", "register": "registers", "logic": "logic", "spare": "spare cells", "sram": "SRAM macros"}
MISSING_LIMIT = 0.005
TOP_GROUPS = 25

# Flop masters by name. Every one has CLK, D and Q. A master that looks like
# a flop and is not listed stops the script, so a new kind is looked at
# before its pins are trusted.
FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_\d+$")
FLOP_LIKE = re.compile(r"^sg13g2_\w*df")
LATCH = re.compile(r"^sg13g2_dl[lh]\w*_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"^\d+'[bh][01xz]+$")
VECTOR_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)$")
TIMESCALES = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class Flop:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins
        self.unit = None
        self.domain = None
        self.power = {}
        self.events = {}


# Netlist
# Spare flops have their clock tied low and stay out of the register figures.
def read_netlist(path):
    instances = set()
    flops = []
    latches = {}
    spares = {}
    unknown = set()
    for master, name, body in INSTANCE.findall(require_file(path).read_text()):
        name = name.lstrip("\\")
        instances.add(name)
        if name.startswith("spare_") and FLOP_LIKE.match(master):
            spares[master] = spares.get(master, 0) + 1
        elif FLOP.match(master):
            flops.append(Flop(name, master, dict(PIN.findall(body))))
        elif LATCH.match(master):
            latches[master] = latches.get(master, 0) + 1
        elif FLOP_LIKE.match(master):
            unknown.add(master)
    if unknown:
        raise PowerError(f"{path} has flop masters of unknown pins: {', '.join(sorted(unknown))}")
    if not flops:
        raise PowerError(f"{path} has no flop")
    return instances, flops, latches, spares


def saif_name(net):
    if net.startswith("\\"):
        return net[1:]
    bit = VECTOR_BIT.match(net)
    if bit:
        return f"{bit.group(1)}\\[{bit.group(2)}\\]"
    return net


# Activity
# Verilator writes the nets of the netlist in the scope of the design, and
# the ports of every cell in a scope of the cell's own below it.
def read_saif(path):
    scope = SCOPE.split("/")
    nets = {}
    pins = {}
    header = {}
    stack = []
    with open(require_file(path)) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[10:].strip())
            elif text in ("(NET", "(SAIFILE"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise PowerError(f"{path}: unbalanced scope")
                stack.pop()
            elif text.startswith(("(DURATION ", "(TIMESCALE ")):
                key, value = text[1:-1].split(None, 1)
                header[key] = value
            else:
                net = SAIF_NET.match(text)
                if not net:
                    continue
                path_here = [name for name in stack if name is not None]
                if path_here == scope:
                    nets[net.group(1)] = int(net.group(2))
                elif len(path_here) == len(scope) + 1 and path_here[:-1] == scope:
                    pins[(path_here[-1], net.group(1))] = int(net.group(2))
    for key in ("DURATION", "TIMESCALE"):
        if key not in header:
            raise PowerError(f"{path} has no {key}")
    timescale = re.match(r"^(\d+)\s*(fs|ps|ns|us)$", header["TIMESCALE"])
    if not timescale:
        raise PowerError(f"{path}: unknown TIMESCALE {header['TIMESCALE']}")
    duration_ns = int(header["DURATION"]) * int(timescale.group(1)) * TIMESCALES[timescale.group(2)]
    if not nets:
        raise PowerError(f"{path} has no net in the scope {SCOPE}")
    return nets, pins, duration_ns, header


def register_activity(run, saif, flops, period_ns):
    nets, pins, duration_ns, header = read_saif(saif)
    cycles = duration_ns / period_ns
    clock_periods = nets.get("clk_core", 0) / 2
    if abs(clock_periods - cycles) > 0.01 * cycles:
        raise PowerError(f"{saif}: clk_core has {clock_periods:.0f} periods in {duration_ns:.0f} ns,"
                         f" not the {cycles:.0f} of a {period_ns} ns period")
    missing = []
    mismatches = []
    for flop in flops:
        counts = {}
        for pin in ("CLK", "D", "Q"):
            net = flop.pins.get(pin, "")
            if CONSTANT.match(net):
                counts[pin] = 0
            elif net and saif_name(net) in nets:
                counts[pin] = nets[saif_name(net)]
            else:
                missing.append(f"{flop.name} {pin} ({net or 'unconnected'})")
                break
            inside = pins.get((flop.name, pin))
            if inside is not None and inside != counts[pin]:
                mismatches.append(f"{flop.name} {pin}: net {net} toggles {counts[pin]}, pin {inside}")
        else:
            flop.events[run] = (counts["CLK"] / 2, counts["Q"], counts["D"])
    if len(missing) > MISSING_LIMIT * len(flops):
        raise PowerError(f"{saif}: {len(missing)} of {len(flops)} flops have a net that the activity lacks, such as\n  "
                         + "\n  ".join(missing[:40]))
    if mismatches:
        raise PowerError(f"{saif}: {len(mismatches)} flop pins disagree with their nets, such as\n  "
                         + "\n  ".join(mismatches[:40]))
    return {"cycles": cycles, "duration_ns": duration_ns, "header": header, "missing": missing,
            "clock_toggles": nets["clk_core"]}


# Instance power
def read_instances(folder):
    path = require_file(folder / "instances.tsv")
    rows = []
    with open(path) as lines:
        if next(lines, "").rstrip("\n").split("\t") != ["instance", "master", "unit", "kind", "domain", "mw"]:
            raise PowerError(f"{path} has no header line")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[3] not in COLUMNS:
                raise PowerError(f"{path}:{number}: cannot read {line.strip()!r}")
            rows.append((*fields[:5], float(fields[5])))
    if not rows:
        raise PowerError(f"{path} is empty")
    return rows


def check_instances(folder, rows, netlist_instances):
    units = {}
    for line in require_file(folder / "units.tsv").read_text().splitlines():
        unit, kind, origin, cells, power = line.split("\t")
        units[(unit, kind)] = units.get((unit, kind), 0.0) + float(power)
    summed = {}
    for name, master, unit, kind, domain, power in rows:
        summed[(unit, kind)] = summed.get((unit, kind), 0.0) + power
    for key in set(units) | set(summed):
        if abs(units.get(key, 0.0) - summed.get(key, 0.0)) > 1e-6 + 1e-9 * abs(units.get(key, 0.0)):
            raise PowerError(f"{folder / 'instances.tsv'}: {'/'.join(key)} sums to {summed.get(key, 0.0):.6f} mW,"
                             f" units.tsv has {units.get(key, 0.0):.6f} mW")
    figures = dict(line.split(None, 1) for line in require_file(folder / "power.txt").read_text().splitlines())
    total = float(figures["standard_cell_mw"]) + float(figures["sram_mw"])
    if abs(sum(summed.values()) - total) > max(PRINTED_MW / 2, SUM_TOLERANCE * total):
        raise PowerError(f"{folder / 'instances.tsv'} sums to {sum(summed.values()):.4f} mW, power.txt to {total:.4f} mW")
    # Fill cells are in the layout alone, apart from a decap or two that the
    # netlist keeps.
    placed = {name for name, master, unit, kind, domain, power in rows}
    fill = {name for name, master, unit, kind, domain, power in rows if unit.startswith("rest/filler/")}
    differ = (placed - fill - netlist_instances) | (netlist_instances - placed)
    if differ:
        raise PowerError(f"{folder / 'instances.tsv'} and the netlist differ in {len(differ)} instances,"
                         f" such as {', '.join(sorted(differ)[:8])}")
    unplaced = [name for name, master, unit, kind, domain, power in rows if kind == "clock" and domain == "-"]
    if unplaced:
        raise PowerError(f"{folder / 'instances.tsv'}: clock cells without a domain, such as {', '.join(unplaced[:5])}")


# Tables
def unit_name(unit, units):
    label = unit_label(unit)
    if any(other.startswith(unit + ".") for other in units):
        label += ", other cells"
    return label


def unit_table(title, totals, units):
    width = 50
    lines = ["", title, "-" * len(title),
             f"  {'unit':<{width}}" + "".join(f"{HEADINGS[kind]:>9}" for kind in COLUMNS) + f"{'total':>9}"]
    sums = dict.fromkeys(COLUMNS, 0.0)
    for unit in units:
        powers = [totals.get((unit, kind), 0.0) for kind in COLUMNS]
        for kind, power in zip(COLUMNS, powers):
            sums[kind] += power
        lines.append(f"  {unit_name(unit, units):<{width}}" + "".join(f"{power:>9.3f}" for power in powers)
                     + f"{sum(powers):>9.3f}")
    lines.append(f"  {'total':<{width}}" + "".join(f"{sums[kind]:>9.3f}" for kind in COLUMNS)
                 + f"{sum(sums.values()):>9.3f}")
    return lines, sums


def domain_table(power, corner):
    domains = {}
    for run, rows in power.items():
        for name, master, unit, kind, domain, mw in rows:
            if domain == "-":
                continue
            entry = domains.setdefault(domain, {"unit": None, "sinks": set(), "buffers": set(), "power": {}})
            if kind != "clock":
                entry["sinks"].add(name)
                continue
            part = "gate" if name == domain else "tree"
            if part == "gate":
                entry["unit"] = unit
            else:
                entry["buffers"].add(name)
            figures = entry["power"].setdefault(run, {"gate": 0.0, "tree": 0.0})
            figures[part] += mw

    def total(entry, run):
        return sum(entry["power"].get(run, {}).values())

    def common(entry):
        return min(total(entry, "partial"), total(entry, "workload"))

    title = f"Clock tree by clock-gate domain, {corner} corner, mW"
    lines = ["", title, "-" * len(title)]
    lines += ["A domain holds one clock gate and the buffers and inverters below it down to the next gates or",
              "the sinks. The upper tree of a port runs from the port to the first gates, and its sinks are",
              "clocked without a gate. Sinks are the flops, latches and macros clocked from the domain, not",
              "counting further gates. A macro with a clock from each of two gates counts as a sink of the",
              "first gate reached only. Power of the domain's sinks is not included. Part is the partial run",
              "and low the partial_low run.", ""]
    width = 60
    lines.append(f"  {'domain':<{width}}{'sinks':>6}{'bufs':>5}{'full gate':>10}{'full tree':>10}"
                 f"{'part gate':>10}{'part tree':>10}{'low gate':>10}{'low tree':>10}{'idle':>8}{'common':>8}")
    sums = [0] * 10
    for domain, entry in sorted(domains.items(), key=lambda item: (-common(item[1]), item[0])):
        label = domain.removesuffix(".u_cell")
        if domain.startswith("upper/"):
            label = f"upper tree {domain.split('/', 1)[1]}"
        figures = [len(entry["sinks"]), len(entry["buffers"])]
        for run in ("workload", "partial", "partial_low"):
            figures += [entry["power"].get(run, {}).get(part, 0.0) for part in ("gate", "tree")]
        figures += [total(entry, "idle"), common(entry)]
        sums = [a + b for a, b in zip(sums, figures)]
        lines.append(f"  {label:<{width}}{figures[0]:>6}{figures[1]:>5}" + "".join(f"{value:>10.4f}" for value in figures[2:8])
                     + f"{figures[8]:>8.4f}{figures[9]:>8.4f}")
    lines.append(f"  {f'total, {len(domains)} domains':<{width}}{sums[0]:>6}{sums[1]:>5}"
                 + "".join(f"{value:>10.4f}" for value in sums[2:8]) + f"{sums[8]:>8.4f}{sums[9]:>8.4f}")
    return lines


def group_name(name):
    name = re.sub(r"\$_\w*$", "", name)
    head, dot, last = name.rpartition(".")
    return head + dot + re.sub(r"(\[\d+\])+$", "", last)


def activity_rows(flops, key, run, cycles):
    rows = {}
    for flop in flops:
        if run not in flop.events:
            continue
        clock, changes, toggles = flop.events[run]
        row = rows.setdefault(key(flop), [0, 0.0, 0.0, 0.0, 0.0, 0.0, set()])
        row[0] += 1
        row[1] += clock / cycles
        row[2] += changes / cycles
        row[3] += max(clock - changes, 0) / cycles
        row[4] += max(toggles - changes, 0) / cycles
        row[5] += flop.power.get(run, 0.0)
        row[6].add(flop.domain)
    return rows


def activity_line(label, row, width, domains=False):
    flops, clock, changes, held, unread, power, clocks = row
    held_share = 100.0 * held / clock if clock else 0.0
    line = (f"  {label:<{width}}{flops:>6}{clock:>9.1f}{100.0 * clock / flops:>7.1f}%{changes:>9.1f}"
            f"{held_share:>7.1f}%{held:>9.1f}{unread:>9.1f}{power:>9.3f}")
    if domains:
        line += "  " + (next(iter(clocks)) if len(clocks) == 1 else f"{len(clocks)} domains")
    return line


def activity_header(first, width, domains=False):
    return (f"  {first:<{width}}{'flops':>6}{'clk/cyc':>9}{'of cyc':>8}{'Q/cyc':>9}{'held':>8}{'held/cyc':>9}"
            f"{'D-Q/cyc':>9}{'reg mW':>9}" + ("  clock domain" if domains else ""))


# Report
def breakdown(arguments):
    design = json.loads(require_file(ROOT / arguments.design).read_text())
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    netlist_instances, flops, latches, spares = read_netlist(arguments.netlist)
    folder = Path(arguments.power)
    corner = arguments.corner

    power = {}
    for run in RUNS:
        power[run] = read_instances(folder / run / corner)
        check_instances(folder / run / corner, power[run], netlist_instances)

    by_name = {flop.name: flop for flop in flops}
    for run, rows in power.items():
        for name, master, unit, kind, domain, mw in rows:
            if name in by_name:
                if kind != "register":
                    raise PowerError(f"{name} ({master}) is of kind {kind} in the power of {run}")
                by_name[name].unit = unit
                by_name[name].domain = domain.removesuffix(".u_cell")
                by_name[name].power[run] = mw

    activity = {}
    for run in RUNS:
        saif = Path(arguments.activity.get(run) or folder / run / "activity.saif")
        activity[run] = register_activity(run, saif, flops, period_ns)
        activity[run]["saif"] = saif

    lines = [f"Power breakdown of {arguments.netlist}",
             f"Instance power from {folder}/RUN/{corner}/instances.tsv, activity from the SAIF of each run (below).",
             "Power is in mW at the " + corner + " corner. Common is the smaller of partial and full load, per line."]

    # Units and kinds
    units = sorted({row[2] for rows in power.values() for row in rows}, key=unit_order)
    totals = {}
    for run, rows in power.items():
        totals[run] = {}
        for name, master, unit, kind, domain, mw in rows:
            totals[run][(unit, kind)] = totals[run].get((unit, kind), 0.0) + mw
    totals["common"] = {key: min(totals["partial"].get(key, 0.0), totals["workload"].get(key, 0.0))
                        for key in set(totals["partial"]) | set(totals["workload"])}
    sums = {}
    for run, title in (*LOADS.items(),
                       ("common", "Common to partial and full load (smaller of the two, per unit and kind)")):
        table, sums[run] = unit_table(f"{title}, by unit and kind, mW", totals[run], units)
        lines += table
    partial_total = sum(sums["partial"].values())
    common_total = sum(sums["common"].values())
    lines += ["", f"Of the {partial_total:.3f} mW of partial load, {common_total:.3f} mW"
              f" ({100.0 * common_total / partial_total:.1f}%) is common with full load.",
              "By kind that is " + ", ".join(f"{NAMES[kind]} {sums['common'][kind]:.3f} mW" for kind in COLUMNS) + "."]
    lines += domain_table(power, corner)

    # Register activity
    title = "Register activity from the bench runs"
    lines += ["", title, "-" * len(title)]
    counted = ", ".join(f"{count} {master}" for master, count in sorted(latches.items()))
    lines.append(f"{len(flops)} flops in the netlist ({', '.join(sorted({flop.master for flop in flops}))}),"
                 f" latches not counted: {counted or 'none'}.")
    spare_flops = ", ".join(f"{count} {master}" for master, count in sorted(spares.items()))
    lines.append(f"Spare flops, not counted: {spare_flops or 'none'}.")
    lines.append("Cycles are the SAIF DURATION over the core clock period of "
                 f"{period_ns} ns, and clock events are the toggles at the CLK pin's net over 2.")
    for run in RUNS:
        figures = activity[run]
        lines.append(f"  {run:<12}{figures['saif']}: DURATION {figures['header']['DURATION']} at TIMESCALE"
                     f" {figures['header']['TIMESCALE']} = {figures['duration_ns']:.1f} ns = {figures['cycles']:.1f}"
                     f" cycles (clk_core {figures['clock_toggles']} toggles), {len(figures['missing'])} flops"
                     " without activity")
        lines += [f"    no activity: {miss}" for miss in figures["missing"]]
    lines += ["",
              "Columns: clk/cyc is the clock events per core cycle summed over the flops, of cyc the share of cycles",
              "in which a flop is clocked, Q/cyc the data changes, held the share of clock events at which the flop",
              "keeps its value (clock events less data changes, at least 0), D-Q/cyc the toggles at the D pin beyond",
              "the data changes (D toggles that no clock event takes), reg mW the flops' own power, and clock",
              "domain the gate (or upper tree) that clocks the group."]

    width = 44
    for run in RUNS:
        cycles = activity[run]["cycles"]
        rows = activity_rows(flops, lambda flop: flop.unit, run, cycles)
        title = f"Register activity by unit, {run} run"
        lines += ["", title, "-" * len(title), activity_header("unit", width)]
        names = sorted(rows, key=unit_order)
        for unit in names:
            lines.append(activity_line(unit_name(unit, names), rows[unit], width))
        lines.append(activity_line("total", [sum(row[index] for row in rows.values()) for index in range(6)] + [set()],
                                   width))

    width = 54
    for run in ("partial", "partial_low", "workload"):
        cycles = activity[run]["cycles"]
        rows = activity_rows(flops, lambda flop: group_name(flop.name), run, cycles)
        for index, what in ((3, "held clock events"), (4, "D toggles beyond data changes")):
            title = f"Top {TOP_GROUPS} register groups by {what}, {run} run"
            lines += ["", title, "-" * len(title), activity_header("group", width, True)]
            ranked = sorted(rows.items(), key=lambda item: (-item[1][index], item[0]))[:TOP_GROUPS]
            lines += [activity_line(group, row, width, True) for group, row in ranked]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the grade's design description")
    parser.add_argument("--power", required=True, help="build folder of the power check")
    parser.add_argument("--netlist", required=True, help="netlist that the power check simulated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default=JUDGED)
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=SAIF",
                        help="activity of a run, if not in the build folder")
    arguments = parser.parse_args()
    activities = {}
    for item in arguments.activity:
        run, _, path = item.partition("=")
        if run not in RUNS or not path:
            parser.error(f"--activity takes RUN=SAIF with RUN one of {', '.join(RUNS)}")
        activities[run] = path
    arguments.activity = activities

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    try:
        text = breakdown(arguments)
    except (PowerError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL power breakdown could not run: {error}", file=sys.stderr)
        return 2
    out.write_text(text + "\n")
    print(text)
    print(f"\nPASS power breakdown written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
