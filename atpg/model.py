from collections import defaultdict, deque
from dataclasses import dataclass, field

import numpy as np

from atpg.cells import BUF, CONST0, CONST1, CONSTX, MUX, build_template, clock_passing, clock_pins


@dataclass
class Wire:
    name: str
    driver: tuple = None
    loads: list = field(default_factory=list)


@dataclass
class Model:
    names: list
    op: np.ndarray
    out: np.ndarray
    first: np.ndarray
    fanin: np.ndarray
    sources: list
    inputs: dict
    flops: list
    observed: list
    observed_kind: list
    observed_label: list
    clock: np.ndarray
    pins: dict
    ports: dict
    xsources: dict
    templates: dict
    instances: dict
    macro_inputs: list
    physical: dict
    macros: dict
    wires: dict = None
    clock_ports: list = None
    cells: dict = None
    macro_pins: dict = None
    bidirectional_off: dict = None

    @property
    def nets(self):
        return len(self.names)

    @property
    def state_pairs(self):
        return [(f["q"], f["next"]) for f in self.flops if f["chain"] is not None]


def connection_bits(instance, cell):
    for pin, nets in instance.pins.items():
        if pin not in cell.pins:
            raise ValueError(f"{instance.name}: {cell.name} has no pin {pin}")
        width = cell.pins[pin].width
        if width == 1:
            yield pin, nets[0] if nets else None
        else:
            for position, net in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - position}]", net


class Builder:
    def __init__(self, netlist, cells, protocol, chains):
        self.netlist = netlist
        self.cells = cells
        self.protocol = protocol
        self.chains = chains
        self.names = []
        self.gates = []
        self.clock_net = []
        self.port_direction = {bit: d for bit, d in netlist.port_bits}

    def net(self, name, clock=False):
        self.names.append(name)
        self.clock_net.append(clock)
        return len(self.names) - 1

    def gate(self, op, inputs, out):
        self.gates.append((op, out, inputs))
        return out

    def classify(self):
        self.kind = {}
        self.physical = defaultdict(int)
        self.macros = defaultdict(int)
        ports = set(self.port_direction)
        used = {n for instance in self.netlist.instances if instance.master in self.cells
                for bits in instance.pins.values() for n in bits}

        # cells without Liberty, such as bond pads, are physical when they touch only ports
        # and nets that no Liberty cell uses
        for instance in self.netlist.instances:
            cell = self.cells.get(instance.master)
            if cell is None:
                nets = {n for bits in instance.pins.values() for n in bits}
                if all(n in ports or n not in used for n in nets):
                    self.kind[instance.name] = "physical"
                    self.physical[instance.master] += 1
                    continue
                raise ValueError(f"no Liberty cell {instance.master} for {instance.name}")
            if cell.physical:
                self.kind[instance.name] = "physical"
                self.physical[instance.master] += 1
            elif cell.macro or self.protocol.is_macro(instance.master):
                self.kind[instance.name] = "macro"
                self.macros[instance.master] += 1
            else:
                self.kind[instance.name] = "logic"

    def collect_wires(self):
        wires = {}

        def wire(name):
            if name not in wires:
                wires[name] = Wire(name)
            return wires[name]

        for bit, direction in self.netlist.port_bits:
            if direction == "input":
                wire(bit).driver = ("port", bit)
            else:
                wire(bit).loads.append(("port", bit))

        for index, instance in enumerate(self.netlist.instances):
            kind = self.kind[instance.name]
            if kind == "physical":
                continue
            cell = self.cells[instance.master]
            for pin, net in connection_bits(instance, cell):
                if net is None or net.startswith("1'b"):
                    continue
                base = pin.split("[")[0]
                direction = cell.pins[base].direction
                if direction == "input":
                    wire(net).loads.append((index, pin))
                else:
                    w = wire(net)
                    if w.driver is not None:
                        raise ValueError(f"net {net} has two drivers: {w.driver} and {instance.name}/{pin}")
                    w.driver = (index, pin)
        self.wires = wires

    def clock_network(self):
        instances = self.netlist.instances
        passing = {}
        endpoints = {}
        for index, instance in enumerate(instances):
            if self.kind[instance.name] == "physical":
                continue
            cell = self.cells[instance.master]
            passing[index] = clock_passing(cell) if self.kind[instance.name] == "logic" else {}
            endpoints[index] = clock_pins(cell)

        # ports that reach a clock pin through clock-passing cells
        roots = set()
        seen = set()
        work = [net for index, instance in enumerate(instances) if index in endpoints
                for pin, net in connection_bits(instance, self.cells[instance.master])
                if net and pin in endpoints[index]]
        while work:
            name = work.pop()
            if name in seen or name not in self.wires:
                continue
            seen.add(name)
            driver = self.wires[name].driver
            if driver is None:
                continue
            if driver[0] == "port":
                roots.add(driver[1])
                continue
            index, pin = driver
            for entry, (output, _) in passing[index].items():
                if output == pin:
                    net = instances[index].pins.get(entry)
                    if net:
                        work.append(net[0])
        self.clock_ports = sorted(roots)

        # forward from those ports, with the inversion parity of every net
        parity = {}
        work = deque((port, 0) for port in self.clock_ports)
        errors = []
        while work:
            name, odd = work.popleft()
            if name in parity:
                if parity[name] != odd:
                    errors.append(f"clock net {name} is reached with both polarities")
                continue
            parity[name] = odd
            for load in self.wires[name].loads:
                if load[0] == "port":
                    if load[1] not in self.protocol.masked:
                        errors.append(f"clock net {name} reaches output {load[1]}, which is not masked")
                    continue
                index, pin = load
                instance = instances[index]
                if pin in passing[index]:
                    output, inverting = passing[index][pin]
                    net = instance.pins.get(output)
                    if net:
                        work.append((net[0], odd ^ inverting))
                elif pin in endpoints[index]:
                    cell = self.cells[instance.master]
                    if (cell.flop or cell.clock_gate) and odd:
                        errors.append(f"clock of {instance.name}/{pin} has an odd number of inversions")
                else:
                    errors.append(f"clock net {name} reaches data pin {instance.name}/{pin}")
        if errors:
            raise ValueError("clock network: " + "; ".join(sorted(set(errors))[:20]))
        self.clock_wires = parity
        self.passing = passing
        self.endpoints = endpoints

    def template(self, index):
        instance = self.netlist.instances[index]
        cell = self.cells[instance.master]
        pins = dict(instance.pins)
        pulse, zero = set(), set()
        for pin in self.endpoints[index] | set(self.passing[index]):
            net = pins.get(pin)
            on_clock = bool(net) and net[0] in self.clock_wires
            if pin in self.passing[index]:
                output, _ = self.passing[index][pin]
                out_net = pins.get(output)
                if out_net and out_net[0] in self.clock_wires:
                    (pulse if on_clock else zero).add(pin)
            elif on_clock:
                pulse.add(pin)
            else:
                zero.add(pin)
        key = (cell.name, frozenset(pulse), frozenset(zero))
        if key not in self.templates:
            self.templates[key] = build_template(cell, frozenset(pulse), frozenset(zero))
        return self.templates[key]

    def build(self):
        self.classify()
        self.collect_wires()
        self.clock_network()
        instances = self.netlist.instances
        self.templates = {}
        self.xsources = {}
        sources = []
        inputs = {}

        # wire stems
        stem = {}
        for name in sorted(self.wires):
            stem[name] = self.net(name, name in self.clock_wires)

        # ports
        ports = {}
        for bit, direction in self.netlist.port_bits:
            if direction == "input":
                source = self.net(f"{bit}~source", bit in self.clock_wires)
                sources.append(source)
                inputs[bit] = source
                self.gate(BUF, [source], stem[bit])

        # the tester's drive of a bidirectional pin, which the pad passes where its driver is off
        drives = {}
        if self.protocol.capture_drive:
            for bit in self.protocol.bidirectional:
                drives[bit] = self.net(f"{bit}~drive")
                sources.append(drives[bit])
                inputs[bit] = drives[bit]
        self.bidirectional_off = {}
        self.strobe_net = {}

        # load pins, with a branch of its own where a wire has several loads
        load_net = {}
        for name in sorted(self.wires):
            wire = self.wires[name]
            if len(wire.loads) == 1:
                load_net[wire.loads[0]] = stem[name]
            else:
                for load in wire.loads:
                    label = f"{load[1]}" if load[0] == "port" else f"{instances[load[0]].name}/{load[1]}"
                    branch = self.net(f"{name}->{label}", name in self.clock_wires)
                    self.gate(BUF, [stem[name]], branch)
                    load_net[load] = branch
        for bit, direction in self.netlist.port_bits:
            if direction != "input":
                ports[bit] = load_net[("port", bit)]
            else:
                ports[bit] = stem[bit]

        # undriven wires read unknown
        for name in sorted(self.wires):
            if self.wires[name].driver is None:
                self.gate(CONSTX, [], stem[name])
                self.xsources[stem[name]] = ("undriven", name)

        flops = []
        pins = {}
        macro_inputs = []
        self.macro_pins = {}
        kept = {}
        for index, instance in enumerate(instances):
            kind = self.kind[instance.name]
            if kind == "physical":
                continue
            cell = self.cells[instance.master]
            connections = dict(connection_bits(instance, cell))
            if kind == "macro":
                pin_nets = self.macro_pins.setdefault(instance.name, {"master": instance.master})
                for pin, net in connections.items():
                    if net is None:
                        continue
                    direction = cell.pins[pin.split("[")[0]].direction
                    if net.startswith("1'b"):
                        if direction == "input":
                            tied = self.net(f"{instance.name}/{pin}~{net}")
                            self.gate({"1'b0": CONST0, "1'b1": CONST1}.get(net, CONSTX), [], tied)
                            pin_nets[pin] = tied
                        continue
                    if direction == "input":
                        macro_inputs.append(load_net[(index, pin)])
                        pin_nets[pin] = load_net[(index, pin)]
                    else:
                        self.gate(CONSTX, [], stem[net])
                        self.xsources[stem[net]] = ("macro", f"{instance.name}/{pin}")
                        pin_nets[pin] = stem[net]
                continue

            template = self.template(index)
            kept[instance.name] = (index, template)
            local = [None] * template.locals
            for position, pin in enumerate(template.pins):
                net = connections.get(pin)
                direction = cell.pins[pin].direction
                if direction == "input":
                    if net is None:
                        local[position] = self.net(f"{instance.name}/{pin}~open")
                        self.gate(CONSTX, [], local[position])
                        self.xsources[local[position]] = ("floating", f"{instance.name}/{pin}")
                    elif net.startswith("1'b"):
                        local[position] = self.net(f"{instance.name}/{pin}~{net}")
                        op = {"1'b0": CONST0, "1'b1": CONST1}.get(net, CONSTX)
                        self.gate(op, [], local[position])
                    else:
                        local[position] = load_net[(index, pin)]
                else:
                    if net is None or net.startswith("1'b"):
                        local[position] = self.net(f"{instance.name}/{pin}~open")
                    else:
                        local[position] = stem[net]
                pins[(instance.name, pin)] = local[position]

            if template.state is not None:
                flop = {"name": instance.name, "chain": None, "position": None}
                local[template.state] = self.net(f"{instance.name}~state")
                flop["q"] = local[template.state]
                flops.append(flop)
            for position in range(len(template.pins), template.locals):
                if local[position] is None:
                    local[position] = self.net(f"{instance.name}~{position}")
            # where the tester may drive, the pad's wire takes the drive while the chip's driver is
            # off, and the strobe sees the chip's side alone
            driven = {}
            for pin, (off, unknown) in template.tristate.items():
                net = connections.get(pin)
                if net in drives:
                    driven[template.pins.index(pin)] = (net, unknown)
                    self.bidirectional_off[net] = (off, local)
            for op, out, ins in template.gates:
                if out in driven and op == MUX and ins[2] == driven[out][1]:
                    bit = driven[out][0]
                    seen = self.net(f"{bit}~chip")
                    self.gate(op, [local[i] for i in ins], seen)
                    self.strobe_net[bit] = seen
                    self.gate(MUX, [local[ins[0]], local[ins[1]], drives[bit]], local[out])
                    continue
                self.gate(op, [local[i] for i in ins], local[out])
            if template.state is not None:
                flop["next"] = local[template.next]
                flop["reset"] = cell.flop["clear"] is not None

        # chain order, sources of the scan cells, and unknown state elsewhere
        by_name = {f["name"]: f for f in flops}
        for chain_index, chain in enumerate(self.chains):
            for position, name in enumerate(chain["cells"]):
                if name not in by_name:
                    raise ValueError(f"chain {chain['name']}: {name} is not a flop of the netlist")
                flop = by_name[name]
                if flop["chain"] is not None:
                    raise ValueError(f"{name} is in two chains")
                flop["chain"], flop["position"] = chain_index, position
        scan = sorted((f for f in flops if f["chain"] is not None), key=lambda f: (f["chain"], f["position"]))
        for flop in scan:
            sources.append(flop["q"])
        for flop in flops:
            if flop["chain"] is None:
                self.gate(CONSTX, [], flop["q"])
                self.xsources[flop["q"]] = ("uninitialised", flop["name"])

        observed, kind, label = [], [], []
        for flop in scan:
            observed.append(flop["next"])
            kind.append(0)
            label.append(("cell", flop["chain"], flop["position"]))
        for bit in sorted(self.protocol.strobed):
            observed.append(self.strobe_net.get(bit, ports[bit]))
            kind.append(1)
            label.append(("output", bit))

        return self.finish(sources, inputs, scan, observed, kind, label, pins, ports, kept,
                           macro_inputs)

    def finish(self, sources, inputs, scan, observed, kind, label, pins, ports, kept, macro_inputs):
        order = gate_order(self.gates, self.names, sources, "the model")

        op = np.array([self.gates[g][0] for g in order], dtype=np.uint8)
        out = np.array([self.gates[g][1] for g in order], dtype=np.int32)
        lengths = [len(self.gates[g][2]) for g in order]
        first = np.zeros(len(order) + 1, dtype=np.int32)
        first[1:] = np.cumsum(lengths)
        fanin = np.array([n for g in order for n in self.gates[g][2]], dtype=np.int32)

        return Model(
            names=self.names, op=op, out=out, first=first, fanin=fanin,
            sources=sources, inputs=inputs, flops=scan, observed=observed, observed_kind=kind,
            observed_label=label, clock=np.array(self.clock_net, dtype=bool), pins=pins,
            ports=ports, xsources=self.xsources, templates=kept, instances=dict(self.kind),
            macro_inputs=macro_inputs, physical=dict(self.physical), macros=dict(self.macros),
            wires=self.wires, clock_ports=self.clock_ports, cells=self.cells,
            macro_pins=self.macro_pins,
            bidirectional_off={bit: local[off] for bit, (off, local) in self.bidirectional_off.items()})


def gate_order(gates, names, sources, what):
    count = len(names)
    driver = np.full(count, -1, dtype=np.int64)
    for g, (op, out, ins) in enumerate(gates):
        if driver[out] >= 0:
            raise ValueError(f"net {names[out]} is driven twice in {what}")
        driver[out] = g
    source_set = set(sources)
    for net in range(count):
        if driver[net] < 0 and net not in source_set:
            raise ValueError(f"net {names[net]} has no driver in {what}")

    # topological order of the gates
    pending = np.zeros(len(gates), dtype=np.int64)
    users = defaultdict(list)
    for g, (op, out, ins) in enumerate(gates):
        for net in set(ins):
            if driver[net] >= 0:
                pending[g] += 1
                users[net].append(g)
    ready = deque(g for g in range(len(gates)) if pending[g] == 0)
    order = []
    while ready:
        g = ready.popleft()
        order.append(g)
        for user in users[gates[g][1]]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(gates):
        stuck = [names[gates[g][1]] for g in range(len(gates)) if pending[g] > 0]
        raise ValueError(f"combinational loop in {what} through {len(stuck)} nets, for one {stuck[0]}")
    return order


def build_model(netlist, cells, protocol, chains):
    if netlist.assigns:
        raise ValueError("netlist has assign statements, which the reader does not model")
    return Builder(netlist, cells, protocol, chains).build()
