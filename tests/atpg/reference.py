import fnmatch
import json
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

# three-valued values travel as (zero, one) bit planes over lanes, X where neither bit is set


def const(value, mask):
    if value == 0:
        return (mask, 0)
    if value == 1:
        return (0, mask)
    return (0, 0)


def v_not(a):
    return (a[1], a[0])


def v_and(values):
    zero, one = 0, -1
    for z, o in values:
        zero |= z
        one &= o
    return (zero, one)


def v_or(values):
    zero, one = -1, 0
    for z, o in values:
        zero &= z
        one |= o
    return (zero, one)


def v_xor(a, b):
    return ((a[0] & b[0]) | (a[1] & b[1]), (a[0] & b[1]) | (a[1] & b[0]))


def v_mux(select, low, high):
    zero = (select[0] & low[0]) | (select[1] & high[0]) | (low[0] & high[0])
    one = (select[0] & low[1]) | (select[1] & high[1]) | (low[1] & high[1])
    return (zero, one)


def v_differs(a, b):
    return (a[0] & b[1]) | (a[1] & b[0])


def lane_value(a, lane):
    if a[0] >> lane & 1:
        return 0
    if a[1] >> lane & 1:
        return 1
    return None


# liberty function strings

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("|", "+"):
            take()
            node = ("or", [node, term()])
        return node

    def term():
        node = xor_term()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            node = ("and", [node, xor_term()])
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", [node, factor()])
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", [factor()])
        elif token == "(":
            node = expression()
            assert take() == ")"
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = expression()
    assert position == len(tokens), text
    return tree


def evaluate_tree(tree, values, mask):
    kind, argument = tree
    if kind == "pin":
        return values[argument]
    if kind == "const":
        return const(argument, mask)
    parts = [evaluate_tree(child, values, mask) for child in argument]
    if kind == "not":
        return v_not(parts[0])
    if kind == "and":
        return v_and(parts)
    if kind == "or":
        return v_or(parts)
    return v_xor(parts[0], parts[1])


TABLES = {}


def evaluate_exact(text, values, mask):
    # a cell output is known where every completion of its unknown inputs agrees, as the kit's
    # models give a mux2 with equal data and an unknown select
    if text not in TABLES:
        tree = parse_function(text)
        pins = sorted(tree_pins(tree))
        rows = []
        for combo in range(1 << len(pins)):
            point = {p: const(combo >> i & 1, 1) for i, p in enumerate(pins)}
            rows.append(lane_value(evaluate_tree(tree, point, 1), 0))
        TABLES[text] = (pins, rows)
    pins, rows = TABLES[text]
    can_be_zero, can_be_one = 0, 0
    for combo, result in enumerate(rows):
        consistent = mask
        for i, pin in enumerate(pins):
            zero, one = values[pin]
            consistent &= ~zero if combo >> i & 1 else ~one
        if result:
            can_be_one |= consistent
        else:
            can_be_zero |= consistent
    return (can_be_zero & ~can_be_one & mask, can_be_one & ~can_be_zero & mask)


def tree_pins(tree):
    kind, argument = tree
    if kind == "pin":
        return {argument}
    if kind == "const":
        return set()
    return set().union(*(tree_pins(child) for child in argument))


# liberty cells

@dataclass
class Cell:
    name: str
    directions: dict
    functions: dict = field(default_factory=dict)
    three_state: dict = field(default_factory=dict)
    flop: dict = None
    clock_gate: dict = None
    clocks: set = field(default_factory=set)


TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def read_groups(text):
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
            if len(stack) == 1:
                break
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
    return root["groups"][0]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)", match.group(2)))
            if "bit_from" in fields:
                types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            group = read_groups(text[start.start():end])
            cell = Cell(start.group(1), {})
            gate_kind = group["attributes"].get("clock_gating_integrated_cell")
            gate_pins = {}
            for child in group["groups"]:
                if child["type"] == "bus":
                    attributes = child["attributes"]
                    low, high = sorted(types[attributes["bus_type"]])
                    for bit in range(low, high + 1):
                        cell.directions[f"{child['name']}[{bit}]"] = attributes["direction"]
                    continue
                if child["type"] == "pin":
                    attributes = child["attributes"]
                    direction = attributes.get("direction")
                    if direction not in ("input", "output", "inout"):
                        continue
                    cell.directions[child["name"]] = direction
                    if attributes.get("clock") == "true":
                        cell.clocks.add(child["name"])
                    if "function" in attributes and direction != "input":
                        cell.functions[child["name"]] = attributes["function"]
                    if "three_state" in attributes:
                        cell.three_state[child["name"]] = attributes["three_state"]
                    for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                 "clock_gate_test_pin", "clock_gate_out_pin"):
                        if attributes.get(role, "false").strip('"') == "true":
                            gate_pins[role] = child["name"]
                elif child["type"] == "ff" and cell.flop is None:
                    state, inverse = [s.strip() for s in child["name"].split(",")]
                    cell.flop = {"state": state, "inverse": inverse,
                                 "clock": child["attributes"]["clocked_on"],
                                 "next": child["attributes"]["next_state"],
                                 "clear": child["attributes"].get("clear"),
                                 "preset": child["attributes"].get("preset")}
            if gate_kind:
                cell.clock_gate = {"kind": gate_kind, "clock": gate_pins["clock_gate_clock_pin"],
                                   "enable": gate_pins["clock_gate_enable_pin"],
                                   "test": gate_pins.get("clock_gate_test_pin"),
                                   "out": gate_pins["clock_gate_out_pin"]}
            cells[cell.name] = cell
    return cells


# verilog netlist

@dataclass
class Netlist:
    module: str
    ports: list
    directions: dict
    instances: list


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=#]", text)
    tokens = [t[1:] if t.startswith("\\") else t for t in tokens]
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token}")
        return token

    def peek():
        return tokens[position]

    def net_expression():
        if peek() == ")":
            return None
        if peek() == "{":
            take()
            parts = [net_expression()]
            while peek() == ",":
                take()
                parts.append(net_expression())
            take("}")
            return parts
        token = take()
        if re.match(r"\d+'", token):
            return "1'b" + token[-1]
        if peek() == "[":
            take()
            bit = take()
            take("]")
            return f"{token}[{bit}]"
        return token

    take("module")
    module = take()
    while take() != ";":
        pass
    ports, directions, instances = [], {}, []
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            bits = [None]
            if peek() == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = list(range(min(high, low), max(high, low) + 1))
            names = [take()]
            while peek() == ",":
                take()
                names.append(take())
            take(";")
            if keyword != "wire":
                for name in names:
                    for bit in bits:
                        port = name if bit is None else f"{name}[{bit}]"
                        ports.append(port)
                        directions[port] = keyword
            continue
        if keyword == "assign":
            raise ValueError("assign statements are not expected in a flat netlist")
        cell, name = keyword, take()
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = net_expression()
            take(")")
            if peek() == ",":
                take()
        take(")")
        take(";")
        instances.append((name, cell, connections))
    return Netlist(module, ports, directions, instances)


# protocol and chain record

def read_protocol(path):
    return tomllib.loads(Path(path).read_text())


def expand(patterns, ports):
    expressions = [re.compile(".*".join(re.escape(part) for part in p.split("*")) + "$") for p in patterns]
    return [port for port in ports if any(e.match(port) for e in expressions)]


def read_chains(path):
    record = json.loads(Path(path).read_text())
    chains = []
    for chain in record["chains"]:
        cells = [name.replace("\\[", "[").replace("\\]", "]") for name in chain["registers"]]
        chains.append({"name": str(chain["chain"]), "scan_in": chain["scan_in"],
                       "scan_out": chain["scan_out"], "cells": cells})
    return chains


# the capture-frame model of the design

def bit_connections(cell, connections):
    result = {}
    for pin, net in connections.items():
        if net is None:
            continue
        if isinstance(net, list):
            bits = sorted((int(p.split("[")[1].rstrip("]")) for p in cell.directions if p.startswith(pin + "[")),
                          reverse=True)
            if len(bits) != len(net):
                raise ValueError(f"bus {pin} has {len(bits)} bits, connected to {len(net)} nets")
            for bit, part in zip(bits, net):
                if part is not None:
                    result[f"{pin}[{bit}]"] = part
        else:
            result[pin] = net
    return result


PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp", "bondpad", "sg13g2_Corner",
            "sg13g2_Filler", "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd",
            "sg13g2_IOPadIOVss")


class Design:
    def __init__(self, netlist, cells, protocol, chains):
        self.netlist = netlist
        self.protocol = protocol
        self.chains = chains
        macros = protocol.get("macros", {}).get("cells", [])
        self.instances = {}
        self.macros = {}
        self.physical = {}
        for name, cell_name, connections in netlist.instances:
            if cell_name.startswith(PHYSICAL):
                self.physical[cell_name] = self.physical.get(cell_name, 0) + 1
                continue
            cell = cells[cell_name]
            if any(fnmatch.fnmatchcase(cell_name, p) for p in macros):
                self.macros[name] = (cell, bit_connections(cell, connections))
                continue
            self.instances[name] = (cell, connections)
        ports = netlist.ports
        self.inputs = [p for p in ports if netlist.directions[p] == "input"]
        self.outputs = [p for p in ports if netlist.directions[p] == "output"]
        self.bidirectional = [p for p in ports if netlist.directions[p] == "inout"]
        self.held = {}
        for pattern, value in protocol["held"].items():
            for port in expand([pattern], ports):
                self.held[port] = value
        self.scan_enable = protocol["control"]["scan_enable"]
        self.reset = protocol["control"]["reset"]
        self.clock = protocol["timing"]["clock"]
        self.free = expand(protocol["free"]["inputs"], ports)
        self.strobed = expand(protocol["strobe"]["capture"], ports)
        self.masked = expand(protocol["strobe"].get("masked", []), ports)
        self.chain_of = {}
        for chain in chains:
            for position, cell in enumerate(chain["cells"]):
                self.chain_of[cell] = (chain["name"], position)
        self._connect()
        self._clock_network()
        self._order()
        self.sites = [("", port) for port in sorted(self.inputs + self.outputs + self.bidirectional)]
        self.sites += [(name, pin) for name in sorted(self.instances)
                       for pin in sorted(self.instances[name][0].directions)]

    def _connect(self):
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, connections) in self.instances.items():
            for pin, direction in cell.directions.items():
                net = connections.get(pin)
                if net is None:
                    continue
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.macro_inputs = set()
        for name, (cell, connections) in self.macros.items():
            for pin, net in connections.items():
                if cell.directions[pin] == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                    self.macro_inputs.add((name, pin))
                else:
                    self.driver[net] = (name, pin)
        for port in self.outputs + self.bidirectional:
            self.loads.setdefault(port, []).append(("port", port))

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.flop:
            return "flop"
        if cell.clock_gate:
            return "gate"
        inputs = [p for p, d in cell.directions.items() if d == "input"]
        if len(cell.functions) == 1 and len(inputs) == 1 and not cell.three_state:
            return "pass"
        if len(inputs) == 3 and self.mux_pins(cell):
            return "mux"
        return "logic"

    def mux_pins(self, cell):
        output = next(iter(cell.functions))
        tree = parse_function(cell.functions[output])
        inputs = sorted(p for p, d in cell.directions.items() if d == "input")
        for select in inputs:
            others = [p for p in inputs if p != select]
            for low, high in (others, others[::-1]):
                ok = True
                for bits in range(8):
                    values = {p: const(bits >> i & 1, 1) for i, p in enumerate(inputs)}
                    expect = values[high] if values[select] == (0, 1) else values[low]
                    if evaluate_tree(tree, values, 1) != expect:
                        ok = False
                        break
                if ok:
                    return {"select": select, "low": low, "high": high, "out": output}
        return None

    def _clock_network(self):
        # clock roots are ports reached backwards from flop and clock gate clock pins
        roots = set()
        seen = set()
        pending = []
        for name, (cell, connections) in self.instances.items():
            pin = cell.flop["clock"] if cell.flop else cell.clock_gate["clock"] if cell.clock_gate else None
            if pin and connections.get(pin):
                pending.append(connections[pin])
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                roots.add(net)
                continue
            name = driver[0]
            if name in self.macros:
                continue
            for pin in self.clock_inputs(name):
                if self.instances[name][1].get(pin):
                    pending.append(self.instances[name][1][pin])
        self.clock_roots = sorted(roots)
        self.clock_nets = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin not in self.masked:
                        raise ValueError(f"clock net {net} reaches output {pin}")
                    continue
                if name in self.macros:
                    if pin not in self.macros[name][0].clocks:
                        raise ValueError(f"clock net {net} reaches macro data pin {name}/{pin}")
                    continue
                cell, connections = self.instances[name]
                kind = self.kind(name)
                if kind == "flop" and pin == cell.flop["clock"]:
                    continue
                if pin in self.clock_inputs(name):
                    for output in cell.functions if kind != "gate" else [cell.clock_gate["out"]]:
                        if connections.get(output):
                            pending.append(connections[output])
                    continue
                raise ValueError(f"clock net {net} reaches data pin {name}/{pin}")

    def clock_inputs(self, name):
        cell = self.instances[name][0]
        kind = self.kind(name)
        if kind == "pass":
            return [p for p, d in cell.directions.items() if d == "input"]
        if kind == "mux":
            pins = self.mux_pins(cell)
            return [pins["low"], pins["high"]]
        if kind == "gate":
            return [cell.clock_gate["clock"]]
        return []

    def _order(self):
        order, state = [], {}

        def visit(name):
            if state.get(name) == 2:
                return
            if state.get(name) == 1:
                raise ValueError(f"combinational loop through {name}")
            state[name] = 1
            cell, connections = self.instances[name]
            if not cell.flop:
                for pin, direction in cell.directions.items():
                    net = connections.get(pin)
                    if direction == "input" and net is not None:
                        driver = self.driver.get(net)
                        if driver and driver[0] in self.instances:
                            visit(driver[0])
            state[name] = 2
            order.append(name)

        for name in sorted(self.instances):
            visit(name)
        self.order = [name for name in order if not self.instances[name][0].flop]
        self.flops = sorted(n for n in self.instances if self.instances[n][0].flop)

    def is_clock_pin(self, name, pin):
        if name == "":
            return pin in self.clock_nets
        cell, connections = self.instances[name]
        if cell.flop and pin == cell.flop["clock"]:
            return True
        if cell.clock_gate and pin in (cell.clock_gate["clock"], cell.clock_gate["out"]):
            return True
        return connections.get(pin) in self.clock_nets

    def site_of_driver(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        return ("", driver[1]) if driver[0] == "port" else driver

    def inout_pins(self, name):
        return [p for p, d in self.instances[name][0].directions.items() if d == "inout"]

    def sites_of_loads(self, net):
        return [("", load[1]) if load[0] == "port" else load for load in self.loads.get(net, [])]

    # one frame: inputs and flop states in, pin values, next states and port values out
    def frame(self, inputs, state, mask, forces=None, unknowns=None):
        # unknowns gives values to the X sources (macro outputs, undriven pads) instead of X
        forces = forces or {}
        unknowns = unknowns or {}
        nets = {}
        pins = {}
        nexts = {}

        def read(name, pin, net):
            value = nets.get(net, (0, 0)) if net is not None else (0, 0)
            if net is not None and net.startswith("1'b"):
                value = const(int(net[-1]), mask)
            return force(name, pin, value, net in self.clock_nets)

        def force(name, pin, value, pulse):
            fault = forces.get((name, pin))
            if fault is None:
                return value
            if fault == "x":
                return (0, 0)
            low, high = fault
            if pulse:
                low, high = low | high, 0
            return ((value[0] & ~high) | low, (value[1] & ~low) | high)

        for port in self.inputs:
            nets[port] = force("", port, inputs.get(port, (0, 0)), port in self.clock_nets)
            pins[("", port)] = nets[port]

        def settle(name, outputs):
            connections = self.instances[name][1]
            for pin, value in outputs.items():
                net = connections.get(pin)
                pulse = net in self.clock_nets if net is not None else False
                value = force(name, pin, value, pulse)
                pins[(name, pin)] = value
                if net is not None:
                    if net in self.bidirectional:
                        value = force("", net, value, False)
                        pins[("", net)] = value
                    nets[net] = value

        for name, (cell, connections) in self.macros.items():
            for pin, net in connections.items():
                if cell.directions[pin] != "input":
                    nets[net] = unknowns.get((name, pin), (0, 0))

        def read_inputs(name):
            cell, connections = self.instances[name]
            values = {}
            for pin, direction in cell.directions.items():
                if direction == "input":
                    values[pin] = read(name, pin, connections.get(pin))
                    pins[(name, pin)] = values[pin]
            return values

        for name in self.flops:
            cell = self.instances[name][0]
            flop = cell.flop
            stored = state.get(name, (0, 0))
            state_values = {flop["state"]: stored, flop["inverse"]: v_not(stored)}
            settle(name, {pin: evaluate_tree(parse_function(function), state_values, mask)
                          for pin, function in cell.functions.items()})

        for name in self.order:
            values = read_inputs(name)
            inout = self.inout_pins(name)
            if inout:
                # a bidirectional pad reads its own pin, after a fault on the pin or the port
                connections = self.instances[name][1]
                settle(name, {p: v for p, v in self.cell_outputs(name, values, mask, unknowns).items() if p in inout})
                values.update({p: nets.get(connections.get(p), (0, 0)) for p in inout})
            outputs = self.cell_outputs(name, values, mask, unknowns)
            settle(name, {p: v for p, v in outputs.items() if p not in inout})

        for name in self.flops:
            cell, connections = self.instances[name]
            flop = cell.flop
            values = read_inputs(name)
            stored = state.get(name, (0, 0))
            clock_net = connections.get(flop["clock"])
            pulse = values[flop["clock"]] if clock_net in self.clock_nets else (mask, 0)
            data = evaluate_exact(flop["next"], values, mask)
            value = v_mux(pulse, stored, data)
            if flop["clear"]:
                clear = evaluate_exact(flop["clear"], values, mask)
                value = v_mux(clear, value, (mask, 0))
            if flop["preset"]:
                preset = evaluate_exact(flop["preset"], values, mask)
                value = v_mux(preset, value, (0, mask))
            nexts[name] = value
        ports = {}
        for port in self.outputs:
            ports[port] = force("", port, nets.get(port, (0, 0)), port in self.clock_nets)
            pins[("", port)] = ports[port]
        for port in self.bidirectional:
            ports[port] = nets.get(port, (0, 0))
        return pins, nexts, ports, nets

    def cell_outputs(self, name, values, mask, unknowns=None):
        cell, connections = self.instances[name]
        values = {**{p: (0, 0) for p, d in cell.directions.items() if d == "inout"}, **values}
        outputs = {}
        if cell.clock_gate:
            gate = cell.clock_gate
            enable = values[gate["enable"]]
            if gate["test"]:
                enable = v_or([enable, values[gate["test"]]])
            outputs[gate["out"]] = v_and([values[gate["clock"]], enable])
        elif self.kind(name) == "pass" and any(connections.get(p) in self.clock_nets for p in values):
            outputs[next(iter(cell.functions))] = next(iter(values.values()))
        else:
            for pin, function in cell.functions.items():
                driven = evaluate_exact(function, values, mask)
                if pin in cell.three_state:
                    high_impedance = evaluate_tree(parse_function(cell.three_state[pin]), values, mask)
                    outside = (unknowns or {}).get((name, pin), (0, 0))
                    driven = v_mux(high_impedance, driven, outside)
                outputs[pin] = driven
        return outputs

    # frame inputs for a procedure
    def frame_inputs(self, mode, free, mask):
        inputs = {}
        for port in self.inputs:
            inputs[port] = (0, 0)
        for port, value in free.items():
            inputs[port] = value
        for port, value in self.held.items():
            inputs[port] = const(value, mask)
        if mode == "capture":
            inputs[self.scan_enable] = const(0, mask)
            inputs[self.reset] = const(1 - self.protocol["control"]["reset_active"], mask)
            inputs[self.clock] = const(1, mask)
        elif mode == "reset":
            inputs[self.scan_enable] = const(0, mask)
            inputs[self.reset] = const(self.protocol["control"]["reset_active"], mask)
            inputs[self.clock] = const(0, mask)
        elif mode == "shift":
            inputs[self.scan_enable] = const(1, mask)
            inputs[self.reset] = const(1 - self.protocol["control"]["reset_active"], mask)
            inputs[self.clock] = const(1, mask)
        elif mode == "setup":
            inputs[self.scan_enable] = const(0, mask)
            inputs[self.clock] = const(0, mask)
        return inputs

    def observed_flops(self):
        return [name for name in self.flops if name in self.chain_of]


# fault list and collapsing

def fault_name(site):
    name, pin = site
    return f"{name}/{pin}" if name else pin


def cell_table(design, name, fault):
    # faulty truth table in the frame's semantics, where a stuck clock pin gives no pulse
    cell, connections = design.instances[name]
    inputs = sorted(p for p, d in cell.directions.items() if d == "input")
    variables = inputs + (["@state"] if cell.flop else [])
    if fault:
        pin, value = fault
        if design.is_clock_pin(name, pin):
            value = 0
    table = []
    for bits in range(1 << len(variables)):
        values = {p: const(bits >> i & 1, 1) for i, p in enumerate(variables)}
        if fault and pin in values:
            values[pin] = const(value, 1)
        if cell.flop:
            flop = cell.flop
            stored = values.pop("@state")
            state_values = {flop["state"]: stored, flop["inverse"]: v_not(stored)}
            outputs = {p: evaluate_tree(parse_function(f), state_values, 1) for p, f in cell.functions.items()}
            next_value = v_mux(values[flop["clock"]], stored, evaluate_exact(flop["next"], values, 1))
            if flop["clear"]:
                next_value = v_mux(evaluate_exact(flop["clear"], values, 1), next_value, (1, 0))
            if flop["preset"]:
                next_value = v_mux(evaluate_exact(flop["preset"], values, 1), next_value, (0, 1))
            outputs["@next"] = next_value
        else:
            outputs = design.cell_outputs(name, values, 1)
            for inout in design.inout_pins(name):
                values[inout] = const(value, 1) if fault and pin == inout else outputs[inout]
                outputs = design.cell_outputs(name, values, 1)
        if fault and pin in outputs:
            outputs[pin] = const(value, 1)
        table.append(tuple(sorted(outputs.items())))
    return tuple(table)


class Faults:
    def __init__(self, design):
        self.design = design
        self.faults = [(site, value) for site in design.sites for value in (0, 1)]
        self.index = {fault: i for i, fault in enumerate(self.faults)}
        parent = list(range(len(self.faults)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(a, b):
            a, b = find(self.index[a]), find(self.index[b])
            if a != b:
                parent[max(a, b)] = min(a, b)

        for name in sorted(design.instances):
            cell = design.instances[name][0]
            tables = {}
            for pin in sorted(cell.directions):
                for value in (0, 1):
                    tables.setdefault(cell_table(design, name, (pin, value)), []).append(((name, pin), value))
            for group in tables.values():
                for fault in group[1:]:
                    union(group[0], fault)
        for name in sorted(design.instances):
            cell = design.instances[name][0]
            for pin in sorted(cell.directions):
                if design.is_clock_pin(name, pin):
                    union(((name, pin), 0), ((name, pin), 1))
        for net in sorted(set(design.loads) | set(design.driver)):
            driver = design.site_of_driver(net)
            loads = design.sites_of_loads(net)
            if driver is None or len(loads) != 1 or driver[0] in design.macros or loads[0][0] in design.macros:
                continue
            for value in (0, 1):
                union((driver, value), (loads[0], value))
        for port in design.inputs + design.outputs:
            if port in design.clock_nets:
                union((("", port), 0), (("", port), 1))
        classes = {}
        for i in range(len(self.faults)):
            classes.setdefault(find(i), []).append(self.faults[i])
        self.classes = [sorted(members, key=lambda f: self.index[f]) for _, members in sorted(classes.items())]
        self.class_of = {}
        for number, members in enumerate(self.classes):
            for fault in members:
                self.class_of[fault] = number


# structural classes

def constant_pins(design, held=True):
    inputs = {port: (0, 0) for port in design.inputs}
    for port, value in (design.held.items() if held else ()):
        inputs[port] = const(value, 1)
    state = {name: (0, 0) for name in design.flops}
    pins = design.frame(inputs, state, 1)[0]
    return {site: lane_value(value, 0) for site, value in pins.items()}


def observed_pins(design):
    ends = set()
    for name in design.observed_flops():
        for pin, direction in design.instances[name][0].directions.items():
            if direction == "input":
                ends.add((name, pin))
    return ends


def reaches(design, site, ends, ports):
    seen = set()
    pending = [site]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ends:
            return True
        name, pin = current
        if name == "":
            if pin in ports:
                return True
            pending += [load for load in design.sites_of_loads(pin) if load[0] != ""]
            if pin in design.bidirectional:
                pending.append(design.site_of_driver(pin))
            continue
        if name in design.macros:
            continue
        cell, connections = design.instances[name]
        if cell.directions[pin] == "inout":
            pending += [(name, output) for output, function in cell.functions.items()
                        if pin in tree_pins(parse_function(function))]
        if cell.directions[pin] == "input":
            if cell.flop:
                continue
            if cell.clock_gate:
                pending.append((name, cell.clock_gate["out"]))
                continue
            for output, function in cell.functions.items():
                pins = tree_pins(parse_function(function))
                if output in cell.three_state:
                    pins |= tree_pins(parse_function(cell.three_state[output]))
                if pin in pins:
                    pending.append((name, output))
            continue
        net = connections.get(pin)
        if net is not None:
            pending += design.sites_of_loads(net)
    return False


def shift_constants(design, mask=1):
    inputs = design.frame_inputs("shift", {}, mask)
    for port in design.free:
        inputs[port] = (0, 0)
    return inputs


def sensitive(design, name, values, differing):
    # can the outputs change with the differing inputs, the unknown others held at one value
    unknown = [p for p, v in values.items() if p not in differing and lane_value(v, 0) is None]
    changed = set()
    for bits in range(1 << len(unknown)):
        base = dict(values)
        for i, pin in enumerate(unknown):
            base[pin] = const(bits >> i & 1, 1)
        results = {}
        for alternative in range(1 << len(differing)):
            trial = dict(base)
            for i, pin in enumerate(differing):
                trial[pin] = const(alternative >> i & 1, 1)
            for pin, value in design.cell_outputs(name, trial, 1).items():
                results.setdefault(pin, set()).add(lane_value(value, 0))
        changed |= {pin for pin, seen in results.items() if len(seen) > 1}
    return changed


def disturbs_shift(design, fault, good_pins, scan_outs):
    site, value = fault
    name, pin = site
    good = good_pins[site]
    pulse = design.is_clock_pin(name, pin)
    stuck = 0 if pulse else value
    if lane_value(good, 0) == stuck:
        return False
    differs = {site}
    for name_ in design.order + design.flops:
        cell, connections = design.instances[name_]
        differing = []
        for pin_, direction in cell.directions.items():
            if direction != "input":
                continue
            net = connections.get(pin_)
            driver = design.site_of_driver(net) if net is not None else None
            if driver in differs:
                differs.add((name_, pin_))
            if (name_, pin_) in differs:
                differing.append(pin_)
        if cell.flop:
            continue
        values = {p: good_pins[(name_, p)] for p, d in cell.directions.items() if d == "input"}
        if differing:
            differs |= {(name_, p) for p in sensitive(design, name_, values, differing)}
    for name_ in design.observed_flops():
        for pin_ in ("SCD", "SCE", "CLK", "RESET_B"):
            if (name_, pin_) in differs:
                return True
    for port in scan_outs:
        if ("", port) in differs or design.site_of_driver(port) in differs:
            return True
    return False


# chain test: test setup, then the flush of patterns 0 and 1 and the last unload

def chain_loads(design, phase=0):
    base = "0011"
    loads0 = {}
    for chain in design.chains:
        loads0[chain["name"]] = "".join(base[(i + phase) % 4] for i in range(len(chain["cells"])))
    loads1 = {name: "".join("1" if c == "0" else "0" for c in text) for name, text in loads0.items()}
    return loads0, loads1


def chain_test(design, loads, faults, start=None, pad=0):
    cycles = max(len(chain["cells"]) for chain in design.chains)
    lanes = len(faults) if faults else 1
    mask = (1 << lanes) - 1
    forces = {}
    for lane, (site, value) in enumerate(faults or []):
        low, high = forces.get(site, (0, 0))
        if value == 0:
            low |= 1 << lane
        else:
            high |= 1 << lane
        forces[site] = (low, high)
    state = {name: const(start, mask) if start is not None else (0, 0) for name in design.flops}
    active = design.protocol["control"]["reset_active"]
    setup = design.protocol.get("setup", {})
    for cycle in range(setup.get("reset_cycles", 4) + setup.get("release_cycles", 2)):
        inputs = design.frame_inputs("setup", {}, mask)
        for port in design.free:
            inputs[port] = const(0, mask)
        level = active if cycle < setup.get("reset_cycles", 4) else 1 - active
        inputs[design.reset] = const(level, mask)
        state = design.frame(inputs, state, mask, forces)[1]
    trace = []
    sequence = [(loads[0], None), (loads[1], loads[0]), (None, loads[1])]
    for step, (load, unload) in enumerate(sequence):
        for cycle in range(cycles):
            inputs = design.frame_inputs("shift", {}, mask)
            for port in design.free:
                inputs[port] = const(0, mask)
            for chain in design.chains:
                length = len(chain["cells"])
                bit = pad
                if load is not None and cycle >= cycles - length:
                    bit = int(load[chain["name"]][cycles - 1 - cycle])
                inputs[chain["scan_in"]] = const(bit, mask)
            pins, nexts, ports, nets = design.frame(inputs, state, mask, forces)
            for chain in design.chains:
                length = len(chain["cells"])
                if unload is None or cycle >= length:
                    continue
                value = ports[chain["scan_out"]]
                trace.append((step, chain["name"], cycle, value))
            state = {name: nexts[name] for name in design.flops}
    return trace


def chain_detects(design, loads, faults, pad=0):
    good = chain_test(design, loads, None, None, pad)
    expected = []
    for step, chain, cycle, value in good:
        known = lane_value(value, 0)
        expected.append(known)
    for (step, chain, cycle, value), known in zip(good, expected):
        load = loads[step - 1][chain]
        assert known == int(load[len(load) - 1 - cycle]), (chain, step, cycle)
    result = {}
    runs = [chain_test(design, loads, faults, start, pad) for start in (0, 1)]
    for lane, fault in enumerate(faults):
        steps = []
        for run in runs:
            first = None
            for (step, chain, cycle, value), known in zip(run, expected):
                faulty = lane_value(value, lane)
                if known is not None and faulty is not None and faulty != known:
                    first = step - 1
                    break
            steps.append(first)
        result[fault] = None if None in steps else max(steps)
    return result


# exhaustive frames

def planes(count):
    lanes = 1 << count
    mask = (1 << lanes) - 1
    result = []
    for i in range(count):
        block = ((1 << (1 << i)) - 1) << (1 << i)
        period = 1 << (i + 1)
        value = 0
        for start in range(0, lanes, period):
            value |= block << start
        result.append((mask & ~value, value))
    return result, mask


def frame_space(design, mode):
    flops = design.observed_flops()
    ports = list(design.free) if mode != "free" else list(design.inputs)
    variables = ports + flops
    if len(variables) > 16:
        raise ValueError("too many variables for exhaustive frames")
    values, mask = planes(len(variables))
    assignment = dict(zip(variables, values))
    if mode == "free":
        inputs = {port: assignment[port] for port in design.inputs}
    else:
        inputs = design.frame_inputs(mode, {p: assignment[p] for p in ports}, mask)
    state = {name: assignment.get(name, (0, 0)) for name in design.flops}
    return inputs, state, mask, variables


def detection_mask(design, inputs, state, mask, fault, strobe, good=None):
    site, value = fault
    forces = {site: (mask, 0) if value == 0 else (0, mask)}
    good = good or design.frame(inputs, state, mask)
    bad = design.frame(inputs, state, mask, forces)
    seen = 0
    for name in design.observed_flops():
        seen |= v_differs(good[1][name], bad[1][name])
    if strobe:
        for port in design.strobed:
            seen |= v_differs(good[2][port], bad[2][port])
    return seen


def classify(design, faults, loads=None, pad=0):
    constants = constant_pins(design, held=False)
    held = constant_pins(design)
    ends = observed_pins(design)
    strobed = set(design.strobed)
    scan_outs = [chain["scan_out"] for chain in design.chains]
    shift_pins = design.frame(shift_constants(design), {n: (0, 0) for n in design.flops}, 1)[0]
    loads = loads or chain_loads(design)
    chain = chain_detects(design, loads, faults.faults, pad)
    spaces = {}
    for mode in ("capture", "reset", "free"):
        inputs, state, mask, _ = frame_space(design, mode)
        spaces[mode] = (inputs, state, mask, design.frame(inputs, state, mask))
    result = {}
    for fault in faults.faults:
        site, value = fault
        facts = {}
        stuck = 0 if design.is_clock_pin(*site) else value
        facts["tied"] = constants.get(site) == stuck
        facts["held"] = held.get(site) == stuck
        facts["unused"] = not reaches(design, site, ends, strobed)
        facts["chain"] = chain[fault]
        facts["disturbs"] = disturbs_shift(design, fault, shift_pins, scan_outs)
        for mode in ("capture", "reset", "free"):
            inputs, state, mask, good = spaces[mode]
            facts[mode] = detection_mask(design, inputs, state, mask, fault, mode != "reset", good) != 0
        accepted = set()
        if facts["tied"]:
            accepted.add(("UD", "tied"))
        if facts["unused"]:
            accepted.add(("UD", "unused"))
        if not accepted and facts["held"]:
            accepted.add(("AU", "protocol"))
        if not accepted:
            if facts["chain"] is not None:
                accepted.add(("DT", "chain"))
            elif facts["disturbs"]:
                accepted.add(("ND", "shift"))
                if not facts["capture"] and not facts["reset"]:
                    accepted.add(("AU", "protocol") if facts["free"] else ("UD", "redundant"))
            elif facts["capture"] or facts["reset"]:
                if facts["capture"]:
                    accepted.add(("DT", "capture"))
                if facts["reset"]:
                    accepted.add(("DT", "reset"))
            else:
                accepted.add(("AU", "protocol") if facts["free"] else ("UD", "redundant"))
        result[fault] = (accepted, facts)
    return result


# patterns as the generator writes them, simulated on the model

def pattern_frame(design, pattern):
    mode = "capture" if pattern["kind"] == "capture" else "reset"
    free = {}
    for port in design.free:
        if port in pattern.get("inputs", {}):
            free[port] = const(int(pattern["inputs"][port]), 1)
    inputs = design.frame_inputs(mode, free, 1)
    state = {name: (0, 0) for name in design.flops}
    for chain in design.chains:
        text = pattern["load"][chain["name"]]
        for position, cell in enumerate(chain["cells"]):
            state[cell] = const(int(text[position]), 1)
    return inputs, state


def expected_response(design, pattern):
    letter = {0: "L", 1: "H", None: "X"}
    if pattern["kind"] == "chain_test":
        unload = {c["name"]: "".join(letter[int(b)] for b in pattern["load"][c["name"]]) for c in design.chains}
        return unload, {}
    inputs, state = pattern_frame(design, pattern)
    pins, nexts, ports, nets = design.frame(inputs, state, 1)
    unload = {c["name"]: "".join(letter[lane_value(nexts[cell], 0)] for cell in c["cells"]) for c in design.chains}
    if pattern["kind"] == "reset":
        return unload, {}
    outputs = {}
    for port in design.outputs + design.bidirectional:
        outputs[port] = letter[lane_value(ports[port], 0)] if port in design.strobed else "X"
    return unload, outputs


def pattern_detects(design, pattern, fault):
    inputs, state = pattern_frame(design, pattern)
    return detection_mask(design, inputs, state, 1, fault, pattern["kind"] == "capture") != 0


def load_design(netlist, liberty, protocol, chains):
    cells = read_liberty(liberty)
    return Design(read_verilog(netlist), cells, read_protocol(protocol), read_chains(chains))


# the fault simulator's primitive model: (zero, one) planes per net, lanes as bits

def primitive_values(model, sources, fault=None, lanes=64):
    mask = (1 << lanes) - 1
    values = [(0, 0)] * model["nets"]
    for net, value in zip(model["sources"], sources):
        values[net] = value

    def forced(net):
        if fault is not None and fault[0] == net:
            values[net] = const(fault[1], mask)

    for net in model["sources"]:
        forced(net)
    for code, out, fanin in zip(model["op"], model["out"], model["fanin"]):
        inputs = [values[n] for n in fanin]
        if code in (0, 1):
            value = inputs[0]
        elif code in (2, 3):
            value = v_and(inputs)
        elif code in (4, 5):
            value = v_or(inputs)
        elif code in (6, 7):
            value = inputs[0]
            for other in inputs[1:]:
                value = v_xor(value, other)
        elif code == 8:
            value = v_mux(inputs[0], inputs[1], inputs[2])
        else:
            value = const({9: 0, 10: 1, 11: None}[code], mask)
        if code in (1, 3, 5, 7):
            value = v_not(value)
        values[out] = (value[0] & mask, value[1] & mask)
        forced(out)
    return values


def primitive_detects(model, sources, strobe, fault, lanes=64):
    good = primitive_values(model, sources, None, lanes)
    bad = primitive_values(model, sources, fault, lanes)
    seen = 0
    for net, kind in zip(model["observed"], model["observed_kind"]):
        difference = v_differs(good[net], bad[net])
        seen |= difference & strobe if kind == 1 else difference
    return seen


def primitive_differences(model, sources, strobe, fault):
    good = primitive_values(model, sources, None, 1)
    bad = primitive_values(model, sources, fault, 1)
    found = []
    for index, (net, kind) in enumerate(zip(model["observed"], model["observed_kind"])):
        if kind == 1 and not strobe:
            continue
        if v_differs(good[net], bad[net]):
            found.append(index)
    return found


def primitive_shift(model, inputs, initial, compare, expected, fault):
    # inputs: per cycle the values of the sources that are not state; expected: per cycle 0, 1 or None
    state_nets = [q for q, _ in model["state_pairs"]]
    others = [n for n in model["sources"] if n not in state_nets]
    state = dict(zip(state_nets, initial))
    for cycle, row in enumerate(inputs):
        sources = []
        given = dict(zip(others, row))
        for net in model["sources"]:
            sources.append(state[net] if net in state else given[net])
        values = primitive_values(model, sources, fault, 1)
        for index, want in zip(compare, expected[cycle]):
            seen = lane_value(values[model["observed"][index]], 0)
            if want is not None and seen is not None and seen != want:
                return cycle
        state = {q: values[n] for q, n in model["state_pairs"]}
    return -1


def differing_points(design, pattern, fault):
    site, value = fault
    inputs, state = pattern_frame(design, pattern)
    forces = {site: (1, 0) if value == 0 else (0, 1)}
    good = design.frame(inputs, state, 1)
    bad = design.frame(inputs, state, 1, forces)
    points = set()
    for chain in design.chains:
        for position, cell in enumerate(chain["cells"]):
            if v_differs(good[1][cell], bad[1][cell]):
                points.add(f"chain {chain['name']} cell {position}")
    if pattern["kind"] == "capture":
        for port in design.strobed:
            if v_differs(good[2][port], bad[2][port]):
                points.add(f"output {port}")
    return points


# unknown sources as free binary values, and the structure behind the macro class

def unknown_sources(design):
    sources = []
    for name, (cell, connections) in sorted(design.macros.items()):
        for pin, net in sorted(connections.items()):
            if cell.directions[pin] != "input" and design.loads.get(net):
                sources.append((name, pin))
    for name in sorted(design.instances):
        for pin in design.inout_pins(name):
            sources.append((name, pin))
    return sources


def binary_detects(design, fault, protocol=False):
    # with every input free and every unknown source given both values, a fault no assignment
    # detects is redundant; under the protocol only the macro outputs are given values, so a
    # fault detected then but never in three values is lost to the macros
    flops = design.observed_flops()
    unknowns = unknown_sources(design)
    if protocol:
        unknowns = [source for source in unknowns if source[0] in design.macros]
    ports = list(design.free) if protocol else list(design.inputs)
    variables = ports + flops + unknowns
    if len(variables) > 20:
        raise ValueError("too many variables for exhaustive frames")
    values, mask = planes(len(variables))
    assignment = dict(zip(variables, values))
    state = {name: assignment.get(name, (0, 0)) for name in design.flops}
    given = {source: assignment[source] for source in unknowns}
    site, value = fault
    forces = {site: (mask, 0) if value == 0 else (0, mask)}
    modes = ("capture", "reset") if protocol else ("free",)
    for mode in modes:
        if mode == "free":
            inputs = {port: assignment[port] for port in design.inputs}
        else:
            inputs = design.frame_inputs(mode, {p: assignment[p] for p in ports}, mask)
        good = design.frame(inputs, state, mask, None, given)
        bad = design.frame(inputs, state, mask, forces, given)
        seen = 0
        for name in flops:
            seen |= v_differs(good[1][name], bad[1][name])
        if mode != "reset":
            for port in design.strobed:
                seen |= v_differs(good[2][port], bad[2][port])
        if seen:
            return True
    return False


def fanin_sources(design, site):
    seen, sources = set(), set()
    name, pin = site
    pending = []
    if name == "":
        return {("port", pin)} if pin in design.inputs else {("other", pin)}
    cell, connections = design.instances[name]
    if cell.directions[pin] == "input":
        pending.append(connections.get(pin))
    elif cell.flop:
        return {("flop", name)}
    else:
        pending += [connections.get(p) for p, d in cell.directions.items() if d == "input"]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            sources.add(("none", net))
        elif driver[0] == "port":
            sources.add(("port", driver[1]))
        elif driver[0] in design.macros:
            sources.add(("macro", driver))
        else:
            cell, connections = design.instances[driver[0]]
            if cell.flop:
                sources.add(("flop", driver[0]))
            elif not any(d == "input" for d in cell.directions.values()):
                sources.add(("tie", driver[0]))
            else:
                pending += [connections.get(p) for p, d in cell.directions.items() if d == "input"]
    return sources


def macro_shadow(design, site):
    observed = observed_pins(design)
    strobed = set(design.strobed)
    if not reaches(design, site, observed, strobed) and reaches(design, site, design.macro_inputs, set()):
        return True
    sources = fanin_sources(design, site)
    held = {("port", port) for port in design.held}
    return any(kind == "macro" for kind, _ in sources) and all(
        kind in ("macro", "tie") or (kind, item) in held for kind, item in sources)
