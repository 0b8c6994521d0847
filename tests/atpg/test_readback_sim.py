import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from atpg import stil  # noqa: E402

SIMULATOR = "poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 -nospecify"
MACRO = "u_sram.g_256x16.u_macro"
INPUTS = ["core_clk", "scan_en", "test_mode", "rst_n", "din[0]", "din[1]"]
OUTPUTS = ["dout[0]", "dout[1]"]
BIDIRECTIONALS = ["pad_io"]

# chain 0 holds the port controls, chain 1 the write data and the capture registers of port B
CONTROLS = ["a_en", "b_en", "both", "bist_en"] + ["addr_%d" % i for i in range(8)] + ["phase_0", "phase_1", "io"]
DATA = ["data_%d" % i for i in range(16)]
CAPTURE = ["u_sram.b_rdata[%d]$_DFF_P_" % i for i in range(16)]
CHAINS = [{"name": "0", "scan_in": "din[0]", "scan_out": "dout[0]", "cells": CONTROLS},
          {"name": "1", "scan_in": "din[1]", "scan_out": "dout[1]", "cells": DATA + CAPTURE}]

PROTOCOL = """design = "tiny"
[timing]
period_ns = 40
input_ns = 0
strobe_ns = 20
clock = "core_clk"
clock_rise_ns = 30
clock_fall_ns = 0
[held]
test_mode = 1
[control]
scan_enable = "scan_en"
reset = "rst_n"
reset_active = 0
[setup]
reset_cycles = 4
release_cycles = 2
[bidirectional]
pins = ["pad_io"]
tester_drives = false
capture_drive = true
"""


def escaped(name):
    return "\\%s " % name if re.search(r"[^A-Za-z0-9_]", name) else name


def net(name):
    return "q_" + re.sub(r"\W", "_", name)


def tiny_netlist():
    """A port A write and a port B read of one SRAM, sequenced by a two-bit phase counter that
    counts in capture: phase 0 writes (and reads too where 'both' is set), phase 1 reads."""
    lines = ["module tiny (core_clk, scan_en, test_mode, rst_n, din, dout, pad_io);",
             " input core_clk;", " input scan_en;", " input test_mode;", " input rst_n;",
             " input [1:0] din;", " output [1:0] dout;", " inout pad_io;"]
    cells = CONTROLS + DATA + CAPTURE
    wires = [net(cell) for cell in cells] + ["hi", "lo", "w0", "w1", "np0", "np1", "next_phase_1", "both_w0",
                                             "b_select", "a_access", "b_access"]
    wires += ["wdata_%d" % i for i in range(16)]
    lines += [" wire %s;" % wire for wire in wires] + [" wire [15:0] b_dout;", " wire [15:0] a_dout;"]
    functional = {cell: net(cell) for cell in CONTROLS + DATA}
    functional.update({"phase_0": "np0", "phase_1": "next_phase_1", "io": "pad_io"})
    functional.update({cell: "b_dout[%d]" % i for i, cell in enumerate(CAPTURE)})
    for chain in CHAINS:
        previous = chain["scan_in"]
        for cell in chain["cells"]:
            lines.append(" sg13g2_sdfrbpq_1 %s (.Q(%s), .CLK(core_clk), .D(%s), .RESET_B(rst_n), .SCD(%s), "
                         ".SCE(scan_en));" % (escaped(cell), net(cell), functional[cell], previous))
            previous = net(cell)
        lines.append(" sg13g2_buf_1 out_%s (.X(%s), .A(%s));" % (chain["name"], chain["scan_out"], previous))
    lines += [
        " sg13g2_tiehi tie_hi (.L_HI(hi));",
        " sg13g2_tielo tie_lo (.L_LO(lo));",
        " sg13g2_inv_1 phase_inv_0 (.Y(np0), .A(%s));" % net("phase_0"),
        " sg13g2_inv_1 phase_inv_1 (.Y(np1), .A(%s));" % net("phase_1"),
        " sg13g2_xor2_1 phase_count (.X(next_phase_1), .A(%s), .B(%s));" % (net("phase_0"), net("phase_1")),
        " sg13g2_nor2_1 decode_0 (.Y(w0), .A(%s), .B(%s));" % (net("phase_0"), net("phase_1")),
        " sg13g2_and2_1 decode_1 (.X(w1), .A(%s), .B(np1));" % net("phase_0"),
        " sg13g2_and2_1 early_read (.X(both_w0), .A(%s), .B(w0));" % net("both"),
        " sg13g2_or2_1 read_phase (.X(b_select), .A(w1), .B(both_w0));",
        " sg13g2_and2_1 write_enable (.X(a_access), .A(%s), .B(w0));" % net("a_en"),
        " sg13g2_and2_1 read_enable (.X(b_access), .A(%s), .B(b_select));" % net("b_en"),
    ]
    lines += [" sg13g2_buf_1 din_buf_%d (.X(wdata_%d), .A(%s));" % (i, i, net(cell)) for i, cell in enumerate(DATA)]
    address = "{%s}" % ", ".join(net("addr_%d" % i) for i in reversed(range(8)))
    wdata = "{%s}" % ", ".join("wdata_%d" % i for i in reversed(range(16)))
    pins = {"CLK": "core_clk", "MEN": "a_access", "WEN": "a_access", "REN": "lo", "ADDR": address,
            "DIN": wdata, "BM": "{16{hi}}"}
    b_pins = {"CLK": "core_clk", "MEN": "b_access", "WEN": "lo", "REN": "b_access", "ADDR": address,
              "DIN": "{16{lo}}", "BM": "{16{hi}}"}
    connections = []
    for port, chosen in (("A", pins), ("B", b_pins)):
        for pin, value in chosen.items():
            connections.append(".%s_%s(%s)" % (port, pin, value))
            connections.append(".%s_BIST_%s(%s)" % (port, pin, value))
        connections += [".%s_DLY(hi)" % port, ".%s_DOUT(%s)" % (port, "a_dout" if port == "A" else "b_dout"),
                        ".%s_BIST_EN(%s)" % (port, net("bist_en"))]
    lines.append(" RM_IHPSG13_2P_256x16_c2_bm_bist %s (%s);" % (escaped(MACRO), ",\n    ".join(connections)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def unload_of(values):
    return {chain["name"]: "".join({0: "L", 1: "H"}.get(values.get(cell), "X") for cell in chain["cells"])
            for chain in CHAINS}


def expected(load, kind, pulses=1, drive=None):
    """Unload of one pattern: every word not written in it is unknown, as is DOUT at the first pulse."""
    state = {cell: int(load[chain["name"]][i]) for chain in CHAINS for i, cell in enumerate(chain["cells"])}
    if kind == "reset":
        return unload_of({cell: 0 for cell in state})
    memory = {}
    dout = [None] * 16
    for _ in range(pulses):
        phase = state["phase_0"] + 2 * state["phase_1"]
        address = sum(state["addr_%d" % i] << i for i in range(8))
        write = state["a_en"] and phase == 0
        read = state["b_en"] and (phase == 1 or (state["both"] and phase == 0))
        captured = list(dout)
        if read:
            word = None if write else memory.get(address)
            dout = [None if word is None else (word >> i) & 1 for i in range(16)]
        if write:
            memory[address] = sum(state["data_%d" % i] << i for i in range(16))
        for i in range(16):
            state[CAPTURE[i]] = captured[i]
        state["phase_0"], state["phase_1"] = 1 - state["phase_0"], state["phase_1"] ^ state["phase_0"]
        state["io"] = int(drive["pad_io"]) if drive and "pad_io" in drive else None
    return unload_of(state)


def load_of(**values):
    bits = {"a_en": 1, "b_en": 1, "both": 0, "bist_en": 0, "phase_0": 0, "phase_1": 0, "io": 0}
    address = values.pop("address", 0x5a)
    word = values.pop("word", 0xc3a5)
    bits.update({"addr_%d" % i: (address >> i) & 1 for i in range(8)})
    bits.update({"data_%d" % i: (word >> i) & 1 for i in range(16)})
    bits.update({cell: i % 2 for i, cell in enumerate(CAPTURE)})
    bits.update(values)
    return {chain["name"]: "".join(str(bits[cell]) for cell in chain["cells"]) for chain in CHAINS}


def inputs_of(reset=False):
    return {"core_clk": "0" if reset else "1", "scan_en": "0", "test_mode": "1", "rst_n": "0" if reset else "1",
            "din[0]": "1", "din[1]": "0"}


def record(index, kind, load, pulses=3, drive=None, macros=(MACRO,), unload=None):
    pattern = {"index": index, "kind": kind, "load": load, "inputs": inputs_of(kind == "reset"),
               "outputs": {}, "unload": unload or expected(load, kind, pulses if kind == "readback" else 1, drive)}
    if kind == "capture":
        last = {chain["scan_out"]: {"0": "L", "1": "H"}[load[chain["name"]][-1]] for chain in CHAINS}
        pattern["outputs"] = {**last, "pad_io": "X"}
    if kind == "readback":
        pattern.update(pulses=pulses, macros=list(macros), drive=dict(drive or {}))
    elif drive:
        pattern["drive"] = dict(drive)
    return pattern


def design(extra=()):
    patterns = []
    for index, flush in enumerate(("0011", "1100")):
        load = {chain["name"]: (flush * 10)[:len(chain["cells"])] for chain in CHAINS}
        patterns.append({"index": index, "kind": "chain_test", "load": load, "inputs": {}, "outputs": {},
                         "unload": {name: text.replace("0", "L").replace("1", "H") for name, text in load.items()}})
    patterns += [
        record(2, "capture", load_of()),
        record(3, "readback", load_of()),
        record(4, "readback", load_of(address=0x12, word=0x0ff0), drive={"pad_io": "1"}),
        record(5, "reset", load_of()),
        # a capture pattern that breaks the address rule on a macro that it does not read back
        record(6, "capture", load_of(both=1)),
        record(7, "readback", load_of(address=0xe1, word=0x1234, b_en=0), pulses=2, macros=()),
    ]
    for change in extra:
        change(patterns)
    return {"design": "tiny", "shift_cycles": max(len(chain["cells"]) for chain in CHAINS), "chains": CHAINS,
            "inputs": INPUTS, "outputs": OUTPUTS, "bidirectional": BIDIRECTIONALS, "patterns": patterns}


@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    if shutil.which("poppy") is None:
        pytest.fail("the simulator poppy is not on PATH")
    if not os.environ.get("PDK_ROOT"):
        pytest.fail("PDK_ROOT is not set, so the kit's cell and SRAM models cannot be read")
    folder = tmp_path_factory.mktemp("tiny")
    (folder / "tiny.v").write_text(tiny_netlist())
    (folder / "tiny.toml").write_text(PROTOCOL)
    return folder


def simulate(folder, name, patterns, *options):
    path = folder / (name + ".stil")
    stil.write(patterns, folder / "tiny.toml", path)
    command = [sys.executable, str(ROOT / "scripts" / "pattern_sim.py"), "--stil", str(path),
               "--protocol", str(folder / "tiny.toml"), "--netlist", str(folder / "tiny.v"), "--top", "tiny",
               "--build", str(folder / name), "--simulator", SIMULATOR, "--jobs", "1", *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_readback_patterns_pass(tiny):
    status, text = simulate(tiny, "good", design(), "--serial", "-1")
    assert status == 0, text
    assert "PATTERNS PASS" in text
    assert re.search(r"serial readback: 3 patterns \(3 to 7\), \d+ bits compared, 0 wrong, 0 access rules "
                     r"broken on macros read back, 0 patterns failing", text), text

    # the read data reach the capture registers only on the third pulse, and the driven pin is captured
    third = design()["patterns"][3]["unload"]["1"]
    assert third[16:] == "".join("H" if (0xc3a5 >> i) & 1 else "L" for i in range(16))
    assert design()["patterns"][4]["unload"]["0"][-1] == "H"

    # the address rule broken by capture pattern 6 is logged, not failed
    assert "accesses logged on macros that their pattern does not read back: both ports on one address" in text
    rules = (tiny / "good" / "serial_0" / "access_rules.txt").read_text()
    assert re.search(r"^pattern 6 macro %s port AB rule address " % re.escape(MACRO), rules, re.M)
    assert re.search(r"^pattern 7 macro %s port A rule bist_en " % re.escape(MACRO), rules, re.M)
    assert not re.search(r"^pattern [345] ", rules, re.M), rules


def test_parallel_load_agrees(tiny):
    status, text = simulate(tiny, "parallel", design(), "--serial", "4")
    assert status == 0, text
    assert re.search(r"known bits compared, 0 differ", text), text


def test_word_not_written_must_fail(tiny):
    # port A does not write, yet the unload expects the word; the address is one that no earlier
    # pattern writes, since the simulated memory keeps what pattern 2 wrote at 0x5a
    load = load_of(a_en=0, address=0x76)
    claimed = expected(load, "readback", 3)
    assert claimed["1"][16:] == "X" * 16
    claimed["1"] = expected(load_of(address=0x76), "readback", 3)["1"]

    def claim(patterns):
        patterns[3] = record(3, "readback", load, unload=claimed)

    status, text = simulate(tiny, "unwritten", design([claim]), "--serial", "-1")
    assert status == 1 and "PATTERNS FAIL" in text
    failing = set(re.findall(r"pattern (\d+) (chain \d+ cell \d+) expected", text))
    assert {index for index, point in failing} == {"3"}, text
    assert {point for index, point in failing} <= {"chain 1 cell %d" % k for k in range(16, 32)}, text


def test_flipped_readback_bit_fails_alone(tiny):
    status, text = simulate(tiny, "flip", design(), "--flip-readback")
    assert status == 0, text
    assert "flipped bit of pattern 3 (readback), chain 1 cell 16: fails alone, as it must" in text


def test_flip_check_fails_without_readback(tiny):
    patterns = design()
    patterns["patterns"] = [pattern for pattern in patterns["patterns"] if pattern["kind"] != "readback"]
    status, text = simulate(tiny, "flip_none", patterns, "--flip-readback")
    assert status != 0 and "no read-back pattern" in text


def test_access_next_to_bist_en_edge_fails_the_pattern(tiny):
    # bist_en is loaded 0, and its neighbour toward the scan output 1, so BIST_EN falls at the last
    # shift edge and the write of the first capture pulse comes right after that edge
    status, text = simulate(tiny, "bist_en", design(), "--break-access-rule", "bist_en")
    assert status == 0, text
    assert re.search(r"pattern 3 reads back %s, whose port A breaks the access rule: an access next to a "
                     r"BIST_EN edge at \d+\.\d+ ns" % re.escape(MACRO), text), text
    assert "the monitor fails it alone, as it must" in text

    # the same record judged as a good one fails
    status, text = simulate(tiny, "bist_en_plain", design(), "--break-access-rule", "bist_en",
                            "--expect-access-failure", "4")
    assert status == 1 and "NOT CAUGHT ALONE" in text


def test_both_ports_on_one_address_fails_the_pattern(tiny):
    def early_read(patterns):
        patterns[4] = record(4, "readback", load_of(both=1), drive={"pad_io": "1"})

    status, text = simulate(tiny, "address", design([early_read]), "--expect-access-failure", "4")
    assert status == 0, text
    assert re.search(r"pattern 4 reads back %s, whose port AB breaks the access rule: both ports on one "
                     r"address at one edge" % re.escape(MACRO), text), text


def test_unknown_macro_is_refused(tiny):
    def stranger(patterns):
        patterns[3]["macros"] = ["u_nowhere.u_macro"]

    status, text = simulate(tiny, "stranger", design([stranger]), "--serial", "-1")
    assert status != 0 and "does not hold" in text


def test_fault_check_on_readback(tiny):
    patterns = design()
    path = tiny / "faults.stil"
    stil.write(patterns, tiny / "tiny.toml", path)
    run = tiny / "run"
    run.mkdir(exist_ok=True)

    # bits 0 and 1 of the written word 0xc3a5 are 1 and 0, and each stuck value at its buffer is
    # read back in its capture register, chain 1 cells 16 and 17
    rows = [("din_buf_0/A", "0", "0", "DT", "capture", "3", "top"),
            ("din_buf_1/A", "1", "1", "DT", "capture", "3", "top")]
    with open(run / "faults.csv", "w") as out:
        out.write("site,stuck,class_id,class,reason,pattern,unit\n")
        out.write("".join(",".join(row) + "\n" for row in rows))
    explained = tiny / "explained.jsonl"
    explained.write_text("".join(json.dumps({"site": site, "stuck": stuck, "pattern": int(pattern),
                                             "points": ["chain 1 cell %d" % (16 + int(site[8]))]}) + "\n"
                                 for site, stuck, _, _, _, pattern, _ in rows))

    def check(name, *options):
        command = [sys.executable, str(ROOT / "scripts" / "fault_check.py"), "--run", str(run), "--stil", str(path),
                   "--protocol", str(tiny / "tiny.toml"), "--netlist", str(tiny / "tiny.v"), "--top", "tiny",
                   "--build", str(tiny / name), "--simulator", SIMULATOR, "--simulator-low", SIMULATOR,
                   "--simulator-high", SIMULATOR, "--count", "1", "--readback-count", "1", "--jobs", "1",
                   "--explained", str(explained), *options]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        return result.returncode, result.stdout + result.stderr

    status, text = check("faults")
    assert status == 0, text
    assert "readback patterns: 2 of 2 fail where the generator says" in text
    assert "FAULTS PASS" in text

    status, text = check("faults_unforced", "--without-force")
    assert status == 0, text
    assert "without their forces, 2 of 2 faults show no failure, as they must" in text

    # a run whose read-back patterns detect nothing can't give the faults it must draw
    with open(run / "faults.csv", "w") as out:
        out.write("site,stuck,class_id,class,reason,pattern,unit\n")
        out.write("".join(",".join(row[:5] + ("2",) + row[6:]) + "\n" for row in rows))
    status, text = check("faults_none")
    assert status != 0 and "only 0 more detected faults name a read-back pattern" in text


def test_sample_holds_readback_patterns(tiny):
    status, text = simulate(tiny, "sample", design(), "--sample", "2")
    assert status == 0, text
    assert "sample: 2 of 3 read-back patterns" in text
    assert re.search(r"selected readback: 2 patterns \(3 to 4\)", text), text
