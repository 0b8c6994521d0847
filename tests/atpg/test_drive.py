import json
from pathlib import Path

import pytest

import conftest
import memory_design
from test_memory import MEMORY_LIBERTY


def generate(folder, drives):
    inputs = memory_design.build(folder, pad=True, drives=drives)
    original = conftest.liberty_files
    conftest.liberty_files = lambda: original() + [MEMORY_LIBERTY]
    try:
        run = conftest.run_atpg(inputs, Path(folder) / "run")
    finally:
        conftest.liberty_files = original
    patterns = json.loads((run / "patterns.json").read_text())
    faults = {tuple(line.split(",")[:2]): line.split(",")[3]
              for line in (run / "faults.csv").read_text().splitlines()[1:]}
    return inputs["chain"], patterns, faults


@pytest.fixture(scope="module")
def driven(tmp_path_factory):
    return generate(tmp_path_factory.mktemp("driven"), True)


def test_the_tester_drives_only_where_the_enable_stays_off(driven):
    chain, patterns, faults = driven
    position = {name: k for k, name in enumerate(chain)}
    records = [p for p in patterns["patterns"] if p.get("drive")]
    assert records, "no pattern drives the bidirectional pin"
    for record in records:
        load = record["load"]["0"]
        assert record["kind"] == "capture"
        assert load[position["u_oe"]] == "0" and load[position["u_on"]] == "0", record["index"]
        assert record["outputs"]["io"] == "X"


def test_the_driven_pad_input_is_tested(driven):
    chain, patterns, faults = driven
    assert faults[("u_pad_io/p2c", "0")] == "DT"


def test_without_the_drive_the_pad_input_is_lost(tmp_path):
    chain, patterns, faults = generate(tmp_path, False)
    assert faults[("u_pad_io/p2c", "0")] != "DT"
    assert not any(p.get("drive") for p in patterns["patterns"])
