from dataclasses import dataclass, field
from itertools import product

from atpg.logic import evaluate, substitute, variables

BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX, CONST0, CONST1, CONSTX = range(12)
NEGATED = {AND: NAND, OR: NOR, XOR: XNOR}


@dataclass
class Template:
    master: str
    pins: list
    inputs: list
    outputs: list
    clock_pins: set
    gates: list = field(default_factory=list)
    locals: int = 0
    state: int = None
    inverted_state: int = None
    next: int = None
    tristate: dict = field(default_factory=dict)

    def local(self, name):
        return self.pins.index(name)


def clock_passing(cell):
    if cell.clock_gate:
        return {cell.clock_gate["clock"]: (cell.clock_gate["output"], False)}
    outputs = [p for p in cell.outputs if p.function is not None]
    if len(outputs) != 1 or outputs[0].three_state is not None or cell.flop:
        return {}
    output = outputs[0]
    names = variables(output.function)
    if len(names) == 1:
        name = names[0]
        table = [evaluate(output.function, {name: v}) for v in (0, 1)]
        if table == [0, 1]:
            return {name: (output.name, False)}
        if table == [1, 0]:
            return {name: (output.name, True)}
        return {}
    if len(names) == 3:
        select = mux_select(output.function, names)
        if select:
            return {name: (output.name, False) for name in names if name != select}
    return {}


def mux_select(tree, names):
    for select in names:
        a0, a1 = [n for n in names if n != select]
        for first, second in ((a0, a1), (a1, a0)):
            if all(evaluate(tree, {select: s, first: x, second: y}) == (y if s else x)
                   for s, x, y in product((0, 1), repeat=3)):
                return select
    return None


def clock_pins(cell):
    pins = set()
    if cell.flop:
        pins.update(variables(cell.flop["clocked_on"]))
    if cell.clock_gate:
        pins.add(cell.clock_gate["clock"])
    if cell.macro:
        pins.update(p.name for p in cell.pins.values() if p.clock)
    return pins


class Emitter:
    def __init__(self, template):
        self.template = template

    def new(self):
        self.template.locals += 1
        return self.template.locals - 1

    def gate(self, op, inputs, target=None):
        out = self.new() if target is None else target
        self.template.gates.append((op, out, list(inputs)))
        return out

    def tree(self, tree, env, target=None):
        kind = tree[0]
        if kind == "var":
            net = env[tree[1]]
            return net if target is None else self.gate(BUF, [net], target)
        if kind == "const":
            return self.gate(CONST1 if tree[1] else CONST0, [], target)
        if kind == "not":
            inner = tree[1]
            if inner[0] == "not":
                return self.tree(inner[1], env, target)
            if inner[0] in ("and", "or", "xor"):
                op = {"and": AND, "or": OR, "xor": XOR}[inner[0]]
                return self.gate(NEGATED[op], [self.tree(t, env) for t in flatten(inner)], target)
            return self.gate(NOT, [self.tree(inner, env)], target)
        mux = mux_parts(tree)
        if mux:
            select, low, high = mux
            return self.gate(MUX, [self.tree(select, env), self.tree(low, env), self.tree(high, env)],
                             target)
        op = {"and": AND, "or": OR, "xor": XOR}[kind]
        return self.gate(op, [self.tree(t, env) for t in flatten(tree)], target)


def flatten(tree):
    items = []
    for item in tree[1]:
        if item[0] == tree[0]:
            items.extend(flatten(item))
        else:
            items.append(item)
    return items


def mux_parts(tree):
    if tree[0] != "or" or len(tree[1]) != 2:
        return None
    first, second = tree[1]
    if first[0] != "and" or second[0] != "and" or len(first[1]) != 2 or len(second[1]) != 2:
        return None
    for select in first[1]:
        negated = ("not", select) if select[0] != "not" else select[1]
        if negated in second[1]:
            high = [t for t in first[1] if t != select][0]
            low = [t for t in second[1] if t != negated][0]
            if select[0] == "not":
                return negated, high, low
            return select, low, high
    return None


def build_template(cell, pulse_pins=frozenset(), zero_pins=frozenset()):
    pins = sorted(cell.pins)
    inputs = [p for p in pins if cell.pins[p].direction == "input"]
    outputs = [p for p in pins if cell.pins[p].direction in ("output", "inout")]
    template = Template(cell.name, pins, inputs, outputs, set(pulse_pins))
    template.locals = len(pins)
    emitter = Emitter(template)
    env = {p: i for i, p in enumerate(pins)}
    for name in zero_pins:
        env[name] = emitter.gate(CONST0, [])

    passing = clock_passing(cell)
    if cell.flop:
        flop = cell.flop
        if flop["clocked_on"][0] != "var":
            raise ValueError(f"{cell.name}: only flops clocked on a rising pin edge are modelled")
        template.state = emitter.new()
        env[flop["state"]] = template.state
        if flop["inverted"]:
            template.inverted_state = emitter.gate(NOT, [template.state])
            env[flop["inverted"]] = template.inverted_state
        pulse = emitter.tree(flop["clocked_on"], env)
        following = emitter.tree(flop["next_state"], env)
        value = emitter.gate(MUX, [pulse, template.state, following])
        # an unknown clock pulse leaves the flop unknown, even where its data equal its state, as
        # the kit's simulation models do behind a clock gate with an unknown enable
        value = emitter.gate(XOR, [value, emitter.gate(XOR, [pulse, pulse])])
        if flop["preset"] is not None:
            value = emitter.gate(OR, [emitter.tree(flop["preset"], env), value])
        if flop["clear"] is not None:
            value = emitter.gate(AND, [emitter.tree(("not", flop["clear"]), env), value])
        template.next = value

    if cell.clock_gate:
        gate = cell.clock_gate
        enable = emitter.gate(OR, [env[p] for p in gate["enable"]])
        emitter.gate(AND, [env[gate["clock"]], enable], env[gate["output"]])

    ordered = [p for p in outputs if cell.pins[p].direction == "inout"]
    ordered += [p for p in outputs if cell.pins[p].direction == "output"]
    for name in ordered:
        pin = cell.pins[name]
        if pin.function is None:
            continue
        function = pin.function
        if pulse_pins and any(out == name and inverting for out, inverting in passing.values()):
            function = strip_inversion(function)
        for zero in zero_pins:
            function = substitute(function, zero, ("const", 0))
        if pin.three_state is not None:
            data = emitter.tree(function, env)
            off = emitter.tree(pin.three_state, env)
            unknown = emitter.gate(CONSTX, [])
            template.tristate[name] = (off, unknown)
            emitter.gate(MUX, [off, data, unknown], env[name])
        else:
            emitter.tree(function, env, env[name])
    return template


def strip_inversion(tree):
    while tree[0] == "not":
        tree = tree[1]
    return tree
