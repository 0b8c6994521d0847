from collections import Counter, defaultdict
from dataclasses import dataclass
from itertools import product

import numpy as np

from atpg.cells import AND, BUF, CONST0, CONST1, CONSTX, MUX, NAND, NOR, NOT, OR, XNOR, XOR

X = 2


@dataclass
class Fault:
    site: str
    stuck: int
    net: int
    forced: int
    unit: str
    output: bool


def unit_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:2]) if len(parts) >= 3 else "top"


def unit_map(model, netlist):
    # registers and kept cells carry their unit in their names; the flat-named logic of synthesis
    # and layout takes the unit of most of its readers, failing that of most of its drivers, and
    # the pad cells stay at the top
    outputs = {}
    inputs = {}
    label = {}
    for instance in netlist.instances:
        if instance.name not in model.templates or instance.master.startswith("sg13g2_IOPad"):
            continue
        template = model.templates[instance.name][1]
        outputs[instance.name] = [n for pin in template.outputs for n in instance.pins.get(pin, [])]
        inputs[instance.name] = [n for pin in template.inputs for n in instance.pins.get(pin, [])]
        if unit_of(instance.name) != "top":
            label[instance.name] = unit_of(instance.name)
    drivers = {n: name for name, nets in outputs.items() for n in nets}
    readers = defaultdict(list)
    for name, nets in inputs.items():
        for n in nets:
            readers[n].append(name)
    logic = sorted(name for name in outputs if name not in label)
    for side in ("readers", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in logic:
                if name in label:
                    continue
                if side == "readers":
                    near = [label[r] for n in outputs[name] for r in readers[n] if r in label]
                else:
                    near = [label[drivers[n]] for n in inputs[name] if n in drivers and drivers[n] in label]
                if near:
                    tally = Counter(near)
                    label[name] = min(tally, key=lambda unit: (-tally[unit], unit))
                    changed = True
    return label


def evaluate_gate(op, values):
    if op == BUF:
        return values[0]
    if op == NOT:
        return X if values[0] == X else 1 - values[0]
    if op in (AND, NAND):
        result = 0 if 0 in values else (X if X in values else 1)
        return result if op == AND or result == X else 1 - result
    if op in (OR, NOR):
        result = 1 if 1 in values else (X if X in values else 0)
        return result if op == OR or result == X else 1 - result
    if op in (XOR, XNOR):
        if X in values:
            return X
        result = sum(values) % 2
        return result if op == XOR else 1 - result
    if op == MUX:
        select, low, high = values
        if select == X:
            return low if low == high else X
        return high if select else low
    return {CONST0: 0, CONST1: 1, CONSTX: X}[op]


def cell_behaviour(template, forced_pin=None, forced_value=None):
    inputs = list(template.inputs)
    positions = [template.local(p) for p in inputs]
    if template.state is not None:
        positions.append(template.state)
    outputs = [template.local(p) for p in template.outputs]
    if template.next is not None:
        outputs.append(template.next)
    forced_local = template.local(forced_pin) if forced_pin is not None else None
    rows = []
    for combination in product((0, 1), repeat=len(positions)):
        values = [X] * template.locals
        for position, value in zip(positions, combination):
            values[position] = value
        if forced_local is not None:
            values[forced_local] = forced_value
        for op, out, ins in template.gates:
            values[out] = evaluate_gate(op, [values[i] for i in ins])
            if out == forced_local:
                values[out] = forced_value
        rows.append(tuple(values[o] for o in outputs))
    return tuple(rows)


def cell_classes(template, forced):
    good = cell_behaviour(template)
    groups = defaultdict(list)
    for pin in template.pins:
        for stuck in (0, 1):
            behaviour = cell_behaviour(template, pin, forced[pin, stuck])
            if behaviour != good:
                groups[behaviour].append((pin, stuck))
    return [g for g in groups.values() if len(g) > 1]


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b < a:
                a, b = b, a
            self.parent[b] = a


def fault_list(model, units=None):
    units = units or {}
    faults = []
    index = {}
    for instance in sorted(model.templates):
        position, template = model.templates[instance]
        for pin in template.pins:
            net = model.pins[(instance, pin)]
            for stuck in (0, 1):
                forced = 0 if model.clock[net] else stuck
                index[(instance, pin, stuck)] = len(faults)
                faults.append(Fault(f"{instance}/{pin}", stuck, net, forced, units.get(instance, unit_of(instance)),
                                    pin in template.outputs))
    for port in sorted(model.ports):
        net = model.ports[port]
        for stuck in (0, 1):
            forced = 0 if model.clock[net] else stuck
            faults.append(Fault(port, stuck, net, forced, "top", False))
    return faults, index


def collapse(model, faults, index):
    union = UnionFind(len(faults))
    by_site = {}
    for number, fault in enumerate(faults):
        key = (fault.net, fault.forced)
        if key in by_site:
            union.union(by_site[key], number)
        else:
            by_site[key] = number

    cache = {}
    for instance in sorted(model.templates):
        position, template = model.templates[instance]
        forced = {(pin, stuck): faults[index[(instance, pin, stuck)]].forced
                  for pin in template.pins for stuck in (0, 1)}
        key = (id(template), tuple(sorted(forced.items())))
        if key not in cache:
            cache[key] = cell_classes(template, forced)
        for group in cache[key]:
            first = index[(instance, *group[0])]
            for pin, stuck in group[1:]:
                union.union(first, index[(instance, pin, stuck)])

    roots = sorted({union.find(i) for i in range(len(faults))})
    number = {root: k for k, root in enumerate(roots)}
    class_of = np.array([number[union.find(i)] for i in range(len(faults))], dtype=np.int64)
    members = defaultdict(list)
    for i, k in enumerate(class_of):
        members[int(k)].append(i)

    # an output pin fault represents its class where there is one
    representative = []
    for k in range(len(roots)):
        group = members[k]
        outputs = [i for i in group if faults[i].output]
        representative.append(outputs[0] if outputs else group[0])
    return class_of, representative


def fanout_lists(model):
    users = defaultdict(list)
    for g in range(len(model.op)):
        for i in range(model.first[g], model.first[g + 1]):
            users[int(model.fanin[i])].append(g)
    return users


def backward_reach(model, targets):
    driver = np.full(model.nets, -1, dtype=np.int64)
    driver[model.out] = np.arange(len(model.out))
    reached = np.zeros(model.nets, dtype=bool)
    work = [t for t in targets]
    reached[work] = True
    while work:
        net = work.pop()
        g = driver[net]
        if g < 0:
            continue
        for i in range(model.first[g], model.first[g + 1]):
            n = model.fanin[i]
            if not reached[n]:
                reached[n] = True
                work.append(n)
    return reached


def forward_reach(model, starts, users):
    reached = np.zeros(model.nets, dtype=bool)
    work = list(starts)
    reached[work] = True
    while work:
        net = work.pop()
        for g in users.get(net, ()):
            out = model.out[g]
            if not reached[out]:
                reached[out] = True
                work.append(out)
    return reached


def structural_classes(model, faults, representative, constants, ties=None):
    # a site that only the protocol's held pins keep at its stuck value is blocked by the
    # protocol, not tied; ties are the constants with every input unknown
    ties = constants if ties is None else ties
    users = fanout_lists(model)
    observed = backward_reach(model, model.observed)
    macro = backward_reach(model, model.macro_inputs)
    controllable = [model.inputs[p] for p in model.inputs] + [f["q"] for f in model.flops]
    controlled = forward_reach(model, controllable, users)
    macro_x = forward_reach(model, [n for n, (kind, _) in model.xsources.items() if kind == "macro"], users)

    result = []
    for rep in representative:
        fault = faults[rep]
        net = fault.net
        if ties[net] == fault.forced:
            result.append(("UD", "tied", "constant"))
        elif not observed[net] and not macro[net]:
            result.append(("UD", "unused", "no path"))
        elif constants[net] == fault.forced:
            result.append(("AU", "protocol", "held constant"))
        elif not observed[net]:
            result.append(("AU", "macro", "sram inputs"))
        elif not controlled[net] and constants[net] == X and macro_x[net]:
            result.append(("AU", "macro", "sram outputs"))
        else:
            result.append(None)
    return result
