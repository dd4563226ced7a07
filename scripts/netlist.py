"""Reader of flat gate-level Verilog as OpenROAD and Yosys write it: modules, bit-level
ports and nets, instances with their pin connections, and plain assigns."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port names in header order
        self.directions = {}            # port name: input, output, inout
        self.ranges = {}                # vector name: (msb, lsb)
        self.instances = []             # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []               # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions.get(port))
                for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"{self.path}: expected '{value}', found '{item[1]}' at token {self.at}")
        self.at += 1
        return item[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                item = self.take()
                if item in ("input", "output", "inout"):
                    self.declaration(module, item, header=True)
                    continue
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"{self.path}: '{word}' in {module.name} is not a gate-level netlist")
            else:
                self.instance(module, word)

    def declaration(self, module, kind, header=False):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if header:
                    module.ports.append(name)
            following = self.peek()[1]
            if following == "," and header:
                # the next header item may be another port or a new declaration
                self.take(",")
                if self.peek()[1] in ("input", "output", "inout", ")"):
                    return
                continue
            if following == ",":
                self.take(",")
                continue
            if header and following == ")":
                return
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return module.bits(value)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{b}" for b in format(int(text), "032b")]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        value = format(int(digits), "b")
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in value]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            modules.update(Parser(stream.read(), path).modules())
    return modules


class Connectivity:
    """Bit-level connections of one module, with assigns merged into one net."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.pins = defaultdict(list)   # net: [(instance index, pin bit)]
        self.nets = []                  # instance index: {pin bit: net}
        for index, (cell, name, pins) in enumerate(module.instances):
            bits = {}
            for pin, nets in pins.items():
                names = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(names, nets):
                    root = self.find(net)
                    bits[pin_bit] = root
                    self.pins[root].append((index, pin_bit))
            self.nets.append(bits)

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def read_headers(paths):
    """Port names, directions and ranges of every module, for cell models with behaviour inside."""
    modules = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+([\w$]+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            module.ports = [p.strip() for p in match.group(2).split(",") if p.strip()]
            for direction, msb, lsb, name in declaration.findall(match.group(3)):
                module.directions[name] = direction
                if msb:
                    module.ranges[name] = (int(msb), int(lsb))
            modules[module.name] = module
    return modules
