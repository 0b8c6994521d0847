import copy
import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from atpg import stil  # noqa: E402

PROTOCOL = ROOT / "atpg" / "protocol.toml"

INPUTS = ["cam_data[0]", "cam_data[1]", "cam_de", "core_clk", "link_clk", "cam_pclk", "rst_n",
          "scan_en", "test_mode"]
OUTPUTS = ["link_txd[0]", "link_txd[1]", "spi_miso", "link_txclk"]
BIDIRECTIONALS = ["gpio[0]", "i2c_sda"]


def capture_inputs(generator, reset):
    values = {port: generator.choice("01") for port in INPUTS}
    values.update({"test_mode": "1", "link_clk": "0", "cam_pclk": "0", "scan_en": "0"})
    values.update({"rst_n": "0", "core_clk": "0"} if reset else {"rst_n": "1", "core_clk": "1"})
    return values


def small_design(seed=3):
    generator = random.Random(seed)
    chains = [
        {"name": "0", "scan_in": "cam_data[0]", "scan_out": "link_txd[0]",
         "cells": ["u_core.a[%d]$_DFF_P_" % i for i in range(5)]},
        {"name": "1", "scan_in": "cam_data[1]", "scan_out": "link_txd[1]",
         "cells": ["u_core.b\\[%d\\]" % i for i in range(3)]},
    ]

    def bits(length, alphabet):
        return "".join(generator.choice(alphabet) for _ in range(length))

    patterns = []
    for index, flush in enumerate(("0011", "1100")):
        load = {chain["name"]: (flush * 2)[:len(chain["cells"])] for chain in chains}
        patterns.append({"index": index, "kind": "chain_test", "load": load, "inputs": {},
                         "outputs": {}, "unload": {name: text.replace("0", "L").replace("1", "H")
                                                   for name, text in load.items()}})
    for index, kind in enumerate(("capture", "reset", "capture", "capture"), start=2):
        pattern = {"index": index, "kind": kind,
                   "load": {chain["name"]: bits(len(chain["cells"]), "01") for chain in chains},
                   "inputs": capture_inputs(generator, kind == "reset"),
                   "outputs": {},
                   "unload": {chain["name"]: bits(len(chain["cells"]), "LHX") for chain in chains}}
        if kind == "capture":
            pattern["outputs"] = {port: generator.choice("LHX") for port in OUTPUTS + BIDIRECTIONALS}
        patterns.append(pattern)
    return {"design": "porthole", "shift_cycles": 5, "chains": chains, "inputs": INPUTS,
            "outputs": OUTPUTS, "bidirectional": BIDIRECTIONALS, "patterns": patterns}


def call_data(text, label):
    block = re.search(r'"%s": Call "load_unload" \{(.*?)\n  \}' % re.escape(label), text, re.S).group(1)
    return {name: re.sub(r"\s", "", data) for name, data in re.findall(r'"([^"]+)" = ([^;]*);', block)}


def test_write_then_read_gives_the_same_patterns(tmp_path):
    design = small_design()
    path = tmp_path / "small.stil"
    stil.write(design, PROTOCOL, path)
    assert stil.read(path) == design


def test_a_flipped_expected_bit_reads_back_different(tmp_path):
    design = small_design()
    path = tmp_path / "small.stil"
    stil.write(design, PROTOCOL, path)
    text = path.read_text()
    start = text.index('"pattern 4": Call')
    position = text.index('"link_txd[1]" = ', start) + len('"link_txd[1]" = ')
    flipped = {"L": "H", "H": "L", "X": "L"}[text[position]]
    path.write_text(text[:position] + flipped + text[position + 1:])
    assert stil.read(path) != design


def test_shift_order_and_padding(tmp_path):
    design = small_design()
    path = tmp_path / "small.stil"
    stil.write(design, PROTOCOL, path)
    text = path.read_text()
    third, fourth = design["patterns"][2], design["patterns"][3]

    # the first character goes to the cell nearest the scan output
    data = call_data(text, "pattern 2")
    assert data["cam_data[0]"] == third["load"]["0"][::-1]
    assert data["cam_data[1]"] == "00" + third["load"]["1"][::-1]

    # the next call unloads the expected state, first strobe from the last cell
    data = call_data(text, "pattern 3")
    assert data["link_txd[0]"] == third["unload"]["0"][::-1]
    assert data["link_txd[1]"] == third["unload"]["1"][::-1] + "XX"
    assert data["cam_data[1]"] == "00" + fourth["load"]["1"][::-1]

    data = call_data(text, "pattern 0")
    assert set(data["link_txd[0]"]) == {"X"}


def test_file_content(tmp_path):
    design = small_design()
    first, second = tmp_path / "first.stil", tmp_path / "second.stil"
    stil.write(design, PROTOCOL, first)
    stil.write(copy.deepcopy(design), PROTOCOL, second)
    text = first.read_text()
    assert first.read_bytes() == second.read_bytes()
    assert text.startswith("STIL 1.0;")
    assert "Date" not in text
    assert "Period '40ns';" in text
    assert "\"core_clk\" { P { '0ns' D; '30ns' U; } }" in text
    assert "'20ns' L/H;" in text
    assert text.count('Call "load_unload"') == len(design["patterns"]) + 1
    assert text.count('Call "capture"') == 3
    assert text.count('Call "reset_capture"') == 1
    assert re.search(r'"cam_data\[0\]" In \{ ScanIn; \}', text)
    assert re.search(r'ScanChain "1" \{\s*ScanLength 3;', text)


def test_refuses_inconsistent_patterns(tmp_path):
    design = small_design()
    design["patterns"][0]["inputs"] = {"cam_de": "1"}
    with pytest.raises(ValueError, match="chain test"):
        stil.write(design, PROTOCOL, tmp_path / "bad.stil")

    design = small_design()
    design["patterns"][2]["unload"]["1"] = "LH"
    with pytest.raises(ValueError, match="unload of chain 1"):
        stil.write(design, PROTOCOL, tmp_path / "bad.stil")

    design = small_design()
    del design["patterns"][2]["outputs"]["gpio[0]"]
    with pytest.raises(ValueError, match="strobe"):
        stil.write(design, PROTOCOL, tmp_path / "bad.stil")
