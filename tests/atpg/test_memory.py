import json
import os
import sys
from pathlib import Path

import numpy as np
import pytest

from conftest import ROOT, liberty_files, run_atpg

import memory_design

sys.path.insert(0, str(ROOT))

from atpg.__main__ import load_design  # noqa: E402
from atpg.frames import Unrolled  # noqa: E402
from atpg.sim import X, Simulator  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MEMORY_LIBERTY = KIT / f"{memory_design.MACRO}_typ_1p20V_25C.lib"
PULSES = 3


def libraries():
    if not MEMORY_LIBERTY.exists():
        pytest.fail(f"missing Liberty {MEMORY_LIBERTY}")
    return [str(p) for p in liberty_files()] + [str(MEMORY_LIBERTY)]


def generate(folder, env=None):
    inputs = memory_design.build(folder)
    command_env = dict(env or {})
    extra = [MEMORY_LIBERTY]
    import conftest
    original = conftest.liberty_files
    conftest.liberty_files = lambda: original() + extra
    try:
        run = run_atpg(inputs, Path(folder) / "run", env=command_env)
    finally:
        conftest.liberty_files = original
    return inputs, json.loads((run / "patterns.json").read_text())


# the design's behaviour over three pulses, written from its description and the macro's rules

def expected(chain, load):
    state = dict(zip(chain, load))

    def value(name):
        return state[f"u_{name}"]

    def word(prefix, width):
        return [value(f"{prefix}{i}") for i in range(width)]

    def number(bits):
        return sum(b << i for i, b in enumerate(bits))

    following = {chain[k]: chain[k + 1] for k in range(len(chain) - 1)}
    enables = [state[following["u_be"]], value("be"), value("bn"), value("bn")]
    memory = {}
    read = [None] * memory_design.WIDTH
    broken = False
    for pulse in range(PULSES):
        bist = enables[pulse + 1]
        write = not bist and value("we") == 1
        reading = not bist and value("re") == 1
        edge = enables[pulse] != bist or (pulse + 1 < PULSES and bist != enables[pulse + 2])
        clash = write and reading and number(word("wa", 8)) == number(word("ra", 8))
        broken = broken or ((write or reading) and edge) or clash
        fresh = read
        if reading:
            stored = memory.get(number(word("ra", 8)))
            fresh = [None] * memory_design.WIDTH if broken or stored is None else list(stored)
        if write:
            memory[number(word("wa", 8))] = word("wd", memory_design.WIDTH)
        if value("ce"):
            for j in range(memory_design.WIDTH):
                folded = value(f"wd{j}") ^ value(f"wa{j % 8}")
                state[f"u_cap{j}"] = folded if value("sel") else read[j]
        read = fresh
        state["u_ce"], state["u_re"], state["u_we"] = value("re"), value("we"), 0
        state["u_be"] = value("bn")
    return [state[f"u_cap{j}"] for j in range(memory_design.WIDTH)]


def mismatches(chain, patterns):
    wrong = []
    for record in patterns["patterns"]:
        if record["kind"] != "readback":
            continue
        load = [int(c) for c in record["load"]["0"]]
        unload = record["unload"]["0"]
        position = {name: k for k, name in enumerate(chain)}
        for j, bit in enumerate(expected(chain, load)):
            seen = unload[position[f"u_cap{j}"]]
            if seen == "X":
                continue
            if bit is None or "LH"[bit] != seen:
                wrong.append((record["index"], j, bit, seen))
    return wrong


@pytest.fixture(scope="module")
def memory_run(tmp_path_factory):
    return generate(tmp_path_factory.mktemp("memory"))


def test_read_back_patterns_detect_the_read_data(memory_run):
    inputs, patterns = memory_run
    readback = [p for p in patterns["patterns"] if p["kind"] == "readback"]
    assert readback, "no read-back pattern was made"
    assert all(p["pulses"] == PULSES and p["macros"] == ["u_memory"] for p in readback)
    assert mismatches(inputs["chain"], patterns) == []
    summary = json.loads((Path(inputs["netlist"]).parent / "run" / "summary.json").read_text())
    assert summary["reasons"]["collapsed"]["DT readback"] > 0
    rows = (Path(inputs["netlist"]).parent / "run" / "faults.csv").read_text().splitlines()
    read_data = [r for r in rows if r.startswith("u_bypass") and "/A0," in r]
    assert read_data and all(",DT,readback," in r for r in read_data)


def test_a_wrong_memory_model_fails(tmp_path):
    inputs, patterns = generate(tmp_path, {"ATPG_PLANTED_MEMORY": "1"})
    assert mismatches(inputs["chain"], patterns)


# the model alone, on loads made by hand

@pytest.fixture(scope="module")
def memory_model(tmp_path_factory):
    inputs = memory_design.build(tmp_path_factory.mktemp("memory_model"))
    cells, netlist, protocol, chains, model = load_design(
        str(inputs["netlist"]), libraries(), str(inputs["chains"]), str(inputs["protocol"]))
    simulator = Simulator(model, protocol, 1)
    unrolled = Unrolled(model, chains, protocol, simulator, PULSES)
    return inputs["chain"], protocol, Simulator(unrolled.model, protocol, 1), unrolled


def captured(memory_model, **settings):
    chain, protocol, simulator, unrolled = memory_model
    state = {name: 0 for name in chain}
    for name, value in settings.items():
        if isinstance(value, list):
            for i, bit in enumerate(value):
                state[f"u_{name}{i}"] = bit
        else:
            state[f"u_{name}"] = value
    load = np.array([state[name] for name in chain], dtype=np.uint8)
    inputs = simulator.frame_inputs("capture")
    values = simulator.good([(inputs, load)])[:, 0]
    cells = {f["name"]: f for f in unrolled.model.flops}
    result = [int(values[cells[f"u_cap{j}"]["next"]]) for j in range(memory_design.WIDTH)]
    result = [None if v == X else v for v in result]
    assert result == expected(chain, [int(b) for b in load])
    return result


def bits(number, width):
    return [(number >> i) & 1 for i in range(width)]


DATA = bits(0xA5C3, 16)


def test_a_written_word_reads_back(memory_model):
    assert captured(memory_model, wa=bits(7, 8), ra=bits(7, 8), wd=DATA, we=1) == DATA


def test_a_word_not_written_reads_unknown(memory_model):
    assert captured(memory_model, wa=bits(7, 8), ra=bits(9, 8), wd=DATA, we=1) == [None] * 16


def test_two_ports_on_one_address_read_unknown(memory_model):
    assert captured(memory_model, wa=bits(7, 8), ra=bits(7, 8), wd=DATA, we=1, re=1) == [None] * 16


def test_a_bist_enable_edge_at_the_last_shift_reads_unknown(memory_model):
    # the cell after the BIST enable in the chain holds the enable's value before the last shift
    assert captured(memory_model, wa=bits(7, 8), ra=bits(7, 8), wd=DATA, we=1, cap=[1] + [0] * 15) == [None] * 16


def test_a_bist_enable_edge_between_pulses_reads_unknown(memory_model):
    assert captured(memory_model, wa=bits(7, 8), ra=bits(7, 8), wd=DATA, we=1, bn=1) == [None] * 16


def test_the_select_takes_the_fold(memory_model):
    folded = [DATA[j] ^ bits(7, 8)[j % 8] for j in range(16)]
    assert captured(memory_model, wa=bits(7, 8), ra=bits(7, 8), wd=DATA, we=1, sel=1, ce=1) == folded
