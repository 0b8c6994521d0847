#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\[ \t]*\r?\n|\\.)*")
  | (?P<punct>[{}():;,])
  | (?P<word>(?:[^\s{}():;,"\\/]|/(?!\*))+)
  | (?P<bad>.)
""", re.S | re.X)

DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
PIN_LIMITS = ("max_capacitance", "min_capacitance", "max_transition", "max_fanout")
KIND_ORDER = ("only in old", "only in new", "area", "pins", "cap", "limits", "arcs", "index", "delay",
              "transition", "constraint", "function")
EXPRESSIONS = ("function", "three_state", "clear", "preset", "next_state", "clocked_on",
               "clocked_on_also", "enable", "enable_also", "data_in", "state_function", "x_function")

PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "args", "attributes", "complexes", "groups", "line")

    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.complexes = []
        self.groups = []
        self.line = line

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def complex(self, name):
        for key, args in self.complexes:
            if key == name:
                return args
        return None


# parser

def tokenize(text, path, lines):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space" or kind == "comment":
            continue
        if kind == "bad":
            position = match.start()
            character = text[position]
            if text.startswith("/*", position):
                problem = "unterminated comment"
            elif character == '"':
                problem = "unterminated string"
            elif character == "\\":
                problem = "backslash not followed by a line end"
            else:
                problem = "unexpected character %r" % character
            raise LibertyError("%s:%d: %s" % (path, line_of(lines, position), problem))
        value = match.group()
        if kind == "string":
            value = re.sub(r"\\[ \t]*\r?\n", " ", value[1:-1])
        tokens.append((kind, value, match.start()))
    return tokens


def line_of(lines, position):
    return bisect.bisect_right(lines, position) + 1


def parse_liberty(path):
    with open(path, encoding="latin-1") as handle:
        text = handle.read()
    lines = [index for index, character in enumerate(text) if character == "\n"]
    tokens = tokenize(text, path, lines)
    count = len(tokens)

    def fail(index, problem):
        if index < count:
            where = "%s:%d" % (path, line_of(lines, tokens[index][2]))
            found = tokens[index][1]
            raise LibertyError("%s: %s, found %r" % (where, problem, found[:40]))
        group = stack[-1]
        raise LibertyError("%s: end of file inside group %s (%s) opened at line %d: %s"
                           % (path, group.kind, ", ".join(group.args), group.line, problem))

    def expect(index, text):
        if index >= count or tokens[index][0] != "punct" or tokens[index][1] != text:
            fail(index, "expected '%s'" % text)
        return index + 1

    root = Group("", [], 0)
    stack = [root]
    index = 0
    while index < count:
        kind, value, position = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                fail(index, "'}' without an open group")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            fail(index, "expected a statement")
        name = value
        index += 1
        if index < count and tokens[index][1] == ":" and tokens[index][0] == "punct":
            index += 1
            if index >= count or tokens[index][0] not in ("word", "string"):
                fail(index, "expected a value for '%s'" % name)
            stack[-1].attributes.append((name, tokens[index][1]))
            index = expect(index + 1, ";")
            continue
        index = expect(index, "(")
        args = []
        while not (index < count and tokens[index][0] == "punct" and tokens[index][1] == ")"):
            if index >= count or tokens[index][0] not in ("word", "string"):
                fail(index, "expected an argument of '%s'" % name)
            args.append(tokens[index][1])
            index += 1
            if index < count and tokens[index][1] == "," and tokens[index][0] == "punct":
                index += 1
        index += 1
        if index < count and tokens[index][0] == "punct" and tokens[index][1] == "{":
            group = Group(name, args, line_of(lines, position))
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            index = expect(index, ";")
            stack[-1].complexes.append((name, args))
    if len(stack) > 1:
        group = stack[-1]
        raise LibertyError("%s: end of file inside group %s (%s) opened at line %d"
                           % (path, group.kind, ", ".join(group.args), group.line))
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or root.complexes or len(root.groups) != 1:
        raise LibertyError("%s: expected exactly one library group at top level" % path)
    return libraries[0]


# units

def unit_value(text, suffix, path, name):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([fpnumk]?)" + suffix.lower() + r"\s*", text.lower())
    if not match:
        raise LibertyError("%s: cannot read %s %r" % (path, name, text))
    return float(match.group(1)) * PREFIXES[match.group(2)]


class Library:
    def __init__(self, path):
        self.path = path
        self.group = parse_liberty(path)
        header = self.group
        revision = header.attribute("revision", "")
        match = re.search(r"Revision:\s*([^\s$]+)", revision)
        self.revision = match.group(1) if match else (revision or os.path.basename(path))

        time_unit = header.attribute("time_unit")
        load_unit = header.complex("capacitive_load_unit")
        voltage_unit = header.attribute("voltage_unit")
        leakage_unit = header.attribute("leakage_power_unit")
        for name, value in (("time_unit", time_unit), ("capacitive_load_unit", load_unit),
                            ("voltage_unit", voltage_unit), ("leakage_power_unit", leakage_unit)):
            if value is None:
                raise LibertyError("%s: library has no %s" % (path, name))
        if len(load_unit) != 2:
            raise LibertyError("%s: cannot read capacitive_load_unit %r" % (path, load_unit))

        # scales to ps, fF, fJ and pW
        self.time = unit_value(time_unit, "s", path, "time_unit") / 1e-12
        self.capacitance = float(load_unit[0]) * unit_value("1" + load_unit[1], "f", path,
                                                            "capacitive_load_unit") / 1e-15
        voltage = unit_value(voltage_unit, "V", path, "voltage_unit")
        self.energy = self.capacitance * voltage * voltage
        self.leakage = unit_value(leakage_unit, "W", path, "leakage_power_unit") / 1e-12

        self.templates = {}
        for group in header.groups:
            if group.kind in ("lu_table_template", "power_lut_template") and group.args:
                self.templates[group.args[0]] = group
        self.cells = {}
        for group in header.groups:
            if group.kind == "cell":
                if len(group.args) != 1:
                    raise LibertyError("%s:%d: cell without a single name" % (path, group.line))
                self.cells[group.args[0]] = group

    def variable_scale(self, variable, table):
        if "transition" in variable:
            return self.time
        if "capacitance" in variable:
            return self.capacitance
        raise LibertyError("%s:%d: no unit known for table variable %s" % (self.path, table.line, variable))

    def table(self, group, scale):
        if group.complex("values") is None:
            raise LibertyError("%s:%d: table %s has no values" % (self.path, group.line, group.kind))
        values = numbers(group.complex("values"), self.path, group)
        template_name = group.args[0] if group.args else "scalar"
        indices = []
        if template_name != "scalar":
            template = self.templates.get(template_name)
            if template is None:
                raise LibertyError("%s:%d: unknown table template %s" % (self.path, group.line, template_name))
            for number in ("1", "2", "3"):
                variable = template.attribute("variable_" + number)
                if variable is None:
                    break
                index = group.complex("index_" + number) or template.complex("index_" + number)
                if index is None:
                    raise LibertyError("%s:%d: no index_%s for %s" % (self.path, group.line, number, group.kind))
                index_scale = self.variable_scale(variable, group)
                indices.append((variable, [value * index_scale for value in numbers(index, self.path, group)]))
        size = 1
        for _, index in indices:
            size *= len(index)
        if size != len(values):
            raise LibertyError("%s:%d: %s has %d values for a %d-point index"
                               % (self.path, group.line, group.kind, len(values), size))
        return indices, [value * scale for value in values]


def numbers(args, path, group):
    result = []
    for arg in args:
        for word in arg.replace(",", " ").split():
            try:
                result.append(float(word))
            except ValueError:
                raise LibertyError("%s:%d: %r in %s is not a number" % (path, group.line, word, group.kind))
    return result


# boolean expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.\[\]]*)|([01])\b|([!'^&*+|()]))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError("cannot read boolean expression %r" % text)
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        else:
            tokens.append(("operator", match.group(3)))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {"index": 0}

    def peek():
        return tokens[state["index"]] if state["index"] < len(tokens) else (None, None)

    def take():
        token = peek()
        state["index"] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "name" or kind == "constant":
            node = (kind, value)
        elif value == "(":
            node = disjunction()
            if take()[1] != ")":
                raise LibertyError("unbalanced parentheses in %r" % text)
        elif value == "!":
            return ("not", primary())
        else:
            raise LibertyError("cannot read boolean expression %r" % text)
        while peek()[1] == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek()[1] == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if value in ("&", "*"):
                take()
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[1] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if state["index"] != len(tokens):
        raise LibertyError("cannot read boolean expression %r" % text)
    return node


def expression_names(node, names):
    if node[0] == "name":
        names.add(node[1])
    elif node[0] != "constant":
        for child in node[1:]:
            expression_names(child, names)


def truth_table(node, masks, full):
    kind = node[0]
    if kind == "name":
        return masks[node[1]]
    if kind == "constant":
        return full if node[1] else 0
    if kind == "not":
        return full ^ truth_table(node[1], masks, full)
    left = truth_table(node[1], masks, full)
    right = truth_table(node[2], masks, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def same_function(old, new):
    old_tree = parse_expression(old)
    new_tree = parse_expression(new)
    names = set()
    expression_names(old_tree, names)
    expression_names(new_tree, names)
    if len(names) > 16:
        return " ".join(old.split()) == " ".join(new.split())
    size = 1 << len(names)
    full = (1 << size) - 1
    masks = {}
    for bit, name in enumerate(sorted(names)):
        masks[name] = sum(1 << row for row in range(size) if row >> bit & 1)
    return truth_table(old_tree, masks, full) == truth_table(new_tree, masks, full)


# flattening and comparison

def identity(group):
    if group.kind == "timing":
        return ("timing", group.attribute("related_pin", ""), group.attribute("timing_type", "combinational"),
                group.attribute("timing_sense", ""), group.attribute("when", ""))
    if group.kind == "internal_power":
        return ("internal_power", group.attribute("related_pin", ""), group.attribute("related_pg_pin", ""),
                group.attribute("when", ""))
    if group.kind == "leakage_power":
        return ("leakage_power", group.attribute("related_pg_pin", ""), group.attribute("when", ""))
    return (group.kind,) + tuple(group.args)


def flatten(group, prefix, leaves, groups):
    seen = {}

    def unique(key):
        count = seen.get(key, 0)
        seen[key] = count + 1
        return key if count == 0 else key + ("#%d" % count,)

    for name, value in group.attributes:
        leaves[prefix + (unique((name,)),)] = ("simple", value)
    for name, args in group.complexes:
        leaves[prefix + (unique((name,)),)] = ("complex", tuple(args))
    for child in group.groups:
        if child.complex("values") is not None:
            leaves[prefix + (unique((child.kind,)),)] = ("table", child)
        else:
            path = prefix + (unique(identity(child)),)
            groups[path] = child
            flatten(child, path, leaves, groups)


def describe(path):
    pin = ""
    arc = ""
    for element in path[:-1]:
        if element[0] in ("pin", "bus", "bundle"):
            pin = element[1]
        elif element[0] == "timing":
            arc = "%s->%s %s" % (element[1], pin, element[2])
            if element[4]:
                arc += " when " + element[4]
    return "%s %s" % (arc or pin or "cell", path[-1][0])


def relative(old, new):
    largest = max(abs(old), abs(new))
    return abs(new - old) / largest if largest else 0.0


def differs(old, new):
    return abs(new - old) > 1e-9 * max(abs(old), abs(new))


class CellResult:
    def __init__(self, name):
        self.name = name
        self.timing = []
        self.cosmetic = []
        self.delay = None
        self.delay_where = ""
        self.ratio = None
        self.capacitance = None
        self.leakage = None
        self.internal = None

    def mark(self, kind, timing=True):
        target = self.timing if timing else self.cosmetic
        if kind not in target:
            target.append(kind)

    def largest(self, attribute, value):
        current = getattr(self, attribute)
        if isinstance(current, str):
            return False
        if current is None or value > current:
            setattr(self, attribute, value)
            return True
        return False


def compare_cell(name, old_library, new_library):
    result = CellResult(name)
    old_leaves, old_groups = {}, {}
    new_leaves, new_groups = {}, {}
    flatten(old_library.cells[name], (), old_leaves, old_groups)
    flatten(new_library.cells[name], (), new_leaves, new_groups)

    # groups present on one side only
    for path in set(old_groups) ^ set(new_groups):
        parent = path[:-1]
        if parent and (parent not in old_groups or parent not in new_groups):
            continue
        kind = path[-1][0]
        if kind in ("pin", "bus", "bundle"):
            result.mark("pins")
        elif kind == "timing":
            result.mark("arcs")
        elif kind == "leakage_power":
            result.mark("leakage", False)
            result.leakage = "absent"
        elif kind == "internal_power":
            result.mark("internal power", False)
            result.internal = "absent"
        else:
            result.mark("other " + kind)

    for path in set(old_leaves) | set(new_leaves):
        parent = path[:-1]
        if parent and (parent not in old_groups or parent not in new_groups):
            continue
        leaf = path[-1][0]
        kinds = [element[0] for element in parent]
        owner = kinds[-1] if kinds else "cell"
        old = old_leaves.get(path)
        new = new_leaves.get(path)
        in_power = "internal_power" in kinds or "leakage_power" in kinds

        if old is None or new is None:
            if leaf.startswith("sdf_"):
                result.mark("sdf", False)
            elif leaf == "cell_footprint":
                result.mark("footprint", False)
            elif leaf.endswith("_capacitance_range"):
                result.mark("capacitance range", False)
            elif "internal_power" in kinds:
                result.mark("internal power", False)
                result.internal = "absent"
            elif "leakage_power" in kinds or leaf == "cell_leakage_power":
                result.mark("leakage", False)
                result.leakage = "absent"
            elif owner == "timing":
                result.mark("arcs")
            elif leaf in PIN_CAPACITANCES:
                result.mark("cap")
            elif leaf in PIN_LIMITS:
                result.mark("limits")
            else:
                result.mark("other " + leaf)
            continue

        if old[0] == "table":
            if in_power:
                old_indices, old_values = old_library.table(old[1], old_library.energy)
                new_indices, new_values = new_library.table(new[1], new_library.energy)
                if not same_indices(old_indices, new_indices):
                    result.mark("internal power", False)
                    result.internal = "index"
                    continue
                worst = max((relative(a, b) for a, b in zip(old_values, new_values)), default=0.0)
                if any(differs(a, b) for a, b in zip(old_values, new_values)):
                    result.mark("internal power", False)
                    result.largest("internal", worst * 100)
                continue
            timed = owner == "timing" and leaf in DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES
            old_indices, old_values = old_library.table(old[1], old_library.time if timed else 1.0)
            new_indices, new_values = new_library.table(new[1], new_library.time if timed else 1.0)
            if not same_indices(old_indices, new_indices):
                result.mark("index" if timed else "other " + leaf)
                continue
            if not any(differs(a, b) for a, b in zip(old_values, new_values)):
                continue
            if not timed:
                result.mark("other " + leaf)
                continue
            if leaf in DELAY_TABLES:
                result.mark("delay")
            elif leaf in TRANSITION_TABLES:
                result.mark("transition")
            else:
                result.mark("constraint")
            if result.largest("delay", max(abs(b - a) for a, b in zip(old_values, new_values))):
                result.delay_where = describe(path)
            result.largest("ratio", 100 * max(relative(a, b) for a, b in zip(old_values, new_values)))
            continue

        if old[0] != new[0]:
            result.mark("other " + leaf)
            continue
        if old[0] == "complex":
            if leaf.endswith("_capacitance_range"):
                old_range = [value * old_library.capacitance for value in numbers(old[1], old_library.path,
                                                                                  old_library.cells[name])]
                new_range = [value * new_library.capacitance for value in numbers(new[1], new_library.path,
                                                                                  new_library.cells[name])]
                if len(old_range) != len(new_range) or any(map(differs, old_range, new_range)):
                    result.mark("capacitance range", False)
            elif old[1] != new[1]:
                result.mark("other " + leaf)
            continue

        old_text = old[1]
        new_text = new[1]
        if leaf == "area":
            if differs(float(old_text), float(new_text)):
                result.mark("area")
        elif leaf in PIN_CAPACITANCES and owner in ("pin", "bus", "bundle"):
            old_value = float(old_text) * old_library.capacitance
            new_value = float(new_text) * new_library.capacitance
            if differs(old_value, new_value):
                result.mark("cap")
                result.largest("capacitance", abs(new_value - old_value))
        elif leaf in PIN_LIMITS:
            scale_old = old_library.time if "transition" in leaf else old_library.capacitance
            scale_new = new_library.time if "transition" in leaf else new_library.capacitance
            if leaf == "max_fanout":
                scale_old = scale_new = 1.0
            if differs(float(old_text) * scale_old, float(new_text) * scale_new):
                result.mark("limits")
        elif leaf == "cell_leakage_power" or "leakage_power" in kinds and leaf == "value":
            old_value = float(old_text) * old_library.leakage
            new_value = float(new_text) * new_library.leakage
            if differs(old_value, new_value):
                result.mark("leakage", False)
                result.largest("leakage", 100 * relative(old_value, new_value))
        elif leaf == "cell_footprint":
            if old_text != new_text:
                result.mark("footprint", False)
        elif leaf.startswith("sdf_"):
            if " ".join(old_text.split()) != " ".join(new_text.split()):
                result.mark("sdf", False)
        elif leaf in EXPRESSIONS:
            if old_text != new_text:
                try:
                    same = same_function(old_text, new_text)
                except LibertyError as error:
                    raise LibertyError("%s: cell %s %s: %s" % (new_library.path, name, leaf, error))
                if same:
                    result.mark("function syntax", False)
                else:
                    result.mark("function")
        elif " ".join(old_text.split()) != " ".join(new_text.split()):
            if in_power:
                result.mark("internal power" if "internal_power" in kinds else "leakage", False)
            else:
                result.mark("other " + leaf)
    return result


def same_indices(old, new):
    if len(old) != len(new):
        return False
    for (old_variable, old_index), (new_variable, new_index) in zip(old, new):
        if old_variable != new_variable or len(old_index) != len(new_index):
            return False
        if any(map(differs, old_index, new_index)):
            return False
    return True


def library_differences(old, new):
    names = []
    old_items = {name: value for name, value in old.group.attributes}
    new_items = {name: value for name, value in new.group.attributes}
    for name in sorted(set(old_items) | set(new_items)):
        if old_items.get(name) != new_items.get(name):
            names.append(name)
    old_other = [(group.kind, group.args, repr_group(group)) for group in old.group.groups if group.kind != "cell"]
    new_other = [(group.kind, group.args, repr_group(group)) for group in new.group.groups if group.kind != "cell"]
    old_complex = sorted(map(repr, old.group.complexes))
    new_complex = sorted(map(repr, new.group.complexes))
    for kind in sorted({item[0] for item in old_other + new_other}):
        if [item for item in old_other if item[0] == kind] != [item for item in new_other if item[0] == kind]:
            names.append(kind)
    if old_complex != new_complex:
        names.append("library complex attributes")
    return names


def repr_group(group):
    return (group.attributes, group.complexes, [(child.kind, child.args, repr_group(child)) for child in group.groups])


# netlist

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer", "real", "specify",
            "always", "initial", "function", "task", "generate", "logic"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*|\\\S+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                      r"([A-Za-z_][\w$]*|\\\S+)\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def count_instances(path):
    with open(path, encoding="latin-1") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*|\\\S+)(.*?)\bendmodule\b", text, re.S):
        counts = {}
        for statement in match.group(2).split(";"):
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
        modules[match.group(1)] = counts
    if not modules:
        raise LibertyError("%s: no module found" % path)
    children = {master for counts in modules.values() for master in counts if master in modules}
    tops = [module for module in modules if module not in children]
    totals = {}

    def expand(module, factor, depth):
        if depth > 100:
            raise LibertyError("%s: module hierarchy too deep or recursive at %s" % (path, module))
        for master, count in modules[module].items():
            if master in modules:
                expand(master, factor * count, depth + 1)
            else:
                totals[master] = totals.get(master, 0) + factor * count

    for top in tops:
        expand(top, 1, 0)
    return totals


# report

def figure(value, digits):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return "%.*f" % (digits, value)


def rows_of(results, instances):
    rows = []
    for result in results:
        kinds = sorted(result.timing, key=lambda kind: (KIND_ORDER + (kind,)).index(kind))
        row = [result.name, ", ".join(kinds), figure(result.delay, 2), figure(result.ratio, 2),
               figure(result.capacitance, 5), figure(result.leakage, 3), figure(result.internal, 2)]
        if instances is not None:
            row.append(str(instances.get(result.name, 0)))
        row.append(result.delay_where or "-")
        rows.append(row)
    return rows


def header_of(instances):
    header = ["cell", "differs", "delay ps", "rel %", "cap fF", "leakage %", "internal %"]
    if instances is not None:
        header.append("instances")
    header.append("largest at")
    return header


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rst_table(header, rows):
    rows = [row[:-1] + ["``%s``" % row[-1] if row[-1] != "-" else "-"] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare_corner(corner, old_path, new_path, instances):
    old = Library(old_path)
    new = Library(new_path)
    results = []
    for name in sorted(set(old.cells) | set(new.cells)):
        if name not in new.cells or name not in old.cells:
            result = CellResult(name)
            result.mark("only in old" if name not in new.cells else "only in new")
            results.append(result)
            continue
        results.append(compare_cell(name, old, new))

    timing = [result for result in results if result.timing]
    cosmetic = [result for result in results if not result.timing and result.cosmetic]
    identical = len(results) - len(timing) - len(cosmetic)
    kinds = {}
    for result in cosmetic:
        for kind in result.cosmetic:
            kinds[kind] = kinds.get(kind, 0) + 1

    lines = ["corner %s: old %s (revision %s), new %s (revision %s)"
             % (corner, old_path, old.revision, new_path, new.revision)]
    if old.time != new.time or old.capacitance != new.capacitance:
        lines.append("units differ, values converted to ps and fF")
    library = library_differences(old, new)
    lines.append("library attributes and groups that differ: %s" % (", ".join(library) or "none"))
    lines.append("")
    header = header_of(instances)
    rows = rows_of(timing, instances)
    if rows:
        lines += text_table(header, rows)
    else:
        lines.append("no cell differs in timing")
    lines.append("")
    summary = ("cells compared %d, differing in timing %d, differing only cosmetically %d (%s), identical %d"
               % (len(results), len(timing), len(cosmetic),
                  ", ".join("%s %d" % item for item in sorted(kinds.items())) or "none", identical))
    lines.append(summary)
    if instances is not None:
        used = [result for result in timing if instances.get(result.name)]
        lines.append("timing differences in the netlist: %d cells, %d instances"
                     % (len(used), sum(instances[result.name] for result in used)))
    record = {"corner": corner, "old": old.revision, "new": new.revision, "rows": rows, "header": header,
              "summary": summary}
    return lines, record


def write_rst(path, records):
    pairs = sorted({(record["old"], record["new"]) for record in records})
    revisions = "; ".join("revision %s (old) and revision %s (new)" % pair for pair in pairs)
    lines = [".. generated by flow/compare_liberty.py from %s" % revisions, ""]
    for record in records:
        lines.append("Standard cells that differ in timing at %s:" % record["corner"]
                     if record["rows"] else "No standard cell differs in timing at %s." % record["corner"])
        lines.append("")
        if record["rows"]:
            lines += rst_table(record["header"], record["rows"])
            lines.append("")
        lines.append(record["summary"][0].upper() + record["summary"][1:] + ".")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="compare the Liberty views of two revisions of a cell library")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "OLD", "NEW"))
    parser.add_argument("--used", metavar="NETLIST", help="structural Verilog whose instances are counted")
    parser.add_argument("--rst", metavar="OUT", help="also write the differing cells as reStructuredText")
    args = parser.parse_args()

    start = time.time()
    try:
        instances = count_instances(args.used) if args.used else None
        records = []
        for corner, old_path, new_path in args.corner:
            lines, record = compare_corner(corner, old_path, new_path, instances)
            print("\n".join(lines))
            print()
            records.append(record)
        if args.rst:
            write_rst(args.rst, records)
    except (LibertyError, OSError, ValueError) as error:
        print("compare_liberty: error: %s" % error, file=sys.stderr)
        return 1
    print("runtime %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
