"""Reader of structural Verilog netlists, flattened to bit-level nets across hierarchical instances."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.X)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        text = COMMENTS.sub(" ", text)
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            gap = text[position:match.start()]
            if gap.strip():
                raise NetlistError(f"unexpected text {gap.strip()[:40]!r}")
            position = match.end()
            self.tokens.append(match.group(0).strip() if match.lastgroup == "escaped" else match.group(0))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r} at token {self.position}, found {token!r}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        span = None
        if self.peek() == "[":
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
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"parameters on instance of {master} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).modules())
    return modules


class Flat:
    """Leaf cells of one top module, with nets joined across hierarchical instances."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.top = modules[top]
        self.parent = []
        self.ids = {}
        self.cells = []
        self.expand(self.top, "")
        self.net_pins = {}
        for index, (master, name, pins) in enumerate(self.cells):
            for pin, bits in pins.items():
                for bit in bits:
                    self.net_pins.setdefault(self.find(bit), []).append((index, pin))

    def node(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.ids[key]

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def key(self, prefix, bit):
        # Constants are never joined, so each use is a node of its own
        if bit.startswith("'"):
            return self.node(f"{bit}#{len(self.parent)}")
        return self.node(prefix + bit)

    def expand(self, module, prefix):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(self.key(prefix, first), self.key(prefix, second))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for a port of {len(inner)}")
                    for outer_bit, inner_bit in zip(bits, inner):
                        self.join(self.key(prefix, outer_bit), self.key(path + "/", inner_bit))
                self.expand(child, path + "/")
            else:
                self.cells.append((master, path, {pin: [self.key(prefix, bit) for bit in bits]
                                                  for pin, bits in pins.items()}))

    def port_net(self, bit):
        if bit not in self.ids:
            raise NetlistError(f"no port {bit}")
        return self.find(self.ids[bit])

    def loads(self, net):
        return self.net_pins.get(self.find(net), [])
