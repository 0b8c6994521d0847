import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Netlist:
    module: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(32))]
    width, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        digits = bin(int(digits))[2:]
        bits_per = 1
    bits = []
    for digit in digits:
        if digit in "xz":
            bits.extend(["1'bx"] * bits_per)
        else:
            bits.extend(f"1'b{b}" for b in format(int(digit, 16), f"0{bits_per}b"))
    width = int(width) if width else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Reader:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.items.append((kind, value))
        self.position = 0
        self.vectors = {}

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return bit_names(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.vectors:
            return bit_names(value, self.vectors[value])
        return [value]

    def module(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        netlist = Netlist(self.take())
        self.take("(")
        while self.peek() != ")":
            value = self.take()
            if value != ",":
                netlist.ports.append(value)
        self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                bounds = self.bounds()
                names = []
                while self.peek() != ";":
                    value = self.take()
                    if value != ",":
                        names.append(value)
                self.take(";")
                for name in names:
                    if bounds is not None:
                        self.vectors[name] = bounds
                    if keyword != "wire":
                        netlist.directions[name] = (keyword, bounds)
            elif keyword == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                netlist.assigns.extend(zip(target, source))
            else:
                netlist.instances.append(self.instance(keyword))
        return netlist

    def instance(self, master):
        if self.peek() == "#":
            raise ValueError(f"netlist: parameters on {master} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(master, name, pins)


def read_verilog(path):
    with open(path) as handle:
        netlist = Reader(handle.read()).module()
    bits = []
    for port in netlist.ports:
        direction, bounds = netlist.directions[port]
        bits.extend((bit, direction) for bit in bit_names(port, bounds))
    netlist.port_bits = bits
    return netlist
