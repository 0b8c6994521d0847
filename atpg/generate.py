import numpy as np

from atpg import search
from atpg.chain import chain_test, shift_disturbing
from atpg.frames import Unrolled
from atpg.sat import Circuit
from atpg.sim import ONE, X, ZERO, Simulator

BLOCK = 64
RANDOM_BLOCKS = 64
RANDOM_QUIET = 2
RANDOM_LITTLE = 0.05
RESET_PATTERNS = 4
CHUNK = 16
ROUND = 512
EXTEND_TRIES = 24
PLACE_TRIES = 8
PULSES = 3
READBACK_REASONS = {("AU", "macro"), ("AU", "protocol"), ("ND", "aborted"), ("ND", "xblocked"),
                    ("ND", "untargeted")}


class Pattern:
    def __init__(self, kind, inputs, load):
        self.kind = kind
        self.inputs = inputs
        self.load = load


class Generator:
    def __init__(self, model, protocol, chains, simulator, faults, representative, structural, seed,
                 threads, log):
        self.model = model
        self.protocol = protocol
        self.chains = chains
        self.simulator = simulator
        self.faults = faults
        self.representative = representative
        self.seed = seed
        self.threads = threads
        self.log = log
        self.random = np.random.default_rng(seed)
        count = len(representative)
        self.nets = np.array([faults[r].net for r in representative], dtype=np.int32)
        self.forced = np.array([faults[r].forced for r in representative], dtype=np.uint8)
        self.status = [s[:2] if s else None for s in structural]
        self.pattern_of = np.full(count, -1, dtype=np.int64)
        self.rule = np.zeros(count, dtype=bool)
        self.patterns = []
        self.cause = {k: s[2] for k, s in enumerate(structural) if s}
        self.shift_cycles = max(len(c["cells"]) for c in chains)
        self.flop_position = {f["q"]: i for i, f in enumerate(model.flops)}
        self.input_of = {net: name for name, net in model.inputs.items()}

    def alive(self):
        return np.array([s is None for s in self.status])

    def mark(self, number, value):
        if self.status[number] is None:
            self.status[number] = value

    # chain test

    def run_chain_test(self):
        model, simulator = self.model, self.simulator
        values = simulator.frame_inputs("shift")
        for chain in self.chains:
            values[chain["scan_in"]] = X
        constants = simulator.constants(values)
        reach = shift_disturbing(model, self.chains, constants)
        disturbing = [k for k in range(len(self.status)) if self.status[k] is None
                      and reach[self.nets[k]] and constants[self.nets[k]] != self.forced[k]]
        pattern, rule, loads = chain_test(model, simulator, self.protocol, self.chains,
                                          self.shift_cycles, self.nets[disturbing],
                                          self.forced[disturbing])
        for position, k in enumerate(disturbing):
            if pattern[position] >= 0:
                self.status[k] = ("DT", "chain")
                self.pattern_of[k] = pattern[position]
                self.rule[k] = rule[position]
            else:
                self.status[k] = ("ND", "shift")
        self.chain_loads = loads
        self.log(f"chain test: {len(disturbing)} classes can disturb shifting, "
                 f"{int(np.sum(pattern >= 0))} detected ({int(rule.sum())} from both power-up values)")

    # patterns and their fault simulation

    def random_pattern(self, kind):
        inputs = self.simulator.frame_inputs("capture" if kind == "readback" else kind)
        for name in self.protocol.free:
            inputs[name] = int(self.random.integers(2))
        if kind == "capture" and self.protocol.capture_drive:
            for name in self.protocol.bidirectional:
                inputs[name] = int(self.random.integers(2))
        load = self.random.integers(0, 2, len(self.model.flops)).astype(np.uint8)
        return Pattern(kind, inputs, load)

    def lawful(self, block):
        # the tester drives a bidirectional pin only in a capture pulse whose whole cycle, the
        # capture edge included, has the chip's driver off
        if not self.protocol.capture_drive:
            return
        pins = self.protocol.bidirectional
        driving = [p for p in block if any(p.inputs.get(name, X) != X for name in pins)]
        for pattern in driving:
            if pattern.kind != "capture":
                for name in pins:
                    pattern.inputs[name] = X
        driving = [p for p in driving if p.kind == "capture"]
        if not driving:
            return
        stride = self.model.nets
        values = self.readback_sim.good([(p.inputs, p.load) for p in driving])
        for k, pattern in enumerate(driving):
            for name in pins:
                off = self.model.bidirectional_off.get(name)
                if off is None or values[off, k] != ONE or values[off + stride, k] != ONE:
                    pattern.inputs[name] = X

    def simulate(self, block, targets):
        result = np.zeros(len(targets), dtype=np.uint64)
        groups = {}
        for bit, pattern in enumerate(block):
            groups.setdefault(pattern.kind == "readback", []).append(bit)
        for readback, bits in groups.items():
            part = [block[bit] for bit in bits]
            simulator = self.readback_sim if readback else self.simulator
            pairs = [(p.inputs, p.load) for p in part]
            strobe = [p.kind == "capture" for p in part]
            found = simulator.detect(pairs, strobe, self.nets[targets], self.forced[targets])
            if len(bits) == len(block):
                return found
            for local, bit in enumerate(bits):
                result |= ((found >> np.uint64(local)) & np.uint64(1)) << np.uint64(bit)
        return result

    def keep(self, block):
        self.lawful(block)
        targets = np.flatnonzero(self.alive())
        if len(targets) == 0:
            return 0
        detected = self.simulate(block, targets)
        hits = np.flatnonzero(detected)
        if len(hits) == 0:
            return 0
        words = detected[hits].astype(np.uint64)
        lowest = np.array([int(w & -w).bit_length() - 1 for w in words.tolist()], dtype=np.int64)
        used = sorted(set(lowest.tolist()))
        index = {bit: len(self.patterns) + k for k, bit in enumerate(used)}
        for bit in used:
            self.patterns.append(block[bit])
        for k, bit in zip(targets[hits], lowest):
            self.status[k] = ("DT", block[bit].kind)
            self.pattern_of[k] = index[bit]
        return len(hits)

    def run_random(self):
        quiet = 0
        total = int(np.sum(self.alive()))
        for number in range(RANDOM_BLOCKS):
            block = [self.random_pattern("capture") for _ in range(BLOCK)]
            found = self.keep(block)
            quiet = quiet + 1 if found < RANDOM_LITTLE * total else 0
            total -= found
            if quiet >= RANDOM_QUIET:
                break
        self.log(f"random: {number + 1} blocks, {len(self.patterns)} patterns kept, "
                 f"{int(np.sum(self.alive()))} classes left")
        block = [self.random_pattern("reset") for _ in range(RESET_PATTERNS)]
        self.keep(block)
        self.log(f"reset: {len(self.patterns)} patterns kept, {int(np.sum(self.alive()))} classes left")

    # deterministic patterns

    def task(self, numbers):
        return [(int(k), int(self.nets[k]), int(self.forced[k])) for k in numbers]

    def fill(self, care, kind=None):
        if kind is None:
            kind = "capture" if care.get("frame", 1) else "reset"
        pattern = self.random_pattern(kind)
        for net, value in care.items():
            if net == "frame":
                continue
            if net in self.flop_position:
                pattern.load[self.flop_position[net]] = value
            else:
                pattern.inputs[self.input_of[net]] = value
        return pattern

    def run_sat(self, pool):
        targeted = np.zeros(len(self.status), dtype=bool)
        retried = set()
        rounds = 0
        while True:
            alive = self.alive()
            order = np.flatnonzero(alive & ~targeted)
            if len(order) == 0:
                break
            rounds += 1
            # targets spread over the design merge into fewer patterns
            chosen = order[::max(1, len(order) // ROUND)][:ROUND]
            targeted[chosen] = True
            count = max(1, len(chosen) // CHUNK)
            chunks = [self.task(chosen[i::count]) for i in range(count)]
            cubes = []
            for results in search.run_tasks(pool, search.primary, chunks):
                for number, outcome, value in results:
                    if outcome == "cube":
                        cubes.append((number, value))
                    elif outcome == "aborted":
                        self.mark(number, ("ND", "aborted"))
                    else:
                        kind, reason, cause = value
                        self.mark(number, (kind, reason))
                        self.cause[number] = cause
            cubes.sort(key=lambda item: item[0])

            # static merge of the cubes, then further faults into each pattern
            merged = []
            for number, care in cubes:
                for pattern in merged:
                    if all(pattern[0].get(n, v) == v for n, v in care.items()):
                        pattern[0].update(care)
                        pattern[1].append(number)
                        break
                else:
                    merged.append((dict(care), [number]))
            merged = self.place(pool, merged)
            spare = np.flatnonzero(self.alive() & ~targeted)
            limit = len(self.model.flops) // 4
            tasks = []
            for j, (care, numbers) in enumerate(merged):
                candidates = spare[j::len(merged)][:EXTEND_TRIES] if len(merged) else []
                tasks.append((care, self.task(candidates), limit))
            extended = search.run_tasks(pool, search.extend, tasks)

            block = []
            expected = []
            extra = 0
            for (care, numbers), (full_care, added) in zip(merged, extended):
                block.append(self.fill(full_care))
                expected.append(numbers)
                extra += len(added)
            for start in range(0, len(block), BLOCK):
                self.keep(block[start:start + BLOCK])

            # a cube that the fault simulation does not confirm gets one more try
            for numbers in expected:
                for number in numbers:
                    if self.status[number] is None:
                        if number in retried:
                            self.status[number] = ("ND", "xblocked")
                        else:
                            retried.add(number)
                            targeted[number] = False
            self.log(f"sat round {rounds}: {len(chosen)} targets, {len(cubes)} cubes, "
                     f"{len(block)} patterns with {extra} faults added, {len(self.patterns)} in all, "
                     f"{int(np.sum(self.alive()))} classes left")

    def place(self, pool, merged):
        # a cube left alone in its pattern may have another form that fits a fuller pattern
        hosts = [j for j, (care, numbers) in enumerate(merged) if len(numbers) > 1]
        alone = [j for j, (care, numbers) in enumerate(merged) if len(numbers) == 1]
        if not hosts or not alone:
            return merged
        tasks = []
        for k, j in enumerate(alone):
            tried = [hosts[(k + i) % len(hosts)] for i in range(min(PLACE_TRIES, len(hosts)))]
            tasks.append((self.task(merged[j][1])[0], [(h, merged[h][0]) for h in tried]))
        moved = set()
        for j, (host, care) in zip(alone, search.run_tasks(pool, search.place, tasks)):
            if host is None:
                continue
            target = merged[host][0]
            if all(target.get(n, v) == v for n, v in care.items()):
                target.update(care)
                merged[host][1].append(merged[j][1][0])
                moved.add(j)
        return [entry for j, entry in enumerate(merged) if j not in moved]

    def estimate(self, pool):
        # the SRAM shadow's faults that an observation point or a bypass would bring in reach
        self.recovered = {}
        for cause, mode in (("sram inputs", "observe"), ("sram outputs", "macro")):
            numbers = [k for k, c in sorted(self.cause.items()) if c == cause]
            chunks = [self.task(numbers[i:i + CHUNK]) for i in range(0, len(numbers), CHUNK)]
            found = [f for chunk in search.run_tasks(pool, search.recoverable, [(mode, c) for c in chunks])
                     for f in chunk]
            self.recovered[cause] = {k for k, f in zip(numbers, found) if f}

    # reverse order pass

    def compact(self):
        detected = np.array([s is not None and s[0] == "DT" and s[1] != "chain" for s in self.status])
        needed = detected.copy()
        keep = np.zeros(len(self.patterns), dtype=bool)
        for end in range(len(self.patterns), 0, -BLOCK):
            start = max(0, end - BLOCK)
            targets = np.flatnonzero(needed)
            if len(targets) == 0:
                break
            found = self.simulate(self.patterns[start:end], targets)
            hits = np.flatnonzero(found)
            for k, word in zip(targets[hits], found[hits].tolist()):
                keep[start + int(word).bit_length() - 1] = True
                needed[k] = False
        before = len(self.patterns)
        self.patterns = [p for p, k in zip(self.patterns, keep) if k]

        # first detecting pattern of each fault in the final set, counting the two chain tests
        targets = np.flatnonzero(detected)
        first = np.full(len(targets), -1, dtype=np.int64)
        for start in range(0, len(self.patterns), BLOCK):
            pending = first < 0
            if not np.any(pending):
                break
            found = self.simulate(self.patterns[start:start + BLOCK], targets[pending])
            words = found.tolist()
            positions = np.flatnonzero(pending)
            for position, word in zip(positions, words):
                if word:
                    first[position] = 2 + start + (int(word) & -int(word)).bit_length() - 1
        if np.any(first < 0):
            raise ValueError(f"{int(np.sum(first < 0))} detected classes lost in the reverse pass")
        self.pattern_of[targets] = first
        for k in targets:
            self.status[k] = ("DT", self.patterns[self.pattern_of[k] - 2].kind)
        self.log(f"reverse pass: {before} patterns, {len(self.patterns)} kept")

    # read-back patterns: several pulses, with the SRAMs' model between them

    def prepare_pulses(self):
        self.unrolled = None
        self.readback_sim = None
        if not self.model.macro_pins and not self.protocol.capture_drive:
            return
        unrolled = Unrolled(self.model, self.chains, self.protocol, self.simulator, PULSES)
        simulator = Simulator(unrolled.model, self.protocol, self.threads)
        simulator.engine.set_copies(PULSES, self.model.nets)
        self.unrolled, self.readback_sim = unrolled, simulator

    def run_readback(self):
        if not self.model.macro_pins:
            return
        protocol = self.protocol
        stride = self.model.nets
        unrolled, simulator = self.unrolled, self.readback_sim
        values = {**protocol.held, protocol.scan_enable: ZERO, protocol.clock: ONE,
                  protocol.reset: 1 - protocol.reset_active}
        constants = simulator.constants(values)
        self.log(f"read-back model: {PULSES} pulses, {unrolled.model.nets} nets, {len(unrolled.model.op)} gates")

        # the search forces the fault in the last pulse only; the fault simulation holds it in every
        # pulse and decides
        saved = {k: s for k, s in enumerate(self.status) if s is not None and tuple(s) in READBACK_REASONS}
        for k in saved:
            self.status[k] = None
        circuit = Circuit(unrolled.model, protocol, {"readback": constants}, [(PULSES - 1) * stride])
        pool = search.start_pool(circuit, self.threads)
        before = len(self.patterns)
        try:
            targeted = np.zeros(len(self.status), dtype=bool)
            rounds = 0
            while True:
                order = np.flatnonzero(self.alive() & ~targeted)
                if len(order) == 0:
                    break
                rounds += 1
                chosen = order[::max(1, len(order) // ROUND)][:ROUND]
                targeted[chosen] = True
                count = max(1, len(chosen) // CHUNK)
                chunks = [self.task(chosen[i::count]) for i in range(count)]
                merged = []
                for results in search.run_tasks(pool, search.readback, chunks):
                    for number, outcome, care in results:
                        if outcome != "cube":
                            continue
                        for pattern in merged:
                            if all(pattern[0].get(n, v) == v for n, v in care.items()):
                                pattern[0].update(care)
                                pattern[1].append(number)
                                break
                        else:
                            merged.append((dict(care), [number]))
                spare = np.flatnonzero(self.alive() & ~targeted)
                limit = len(self.model.flops) // 4
                tasks = [(care, self.task(spare[j::len(merged)][:EXTEND_TRIES]), limit)
                         for j, (care, numbers) in enumerate(merged)]
                block = []
                for full_care, added in search.run_tasks(pool, search.readback_extend, tasks):
                    block.append(self.fill(full_care, "readback"))
                block = self.kept_rules(block)
                for start in range(0, len(block), BLOCK):
                    self.keep(block[start:start + BLOCK])
                self.log(f"read-back round {rounds}: {len(chosen)} targets, {len(merged)} patterns, "
                         f"{len(self.patterns) - before} kept in all, {int(np.sum(self.alive()))} classes left")
        finally:
            if pool is not None:
                pool.close()
                pool.join()
        for k, status in saved.items():
            if self.status[k] is None:
                self.status[k] = status

    def readback_values(self, block):
        return self.readback_sim.good([(p.inputs, p.load) for p in block])

    def relied_macros(self, column):
        unrolled = self.unrolled
        return sorted(instance for instance, nets in unrolled.outputs.items()
                      if any(column[net] != X for net in nets))

    def kept_rules(self, block):
        # a macro whose read data a pattern relies on must keep its access rules through every pulse
        if not block:
            return block
        kept = []
        for start in range(0, len(block), BLOCK):
            part = block[start:start + BLOCK]
            values = self.readback_values(part)
            for offset, pattern in enumerate(part):
                column = values[:, offset]
                if all(column[self.unrolled.violations[m]] == ZERO for m in self.relied_macros(column)):
                    kept.append(pattern)
        return kept

    def run(self):
        model, protocol = self.model, self.protocol
        capture = {**protocol.held, protocol.scan_enable: ZERO}
        held_clocks = [name for name in protocol.held if name in model.clock_ports]
        modes = {
            "protocol": capture,
            "free": {},
            "unknown": capture,
            "macro": capture,
            "observe": capture,
            "held": {k: v for k, v in capture.items() if k in held_clocks or k not in protocol.held},
            "clocks": {k: v for k, v in capture.items() if k not in held_clocks},
            "scan_en": dict(protocol.held),
            "reset": capture,
        }
        constants = {mode: self.simulator.constants(values) for mode, values in modes.items()}
        self.prepare_pulses()
        self.run_chain_test()
        self.run_random()
        circuit = Circuit(model, protocol, constants)
        pool = search.start_pool(circuit, self.threads)
        try:
            self.run_sat(pool)
            self.estimate(pool)
        finally:
            if pool is not None:
                pool.close()
                pool.join()
        self.run_readback()
        self.compact()
        for k in range(len(self.status)):
            if self.status[k] is None:
                self.status[k] = ("ND", "untargeted")
