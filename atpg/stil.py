import fnmatch
import re
import tomllib

WAVEFORM_TABLE = "_default_WFT_"
PATTERN_BLOCK = "scan_patterns"
BURST = "scan_burst"

ALL_INPUTS = "all_inputs"
ALL_OUTPUTS = "all_outputs"
ALL_BIDIRECTIONALS = "all_bidirectionals"
SCAN_INPUTS = "scan_inputs"
SCAN_OUTPUTS = "scan_outputs"

LOAD_UNLOAD = "load_unload"
CAPTURE = "capture"
RESET_CAPTURE = "reset_capture"
RESET_CAPTURE_DRIVE = "reset_capture_drive"
MULTI_CAPTURE = "multi_capture_%d"
TEST_SETUP = "test_setup"
MACROS = "macros"
KINDS = ("chain_test", "capture", "reset", "readback")

DATA_ORDER = """Scan data are written in shift order. The first character of a scan input's
string is applied in the first shift cycle and the first character of a scan output's string is
strobed in the first shift cycle, so both start at the cell nearest the scan output, the last one
of the chain's ScanCells, which are listed from scan input to scan output. Every string is as long
as the longest chain. A shorter chain's load is padded with 0 at its start, so that its data enter
last, and its unload is compared on its first ScanLength shifts and is X after them. The unload
of each load_unload call is the expected state of the pattern before it; the first unload is all
X and the last call loads padding alone."""

READBACK_ORDER = """A read-back pattern calls multi_capture_K, which pulses core_clk K times with scan_en low
and strobes no output. Its call passes the capture vector K times, once for each pulse, and the
copies are equal. The annotation "macros" in front of the call names the SRAM instances whose
read data the pattern's unload relies on. A bidirectional pin given 0 or 1 in a capture call is
driven by the tester through that call and strobed in none of it."""

LINE_WIDTH = 100


def quote(name):
    return '"%s"' % name


def wrap(text, indent):
    if len(text) <= LINE_WIDTH:
        return text
    pieces = [text[i:i + LINE_WIDTH] for i in range(0, len(text), LINE_WIDTH)]
    return ("\n" + indent).join(pieces)


def repeated(vector, copies):
    if copies == 1:
        return vector
    return "\n      ".join([vector] * copies)


def load_protocol(protocol):
    if isinstance(protocol, dict):
        return protocol
    with open(protocol, "rb") as handle:
        return tomllib.load(handle)


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*]")) for pattern in patterns)


def rest_values(patterns, protocol, clock_char, reset_level, scan_enable_level):
    timing = protocol["timing"]
    control = protocol["control"]
    held = protocol.get("held", {})
    values = {}
    for port in patterns["inputs"]:
        if port == timing["clock"]:
            values[port] = clock_char
        elif port in held:
            values[port] = str(int(held[port]))
        elif port == control["reset"]:
            values[port] = reset_level
        elif port == control["scan_enable"]:
            values[port] = scan_enable_level
        else:
            values[port] = "0"
    return values


def multi_capture(pulses):
    return MULTI_CAPTURE % pulses


def check_drive(name, pattern, bidirectionals):
    drive = pattern.get("drive", {})
    if not isinstance(drive, dict):
        raise ValueError("%s: drive must map bidirectional pins to 0 or 1" % name)
    loose = sorted(set(drive) - set(bidirectionals))
    if loose:
        raise ValueError("%s: drive names pins that are not bidirectional: %s" % (name, ", ".join(loose)))
    if set(drive.values()) - set("01"):
        raise ValueError("%s: drive takes 0 and 1 only" % name)
    return drive


def check(patterns):
    ports = set(patterns["inputs"]) | set(patterns["outputs"]) | set(patterns["bidirectional"])
    if len(ports) != len(patterns["inputs"]) + len(patterns["outputs"]) + len(patterns["bidirectional"]):
        raise ValueError("a port is listed twice")
    for chain in patterns["chains"]:
        if chain["scan_in"] not in patterns["inputs"]:
            raise ValueError("chain %s: scan input %s is no input" % (chain["name"], chain["scan_in"]))
        if chain["scan_out"] not in patterns["outputs"]:
            raise ValueError("chain %s: scan output %s is no output" % (chain["name"], chain["scan_out"]))
        if len(chain["cells"]) > patterns["shift_cycles"]:
            raise ValueError("chain %s is longer than shift_cycles" % chain["name"])
    strobed = patterns["outputs"] + patterns["bidirectional"]
    for pattern in patterns["patterns"]:
        name = "pattern %d (%s)" % (pattern["index"], pattern["kind"])
        for chain in patterns["chains"]:
            for field, allowed in (("load", "01"), ("unload", "LHX")):
                text = pattern[field].get(chain["name"], "")
                if len(text) != len(chain["cells"]) or set(text) - set(allowed):
                    raise ValueError("%s: %s of chain %s is not %d characters of %s"
                                     % (name, field, chain["name"], len(chain["cells"]), allowed))
        if pattern["kind"] == "chain_test":
            if pattern.get("inputs") or pattern.get("outputs") or pattern.get("drive"):
                raise ValueError("%s: a chain test applies no capture vector, so it takes no "
                                 "inputs, outputs or drive" % name)
            continue
        if pattern["kind"] not in KINDS:
            raise ValueError("%s: unknown kind" % name)
        drive = check_drive(name, pattern, patterns["bidirectional"])
        if set(pattern["inputs"]) != set(patterns["inputs"]):
            raise ValueError("%s: the capture vector must set every input" % name)
        if set(pattern["inputs"].values()) - set("01"):
            raise ValueError("%s: inputs take 0 and 1 only" % name)
        if pattern["kind"] == "capture":
            if set(pattern["outputs"]) != set(strobed):
                raise ValueError("%s: the strobe must give every output and bidirectional pin" % name)
            if set(pattern["outputs"].values()) - set("LHX"):
                raise ValueError("%s: outputs take L, H and X only" % name)
            strobed_driven = sorted(pin for pin in drive if pattern["outputs"][pin] != "X")
            if strobed_driven:
                raise ValueError("%s: driven pins are strobed: %s" % (name, ", ".join(strobed_driven)))
        elif pattern["outputs"]:
            raise ValueError("%s: a %s pattern strobes no output" % (name, pattern["kind"]))
        if pattern["kind"] == "readback":
            pulses = pattern.get("pulses")
            if not isinstance(pulses, int) or isinstance(pulses, bool) or pulses < 2:
                raise ValueError("%s: a read-back pattern takes two or more pulses" % name)
            macros = pattern.get("macros")
            if not isinstance(macros, list) or not all(isinstance(macro, str) and macro and not
                                                       set(macro) & set(" *\"\n") for macro in macros):
                raise ValueError("%s: macros must list SRAM instance names" % name)
            if "drive" not in pattern:
                raise ValueError("%s: a read-back pattern gives its drive, empty or not" % name)
        elif "pulses" in pattern or "macros" in pattern:
            raise ValueError("%s: only a read-back pattern takes pulses and macros" % name)


def write(patterns, protocol, path):
    protocol = load_protocol(protocol)
    check(patterns)
    timing = protocol["timing"]
    clock = timing["clock"]
    inputs = patterns["inputs"]
    outputs = patterns["outputs"]
    bidirectionals = patterns["bidirectional"]
    chains = patterns["chains"]
    cycles = patterns["shift_cycles"]
    scan_inputs = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    if clock not in inputs:
        raise ValueError("the clock %s is no input" % clock)
    control = protocol["control"]
    reset_active = str(int(control["reset_active"]))
    reset_idle = "1" if reset_active == "0" else "0"
    if protocol.get("bidirectional", {}).get("tester_drives", False):
        raise ValueError("the writer has no drive waveform for bidirectional pins")
    records = patterns["patterns"]
    driving = any(pattern.get("drive") for pattern in records)
    if driving and not protocol.get("bidirectional", {}).get("capture_drive", False):
        raise ValueError("a pattern drives a bidirectional pin, which the protocol does not allow")
    pulse_counts = sorted({pattern["pulses"] for pattern in records if pattern["kind"] == "readback"})
    for pattern in records:
        if pattern["kind"] == "readback" and pattern["inputs"][clock] != "1":
            raise ValueError("pattern %d (readback): the clock must pulse" % pattern["index"])

    lines = []
    emit = lines.append

    def group_text(names):
        return "'" + " + ".join(quote(name) for name in names) + "'"

    def vector_text(names, values):
        return "".join(values[name] for name in names)

    def input_chars(values):
        return {port: ("P" if port == clock and value == "1" else value) for port, value in values.items()}

    # header
    emit("STIL 1.0;")
    emit("")
    emit("Header {")
    emit("  Title %s;" % quote(patterns["design"]))
    note = DATA_ORDER + ("\n" + READBACK_ORDER if pulse_counts or driving else "")
    emit("  Ann {* %s *}" % "\n  ".join(note.splitlines()))
    emit("}")
    emit("")

    # signals and groups
    emit("Signals {")
    for port in inputs:
        emit("  %s In%s" % (quote(port), " { ScanIn; }" if port in scan_inputs else ";"))
    for port in outputs:
        emit("  %s Out%s" % (quote(port), " { ScanOut; }" if port in scan_outputs else ";"))
    for port in bidirectionals:
        emit("  %s InOut;" % quote(port))
    emit("}")
    emit("")
    emit("SignalGroups {")
    emit("  %s = %s;" % (quote(ALL_INPUTS), group_text(inputs)))
    emit("  %s = %s;" % (quote(ALL_OUTPUTS), group_text(outputs)))
    if bidirectionals:
        emit("  %s = %s;" % (quote(ALL_BIDIRECTIONALS), group_text(bidirectionals)))
    emit("  %s = %s;" % (quote(SCAN_INPUTS), group_text(scan_inputs)))
    emit("  %s = %s;" % (quote(SCAN_OUTPUTS), group_text(scan_outputs)))
    emit("}")
    emit("")

    # scan chains
    emit("ScanStructures {")
    for chain in chains:
        emit("  ScanChain %s {" % quote(chain["name"]))
        emit("    ScanLength %d;" % len(chain["cells"]))
        emit("    ScanIn %s;" % quote(chain["scan_in"]))
        emit("    ScanOut %s;" % quote(chain["scan_out"]))
        emit("    ScanCells")
        for cell in chain["cells"]:
            emit("      %s" % quote(cell))
        emit("    ;")
        emit("  }")
    emit("}")
    emit("")

    # waveforms
    period = timing["period_ns"]
    strobe = timing["strobe_ns"]
    emit("Timing {")
    emit("  WaveformTable %s {" % quote(WAVEFORM_TABLE))
    emit("    Period '%gns';" % period)
    emit("    Waveforms {")
    emit("      %s { 01 { '%gns' D/U; } }" % (quote(ALL_INPUTS), timing["input_ns"]))
    emit("      %s { P { '%gns' D; '%gns' U; } }" % (quote(clock), timing["clock_fall_ns"], timing["clock_rise_ns"]))
    emit("      %s { X { '0ns' X; } LH { '0ns' X; '%gns' L/H; } }" % (quote(ALL_OUTPUTS), strobe))
    if bidirectionals:
        emit("      %s { Z { '0ns' Z; } X { '0ns' Z; '%gns' X; } LH { '0ns' Z; '%gns' L/H; }%s }"
             % (quote(ALL_BIDIRECTIONALS), strobe, strobe,
                " 01 { '%gns' D/U; }" % timing["input_ns"] if driving else ""))
    emit("    }")
    emit("  }")
    emit("}")
    emit("")
    emit("PatternBurst %s {" % quote(BURST))
    emit("  PatList { %s; }" % quote(PATTERN_BLOCK))
    emit("}")
    emit("")
    emit("PatternExec {")
    emit("  PatternBurst %s;" % quote(BURST))
    emit("}")
    emit("")

    def condition(values, indent):
        emit("%sC {" % indent)
        emit("%s  %s = %s;" % (indent, quote(ALL_INPUTS), vector_text(inputs, values)))
        emit("%s  %s = %s;" % (indent, quote(ALL_OUTPUTS), "X" * len(outputs)))
        if bidirectionals:
            emit("%s  %s = %s;" % (indent, quote(ALL_BIDIRECTIONALS), "Z" * len(bidirectionals)))
        emit("%s}" % indent)

    # procedures
    shift_values = input_chars(rest_values(patterns, protocol, "1", reset_idle, "1"))
    emit("Procedures {")
    emit("  %s {" % quote(LOAD_UNLOAD))
    emit("    W %s;" % quote(WAVEFORM_TABLE))
    condition(shift_values, "    ")
    emit("    Shift {")
    emit("      V { %s = %s; %s = %s; }" % (quote(SCAN_INPUTS), "#" * len(chains),
                                           quote(SCAN_OUTPUTS), "#" * len(chains)))
    emit("    }")
    emit("  }")
    for name in (CAPTURE, RESET_CAPTURE):
        emit("  %s {" % quote(name))
        emit("    W %s;" % quote(WAVEFORM_TABLE))
        emit("    V {")
        emit("      %s = \\r%d #;" % (quote(ALL_INPUTS), len(inputs)))
        if name == CAPTURE:
            emit("      %s = \\r%d #;" % (quote(ALL_OUTPUTS), len(outputs)))
            if bidirectionals:
                emit("      %s = \\r%d #;" % (quote(ALL_BIDIRECTIONALS), len(bidirectionals)))
        else:
            emit("      %s = \\r%d X;" % (quote(ALL_OUTPUTS), len(outputs)))
            if bidirectionals:
                emit("      %s = \\r%d Z;" % (quote(ALL_BIDIRECTIONALS), len(bidirectionals)))
        emit("    }")
        emit("  }")
    if any(pattern["kind"] == "reset" and pattern.get("drive") for pattern in records):
        emit("  %s {" % quote(RESET_CAPTURE_DRIVE))
        emit("    W %s;" % quote(WAVEFORM_TABLE))
        emit("    V {")
        emit("      %s = \\r%d #;" % (quote(ALL_INPUTS), len(inputs)))
        emit("      %s = \\r%d X;" % (quote(ALL_OUTPUTS), len(outputs)))
        emit("      %s = \\r%d #;" % (quote(ALL_BIDIRECTIONALS), len(bidirectionals)))
        emit("    }")
        emit("  }")

    # one vector a pulse, each taking its own copy of the capture vector
    for pulses in pulse_counts:
        emit("  %s {" % quote(multi_capture(pulses)))
        emit("    W %s;" % quote(WAVEFORM_TABLE))
        for _ in range(pulses):
            emit("    V {")
            emit("      %s = \\r%d #;" % (quote(ALL_INPUTS), len(inputs)))
            emit("      %s = \\r%d X;" % (quote(ALL_OUTPUTS), len(outputs)))
            if bidirectionals:
                emit("      %s = \\r%d #;" % (quote(ALL_BIDIRECTIONALS), len(bidirectionals)))
            emit("    }")
        emit("  }")
    emit("}")
    emit("")

    # test setup
    setup = protocol["setup"]
    emit("MacroDefs {")
    emit("  %s {" % quote(TEST_SETUP))
    emit("    W %s;" % quote(WAVEFORM_TABLE))
    for count, level in ((setup["reset_cycles"], reset_active), (setup["release_cycles"], reset_idle)):
        values = rest_values(patterns, protocol, "0", level, "0")
        emit("    Loop %d {" % count)
        emit("      V {")
        emit("        %s = %s;" % (quote(ALL_INPUTS), vector_text(inputs, values)))
        emit("        %s = %s;" % (quote(ALL_OUTPUTS), "X" * len(outputs)))
        if bidirectionals:
            emit("        %s = %s;" % (quote(ALL_BIDIRECTIONALS), "Z" * len(bidirectionals)))
        emit("      }")
        emit("    }")
    emit("  }")
    emit("}")
    emit("")

    # patterns
    def load_unload(label, loads, unloads):
        emit("  %s: Call %s {" % (quote(label), quote(LOAD_UNLOAD)))
        for chain in chains:
            pad = cycles - len(chain["cells"])
            text = "0" * pad + loads.get(chain["name"], "0" * len(chain["cells"]))[::-1]
            emit("    %s = %s;" % (quote(chain["scan_in"]), wrap(text, "      ")))
        for chain in chains:
            text = unloads.get(chain["name"], "X" * len(chain["cells"]))[::-1] + "X" * (cycles - len(chain["cells"]))
            emit("    %s = %s;" % (quote(chain["scan_out"]), wrap(text, "      ")))
        emit("  }")

    emit("Pattern %s {" % quote(PATTERN_BLOCK))
    emit("  W %s;" % quote(WAVEFORM_TABLE))
    emit("  %s: Macro %s;" % (quote("setup"), quote(TEST_SETUP)))
    previous = {}
    for pattern in records:
        load_unload("pattern %d" % pattern["index"], pattern["load"], previous)
        kind = pattern["kind"]
        drive = pattern.get("drive", {})
        if kind != "chain_test":
            values = input_chars(pattern["inputs"])
            copies = 1
            if kind == "capture":
                procedure = CAPTURE
                pins = {**pattern["outputs"], **drive}
            elif kind == "reset":
                procedure = RESET_CAPTURE_DRIVE if drive else RESET_CAPTURE
                pins = {pin: drive.get(pin, "Z") for pin in bidirectionals}
            else:
                procedure = multi_capture(pattern["pulses"])
                pins = {pin: drive.get(pin, "Z") for pin in bidirectionals}
                copies = pattern["pulses"]
                emit("  Ann {* %s *}" % " ".join([MACROS] + pattern["macros"]))
            emit("  Call %s {" % quote(procedure))
            emit("    %s = %s;" % (quote(ALL_INPUTS), repeated(vector_text(inputs, values), copies)))
            if kind == "capture":
                emit("    %s = %s;" % (quote(ALL_OUTPUTS), vector_text(outputs, pattern["outputs"])))
            if bidirectionals and (kind != "reset" or drive):
                emit("    %s = %s;" % (quote(ALL_BIDIRECTIONALS),
                                       repeated(vector_text(bidirectionals, pins), copies)))
            emit("  }")
        previous = pattern["unload"]
    if records:
        load_unload("unload", {}, previous)
    emit("}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.S | re.X)


class Statement:
    def __init__(self, label, words, block):
        self.label = label
        self.words = words
        self.block = block

    def keyword(self):
        return self.words[0] if self.words else None


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError("STIL: can't read at offset %d" % position)
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise ValueError("STIL: can't read at offset %d" % position)


def parse_block(stream, closed):
    statements = []
    label = None
    words = []
    for kind, text in stream:
        if kind == "punctuation" and text == "}":
            if words or label:
                raise ValueError("STIL: statement without ';' before '}'")
            if not closed:
                raise ValueError("STIL: '}' without '{'")
            return statements
        if kind == "annotation":
            if not words and label is None:
                body = re.fullmatch(r"Ann\s*\{\*(.*)\*\}", text, re.S).group(1)
                statements.append(Statement(None, ["Ann", body], None))
        elif kind == "punctuation" and text == ";":
            statements.append(Statement(label, words, None))
            label, words = None, []
        elif kind == "punctuation" and text == "{":
            statements.append(Statement(label, words, parse_block(stream, True)))
            label, words = None, []
        elif kind == "punctuation" and text == ":" and len(words) == 1 and label is None:
            label, words = unquote(words[0]), []
        else:
            words.append(text)
    if closed or words:
        raise ValueError("STIL: the file ends inside a block")
    return statements


def unquote(text):
    if len(text) >= 2 and text[0] == text[-1] and text[0] in "\"'":
        return text[1:-1]
    return text


def vector_data(words):
    data = []
    repeat = None
    for word in words:
        if repeat is not None:
            data.append(word * repeat)
            repeat = None
        elif re.fullmatch(r"\\r\d+", word):
            repeat = int(word[2:])
        elif re.fullmatch(r"\\r\d+.+", word):
            count = re.match(r"\\r(\d+)", word).group(1)
            data.append(word[2 + len(count):] * int(count))
        else:
            data.append(word)
    if repeat is not None:
        raise ValueError("STIL: a repeat without data")
    return "".join(data)


def assignments(statement):
    values = {}
    for item in statement.block:
        if len(item.words) < 2 or item.words[1] != "=":
            raise ValueError("STIL: expected an assignment in %s" % statement.keyword())
        values[unquote(item.words[0])] = vector_data(item.words[2:])
    return values


def find(statements, keyword):
    return [statement for statement in statements if statement.keyword() == keyword]


def read(path):
    with open(path) as handle:
        text = handle.read()
    top = parse_block(iter(tokens(text)), False)
    if not top or top[0].words[:2] != ["STIL", "1.0"]:
        raise ValueError("STIL: %s does not start with 'STIL 1.0;'" % path)

    design = None
    for header in find(top, "Header"):
        for item in find(header.block, "Title"):
            design = unquote(item.words[1])

    inputs, outputs, bidirectionals = [], [], []
    for signals in find(top, "Signals"):
        for item in signals.block:
            name, direction = unquote(item.words[0]), item.words[1]
            {"In": inputs, "Out": outputs, "InOut": bidirectionals}[direction].append(name)

    groups = {}
    for block in find(top, "SignalGroups"):
        for item in block.block:
            expression = unquote(item.words[2])
            groups[unquote(item.words[0])] = [unquote(name) for name in
                                              re.findall(r'"[^"]*"|[^\s+()]+', expression)]

    chains = []
    for block in find(top, "ScanStructures"):
        for item in find(block.block, "ScanChain"):
            chain = {"name": unquote(item.words[1]), "cells": []}
            length = None
            for field in item.block:
                key = field.keyword()
                if key == "ScanIn":
                    chain["scan_in"] = unquote(field.words[1])
                elif key == "ScanOut":
                    chain["scan_out"] = unquote(field.words[1])
                elif key == "ScanCells":
                    chain["cells"] = [unquote(name) for name in field.words[1:]]
                elif key == "ScanLength":
                    length = int(field.words[1])
            if length is not None and length != len(chain["cells"]):
                raise ValueError("STIL: chain %s has %d cells, ScanLength %d"
                                 % (chain["name"], len(chain["cells"]), length))
            chains.append(chain)

    def by_signal(values):
        result = {}
        for name, data in values.items():
            members = groups.get(name, [name])
            if len(members) == 1:
                result[members[0]] = data
            elif len(data) % len(members):
                raise ValueError("STIL: %d characters for group %s of %d signals"
                                 % (len(data), name, len(members)))
            else:
                for i, member in enumerate(members):
                    result[member] = data[i::len(members)]
        return result

    blocks = [statement for statement in top if statement.keyword() == "Pattern"]
    if len(blocks) != 1:
        raise ValueError("STIL: expected one Pattern block, found %d" % len(blocks))
    shift_cycles = max((len(chain["cells"]) for chain in chains), default=0)
    patterns = []
    current = None
    macros = None

    def copies(port, data, count):
        if len(data) != count or len(set(data)) != 1:
            raise ValueError("STIL: the %d pulses of a read-back pattern take different values on %s"
                             % (count, port))
        return data[0]

    for statement in blocks[0].block:
        if statement.keyword() == "Ann":
            words = statement.words[1].split()
            if words and words[0] == MACROS:
                macros = words[1:]
            continue
        if statement.keyword() != "Call":
            continue
        procedure = unquote(statement.words[1])
        values = by_signal(assignments(statement)) if statement.block else {}
        multi = re.fullmatch(MULTI_CAPTURE.replace("%d", r"(\d+)"), procedure)
        if macros is not None and not multi:
            raise ValueError("STIL: macros annotated in front of a call to %s" % procedure)
        if procedure == LOAD_UNLOAD:
            cycles = {len(values[chain["scan_in"]]) for chain in chains}
            if len(cycles) != 1:
                raise ValueError("STIL: load strings of unequal length")
            shift_cycles = cycles.pop()
            if current is not None:
                current["unload"] = {}
                for chain in chains:
                    length = len(chain["cells"])
                    text = values[chain["scan_out"]]
                    if set(text[length:]) - {"X"}:
                        raise ValueError("STIL: chain %s strobed beyond its length" % chain["name"])
                    current["unload"][chain["name"]] = text[:length][::-1]
                patterns.append(current)
            index = len(patterns)
            match = re.fullmatch(r"pattern (\d+)", statement.label or "")
            if match:
                index = int(match.group(1))
            current = {"index": index, "kind": "chain_test", "load": {}, "inputs": {},
                       "outputs": {}, "unload": {}}
            for chain in chains:
                length = len(chain["cells"])
                text = values[chain["scan_in"]]
                if set(text[:len(text) - length]) - {"0"}:
                    raise ValueError("STIL: chain %s padded with other than 0" % chain["name"])
                current["load"][chain["name"]] = text[len(text) - length:][::-1]
        elif procedure in (CAPTURE, RESET_CAPTURE, RESET_CAPTURE_DRIVE) or multi:
            if current is None:
                raise ValueError("STIL: %s before the first load" % procedure)
            pulses = int(multi.group(1)) if multi else 1
            values = {port: copies(port, data, pulses) for port, data in values.items()}
            current["inputs"] = {port: ("1" if values[port] == "P" else values[port]) for port in inputs}
            drive = {port: values[port] for port in bidirectionals if values.get(port) in ("0", "1")}
            if procedure == CAPTURE:
                current["kind"] = "capture"
                current["outputs"] = {port: values[port] for port in outputs + bidirectionals}
                current["outputs"].update({port: "X" for port in drive})
            elif multi:
                current.update({"kind": "readback", "pulses": pulses, "macros": macros or []})
            else:
                current["kind"] = "reset"
            if drive or multi:
                current["drive"] = drive
            macros = None

    return {"design": design, "shift_cycles": shift_cycles, "chains": chains, "inputs": inputs,
            "outputs": outputs, "bidirectional": bidirectionals, "patterns": patterns}
