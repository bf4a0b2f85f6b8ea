#!/usr/bin/env python3
"""Mutation of the flattened unit and the merged miter, on RTLIL text."""
import argparse
import re
import sys

FF_WITH_RESET = {"$adff", "$adffe", "$aldff", "$aldffe"}


class Cell:
    def __init__(self, start, first, kind, name, src):
        self.start = start
        self.first = first
        self.last = None
        self.kind = kind
        self.name = name
        self.src = src
        self.params = {}
        self.ports = {}


def read_cells(lines):
    cells = []
    current = None
    src = ""
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if current is None:
            if words[:1] == ["attribute"]:
                start = number if start is None else start
                if words[1] == "\\src":
                    src = words[2].strip('"')
            elif words[:1] == ["cell"]:
                current = Cell(number if start is None else start, number, words[1], words[2], src)
            else:
                src = ""
                start = None
        elif words == ["end"]:
            current.last = number
            cells.append(current)
            current = None
            src = ""
            start = None
        elif words[0] == "parameter":
            current.params[words[1][1:]] = " ".join(words[2:])
        elif words[0] == "connect":
            current.ports[words[1][1:]] = " ".join(words[2:])
    return cells


def fail(message):
    print(f"FAIL mutant proof: {message}")
    sys.exit(1)


def cell_text(kind, name, params, ports):
    text = [f"  cell {kind} {name}\n"]
    text += [f"    parameter \\{key} {value}\n" for key, value in params.items()]
    text += [f"    connect \\{key} {value}\n" for key, value in ports.items()]
    text.append("  end\n")
    return text


def replace_cell(lines, cell):
    lines[cell.first:cell.last + 1] = cell_text(cell.kind, cell.name, cell.params, cell.ports)


# Mutations

def lose_reset(cells, lines, register):
    found = [cell for cell in cells if cell.name == f"$driver${register}"]
    if len(found) != 1 or found[0].kind not in FF_WITH_RESET:
        fail(f"no single register {register} with reset")
    cell = found[0]
    print(f"mutation: {register} loses its reset ({cell.kind} at {cell.src})")
    cell.kind = "$dffe" if cell.kind.endswith("e") else "$dff"
    for key in ("ARST_POLARITY", "ARST_VALUE", "ALOAD_POLARITY", "ARST", "ALOAD", "AD"):
        cell.params.pop(key, None)
        cell.ports.pop(key, None)
    replace_cell(lines, cell)


def stuck_operand(cells, lines, driven, operand, value, source):
    found = [cell for cell in cells if cell.ports.get("Y") == f"\\{driven}"]
    if len(found) != 1 or source not in found[0].src:
        fail(f"no single cell at {source} drives {driven}")
    cell = found[0]
    if operand not in ("A", "B") or re.match(r"\d+'", cell.ports[operand]):
        fail(f"{cell.kind} at {cell.src} has no operand {operand}")
    print(f"mutation: operand {operand} ({cell.ports[operand]}) stuck at {value} "
          f"in {cell.kind} at {cell.src}, driving {driven}")
    cell.ports[operand] = f"1'{value}"
    replace_cell(lines, cell)


def mutate(arguments):
    lines = open(arguments.unit).readlines()
    cells = read_cells(lines)
    kind, *details = arguments.mutation
    if kind == "noreset" and len(details) == 1:
        lose_reset(cells, lines, details[0])
    elif kind == "stuck" and len(details) == 4:
        stuck_operand(cells, lines, *details)
    else:
        fail(f"unknown mutation {' '.join(arguments.mutation)}")
    text = re.sub(r"^module \S+$", r"module \\gate", "".join(lines), count=1, flags=re.M)
    open(arguments.out, "w").write(text)


# Merged miter
# Each register of the mutated copy outside the kept set is merged with its
# twin in the original, and an assertion checks in every cycle that both
# copies compute the same next value for it. Only the kept registers stay
# apart, so a pass proves the whole miter by induction over the cycles.

def compare(out, kind, name, a, b, width):
    params = {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1}
    out.append(f"  wire \\{name}\n")
    out += cell_text(kind, f"\\{name}.cell", params, {"A": a, "B": b, "Y": f"\\{name}"})
    return f"\\{name}"


def negate(out, name, a):
    params = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
    out.append(f"  wire \\{name}\n")
    out += cell_text("$logic_not", f"\\{name}.cell", params, {"A": a, "Y": f"\\{name}"})
    return f"\\{name}"


def check(out, kind, name, a):
    out += cell_text(kind, f"\\{name}", {}, {"A": a, "EN": "1'1"})


def merge(arguments):
    lines = open(arguments.miter).readlines()
    cells = read_cells(lines)
    registers = {}
    for cell in cells:
        copy = re.match(r"\$flatten\\(gold|gate)\.(.*)$", cell.name)
        if copy and cell.kind in ("$ff", "$anyinit"):
            registers[copy.group(1), copy.group(2)] = cell
        elif re.fullmatch(r"\$.*(ff|latch|anyinit).*", cell.kind):
            fail(f"register {cell.name} ({cell.kind}) is not handled")

    free = {f"$driver${name}" for name in arguments.free}
    kept = {f"$driver${name}" for name in arguments.keep} | free
    for name in kept:
        if ("gold", name) not in registers or ("gate", name) not in registers:
            fail(f"no register {name[len('$driver$'):]} in both copies")

    out = []
    later = first_cycle(lines, out)
    removed = set()
    gold_next, gate_next = [], []
    merged = width_merged = 0
    for (copy, name), cell in sorted(registers.items()):
        if copy != "gate":
            continue
        twin = registers.get(("gold", name))
        if twin is None or twin.params["WIDTH"] != cell.params["WIDTH"]:
            fail(f"register {name} of the mutated copy has no twin")
        width = cell.params["WIDTH"]
        register = name.replace("$driver$", "")
        if name in free:
            print(f"kept apart, with a power-up value of its own: {register}")
        elif name in kept:
            same = compare(out, "$eq", f"proof.same.{register}", cell.ports["Q"], twin.ports["Q"], width)
            allowed = compare(out, "$logic_or", f"proof.power_up.{register}", same, later, 1)
            check(out, "$assume", f"proof.assume_power_up.{register}", allowed)
            print(f"kept apart, with the power-up value of the original: {register}")
        else:
            removed.add(cell.first)
            out.append(f"  connect {cell.ports['Q']} {twin.ports['Q']}\n")
            gate_next.append(cell.ports["D"])
            gold_next.append(twin.ports["D"])
            merged += 1
            width_merged += int(width)
    print(f"registers merged with the original, each with its next value checked: {merged}")

    # One assertion for all merged registers, so that the proof engine
    # looks for a single invariant
    same = compare(out, "$eq", "proof.next", "{ " + " ".join(gate_next) + " }", "{ " + " ".join(gold_next) + " }",
                   width_merged)
    check(out, "$assert", "proof.merged", same)

    for cell in sorted(cells, key=lambda cell: cell.first, reverse=True):
        if cell.first in removed:
            del lines[cell.start:cell.last + 1]
    insert(lines, "miter", out)
    open(arguments.out, "w").writelines(lines)


def insert(lines, module, out):
    end = lines.index("end\n", lines.index(f"module \\{module}\n"))
    lines[end:end] = out


def first_cycle(lines, out):
    if "  wire \\proof.later\n" in lines:
        return "\\proof.later"
    out.append("  wire \\proof.first\n")
    out += cell_text("$initstate", "\\proof.initstate", {}, {"Y": "\\proof.first"})
    return negate(out, "proof.later", "\\proof.first")


# Reset in the first cycle, scan shift off

def start(arguments):
    lines = open(arguments.design).readlines()
    out = []
    later = first_cycle(lines, out)
    reset_off = negate(out, "proof.reset_off", f"\\{arguments.prefix}{arguments.reset}")
    check(out, "$assume", "proof.assume_reset", compare(out, "$logic_or", "proof.reset_first", reset_off, later, 1))
    check(out, "$assume", "proof.assume_scan_off", negate(out, "proof.scan_off", f"\\{arguments.prefix}scan_en"))
    insert(lines, arguments.module, out)
    open(arguments.out, "w").writelines(lines)


# Checker of invariants, attached to registers or nets by name

def attach(arguments):
    lines = open(arguments.design).readlines()
    registers = {cell.name[len("$driver$"):]: cell for cell in read_cells(lines) if cell.name.startswith("$driver$")}
    start = lines.index(f"module \\{arguments.module}\n")
    wires = {line.split()[-1][1:] for line in lines[start:lines.index("end\n", start)] if line.startswith("  wire ")}
    checker = re.sub(r"^(autoidx|#).*\n", "", open(arguments.checker).read(), flags=re.M)
    module = re.search(r"^module \\(\S+)$", checker, re.M).group(1)
    ports = {}
    for pair in arguments.connect:
        port, signal = pair.split("=")
        if signal in registers:
            ports[port] = registers[signal].ports["Q"]
        elif signal in wires:
            ports[port] = f"\\{signal}"
        else:
            fail(f"no register or net {signal} for the checker port {port}")
    insert(lines, arguments.module, cell_text(f"\\{module}", "\\proof.checker", {}, ports))
    lines.append(checker)
    open(arguments.out, "w").writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("mutate")
    step.add_argument("unit")
    step.add_argument("out")
    step.add_argument("mutation", nargs="+", help="noreset REGISTER, or stuck NET OPERAND VALUE SOURCE")
    step = steps.add_parser("merge")
    step.add_argument("miter")
    step.add_argument("out")
    step.add_argument("--keep", action="append", default=[], help="register kept apart in both copies")
    step.add_argument("--free", action="append", default=[], help="kept apart, with a power-up value of its own")
    step = steps.add_parser("start")
    step.add_argument("design")
    step.add_argument("out")
    step.add_argument("--module", required=True)
    step.add_argument("--reset", required=True, help="reset input, active low")
    step.add_argument("--prefix", default="", help="prefix of the input names")
    step = steps.add_parser("attach")
    step.add_argument("design")
    step.add_argument("out")
    step.add_argument("--module", required=True)
    step.add_argument("--checker", required=True, help="RTLIL of the checker module")
    step.add_argument("--connect", action="append", default=[], help="PORT=REGISTER or PORT=NET")
    arguments = parser.parse_args()
    {"mutate": mutate, "merge": merge, "start": start, "attach": attach}[arguments.step](arguments)


if __name__ == "__main__":
    main()
