import re
from dataclasses import dataclass, field

from atpg.logic import parse_function

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
''', re.VERBOSE | re.DOTALL)


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        yield kind, value


def parse_groups(text):
    root = Group("root", [])
    stack = [root]
    statement = []
    for kind, value in tokens(text):
        if kind == "punct" and value == "{":
            name = statement[0][1]
            args = [v for k, v in statement[1:] if not (k == "punct" and v in "(),")]
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            statement = []
        elif kind == "punct" and value == "}":
            if statement:
                store(stack[-1], statement)
                statement = []
            stack.pop()
        elif kind == "punct" and value == ";":
            if statement:
                store(stack[-1], statement)
            statement = []
        else:
            statement.append((kind, value))
    return root


def store(group, statement):
    name = statement[0][1]
    if len(statement) >= 3 and statement[1] == ("punct", ":"):
        group.attributes[name] = " ".join(v for _, v in statement[2:])
    else:
        group.attributes[name] = [v for k, v in statement[1:] if not (k == "punct" and v in "(),")]


@dataclass
class Pin:
    name: str
    direction: str
    function: object = None
    three_state: object = None
    clock: bool = False
    width: int = 1


@dataclass
class Cell:
    name: str
    pins: dict
    flop: dict = None
    clock_gate: dict = None
    macro: bool = False
    physical: bool = False
    scan_pins: dict = None

    @property
    def inputs(self):
        return [p for p in self.pins.values() if p.direction == "input"]

    @property
    def outputs(self):
        return [p for p in self.pins.values() if p.direction in ("output", "inout")]


def bus_widths(library):
    widths = {}
    for group in library.children("type"):
        low = int(group.attributes.get("bit_from", "0"))
        high = int(group.attributes.get("bit_to", "0"))
        widths[group.args[0]] = abs(high - low) + 1
    return widths


def read_cell(group, widths):
    pins = {}
    for pin_group in group.children("pin"):
        add_pin(pins, pin_group, pin_group.args[0], 1)
    for bus in group.children("bus"):
        width = widths.get(bus.attributes.get("bus_type", ""), 1)
        direction = bus.attributes.get("direction")
        pin = add_pin(pins, bus, bus.args[0], width)
        if pin is not None and direction:
            pin.direction = direction

    macro = bool(group.children("memory"))
    flop = None
    for ff in group.children("ff"):
        flop = {
            "state": ff.args[0],
            "inverted": ff.args[1] if len(ff.args) > 1 else None,
            "clocked_on": parse_function(ff.attributes["clocked_on"]),
            "next_state": parse_function(ff.attributes["next_state"]),
            "clear": parse_function(ff.attributes["clear"]) if "clear" in ff.attributes else None,
            "preset": parse_function(ff.attributes["preset"]) if "preset" in ff.attributes else None,
        }
    clock_gate = None
    if "clock_gating_integrated_cell" in group.attributes:
        clock_gate = {"clock": None, "enable": [], "output": None}
        for pin_group in group.children("pin"):
            attributes = pin_group.attributes
            if attributes.get("clock_gate_clock_pin") == "true":
                clock_gate["clock"] = pin_group.args[0]
            if attributes.get("clock_gate_enable_pin") == "true":
                clock_gate["enable"].append(pin_group.args[0])
            if attributes.get("clock_gate_test_pin") == "true":
                clock_gate["enable"].append(pin_group.args[0])
            if attributes.get("clock_gate_out_pin") == "true":
                clock_gate["output"] = pin_group.args[0]

    scan_pins = {}
    for test in group.children("test_cell"):
        for pin_group in test.children("pin"):
            signal = pin_group.attributes.get("signal_type")
            if signal:
                scan_pins[signal] = pin_group.args[0]

    logic = flop is not None or clock_gate is not None or any(
        p.function is not None for p in pins.values())
    return Cell(group.args[0], pins, flop, clock_gate, macro, not (logic or macro), scan_pins)


def add_pin(pins, group, name, width):
    attributes = group.attributes
    direction = attributes.get("direction", "").strip('"')
    if "[" in name or direction not in ("input", "output", "inout"):
        return None
    function = attributes.get("function")
    three_state = attributes.get("three_state")
    pin = Pin(name, direction,
              parse_function(function) if function else None,
              parse_function(three_state) if three_state else None,
              attributes.get("clock") == "true",
              width)
    pins[name] = pin
    return pin


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = parse_groups(handle.read())
        for library in root.children("library"):
            widths = bus_widths(library)
            for group in library.children("cell"):
                cells[group.args[0]] = read_cell(group, widths)
    return cells
