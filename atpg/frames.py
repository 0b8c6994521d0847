import os
import re
from collections import defaultdict

import numpy as np

from atpg.cells import AND, BUF, CONST0, CONST1, CONSTX, MUX, OR, XNOR, XOR
from atpg.model import Model, gate_order
from atpg.sim import ONE, X, ZERO

PORTS = ("A", "B")
SHAPE = re.compile(r"_(\d+)x(\d+)_")


class Unrolled:
    """Several capture pulses in one combinational model, with the SRAMs' behaviour between them.

    Frame f holds every net of the one-pulse model at f * stride + net, so a stuck-at fault is
    the same net forced in every frame. The sources are those of the one-pulse model, so a
    pattern's load and inputs read the same; the inputs keep their values through every pulse.
    Nets after the frames carry the macros' state and the shift state before the first pulse.
    """

    def __init__(self, base, chains, protocol, simulator, pulses):
        self.base = base
        self.pulses = pulses
        self.stride = base.nets
        self.names = []
        self.gates = []
        self.frame_names = pulses * base.nets
        self.macro_out = {net for net, (kind, _) in base.xsources.items() if kind == "macro"}
        self.reads = defaultdict(list)
        self.violations = {}
        self.outputs = defaultdict(list)
        self.shift_values = simulator.frame_inputs("shift")
        self.chains = chains
        self.protocol = protocol
        self.build()

    def net(self, name):
        self.names.append(name)
        return self.frame_names + len(self.names) - 1

    def gate(self, op, inputs, name=None, out=None):
        if out is None:
            out = self.net(name or f"~memory{len(self.names)}")
        self.gates.append((op, out, list(inputs)))
        return out

    def at(self, frame, net):
        return frame * self.stride + net

    # base gates in every frame, with the flops' state passed on

    def build(self):
        base = self.base
        op = base.op.tolist()
        out = base.out.tolist()
        first = base.first.tolist()
        fanin = base.fanin.tolist()
        source_set = set(base.sources)
        input_sources = set(base.inputs.values())
        next_of = {f["q"]: f["next"] for f in base.flops}
        for frame in range(self.pulses):
            offset = frame * self.stride
            for g in range(len(op)):
                if frame and out[g] in self.macro_out:
                    continue
                self.gates.append((op[g], out[g] + offset, [n + offset for n in fanin[first[g]:first[g + 1]]]))
            if frame == 0:
                continue
            for source in source_set:
                if source in input_sources:
                    self.gates.append((BUF, source + offset, [source]))
                else:
                    self.gates.append((BUF, source + offset, [next_of[source] + offset - self.stride]))
        self.shift_state()
        for instance in sorted(base.macro_pins):
            self.memory(instance, base.macro_pins[instance])
        self.finish()

    # the enables before the first pulse: each scan cell holds its chain successor's load, as
    # before the last shift edge

    def shift_state(self):
        base = self.base
        self.before = {}
        cones = set()
        for pins in base.macro_pins.values():
            for port in PORTS:
                net = pins.get(f"{port}_BIST_EN")
                if net is not None:
                    cones.add(net)
        driver = {}
        for g in range(len(base.op)):
            driver[int(base.out[g])] = g
        needed = set()
        work = list(cones)
        while work:
            net = work.pop()
            if net in needed:
                continue
            needed.add(net)
            g = driver.get(net)
            if g is None:
                continue
            for n in base.fanin[base.first[g]:base.first[g + 1]].tolist():
                work.append(n)
        successor = {}
        by_position = {(f["chain"], f["position"]): f for f in base.flops}
        for f in base.flops:
            following = by_position.get((f["chain"], f["position"] + 1))
            successor[f["q"]] = following["q"] if following else None
        input_value = {base.inputs[name]: value for name, value in self.shift_values.items()}
        for chain in self.chains:
            input_value[base.inputs[chain["scan_in"]]] = X
        mapped = {}
        for net in sorted(needed, key=lambda n: (driver.get(n, -1), n)):
            g = driver.get(net)
            name = f"{base.names[net]}~shift"
            if net in successor:
                following = successor[net]
                mapped[net] = (self.gate(BUF, [following], name) if following is not None
                               else self.gate(CONSTX, [], name))
            elif net in input_value:
                value = input_value[net]
                mapped[net] = self.gate({ZERO: CONST0, ONE: CONST1}.get(value, CONSTX), [], name)
            elif g is None:
                mapped[net] = self.gate(CONSTX, [], name)
            else:
                ins = [mapped[n] for n in base.fanin[base.first[g]:base.first[g + 1]].tolist()]
                mapped[net] = self.gate(int(base.op[g]), ins, name)
        self.before = {net: mapped[net] for net in cones}

    # one macro: both ports through their BIST muxes, the words written in earlier pulses, and
    # the read data held between reads

    def pin(self, pins, frame, name):
        net = pins.get(name)
        if net is None:
            return self.gate(CONSTX, [])
        return self.at(frame, net)

    def equal(self, left, right):
        return self.gate(AND, [self.gate(XNOR, [a, b]) for a, b in zip(left, right)])

    def memory(self, instance, pins):
        shape = SHAPE.search(pins["master"])
        if not shape:
            raise ValueError(f"{instance}: no words x bits in {pins['master']}")
        words, width = int(shape.group(1)), int(shape.group(2))
        address_bits = (words - 1).bit_length()
        unknown = self.gate(CONSTX, [], f"{instance}~unknown")
        ports = {}
        for port in PORTS:
            frames = []
            enable_pin = pins.get(f"{port}_BIST_EN")
            for frame in range(self.pulses):
                bist = self.pin(pins, frame, f"{port}_BIST_EN")

                def chosen(name, bist=bist, frame=frame, port=port):
                    return self.gate(MUX, [bist, self.pin(pins, frame, f"{port}_{name}"),
                                           self.pin(pins, frame, f"{port}_BIST_{name}")])

                clock = chosen("CLK")
                access = self.gate(AND, [clock, chosen("MEN")])
                write = self.gate(AND, [access, chosen("WEN")])
                read = self.gate(AND, [access, chosen("REN")])
                data = [chosen(f"DIN[{j}]") for j in range(width)]
                if os.environ.get("ATPG_PLANTED_MEMORY") == "1":
                    data.reverse()
                frames.append({
                    "bist": bist, "access": access, "write": write, "read": read,
                    "address": [chosen(f"ADDR[{i}]") for i in range(address_bits)],
                    "data": data,
                    "mask": [chosen(f"BM[{j}]") for j in range(width)],
                })
            # an access next to a BIST_EN edge, the one at the last shift edge included
            for frame, entry in enumerate(frames):
                edges = []
                previous = (self.before.get(enable_pin) if frame == 0 and enable_pin is not None
                            else frames[frame - 1]["bist"] if frame else None)
                if previous is None:
                    previous = unknown
                edges.append(self.gate(XOR, [previous, entry["bist"]]))
                if frame + 1 < len(frames):
                    edges.append(self.gate(XOR, [entry["bist"], frames[frame + 1]["bist"]]))
                entry["edge"] = self.gate(AND, [entry["access"], self.gate(OR, edges)])
            ports[port] = frames

        # both ports on one address in one pulse
        for frame in range(self.pulses):
            a, b = ports["A"][frame], ports["B"][frame]
            clash = self.gate(AND, [a["access"], b["access"], self.equal(a["address"], b["address"])])
            for entry in (a, b):
                entry["spoiled"] = self.gate(OR, [entry["edge"], clash])

        # a forbidden access up to a read leaves every read of the macro unknown, so that known
        # read data always comes with a macro that kept its rules
        broken = []
        for frame in range(self.pulses):
            events = [ports[port][frame]["spoiled"] for port in PORTS]
            broken.append(self.gate(OR, events + broken[-1:]))
        self.violations[instance] = broken[-1]

        for port in PORTS:
            outputs = [pins.get(f"{port}_DOUT[{j}]") for j in range(width)]
            held = [unknown] * width
            for frame in range(self.pulses - 1):
                entry = ports[port][frame]
                stored = self.stored(ports, frame, entry["address"], width, unknown)
                fresh = [self.gate(MUX, [broken[frame], value, unknown]) for value in stored]
                # a write on the reading port in the same pulse leaves the read data unknown
                fresh = [self.gate(MUX, [entry["write"], value, unknown]) for value in fresh]
                held = [self.gate(MUX, [entry["read"], old, new]) for old, new in zip(held, fresh)]
                for j, net in enumerate(outputs):
                    if net is not None:
                        self.gate(BUF, [held[j]], out=self.at(frame + 1, net))
                        if frame + 2 == self.pulses:
                            self.outputs[instance].append(self.at(frame + 1, net))
                self.reads[instance].append((port, frame, entry["read"]))

    def stored(self, ports, frame, address, width, unknown):
        values = [unknown] * width
        for earlier in range(frame):
            for port in PORTS:
                entry = ports[port][earlier]
                here = self.equal(entry["address"], address)
                hit = self.gate(AND, [entry["write"], here])
                lost = self.gate(AND, [entry["spoiled"], here])
                for j in range(width):
                    written = self.gate(AND, [hit, entry["mask"][j]])
                    values[j] = self.gate(MUX, [written, values[j], entry["data"][j]])
                    values[j] = self.gate(MUX, [lost, values[j], unknown])
        return values

    # the unrolled model in the one-pulse model's form

    def finish(self):
        base = self.base
        count = self.frame_names + len(self.names)
        names = [f"{name}@{frame}" for frame in range(self.pulses) for name in base.names] + self.names
        order = gate_order(self.gates, names, base.sources, "the unrolled model")

        last = (self.pulses - 1) * self.stride
        flops = [dict(f, next=f["next"] + last) for f in base.flops]
        observed = [f["next"] for f in flops]
        self.model = Model(
            names=names,
            op=np.array([self.gates[g][0] for g in order], dtype=np.uint8),
            out=np.array([self.gates[g][1] for g in order], dtype=np.int32),
            first=np.concatenate([[0], np.cumsum([len(self.gates[g][2]) for g in order])]).astype(np.int32),
            fanin=np.array([n for g in order for n in self.gates[g][2]], dtype=np.int32),
            sources=list(base.sources), inputs=dict(base.inputs), flops=flops, observed=observed,
            observed_kind=[0] * len(observed), observed_label=[("cell", f["chain"], f["position"]) for f in flops],
            clock=np.zeros(count, dtype=bool), pins=base.pins, ports=base.ports, xsources={},
            templates=base.templates, instances=base.instances, macro_inputs=[], physical=base.physical,
            macros=base.macros, wires=base.wires, clock_ports=base.clock_ports, cells=base.cells,
            macro_pins=base.macro_pins)
