#!/usr/bin/env python3
"""Sort the timing-check violations and bench errors of a gate-level run."""

import argparse
import math
import os
import re
import sys

# The constraints bound every reset assertion to the whole nanoseconds under
# the grade's core period (8 ns at 120 MHz, 7 ns at 140 MHz), and what it
# changes is captured by the next core edge at the latest.
CORE_PERIOD = float(os.environ.get("ACQ_CORE_PERIOD", "8.333"))
ASSERTION_BOUND = float(math.floor(CORE_PERIOD))
ASSERTION_WINDOW = ASSERTION_BOUND + CORE_PERIOD

FIRST_STAGE = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.(sync|reset)_stage1(\$|$)")
RESET_SECOND_STAGE = re.compile(r"(^|\.)u_[^.]*reset_sync[^.]*\.reset_stage2(\$|$)")
SYNCHRONIZER_CHECKS = {"setup", "hold", "setuphold", "recovery", "removal", "recrem"}
RELEASE_CHECKS = {"recovery", "removal", "recrem"}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_GATE_CELLS = re.compile(r"^sg13g2_(s?lgcp|lgcpn)_")

SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S*?)\)\s*$")
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH)\s+\((?:posedge |negedge )?([^\s()]+)\).*"
                       r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)\)\s*$")
LIMIT_TOLERANCE = 0.00006

NETLIST_CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASSING_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER_CELLS = re.compile(r"^sg13g2_s?dfrbp")
RESET_PORTS = {"rst_core_n": "core", "rst_cfg_n": "cfg"}


def check_pins(sdf_path, instances):
    """Pins of every timing check of the named instances, with their limits."""
    pins = {}
    current = None
    with open(sdf_path) as source:
        for line in source:
            match = SDF_INSTANCE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in instances else None
                continue
            if current is None:
                continue
            match = SDF_CHECK.match(line)
            if match:
                kind, pin = match.group(1).lower(), match.group(2)
                limits = [float(value) for value in match.group(3, 5) if value]
                pins.setdefault(current, []).append((kind, pin, limits))
    return pins


def pins_of(violation, pins):
    """The pins whose check of this kind has the reported limit."""
    instance, check, limit = violation[1], violation[3], violation[6]
    return sorted({pin for kind, pin, limits in pins.get(instance, [])
                   if kind == check and any(abs(value - limit) <= LIMIT_TOLERANCE for value in limits)})


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


def reset_sources(netlist_path, instances):
    """The reset ports that clear each named register asynchronously, found by
    following its RESET_B back through buffers, pairs of inverters, the
    scan_mode multiplexer (at 0) and the reset synchronizers' second stages.
    A register reached by anything else maps to None."""
    drivers = {}
    cells = {}
    with open(netlist_path) as source:
        text = source.read()
    for statement in text.split(";"):
        match = NETLIST_CELL.match(statement)
        if not match:
            continue
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net or "") for pin, net in NETLIST_PIN.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    def is_port(net, port, depth=0, inverted=False):
        if net == port:
            return not inverted
        if depth > 64 or net not in drivers:
            return False
        cell, pins = cells[drivers[net]]
        if PASSING_CELLS.match(cell):
            return is_port(pins.get("A", ""), port, depth + 1, inverted != cell.startswith("sg13g2_inv"))
        return False

    def sources(net, depth=0, inverted=False):
        if net in RESET_PORTS and not inverted:
            return {RESET_PORTS[net]}
        if depth > 64 or net not in drivers:
            return None
        cell, pins = cells[drivers[net]]
        if PASSING_CELLS.match(cell):
            return sources(pins.get("A", ""), depth + 1, inverted != cell.startswith("sg13g2_inv"))
        # Repair may buffer scan_mode on its way to the multiplexer.
        if cell.startswith("sg13g2_mux2") and is_port(pins.get("S", ""), "scan_mode"):
            return sources(pins.get("A0", ""), depth + 1, inverted)
        if REGISTER_CELLS.match(cell) and RESET_SECOND_STAGE.search(drivers[net]) and not inverted:
            return sources(pins.get("RESET_B", ""), depth + 1)
        return None

    found = {}
    for instance in instances:
        cell, pins = cells.get(instance, ("", {}))
        found[instance] = sources(pins["RESET_B"]) if REGISTER_CELLS.match(cell) and "RESET_B" in pins else None
    return found


BENCH_RESETS = {"core": "rst_core_n", "cfg": "rst_cfg_n"}
BENCH_IN_RESET = re.compile(r"during the (core|cfg) reset$")


def reset_windows(resets):
    """Assertion windows of each reset: from a fall until the window ends or
    the release has had one core period to reach the registers."""
    windows = {}
    for name, events in resets.items():
        events.sort()
        spans = []
        for index, (time, level) in enumerate(events):
            if level != "0":
                continue
            end = time + ASSERTION_WINDOW
            for later, later_level in events[index + 1:]:
                if later_level == "1":
                    end = min(end, later + CORE_PERIOD)
                    break
            spans.append((time, end))
        windows[name] = spans
    return windows


def in_window(spans, first, last):
    return any(first <= end and last >= start for start, end in spans)


def latest_assertion(resets, time):
    """The reset that fell last within an assertion window before this time."""
    latest = None
    for name, events in resets.items():
        for start, level in events:
            if level == "0" and start <= time <= start + ASSERTION_WINDOW and (latest is None or start > latest[1]):
                latest = (name, start)
    return f", {latest[0]} fell {time - latest[1]:.2f} ns before" if latest else ""


def classify(violation, candidates, windows, cleared_by):
    time, instance, cell, check, reference, event = violation[:6]
    if FIRST_STAGE.search(instance) and check in SYNCHRONIZER_CHECKS:
        return "synchronizer"
    # Both stages of a reset synchronizer are released by the port, and the
    # second still captures the first stage's reset value at that edge.
    if RESET_SECOND_STAGE.search(instance) and check in RELEASE_CHECKS:
        return "synchronizer"
    # With scan_en held low the scan multiplexer never selects SCD, whose
    # chain neighbour may sit in another clock domain.
    if candidates and set(candidates) <= SCAN_PINS and cell.startswith("sg13g2_sdf"):
        return "scan pin"
    if CLOCK_GATE_CELLS.match(cell):
        return "fault"
    # A register that the asserted reset clears takes its reset value within
    # the window whatever it captured, and ignores D while RESET_B is low.
    first, last = min(reference, event), max(reference, event)
    resets = cleared_by.get(instance) or set()
    if check not in RELEASE_CHECKS and any(in_window(windows.get(BENCH_RESETS[name], []), first, last)
                                           for name in resets):
        return "reset assertion"
    return "fault"


def read_events(path, problems):
    resets = {}
    violations = []
    bench_errors = []
    facts = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "reset" and len(fields) == 4 and fields[2] in ("0", "1", "x", "z"):
                    resets.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
                elif kind == "violation" and len(fields) == 9:
                    violations.append((float(fields[1]), fields[2], fields[3], fields[4],
                                       float(fields[5]), float(fields[6]), float(fields[7]), float(fields[8])))
                elif kind == "bench_error" and len(fields) == 3:
                    bench_errors.append((float(fields[1]), fields[2]))
                elif kind in ("violations", "status") and len(fields) == 2:
                    facts[kind] = int(fields[1])
                elif kind == "bench" and len(fields) == 2 and fields[1] in ("PASS", "FAIL"):
                    facts[kind] = fields[1]
                else:
                    problems.append(f"{path}:{number}: unparsed: {line.rstrip()}")
            except ValueError:
                problems.append(f"{path}:{number}: unparsed: {line.rstrip()}")
    return resets, violations, bench_errors, facts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("events", help="events of one run, as the gate-level run writes them")
    parser.add_argument("--sdf", required=True, help="the SDF of the run, for the pin of each check")
    parser.add_argument("--netlist", help="the netlist of the run, for the reset that clears each register")
    parser.add_argument("--label", default="", help="name of the run in the verdict")
    parser.add_argument("--notifiers", action="store_true",
                        help="the run let every violation turn its register unknown, on an SDF without the "
                             "synchronizer and scan pin checks; its faults then count as corrupted registers, "
                             "and only the bench decides")
    arguments = parser.parse_args()
    label = f" ({arguments.label})" if arguments.label else ""

    problems = []
    try:
        resets, violations, bench_errors, facts = read_events(arguments.events, problems)
    except OSError as error:
        print(f"FAIL gate_violations{label}: {error}")
        return 1

    # Completeness of the run
    for fact in ("violations", "bench", "status"):
        if fact not in facts:
            problems.append(f"no {fact} line in {arguments.events}")
    if "violations" in facts and facts["violations"] != len(violations):
        problems.append(f"the simulator counted {facts['violations']} violations, the report holds {len(violations)}")
    if facts.get("status", 0) not in (0, 1):
        problems.append(f"the simulator ended with status {facts['status']}")
    if facts.get("bench") == "FAIL" and not bench_errors:
        problems.append("the bench failed without an error line")
    if facts.get("bench") == "PASS" and (bench_errors or facts.get("status") != 0):
        problems.append("the bench passed, but the run reported errors")
    for name in BENCH_RESETS.values():
        if name not in resets:
            problems.append(f"no edge of {name} in the run")

    windows = reset_windows(resets)
    try:
        pins = check_pins(arguments.sdf, {violation[1] for violation in violations})
    except OSError as error:
        problems.append(str(error))
        pins = {}

    cleared_by = {}
    if arguments.netlist:
        try:
            cleared_by = reset_sources(arguments.netlist, {violation[1] for violation in violations})
        except OSError as error:
            problems.append(str(error))

    # Violations
    counts = {"synchronizer": 0, "scan pin": 0, "reset assertion": 0, "fault": 0, "corrupted": 0}
    for violation in sorted(violations):
        time, instance, cell, check, reference, event, limit, short_by = violation
        candidates = pins_of(violation, pins)
        kind = classify(violation, candidates, windows, cleared_by)
        if arguments.notifiers and kind in ("synchronizer", "scan pin"):
            problems.append(f"a {kind} check acted with notifiers on, at {instance} at {time:.4f} ns")
        if arguments.notifiers and kind == "fault":
            kind = "corrupted"
        counts[kind] += 1
        pin = "|".join(candidates) or "?"
        print(f"{kind:16s} {time:14.4f} ns  {check:9s} {pin:8s} {cell:32s} {instance}  "
              f"(limit {limit:.4f} ns, short by {short_by:.4f} ns{latest_assertion(resets, time)})")

    # Bench errors
    # An output that the bench checks in the first half cycle of a reset can
    # still be on its way, since the reset takes up to the assertion bound to
    # reach the registers.
    bench_counts = {"reset assertion": 0, "fault": 0}
    for time, message in bench_errors:
        match = BENCH_IN_RESET.search(message)
        kind = "fault"
        if match:
            spans = [(start, start + ASSERTION_WINDOW) for start, _ in windows.get(BENCH_RESETS[match.group(1)], [])]
            if in_window(spans, time, time):
                kind = "reset assertion"
        bench_counts[kind] += 1
        print(f"bench {kind:10s} {time:14.4f} ns  {message}")

    for problem in problems:
        print(f"unparsed or incomplete: {problem}")
    print(f"gate_violations{label}: {len(violations)} violations: {counts['synchronizer']} at a synchronizer, "
          f"{counts['scan pin']} at a scan pin, {counts['reset assertion']} in a reset assertion, {counts['fault']} faults"
          f"{', %d corrupted' % counts['corrupted'] if arguments.notifiers else ''}; "
          f"bench {facts.get('bench', 'without verdict')} with {len(bench_errors)} errors: "
          f"{bench_counts['reset assertion']} in a reset assertion, {bench_counts['fault']} faults")
    failed = counts["fault"] + bench_counts["fault"] + len(problems)
    if failed:
        print(f"FAIL gate_violations{label}: {counts['fault'] + bench_counts['fault']} faults, {len(problems)} unparsed or missing")
        return 1
    if arguments.notifiers:
        print(f"PASS gate_violations{label}: {counts['corrupted']} violations outside the reset assertions acted "
              f"through their notifiers, and every bench error is expected")
        return 0
    print(f"PASS gate_violations{label}: every violation and bench error is expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
