from pysat.solvers import Solver

from atpg.cells import AND, BUF, CONST0, CONST1, CONSTX, MUX, NAND, NOR, NOT, OR, XNOR, XOR

TRUE = 1
FALSE = -1
UNKNOWN = (FALSE, FALSE)
SOLVER = "cadical195"


class Circuit:
    def __init__(self, model, protocol, constants, offsets=(0,)):
        self.offsets = tuple(offsets)
        self.op = model.op.tolist()
        self.out = model.out.tolist()
        first = model.first.tolist()
        fanin = model.fanin.tolist()
        self.ins = [tuple(fanin[first[g]:first[g + 1]]) for g in range(len(self.op))]
        self.driver = [-1] * model.nets
        self.users = [[] for _ in range(model.nets)]
        for g, out in enumerate(self.out):
            self.driver[out] = g
            for net in set(self.ins[g]):
                self.users[net].append(g)
        self.constants = {mode: values.tolist() for mode, values in constants.items()}
        self.observed = {}
        for k, net in enumerate(model.observed):
            self.observed.setdefault(net, []).append((k, model.observed_kind[k]))
        self.frame_sources = {model.inputs[protocol.clock]: 1,
                              model.inputs[protocol.reset]: 1 - protocol.reset_active}
        self.macro_x = {net for net, (kind, _) in model.xsources.items() if kind == "macro"}
        self.macro_inputs = {net: [(-1, 0)] for net in model.macro_inputs}
        self.sources = set(model.sources)


class Instance:
    def __init__(self, circuit, site, forced, mode="protocol"):
        self.circuit = circuit
        self.site = site
        self.sites = {site + offset for offset in circuit.offsets}
        self.forced = forced
        self.mode = mode
        self.free = mode == "free"
        self.coupled = mode not in ("free", "reset")
        self.unknown_free = mode in ("free", "unknown")
        self.macro_free = mode == "macro"
        self.clauses = [[TRUE]]
        self.variables = 1
        self.memo = {}
        self.good = {}
        self.faulty = {}
        self.source_pair = {}
        self.frame = None
        self.build()

    def new(self):
        self.variables += 1
        return self.variables

    def conjunction(self, literals):
        items = set()
        for lit in literals:
            if lit == FALSE or -lit in items:
                return FALSE
            if lit != TRUE:
                items.add(lit)
        if not items:
            return TRUE
        if len(items) == 1:
            return items.pop()
        key = ("and", tuple(sorted(items)))
        if key in self.memo:
            return self.memo[key]
        out = self.new()
        for lit in items:
            self.clauses.append([-out, lit])
        self.clauses.append([out] + [-lit for lit in items])
        self.memo[key] = out
        return out

    def disjunction(self, literals):
        return -self.conjunction([-lit for lit in literals])

    def exclusive(self, a, b):
        if a in (TRUE, FALSE):
            return -b if a == TRUE else b
        if b in (TRUE, FALSE):
            return -a if b == TRUE else a
        if a == b:
            return FALSE
        if a == -b:
            return TRUE
        key = ("xor", min(a, b), max(a, b))
        if key in self.memo:
            return self.memo[key]
        out = self.new()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        self.memo[key] = out
        return out

    def choose(self, s, a, b):
        if s in (TRUE, FALSE):
            return b if s == TRUE else a
        if a == b:
            return a
        key = ("mux", s, a, b)
        if key in self.memo:
            return self.memo[key]
        if a in (TRUE, FALSE) or b in (TRUE, FALSE) or a == -b:
            out = self.disjunction([self.conjunction([-s, a]), self.conjunction([s, b])])
        else:
            out = self.new()
            self.clauses += [[-s, -b, out], [-s, b, -out], [s, -a, out], [s, a, -out],
                             [-a, -b, out], [a, b, -out]]
        self.memo[key] = out
        return out

    def gate(self, op, pairs):
        binary = all(p[1] == -p[0] for p in pairs)
        if op == BUF:
            return pairs[0]
        if op == NOT:
            return pairs[0][1], pairs[0][0]
        if op in (AND, NAND, OR, NOR):
            if op in (OR, NOR):
                pairs = [(p[1], p[0]) for p in pairs]
            one = self.conjunction([p[0] for p in pairs])
            zero = -one if binary else self.disjunction([p[1] for p in pairs])
            if op in (OR, NOR):
                one, zero = zero, one
            return (zero, one) if op in (NAND, NOR) else (one, zero)
        if op in (XOR, XNOR):
            result = pairs[0]
            for pair in pairs[1:]:
                if binary:
                    one = self.exclusive(result[0], pair[0])
                    result = (one, -one)
                else:
                    a, b = result, pair
                    one = self.disjunction([self.conjunction([a[0], b[1]]), self.conjunction([a[1], b[0]])])
                    zero = self.disjunction([self.conjunction([a[0], b[0]]), self.conjunction([a[1], b[1]])])
                    result = (one, zero)
            return (result[1], result[0]) if op == XNOR else result
        if op == MUX:
            s, a, b = pairs
            if binary:
                one = self.choose(s[0], a[0], b[0])
                return one, -one
            one = self.disjunction([self.conjunction([s[1], a[0]]), self.conjunction([s[0], b[0]]),
                                    self.conjunction([a[0], b[0]])])
            zero = self.disjunction([self.conjunction([s[1], a[1]]), self.conjunction([s[0], b[1]]),
                                     self.conjunction([a[1], b[1]])])
            return one, zero
        if op == CONST0:
            return FALSE, TRUE
        if op == CONST1:
            return TRUE, FALSE
        return UNKNOWN

    def source(self, net):
        c = self.circuit
        if self.coupled and net in c.frame_sources:
            if self.frame is None:
                self.frame = self.new()
            pair = (self.frame, -self.frame) if c.frame_sources[net] else (-self.frame, self.frame)
        else:
            var = self.new()
            pair = (var, -var)
        self.source_pair[net] = pair
        return pair

    def build(self):
        c = self.circuit
        constants = c.constants[self.mode]

        # cone of the fault and the good values it needs
        cone = set(self.sites)
        work = list(self.sites)
        while work:
            net = work.pop()
            for g in c.users[net]:
                out = c.out[g]
                if out not in cone:
                    cone.add(out)
                    work.append(out)
        needed = set(cone)
        work = list(cone)
        while work:
            net = work.pop()
            if constants[net] != 2 and net not in cone:
                continue
            g = c.driver[net]
            if g < 0:
                continue
            for n in c.ins[g]:
                if n not in needed:
                    needed.add(n)
                    work.append(n)
        self.cone = cone

        for net in sorted(needed, key=lambda n: (c.driver[n], n)):
            value = constants[net]
            g = c.driver[net]
            if value != 2:
                self.good[net] = (TRUE, FALSE) if value == 1 else (FALSE, TRUE)
            elif g < 0 or net in c.sources:
                self.good[net] = self.source(net)
            elif c.op[g] == CONSTX and (self.unknown_free or self.macro_free and net in c.macro_x):
                self.good[net] = self.source(net)
            else:
                self.good[net] = self.gate(c.op[g], [self.good[n] for n in c.ins[g]])
        self.needed = needed

        forced = (TRUE, FALSE) if self.forced else (FALSE, TRUE)
        for net in sorted(cone, key=lambda n: (c.driver[n], n)):
            if net in self.sites:
                self.faulty[net] = forced
                continue
            g = c.driver[net]
            pairs = [self.faulty.get(n, self.good[n]) for n in c.ins[g]]
            self.faulty[net] = self.gate(c.op[g], pairs)

        # a difference at an observed net, outputs only in a capture frame
        self.differences = []
        strobe = TRUE if self.free else (self.frame if self.frame is not None else TRUE)
        observed = c.observed
        if self.mode == "observe":
            observed = {**c.observed, **c.macro_inputs}
        for net in sorted(cone):
            for k, kind in observed.get(net, ()):
                g, f = self.good[net], self.faulty[net]
                if g == f:
                    continue
                diff = self.disjunction([self.conjunction([g[0], f[1]]), self.conjunction([g[1], f[0]])])
                if kind == 1:
                    if self.frame is None and not self.free:
                        self.frame = self.new()
                        strobe = self.frame
                    diff = self.conjunction([diff, strobe])
                if diff != FALSE:
                    self.differences.append((diff, net, k))
        self.clauses.append([d for d, _, _ in self.differences])

    def solve(self, budget, assumptions=()):
        if not self.differences:
            return False
        with Solver(name=SOLVER, bootstrap_with=self.clauses) as solver:
            # a capture frame where either frame would do, so that more cubes merge
            if self.frame is not None:
                solver.set_phases([self.frame])
            solver.conf_budget(budget)
            status = solver.solve_limited(assumptions=list(assumptions))
            self.model = solver.get_model() if status else None
            self.conflicts = solver.accum_stats().get("conflicts", 0)
        return status

    def value(self, lit):
        if lit == TRUE:
            return True
        if lit == FALSE:
            return False
        return (self.model[abs(lit) - 1] > 0) == (lit > 0)

    def pair_value(self, pair):
        if self.value(pair[0]):
            return 1
        if self.value(pair[1]):
            return 0
        return 2

    def assumptions(self, care):
        result = []
        for net, value in care.items():
            if net == "frame":
                if self.frame is not None:
                    result.append(self.frame if value else -self.frame)
                continue
            pair = self.source_pair.get(net)
            if pair is not None:
                result.append(pair[0] if value else pair[1])
        return result

    def justify(self):
        c = self.circuit
        constants = c.constants[self.mode]
        for diff, net, k in self.differences:
            if self.value(diff):
                target = net
                break
        care = {}
        if self.frame is not None and any(kind == 1 for kk, kind in c.observed.get(target, ()) if kk == k):
            care["frame"] = 1
        seen = set()
        work = [(target, False), (target, True)]
        while work:
            net, faulty = work.pop()
            if faulty and net not in self.cone:
                faulty = False
            if (net, faulty) in seen:
                continue
            seen.add((net, faulty))
            if faulty and net in self.sites:
                continue
            if not faulty and constants[net] != 2:
                continue
            pairs = self.faulty if faulty else self.good
            if net in self.source_pair:
                value = self.pair_value(self.source_pair[net])
                if net in c.frame_sources:
                    care["frame"] = 1 if value == c.frame_sources[net] else 0
                else:
                    care[net] = value
                continue
            g = c.driver[net]
            op = c.op[g]
            ins = c.ins[g]
            values = [self.pair_value(pairs.get(n, self.good.get(n)) if faulty else self.good[n])
                      for n in ins]
            chosen = ins
            if op in (AND, NAND, OR, NOR):
                control = 0 if op in (AND, NAND) else 1
                hits = [n for n, v in zip(ins, values) if v == control]
                if hits:
                    shared = [n for n in hits if (n, faulty) in seen or (n, False) in seen]
                    chosen = [(shared or hits)[0]]
            elif op == MUX:
                s = values[0]
                if s != 2:
                    chosen = [ins[0], ins[2] if s == 1 else ins[1]]
                else:
                    chosen = [ins[1], ins[2]]
            elif op in (CONST0, CONST1, CONSTX):
                chosen = []
            for n in chosen:
                work.append((n, faulty))
        return care
