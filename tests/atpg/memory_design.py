import json
from pathlib import Path

import circuits

MACRO = "RM_IHPSG13_2P_256x16_c2_bm_bist"
WIDTH = 16
ADDRESS = 8


def build(folder, fold=True, pad=False, drives=False):
    """A 256x16 two-port SRAM written on port A and read on port B, each pin from a scan flop.

    Port A writes in the pulse after the load and no later (its enable flop takes 0), port B reads
    in the pulse after its enable flop is set, and the capture registers take the read data one
    pulse after a read. In test mode a select flop picks the fold of the write data instead.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    w = circuits.Writer("memo")
    for name in ("core_clk", "rst_n", "scan_en", "test_mode", "si", "free"):
        w.port("input", name)
    w.port("output", "so")
    if pad:
        w.port("inout", "io")

    w.wire("low")
    w.wire("high")
    w.cell("sg13g2_tielo", "tie_low", {"L_LO": "low"})
    w.cell("sg13g2_tiehi", "tie_high", {"L_HI": "high"})

    chain = []

    def flop(name, data):
        q = w.wire(f"{name}_q")
        w.cell("sg13g2_sdfrbpq_1", f"u_{name}", {"CLK": "core_clk", "D": data, "Q": q, "RESET_B": "rst_n",
                                                "SCE": "scan_en", "SCD": None})
        chain.append(f"u_{name}")
        return q

    def held(name):
        q = f"{name}_q"
        return flop(name, q)

    write_address = [held(f"wa{i}") for i in range(ADDRESS)]
    read_address = [held(f"ra{i}") for i in range(ADDRESS)]
    write_data = [held(f"wd{j}") for j in range(WIDTH)]
    write_enable = flop("we", "low")
    read_enable = flop("re", write_enable)
    capture_enable = flop("ce", read_enable)
    select_flop = held("sel")
    bist_next = held("bn")
    bist_enable = flop("be", bist_next)
    select = w.wire("select")
    w.cell("sg13g2_and2_1", "u_select", {"A": "test_mode", "B": select_flop, "X": select})

    read_data = [w.wire(f"dout{j}") for j in range(WIDTH)]
    captured = []
    for j in range(WIDTH):
        folded = w.wire(f"fold{j}")
        if fold:
            w.cell("sg13g2_xor2_1", f"u_fold{j}", {"A": write_data[j], "B": write_address[j % ADDRESS],
                                                   "X": folded})
        else:
            w.cell("sg13g2_buf_1", f"u_fold{j}", {"A": write_data[j], "X": folded})
        bypass = w.wire(f"bypass{j}")
        w.cell("sg13g2_mux2_1", f"u_bypass{j}", {"A0": read_data[j], "A1": folded, "S": select, "X": bypass})
        data = w.wire(f"cap{j}_d")
        q = f"cap{j}_q"
        w.cell("sg13g2_mux2_1", f"u_hold{j}", {"A0": q, "A1": bypass, "S": capture_enable, "X": data})
        captured.append(flop(f"cap{j}", data))

    pins = {
        "A_CLK": "core_clk", "A_MEN": write_enable, "A_WEN": write_enable, "A_REN": "low",
        "A_ADDR": list(reversed(write_address)), "A_DIN": list(reversed(write_data)),
        "A_BM": ["high"] * WIDTH, "A_DLY": "high",
        "A_BIST_CLK": "core_clk", "A_BIST_EN": bist_enable, "A_BIST_MEN": "low", "A_BIST_WEN": "low",
        "A_BIST_REN": "low", "A_BIST_ADDR": ["low"] * ADDRESS, "A_BIST_DIN": ["low"] * WIDTH,
        "A_BIST_BM": ["low"] * WIDTH,
        "B_CLK": "core_clk", "B_MEN": read_enable, "B_WEN": "low", "B_REN": read_enable,
        "B_ADDR": list(reversed(read_address)), "B_DIN": ["low"] * WIDTH, "B_BM": ["low"] * WIDTH,
        "B_DLY": "high", "B_DOUT": list(reversed(read_data)),
        "B_BIST_CLK": "core_clk", "B_BIST_EN": bist_enable, "B_BIST_MEN": "low", "B_BIST_WEN": "low",
        "B_BIST_REN": "low", "B_BIST_ADDR": ["low"] * ADDRESS, "B_BIST_DIN": ["low"] * WIDTH,
        "B_BIST_BM": ["low"] * WIDTH,
    }
    w.cell(MACRO, "u_memory", pins)

    # a pad that the chip pulls low where its enable flop says, read back by a flop
    if pad:
        enable = flop("oe", held("on"))
        seen = w.wire("io_core")
        w.cell("sg13g2_IOPadInOut16mA", "u_pad_io", {"c2p": "low", "c2p_en": enable, "p2c": seen, "pad": "io"})
        flop("pi", seen)

    # scan data in chain order, the last cell to the scan output
    cells = {name: pins for _, name, pins in w.cells}
    previous = "si"
    for name in chain:
        cells[name]["SCD"] = previous
        previous = cells[name]["Q"]
    w.cell("sg13g2_buf_1", "u_scan_out", {"A": previous, "X": "so"})
    w.cell("sg13g2_buf_1", "u_free", {"A": "free", "X": w.wire("free_unused")})

    netlist = folder / "memo.v"
    netlist.write_text(w.text())
    chains = folder / "memo_chains.json"
    chains.write_text(json.dumps({"chains": [{"chain": 0, "scan_in": "si", "scan_out": "so",
                                              "registers": chain}]}, indent=1))
    protocol = folder / "memo.toml"
    text = circuits.protocol_text("memo", ["free", "si"], ["so"] + (["io"] if pad else []), [], {"test_mode": 1},
                                  chains.name, ["io"] if pad else [])
    if drives:
        text = text.replace("tester_drives = false", "tester_drives = false\ncapture_drive = true")
    protocol.write_text(text)
    definition = folder / "memo.def"
    circuits.write_def(definition, "memo", circuits.verilog_instances(netlist), [])
    return {"netlist": netlist, "protocol": protocol, "chains": chains, "def": definition,
            "chain": chain}
