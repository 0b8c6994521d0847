#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

PATTERNS = 1 << 14
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
MASK = (1 << PATTERNS) - 1


def group_end(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if opening != -1 and opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return position


# pins of each cell with their directions and functions; a cell with a flop, latch or state table
# is sequential
def liberty_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():group_end(body, pin.end())]
                while re.search(r"\{[^{}]*\}", chunk):
                    chunk = re.sub(r"\{[^{}]*\}", "", chunk)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


# a liberty function as a python expression over the pins' signatures
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
        raise ValueError("function %r" % text)
    expression = re.sub(r"\b1\b", "-1", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile("(%s) & MASK" % re.sub(r"[A-Za-z_]\w*", lambda m: "p[%r]" % m.group(0), expression),
                   text, "eval")
    return names, code


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.alias = {}
        self.ports = {}
        self.widths = {}
        self.parse(path)
        self.library = library
        self.resolve()

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        pattern = re.compile(r"\\(\S+)|(\d+'[bdhBDH][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
        for match in pattern.finditer(text):
            escaped, constant, word, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", escaped.replace("[", "\\[").replace("]", "\\]").replace("/", "\\/"))
            elif constant is not None:
                yield ("const", constant)
            elif word is not None:
                yield ("word", word)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("symbol", symbol)

    def parse(self, path):
        with open(path) as handle:
            stream = list(self.tokens(handle.read()))
        index = 0

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise ValueError("%s: expected %s near token %d (%s)" % (path, value, index, stream[index]))
            index += 1

        def bit():
            nonlocal index
            kind, value = stream[index]
            index += 1
            if kind == "const":
                width, digits = value.split("'")
                digits = bin(int(digits[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[digits[0].lower()]))[2:]
                digits = digits.zfill(int(width))[-int(width):]
                return ["1'b" + digit for digit in digits]
            if kind not in ("name", "word"):
                raise ValueError("%s: net expected near token %d" % (path, index))
            if kind == "word" and stream[index][1] == "[":
                number = stream[index + 1][1]
                index += 3
                return ["%s[%s]" % (value, number)]
            if value in self.widths:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, number) for number in range(high, low + step, step)]
            return [value]

        # bits of an expression, most significant first
        def reference():
            nonlocal index
            if stream[index][1] != "{":
                return bit()
            index += 1
            bits = []
            while stream[index][1] != "}":
                if stream[index][1] == ",":
                    index += 1
                    continue
                bits.extend(reference())
            index += 1
            return bits

        while index < len(stream):
            kind, value = stream[index]
            if value in ("module",):
                while stream[index][1] != ";":
                    index += 1
                index += 1
            elif value == "endmodule":
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if stream[index][1] == "[":
                    high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
                    width = (high, low)
                    index += 5
                while stream[index][1] != ";":
                    if stream[index][1] != ",":
                        name = stream[index][1]
                        if width:
                            self.widths[name] = width
                        if value != "wire":
                            if width:
                                high, low = width
                                step = -1 if high >= low else 1
                                for number in range(high, low + step, step):
                                    self.ports["%s[%d]" % (name, number)] = value
                            else:
                                self.ports[name] = value
                    index += 1
                index += 1
            elif value == "assign":
                index += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                for left_bit, right_bit in zip(left, right):
                    self.alias[left_bit] = right_bit
            elif kind in ("word", "name"):
                master = value
                name = stream[index + 1][1]
                index += 2
                expect("(")
                pins = {}
                while stream[index][1] != ")":
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    if stream[index][1] != ")":
                        bits = reference()
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for number, net in enumerate(reversed(bits)):
                                pins["%s[%d]" % (pin, number)] = net
                    expect(")")
                index += 1
                expect(";")
                self.instances[name] = (master, pins)
            else:
                raise ValueError("%s: unexpected %s near token %d" % (path, value, index))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    # drivers and loads of every net, with each cell's class: comb (copied and evaluated), boundary
    # (registers, clock gates, macros, pads) or inert (fill, diodes)
    def resolve(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                kind = "boundary"
            elif cell["sequential"]:
                kind = "boundary"
            else:
                outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
                if not outputs:
                    kind = "inert"
                elif all(cell["pins"][pin][1] is not None for pin in outputs):
                    kind = "comb"
                else:
                    kind = "boundary"
            self.kind[name] = kind
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                direction = cell["pins"].get(pin, ("", None))[0] if cell else self.pad_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))

    # cells without liberty here: pads drive p2c, SRAMs drive their read data
    @staticmethod
    def pad_direction(master, pin):
        if master.startswith("sg13g2_IOPad"):
            return "output" if pin == "p2c" else "input"
        if master.startswith("RM_IHPSG13"):
            return "output" if re.match(r"[AB]_DOUT", pin) else "input"
        return "input"


# the same patterns for a leaf in both netlists, drawn from its name; each eighth of the patterns
# has its own density of ones, so that wide ands and ors are exercised too
def leaf_patterns(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    segment = PATTERNS // 8
    for part in range(8):
        words = [generator.getrandbits(segment) for _ in range(4)]
        mix = [words[0], words[0] & words[1], words[0] | words[1], words[0] & words[1] & words[2] & words[3],
               words[0] | words[1] | words[2] | words[3], words[0], words[0] & words[1] & words[2],
               words[0] | words[1] | words[2]][part]
        value |= mix << (part * segment)
    return value


class Evaluator:
    def __init__(self, netlist, functions, holds):
        self.netlist = netlist
        self.functions = functions
        self.holds = holds
        self.values = {}

    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port:" + net if net in self.netlist.ports else "open:" + net
        name, pin = driver
        return "pin:%s/%s" % (name, pin)

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            if net == "1'b0":
                self.values[net] = 0
            elif net == "1'b1":
                self.values[net] = MASK
            elif driver is None or self.netlist.kind[driver[0]] != "comb":
                key = self.leaf_key(net)
                self.values[net] = self.holds[key] if key in self.holds else leaf_patterns(key)
            else:
                name, pin = driver
                master, pins = self.netlist.instances[name]
                inputs, code = self.functions[(master, pin)]
                missing = [pins[input_pin] for input_pin in inputs
                           if pins.get(input_pin, "1'b0") not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                operands = {input_pin: self.values[pins.get(input_pin, "1'b0")] for input_pin in inputs}
                self.values[net] = eval(code, {"MASK": MASK}, {"p": operands})
            stack.pop()
        return self.values[root]


def tcl_word(text):
    if re.fullmatch(r"[\w.$\\\[\]/:-]+", text) and "{" not in text and "}" not in text:
        return "{%s}" % text
    raise ValueError("name %r" % text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in the comparison")
    parser.add_argument("--skip-pins", nargs="*", default=["SCD", "SCE"],
                        help="boundary pins that layout added and the comparison leaves out")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function is not None and not cell["sequential"]:
                functions[(master, pin)] = compile_function(function)

    start = Netlist(args.start, library)
    new = Netlist(args.new, library)

    # held ports act through the pads that they enter
    holds = {}
    for item in args.hold:
        port, level = item.split("=")
        for netlist in (start, new):
            for name, pin in netlist.loads.get(port, []):
                master, pins = netlist.instances[name]
                if "p2c" in pins:
                    holds["pin:%s/p2c" % name] = MASK if level == "1" else 0

    boundary_new = {name for name, kind in new.kind.items() if kind == "boundary"}
    boundary_start = {name for name, kind in start.kind.items() if kind == "boundary"}
    added = sorted(boundary_new - boundary_start)
    dropped = sorted(name for name in boundary_start - boundary_new
                     if not start.instances[name][0].startswith(("bondpad", "sg13g2_Filler", "sg13g2_Corner")))
    registers = [name for name in added if FLOP.match(new.instances[name][0])]
    others = [name for name in added if name not in registers]
    if others:
        sys.exit("eco cones: the patched netlist has %d macros, pads or clock gates that the database lacks, first %s"
                 % (len(others), ", ".join(others[:5])))
    strays = [name for name in dropped if not SCAN_FLOP.match(start.instances[name][0])]
    if strays:
        sys.exit("eco cones: the database has %d cells other than scan flops that the patched netlist lacks, first %s"
                 % (len(strays), ", ".join(strays[:5])))

    # every input of a register, clock gate, macro and pad, compared on the same leaf patterns
    start_eval = Evaluator(start, functions, holds)
    new_eval = Evaluator(new, functions, holds)
    changed = []
    compared = 0
    for name in sorted(boundary_new - set(registers)):
        master, pins = new.instances[name]
        start_pins = start.instances[name][1]
        for pin, net in sorted(pins.items()):
            if (name, pin) not in new.loads.get(net, []) or pin in args.skip_pins:
                continue
            compared += 1
            start_net = start_pins.get(pin)
            if start_net is None or start_eval.value(start_net) != new_eval.value(net):
                changed.append((name, pin, net))
    clock_pins = ["%s/%s" % (name, pin) for name, pin, net in changed if pin == "CLK"]
    if clock_pins:
        sys.exit("eco cones: the patch changes clock pins, first %s; a clock change is no functional ECO"
                 % clock_pins[0])

    # cones of the changed inputs in the new netlist, back to the leaves
    copied = {}
    nets = {}
    order = []
    leaves = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return "const %s" % net[-1]
        driver = new.driver.get(net)
        if driver is None or new.kind[driver[0]] != "comb":
            if driver is None:
                if net not in new.ports:
                    sys.exit("eco cones: net %s has no driver in the patched netlist" % net)
                leaves[net] = "port " + tcl_word(net)
            else:
                leaves[net] = "pin %s %s" % (tcl_word(driver[0]), driver[1])
            return leaves[net]
        if net not in nets:
            nets[net] = args.prefix + net.lstrip("_").rstrip("_")
            stack = [driver[0]]
            while stack:
                name = stack.pop()
                if name in copied:
                    continue
                copied[name] = args.prefix + name.lstrip("_").rstrip("_")
                order.append(name)
                master, pins = new.instances[name]
                for pin, pin_net in pins.items():
                    if pin_net in ("1'b0", "1'b1"):
                        continue
                    pin_driver = new.driver.get(pin_net)
                    if pin_driver and new.kind[pin_driver[0]] == "comb" and pin_net not in nets:
                        nets[pin_net] = args.prefix + pin_net.lstrip("_").rstrip("_")
                        stack.append(pin_driver[0])
        return "new " + tcl_word(nets[net])

    roots = [(name, pin, reference(net)) for name, pin, net in changed]

    # new registers: clock and reset from the registers that share the patched netlist's net, on
    # the tree that reaches them in the database, and the data input from its copied cone
    unchanged = {(name, pin) for name in boundary_new - set(registers) for pin in new.instances[name][1]} - \
        {(name, pin) for name, pin, net in changed}
    added_registers = []
    for name in sorted(registers, key=lambda name: (new.instances[name][1].get("CLK", ""), name)):
        master, pins = new.instances[name]
        terms = []
        for pin, net in sorted(pins.items()):
            if (name, pin) not in new.loads.get(net, []):
                continue
            if pin in ("CLK", "RESET_B"):
                siblings = [other for other, other_pin in new.loads[net]
                            if other_pin == pin and (other, pin) in unchanged and other not in registers
                            and FLOP.match(new.instances[other][0])]
                siblings.sort(key=lambda other: (-len(os.path.commonprefix([name, other])), other))
                if siblings:
                    terms.append("%s {sibling {%s}}" % (pin, " ".join(tcl_word(other) for other in siblings[:400])))
                    continue
                if pin == "CLK":
                    sys.exit("eco cones: new register %s has a clock that no register of the database shares" % name)
            terms.append("%s {%s}" % (pin, reference(net)))
        added_registers.append((name, master, pins.get("CLK", ""), terms))

    with open(args.tcl, "w") as out:
        out.write("# written by flow/eco_cones.py from %s and %s\n" % (args.start, args.new))
        out.write("set eco_nets {\n")
        for net in sorted(nets.values()):
            out.write("    %s\n" % tcl_word(net))
        out.write("}\nset eco_cells {\n")
        for name in order:
            master, pins = new.instances[name]
            terms = []
            for pin, net in sorted(pins.items()):
                terms.append("%s {%s}" % (pin, reference(net)))
            out.write("    {%s %s {%s}}\n" % (tcl_word(copied[name]), master, " ".join(terms)))
        out.write("}\nset eco_registers {\n")
        for name, master, clock, terms in added_registers:
            out.write("    {%s %s %s {%s}}\n" % (tcl_word(name), master, tcl_word(clock), " ".join(terms)))
        out.write("}\nset eco_dropped {\n")
        for name in dropped:
            out.write("    %s\n" % tcl_word(name))
        out.write("}\nset eco_roots {\n")
        for name, pin, ref in roots:
            out.write("    {%s %s {%s}}\n" % (tcl_word(name), pin, ref))
        out.write("}\n")

    masters = defaultdict(int)
    for name in order:
        masters[new.instances[name][0]] += 1
    with open(args.report, "w") as out:
        out.write("compared inputs            %d\n" % compared)
        out.write("changed inputs             %d\n" % len(changed))
        out.write("cells copied               %d\n" % len(order))
        out.write("nets copied                %d\n" % len(nets))
        out.write("leaves                     %d\n" % len(leaves))
        out.write("registers added            %d\n" % len(added_registers))
        out.write("registers dropped          %d\n" % len(dropped))
        out.write("\nchanged inputs:\n")
        for name, pin, net in changed:
            out.write("    %s/%s\n" % (name, pin))
        for title, names in (("registers added", [item[0] for item in added_registers]), ("registers dropped", dropped)):
            if names:
                out.write("\n%s:\n" % title)
                for name in names:
                    out.write("    %s\n" % name)
        out.write("\ncopied cells by master:\n")
        for master, count in sorted(masters.items()):
            out.write("    %-24s %d\n" % (master, count))
    print("eco cones: %d of %d inputs changed, %d cells and %d nets to copy, %d registers added and %d dropped" %
          (len(changed), compared, len(order), len(nets), len(added_registers), len(dropped)))


if __name__ == "__main__":
    main()
