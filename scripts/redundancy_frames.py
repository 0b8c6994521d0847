#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import functools
import json
import os
import random
import re
import sys
import tomllib
from collections import deque

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
PAD_LIBERTY = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib")

PHYSICAL = ["bondpad_*", "sg13g2_antennanp", "sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_Filler*",
            "sg13g2_Corner", "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd",
            "sg13g2_IOPadIOVss"]
PHASES = ("before", "after")


class Refused(Exception):
    pass


# liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"([^"]*)"|([{}();:,])|([^\s{}();:,"]+)')
    for match in pattern.finditer(text):
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2) is not None:
            yield (match.group(2), match.group(2))
        else:
            yield ("word", match.group(3))


def liberty_groups(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if kind == "}":
            stack.pop()
            position += 1
            continue
        if kind == ";":
            position += 1
            continue
        name = value
        position += 1
        kind, value = tokens[position]
        if kind == ":":
            # a simple attribute is one token, and some kits end it with the line alone
            stack[-1]["attributes"][name] = tokens[position + 1][1]
            position += 2
            continue
        if kind != "(":
            raise Refused(f"{path}: unexpected {value!r} after {name!r}")
        args = []
        position += 1
        while tokens[position][0] != ")":
            if tokens[position][0] != ",":
                args.append(tokens[position][1])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position][0] == "{":
            group = {"kind": name, "args": args, "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1]["attributes"].setdefault(name, args)
    return root


def library_cells(path):
    root = liberty_groups(path)
    cells = {}
    for library in root["groups"]:
        for cell in library["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = {}
            for group in cell["groups"]:
                if group["kind"] in ("pin", "bus") and group["args"]:
                    name = group["args"][0]
                    pins[name] = dict(group["attributes"])
            cells[cell["args"][0]] = {"attributes": cell["attributes"], "pins": pins,
                                      "groups": cell["groups"]}
    return cells


# liberty boolean functions as trees: ("pin", name), ("const", v), ("not", x), ("and", ...),
# ("or", ...), ("xor", a, b), ("mux", select, when0, when1)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = ("xor", term, product())
        return term

    def product():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                raise Refused(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            term = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            term = ("pin", token)
        else:
            raise Refused(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    tree = either()
    if position != len(tokens):
        raise Refused(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    if kind == "and":
        results = [evaluate(term, values) for term in tree[1:]]
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        results = [evaluate(term, values) for term in tree[1:]]
        if 1 in results:
            return 1
        return None if None in results else 0
    if kind == "xor":
        first, second = evaluate(tree[1], values), evaluate(tree[2], values)
        return None if first is None or second is None else first ^ second
    if kind == "mux":
        select = evaluate(tree[1], values)
        when0, when1 = evaluate(tree[2], values), evaluate(tree[3], values)
        if select is None:
            return when0 if when0 == when1 else None
        return when1 if select else when0
    raise Refused(f"unknown node {kind}")


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for term in tree[1:]:
        found |= pins_of(term)
    return found


# structural verilog reader for the flat routed netlist

def verilog_tokens(text):
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+)"
                         r"|(//[^\n]*|/\*.*?\*/)|(\s+)|(.)", re.S)
    for match in pattern.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("number", match.group(3))
        elif match.group(6) is not None:
            yield ("symbol", match.group(6))


def read_netlist(path):
    with open(path) as handle:
        tokens = list(verilog_tokens(handle.read()))
    position = 0
    ports = {}
    order = []
    instances = []

    def expect(symbol):
        nonlocal position
        if tokens[position][1] != symbol:
            raise Refused(f"{path}: expected {symbol!r}, found {tokens[position][1]!r}")
        position += 1

    def signal():
        nonlocal position
        if tokens[position][1] == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                bits.extend(signal())
            position += 1
            return bits
        kind, value = tokens[position]
        position += 1
        if kind == "number":
            constant = re.fullmatch(r"1'b([01])", value)
            if not constant:
                raise Refused(f"{path}: constant {value} is not read")
            return [int(constant.group(1))]
        if tokens[position][1] == "[":
            index = tokens[position + 1][1]
            position += 3
            return [f"{value}[{index}]"]
        if value in ports and ports[value]["width"] > 1:
            msb, lsb = ports[value]["range"]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            position += 2
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            direction = value
            position += 1
            span = None
            if tokens[position][1] == "[":
                msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                span = (msb, lsb)
                position += 5
            while True:
                name = tokens[position][1]
                position += 1
                if direction != "wire":
                    width = abs(span[0] - span[1]) + 1 if span else 1
                    ports[name] = {"direction": direction, "range": span, "width": width}
                    order.append(name)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            raise Refused(f"{path}: assign statements are not read")
        elif kind == "name":
            master = value
            name = tokens[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = [] if tokens[position][1] == ")" else signal()
                expect(")")
                pins[pin] = bits
            position += 1
            expect(";")
            instances.append({"name": name, "master": master, "pins": pins})
        else:
            raise Refused(f"{path}: unexpected {value!r}")

    bits = {}
    for name in order:
        port = ports[name]
        if port["width"] == 1:
            bits[name] = port["direction"]
        else:
            msb, lsb = port["range"]
            step = -1 if msb >= lsb else 1
            for bit in range(msb, lsb + step, step):
                bits[f"{name}[{bit}]"] = port["direction"]
    return bits, instances


# the frame: one test cycle as logic, flops cut into loaded state in and next state out

class Frame:
    def __init__(self):
        self.cells = []
        self.sources = {}
        self.observed = {}
        self.origin = {}
        self.nets_of = {}
        self.notes = {}

    def add(self, name, master, pins, outputs, functions=None, origin=None):
        cell = {"name": name, "master": master, "pins": pins, "outputs": outputs,
                "functions": functions or {}, "origin": origin}
        self.cells.append(cell)
        return cell

    def index(self):
        self.driver = {}
        self.loads = {}
        for number, cell in enumerate(self.cells):
            for pin, net in cell["pins"].items():
                if net is None and pin not in cell["outputs"]:
                    raise Refused(f"{cell['name']}/{pin} is open")
                if isinstance(net, int) or net is None:
                    continue
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise Refused(f"net {net} has two drivers")
                    self.driver[net] = number
                else:
                    self.loads.setdefault(net, []).append(number)


def expand_patterns(patterns, names):
    chosen = []
    for pattern in patterns:
        hits = [name for name in names if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
        if not hits:
            raise Refused(f"protocol names {pattern}, which the netlist lacks")
        chosen.extend(hit for hit in hits if hit not in chosen)
    return chosen


def build_frame(netlist, protocol, chains_path):
    with open(protocol, "rb") as handle:
        test = tomllib.load(handle)
    ports, instances = read_netlist(netlist)
    cells = library_cells(CELL_LIBERTY)
    cells.update(library_cells(PAD_LIBERTY))
    macro_patterns = test["macros"]["cells"]
    for name in sorted(os.listdir(SRAM_LIBERTY)):
        if name.endswith("_typ_1p20V_25C.lib") and any(
                fnmatch.fnmatchcase(name[:-len("_typ_1p20V_25C.lib")], pattern) for pattern in macro_patterns):
            cells.update(library_cells(os.path.join(SRAM_LIBERTY, name)))

    with open(chains_path) as handle:
        chains = json.load(handle)["chains"]
    chained = {}
    for chain in chains:
        for register in chain["registers"]:
            chained[register.replace("\\", "")] = chain["chain"]

    clock = test["timing"]["clock"]
    held = dict(test["held"])
    held[test["control"]["scan_enable"]] = 0
    held[test["control"]["reset"]] = 1 - test["control"]["reset_active"]
    inputs = [name for name, direction in ports.items() if direction == "input"]
    free = expand_patterns(test["free"]["inputs"], inputs)
    bidirectional = expand_patterns(test["bidirectional"]["pins"],
                                    [name for name, direction in ports.items() if direction == "inout"])
    strobed = expand_patterns(test["strobe"]["capture"],
                              [name for name, direction in ports.items() if direction != "input"])
    masked = expand_patterns(test["strobe"]["masked"],
                             [name for name, direction in ports.items() if direction != "input"])
    flops = {instance["name"] for instance in instances if instance["master"] in cells and any(
        group["kind"] == "ff" for group in cells[instance["master"]]["groups"])}
    absent = [name for name in chained if name not in flops]
    if absent:
        raise Refused(f"{len(absent)} chained registers are not flops of the netlist: {' '.join(absent[:3])}")
    unlisted = [name for name in inputs if name not in free and name not in held and name != clock]
    if unlisted:
        raise Refused(f"inputs neither free nor held: {' '.join(unlisted)}")

    # cell roles
    roles = {}
    for instance in instances:
        master = instance["master"]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            roles[instance["name"]] = "physical"
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            roles[instance["name"]] = "macro"
        elif master not in cells:
            raise Refused(f"{instance['name']}: no liberty for {master}")
        elif any(group["kind"] == "ff" for group in cells[master]["groups"]):
            roles[instance["name"]] = "flop"
        elif "clock_gating_integrated_cell" in cells[master]["attributes"]:
            roles[instance["name"]] = "clock_gate"
        elif master.startswith("sg13g2_IOPad"):
            roles[instance["name"]] = "pad"
        elif any(group["kind"] in ("latch", "statetable") for group in cells[master]["groups"]):
            raise Refused(f"{instance['name']}: no frame model for {master}")
        else:
            roles[instance["name"]] = "logic"

    def direction(instance, pin):
        library = cells.get(instance["master"])
        if library is None or pin not in library["pins"]:
            raise Refused(f"{instance['name']}: pin {pin} not in liberty of {instance['master']}")
        return library["pins"][pin].get("direction", "").strip('"')

    for instance in instances:
        if roles[instance["name"]] == "physical":
            for pin, bits in instance["pins"].items():
                if instance["master"] in cells and direction(instance, pin) == "output" and bits:
                    raise Refused(f"physical cell {instance['name']} drives {pin}")

    # clock network: every net that a rising edge of the clock pad reaches
    loads = {}
    for number, instance in enumerate(instances):
        if roles[instance["name"]] == "physical":
            continue
        for pin, bits in instance["pins"].items():
            if direction(instance, pin) == "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    loads.setdefault(bit, []).append((number, pin))
    clock_nets = {clock}
    pending = deque([clock])
    problems = []
    while pending:
        net = pending.popleft()
        if ports.get(net) in ("output", "inout"):
            if net not in masked:
                problems.append(f"clock reaches output {net}")
            continue
        for number, pin in loads.get(net, []):
            instance = instances[number]
            role = roles[instance["name"]]
            library = cells[instance["master"]]
            if role == "flop" and pin == "CLK" or role == "macro" and library["pins"].get(
                    pin, {}).get("clock", "").strip('"') == "true":
                continue
            passes = (role == "clock_gate" and pin == "CLK") or (role == "pad" and pin in ("pad", "c2p")) or (
                role == "logic" and (len([p for p in library["pins"] if library["pins"][p].get(
                    "direction", "").strip('"') == "input"]) == 1 or (
                    instance["master"].startswith("sg13g2_mux2") and pin in ("A0", "A1"))))
            if not passes:
                problems.append(f"clock net {net} reaches {instance['name']}/{pin}")
                continue
            for out_pin, bits in instance["pins"].items():
                if out_pin == pin or direction(instance, out_pin) == "input":
                    continue
                if role == "pad" and out_pin == "pad":
                    targets = bits
                elif direction(instance, out_pin) == "output":
                    targets = bits
                else:
                    continue
                for bit in targets:
                    if not isinstance(bit, int) and bit not in clock_nets:
                        clock_nets.add(bit)
                        pending.append(bit)
    if problems:
        raise Refused("clock network: " + "; ".join(problems[:10]))

    frame = Frame()
    capture = dict(held, **{f"{clock}_before": 0, f"{clock}_after": 1})
    reset = dict(capture, **{test["control"]["reset"]: test["control"]["reset_active"], f"{clock}_after": 0})
    frame.notes = {"held": held, "clock": clock, "clock_nets": len(clock_nets), "capture": capture,
                   "reset": reset}

    # the clock network is written twice, before and after the rise of the clock pad, and a flop
    # takes its next state where its clock pin goes from 0 to 1; a stuck clock net, or an odd
    # count of inversions, then gives no edge
    def phased(net, phase):
        if isinstance(net, int):
            return net
        if net == clock:
            return f"{clock}_{phase}"
        return f"{net}.{phase}" if net in clock_nets else net

    def single(instance, pin):
        bits = instance["pins"].get(pin, [])
        if len(bits) > 1:
            raise Refused(f"{instance['name']}/{pin} is a bus")
        return bits[0] if bits else None

    for name, port_direction in ports.items():
        if port_direction == "input":
            if name == clock:
                for phase in PHASES:
                    frame.sources[f"{clock}_{phase}"] = "clock"
            else:
                frame.sources[name] = "held" if name in held else "input"

    for instance in instances:
        name, master, role = instance["name"], instance["master"], roles[instance["name"]]
        library = cells.get(master)
        if role == "physical":
            continue

        if role == "macro":
            for pin, bits in instance["pins"].items():
                if direction(instance, pin) == "output":
                    for bit in bits:
                        if not isinstance(bit, int):
                            frame.sources[bit] = "unknown"
            continue

        if role == "flop":
            ff = next(group for group in library["groups"] if group["kind"] == "ff")
            attributes = ff["attributes"]
            state = ff["args"][0]
            if set(attributes) - {"clear", "clocked_on", "next_state"}:
                raise Refused(f"{master}: ff group holds {sorted(attributes)}")
            clocked = attributes["clocked_on"].strip('"')
            if not re.fullmatch(r"[A-Za-z_]\w*", clocked):
                raise Refused(f"{master}: clocked_on {clocked} is not a pin")
            clear = parse_function(attributes["clear"].strip('"')) if "clear" in attributes else ("const", 0)
            following = parse_function(attributes["next_state"].strip('"'))
            loaded = f"{name}.q"
            frame.sources[loaded] = "state" if name in chained else "unknown"
            pins = {}
            for pin in pins_of(clear) | pins_of(following):
                pins[pin] = single(instance, pin)
            pins[f"{clocked}.before"] = phased(single(instance, clocked), "before")
            pins[f"{clocked}.after"] = phased(single(instance, clocked), "after")
            pins["state"] = loaded
            rising = ("and", ("not", ("pin", f"{clocked}.before")), ("pin", f"{clocked}.after"))
            function = ("and", ("not", clear), ("mux", rising, ("pin", "state"), following))
            origin = {pin: [(len(frame.cells), pin)] for pin in pins_of(clear) | pins_of(following)}
            origin[clocked] = [(len(frame.cells), f"{clocked}.before"), (len(frame.cells), f"{clocked}.after")]
            if name in chained:
                pins["next"] = f"{name}.next"
                frame.observed[f"{name}.next"] = "state"
            else:
                pins["next"] = None
            frame.add(f"{name}.frame", None, pins, ["next"], {"next": function}, name)
            for pin, attributes in library["pins"].items():
                if attributes.get("direction", "").strip('"') != "output":
                    continue
                function_text = attributes.get("function", "").strip('"')
                if function_text == state:
                    value = ("pin", "state")
                elif function_text == ff["args"][1]:
                    value = ("not", ("pin", "state"))
                else:
                    raise Refused(f"{master}/{pin}: function {function_text}")
                net = single(instance, pin)
                frame.add(f"{name}.{pin}", None, {"state": loaded, pin: net}, [pin], {pin: value}, name)
                frame.nets_of[(name, pin)] = [net] if net is not None else []
            for pin, targets in origin.items():
                frame.origin[(name, pin)] = targets
            continue

        if role == "clock_gate":
            style = library["attributes"]["clock_gating_integrated_cell"].strip('"')
            table = next(group for group in library["groups"] if group["kind"] == "statetable")
            check_gate_table(master, style, table, library["pins"])
            enable = ("or", ("pin", "GATE"), ("pin", "SCE"))
            for phase in PHASES:
                pins = {"CLK": phased(single(instance, "CLK"), phase), "GATE": single(instance, "GATE"),
                        "SCE": single(instance, "SCE"), "GCLK": phased(single(instance, "GCLK"), phase)}
                frame.origin.setdefault((name, "CLK"), []).append((len(frame.cells), "CLK"))
                frame.origin.setdefault((name, "GATE"), []).append((len(frame.cells), "GATE"))
                frame.origin.setdefault((name, "SCE"), []).append((len(frame.cells), "SCE"))
                frame.add(f"{name}.{phase}", None, pins, ["GCLK"],
                          {"GCLK": ("and", ("pin", "CLK"), enable)}, name)
            gclk = single(instance, "GCLK")
            frame.nets_of[(name, "GCLK")] = [phased(gclk, phase) for phase in PHASES] if gclk else []
            continue

        if role == "pad":
            pad = single(instance, "pad")
            pad_pins = library["pins"]
            if pad_pins["pad"].get("direction", "").strip('"') == "input":
                function = parse_function(pad_pins["p2c"]["function"].strip('"'))
                if function != ("pin", "pad"):
                    raise Refused(f"{master}: p2c is {function}")
                duplicated = pad in clock_nets or pad == clock
                for phase in PHASES if duplicated else (None,):
                    pins = {"pad": phased(pad, phase) if phase else pad,
                            "p2c": phased(single(instance, "p2c"), phase) if phase else single(instance, "p2c")}
                    frame.origin.setdefault((name, "pad"), []).append((len(frame.cells), "pad"))
                    frame.add(f"{name}.{phase}" if phase else name, None, pins, ["p2c"],
                              {"p2c": ("pin", "pad")}, name)
                p2c = single(instance, "p2c")
                frame.nets_of[(name, "p2c")] = ([phased(p2c, phase) for phase in PHASES] if duplicated
                                                else [p2c]) if p2c else []
            elif pad_pins["pad"].get("direction", "").strip('"') == "output":
                function = parse_function(pad_pins["pad"]["function"].strip('"'))
                if function != ("pin", "c2p"):
                    raise Refused(f"{master}: pad is {function}")
                c2p = single(instance, "c2p")
                if c2p in clock_nets:
                    if pad not in masked:
                        raise Refused(f"{name}: clock on unmasked output {pad}")
                    frame.origin[(name, "c2p")] = []
                    frame.nets_of[(name, "pad")] = []
                    continue
                frame.origin[(name, "c2p")] = [(len(frame.cells), "c2p")]
                frame.add(name, None, {"c2p": c2p, "pad": pad}, ["pad"], {"pad": ("pin", "c2p")}, name)
                frame.nets_of[(name, "pad")] = [pad]
                if pad in strobed:
                    frame.observed[pad] = "output"
            else:
                function = parse_function(pad_pins["pad"]["function"].strip('"'))
                disabled = parse_function(pad_pins["pad"]["three_state"].strip('"'))
                inward = parse_function(pad_pins["p2c"]["function"].strip('"'))
                if function != ("pin", "c2p") or disabled != ("not", ("pin", "c2p_en")) or inward != ("pin", "pad"):
                    raise Refused(f"{master}: pad functions {function} {disabled} {inward}")
                if pad not in bidirectional:
                    raise Refused(f"{name}: {pad} is not a bidirectional pin of the protocol")
                # the pin is compared as its enable and its driven value, and read back as a free
                # input where not driven; both are stricter than unknowns where the enables differ
                undriven = f"{pad}.undriven"
                frame.sources[undriven] = "unknown"
                enable, p2c = single(instance, "c2p_en"), single(instance, "p2c")
                frame.origin[(name, "c2p")] = [(len(frame.cells), "c2p")]
                frame.origin[(name, "c2p_en")] = [(len(frame.cells), "c2p_en")]
                if pad in strobed:
                    frame.origin[(name, "c2p_en")].append((len(frame.cells) + 2, "c2p_en"))
                frame.add(f"{name}.driver", None, {"c2p": single(instance, "c2p"), "c2p_en": enable,
                                                    "undriven": undriven, "pad": pad}, ["pad"],
                          {"pad": ("mux", ("pin", "c2p_en"), ("pin", "undriven"), ("pin", "c2p"))}, name)
                frame.add(f"{name}.receiver", None, {"pad": pad, "p2c": p2c}, ["p2c"], {"p2c": ("pin", "pad")}, name)
                if pad in strobed:
                    frame.add(f"{name}.strobe", None, {"c2p_en": enable, "pad": pad, "enable": f"{pad}.enable",
                                                       "value": f"{pad}.value"}, ["enable", "value"],
                              {"enable": ("pin", "c2p_en"), "value": ("and", ("pin", "c2p_en"), ("pin", "pad"))},
                              name)
                frame.nets_of[(name, "p2c")] = [p2c] if p2c else []
                frame.nets_of[(name, "pad")] = [pad]
                if pad in strobed:
                    frame.observed[f"{pad}.enable"] = "output"
                    frame.observed[f"{pad}.value"] = "output"
            continue

        # library logic, twice where it carries the clock
        outputs = [pin for pin in library["pins"] if library["pins"][pin].get("direction", "").strip('"') == "output"]
        functions = {pin: parse_function(library["pins"][pin]["function"].strip('"')) for pin in outputs}
        connected_out = [single(instance, pin) for pin in outputs]
        duplicated = any(net in clock_nets for net in connected_out if net is not None)
        for phase in PHASES if duplicated else (None,):
            pins = {}
            for pin in library["pins"]:
                if library["pins"][pin].get("direction", "").strip('"') not in ("input", "output"):
                    continue
                net = single(instance, pin)
                if net is None and pin not in outputs:
                    raise Refused(f"{name}/{pin} is open")
                pins[pin] = phased(net, phase) if phase else net
                if pin not in outputs:
                    frame.origin.setdefault((name, pin), []).append((len(frame.cells), pin))
            frame.add(f"{name}.{phase}" if phase else name, master, pins, outputs, functions, name)
        for pin in outputs:
            net = single(instance, pin)
            frame.nets_of[(name, pin)] = ([phased(net, phase) for phase in PHASES] if duplicated
                                          else [net]) if net is not None else []

    frame.index()
    for net in list(frame.loads):
        if net not in frame.driver and net not in frame.sources:
            frame.sources[net] = "unknown"
    frame.ports = ports
    frame.chained = chained
    return frame


def check_gate_table(master, style, table, pins):
    if style != "latch_posedge_precontrol":
        raise Refused(f"{master}: clock gate style {style}")
    if table["args"][0].split() != ["CLK", "GATE", "SCE"]:
        raise Refused(f"{master}: statetable over {table['args'][0]}")
    rows = [row.strip() for row in table["attributes"]["table"].strip('"').split(",")]
    for row in rows:
        inputs, _, result = [part.strip() for part in row.split(":")]
        clk, gate, sce = inputs.split()
        if clk == "H":
            if result != "N":
                raise Refused(f"{master}: latch not held while CLK is high")
        elif clk == "L":
            expected = "H" if "H" in (gate, sce) else "L"
            if result != expected:
                raise Refused(f"{master}: latch row {row} is not GATE or SCE")
        else:
            raise Refused(f"{master}: statetable row {row}")
    if pins["GCLK"].get("state_function", "").strip('"').replace(" ", "") != "CLK*int_GATE":
        raise Refused(f"{master}: GCLK is {pins['GCLK'].get('state_function')}")


def order_cells(frame, members=None):
    members = set(range(len(frame.cells))) if members is None else set(members)
    waiting = {}
    ready = deque()
    for number in members:
        cell = frame.cells[number]
        count = 0
        for pin, net in cell["pins"].items():
            if pin in cell["outputs"] or isinstance(net, int) or net is None:
                continue
            if net in frame.driver and frame.driver[net] in members:
                count += 1
        waiting[number] = count
        if count == 0:
            ready.append(number)
    ordered = []
    while ready:
        number = ready.popleft()
        ordered.append(number)
        cell = frame.cells[number]
        for pin in cell["outputs"]:
            net = cell["pins"].get(pin)
            if net is None or isinstance(net, int):
                continue
            for load in frame.loads.get(net, []):
                if load in members:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
    if len(ordered) != len(members):
        stuck = [frame.cells[n]["name"] for n in members if waiting[n] > 0][:5]
        raise Refused(f"combinational loop in the frame near {' '.join(stuck)}")
    return ordered


def check_clocks(frame):
    values = {}
    for net, kind in frame.sources.items():
        values[net] = None
    for name, value in frame.notes["capture"].items():
        values[name] = value
    for number in order_cells(frame):
        cell = frame.cells[number]
        pin_values = {}
        for pin, net in cell["pins"].items():
            if pin in cell["outputs"]:
                continue
            pin_values[pin] = net if isinstance(net, int) else values.get(net)
        # gates held open here, so that only the tree's inversions and muxes decide
        if cell["master"] is None and "GCLK" in cell["outputs"]:
            pin_values["GATE"] = 1
        for pin in cell["outputs"]:
            net = cell["pins"].get(pin)
            if net is not None:
                values[net] = evaluate(cell["functions"][pin], pin_values)
    missing = []
    reset = 0
    for cell in frame.cells:
        if cell["origin"] in frame.chained and cell["name"].endswith(".frame"):
            before, after = cell["pins"]["CLK.before"], cell["pins"]["CLK.after"]
            before = before if isinstance(before, int) else values.get(before)
            after = after if isinstance(after, int) else values.get(after)
            if (before, after) != (0, 1):
                missing.append(f"{cell['origin']} ({before}, {after})")
            released = cell["pins"].get("RESET_B")
            if (released if isinstance(released, int) else values.get(released)) == 1:
                reset += 1
    if missing:
        raise Refused(f"{len(missing)} chained flops see no rising edge in capture: {' '.join(missing[:5])}")
    return reset


# faults

def apply_fault(frame, site, stuck):
    edits = {"pins": {}, "nets": {}}
    if "/" in site:
        name, pin = site.rsplit("/", 1)
        if (name, pin) in frame.origin:
            for number, cell_pin in frame.origin[(name, pin)]:
                edits["pins"][(number, cell_pin)] = stuck
        elif (name, pin) in frame.nets_of:
            for net in frame.nets_of[(name, pin)]:
                edits["nets"][net] = stuck
        else:
            raise Refused(f"fault site {site} is not modelled in the frame")
    else:
        direction = frame.ports.get(site)
        if direction == "input":
            nets = [f"{site}_{phase}" for phase in PHASES] if site == frame.notes["clock"] else [site]
            for net in nets:
                edits["nets"][net] = stuck
        elif direction in ("output", "inout"):
            edits["nets"][site] = stuck
        else:
            raise Refused(f"fault site {site} is not modelled in the frame")
    return edits


def fanout(frame, edits):
    starts = deque()
    seen_cells = set()
    seen_nets = set()
    reached = set()
    for number, _ in edits["pins"]:
        starts.append(("cell", number))
    for net in edits["nets"]:
        starts.append(("net", net))
    while starts:
        kind, item = starts.popleft()
        if kind == "cell":
            if item in seen_cells:
                continue
            seen_cells.add(item)
            cell = frame.cells[item]
            for pin in cell["outputs"]:
                net = cell["pins"].get(pin)
                if net is not None and not isinstance(net, int):
                    starts.append(("net", net))
        else:
            if item in seen_nets:
                continue
            seen_nets.add(item)
            if item in frame.observed:
                reached.add(item)
            for load in frame.loads.get(item, []):
                starts.append(("cell", load))
    return sorted(reached)


def fanin(frame, outputs):
    members = set()
    pending = deque(outputs)
    visited = set()
    while pending:
        net = pending.popleft()
        if net in visited:
            continue
        visited.add(net)
        number = frame.driver.get(net)
        if number is None or number in members:
            continue
        members.add(number)
        cell = frame.cells[number]
        for pin, value in cell["pins"].items():
            if pin not in cell["outputs"] and value is not None and not isinstance(value, int):
                pending.append(value)
    return members


@functools.lru_cache(maxsize=None)
def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def render(tree, pins):
    kind = tree[0]
    if kind == "pin":
        value = pins[tree[1]]
        return f"1'b{value}" if isinstance(value, int) else identifier(value)
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{render(tree[1], pins)})"
    if kind == "and":
        return "(" + " & ".join(render(term, pins) for term in tree[1:]) + ")"
    if kind == "or":
        return "(" + " | ".join(render(term, pins) for term in tree[1:]) + ")"
    if kind == "xor":
        return f"({render(tree[1], pins)} ^ {render(tree[2], pins)})"
    if kind == "mux":
        return f"({render(tree[1], pins)} ? {render(tree[3], pins)} : {render(tree[2], pins)})"
    raise Refused(f"unknown node {kind}")


def write_frame(frame, path, members, outputs, edits):
    edits = edits or {"pins": {}, "nets": {}}
    ordered = order_cells(frame, members)
    used = set()
    for number in ordered:
        for net in frame.cells[number]["pins"].values():
            if net is not None and not isinstance(net, int):
                used.add(net)
    inputs = sorted(net for net in used if net in frame.sources)
    wires = sorted(used - set(frame.sources) - set(outputs))
    lines = ["module frame (" + ", ".join(identifier(name) for name in inputs + list(outputs)) + ");"]
    lines += [f"  input {identifier(name)};" for name in inputs]
    lines += [f"  output {identifier(name)};" for name in outputs]
    lines += [f"  wire {identifier(name)};" for name in wires]
    for number in ordered:
        cell = frame.cells[number]
        pins = {}
        for pin, net in cell["pins"].items():
            if (number, pin) in edits["pins"]:
                pins[pin] = edits["pins"][(number, pin)]
            elif net is not None and not isinstance(net, int) and net in edits["nets"]:
                pins[pin] = None if pin in cell["outputs"] else edits["nets"][net]
            else:
                pins[pin] = net
        if cell["master"]:
            connections = []
            for pin, net in pins.items():
                text = "" if net is None else f"1'b{net}" if isinstance(net, int) else identifier(net)
                connections.append(f".{pin}({text})")
            lines.append(f"  {cell['master']} {identifier(cell['name'])} ({', '.join(connections)});")
        else:
            for pin in cell["outputs"]:
                if pins.get(pin) is not None:
                    lines.append(f"  assign {identifier(pins[pin])} = {render(cell['functions'][pin], pins)};")
    for net in outputs:
        if net in edits["nets"]:
            lines.append(f"  assign {identifier(net)} = 1'b{edits['nets'][net]};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs


# fault lists

def read_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[1] not in ("0", "1") or words[2] not in ("equal", "different"):
                raise Refused(f"{path}: line {line.strip()!r} is not 'site stuck equal|different'")
            faults.append((words[0], int(words[1]), words[2]))
    return faults


def select_faults(path, count, least, seed):
    columns = ["site", "stuck", "class_id", "class", "reason", "pattern", "unit"]
    with open(path, newline="") as handle:
        rows = [dict(zip(columns, row)) for row in csv.reader(handle) if row and row[0] != "site"]
    redundant = [row for row in rows if row["class"] == "UD" and row["reason"] == "redundant"]
    detected = {reason: [row for row in rows if row["class"] == "DT" and row["reason"] == reason]
                for reason in ("capture", "reset")}
    if len(redundant) < least:
        raise Refused(f"{path} holds {len(redundant)} redundant faults, fewer than {least}")
    if not detected["capture"]:
        raise Refused(f"{path} holds no fault detected by a capture pattern")
    chooser = random.Random(seed)
    if 0 < count < len(redundant):
        picked = sorted(chooser.sample(range(len(redundant)), count))
        redundant = [redundant[number] for number in picked]
    classes = len({row["class_id"] for row in redundant})
    lines = [f"# {len(redundant)} redundant faults in {classes} classes of {path}, seed {seed}"]
    lines += [f"{row['site']} {row['stuck']} equal" for row in redundant]
    lines.append("# detected by a capture pattern, and by a reset pattern where the run has one")
    for reason in ("capture", "reset"):
        if detected[reason]:
            control = chooser.choice(detected[reason])
            lines.append(f"{control['site']} {control['stuck']} different")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--faults", help="lines of 'site stuck equal|different'")
    parser.add_argument("--select", help="faults.csv of a generator run to draw the list from")
    parser.add_argument("--count", type=int, default=0, help="redundant faults drawn; 0 takes them all")
    parser.add_argument("--least", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true", help="write the whole frame, not the fault's cone")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        if arguments.select:
            lines = select_faults(arguments.select, arguments.count, arguments.least, arguments.seed)
            arguments.faults = os.path.join(arguments.out, "faults.txt")
            with open(arguments.faults, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        if not arguments.faults:
            raise Refused("give --faults or --select")
        faults = read_faults(arguments.faults)
        frame = build_frame(arguments.netlist, arguments.protocol, arguments.chains)
        released = check_clocks(frame)
        state_outputs = sum(1 for kind in frame.observed.values() if kind == "state")
        print(f"frame: {len(frame.cells)} cells, {frame.notes['clock_nets']} clock nets in two phases, "
              f"{state_outputs} flops observed, {len(frame.observed) - state_outputs} output points, "
              f"{released} observed flops out of reset in capture")
        jobs = []
        for number, (site, stuck, expect) in enumerate(faults):
            folder = os.path.join(arguments.out, f"fault{number:02d}")
            os.makedirs(folder, exist_ok=True)
            jobs.append(folder)
            try:
                edits = apply_fault(frame, site, stuck)
            except Refused as reason:
                with open(os.path.join(folder, "frame.json"), "w") as handle:
                    json.dump({"site": site, "stuck": stuck, "expect": expect, "refused": str(reason)}, handle)
                print(f"{os.path.basename(folder)} {site} sa{stuck}: {reason}")
                continue
            reached = fanout(frame, edits)
            record = {"site": site, "stuck": stuck, "expect": expect, "frames": {}}
            for kind in ("capture", "reset"):
                points = reached if kind == "capture" else [net for net in reached if frame.observed[net] == "state"]
                scope = "cone"
                # a fault with no observed point in its fanout is still put to the checker, on the whole frame
                if arguments.whole or not points:
                    points = sorted(net for net in frame.observed if kind == "capture" or frame.observed[net] == "state")
                    scope = "whole"
                members = fanin(frame, points)
                os.makedirs(os.path.join(folder, kind, "in"), exist_ok=True)
                inputs = write_frame(frame, os.path.join(folder, kind, "in", "good.v"), members, points, None)
                write_frame(frame, os.path.join(folder, kind, "in", "faulty.v"), members, points, edits)
                constants = {name: value for name, value in frame.notes[kind].items() if name in inputs}
                record["frames"][kind] = {
                    "scope": scope, "points": len(points),
                    "flops": sum(1 for net in points if frame.observed[net] == "state"),
                    "cells": len(members), "inputs": len(inputs), "constants": constants}
            with open(os.path.join(folder, "frame.json"), "w") as handle:
                json.dump(record, handle, indent=1)
            capture = record["frames"]["capture"]
            print(f"{os.path.basename(folder)} {site} sa{stuck}: {capture['cells']} cells, "
                  f"{capture['points']} points in the {capture['scope']}, expect {expect}")
        with open(os.path.join(arguments.out, "jobs.txt"), "w") as handle:
            handle.write("\n".join(jobs) + "\n")
    except Refused as reason:
        print(f"REDUNDANCY FRAMES FAIL: {reason}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
