# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

# A constant bit, written as the net name that the trace reports
CONSTANT = re.compile(r"^\d*'[sS]?[bB]([01xXzZ])$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            if match.group() == "`":
                raise NetlistError("compiler directive in netlist")
            raise NetlistError(f"unexpected character {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        result = []
        for port in self.ports:
            result.extend(self.bits(port))
        return result


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def integer(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def reference(self, module):
        """A net expression as a list of bit names, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            text = self.take()
            constant = CONSTANT.match(text)
            if not constant:
                width, _, digits = text.partition("'")
                digits = digits.lstrip("sS")
                if digits[0] in "bB" and width:
                    return [f"1'b{bit}" for bit in digits[1:].replace("_", "").zfill(int(width))]
                raise NetlistError(f"constant {text} is not a bit")
            return [f"1'b{constant.group(1).lower()}"]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            if self.peek() == ":":
                self.take(":")
                lsb = self.integer()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        bus = None
        if self.peek() == "[":
            bus = self.range()
        while True:
            name = self.identifier()
            if bus is not None:
                module.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"bad declaration of {name} in {module.name}")

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {master} in {module.name}")
        inst = Instance(master, self.identifier())
        self.take("(")
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek() == ")" else self.reference(module)
                self.take(")")
                inst.pins[pin] = bits
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
        self.take(")")
        self.take(";")
        module.instances.append(inst)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value in ("input", "output", "inout", "wire", "logic", ","):
                    continue
                if value == "[":
                    raise NetlistError(f"ANSI port list in {module.name} is not read")
                module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.reference(module)
                self.take("=")
                right = self.reference(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                master = self.identifier()
                self.instance(module, master)

    def modules(self):
        result = {}
        while self.position < len(self.tokens):
            module = self.module()
            result[module.name] = module
        return result


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    try:
        return Parser(tokenize(text)).modules()
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None


# Pin directions of library cells, read from their simulation models
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
CELL_OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in CELL_MODULE.finditer(text):
            names = set()
            for declaration in CELL_OUTPUT.finditer(match.group(3)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs
