#!/usr/bin/env python3
"""Netlist patch for a functional ECO.

Compares the netlist synthesized from the released RTL with the one from the
patched RTL, endpoint by endpoint, and writes what the layout must take from
the new netlist: the endpoints whose fan-in changed, the new registers, and
every gate of their fan-in cones, with each input that leaves a cone tied to
the net of a register or clock gate that the routed database already holds.

Endpoints are compared by function, both netlists simulated on the same
random words for every register, macro output and port, because synthesis
restructures logic far from a change. That is no proof: an endpoint wrongly
taken as unchanged shows up in the equivalence proof of the final netlist.
"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq|dlhq|dlhr|dllr|slgcp|lgcp)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"^RM_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class EcoError(Exception):
    pass


def read_directions(lef_files):
    directions = defaultdict(dict)
    for lef in lef_files:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


CANDIDATES = 64
WORD_BITS = 4096
MASK = (1 << WORD_BITS) - 1


def random_word(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WORD_BITS // 8), "little")


class Functions:
    """Output functions of the cells, from a Liberty file"""

    def __init__(self, liberty):
        self.expressions = {}
        cell = pin = None
        for line in Path(liberty).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if not re.fullmatch(r"[\w\s!*+^()]*", text):
                    raise EcoError(f"{liberty}: function of {cell}/{pin} not read: {text}")
                python = text.replace("!", "~").replace("*", "&").replace("+", "|")
                if python.strip() == "1":
                    python = "-1"
                self.expressions[(cell, pin)] = compile(python, f"{cell}/{pin}", "eval")

    def evaluate(self, master, pin, inputs):
        expression = self.expressions.get((master, pin))
        if expression is None:
            raise EcoError(f"no function for {master}/{pin}")
        names = {name: value for name, value in inputs.items()}
        names["__builtins__"] = {}
        return eval(expression, names) & MASK


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    def __init__(self, path, directions, functions):
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                rest = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = (width.group(3) if width else rest).replace(",", " ").split()
                for name in names:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{plain(name)}[{bit}]"] = words[0]
                    else:
                        self.ports[plain(name)] = words[0]
                continue
            if words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise EcoError(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise EcoError(f"{path}: unread statement: {statement[:80]}")
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master not in directions:
                raise EcoError(f"{path}: no LEF view of {master}")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise EcoError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        self.directions = directions
        self.functions = functions
        self.values = {}

    def boundary(self, name):
        master = self.cells[name][0]
        return bool(REGISTER.match(master) or MACRO.match(master))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT")

    def value(self, net):
        """The net's values under random values of registers, macros and ports"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                result = 0
            elif driver[0] == "port":
                result = random_word(("port", driver[1]))
            elif self.boundary(driver[0]):
                result = random_word(("register", driver[0], driver[1]))
            else:
                master = self.cells[driver[0]][0]
                pending = [inet for _, inet in self.inputs(driver[0]) if inet not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = {pin: self.values[inet] for pin, inet in self.inputs(driver[0])}
                result = self.functions.evaluate(master, driver[1], inputs)
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for name in self.cells:
            if self.boundary(name):
                for pin, net in self.inputs(name):
                    points[(name, pin)] = self.value(net)
        for port, direction in self.ports.items():
            if direction == "output":
                driver = self.drivers.get(port)
                points[("port", port)] = self.value(port) if driver else None
        return points

    def cone(self, net, cells, held):
        """Gates of a net's fan-in cone, down to registers, ports, ties and held nets"""
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port" or self.boundary(driver[0]) or held(current):
                continue
            if driver[0] in cells:
                continue
            cells.add(driver[0])
            if not TIE.match(self.cells[driver[0]][0]):
                stack.extend(inet for _, inet in self.inputs(driver[0]))


def tcl_list(items):
    def word(item):
        if isinstance(item, (list, tuple)):
            return "{" + tcl_list(item) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]${}\\\"]", text) or not text else text
    return " ".join(word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' pin directions")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--prefix", required=True, help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--summary", required=True, help="readable summary")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = Functions(args.liberty)
    released = Netlist(args.released, directions, functions)
    patched = Netlist(args.patched, directions, functions)
    before = released.endpoints()
    after = patched.endpoints()

    # Endpoints and registers
    removed_registers = sorted(name for name in released.cells
                               if released.boundary(name) and name not in patched.cells)
    new_registers = sorted(name for name in patched.cells
                           if patched.boundary(name) and name not in released.cells)
    changed = sorted(point for point, value in after.items()
                     if point[0] not in new_registers and before.get(point) != value)
    if removed_registers:
        raise EcoError(f"registers removed by the patch are not handled: {removed_registers}")
    if any(point[0] == "port" for point in changed):
        raise EcoError(f"changed output ports are not handled: {[p for p in changed if p[0] == 'port']}")
    for name in new_registers:
        if MACRO.match(patched.cells[name][0]):
            raise EcoError(f"a new macro is not handled: {name}")

    # Cones of the changed endpoints and of the new registers' inputs
    # A net that also reaches an unchanged pin of a register that the
    # database holds is taken from that pin, since it is the same function
    # there, so clocks, resets and shared logic are not built twice.
    changed_pins = set(changed)

    def held_pins(net, near=""):
        # Such pins ordered by how close their register's name is to the cell
        # being connected, which is most often also how near it lies. The
        # layout takes the first whose net has room for another load.
        def closeness(load):
            return -len(os.path.commonprefix([load[0], near])), load
        candidates = [(name, pin) for name, pin in patched.loads.get(net, [])
                      if patched.boundary(name) and name in released.cells and (name, pin) not in changed_pins
                      and name not in new_registers]
        return sorted(candidates, key=closeness)[:CANDIDATES]

    def held_pin(net, near=""):
        pins = held_pins(net, near)
        return pins[0] if pins else None

    gates = set()
    for name, pin in changed:
        patched.cone(patched.cells[name][1][pin], gates, held_pin)
    for name in new_registers:
        for pin, net in patched.inputs(name):
            patched.cone(net, gates, held_pin)

    # Nets that leave the cones
    # A net driven by a register that the database holds is that register's
    # output. Any other net outside the cones (a port, a clock or a reset) is
    # found through a pin of an unchanged register that it reaches.
    inside = {net for gate in gates for pin, net in patched.cells[gate][1].items()
              if directions[patched.cells[gate][0]][pin] == "OUTPUT"}
    inside |= {net for name in new_registers for pin, net in patched.cells[name][1].items()
               if directions[patched.cells[name][0]][pin] == "OUTPUT"}

    def reference(net, near=""):
        driver = patched.drivers.get(net)
        if driver and driver[0] != "port" and patched.boundary(driver[0]) and driver[0] in released.cells:
            return ["output", driver[0], driver[1]]
        held = held_pins(net, near)
        if held:
            return ["input", [list(pin) for pin in held]]
        if net in inside:
            return ["new", net]
        raise EcoError(f"net {net} leaves the cones but reaches no unchanged register")

    def connections(name):
        master, pins = patched.cells[name]
        return [[pin, *reference(net, name)] for pin, net in sorted(pins.items())]

    lines = [
        "# Generated by scripts/eco/cones.py from",
        f"#   {args.released}",
        f"#   {args.patched}",
        "# Each connection is PIN new NET, PIN output REGISTER PIN, or PIN input {{REGISTER PIN}...}:",
        "# the net at the pin of the first register of the list whose net has room for another load.",
        f"set eco_prefix {args.prefix}",
        "set eco_endpoints [list \\",
    ]
    for name, pin in changed:
        lines.append(f"    {{{tcl_list([name, pin, *reference(patched.cells[name][1][pin], name)])}}} \\")
    lines.append("]")
    lines.append("set eco_registers [list \\")
    for name in new_registers:
        lines.append(f"    {{{tcl_list([name, patched.cells[name][0], connections(name)])}}} \\")
    lines.append("]")
    lines.append("set eco_gates [list \\")
    for name in sorted(gates):
        lines.append(f"    {{{tcl_list([name, patched.cells[name][0], connections(name)])}}} \\")
    lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")

    summary = [
        f"released netlist: {args.released} ({len(released.cells)} cells)",
        f"patched netlist:  {args.patched} ({len(patched.cells)} cells)",
        f"endpoints compared: {len(after)}",
        f"changed endpoints: {len(changed)}",
        *[f"  {name}/{pin}" for name, pin in changed],
        f"new registers: {len(new_registers)}",
        *[f"  {name} ({patched.cells[name][0]})" for name in new_registers],
        f"gates of their cones: {len(gates)}",
    ]
    counts = defaultdict(int)
    for gate in gates:
        counts[patched.cells[gate][0]] += 1
    summary += [f"  {count:4d} {master}" for master, count in sorted(counts.items())]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"FAIL eco cones: {error}", file=sys.stderr)
        sys.exit(1)
