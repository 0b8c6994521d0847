import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import check_targets  # noqa: E402

MASTERS = {
    "sg13g2_sdfrbpq_1": {"size": (11.52, 3.78)},
    "sg13g2_mux2_1": {"size": (4.8, 3.78)},
    "sg13g2_xor2_1": {"size": (3.84, 3.78)},
    "sg13g2_buf_1": {"size": (1.92, 3.78)},
    "sg13g2_fill_2": {"size": (0.96, 3.78)},
}


def design(*cells):
    components = {name: {"master": master, "place": (x, y, "N")} for name, master, x, y in cells}
    return {
        "components": components,
        "fences": {"u_sram_video_capture": [[100.0, 100.0, 300.0, 115.12]]},
        "groups": {"u_sram_video_capture": {"u_core.u_sram_video.a_rdata\\[0\\]$_DFF_P_", "rebuffer1"}},
    }


@pytest.fixture(autouse=True)
def clear_failures():
    check_targets.failures.clear()
    yield
    check_targets.failures.clear()


def test_registers_muxes_and_group_buffers_pass():
    check_targets.check_fences(design(
        ("u_core.u_sram_video.a_rdata\\[0\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 110.0, 100.0),
        ("dft_bypass_video_a_mux0", "sg13g2_mux2_1", 130.0, 100.0),
        ("rebuffer1", "sg13g2_buf_1", 140.0, 103.78),
        ("fill_1", "sg13g2_fill_2", 150.0, 100.0),
        ("dft_bypass_video_a_xor0_0_0", "sg13g2_xor2_1", 130.0, 115.12),
    ), MASTERS)
    assert check_targets.failures == []


def test_fold_gate_in_a_fence_fails():
    check_targets.check_fences(design(
        ("dft_bypass_video_a_xor0_0_0", "sg13g2_xor2_1", 130.0, 111.34),
    ), MASTERS)
    assert len(check_targets.failures) == 1
    assert "dft_bypass_video_a_xor0_0_0" in check_targets.failures[0]


def test_mux_name_on_another_cell_fails():
    check_targets.check_fences(design(
        ("dft_bypass_video_a_mux1", "sg13g2_xor2_1", 130.0, 100.0),
    ), MASTERS)
    assert len(check_targets.failures) == 1


def test_no_fence_cannot_pass():
    empty = design()
    empty["fences"] = {}
    with pytest.raises(ValueError):
        check_targets.check_fences(empty, MASTERS)


def test_capture_gate_in_its_fence_passes():
    MASTERS["sg13g2_slgcp_1"] = {"size": (7.68, 3.78)}
    check_targets.check_fences(design(
        ("u_core.u_sram_video.u_b_capture_gate.u_cell", "sg13g2_slgcp_1", 160.0, 100.0),
    ), MASTERS)
    assert check_targets.failures == []


def test_other_clock_gate_in_a_fence_fails():
    MASTERS["sg13g2_slgcp_1"] = {"size": (7.68, 3.78)}
    check_targets.check_fences(design(
        ("u_core.u_link_fifo.g_entry\\[3\\].u_gate.u_cell", "sg13g2_slgcp_1", 160.0, 100.0),
    ), MASTERS)
    assert len(check_targets.failures) == 1


def test_select_cells_in_their_fence_pass():
    MASTERS["sg13g2_or2_1"] = {"size": (2.4, 3.78)}
    MASTERS["sg13g2_and2_1"] = {"size": (2.4, 3.78)}
    MASTERS["sg13g2_buf_2"] = {"size": (2.4, 3.78)}
    check_targets.check_fences(design(
        ("dft_bypass_video_a_select_flop", "sg13g2_sdfrbpq_1", 160.0, 100.0),
        ("dft_bypass_video_a_select_or", "sg13g2_or2_1", 175.0, 100.0),
        ("dft_bypass_video_a_select_and", "sg13g2_and2_1", 180.0, 100.0),
        ("dft_bypass_video_a_select_buf3", "sg13g2_buf_2", 190.0, 100.0),
    ), MASTERS)
    assert check_targets.failures == []


def test_select_name_on_another_cell_fails():
    check_targets.check_fences(design(
        ("dft_bypass_video_a_select_buf0", "sg13g2_mux2_1", 160.0, 100.0),
    ), MASTERS)
    assert len(check_targets.failures) == 1


def test_or_name_on_another_cell_fails():
    check_targets.check_fences(design(
        ("dft_bypass_video_a_select_or", "sg13g2_xor2_1", 160.0, 100.0),
    ), MASTERS)
    assert len(check_targets.failures) == 1
    assert "dft_bypass_video_a_select_or (sg13g2_xor2_1)" in check_targets.failures[0]
