#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate-level netlist against a committed list."""

import argparse
import collections
import re
import sys
import tomllib

import liberty
import netlist as verilog


class CheckError(Exception):
    pass


def pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text) + r"\Z")


SPARE = re.compile(r"^\\?spare_[0-9]+_")


def register_name(instance):
    return instance.split("$", 1)[0]


class Design:
    """Cells bound to their Liberty views, with drivers, loads and constants."""

    def __init__(self, parsed, cells, constants):
        self.parsed = parsed
        self.cells = cells
        self.instances = parsed.instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.bound = []
        assign_cell = liberty.Cell("assign")
        assign_cell.directions = {"A": "input", "X": "output"}
        assign_cell.functions = {"X": liberty.Function("A")}
        assign_cell.pin_bits = {}
        self.assign_cell = assign_cell

        for port in parsed.inputs:
            self.drive(port, ("port", port))
        for index, instance in enumerate(self.instances):
            cell = cells.get(instance.master)
            if cell is None:
                raise CheckError("line {}: cell {} of {} is in no Liberty file".format(
                    instance.line, instance.master, instance.name))
            if cell.unsupported:
                raise CheckError("line {}: cell {} of {} has a {}, which this check does not model".format(
                    instance.line, instance.master, instance.name, cell.unsupported))
            pins = {}
            for pin, bits in instance.pins.items():
                names = cell.pin_bits.get(pin, [pin])
                if names[0] not in cell.directions:
                    raise CheckError("line {}: {} has no pin {}".format(instance.line, instance.master, pin))
                if bits and len(bits) != len(names):
                    raise CheckError("line {}: {}.{} takes {} bits, given {}".format(
                        instance.line, instance.name, pin, len(names), len(bits)))
                for name, bit in zip(names, bits):
                    pins[name] = bit
                    if cell.directions[name] == "output":
                        self.drive(bit, (index, name))
                    else:
                        self.loads[bit].append((index, name))
            for name, direction in cell.directions.items():
                if direction == "input" and name not in pins and cell.kind != "macro":
                    raise CheckError("line {}: input {} of {} is not connected".format(
                        instance.line, name, instance.name))
            self.bound.append((cell, pins))
        for number, (target, source) in enumerate(parsed.assigns):
            index = len(self.bound)
            self.instances.append(verilog.Instance("assign", "assign#{}".format(number), 0))
            self.bound.append((assign_cell, {"A": source, "X": target}))
            self.drive(target, (index, "X"))
            self.loads[source].append((index, "A"))

        self.constants = {verilog.CONST0: 0, verilog.CONST1: 1}
        for port, value in constants.items():
            if port not in parsed.inputs:
                raise CheckError("constant port {} is not an input of the netlist".format(port))
            self.constants[port] = value
        self.propagate()

    def drive(self, net, source):
        if net in (verilog.CONST0, verilog.CONST1):
            raise CheckError("an output drives a constant")
        if net in self.driver:
            raise CheckError("net {} has two drivers".format(net))
        self.driver[net] = source

    def pin_constants(self, index):
        cell, pins = self.bound[index]
        return {pin: self.constants[net] for pin, net in pins.items()
                if cell.directions.get(pin) == "input" and net in self.constants}

    def propagate(self):
        work = []
        for index, (cell, pins) in enumerate(self.bound):
            if cell.kind == "comb":
                work.append(index)
        queued = set(work)
        while work:
            index = work.pop()
            queued.discard(index)
            cell, pins = self.bound[index]
            held = self.pin_constants(index)
            for output, function in cell.functions.items():
                net = pins.get(output)
                if net is None or net in self.constants:
                    continue
                kind, value, _ = function.reduce(held)
                if kind == "const":
                    self.constants[net] = value
                    for load, _pin in self.loads[net]:
                        if self.bound[load][0].kind == "comb" and load not in queued:
                            queued.add(load)
                            work.append(load)

    def used_inputs(self, index, output):
        cell, pins = self.bound[index]
        kind, used, _ = cell.functions[output].reduce(self.pin_constants(index))
        return [] if kind == "const" else [pins[pin] for pin in used]

    def origin(self, net, limit=10000):
        """Follow a net back through buffers, inverters and gates that pass one
        input, to a port, a constant or a cell output."""
        inverted = False
        path = []
        for _ in range(limit):
            if net in self.constants:
                return ("const", self.constants[net] ^ inverted, path)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, path)
            if source[0] == "port":
                return ("port", source[1], inverted, path)
            index, pin = source
            cell, pins = self.bound[index]
            if cell.kind != "comb":
                return ("cell", index, pin, inverted, path)
            passed = cell.functions[pin].follows(self.pin_constants(index))
            if passed is None:
                return ("logic", index, path)
            input_pin, inverts = passed
            path.append(self.instances[index].name)
            inverted ^= inverts
            net = pins[input_pin]
        raise CheckError("no end found behind net {}".format(net))


class Register:
    def __init__(self, index, instance, cell):
        self.index = index
        self.instance = instance.name
        self.name = register_name(instance.name)
        self.master = instance.master
        self.kind = cell.kind
        self.group = "none"
        self.clocks = set()
        self.gates = set()
        self.synchronizer = None
        self.reset_state = None


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for key in ("constants", "clocks", "resets", "outputs", "classes", "crossing"):
        if key not in config:
            raise CheckError("{} has no {}".format(path, key))
    for entry in config["crossing"]:
        for key in ("source", "destination", "source_group", "destination_group", "class", "reason"):
            if not entry.get(key):
                raise CheckError("{}: crossing entry {} lacks {}".format(path, entry, key))
        if entry["class"] not in config["classes"]:
            raise CheckError("{}: crossing entry {} has an unknown class".format(path, entry))
        entry["source_match"] = pattern(entry["source"])
        entry["destination_match"] = pattern(entry["destination"])
    return config


class Check:
    def __init__(self, design, config):
        self.design = design
        self.config = config
        self.registers = []
        self.source_of = {}
        self.errors = []
        self.notes = []
        self.groups = list(config["resets"]) + ["none"]
        self.spares = 0
        for index, (cell, pins) in enumerate(design.bound):
            if cell.kind in ("ff", "latch", "gate") and SPARE.match(design.instances[index].name):
                # A spare register or gate has its clock tied off, and is left
                # out only while none of its outputs is read
                self.spares += 1
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output" and design.loads.get(net):
                        self.error("{}: spare drives {}".format(design.instances[index].name, net))
                continue
            if cell.kind in ("ff", "latch", "gate", "macro"):
                register = Register(index, design.instances[index], cell)
                self.registers.append(register)
                if cell.kind != "gate":
                    for pin, net in pins.items():
                        if cell.directions.get(pin) == "output":
                            self.source_of[net] = register
        if not self.registers:
            raise CheckError("the netlist holds no register")
        self.by_index = {register.index: register for register in self.registers}
        self.find_clocks()
        self.find_resets()

    def error(self, text):
        self.errors.append(text)

    # Clocks
    def clock_root(self, net, register):
        for _ in range(1000):
            end = self.design.origin(net)
            if end[0] == "port":
                if end[1] not in self.config["clocks"]:
                    self.error("{}: clock traces to port {}, which is no clock".format(register.instance, end[1]))
                    return None
                return end[1]
            if end[0] == "cell":
                index = end[1]
                cell, pins = self.design.bound[index]
                if cell.kind == "gate" and end[2] == cell.gate_pins["clock_gate_out_pin"]:
                    register.gates.add(index)
                    net = pins[cell.gate_pins["clock_gate_clock_pin"]]
                    continue
            self.error("{}: clock pin traces to {}".format(register.instance, self.describe(end)))
            return None
        self.error("{}: clock path does not end".format(register.instance))
        return None

    def describe(self, end):
        if end[0] == "const":
            return "constant {}".format(end[1])
        if end[0] == "port":
            return "port {}".format(end[1])
        if end[0] == "undriven":
            return "undriven net {}".format(end[1])
        index = end[1]
        instance = self.design.instances[index]
        if end[0] == "logic":
            return "logic at {} ({})".format(instance.name, instance.master)
        return "{} of {} ({})".format(end[2], instance.name, instance.master)

    def clock_pins(self, register):
        cell, pins = self.design.bound[register.index]
        held = self.design.pin_constants(register.index)
        if cell.kind in ("ff", "latch"):
            kind, used, _ = cell.clock.reduce(held)
            if kind == "const":
                self.error("{}: clock held constant".format(register.instance))
                return []
            return used
        if cell.kind == "gate":
            return [cell.gate_pins["clock_gate_clock_pin"]]
        return [pin for pin in sorted(cell.clock_pins) if pin in pins and pin not in held]

    def find_clocks(self):
        for register in self.registers:
            pins = self.design.bound[register.index][1]
            for pin in self.clock_pins(register):
                if pin not in pins:
                    self.error("{}: clock pin {} is not connected".format(register.instance, pin))
                    continue
                root = self.clock_root(pins[pin], register)
                if root:
                    register.clocks.add(root)

    # Resets
    def find_resets(self):
        resets = self.config["resets"]
        ports = {settings["port"]: name for name, settings in resets.items()}
        sync_match = {name: pattern(settings["synchronizer"]) for name, settings in resets.items()}
        last_stage = {name: settings["last_stage"] for name, settings in resets.items()}
        stages = {name: [] for name in resets}
        for register in self.registers:
            for name in resets:
                if sync_match[name].match(register.name):
                    stages[name].append(register)
                    register.synchronizer = name
        last = {}
        for name in resets:
            found = [register for register in stages[name] if register.name == last_stage[name]]
            if len(found) != 1:
                self.error("reset {}: found {} registers named {}".format(name, len(found), last_stage[name]))
                continue
            last[found[0].index] = name

        for register in self.registers:
            cell, pins = self.design.bound[register.index]
            held = self.design.pin_constants(register.index)
            groups = set()
            for attribute, function in cell.async_pins.items():
                kind, used, _ = function.reduce(held)
                if kind == "const":
                    if function.reduce(held)[1] == 1:
                        self.error("{}: held in {} by a constant".format(register.instance, attribute))
                    continue
                for pin in used:
                    group = self.reset_of(register, attribute, function, pin, pins[pin], ports, last)
                    if group:
                        groups.add(group)
                        register.reset_state = 0 if attribute == "clear" else 1
            if len(groups) > 1:
                self.error("{}: reset by {}".format(register.instance, " and ".join(sorted(groups))))
            elif groups:
                register.group = groups.pop()
            if register.synchronizer and register.group != register.synchronizer:
                self.error("{}: a stage of the {} reset synchronizer is not cleared by {}".format(
                    register.instance, register.synchronizer, resets[register.synchronizer]["port"]))
        self.check_synchronizers(stages, last)

    def reset_of(self, register, attribute, function, pin, net, ports, last):
        end = self.design.origin(net)
        if end[0] == "const":
            if function.reduce({pin: end[1]})[1] == 1:
                self.error("{}: {} pin {} tied active".format(register.instance, attribute, pin))
            return None
        if end[0] == "port" and end[1] in ports:
            name = ports[end[1]]
            asserted = 0 if self.config["resets"][name].get("active", "low") == "low" else 1
            if function.reduce({pin: asserted ^ end[2]})[1] != 1:
                self.error("{}: {} pin {} is inactive while {} is asserted".format(
                    register.instance, attribute, pin, end[1]))
            if register.synchronizer != name:
                self.error("{}: {} pin {} takes the raw port {}, not its synchronizer".format(
                    register.instance, attribute, pin, end[1]))
            return name
        if end[0] == "cell" and end[1] in last:
            name = last[end[1]]
            if function.reduce({pin: 0 ^ end[3]})[1] != 1:
                self.error("{}: {} pin {} is inactive while the {} synchronizer holds reset".format(
                    register.instance, attribute, pin, name))
            return name
        self.error("{}: {} pin {} traces to {}".format(register.instance, attribute, pin, self.describe(end)))
        return None

    def check_synchronizers(self, stages, last):
        for index, name in last.items():
            settings = self.config["resets"][name]
            chain = [self.by_index[index]]
            while True:
                register = chain[-1]
                cell, pins = self.design.bound[register.index]
                kind, used, _ = cell.data.reduce(self.design.pin_constants(register.index))
                if kind == "const":
                    if used != 1:
                        self.error("{}: first stage of the {} synchronizer takes 0".format(register.instance, name))
                    break
                if len(used) != 1:
                    self.error("{}: synchronizer stage with more than one data pin".format(register.instance))
                    break
                end = self.design.origin(pins[used[0]])
                if end[0] == "const":
                    if end[1] != 1:
                        self.error("{}: first stage of the {} synchronizer takes 0".format(register.instance, name))
                    break
                if end[0] != "cell" or end[1] not in self.by_index or end[3]:
                    self.error("{}: synchronizer stage fed by {}".format(register.instance, self.describe(end)))
                    break
                chain.append(self.by_index[end[1]])
                if len(chain) > 8:
                    self.error("reset {}: synchronizer longer than 8 stages".format(name))
                    break
            for register in chain:
                if register.synchronizer != name or register.clocks != {settings["clock"]}:
                    self.error("{}: stage of the {} synchronizer outside its pattern or clock".format(
                        register.instance, name))
            if len(chain) < settings.get("stages", 2):
                self.error("reset {}: synchronizer has {} stages".format(name, len(chain)))
            if {register.index for register in chain} != {register.index for register in stages[name]}:
                self.error("reset {}: registers of the synchronizer pattern outside the chain".format(name))
            self.notes.append("reset {}: {} stages on {}, cleared by port {}: {}".format(
                name, len(chain), settings["clock"], settings["port"],
                " <- ".join(register.instance for register in chain)))

    # Values while one reset is asserted
    def values_in_reset(self, group):
        """Net values with the registers of one group in reset and everything
        else unknown (None)."""
        design = self.design
        known = dict(design.constants)
        for register in self.registers:
            if register.group != group or register.reset_state is None:
                continue
            cell, pins = design.bound[register.index]
            for pin, net in pins.items():
                if cell.directions.get(pin) == "output":
                    text = self.output_state(cell, pin)
                    known[net] = register.reset_state if text == "IQ" else 1 - register.reset_state
        memo = {}

        def value(net):
            if net in known:
                return known[net]
            if net in memo:
                return memo[net]
            memo[net] = None
            source = design.driver.get(net)
            if source is None or source[0] == "port":
                return None
            index, pin = source
            cell, pins = design.bound[index]
            if cell.kind != "comb":
                return None
            held = {}
            for input_pin in cell.functions[pin].inputs:
                input_value = value(pins[input_pin])
                if input_value is not None:
                    held[input_pin] = input_value
            kind, result, _ = cell.functions[pin].reduce(held)
            memo[net] = result if kind == "const" else None
            return memo[net]

        return value

    def output_state(self, cell, pin):
        return self.design.cells[cell.name].raw_functions.get(pin, "").strip()

    def verify(self, rows, entries):
        """Checks that some classes ask for beyond matching names."""
        in_reset = {}
        behind = collections.defaultdict(set)
        for register in self.registers:
            if register.kind == "gate":
                continue
            for gate in register.gates:
                behind[gate].add(register.group)
        gate_index = {register.name: register.index for register in self.registers if register.kind == "gate"}
        done = set()
        for entry, source, destination, pin, group in rows:
            if entry is None:
                continue
            rule = self.config["classes"][entries[entry]["class"]].get("verify")
            if not rule or (entry, source.group, destination) in done:
                continue
            done.add((entry, source.group, destination))
            if rule == "enable-low-in-reset":
                index = gate_index.get(destination)
                if index is None:
                    self.error("entry {}: {} is not a clock gate".format(entry + 1, destination))
                    continue
                cell, pins = self.design.bound[index]
                if source.group not in in_reset:
                    in_reset[source.group] = self.values_in_reset(source.group)
                if in_reset[source.group](pins[cell.gate_pins["clock_gate_enable_pin"]]) != 0:
                    self.error("entry {}: the enable of {} is not 0 while {} is in reset".format(
                        entry + 1, destination, source.group))
            elif rule == "gated-registers-in-source-reset":
                index = gate_index.get(destination)
                if index is None:
                    self.error("entry {}: {} is not a clock gate".format(entry + 1, destination))
                    continue
                if behind[index] != {source.group}:
                    self.error("entry {}: registers behind {} belong to {}, not only to {}".format(
                        entry + 1, destination, " and ".join(sorted(behind[index])) or "nothing", source.group))
            elif rule == "synchronizer":
                target = next((register for register in self.registers if register.name == destination), None)
                if target is None or target.kind != "ff" or pin == "port":
                    self.error("entry {}: {} is not a flop".format(entry + 1, destination))
                    continue
                loads = self.fanout.get(target.index, [])
                second = [self.by_name.get(name) for name, load_pin in loads]
                if (len(self.fanin.get(target.name, ())) != 1 or len(loads) != 1 or second[0] is None or second[0].kind != "ff"
                        or second[0].clocks != target.clocks or second[0].group != target.group
                        or len(self.fanin.get(second[0].name, ())) != 1):
                    self.error("entry {}: {} is not the first of two flops in one clock and reset".format(
                        entry + 1, destination))
            else:
                self.error("class {}: unknown verify rule {}".format(entries[entry]["class"], rule))

    # Crossings
    def destinations(self):
        """(destination name, pin, group, net) for every register input and
        output port that data can reach."""
        design = self.design
        for register in self.registers:
            cell, pins = design.bound[register.index]
            held = design.pin_constants(register.index)
            if cell.kind in ("ff", "latch"):
                kind, used, _ = cell.data.reduce(held)
                names = [] if kind == "const" else used
            elif cell.kind == "gate":
                enable = cell.gate_pins["clock_gate_enable_pin"]
                names = [] if enable in held else [enable]
            else:
                names = [pin for pin, direction in sorted(cell.directions.items())
                         if direction == "input" and pin in pins and pin not in held and pin not in cell.clock_pins]
            for pin in names:
                yield register.name, pin, register.group, pins[pin]
        outputs = [(pattern(entry["port"]), entry) for entry in self.config["outputs"]]
        self.excluded_ports = collections.Counter()
        for port in design.parsed.outputs:
            entry = next((entry for match, entry in outputs if match.match(port)), None)
            if entry is None:
                self.error("output {} has no group in the output table".format(port))
                continue
            if entry["group"] == "excluded":
                self.excluded_ports[entry["port"]] += 1
                continue
            if entry["group"] not in self.groups:
                self.error("output table: unknown group {}".format(entry["group"]))
                continue
            yield port, "port", entry["group"], port

    def support(self, root):
        memo = self.memo
        stack = [root]
        visiting = set()
        design = self.design
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in design.constants:
                memo[net] = frozenset()
                stack.pop()
                continue
            if net in self.source_of:
                memo[net] = frozenset((self.source_of[net].index,))
                stack.pop()
                continue
            source = design.driver.get(net)
            if source is None:
                raise CheckError("net {} has no driver".format(net))
            if source[0] == "port":
                memo[net] = frozenset()
                stack.pop()
                continue
            index, pin = source
            cell = design.bound[index][0]
            if cell.kind != "comb":
                raise CheckError("data path from {} of {} ({})".format(pin, design.instances[index].name, cell.name))
            inputs = design.used_inputs(index, pin)
            pending = [item for item in inputs if item not in memo]
            if pending:
                if net in visiting:
                    raise CheckError("combinational loop through net {}".format(net))
                visiting.add(net)
                for item in pending:
                    if item in visiting:
                        raise CheckError("combinational loop through net {}".format(item))
                stack.extend(pending)
                continue
            visiting.discard(net)
            result = frozenset()
            for item in inputs:
                result = result | memo[item]
            memo[net] = result
            stack.pop()
        return memo[root]

    def crossings(self):
        self.memo = {}
        self.fanout = collections.defaultdict(list)
        self.fanin = collections.defaultdict(set)
        self.by_name = {register.name: register for register in self.registers}
        found = []
        self.path_count = 0
        for name, pin, group, net in self.destinations():
            for index in self.support(net):
                source = self.by_index[index]
                self.path_count += 1
                self.fanout[index].append((name, pin))
                self.fanin[name].add(index)
                if source.group != group:
                    found.append((source, name, pin, group))
        return found


def classify(found, entries):
    matched = collections.Counter()
    rows = []
    unlisted = []
    for source, destination, pin, group in found:
        entry = None
        for number, candidate in enumerate(entries):
            if (candidate["source_group"] == source.group and candidate["destination_group"] == group
                    and candidate["source_match"].match(source.name)
                    and candidate["destination_match"].match(destination)):
                entry = number
                break
        if entry is None:
            unlisted.append((source, destination, pin, group))
        else:
            matched[entry] += 1
        rows.append((entry, source, destination, pin, group))
    stale = [number for number in range(len(entries)) if matched[number] == 0]
    return rows, unlisted, stale, matched


def write_report(path, label, netlist_path, check, rows, unlisted, stale, matched, entries):
    groups = collections.Counter(register.group for register in check.registers)
    kinds = collections.Counter((register.group, register.kind) for register in check.registers)
    with open(path, "w") as out:
        out.write("Reset-domain crossings: {}\n".format(label))
        out.write("netlist {}\n\n".format(netlist_path))
        out.write("Constants held (functional mode): {}\n".format(
            ", ".join("{}={}".format(port, value) for port, value in sorted(check.config["constants"].items()))))
        out.write("Scan data and enable pins drop out under these constants, so scan paths are not crossings.\n\n")
        out.write("Synchronizers\n")
        for note in check.notes:
            out.write("  {}\n".format(note))
        out.write("  Their stages are cleared by the raw port and belong to that reset's group.\n\n")
        out.write("Registers by group\n")
        for group in check.groups:
            detail = ", ".join("{} {}".format(kinds[(group, kind)], kind)
                               for kind in ("ff", "latch", "gate", "macro") if kinds[(group, kind)])
            out.write("  {:6} {:6}  {}\n".format(group, groups[group], detail))
        clocks = collections.Counter(" ".join(sorted(register.clocks)) for register in check.registers)
        out.write("Registers by clock\n")
        for clock, count in sorted(clocks.items()):
            out.write("  {:18} {}\n".format(clock or "(none)", count))
        if check.spares:
            out.write("Spare registers and gates left out (spare_*, no output read): {}\n".format(check.spares))
        if check.excluded_ports:
            out.write("Outputs left out: {}\n".format(
                ", ".join("{} ({} bits)".format(port, count) for port, count in sorted(check.excluded_ports.items()))))
        out.write("\nRegister-to-destination paths {}, crossings {}\n\n".format(check.path_count, len(rows)))

        pairs = collections.Counter((row[1].group, row[4]) for row in rows)
        out.write("Crossings by group pair\n")
        for (source, destination), count in sorted(pairs.items()):
            out.write("  {:>5} -> {:5} {:7}\n".format(source, destination, count))
        out.write("\nCrossings by class\n")
        classes = collections.Counter()
        for entry, count in matched.items():
            classes[entries[entry]["class"]] += count
        for name, count in sorted(classes.items()):
            out.write("  {:22} {:7}\n".format(name, count))
        out.write("\nCrossings by entry\n")
        for number, entry in enumerate(entries):
            out.write("  {:3} {:22} {:>5} -> {:5} {:7}  {} -> {}\n".format(
                number + 1, entry["class"], entry["source_group"], entry["destination_group"],
                matched[number], entry["source"], entry["destination"]))
        if unlisted:
            out.write("\nUnlisted crossings ({})\n".format(len(unlisted)))
            for source, destination, pin, group in unlisted:
                out.write("  {} -> {}  {} ({}) -> {} ({})\n".format(
                    source.group, group, source.name, source.master, destination, pin))
        if stale:
            out.write("\nEntries that match no crossing ({})\n".format(len(stale)))
            for number in stale:
                entry = entries[number]
                out.write("  {} {} -> {} ({} -> {})\n".format(
                    number + 1, entry["source"], entry["destination"], entry["source_group"], entry["destination_group"]))
        if check.errors:
            out.write("\nErrors ({})\n".format(len(check.errors)))
            for text in check.errors:
                out.write("  {}\n".format(text))
        out.write("\nEvery crossing: entry, groups, source -> destination (pin)\n")
        for entry, source, destination, pin, group in sorted(
                rows, key=lambda row: (row[0] if row[0] is not None else -1, row[1].name, row[2], row[3])):
            out.write("  {:>3} {:>5} -> {:5} {} -> {} ({})\n".format(
                entry + 1 if entry is not None else "-", source.group, group, source.name, destination, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", default=None)
    args = parser.parse_args()
    label = args.label or args.netlist

    try:
        config = read_config(args.crossings)
        cells = liberty.read_libraries(args.liberty)
        parsed = verilog.read_netlist(args.netlist)
        design = Design(parsed, cells, config["constants"])
        check = Check(design, config)
        found = check.crossings()
    except (OSError, CheckError, liberty.LibertyError, verilog.NetlistError, tomllib.TOMLDecodeError,
            KeyError, ValueError) as error:
        print("FAIL reset-domains {}: {}".format(label, error))
        return 2

    entries = config["crossing"]
    rows, unlisted, stale, matched = classify(found, entries)
    check.verify(rows, entries)
    write_report(args.report, label, args.netlist, check, rows, unlisted, stale, matched, entries)

    groups = collections.Counter(register.group for register in check.registers)
    counts = ", ".join("{} {}".format(group, groups[group]) for group in check.groups)
    if check.errors or unlisted or stale:
        reasons = []
        if check.errors:
            reasons.append("{} errors (first: {})".format(len(check.errors), check.errors[0]))
        if unlisted:
            source, destination, pin, group = unlisted[0]
            reasons.append("{} unlisted crossings (first: {} {} -> {} {} {})".format(
                len(unlisted), source.group, source.name, group, destination, pin))
        if stale:
            entry = entries[stale[0]]
            reasons.append("{} entries match no crossing (first: {} -> {})".format(
                len(stale), entry["source"], entry["destination"]))
        print("FAIL reset-domains {}: {}; see {}".format(label, "; ".join(reasons), args.report))
        return 1
    print("PASS reset-domains {}: {} registers ({}), {} crossings, all listed by {} entries; see {}".format(
        label, len(check.registers), counts, len(rows), len(entries), args.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
