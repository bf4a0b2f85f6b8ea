"""Cell pins, functions and storage read from Liberty files."""

import itertools
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError("{}: cannot read {!r}".format(path, text[position:match.start() + 20]))
        position = match.end()
        quoted, punct, word = match.groups()
        if quoted is not None:
            tokens.append(("str", quoted[1:-1].replace("\\\n", "")))
        elif punct is not None:
            tokens.append(("punct", punct))
        elif word is not None:
            tokens.append(("word", word))
    if position != len(text):
        raise LibertyError("{}: cannot read {!r}".format(path, text[position:position + 20]))
    return tokens


def parse(text, path):
    tokens = tokenize(text, path)
    top = Group("file", [])
    stack = [top]
    index = 0
    count = len(tokens)

    def value_at(i):
        if i >= count:
            raise LibertyError("{}: unexpected end of file".format(path))
        return tokens[i]

    while index < count:
        kind, text_value = tokens[index]
        if kind == "punct" and text_value == "}":
            stack.pop()
            if not stack:
                raise LibertyError("{}: unbalanced braces".format(path))
            index += 1
            if index < count and tokens[index] == ("punct", ";"):
                index += 1
            continue
        if kind == "punct" and text_value == ";":
            index += 1
            continue
        if kind == "punct":
            raise LibertyError("{}: unexpected {!r}".format(path, text_value))
        name = text_value
        following = value_at(index + 1)
        if following == ("punct", ":"):
            value = value_at(index + 2)
            stack[-1].attrs[name] = value[1]
            index += 3
            if index < count and tokens[index] == ("punct", ";"):
                index += 1
            continue
        if following == ("punct", "("):
            args = []
            index += 2
            while value_at(index) != ("punct", ")"):
                if value_at(index) != ("punct", ","):
                    args.append(value_at(index)[1])
                index += 1
            index += 1
            if index < count and tokens[index] == ("punct", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
                if index < count and tokens[index] == ("punct", ";"):
                    index += 1
            continue
        raise LibertyError("{}: cannot read statement at {!r}".format(path, name))
    if len(stack) != 1:
        raise LibertyError("{}: unbalanced braces".format(path))
    return top


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parse a Liberty function into nested tuples: ('var', name), ('const', v),
    ('not', x), ('and', ...), ('or', ...), ('xor', ...)."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_xor())
            elif token[0] in ("var", "const") or token in (("op", "!"), ("op", "(")):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise LibertyError("unbalanced function {!r}".format(text))
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise LibertyError("cannot read function {!r}".format(text))
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError("cannot read function {!r}".format(text))
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1:]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    value = 0
    for result in results:
        value ^= result
    return value


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for term in tree[1:]:
            variables(term, found)
    return found


class Function:
    """A function of a cell's pins, with the dependence left once some pins
    are held constant."""

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.inputs = sorted(variables(self.tree))
        self._cache = {}

    def reduce(self, constants):
        """Given a dict of constant pins, return ('const', value) or
        ('depends', [pins], table) where table maps input tuples to values."""
        key = tuple(sorted((pin, value) for pin, value in constants.items() if pin in self.inputs))
        if key in self._cache:
            return self._cache[key]
        fixed = dict(key)
        free = [pin for pin in self.inputs if pin not in fixed]
        table = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed)
            values.update(zip(free, bits))
            table[bits] = evaluate(self.tree, values)
        outputs = set(table.values())
        if len(outputs) == 1:
            result = ("const", outputs.pop(), None)
        else:
            used = []
            for position, pin in enumerate(free):
                for bits, value in table.items():
                    if bits[position] == 0:
                        flipped = bits[:position] + (1,) + bits[position + 1:]
                        if table[flipped] != value:
                            used.append(pin)
                            break
            result = ("depends", used, (free, table))
        self._cache[key] = result
        return result

    def follows(self, constants):
        """With the constants applied, the one pin that the function passes on
        and whether it inverts it, or None."""
        kind, used, detail = self.reduce(constants)
        if kind != "depends" or len(used) != 1:
            return None
        free, table = detail
        position = free.index(used[0])
        for bits, value in table.items():
            if bits[position] == 0:
                return used[0], value == 1
        return None


# Cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = {}
        self.data = None
        self.clock = None
        self.storage_outputs = set()
        self.gate_pins = {}
        self.unsupported = None
        self.raw_functions = {}

    def bits(self, pin):
        return self.pin_bits.get(pin, [pin])


def bus_bits(library, group):
    type_name = group.attrs.get("bus_type")
    types = {entry.args[0]: entry for entry in library.find("type") if entry.args}
    if type_name not in types:
        raise LibertyError("bus {} has no type {}".format(group.args, type_name))
    entry = types[type_name]
    first = int(entry.attrs["bit_from"])
    last = int(entry.attrs["bit_to"])
    step = 1 if last >= first else -1
    return ["{}[{}]".format(group.args[0], bit) for bit in range(first, last + step, step)]


def read_cell(library, group):
    cell = Cell(group.args[0])
    cell.pin_bits = {}
    storage = {}
    for pin_group in group.find("pin"):
        for name in pin_group.args:
            cell.directions[name] = pin_group.attrs.get("direction", "")
            if "function" in pin_group.attrs:
                cell.functions[name] = pin_group.attrs["function"]
            if "state_function" in pin_group.attrs:
                cell.functions[name] = pin_group.attrs["state_function"]
            if pin_group.attrs.get("clock") == "true":
                cell.clock_pins.add(name)
            if "three_state" in pin_group.attrs:
                cell.unsupported = "three-state output {}".format(name)
            for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin_group.attrs.get(flag) == "true":
                    cell.gate_pins[flag] = name
    for bus in group.find("bus"):
        names = bus_bits(library, bus)
        cell.pin_bits[bus.args[0]] = names
        direction = bus.attrs.get("direction")
        for inner in bus.find("pin"):
            direction = direction or inner.attrs.get("direction")
        for name in names:
            cell.directions[name] = direction or ""
            if bus.attrs.get("clock") == "true":
                cell.clock_pins.add(name)
    for kind in ("ff", "latch"):
        for entry in group.find(kind):
            storage[kind] = entry
            state = set(entry.args)
            cell.storage_outputs = {pin for pin, text in cell.functions.items() if text.strip() in state}
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
        for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
            if flag not in cell.gate_pins:
                raise LibertyError("clock gate {} lacks {}".format(cell.name, flag))
    elif group.find("memory"):
        cell.kind = "macro"
    elif "ff" in storage:
        cell.kind = "ff"
        entry = storage["ff"]
        cell.clock = Function(entry.attrs["clocked_on"])
        cell.data = Function(entry.attrs["next_state"])
    elif "latch" in storage:
        cell.kind = "latch"
        entry = storage["latch"]
        cell.clock = Function(entry.attrs["enable"])
        cell.data = Function(entry.attrs["data_in"])
    elif group.find("statetable"):
        cell.unsupported = "state table"
    for kind in ("ff", "latch"):
        if kind in storage:
            for attribute in ("clear", "preset"):
                if attribute in storage[kind].attrs:
                    cell.async_pins[attribute] = Function(storage[kind].attrs[attribute])
    cell.raw_functions = dict(cell.functions)
    if cell.kind == "comb":
        for pin, direction in cell.directions.items():
            if direction == "output" and pin not in cell.functions:
                cell.unsupported = cell.unsupported or "output {} without a function".format(pin)
            if direction == "inout":
                cell.unsupported = cell.unsupported or "inout pin {}".format(pin)
        cell.functions = {pin: Function(text) for pin, text in cell.functions.items()
                          if cell.directions.get(pin) == "output"}
    elif cell.kind in ("ff", "latch"):
        for pin in cell.directions:
            if cell.directions[pin] == "output" and pin not in cell.storage_outputs:
                cell.unsupported = "output {} that is not the stored state".format(pin)
    return cell


def read_libraries(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            top = parse(handle.read(), path)
        for library in top.find("library"):
            for group in library.find("cell"):
                cell = read_cell(library, group)
                cells.setdefault(cell.name, cell)
    if not cells:
        raise LibertyError("no cell in {}".format(" ".join(paths)))
    return cells
