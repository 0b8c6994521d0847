#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

# targets
KEEP_OUT = 250.0
HALO = 40.0
CAPTURE_ROWS = 4
MACRO_GAP = 40.0
NORTH_OPENING = 250.0
SEAL_OFFSET = 140.0
PAD_GAP = 3.0

# bond pads in front of each pad cell, between the ring and the seal ring, with every port and
# supply terminal on its bond pad
BONDPAD_OFFSET = (5.0, -70.0)
DIE_GRID = 10.0

# outline kept from release 1.1: die, core x origin and core width in um; the core height was sized
# for the utilization target at release 2.0's RTL freeze (332 rows), and the test revision keeps it,
# with the utilization held within half a point of the target
FROZEN_DIE = 2720.0
FROZEN_CORE_X = 384.0
FROZEN_CORE_WIDTH = 1951.2
FROZEN_CORE_HEIGHT = 1254.96
CORE_GOAL = 2485556.0
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# pad order on each side, from the west (north and south) or from the south (east and west)
PAD_ORDER = {
    "west": ["cam_data[%d]" % bit for bit in range(8)]
    + ["IOVDD", "IOVSS", "cam_pclk", "cam_de", "cam_hsync", "cam_vsync", "VDD", "VSS"]
    + ["cam_data[%d]" % bit for bit in range(8, 16)],
    "east": ["link_txd[%d]" % bit for bit in range(10)]
    + ["VDD", "VSS", "IOVDD", "IOVSS"]
    + ["link_txd[%d]" % bit for bit in range(10, 20)]
    + ["link_txclk"],
    "south": ["i2s_bclk", "i2s_ws", "i2s_sd", "i2c_scl", "i2c_sda"]
    + ["gpio[%d]" % bit for bit in range(4)]
    + ["VDD", "VSS", "IOVDD", "IOVSS"]
    + ["up_rxd[%d]" % bit for bit in range(4)]
    + ["up_clk"],
    "north": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "VDD", "VSS"]
    + ["rmii_rxd[0]", "rmii_rxd[1]", "rmii_crs_dv", "rmii_rx_er", "rmii_tx_en"]
    + ["rmii_txd[0]", "rmii_txd[1]", "rmii_ref_clk", "IOVDD", "IOVSS"]
    + ["test_mode", "scan_en", "rst_n", "VDD", "VSS", "core_clk", "link_clk"],
}
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
IO_FILLERS = ["sg13g2_Filler10000", "sg13g2_Filler4000", "sg13g2_Filler2000",
              "sg13g2_Filler1000", "sg13g2_Filler400", "sg13g2_Filler200"]

# SRAM wrappers by row, west to east
NORTH_ROW = ["u_sram_eth", "u_sram_up_eth"]
SOUTH_ROW = ["u_sram_video", "u_sram_audio", "u_sram_up_control"]
ISLAND = "u_sram_control"

# flops swapped for scan flops after the floorplan, by area
SCAN_SWAP = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)_")

# cells that layout adds to the netlist: the memory bypass and the spare kits, one twelve-cell kit
# for each hundredth of the cells
BYPASS_MUX = "sg13g2_mux2_1"
BYPASS_XOR = "sg13g2_xor2_1"
BYPASS_TIE = "sg13g2_tiehi"
BYPASS_LEAF = ("sg13g2_buf_1", "sg13g2_buf_2")
BYPASS_SELECT = ("sg13g2_sdfrbpq_1", "sg13g2_or2_1", "sg13g2_and2_1", "sg13g2_buf_2")
FOLD_PINS = 7
SPARE_KIT = [("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1"), ("inv_a", "sg13g2_inv_1"),
             ("inv_b", "sg13g2_inv_1"), ("mux2", "sg13g2_mux2_1"), ("aoi21", "sg13g2_a21oi_1"),
             ("oai21", "sg13g2_o21ai_1"), ("buf", "sg13g2_buf_1"), ("flop", "sg13g2_sdfrbp_1"),
             ("tiehi", "sg13g2_tiehi"), ("tielo_1", "sg13g2_tielo"), ("tielo_2", "sg13g2_tielo")]
SPARE_SHARE = 0.01


def kit_path(*parts):
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", *parts)


def platform_path(name):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", name)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind = words[1], "macro"
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif words[0] == "SITE" and name is None:
                    name, kind = words[1], "site"
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "macro":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "macro":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


# instances of the flat top as (master, name, {pin: [nets]})
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.index("endmodule")]
    instances = []
    token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            nets = [net.strip() for net in expression.strip().strip("{}").split(",")]
            connections[pin] = [net.lstrip("\\").strip() for net in nets if net]
        instances.append((master, name.strip().lstrip("\\"), connections))
    return instances


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


# placed components, port positions and the pins of every net, in microns
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        components[name] = (master, int(x) / units, int(y) / units)
    ports = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            ports[block.split()[0]] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        nets[block.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    return components, ports, nets


def report(def_path, figures_path):
    figures = json.load(open(figures_path))
    lefs = [kit_path("sg13g2_sram", "lef", name)
            for name in sorted(os.listdir(kit_path("sg13g2_sram", "lef")))
            if name.startswith("RM_IHPSG13_2P_")]
    masters, sites = read_lef(lefs + [platform_path("sg13g2_stdcell.lef")])
    components, ports, nets = read_def(def_path)
    macros = {}
    for wrapper, place in figures["macros"].items():
        master = components[place["instance"].replace("[", "\\[").replace("]", "\\]")][0]
        width, height = masters[master]["size"]
        macros[wrapper] = (place["x"], place["y"], place["x"] + width, place["y"] + height)
    rows = {"north row": [macros[w] for w in NORTH_ROW], "south row": [macros[w] for w in SOUTH_ROW]}
    pads = {name for name, (master, x, y) in components.items() if master.startswith("sg13g2_IOPad")}

    print("nets with pins on both sides of an SRAM row")
    crossing = 0
    core_crossing = 0
    for row_name, boxes in rows.items():
        for net, pins in sorted(nets.items()):
            above = below = False
            pad_net = False
            for owner, pin in pins:
                if owner == "PIN":
                    x, y = ports.get(pin, (None, None))
                    pad_net = True
                elif owner in components:
                    master, x, y = components[owner]
                    pad_net = pad_net or owner in pads
                    if master.startswith("RM_"):
                        continue
                else:
                    continue
                if x is None:
                    continue
                for x0, y0, x1, y1 in boxes:
                    if x0 <= x <= x1:
                        above = above or y >= y1
                        below = below or y <= y0
            if above and below:
                crossing += 1
                core_crossing += 0 if pad_net else 1
                print("  %-10s %-6s %s" % (row_name, "pad" if pad_net else "CORE", net))
    print("  %d nets cross a row, %d of them no pad nets" % (crossing, core_crossing))

    print("")
    print("cells by region")
    keep_out = figures["keep_out_box"]
    regions = [("keep-out", [keep_out])]
    regions.append(("soft strips", figures["soft_strips"]))
    regions.append(("capture fences", figures["capture_fences"]))
    for region_name, boxes in regions:
        count = 0
        area = 0.0
        for name, (master, x, y) in components.items():
            if master not in masters or master.startswith("RM_"):
                continue
            width, height = masters[master]["size"]
            for x0, y0, x1, y1 in boxes:
                if x0 <= x < x1 and y0 <= y < y1:
                    count += 1
                    area += width * height
        total = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        print("  %-15s %6d cells, %9.0f um2 of %9.0f um2 (%.0f%%)"
              % (region_name, count, area, total, 100 * area / total))
        if region_name == "keep-out":
            kept_out = count

    print("")
    print("capture registers: distance from the SRAM's pin edge, in um")
    for wrapper, (x0, y0, x1, y1) in macros.items():
        prefix = figures["macros"][wrapper]["instance"].rsplit(".", 2)[0]
        pins_up = figures["macros"][wrapper]["orientation"] == "MX"
        edge = y1 if pins_up else y0
        distances = [abs(y - edge) for name, (master, x, y) in components.items()
                     if name.startswith(prefix + ".") and "_rdata" in name]
        if distances:
            print("  %-18s %4d registers, farthest %.1f, mean %.1f"
                  % (wrapper, len(distances), max(distances), sum(distances) / len(distances)))
    return core_crossing == 0 and kept_out == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--tcl")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.report:
        if not report(args.report, args.figures):
            sys.exit("floorplan: a net other than a pad net crosses an SRAM row, or a cell "
                     "stands in the keep-out")
        return

    lefs = [platform_path("sg13g2_stdcell.lef"), platform_path("sg13g2_io.lef")]
    lefs += [kit_path("sg13g2_sram", "lef", name)
             for name in sorted(os.listdir(kit_path("sg13g2_sram", "lef")))
             if name.startswith("RM_IHPSG13_2P_")]
    masters, sites = read_lef(lefs)
    instances = read_netlist(args.netlist)

    # standard cells after scan, and macros
    cell_area = 0.0
    cell_count = 0
    flops = 0
    srams = {}
    pads = {}
    supplies = {kind: [] for kind in SUPPLY_MASTERS}
    for master, name, connections in instances:
        info = masters.get(master)
        if info is None:
            sys.exit("floorplan: no LEF view of %s (%s)" % (master, name))
        if info["class"].startswith("BLOCK"):
            wrapper = name.split(".")[-3] if name.count(".") >= 2 else name
            srams[wrapper] = (name, master)
        elif info["class"].startswith("PAD"):
            for kind, supply in SUPPLY_MASTERS.items():
                if master == supply:
                    supplies[kind].append(name)
            if "pad" in connections:
                pads[connections["pad"][0]] = name
        elif not NOT_COUNTED.match(master):
            if master in SCAN_SWAP:
                flops += 1
                master = SCAN_SWAP[master]
            width, height = masters[master]["size"]
            cell_area += width * height
            cell_count += 1
    # the bypass that the scan step adds, port by port: a mux for each capture register; a shared
    # tie cell for each seven tied pins of a pin group, and a leaf buffer for each seven pins of
    # the port on one net, each of them a fold input; an XOR for each fold input past the first of
    # its bit; and the select, a flop, an OR and an AND gate with a buffer for each eight muxes
    tied = set()
    for master, name, connections in instances:
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            tied.update(net for nets in connections.values() for net in nets)
    bypass = {}

    def add(master, count):
        bypass[master] = bypass.get(master, 0) + count

    for master, name, connections in instances:
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        for port in "AB":
            bits = len(connections.get(port + "_DOUT", []))
            inputs = 0
            pins_of_net = {}
            for pin, pin_nets in connections.items():
                if not pin.startswith(port + "_") or pin.endswith("CLK") or pin == port + "_DOUT":
                    continue
                constant = [net for net in pin_nets if "'" in net or net in tied]
                if constant:
                    chunks = -(-len(constant) // FOLD_PINS)
                    add(BYPASS_TIE, chunks)
                    inputs += chunks
                for net in pin_nets:
                    if net not in constant:
                        pins_of_net[net] = pins_of_net.get(net, 0) + 1
            for net, pins in pins_of_net.items():
                chunks = -(-pins // FOLD_PINS)
                add(BYPASS_LEAF[1] if pins > 2 * chunks else BYPASS_LEAF[0], chunks)
                inputs += chunks
            add(BYPASS_MUX, bits)
            add(BYPASS_XOR, max(0, inputs - bits))
            add(BYPASS_SELECT[0], 1)
            add(BYPASS_SELECT[1], 1)
            add(BYPASS_SELECT[2], 1)
            add(BYPASS_SELECT[3], -(-bits // 8))
    bypass_area = sum(count * masters[master]["size"][0] * masters[master]["size"][1]
                      for master, count in bypass.items())
    bypass_count = sum(bypass.values())
    kit_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for role, master in SPARE_KIT)
    kits = round(SPARE_SHARE * (cell_count + bypass_count) / len(SPARE_KIT))
    spare_area = kits * kit_area

    missing = [wrapper for wrapper in NORTH_ROW + SOUTH_ROW + [ISLAND] if wrapper not in srams]
    if missing:
        sys.exit("floorplan: no SRAM in %s" % ", ".join(missing))
    sram_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                    for name, master in srams.values())

    # die: the longest pad side sets it
    pad_width, pad_depth = masters["sg13g2_IOPadIn"]["size"]
    corner = masters["sg13g2_Corner"]["size"][0]
    longest = max(len(order) for order in PAD_ORDER.values())
    side = longest * pad_width + (longest + 1) * PAD_GAP
    die = snap(side + 2 * (corner + SEAL_OFFSET), DIE_GRID, up=True)
    if abs(die - FROZEN_DIE) > 1e-6:
        sys.exit("floorplan: the pads need a die of %.1f um, the frozen outline is %.1f um" % (die, FROZEN_DIE))
    opening = die - 2 * (SEAL_OFFSET + pad_depth)

    # core: the frozen outline; the width it was sized by is the north row and its opening
    def size(wrapper):
        return masters[srams[wrapper][1]]["size"]

    north_length = sum(size(w)[0] for w in NORTH_ROW) + MACRO_GAP * (len(NORTH_ROW) - 1)
    south_length = sum(size(w)[0] for w in SOUTH_ROW) + MACRO_GAP * (len(SOUTH_ROW) - 1)
    core_width = FROZEN_CORE_WIDTH
    if core_width < max(KEEP_OUT + HALO + north_length + NORTH_OPENING, south_length + HALO):
        sys.exit("floorplan: the core is too narrow for the SRAM rows")
    counted_area = cell_area + bypass_area + spare_area
    core_height = FROZEN_CORE_HEIGHT
    if core_width * core_height > CORE_GOAL:
        sys.exit("floorplan: the kept core of %.2f x %.2f um exceeds the goal of %.0f um2"
                 % (core_width, core_height, CORE_GOAL))
    core_x = FROZEN_CORE_X
    core_y = snap((die - core_height) / 2, ROW_HEIGHT)
    utilization = (counted_area + sram_area) / (core_width * core_height - KEEP_OUT * KEEP_OUT)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit("floorplan: %.0f um2 of cells and SRAMs fill %.2f%% of the kept core, off the target of "
                 "%.0f%% by more than %.1f points" % (counted_area + sram_area, 100 * utilization,
                                                     100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    if core_width > opening or core_height > opening:
        sys.exit("floorplan: core %.1f x %.1f um does not fit the ring opening of %.1f um"
                 % (core_width, core_height, opening))

    # macros, in core coordinates: (wrapper, x, y, orientation, pins up)
    placed = []
    x = KEEP_OUT + HALO
    for wrapper in NORTH_ROW:
        width, height = size(wrapper)
        placed.append((wrapper, snap(x, SITE_WIDTH, up=True),
                       snap(core_height - height, ROW_HEIGHT), "R0", False))
        x = placed[-1][1] + width + MACRO_GAP
    x = 0.0
    for wrapper in SOUTH_ROW:
        width, height = size(wrapper)
        placed.append((wrapper, snap(x, SITE_WIDTH, up=True), 0.0, "MX", True))
        x = placed[-1][1] + width + MACRO_GAP
    south_top = max(size(w)[1] for w in SOUTH_ROW) + HALO
    north_bottom = min(p[2] for p in placed if p[0] in NORTH_ROW) - HALO
    width, height = size(ISLAND)
    island_x = snap((core_width - width) / 2, SITE_WIDTH)
    island_y = snap((south_top + north_bottom - height) / 2, ROW_HEIGHT)
    placed.append((ISLAND, island_x, island_y, "R0", False))

    # blockages, in core coordinates: a hard halo but on the pin edge, where a soft strip is kept
    hard = []
    soft = []
    capture = []
    for wrapper, x, y, orientation, pins_up in placed:
        width, height = size(wrapper)
        left = max(0.0, x - HALO)
        right = min(core_width, x + width + HALO)
        if pins_up:
            hard.append((left, max(0.0, y - HALO), right, y + height))
            strip = (y + height, y + height + HALO)
        else:
            hard.append((left, y, right, min(core_height, y + height + HALO)))
            strip = (y - HALO, y)
        hard.append((left, strip[0], x, strip[1]))
        hard.append((x + width, strip[0], right, strip[1]))
        if pins_up:
            low = snap(strip[0], ROW_HEIGHT, up=True)
            capture.append((x, low, x + width, low + CAPTURE_ROWS * ROW_HEIGHT))
            soft.append((x, capture[-1][3], x + width, strip[1]))
        else:
            high = snap(strip[1], ROW_HEIGHT)
            capture.append((x, high - CAPTURE_ROWS * ROW_HEIGHT, x + width, high))
            soft.append((x, strip[0], x + width, capture[-1][1]))
    keep_out = (0.0, core_height - KEEP_OUT, KEEP_OUT, core_height)

    # spare kit points: a grid of three rows over the band, columns evenly across the core, clear
    # of the island and its halo
    island_box = (island_x - HALO - 20.0, island_y - HALO - 20.0,
                  island_x + size(ISLAND)[0] + HALO + 20.0, island_y + size(ISLAND)[1] + HALO + 20.0)
    band_rows = 3
    columns = -(-kits // band_rows) + 1
    spare_points = []
    for row in range(band_rows):
        y = south_top + HALO + (row + 0.5) * (north_bottom - south_top - 2 * HALO) / band_rows
        for column in range(columns):
            x = (column + 0.5) * core_width / columns
            if not (island_box[0] <= x <= island_box[2] and island_box[1] <= y <= island_box[3]):
                spare_points.append((x, y))
    spare_points = [spare_points[index * len(spare_points) // kits] for index in range(kits)]

    # pads: evenly spread along each side
    pad_rows = {"north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST", "west": "IO_WEST"}
    start = SEAL_OFFSET + corner
    pad_places = []
    for side_name, order in PAD_ORDER.items():
        gap = (opening - len(order) * pad_width) / (len(order) + 1)
        for index, signal in enumerate(order):
            if signal in SUPPLY_MASTERS:
                pool = supplies[signal]
                named = [n for n in pool if side_name in n]
                if not (named or pool):
                    sys.exit("floorplan: no %s pad left for the %s side" % (signal, side_name))
                name = (named or pool)[0]
                pool.remove(name)
            elif signal in pads:
                name = pads.pop(signal)
            else:
                sys.exit("floorplan: no pad drives port %s" % signal)
            location = math.floor(start + gap * (index + 1) + pad_width * index)
            pad_places.append((side_name, pad_rows[side_name], location, name, signal))
    if pads:
        sys.exit("floorplan: ports without a side: %s" % ", ".join(sorted(pads)))
    left_over = [name for pool in supplies.values() for name in pool]
    if left_over:
        sys.exit("floorplan: supply pads without a side: %s" % ", ".join(left_over))

    # tcl
    def box(rect):
        return "{%.3f %.3f %.3f %.3f}" % (core_x + rect[0], core_y + rect[1],
                                         core_x + rect[2], core_y + rect[3])

    lines = []
    out = lines.append
    out("# die and core")
    out("initialize_floorplan -site CoreSite -die_area {0 0 %.3f %.3f} -core_area %s"
        % (die, die, box((0, 0, core_width, core_height))))
    out("")
    out("# routing tracks on the cell grid")
    out("foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {")
    out("    make_tracks $layer -x_offset 0 -x_pitch %.2f -y_offset 0 -y_pitch %.2f"
        % (SITE_WIDTH, ROW_HEIGHT / 9))
    out("}")
    out("make_tracks TopMetal1")
    out("make_tracks TopMetal2")
    out("")
    out("# pad ring")
    out("make_fake_io_site -name porthole_corner_site -width %.1f -height %.1f" % (corner, corner))
    out("make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite "
        "-corner_site porthole_corner_site -offset %.1f" % SEAL_OFFSET)
    for side_name, row, location, name, signal in pad_places:
        out("place_pad -row %s -location %d {%s}"
            % (row, location, name.replace("[", "\\[").replace("]", "\\]")))
    out("place_corners sg13g2_Corner")
    for row in pad_rows.values():
        out("place_io_fill -row %s %s" % (row, " ".join(IO_FILLERS)))
    out("connect_by_abutment")
    out("place_bondpad -bond bondpad_70x70 -offset {%.1f %.1f} [get_cells -filter \"ref_name =~ sg13g2_IOPad*\"]"
        % BONDPAD_OFFSET)
    out("remove_io_rows")
    out("")
    out("# sram rows and the control queue island")
    for wrapper, x, y, orientation, pins_up in placed:
        out("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s"
            % (srams[wrapper][0], core_x + x, core_y + y, orientation))
    out("")
    out("# keep-out for the process monitor and temperature sensor")
    out("create_blockage -region %s" % box(keep_out))
    out("set block [ord::get_db_block]")
    out("set tech [ord::get_db_tech]")
    out("foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {")
    out("    odb::dbObstruction_create $block [$tech findLayer $layer] %s"
        % " ".join("[ord::microns_to_dbu %.3f]" % v for v in
                   (core_x + keep_out[0], core_y + keep_out[1],
                    core_x + keep_out[2], core_y + keep_out[3])))
    out("}")
    out("")
    out("# rows stop at the keep-out, so no rail or cell enters it")
    out("set keep_out [odb::Rect]")
    out("odb::Rect_init $keep_out %s" % " ".join("[ord::microns_to_dbu %.3f]" % v for v in
        (core_x + keep_out[0], core_y + keep_out[1], core_x + keep_out[2], core_y + keep_out[3])))
    out("foreach row [$block getRows] {")
    out("    set box [$row getBBox]")
    out("    if {[$box yMin] >= [$keep_out yMax] || [$box yMax] <= [$keep_out yMin]"
        " || [$box xMin] >= [$keep_out xMax]} {")
    out("        continue")
    out("    }")
    out("    set site [$row getSite]")
    out("    set step [$site getWidth]")
    out("    set skip [expr {([$keep_out xMax] - [$box xMin] + $step - 1) / $step}]")
    out("    set count [expr {[$row getSiteCount] - $skip}]")
    out("    set shape [list [$row getName] $site [expr {[$box xMin] + $skip * $step}]"
        " [$box yMin] [$row getOrient] [$row getDirection] $count $step]")
    out("    odb::dbRow_destroy $row")
    out("    if {$count > 0} {")
    out("        odb::dbRow_create $block {*}$shape")
    out("    }")
    out("}")
    out("")
    out("# macro halos")
    for rect in hard:
        if rect[2] - rect[0] > 0 and rect[3] - rect[1] > 0:
            out("create_blockage -region %s" % box(rect))
    out("")
    out("# pin-edge strips: a fence for each SRAM's capture registers next to its read data")
    out("# pins, and a soft blockage behind it that keeps other logic out")
    for (wrapper, x, y, orientation, pins_up), fence, rect in zip(placed, capture, soft):
        prefix = srams[wrapper][0].rsplit(".", 2)[0]
        out("set region [odb::dbRegion_create $block %s_capture]" % wrapper)
        out("$region setRegionType EXCLUSIVE")
        out("odb::dbBox_create $region %s" % " ".join("[ord::microns_to_dbu %.3f]" % v for v in
            (core_x + fence[0], core_y + fence[1], core_x + fence[2], core_y + fence[3])))
        out("set group [odb::dbGroup_create $region %s_capture]" % wrapper)
        out("foreach inst [$block getInsts] {")
        out("    if {[string match {%s.?_rdata*} [$inst getName]]"
            " || [string match {%s.u_?_capture_gate.*} [$inst getName]]} {" % (prefix, prefix))
        out("        $group addInst $inst")
        out("    }")
        out("}")
        out("create_blockage -soft -region %s" % box(rect))
    out("")
    out("cut_rows")
    out("")
    out("# spare kits over the logic band, each kit's cells side by side on one row, inputs on its")
    out("# tie cells; the flop stays free of dont_touch, which the tree builder can't pass")
    out("set spare_kit {%s}" % " ".join("%s %s" % pair for pair in SPARE_KIT))
    out("proc place_kit {name x y} {")
    out("    set block [ord::get_db_block]")
    out("    set db [ord::get_db]")
    out("    set row \"\"")
    out("    foreach candidate [$block getRows] {")
    out("        set box [$candidate getBBox]")
    out("        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {")
    out("            set row $candidate")
    out("        }")
    out("    }")
    out("    if {$row eq \"\"} {")
    out("        error \"floorplan: no row under spare kit $name\"")
    out("    }")
    out("    set step [[$row getSite] getWidth]")
    out("    set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $step * $step}]")
    out("    set inputs {}")
    out("    set ties {}")
    out("    set kept {}")
    out("    foreach {role master} $::spare_kit {")
    out("        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]")
    out("        $inst setOrient [$row getOrient]")
    out("        $inst setLocation $x [[$row getBBox] yMin]")
    out("        $inst setPlacementStatus FIRM")
    out("        set x [expr {$x + [[$inst getMaster] getWidth]}]")
    out("        if {$role ne \"flop\"} {")
    out("            lappend kept $inst")
    out("        }")
    out("        if {[string match tie* $role]} {")
    out("            lappend ties $inst")
    out("            continue")
    out("        }")
    out("        foreach iterm [$inst getITerms] {")
    out("            if {[$iterm isInputSignal]} {")
    out("                if {[[$iterm getMTerm] getName] eq \"RESET_B\"} {")
    out("                    set inputs [linsert $inputs 0 $iterm]")
    out("                } else {")
    out("                    lappend inputs $iterm")
    out("                }")
    out("            }")
    out("        }")
    out("    }")
    out("    set first 0")
    out("    foreach tie $ties {")
    out("        set output [expr {[[$tie getMaster] getName] eq \"sg13g2_tiehi\" ? \"L_HI\" : \"L_LO\"}]")
    out("        set net [odb::dbNet_create $block [$tie getName]_net]")
    out("        [$tie findITerm $output] connect $net")
    out("        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {")
    out("            $iterm connect $net")
    out("        }")
    out("        $net setDoNotTouch 1")
    out("        incr first 8")
    out("    }")
    out("    if {$first < [llength $inputs]} {")
    out("        error \"floorplan: spare kit $name has more inputs than its ties take\"")
    out("    }")
    out("    foreach inst $kept {")
    out("        $inst setDoNotTouch 1")
    out("    }")
    out("}")
    for index, (x, y) in enumerate(spare_points):
        out("place_kit spare_k%02d [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f]"
            % (index, core_x + x, core_y + y))
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    figures = {
        "die_um": die,
        "ring_opening_um": round(opening, 3),
        "core_um": [core_width, core_height],
        "core_origin_um": [core_x, core_y],
        "standard_cells": cell_count,
        "flops_swapped_for_scan": flops,
        "standard_cell_area_um2": round(cell_area, 1),
        "sram_area_um2": round(sram_area, 1),
        "keep_out_um2": KEEP_OUT * KEEP_OUT,
        "keep_out_box": [core_x + keep_out[0], core_y + keep_out[1],
                         core_x + keep_out[2], core_y + keep_out[3]],
        "utilization": round(utilization, 4),
        "utilization_target": UTILIZATION,
        "core_goal_um2": CORE_GOAL,
        "bypass_cells_estimate": bypass,
        "bypass_area_um2": round(bypass_area, 1),
        "spare_kits": kits,
        "spare_cells": kits * len(SPARE_KIT),
        "spare_area_um2": round(spare_area, 1),
        "band_um": [round(south_top, 3), round(north_bottom, 3)],
        "macros": {wrapper: {"instance": srams[wrapper][0], "x": core_x + x, "y": core_y + y,
                             "orientation": orientation}
                   for wrapper, x, y, orientation, pins_up in placed},
        "pads": [{"side": s, "location": loc, "instance": n, "signal": sig}
                 for s, row, loc, n, sig in pad_places],
        "soft_strips": [[core_x + r[0], core_y + r[1], core_x + r[2], core_y + r[3]] for r in soft],
        "capture_fences": [[core_x + r[0], core_y + r[1], core_x + r[2], core_y + r[3]]
                           for r in capture],
    }
    with open(args.figures, "w") as out_file:
        json.dump(figures, out_file, indent=1)
    print("die %.0f um, core %.2f x %.2f um, %d cells (%.0f um2 after scan), bypass %d cells "
          "(%.0f um2), %d spare kits (%.0f um2) and %d SRAMs (%.0f um2), utilization %.2f%%"
          % (die, core_width, core_height, cell_count, cell_area, bypass_count, bypass_area, kits,
             spare_area, len(srams), sram_area, 100 * utilization))


if __name__ == "__main__":
    main()
