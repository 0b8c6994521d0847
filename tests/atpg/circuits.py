import json
import random
import re
from pathlib import Path

LOGIC = [
    ("sg13g2_inv_1", ["A"], "Y"),
    ("sg13g2_buf_1", ["A"], "X"),
    ("sg13g2_nand2_1", ["A", "B"], "Y"),
    ("sg13g2_nor2_1", ["A", "B"], "Y"),
    ("sg13g2_and2_1", ["A", "B"], "X"),
    ("sg13g2_or2_1", ["A", "B"], "X"),
    ("sg13g2_xor2_1", ["A", "B"], "X"),
    ("sg13g2_xnor2_1", ["A", "B"], "Y"),
    ("sg13g2_nand2b_1", ["A_N", "B"], "Y"),
    ("sg13g2_nor2b_1", ["A", "B_N"], "Y"),
    ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    ("sg13g2_a21o_1", ["A1", "A2", "B1"], "X"),
    ("sg13g2_nand3_1", ["A", "B", "C"], "Y"),
    ("sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], "Y"),
]


def escape(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def connection(net):
    if isinstance(net, list):
        return "{" + ", ".join(escape(n) for n in net) + "}"
    return escape(net)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, design, instances, physical):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;"]
    components = [(name, cell) for name, cell in instances] + list(physical)
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (name, cell) in enumerate(components):
        lines.append(f"    - {def_name(name)} {cell} + PLACED ( {1000 * index} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def verilog_instances(path):
    text = Path(path).read_text()
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        found.append((match.group(2).lstrip("\\"), match.group(1)))
    return found


class Writer:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.wires = []
        self.cells = []

    def port(self, direction, name):
        self.ports.append((direction, name))

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, cell, name, pins):
        self.cells.append((cell, name, pins))

    def text(self):
        bases = []
        for direction, name in self.ports:
            base = name.split("[")[0]
            if base not in [b for _, b, _ in bases]:
                bases.append((direction, base, []))
            entry = next(e for e in bases if e[1] == base)
            if "[" in name:
                entry[2].append(int(name.split("[")[1].rstrip("]")))
        lines = [f"module {self.name} ({', '.join(b for _, b, _ in bases)});"]
        for direction, base, bits in bases:
            width = f"[{max(bits)}:0] " if bits else ""
            lines.append(f" {direction} {width}{base};")
        lines.append("")
        for wire in self.wires:
            lines.append(f" wire {escape(wire)};")
        lines.append("")
        for cell, name, pins in sorted(self.cells, key=lambda c: c[1]):
            connections = ",\n    ".join(f".{pin}({connection(net)})" for pin, net in pins.items() if net is not None)
            lines.append(f" {cell} {escape(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def protocol_text(design, free, strobed, masked, held, record, bidirectional=()):
    def listing(items):
        return "[" + ", ".join(f'"{item}"' for item in items) + "]"

    held_lines = "\n".join(f"{port} = {value}" for port, value in held.items())
    return f"""design = "{design}"

[timing]
period_ns = 40
input_ns = 0
strobe_ns = 20
clock = "core_clk"
clock_rise_ns = 30
clock_fall_ns = 0

[held]
{held_lines}

[control]
scan_enable = "scan_en"
reset = "rst_n"
reset_active = 0

[setup]
reset_cycles = 4
release_cycles = 2

[chains]
record = "{record}"

[free]
inputs = {listing(free)}

[bidirectional]
pins = {listing(bidirectional)}
tester_drives = false

[strobe]
capture = {listing(strobed)}
masked = {listing(masked)}

[macros]
cells = ["RM_IHPSG13_2P_*"]

[patterns]
chain_test = "0011"
kinds = ["chain_test", "capture", "reset"]
"""


def random_design(seed, folder, unknowns=False):
    generator = random.Random(seed)
    design = f"gen{seed}"
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    writer = Writer(design)
    inputs = generator.randint(2, 3)
    outputs = generator.randint(2, 3)
    flop_count = generator.randint(3, 5)
    chain_count = 2 if flop_count >= 4 else generator.randint(1, 2)
    for name in ("core_clk", "test_mode", "scan_en", "rst_n"):
        writer.port("input", name)
    data_in = [f"din[{i}]" for i in range(inputs)]
    data_out = [f"dout[{i}]" for i in range(outputs)]
    for port in data_in:
        writer.port("input", port)
    for port in data_out:
        writer.port("output", port)

    core = {}
    for port in ["core_clk", "test_mode", "scan_en", "rst_n"] + data_in:
        label = port.replace("[", "_").replace("]", "")
        core[port] = writer.wire(f"{label}_core")
        writer.cell("sg13g2_IOPadIn", f"u_pad_{label}", {"p2c": core[port], "pad": port})
    bidirectional = ["gpio[0]"] if unknowns else []
    for port in bidirectional:
        writer.port("inout", port)
    physical = [(f"IO_BOND_u_pad_{p.replace('[', '_').replace(']', '')}", "bondpad_70x70")
                for p in ["core_clk", "test_mode", "scan_en", "rst_n"] + data_in + data_out + bidirectional]
    for name, cell in physical:
        port = next(p for p in ["core_clk", "test_mode", "scan_en", "rst_n"] + data_in + data_out + bidirectional
                    if name.endswith(p.replace("[", "_").replace("]", "")))
        writer.cell(cell, name, {"pad": port})

    clock = writer.wire("clk_root")
    writer.wire("clk_n")
    writer.cell("sg13g2_inv_1", "u_core.u_clock.inv_a", {"A": core["core_clk"], "Y": "clk_n"})
    writer.cell("sg13g2_inv_2", "u_core.u_clock.inv_b", {"A": "clk_n", "Y": clock})
    writer.wire("func_rst_b")
    writer.wire("rst_b")
    writer.cell("sg13g2_tiehi", "u_core.u_reset.tie", {"L_HI": "func_rst_b"})
    writer.cell("sg13g2_mux2_1", "u_core.u_reset.mux",
                {"A0": "func_rst_b", "A1": core["rst_n"], "S": core["test_mode"], "X": "rst_b"})

    flops = [f"u_core.u_regs.state[{i}]$_DFF_PP0_" for i in range(flop_count)]
    states = [writer.wire(f"u_core.u_regs.state[{i}]") for i in range(flop_count)]
    pool = list(states) + [core[p] for p in data_in]

    # unknown sources: a bidirectional pad the tester never drives and two read data bits of an SRAM
    if unknowns:
        pad_side = random.Random(seed * 7919 + 1)
        writer.wire("gpio_0_core")
        writer.cell("sg13g2_IOPadInOut16mA", "u_pad_gpio_0",
                    {"c2p": pad_side.choice(states), "c2p_en": pad_side.choice(states + [core[p] for p in data_in]),
                     "p2c": "gpio_0_core", "pad": "gpio[0]"})
        read_data = [writer.wire(f"u_core.u_sram.rdata[{i}]") for i in range(32)]
        pool += ["gpio_0_core"] + read_data[:2]
    if generator.random() < 0.5:
        pool.append(core["test_mode"])
    for index in range(generator.randint(10, 16)):
        if generator.random() < 0.08:
            master = generator.choice(["sg13g2_tiehi", "sg13g2_tielo"])
            tie = writer.wire(f"tie_{index}")
            writer.cell(master, f"u_core.u_logic.tie_{index}", {"L_HI" if master == "sg13g2_tiehi" else "L_LO": tie})
            pool.append(tie)
        cell, pins, output = generator.choice(LOGIC)
        connections = {}
        for pin in pins:
            window = pool[-6:] if generator.random() < 0.6 else pool
            connections[pin] = generator.choice(window)
        net = writer.wire(f"n{index}")
        connections[output] = net
        writer.cell(cell, f"u_core.u_logic.g{index}", connections)
        pool.append(net)

    chains = [[] for _ in range(chain_count)]
    for index in range(flop_count):
        chains[index % chain_count].append(index)
    record = {"scan_enable": "scan_en", "test_mode": "test_mode", "clock": "core_clk", "chains": []}
    late = pool[len(states) + len(data_in):] or pool
    for number, members in enumerate(chains):
        scan_in = core[data_in[number]]
        previous = scan_in
        for index in members:
            reset = "rst_b"
            if generator.random() < 0.25:
                reset = writer.wire(f"u_core.u_regs.tie_{index}_net")
                writer.cell("sg13g2_tiehi", f"u_core.u_regs.tie_{index}", {"L_HI": reset})
            writer.cell("sg13g2_sdfrbpq_1", flops[index],
                        {"CLK": clock, "RESET_B": reset, "SCD": previous, "D": generator.choice(late),
                         "SCE": core["scan_en"], "Q": states[index]})
            previous = states[index]
        record["chains"].append({"chain": number, "domain": "core", "scan_in": data_in[number],
                                 "input_pad": f"u_pad_din_{number}", "scan_out": data_out[number],
                                 "tap": f"u_core.u_scan.out_{number}", "length": len(members),
                                 "registers": [def_name(flops[i]) for i in members]})
    for index, port in enumerate(data_out):
        label = f"dout_{index}_core"
        writer.wire(label)
        if index < chain_count:
            function = generator.choice(late)
            writer.cell("sg13g2_mux2_1", f"u_core.u_scan.out_{index}",
                        {"A0": function, "A1": states[chains[index][-1]], "S": core["scan_en"], "X": label})
        else:
            writer.cell("sg13g2_buf_1", f"u_core.u_logic.out_{index}", {"A": generator.choice(late), "X": label})
        writer.cell("sg13g2_IOPadOut16mA", f"u_pad_dout_{index}", {"c2p": label, "pad": port})

    if unknowns:
        tie = writer.wire("u_core.u_sram.tie_net")
        writer.cell("sg13g2_tielo", "u_core.u_sram.tie", {"L_LO": tie})
        address = writer.wire("u_core.u_sram.address")
        writer.cell("sg13g2_nand2_1", "u_core.u_sram.decode",
                    {"A": pad_side.choice(states), "B": pad_side.choice([core[p] for p in data_in]), "Y": address})
        writer.cell("RM_IHPSG13_2P_64x32_c2", "u_core.u_sram.u_macro", {
            "A_CLK": clock, "A_MEN": pad_side.choice(late), "A_WEN": tie, "A_REN": pad_side.choice(late),
            "A_ADDR": [tie] * 5 + [address], "A_DIN": [tie] * 31 + [pad_side.choice(late)], "A_DLY": tie,
            "A_DOUT": read_data[::-1], "B_CLK": clock, "B_MEN": tie, "B_WEN": tie, "B_REN": tie,
            "B_ADDR": [tie] * 6, "B_DIN": [tie] * 32, "B_DLY": tie})

    netlist = folder / f"{design}.v"
    netlist.write_text(writer.text())
    chains_path = folder / f"{design}_chains.json"
    chains_path.write_text(json.dumps(record, indent=2) + "\n")
    protocol = folder / f"{design}.toml"
    protocol.write_text(protocol_text(design, ["din[*]"], ["dout[*]"] + (["gpio[*]"] if unknowns else []), [],
                                      {"test_mode": 1}, chains_path.name, ["gpio[*]"] if unknowns else []))
    definition = folder / f"{design}.def"
    write_def(definition, design, verilog_instances(netlist),
              [("FILLER_0", "sg13g2_fill_1"), ("FILLER_1", "sg13g2_fill_2")])
    return {"netlist": netlist, "protocol": protocol, "chains": chains_path, "def": definition}


# random primitive models for the fault simulator's interface

OPERATIONS = {"BUF": 0, "NOT": 1, "AND": 2, "NAND": 3, "OR": 4, "NOR": 5, "XOR": 6, "XNOR": 7, "MUX": 8,
              "CONST0": 9, "CONST1": 10, "CONSTX": 11}


def random_model(seed, sources=8, gates=40, flops=3):
    generator = random.Random(seed)
    nets = sources
    operation, output, fanin = [], [], []
    for _ in range(gates):
        name = generator.choices(list(OPERATIONS), weights=[3, 3, 4, 4, 4, 4, 3, 3, 3, 1, 1, 1])[0]
        code = OPERATIONS[name]
        if code in (0, 1):
            inputs = [generator.randrange(nets)]
        elif code == 8:
            inputs = [generator.randrange(nets) for _ in range(3)]
        elif code >= 9:
            inputs = []
        else:
            inputs = [generator.randrange(nets) for _ in range(generator.randint(1, 4))]
        operation.append(code)
        output.append(nets)
        fanin.append(inputs)
        nets += 1
    state = list(range(flops))
    driven = list(range(sources, nets))
    next_nets = generator.sample(driven, flops)
    others = [n for n in driven if n not in next_nets]
    outputs = generator.sample(others, min(3, len(others)))
    observed = next_nets + outputs
    kinds = [0] * len(next_nets) + [1] * len(outputs)
    return {"nets": nets, "op": operation, "out": output, "fanin": fanin, "sources": list(range(sources)),
            "observed": observed, "observed_kind": kinds, "state_pairs": list(zip(state, next_nets))}
