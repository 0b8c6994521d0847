import numpy as np

from atpg.cells import AND, MUX, NAND, NOR, OR
from atpg.sim import ONE, X, ZERO

CONTROLLING = {AND: 0, NAND: 0, OR: 1, NOR: 1}


def chain_test_loads(model, protocol, chains):
    text = protocol.chain_test
    first, second = {}, {}
    for chain in chains:
        bits = "".join(text[i % len(text)] for i in range(len(chain["cells"])))
        first[chain["name"]] = bits
        second[chain["name"]] = "".join("1" if b == "0" else "0" for b in bits)
    return [first, second]


class ShiftPlan:
    def __init__(self, simulator, chains, shift_cycles):
        self.simulator = simulator
        self.chains = chains
        self.shift_cycles = shift_cycles
        model = simulator.model
        self.compare = []
        for chain in chains:
            label = ("output", chain["scan_out"])
            if label not in model.observed_label:
                raise ValueError(f"scan output {chain['scan_out']} is not a strobed output")
            self.compare.append(model.observed_label.index(label))
        self.rows = []
        self.expected = []

    def cycle(self, values, expected=None):
        engine = self.simulator.engine
        model = self.simulator.model
        row = np.zeros(len(engine.input_nets), dtype=np.uint8)
        for name, value in values.items():
            row[self.simulator.column[model.inputs[name]]] = value
        self.rows.append(row)
        self.expected.append(expected if expected is not None else [X] * len(self.chains))

    def setup(self, protocol):
        for _ in range(protocol.setup_reset_cycles):
            values = self.simulator.frame_inputs("reset")
            values[protocol.scan_enable] = ZERO
            self.cycle(values)
        for _ in range(protocol.setup_release_cycles):
            values = self.simulator.frame_inputs("capture")
            values[protocol.clock] = ZERO
            self.cycle(values)

    def load_unload(self, load, unload):
        # a shorter chain's load enters last and its unload leaves first
        length = self.shift_cycles
        for j in range(length):
            values = self.simulator.frame_inputs("shift")
            expected = []
            for chain in self.chains:
                n = len(chain["cells"])
                bit = ZERO
                if load is not None and j >= length - n:
                    bit = int(load[chain["name"]][length - 1 - j])
                values[chain["scan_in"]] = bit
                code = X
                if unload is not None and j < n:
                    code = {"L": ZERO, "H": ONE, "0": ZERO, "1": ONE}.get(unload[chain["name"]][n - 1 - j], X)
                expected.append(code)
            self.cycle(values, expected)

    def arrays(self):
        return np.array(self.rows, dtype=np.uint8), np.array(self.expected, dtype=np.uint8)


def shift_disturbing(model, chains, constants_shift):
    driver = np.full(model.nets, -1, dtype=np.int64)
    driver[model.out] = np.arange(len(model.out))
    targets = [f["next"] for f in model.flops]
    targets += [model.ports[c["scan_out"]] for c in chains]
    reached = np.zeros(model.nets, dtype=bool)
    work = list(targets)
    reached[work] = True
    while work:
        net = work.pop()
        g = driver[net]
        if g < 0:
            continue
        op = model.op[g]
        ins = [int(n) for n in model.fanin[model.first[g]:model.first[g + 1]]]
        values = [constants_shift[n] for n in ins]
        if op == MUX:
            select = values[0]
            chosen = [ins[0]] if values[1] != values[2] or values[1] == X else []
            chosen += [ins[1]] if select != ONE else []
            chosen += [ins[2]] if select != ZERO else []
        elif op in CONTROLLING:
            control = CONTROLLING[op]
            chosen = []
            for k, n in enumerate(ins):
                others = values[:k] + values[k + 1:]
                if control not in others:
                    chosen.append(n)
        else:
            chosen = ins
        for n in chosen:
            if not reached[n]:
                reached[n] = True
                work.append(n)
    return reached


def chain_test(model, simulator, protocol, chains, shift_cycles, nets, forced):
    loads = chain_test_loads(model, protocol, chains)
    plan = ShiftPlan(simulator, chains, shift_cycles)
    plan.setup(protocol)
    start = len(plan.rows)
    plan.load_unload(loads[0], None)
    plan.load_unload(loads[1], loads[0])
    plan.load_unload(None, loads[1])
    rows, expected = plan.arrays()
    states = len(model.flops)
    unknown = np.full(states, X, dtype=np.uint8)

    good = simulator.engine.shift_trace(rows, unknown, plan.compare)
    known = expected != X
    if np.any(good[known] != expected[known]):
        cycle, chain = np.argwhere((good != expected) & known)[0]
        raise ValueError(f"chain test fails on the fault-free model: chain {chains[chain]['name']} "
                         f"at cycle {cycle}")

    nets = np.asarray(nets, dtype=np.int32)
    forced = np.asarray(forced, dtype=np.uint8)

    def run(picked, initial):
        return simulator.engine.shift(rows, initial, plan.compare, expected, nets[picked],
                                      forced[picked], threads=simulator.threads)

    # flops left holding their power-up value read unknown, so a fault that the unknown start
    # hides counts only where it fails both from all zeros and from all ones
    result = run(np.arange(len(nets)), unknown)
    retry = np.flatnonzero(result < 0)
    rule = np.zeros(len(nets), dtype=bool)
    if len(retry):
        low = run(retry, np.zeros(states, dtype=np.uint8))
        high = run(retry, np.ones(states, dtype=np.uint8))
        both = (low >= 0) & (high >= 0)
        result[retry] = np.where(both, np.maximum(low, high), -1)
        rule[retry] = both
    pattern = np.where(result < 0, -1, np.where(result < start + 2 * shift_cycles, 0, 1))
    return pattern, rule, loads
