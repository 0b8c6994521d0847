import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import check_targets  # noqa: E402

MASTERS = {
    "sg13g2_sdfrbpq_1": {"class": "CORE", "size": (16.8, 3.78), "pins": {
        "CLK": "INPUT", "D": "INPUT", "SCD": "INPUT", "SCE": "INPUT", "RESET_B": "INPUT", "Q": "OUTPUT"}},
    "sg13g2_buf_1": {"class": "CORE", "size": (1.92, 3.78), "pins": {"A": "INPUT", "X": "OUTPUT"}},
    "sg13g2_inv_1": {"class": "CORE", "size": (1.44, 3.78), "pins": {"A": "INPUT", "Y": "OUTPUT"}},
}


@pytest.fixture(autouse=True)
def clear_failures():
    check_targets.failures.clear()
    yield
    check_targets.failures.clear()


# a synchronizer: stage[0] feeds stage[1] through a cell (a buffer or an inverter), and the chain
# holds the two with the given registers between them
def run(tmp_path, between, cell="sg13g2_buf_1"):
    registers = ["stage0"] + ["filler%d" % index for index in range(between)] + ["stage1"]
    components = {name: {"master": "sg13g2_sdfrbpq_1", "place": (0.0, 0.0, "N")} for name in registers}
    components["path"] = {"master": cell, "place": (0.0, 0.0, "N")}
    output = "Y" if cell.startswith("sg13g2_inv") else "X"
    design = {"components": components, "nets": {
        "stage0_q": [("stage0", "Q"), ("path", "A")],
        "stage1_d": [("path", output), ("stage1", "D")],
    }}
    chains = tmp_path / "scan_chains.json"
    chains.write_text(json.dumps({"chains": [{"chain": 0, "registers": registers}]}))
    check_targets.check_offsets(design, MASTERS, str(chains))
    return check_targets.failures


def test_register_right_behind_its_data_source_fails(tmp_path):
    failures = run(tmp_path, 0)
    assert len(failures) == 1
    assert "stage1 at 1, fed by stage0 at 0" in failures[0]


def test_register_four_cells_further_fails(tmp_path):
    assert len(run(tmp_path, 4)) == 1


def test_register_two_cells_behind_passes(tmp_path):
    assert run(tmp_path, 1) == []


def test_inverted_source_two_cells_in_front_fails(tmp_path):
    assert len(run(tmp_path, 2, "sg13g2_inv_1")) == 1


def test_inverted_source_right_behind_passes(tmp_path):
    assert run(tmp_path, 0, "sg13g2_inv_1") == []


def test_empty_chains_cannot_pass(tmp_path):
    chains = tmp_path / "scan_chains.json"
    chains.write_text(json.dumps({"chains": []}))
    with pytest.raises(ValueError):
        check_targets.check_offsets({"components": {}, "nets": {}}, MASTERS, str(chains))
