import copy
import hashlib
import random
import re
import sys
import tomllib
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


# the writer's bytes for records without read-back or drive, as release 2.0's writer gave them
CAPTURE_ONLY_SHA256 = "1c843d61823c4e02512fd11f31c5f4ed02e49a2024fc0ad05b4d250cca0c0bd8"
MACROS = ["u_core.u_sram_audio.g_256x32.u_macro", "u_core.u_sram_video.g_512x32.u_macro"]


def readback_design(seed=3):
    design = small_design(seed)
    generator = random.Random(seed + 100)
    patterns = design["patterns"]
    patterns[3]["drive"] = {"i2c_sda": "1"}
    patterns[4]["drive"] = {"gpio[0]": "0"}
    patterns[4]["outputs"]["gpio[0]"] = "X"
    for index, (pulses, drive, macros) in enumerate(
            ((3, {}, MACROS), (3, {"gpio[0]": "1", "i2c_sda": "0"}, MACROS[:1]), (2, {}, [])), start=len(patterns)):
        patterns.append({"index": index, "kind": "readback", "pulses": pulses,
                         "load": {chain["name"]: "".join(generator.choice("01") for _ in chain["cells"])
                                  for chain in design["chains"]},
                         "inputs": capture_inputs(generator, False), "drive": drive, "outputs": {},
                         "unload": {chain["name"]: "".join(generator.choice("LHX") for _ in chain["cells"])
                                    for chain in design["chains"]},
                         "macros": list(macros)})
    return design


def test_capture_only_records_keep_their_bytes(tmp_path):
    path = tmp_path / "small.stil"
    stil.write(small_design(), PROTOCOL, path)
    assert hashlib.sha256(path.read_bytes()).hexdigest() == CAPTURE_ONLY_SHA256
    text = path.read_text()
    assert "multi_capture" not in text and "reset_capture_drive" not in text
    assert "\"all_bidirectionals\" { Z { '0ns' Z; } X { '0ns' Z; '20ns' X; } LH { '0ns' Z; '20ns' L/H; } }\n" in text


def test_readback_and_drive_read_back_the_same(tmp_path):
    design = readback_design()
    path = tmp_path / "readback.stil"
    stil.write(design, PROTOCOL, path)
    assert stil.read(path) == design
    assert stil.read(path)["patterns"][2] == small_design()["patterns"][2]


def test_readback_procedures(tmp_path):
    design = readback_design()
    path = tmp_path / "readback.stil"
    stil.write(design, PROTOCOL, path)
    text = path.read_text()

    # one vector a pulse, no strobe
    body = re.search(r'"multi_capture_3" \{(.*?)\n  \}', text, re.S).group(1)
    assert body.count("V {") == 3
    assert body.count('"all_outputs" = \\r4 X;') == 3
    assert body.count('"all_inputs" = \\r9 #;') == 3
    assert re.search(r'"multi_capture_2" \{', text)
    assert text.count('Call "multi_capture_3"') == 2 and text.count('Call "multi_capture_2"') == 1

    # the call carries one copy of the vector a pulse, after the macros it relies on
    readback = design["patterns"][7]
    call = re.search(r'Ann \{\* macros %s \*\}\n  Call "multi_capture_3" \{(.*?)\n  \}' % re.escape(MACROS[0]),
                     text, re.S).group(1)
    data = dict(re.findall(r'"(all_\w+)" = ([^;]*);', call))
    vector = "".join("P" if port == "core_clk" else readback["inputs"][port] for port in INPUTS)
    assert data["all_inputs"].split() == [vector] * 3
    assert data["all_bidirectionals"].split() == ["10"] * 3
    assert "all_outputs" not in data
    assert "Ann {* macros *}" in text

    # drive waveform, and a reset that drives takes its own procedure
    assert "LH { '0ns' Z; '20ns' L/H; } 01 { '0ns' D/U; } }" in text
    assert re.search(r'Call "reset_capture_drive" \{[^}]*"all_bidirectionals" = Z1;', text)
    capture = re.search(r'"pattern 4": Call "load_unload".*?Call "capture" \{(.*?)\n  \}', text, re.S).group(1)
    assert re.search(r'"all_bidirectionals" = 0[LHX];', capture)


def test_readback_copies_must_agree(tmp_path):
    design = readback_design()
    path = tmp_path / "readback.stil"
    stil.write(design, PROTOCOL, path)
    text = path.read_text()
    start = text.index('Call "multi_capture_3"')
    position = text.index('"all_inputs" = ', start) + len('"all_inputs" = ')
    second = text.index("\n", position) + 1
    while text[second] == " ":
        second += 1
    flipped = {"0": "1", "1": "0", "P": "0"}[text[second]]
    path.write_text(text[:second] + flipped + text[second + 1:])
    with pytest.raises(ValueError, match="pulses of a read-back pattern"):
        stil.read(path)


def test_refuses_bad_readback_and_drive(tmp_path):
    bad = tmp_path / "bad.stil"
    cases = [
        (lambda p: p[6].update(outputs={"spi_miso": "H"}), "strobes no output"),
        (lambda p: p[6].update(pulses=1), "two or more pulses"),
        (lambda p: p[6].pop("macros"), "macros must list"),
        (lambda p: p[6].update(macros=["two words"]), "macros must list"),
        (lambda p: p[6].pop("drive"), "gives its drive"),
        (lambda p: p[2].update(pulses=3), "only a read-back pattern"),
        (lambda p: p[3].update(drive={"spi_miso": "1"}), "not bidirectional"),
        (lambda p: p[3].update(drive={"gpio[0]": "Z"}), "0 and 1 only"),
        (lambda p: p[0].update(drive={"gpio[0]": "1"}), "chain test"),
        (lambda p: p[4]["outputs"].update({"gpio[0]": "H"}), "driven pins are strobed"),
        (lambda p: p[6]["inputs"].update({"core_clk": "0"}), "clock must pulse"),
    ]
    for change, message in cases:
        design = readback_design()
        change(design["patterns"])
        with pytest.raises(ValueError, match=message):
            stil.write(design, PROTOCOL, bad)

    protocol = tomllib.loads(PROTOCOL.read_text())
    protocol["bidirectional"]["capture_drive"] = False
    with pytest.raises(ValueError, match="does not allow"):
        stil.write(readback_design(), protocol, bad)
    design = readback_design()
    for pattern in design["patterns"]:
        if "drive" in pattern:
            pattern["drive"] = {}
    stil.write(design, protocol, bad)
    assert "LH { '0ns' Z; '20ns' L/H; } }\n" in bad.read_text()


def test_macros_annotation_belongs_to_a_readback_call(tmp_path):
    design = readback_design()
    path = tmp_path / "readback.stil"
    stil.write(design, PROTOCOL, path)
    text = path.read_text()
    path.write_text(text.replace('  Call "capture" {', '  Ann {* macros x *}\n  Call "capture" {', 1))
    with pytest.raises(ValueError, match="macros annotated"):
        stil.read(path)
