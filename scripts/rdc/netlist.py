"""Flat gate-level Verilog: ports, nets and cell instances, bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.S | re.X)

CONST0 = "1'b0"
CONST1 = "1'b1"


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += match.group().count("\n")
    if position != len(text):
        raise NetlistError("{}:{}: cannot read {!r}".format(path, line, text[position:position + 40].split("\n")[0]))
    return tokens


def constant_bits(text, line, path):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:]
    if any(digit in "xXzZ?" for digit in digits):
        raise NetlistError("{}:{}: unknown constant {}".format(path, line, text))
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [CONST1 if value >> bit & 1 else CONST0 for bit in range(width - 1, -1, -1)]


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    first, last = bounds
    step = -1 if first >= last else 1
    return ["{}[{}]".format(name, bit) for bit in range(first, last + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0
        self.netlist = Netlist()

    def peek(self, offset=0):
        index = self.position + offset
        if index >= len(self.tokens):
            return ("end", None, self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[index]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def error(self, message, token=None):
        token = token or self.peek()
        return NetlistError("{}:{}: {}".format(self.path, token[2], message))

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise self.error("expected {!r}, found {!r}".format(value, token[1]), token)
        return token

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise self.error("expected an index, found {!r}".format(token[1]), token)
        return int(token[1])

    def parse(self):
        token = self.take()
        if token[1] != "module":
            raise self.error("expected a module", token)
        self.netlist.module = self.take()[1]
        if self.peek()[1] == "#":
            raise self.error("module parameters are not read")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise self.error("ANSI port declarations are not read")
                self.take()
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[0] != "name":
                raise self.error("cannot read {!r}".format(token[1]))
            if token[1] in ("input", "output", "wire"):
                self.declaration()
            elif token[1] == "assign":
                self.assign()
            elif token[1] in ("inout", "tri", "supply0", "supply1", "reg", "parameter", "always", "initial",
                              "module", "function", "task", "generate", "defparam"):
                raise self.error("{} is not read in a gate-level netlist".format(token[1]))
            else:
                self.instance()
        if self.peek()[0] != "end":
            raise self.error("only one flat module is read")
        return self.netlist

    def declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            first = self.integer()
            self.expect(":")
            last = self.integer()
            self.expect("]")
            bounds = (first, last)
        while True:
            token = self.take()
            if token[0] != "name":
                raise self.error("expected a name, found {!r}".format(token[1]), token)
            self.netlist.ranges[token[1]] = bounds
            if kind == "input":
                self.netlist.inputs.extend(bit_names(token[1], bounds))
            elif kind == "output":
                self.netlist.outputs.extend(bit_names(token[1], bounds))
            separator = self.take()
            if separator[1] == ";":
                break
            if separator[1] != ",":
                raise self.error("expected ',' or ';', found {!r}".format(separator[1]), separator)

    def expression(self):
        token = self.take()
        if token[1] == "{":
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take()
                inner = self.expression_list("}")
                self.expect("}")
                return inner * count
            bits = self.expression_list("}")
            self.expect("}")
            return bits
        if token[0] == "number":
            return constant_bits(token[1], token[2], self.path)
        if token[0] != "name":
            raise self.error("cannot read expression at {!r}".format(token[1]), token)
        name = token[1]
        if self.peek()[1] == "[":
            self.take()
            first = self.integer()
            if self.peek()[1] == ":":
                self.take()
                last = self.integer()
                self.expect("]")
                return bit_names(name, (first, last))
            self.expect("]")
            return ["{}[{}]".format(name, first)]
        if name not in self.netlist.ranges:
            self.netlist.ranges[name] = None
        return bit_names(name, self.netlist.ranges[name])

    def expression_list(self, closing):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == closing:
                return bits
            raise self.error("expected ',' or {!r}, found {!r}".format(closing, self.peek()[1]))

    def assign(self):
        start = self.take()
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            raise self.error("assign of {} bits from {} bits".format(len(target), len(source)), start)
        self.netlist.assigns.extend(zip(target, source))

    def instance(self):
        master = self.take()
        if self.peek()[1] == "#":
            raise self.error("instance parameters are not read")
        name = self.take()
        if name[0] != "name":
            raise self.error("expected an instance name after {}".format(master[1]), name)
        instance = Instance(master[1], name[1], master[2])
        self.expect("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise self.error("{} {}: only named connections are read".format(master[1], name[1]))
            self.take()
            pin = self.take()
            self.expect("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression()
            self.expect(")")
            if pin[1] in instance.pins:
                raise self.error("{}: pin {} connected twice".format(name[1], pin[1]), pin)
            instance.pins[pin[1]] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        self.netlist.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    if not tokens:
        raise NetlistError("{}: empty netlist".format(path))
    return Parser(tokens, path).parse()
