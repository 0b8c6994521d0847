import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import check_targets  # noqa: E402

MACRO = "u_core.u_sram_video.g_512x32.u_macro"
REGISTER = "u_core.u_sram_video.a_rdata\\[0\\]$_DFF_P_"


def master(size, **pins):
    return {"class": "CORE", "size": size, "pins": pins}


MASTERS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": {"class": "BLOCK", "size": (685.49, 219.77), "pins": {
        "A_ADDR[0]": "INPUT", "A_DIN[0]": "INPUT", "A_WEN": "INPUT", "A_CLK": "INPUT", "A_DOUT[0]": "OUTPUT"}},
    "sg13g2_sdfrbpq_1": master((16.8, 3.78), CLK="INPUT", D="INPUT", SCD="INPUT", SCE="INPUT", RESET_B="INPUT",
                               Q="OUTPUT"),
    "sg13g2_buf_1": master((1.92, 3.78), A="INPUT", X="OUTPUT"),
    "sg13g2_buf_2": master((2.4, 3.78), A="INPUT", X="OUTPUT"),
    "sg13g2_dlygate4sd3_1": master((4.32, 3.78), A="INPUT", X="OUTPUT"),
    "sg13g2_xor2_1": master((3.84, 3.78), A="INPUT", B="INPUT", X="OUTPUT"),
    "sg13g2_mux2_1": master((4.8, 3.78), A0="INPUT", A1="INPUT", S="INPUT", X="OUTPUT"),
    "sg13g2_and2_1": master((2.4, 3.78), A="INPUT", B="INPUT", X="OUTPUT"),
    "sg13g2_or2_1": master((2.4, 3.78), A="INPUT", B="INPUT", X="OUTPUT"),
    "sg13g2_tielo": master((1.92, 3.78), L_LO="OUTPUT"),
    "sg13g2_IOPadIn": {"class": "PAD", "size": (80.0, 180.0), "pins": {"pad": "INPUT", "p2c": "OUTPUT"}},
}


@pytest.fixture(autouse=True)
def clear_failures():
    check_targets.failures.clear()
    yield
    check_targets.failures.clear()


# the address and data registers each drive a leaf buffer at the macro pin, and both leaves are fold
# inputs of bit 0
def fold_design():
    cells = {
        MACRO: "RM_IHPSG13_2P_512x32_c2_bm_bist", "addr_reg": "sg13g2_sdfrbpq_1", "data_reg": "sg13g2_sdfrbpq_1",
        "wen_reg": "sg13g2_sdfrbpq_1", "leaf0": "sg13g2_buf_1", "leaf1": "sg13g2_buf_1", "leaf2": "sg13g2_buf_1",
        "dft_bypass_video_a_xor0_0_0": "sg13g2_xor2_1", "dft_bypass_video_a_xor0_0_1": "sg13g2_xor2_1",
        "dft_bypass_video_a_mux0": "sg13g2_mux2_1", REGISTER: "sg13g2_sdfrbpq_1", "clock_buffer": "sg13g2_buf_1",
    }
    nets = {
        "addr": [("addr_reg", "Q"), ("leaf0", "A")],
        "data": [("data_reg", "Q"), ("leaf1", "A")],
        "wen": [("wen_reg", "Q"), ("leaf2", "A")],
        "leaf0_net": [("leaf0", "X"), (MACRO, "A_ADDR[0]"), ("dft_bypass_video_a_xor0_0_0", "A")],
        "leaf1_net": [("leaf1", "X"), (MACRO, "A_DIN[0]"), ("dft_bypass_video_a_xor0_0_0", "B")],
        "leaf2_net": [("leaf2", "X"), (MACRO, "A_WEN"), ("dft_bypass_video_a_xor0_0_1", "B")],
        "xor_net": [("dft_bypass_video_a_xor0_0_0", "X"), ("dft_bypass_video_a_xor0_0_1", "A")],
        "fold_net": [("dft_bypass_video_a_xor0_0_1", "X"), ("dft_bypass_video_a_mux0", "A1")],
        "dout": [(MACRO, "A_DOUT[0]"), ("dft_bypass_video_a_mux0", "A0")],
        "data0": [("dft_bypass_video_a_mux0", "X"), (REGISTER, "D")],
        "sram_clock": [("clock_buffer", "X"), (MACRO, "A_CLK")],
    }
    return {"components": {name: {"master": cell, "place": (0.0, 0.0, "N")} for name, cell in cells.items()},
            "nets": nets, "fences": {}, "groups": {}}


def fold_row(cell, pin, macro_pins, signal):
    return "\t".join([MACRO, "A", "0", REGISTER, cell, pin, macro_pins, signal])


def write_fold_table(tmp_path, rows=None):
    rows = rows if rows is not None else [
        fold_row("dft_bypass_video_a_xor0_0_0", "A", "A_ADDR[0]", "addr_reg/Q"),
        fold_row("dft_bypass_video_a_xor0_0_0", "B", "A_DIN[0]", "data_reg/Q"),
        fold_row("dft_bypass_video_a_xor0_0_1", "B", "A_WEN", "wen_reg/Q"),
    ]
    table = tmp_path / "fold.tsv"
    table.write_text("\t".join(check_targets.FOLD_HEADER) + "\n" + "".join(row + "\n" for row in rows))
    return str(table)


def test_complete_fold_passes(tmp_path):
    check_targets.check_folds(fold_design(), MASTERS, write_fold_table(tmp_path))
    assert check_targets.failures == []


def test_fold_input_in_front_of_a_delay_cell_fails(tmp_path):
    design = fold_design()
    design["components"]["hold1"] = {"master": "sg13g2_dlygate4sd3_1", "place": (0.0, 0.0, "N")}
    design["nets"]["leaf0_net"] = [("leaf0", "X"), ("hold1", "A"), ("dft_bypass_video_a_xor0_0_0", "A")]
    design["nets"]["delayed"] = [("hold1", "X"), (MACRO, "A_ADDR[0]")]
    check_targets.check_folds(design, MASTERS, write_fold_table(tmp_path))
    assert len(check_targets.failures) == 2
    assert "dft_bypass_video_a_xor0_0_0/A on leaf0_net" in check_targets.failures[0]
    assert "A_ADDR[0] on delayed" in check_targets.failures[1]


def test_macro_net_without_fold_input_fails(tmp_path):
    design = fold_design()
    design["nets"]["leaf2_net"] = [("leaf2", "X"), (MACRO, "A_WEN")]
    design["nets"]["tie_net"] = [("dft_bypass_video_a_xor0_0_1", "B")]
    rows = [fold_row("dft_bypass_video_a_xor0_0_0", "A", "A_ADDR[0]", "addr_reg/Q"),
            fold_row("dft_bypass_video_a_xor0_0_0", "B", "A_DIN[0]", "data_reg/Q")]
    check_targets.check_folds(design, MASTERS, write_fold_table(tmp_path, rows))
    assert len(check_targets.failures) == 1
    assert "no fold input observes" in check_targets.failures[0]
    assert "A_WEN on leaf2_net" in check_targets.failures[0]


def test_two_leaves_of_one_tree_on_one_bit_fail(tmp_path):
    # the data register feeds both leaves through one buffer, so a stuck buffer flips both
    design = fold_design()
    design["components"]["tree_buffer"] = {"master": "sg13g2_buf_2", "place": (0.0, 0.0, "N")}
    design["nets"]["addr"] = [("addr_reg", "Q")]
    design["nets"]["data"] = [("data_reg", "Q"), ("tree_buffer", "A")]
    design["nets"]["tree"] = [("tree_buffer", "X"), ("leaf0", "A"), ("leaf1", "A")]
    check_targets.check_folds(design, MASTERS, write_fold_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "two copies of one signal" in check_targets.failures[0]
    assert "data_reg/Q" in check_targets.failures[0]


def test_clock_pin_needs_no_fold_input(tmp_path):
    design = fold_design()
    del design["nets"]["sram_clock"]
    design["nets"]["core_clock"] = [("clock_buffer", "X"), (MACRO, "A_CLK"), ("addr_reg", "CLK")]
    check_targets.check_folds(design, MASTERS, write_fold_table(tmp_path))
    assert check_targets.failures == []


def test_fold_table_without_rows_cannot_pass(tmp_path):
    with pytest.raises(ValueError):
        check_targets.check_folds(fold_design(), MASTERS, write_fold_table(tmp_path, []))


# one port's select: test_mode from its pad AND (scan_en from its pad OR the select flop, which
# reloads its own output), and a buffer for the muxes, all in the capture fence
FENCE = [[100.0, 100.0, 300.0, 115.12]]


def select_design(muxes=2):
    cells = {
        "u_pad_test_mode": ("sg13g2_IOPadIn", 0.0, 0.0),
        "u_pad_scan_en": ("sg13g2_IOPadIn", 80.0, 0.0),
        "scan_en_buffer": ("sg13g2_buf_2", 400.0, 400.0),
        "dft_bypass_video_a_select_flop": ("sg13g2_sdfrbpq_1", 110.0, 100.0),
        "dft_bypass_video_a_select_or": ("sg13g2_or2_1", 127.0, 100.0),
        "dft_bypass_video_a_select_and": ("sg13g2_and2_1", 130.0, 100.0),
        "dft_bypass_video_a_select_buf0": ("sg13g2_buf_2", 140.0, 103.78),
        "tree_buffer": ("sg13g2_buf_2", 500.0, 500.0),
    }
    nets = {
        "test_mode": [("PIN", "test_mode"), ("u_pad_test_mode", "pad")],
        "test_mode_core": [("u_pad_test_mode", "p2c"), ("tree_buffer", "A")],
        "test_mode_tree": [("tree_buffer", "X"), ("dft_bypass_video_a_select_and", "A")],
        "scan_en": [("PIN", "scan_en"), ("u_pad_scan_en", "pad")],
        "scan_en_core": [("u_pad_scan_en", "p2c"), ("scan_en_buffer", "A"), ("dft_bypass_video_a_select_flop", "SCE")],
        "scan_en_tree": [("scan_en_buffer", "X"), ("dft_bypass_video_a_select_or", "A")],
        "state": [("dft_bypass_video_a_select_flop", "Q"), ("dft_bypass_video_a_select_flop", "D"),
                  ("dft_bypass_video_a_select_or", "B")],
        "enable": [("dft_bypass_video_a_select_or", "X"), ("dft_bypass_video_a_select_and", "B")],
        "select": [("dft_bypass_video_a_select_and", "X"), ("dft_bypass_video_a_select_buf0", "A")],
        "select0": [("dft_bypass_video_a_select_buf0", "X")],
    }
    for index in range(muxes):
        name = "dft_bypass_video_a_mux%d" % index
        cells[name] = ("sg13g2_mux2_1", 150.0 + 5 * index, 100.0)
        nets["select0"].append((name, "S"))
    components = {name: {"master": cell, "place": (x, y, "N")} for name, (cell, x, y) in cells.items()}
    return {"components": components, "nets": nets, "fences": {"u_sram_video_capture": FENCE},
            "groups": {"u_sram_video_capture": set()}}


def write_select_table(tmp_path, muxes=2, buffers="dft_bypass_video_a_select_buf0"):
    table = tmp_path / "select.tsv"
    row = [MACRO, "A", "dft_bypass_video_a_select_flop", "dft_bypass_video_a_select_or",
           "dft_bypass_video_a_select_and", buffers,
           " ".join("dft_bypass_video_a_mux%d" % index for index in range(muxes))]
    table.write_text("\t".join(check_targets.SELECT_HEADER) + "\n" + "\t".join(row) + "\n")
    return str(table)


def test_planned_select_passes(tmp_path):
    check_targets.check_selects(select_design(), MASTERS, write_select_table(tmp_path))
    assert check_targets.failures == []


def test_select_from_scan_enable_fails(tmp_path):
    design = select_design()
    design["nets"]["test_mode_core"] = [("u_pad_test_mode", "p2c")]
    design["nets"]["scan_en_core"].append(("tree_buffer", "A"))
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "not test_mode and dft_bypass_video_a_select_or" in check_targets.failures[0]


def test_select_straight_from_the_flop_fails(tmp_path):
    # the select without scan_en follows the flop in shift too
    design = select_design()
    design["nets"]["state"] = [("dft_bypass_video_a_select_flop", "Q"), ("dft_bypass_video_a_select_flop", "D"),
                               ("dft_bypass_video_a_select_or", "B"), ("dft_bypass_video_a_select_and", "B")]
    design["nets"]["enable"] = [("dft_bypass_video_a_select_or", "X")]
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "not test_mode and dft_bypass_video_a_select_or" in check_targets.failures[0]


def test_or_gate_on_a_tie_cell_fails(tmp_path):
    design = select_design()
    design["components"]["scan_en_tie"] = {"master": "sg13g2_tielo", "place": (127.0, 103.78, "N")}
    design["nets"]["scan_en_tree"] = [("scan_en_buffer", "X")]
    design["nets"]["tied"] = [("scan_en_tie", "L_LO"), ("dft_bypass_video_a_select_or", "A")]
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "takes dft_bypass_video_a_select_flop/Q and scan_en_tie/L_LO, not scan_en" in check_targets.failures[0]


def test_or_gate_without_scan_enable_fails(tmp_path):
    design = select_design()
    design["nets"]["scan_en_tree"] = [("scan_en_buffer", "X")]
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "takes dft_bypass_video_a_select_flop/Q and nothing, not scan_en" in check_targets.failures[0]


def test_select_gate_of_another_kind_fails(tmp_path):
    design = select_design()
    design["components"]["dft_bypass_video_a_select_or"]["master"] = "sg13g2_and2_1"
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "dft_bypass_video_a_select_or is a sg13g2_and2_1" in check_targets.failures[0]


def test_select_flop_that_shifts_in_capture_fails(tmp_path):
    design = select_design()
    design["nets"]["state"] = [("dft_bypass_video_a_select_flop", "Q"), ("dft_bypass_video_a_select_or", "B")]
    design["nets"]["data"] = [("tree_buffer", "X"), ("dft_bypass_video_a_select_flop", "D")]
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert check_targets.failures[0].startswith("1 selects")
    assert "does not hold its value through capture" in check_targets.failures[0]


def test_buffer_over_eight_muxes_fails(tmp_path):
    check_targets.check_selects(select_design(9), MASTERS, write_select_table(tmp_path, 9))
    assert len(check_targets.failures) == 1
    assert "drives 9 muxes" in check_targets.failures[0]


def test_select_cell_outside_the_fence_fails(tmp_path):
    design = select_design()
    design["components"]["dft_bypass_video_a_select_and"]["place"] = (130.0, 140.0, "N")
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "dft_bypass_video_a_select_and stands outside the capture fence" in check_targets.failures[0]


def test_mux_on_a_repair_buffer_fails(tmp_path):
    design = select_design()
    design["components"]["rebuffer1"] = {"master": "sg13g2_buf_1", "place": (200.0, 100.0, "N")}
    design["nets"]["select0"] = [("dft_bypass_video_a_select_buf0", "X"), ("dft_bypass_video_a_mux0", "S"),
                                 ("rebuffer1", "A")]
    design["nets"]["select0_split"] = [("rebuffer1", "X"), ("dft_bypass_video_a_mux1", "S")]
    check_targets.check_selects(design, MASTERS, write_select_table(tmp_path))
    assert len(check_targets.failures) == 1
    assert "the select of dft_bypass_video_a_mux1 comes from ('rebuffer1', 'X')" in check_targets.failures[0]
