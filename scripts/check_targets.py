#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# targets
UTILIZATION = 0.52
KEEP_OUT = 250.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8

# outline: die side, core x origin and width in um kept from release 1.1, and the core height of
# release 2.0 (332 rows), centred on the row grid, within the core goal
FROZEN_DIE = 2720.0
CORE_X = 384.0
CORE_WIDTH = 1951.2
CORE_HEIGHT = 1254.96
CORE_GOAL = 2485556.0
ROW_HEIGHT = 3.78

UTILIZATION_TOLERANCE = 0.005

PAD_SIDES = {
    "west": ["cam_data[%d]" % bit for bit in range(16)] + ["cam_hsync", "cam_vsync", "cam_de", "cam_pclk"],
    "east": ["link_txd[%d]" % bit for bit in range(20)] + ["link_txclk"],
    "south": ["up_rxd[%d]" % bit for bit in range(4)] + ["up_clk", "i2s_bclk", "i2s_ws", "i2s_sd",
                                                         "i2c_scl", "i2c_sda"]
    + ["gpio[%d]" % bit for bit in range(4)],
    "north": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "core_clk", "link_clk", "rst_n",
              "test_mode", "scan_en", "rmii_ref_clk", "rmii_txd[0]", "rmii_txd[1]", "rmii_tx_en",
              "rmii_rxd[0]", "rmii_rxd[1]", "rmii_crs_dv", "rmii_rx_er"],
}
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": {"west": 1, "east": 1, "south": 1, "north": 2},
    "sg13g2_IOPadVss": {"west": 1, "east": 1, "south": 1, "north": 2},
    "sg13g2_IOPadIOVdd": {"west": 1, "east": 1, "south": 1, "north": 1},
    "sg13g2_IOPadIOVss": {"west": 1, "east": 1, "south": 1, "north": 1},
}

# SRAM rows by wrapper: the north row faces its pins down into the band, the south row up
SRAM_ROWS = {
    "u_sram_eth": "north",
    "u_sram_up_eth": "north",
    "u_sram_video": "south",
    "u_sram_audio": "south",
    "u_sram_up_control": "south",
    "u_sram_control": "island",
}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")
SPARE = re.compile(r"(^|\.)spare")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
BYPASS_MUX = re.compile(r"^dft_bypass_\w+_mux\d+$")
SELECT_CELL = {"flop": re.compile(r"^dft_bypass_\w+_select_flop$"),
               "or": re.compile(r"^dft_bypass_\w+_select_or$"),
               "and": re.compile(r"^dft_bypass_\w+_select_and$"),
               "buffer": re.compile(r"^dft_bypass_\w+_select_buf\d+$")}
SELECT_MASTER = {"flop": re.compile(r"^sg13g2_sdfrbpq?_\d$"), "or": re.compile(r"^sg13g2_or2_\d$"),
                 "and": re.compile(r"^sg13g2_and2_\d$"),
                 "buffer": re.compile(r"^sg13g2_buf_\d+$")}
CAPTURE_GATE = re.compile(r"\.u_[ab]_capture_gate\.")
FOLD_HEADER = ["macro", "port", "bit", "register", "fold_cell", "fold_pin", "macro_pins", "signal"]
SELECT_HEADER = ["memory", "port", "flop", "or_gate", "and_gate", "buffers", "muxes"]

# fold inputs a bit: four on the 32-bit ports, eight on a 16-bit port
FOLD_BIT_INPUTS = {32: 4, 16: 8}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words or properties and words[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    continue
                properties = words[0] == "PROPERTYDEFINITIONS"
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "pin_y": []}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin and masters[name]["class"] == "BLOCK":
                    masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
    return masters, sites


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path, sites):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                               text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        width, height = sites[match.group(1)]
        x, y, count_x, count_y, step_x, step_y = (int(v) / units for v in match.groups()[1:])
        rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[words[1]] = {"master": words[2],
                                "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
                                if place else None}
    # pad nets are special in the flow's DEF, so connections come from both sections; wiring
    # counts only in regular nets, because special ones carry the supplies on TopMetal
    nets = {}
    wiring = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            pins = [pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if pin[0] != "*"]
            nets[name] = nets.get(name, []) + pins
            if section == "NETS":
                wiring[name] = set(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", statement[len(head):]))
    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        kind = re.match(r"-\s*(LAYER\s+\w+|PLACEMENT)", statement).group(1)
        soft = "SOFT" in statement or "PARTIAL" in statement
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append((kind.split()[-1], soft, [int(v) / units for v in box]))
    fences = {}
    for statement in statements(text, "REGIONS"):
        if "FENCE" in statement:
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            fences[statement.split()[1]] = [[int(v) / units for v in box] for box in boxes]
    groups = {}
    for statement in statements(text, "GROUPS"):
        words = statement.split("+", 1)[0].split()
        groups[words[1]] = set(words[2:])
    return {"die": die, "rows": rows, "components": components, "nets": nets, "wiring": wiring,
            "blockages": blockages, "fences": fences, "groups": groups}


def box_of(component, masters):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 \
        and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def check_utilization(scan_design, placed, masters, core, keep_out):
    cell_area = 0.0
    sram_area = 0.0
    for name, component in scan_design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail("utilization: no LEF view of %s" % component["master"])
            return
        width, height = master["size"]
        if master["class"] == "BLOCK":
            sram_area += width * height
        elif master["class"] == "CORE" and not NOT_COUNTED.match(component["master"]):
            cell_area += width * height
    usable = (core[2] - core[0]) * (core[3] - core[1]) - KEEP_OUT * KEEP_OUT
    utilization = (cell_area + sram_area) / usable
    print("utilization %.2f%% (cells after scan %.0f um2, SRAMs %.0f um2, core less keep-out %.0f um2)"
          % (100 * utilization, cell_area, sram_area, usable))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization %.2f%% is off the target of %.0f%% by more than %.1f points"
             % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))

    placed_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                      for c in placed["components"].values()
                      if masters[c["master"]]["class"] == "CORE" and not NOT_COUNTED.match(c["master"]))
    print("placed cells with placement buffers: %.2f%% (not a target)" % (100 * (placed_area + sram_area) / usable))


def check_keep_out(design, masters, keep_out):
    inside = [name for name, component in design["components"].items()
              if component["place"] and masters[component["master"]]["class"] in ("CORE", "BLOCK")
              and overlaps(box_of(component, masters), keep_out)]
    if inside:
        fail("keep-out holds %d cells, among them %s" % (len(inside), ", ".join(sorted(inside)[:5])))
    for layer in SIGNAL_LAYERS:
        if not any(kind == layer and covers(box, keep_out) for kind, soft, box in design["blockages"]):
            fail("keep-out has no routing blockage on %s" % layer)
    if not any(kind == "PLACEMENT" and not soft and covers(box, keep_out) for kind, soft, box in design["blockages"]):
        fail("keep-out has no hard placement blockage")
    print("keep-out %.1f %.1f %.1f %.1f: %d cells inside" % (*keep_out, len(inside)))


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pads(design, masters):
    pad_signal = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin == "pad" and instance != "PIN" and not instance.startswith("IO_BOND_"):
                pad_signal[instance] = net
    seen = {}
    supplies = {master: {} for master in SUPPLY_PADS}
    for name, component in design["components"].items():
        master = component["master"]
        if masters.get(master, {}).get("class") != "PAD" or not master.startswith("sg13g2_IOPad"):
            continue
        side = side_of(box_of(component, masters), design["die"])
        if master in SUPPLY_PADS:
            supplies[master][side] = supplies[master].get(side, 0) + 1
        elif name in pad_signal:
            seen[pad_signal[name]] = (side, name)
        else:
            fail("pad %s connects to no port" % name)
    for side, signals in PAD_SIDES.items():
        for signal in signals:
            if signal not in seen:
                fail("no pad for %s" % signal)
            elif seen[signal][0] != side:
                fail("pad %s (%s) stands on the %s side, planned on the %s" % (seen[signal][1], signal, seen[signal][0], side))
    extra = set(seen) - {signal for signals in PAD_SIDES.values() for signal in signals}
    if extra:
        fail("pads the plan lacks: %s" % ", ".join(sorted(extra)))
    for master, counts in SUPPLY_PADS.items():
        if supplies[master] != counts:
            fail("%s pads by side %s, planned %s" % (master, supplies[master], counts))
    print("pads: %d signal pads, supply pads %s" % (len(seen), {m: sum(c.values()) for m, c in supplies.items()}))


def check_srams(design, masters, core):
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK":
            continue
        wrapper = next((w for w in SRAM_ROWS if ".%s." % w in "." + name), None)
        if wrapper is None:
            fail("SRAM %s belongs to no planned row" % name)
            continue
        found[wrapper] = name
        orientation = component["place"][2]
        box = box_of(component, masters)

        # pins on the lower half of the macro's own view face south when placed N
        width, height = master["size"]
        low = sum(1 for y in master["pin_y"] if y < height / 2) > len(master["pin_y"]) / 2
        facing = {("N", True): "south", ("N", False): "north", ("FS", True): "north", ("FS", False): "south"}.get(
            (orientation, low))
        row = SRAM_ROWS[wrapper]
        planned = {"north": ("N", "south"), "south": ("FS", "north")}.get(row)
        if facing is None:
            fail("SRAM %s is placed %s, neither R0 nor MX" % (name, orientation))
        elif planned and (orientation, facing) != planned:
            fail("SRAM %s in the %s row is placed %s with pins facing %s, planned %s facing %s"
                 % (name, row, orientation, facing, *planned))
        if row == "north" and core[3] - box[3] > 10.0:
            fail("SRAM %s stands %.1f um below the core's north edge" % (name, core[3] - box[3]))
        if row == "south" and box[1] - core[1] > 10.0:
            fail("SRAM %s stands %.1f um above the core's south edge" % (name, box[1] - core[1]))
        print("SRAM %-44s %-6s %-2s pins facing %s" % (name, row, orientation, facing))
    for wrapper in SRAM_ROWS:
        if wrapper not in found:
            fail("no SRAM for %s" % wrapper)


class Netlist:
    """drivers and loads of a design's nets, with the pin directions of the masters"""

    def __init__(self, design, masters):
        self.design = design
        self.components = design["components"]
        self.driver = {}
        self.net_of = {}
        self.loads = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                self.net_of[(instance, pin)] = net
                direction = masters[self.components[instance]["master"]]["pins"].get(pin, "INOUT")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))

    # the cell and pin behind a pin, through buffers, inverters and delay cells, and whether the path
    # inverts
    def source(self, instance, pin):
        inverted = False
        for depth in range(64):
            net = self.net_of.get((instance, pin))
            if net is None or net not in self.driver:
                return None
            instance, pin = self.driver[net]
            master = self.components[instance]["master"]
            if not PASS_THROUGH.match(master):
                return (instance, pin, inverted)
            inverted ^= bool(INVERTING.match(master))
            pin = "A"
        return None

    def pad_output(self, port):
        for instance, pin in self.design["nets"].get(port, []):
            master = self.components.get(instance, {}).get("master", "")
            if pin == "pad" and master.startswith("sg13g2_IOPad"):
                return (instance, "p2c", False)
        return None


def read_table(path, header):
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != header:
            raise ValueError("%s does not begin with the header %s" % (path, " ".join(header)))
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in file if line.strip()]
    if not rows or any(len(row) != len(header) for row in rows):
        raise ValueError("%s holds no rows or a short one" % path)
    return rows


# a capture fence holds its group's registers and, by name, the bypass muxes of release 1.4
def check_fences(design, masters):
    if not design["fences"]:
        raise ValueError("the DEF has no fence region")
    strangers = []
    counts = {}
    for name, component in design["components"].items():
        if component["place"] is None or NOT_COUNTED.match(component["master"]):
            continue
        box = box_of(component, masters)
        for fence, boxes in design["fences"].items():
            if not any(overlaps(box, fence_box) for fence_box in boxes):
                continue
            if BYPASS_MUX.match(name) and component["master"] == "sg13g2_mux2_1":
                kind = "bypass muxes"
            elif any(SELECT_CELL[role].match(name) and SELECT_MASTER[role].match(component["master"])
                     for role in SELECT_CELL):
                kind = "select cells"
            elif CAPTURE_GATE.search(name) and component["master"] == "sg13g2_slgcp_1":
                kind = "clock gates"
            elif name in design["groups"].get(fence, set()):
                kind = "registers" if "_rdata" in name else "buffers"
            else:
                strangers.append("%s (%s) in %s" % (name, component["master"], fence))
                continue
            counts[(fence, kind)] = counts.get((fence, kind), 0) + 1
    for fence in sorted(design["fences"]):
        print("fence %-28s %4d registers, %4d clock gates, %4d bypass muxes, %4d select cells, %4d repair buffers"
              % (fence, *(counts.get((fence, kind), 0)
                          for kind in ("registers", "clock gates", "bypass muxes", "select cells", "buffers"))))
    if strangers:
        fail("%d cells stand in a capture fence that is not theirs: %s" % (len(strangers), ", ".join(strangers[:10])))


# the fold of the memory bypass: each fold input on the net of its macro pins, every data net at a
# macro input pin observed by a fold input (the clocks excepted), no two copies of one signal on a
# fold bit, where a stuck buffer above both would flip both and leave the XOR as it was, and each
# fold input reaching its bit's capture register
def check_folds(design, masters, table):
    netlist = Netlist(design, masters)
    components = design["components"]
    rows = read_table(table, FOLD_HEADER)
    off = []
    observed = {}
    signals = {}
    for row in rows:
        cell, pin, macro = row["fold_cell"], row["fold_pin"], row["macro"]
        if cell not in components or macro not in components:
            off.append("%s or %s is missing" % (cell, macro))
            continue
        tap = netlist.net_of.get((cell, pin))
        observed.setdefault(tap, []).append(row)
        for macro_pin in row["macro_pins"].split():
            target = netlist.net_of.get((macro, macro_pin))
            if tap is None or target != tap:
                off.append("%s/%s on %s, %s/%s on %s" % (cell, pin, tap, macro, macro_pin, target))
        source = netlist.source(cell, pin)
        signal = source and source[:2]
        key = (macro, row["port"], row["bit"])
        signals.setdefault(key, []).append((signal, tap))

        # forward through the fold's XOR gates to the mux and the register behind it
        instance = cell
        for depth in range(8):
            if not instance.startswith("dft_bypass_") or components[instance]["master"] == "sg13g2_mux2_1":
                break
            output = netlist.net_of.get((instance, "X"))
            loads = netlist.loads.get(output, [])
            instance = loads[0][0] if len(loads) == 1 else ""
        register = netlist.loads.get(netlist.net_of.get((instance, "X")), [(None, None)])[0][0]
        if register != row["register"]:
            off.append("%s/%s reaches %s, not the register %s of bit %s" % (cell, pin, register or "no register",
                                                                            row["register"], row["bit"]))
    if off:
        fail("%d fold inputs are off their macro pins' nets or their bit, among them %s" % (len(off), "; ".join(off[:3])))

    # every net at a data or control input of a macro
    unobserved = []
    data_pins = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        for pin, direction in master["pins"].items():
            net = netlist.net_of.get((name, pin))
            if direction != "INPUT" or pin.endswith("CLK") or net is None:
                continue
            data_pins += 1
            if net not in observed:
                unobserved.append("%s/%s on %s" % (name, pin, net))
    if not data_pins:
        raise ValueError("the design has no macro input pin")
    if unobserved:
        fail("%d macro input pins are on nets that no fold input observes, among them %s"
             % (len(unobserved), "; ".join(unobserved[:3])))

    # one signal a bit, and at most four nets a bit on the 32-bit ports and eight on a 16-bit one
    widths = {}
    for macro, port, bit in signals:
        widths[(macro, port)] = widths.get((macro, port), 0) + 1
    copies = []
    crowded = []
    for (macro, port, bit), inputs in sorted(signals.items()):
        seen = {}
        for signal, net in inputs:
            if signal is None or signal in seen:
                copies.append("%s %s bit %s: %s and %s carry %s" % (macro, port, bit, seen.get(signal), net,
                                                                 "/".join(signal) if signal else "no driven signal"))
            seen[signal] = net
        if len(inputs) > FOLD_BIT_INPUTS.get(widths[(macro, port)], 4):
            crowded.append("%s %s bit %s holds %d" % (macro, port, bit, len(inputs)))
    if copies:
        fail("%d fold bits take two copies of one signal, among them %s" % (len(copies), "; ".join(copies[:3])))
    if crowded:
        fail("%d fold bits hold more inputs than their port allows, among them %s" % (len(crowded), "; ".join(crowded[:3])))
    bypass = sum(1 for name in components if name.startswith("dft_bypass_"))
    print("fold: %d inputs on %d bits, %d macro data pins, %d unobserved, %d copies on a bit; %d bypass cells"
          % (len(rows), len(signals), data_pins, len(unobserved), len(copies), bypass))


# the select of each port's bypass muxes: test_mode AND (scan_en OR the port's select flop), the
# flop's data pin taking its own output, so that it holds through capture; a buffer for each eight
# muxes at most; the flop, the gates, the buffers and the muxes in the port's capture fence
def check_selects(design, masters, table):
    netlist = Netlist(design, masters)
    components = design["components"]
    test_mode = netlist.pad_output("test_mode")
    scan_en = netlist.pad_output("scan_en")
    if test_mode is None or scan_en is None:
        raise ValueError("no pad drives test_mode or scan_en into the core")
    rows = read_table(table, SELECT_HEADER)
    wrong = []
    listed = set()

    def named(inputs):
        return " and ".join("%s/%s" % source[:2] if source else "nothing" for source in inputs)

    for row in rows:
        label = "%s port %s" % (row["memory"], row["port"])
        flop, or_gate, gate = row["flop"], row["or_gate"], row["and_gate"]
        buffers = row["buffers"].split()
        muxes = row["muxes"].split()
        listed.update(muxes)
        cells = [flop, or_gate, gate] + buffers + muxes
        missing = [cell for cell in cells if cell not in components]
        if missing:
            wrong.append("%s: %s missing" % (label, ", ".join(missing[:3])))
            continue
        for role, cell in (("flop", flop), ("or", or_gate), ("and", gate)):
            if not SELECT_MASTER[role].match(components[cell]["master"]):
                wrong.append("%s: %s is a %s" % (label, cell, components[cell]["master"]))
        if netlist.source(flop, "D") != (flop, "Q", False):
            wrong.append("%s: %s does not hold its value through capture" % (label, flop))
        inputs = sorted([netlist.source(or_gate, "A"), netlist.source(or_gate, "B")], key=str)
        if inputs != sorted([scan_en, (flop, "Q", False)], key=str):
            wrong.append("%s: %s takes %s, not scan_en and %s" % (label, or_gate, named(inputs), flop))
        inputs = sorted([netlist.source(gate, "A"), netlist.source(gate, "B")], key=str)
        if inputs != sorted([test_mode, (or_gate, "X", False)], key=str):
            wrong.append("%s: %s takes %s, not test_mode and %s" % (label, gate, named(inputs), or_gate))
        for buffer in buffers:
            if netlist.driver.get(netlist.net_of.get((buffer, "A"))) != (gate, "X"):
                wrong.append("%s: %s is not driven by %s" % (label, buffer, gate))
            fed = [load for load in netlist.loads.get(netlist.net_of.get((buffer, "X")), []) if load[1] == "S"]
            if len(fed) > 8:
                wrong.append("%s: %s drives %d muxes" % (label, buffer, len(fed)))
        for mux in muxes:
            driver = netlist.driver.get(netlist.net_of.get((mux, "S")))
            if driver is None or driver[0] not in buffers:
                wrong.append("%s: the select of %s comes from %s, not a buffer of the plan" % (label, mux, driver))

        # the fence of the memory's capture registers
        wrapper = next((part for part in row["memory"].split(".") if part.startswith("u_sram_")), None)
        fence = design["fences"].get("%s_capture" % wrapper)
        if fence is None:
            wrong.append("%s: no capture fence" % label)
            continue
        for cell in cells:
            if components[cell]["place"] is None or not any(covers(box, box_of(components[cell], masters))
                                                            for box in fence):
                wrong.append("%s: %s stands outside the capture fence" % (label, cell))
    strays = sorted(name for name in components if BYPASS_MUX.match(name) and name not in listed)
    if strays:
        wrong.append("%d bypass muxes are in no select's plan, among them %s" % (len(strays), ", ".join(strays[:3])))
    if wrong:
        fail("%d selects are not driven as planned: %s" % (len(wrong), "; ".join(wrong[:5])))
    print("selects: %d ports, %d muxes, %d buffers" % (len(rows), len(listed), sum(len(row["buffers"].split()) for row in rows)))


# the chain test shifts 0011 and its complement through every chain in step; a register whose scan
# enable sticks at 0 loads its data source instead of the register in front of it, and the test
# can't see that where both hold the same bit, which is where the register in front is the data
# source or a multiple of four cells from it (two where the path inverts)
def check_offsets(design, masters, chain_file):
    netlist = Netlist(design, masters)
    chains = json.load(open(chain_file))["chains"]
    position = {}
    for chain in chains:
        for index, name in enumerate(chain["registers"]):
            position[name] = index
    if not position:
        raise ValueError("%s lists no register" % chain_file)
    blind = []
    fed = 0
    for name, index in position.items():
        source = netlist.source(name, "D")
        if source is None or source[0] not in position or source[1] not in ("Q", "Q_N"):
            continue
        fed += 1
        inverted = source[2] ^ (source[1] == "Q_N")
        if (index - 1 - position[source[0]]) % 4 == (2 if inverted else 0):
            blind.append("%s at %d, fed by %s at %d" % (name, index, source[0], position[source[0]]))
    print("chain offsets: %d registers fed straight by a register, %d at a blind offset" % (fed, len(blind)))
    if blind:
        fail("%d registers stand where the chain test can't see their scan enable, among them %s"
             % (len(blind), "; ".join(blind[:3])))


def check_layers(design, flow):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        for line in open(path):
            if line.strip().startswith("set_routing_layers"):
                match = re.search(r"-signal\s+(\S+)", line)
                settings.append((os.path.basename(path), match.group(1) if match else ""))
    if not settings:
        fail("no set_routing_layers in %s" % flow)
    for path, layers in settings:
        if layers != "%s-%s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
            fail("%s routes signals on %s" % (path, layers or "an unstated range"))
    off = {net: sorted(layers - set(SIGNAL_LAYERS)) for net, layers in design["wiring"].items()
           if layers - set(SIGNAL_LAYERS)}
    if off:
        fail("%d signal nets routed off Metal1 to Metal5, among them %s" % (len(off), sorted(off)[:3]))
    print("routing layers: %s in %s; %d nets wired" % (
        ", ".join(sorted(set(layers for path, layers in settings))), ", ".join(path for path, layers in settings),
        sum(1 for layers in design["wiring"].values() if layers)))


def sync_stages(design_file):
    design = json.load(open(design_file))
    root = os.path.dirname(os.path.abspath(design_file))
    names = set()
    for path in design["files"]:
        text = open(os.path.join(root, path)).read()
        names.update(re.findall(r"^\s*psl_(?:reset_)?sync\b\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S))
    if not names:
        fail("no synchronizer instances found in the RTL of %s" % design_file)
    return names


# spare cells of a metal-only fix: every input on a tie cell, every output open
def check_spares(design, masters, driver):
    components = design["components"]
    spares = {name for name in components if SPARE.search(name)}
    pins_of = {}

    def master_name(name):
        return components[name]["master"]

    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in spares:
                pins_of.setdefault(instance, {})[pin] = net
    loose = []
    for name in sorted(spares):
        master = masters[components[name]["master"]]
        connected = pins_of.get(name, {})
        for pin, direction in master["pins"].items():
            net = connected.get(pin)
            if direction == "INPUT":
                source = driver.get(net)
                if source is None or not TIE.match(components[source[0]]["master"]):
                    loose.append("%s/%s" % (name, pin))
            elif direction == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                # a kit's tie cell feeds the kit's own inputs and nothing else
                loads = [load for load in design["nets"][net] if load != (name, pin)]
                if not TIE.match(master_name(name)) or any(load[0] not in spares for load in loads):
                    loose.append("%s/%s" % (name, pin))
    if loose:
        fail("%d spare cell pins are not tied or not open, among them %s" % (len(loose), loose[:3]))
    kinds = {}
    for name in spares:
        kinds[components[name]["master"]] = kinds.get(components[name]["master"], 0) + 1
    print("spares: %d cells%s" % (len(spares), "".join(", %d %s" % (count, master) for master, count in sorted(kinds.items()))))
    return spares


def check_chains(design, masters, chain_file, design_file):
    definition = json.load(open(chain_file))
    chains = definition["chains"]
    components = design["components"]
    netlist = Netlist(design, masters)
    source = netlist.source
    pad_output = netlist.pad_output

    # clock domains: the core clock pad and the test clock muxes
    def domain(instance):
        pin = "CLK"
        for depth in range(64):
            found = source(instance, pin)
            if found is None:
                return None
            instance, pin, inverted = found
            master = components[instance]["master"]
            if master == "sg13g2_slgcp_1":
                pin = "CLK"
                continue
            if found == pad_output("core_clk"):
                return "core"
            match = re.search(r"u_clocks_resets\.u_(pix|link|ref)_mux\.", instance)
            return match.group(1) if match else None
        return None

    spares = check_spares(design, masters, netlist.driver)
    flops = {name for name, component in components.items()
             if component["master"].startswith("sg13g2_sdfrbp") and name not in spares}
    scan_en = pad_output("scan_en")
    off_enable = [name for name in flops if source(name, "SCE") != scan_en]
    off_enable += [name for name, component in components.items()
                   if component["master"] == "sg13g2_slgcp_1" and source(name, "SCE") != scan_en]
    if off_enable:
        fail("%d scan flops or clock gates have their test enable off scan_en, among them %s"
             % (len(off_enable), sorted(off_enable)[:3]))

    # stages of a synchronizer other than its last
    sync_names = sync_stages(design_file)
    pattern = re.compile(r"^(.*?(?:^|\.)(\w+))\.stage\\?\[(\d+)\\?\]")
    last_stage = {}
    for name in flops:
        match = pattern.match(name)
        if match and match.group(2) in sync_names:
            last_stage[match.group(1)] = max(last_stage.get(match.group(1), 0), int(match.group(3)))

    def early_stage(name):
        match = pattern.match(name)
        return bool(match and match.group(1) in last_stage and int(match.group(3)) < last_stage[match.group(1)])

    if len(chains) != CHAINS or sorted(chain["chain"] for chain in chains) != list(range(CHAINS)):
        fail("%d chains defined, planned %d numbered 0 to %d" % (len(chains), CHAINS, CHAINS - 1))
    placed = set()
    lengths = {}
    domain_of = {name: domain(name) for name in flops}
    for chain in chains:
        index = chain["chain"]
        registers = chain["registers"]
        label = "chain %d" % index
        if chain["scan_in"] != "cam_data[%d]" % index or chain["scan_out"] != "link_txd[%d]" % index:
            fail("%s enters on %s and leaves on %s" % (label, chain["scan_in"], chain["scan_out"]))
        if len(registers) != chain["length"] or not registers:
            fail("%s lists %d registers for a length of %d" % (label, len(registers), chain["length"]))
            continue
        unknown = [name for name in registers if name not in flops]
        if unknown:
            fail("%s names %d registers that are no scan flops, among them %s" % (label, len(unknown), unknown[:3]))
            continue
        twice = placed.intersection(registers)
        if twice:
            fail("%s repeats registers of another chain, among them %s" % (label, sorted(twice)[:3]))
        placed.update(registers)
        domains = {domain_of[name] for name in registers}
        if domains != {chain["domain"]}:
            fail("%s is defined in the %s domain but holds registers of %s"
                 % (label, chain["domain"], ", ".join(sorted(str(d) for d in domains))))
        lengths.setdefault(chain["domain"], []).append(len(registers))

        # the wiring in the layout follows the definition
        expected = pad_output(chain["scan_in"])
        for name in registers:
            if source(name, "SCD") != expected:
                fail("%s breaks at %s, whose scan input is not %s" % (label, name, expected and expected[0]))
                break
            expected = (name, "Q", False)
        else:
            if chain["tap"] not in components or source(chain["tap"], "A") != expected:
                fail("%s does not end on its scan tap %s" % (label, chain["tap"]))
        if early_stage(registers[-1]):
            fail("%s ends on %s, a synchronizer stage other than the last" % (label, registers[-1]))
        print("chain %d %-4s %4d registers, last %s" % (index, chain["domain"], len(registers), registers[-1]))

    missing = flops - placed
    if missing:
        fail("%d scan flops are in no chain, among them %s" % (len(missing), sorted(missing)[:3]))
    if None in domain_of.values():
        fail("%d flops have a clock from no known domain" % list(domain_of.values()).count(None))

    # balance: no chain longer than the best split of the domains allows
    sizes = {}
    for name, value in domain_of.items():
        sizes[value] = sizes.get(value, 0) + 1
    counts = {name: 1 for name in sizes}
    for extra in range(CHAINS - len(counts)):
        worst = max(counts, key=lambda name: sizes[name] / counts[name])
        counts[worst] += 1
    best = max(-(-sizes[name] // counts[name]) for name in sizes)
    longest = max((max(values) for values in lengths.values()), default=0)
    if longest > best:
        fail("longest chain has %d registers where the domains allow %d" % (longest, best))
    for name, values in lengths.items():
        if max(values) - min(values) > 1:
            fail("chains of the %s domain differ by more than one register: %s" % (name, values))
    print("chains: longest %d, best split of the domains %d" % (longest, best))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--scan-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--chains", required=True, help="chain definition (scan_chains.json)")
    parser.add_argument("--floorplan", required=True, help="floorplan figures (floorplan.json)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts and settings")
    parser.add_argument("--fold", required=True,
                        help="fold table of the memory bypass (fold.tsv), with the select table beside it")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_*.lef")))
    try:
        masters, sites = read_lef(lefs)
        placed = read_def(args.def_path, sites)
        scan_design = read_def(args.scan_def, sites)
        generator = open(os.path.join(args.flow, "floorplan.py")).read()
        figures = json.load(open(args.floorplan))
    except (OSError, AttributeError, ValueError, KeyError, IndexError) as error:
        sys.exit("check targets: can't read the inputs: %s: %s" % (type(error).__name__, error))
    if not placed["components"] or not placed["rows"] or not scan_design["components"]:
        sys.exit("check targets: a DEF holds no components or rows")
    unknown = {c["master"] for c in list(placed["components"].values()) + list(scan_design["components"].values())
               if c["master"] not in masters}
    if unknown:
        sys.exit("check targets: no LEF view of %s" % ", ".join(sorted(unknown)))

    # the generator's own settings
    match = re.search(r"^KEEP_OUT\s*=\s*([\d.]+)", generator, re.M)
    if not match or abs(float(match.group(1)) - KEEP_OUT) > 1e-9:
        fail("floorplan generator sets KEEP_OUT to %s, the target is %s" % (match and match.group(1), KEEP_OUT))

    # die and core of the placed DEF against the frozen outline
    die = placed["die"]
    if any(abs(a - b) > 1e-3 for a, b in zip(die, (0.0, 0.0, FROZEN_DIE, FROZEN_DIE))):
        fail("die %s differs from the frozen %.1f um square" % (die, FROZEN_DIE))
    x0, y0, width, height = (figures["core_origin_um"][0], figures["core_origin_um"][1],
                             figures["core_um"][0], figures["core_um"][1])
    core = (x0, y0, x0 + width, y0 + height)
    rows_high = height / ROW_HEIGHT
    centred = ROW_HEIGHT * int((FROZEN_DIE - height) / 2 / ROW_HEIGHT + 1e-9)
    if abs(x0 - CORE_X) > 1e-3 or abs(width - CORE_WIDTH) > 1e-3 or abs(height - CORE_HEIGHT) > 1e-3:
        fail("core origin x %.2f, width %.2f and height %.2f differ from the kept %.2f, %.2f and %.2f"
             % (x0, width, height, CORE_X, CORE_WIDTH, CORE_HEIGHT))
    if abs(rows_high - round(rows_high)) > 1e-6 or abs(y0 - centred) > 1e-3:
        fail("core height %.2f um at y %.2f is not whole rows centred on the row grid (y %.2f)" % (height, y0, centred))
    if width * height > CORE_GOAL:
        fail("core of %.0f um2 exceeds the goal of %.0f um2" % (width * height, CORE_GOAL))
    row_box = (min(r[0] for r in placed["rows"]), min(r[1] for r in placed["rows"]),
               max(r[2] for r in placed["rows"]), max(r[3] for r in placed["rows"]))
    # rows are cut away under the SRAM halos at the east end, so only three edges are held
    if any(abs(row_box[i] - core[i]) > 1e-3 for i in (0, 1, 3)) or row_box[2] > core[2] + 1e-3:
        fail("rows span %.2f %.2f %.2f %.2f, the floorplan's core is %.2f %.2f %.2f %.2f" % (*row_box, *core))
    outside = [row for row in placed["rows"] if not covers(core, row)]
    if outside:
        fail("%d rows stand outside the core" % len(outside))
    keep_out = (core[0], core[3] - KEEP_OUT, core[0] + KEEP_OUT, core[3])
    print("core %.2f %.2f %.2f %.2f (%.1f x %.1f um)" % (*core, core[2] - core[0], core[3] - core[1]))

    checks = [
        lambda: check_utilization(scan_design, placed, masters, core, keep_out),
        lambda: check_keep_out(placed, masters, keep_out),
        lambda: check_pads(placed, masters),
        lambda: check_srams(placed, masters, core),
        lambda: check_fences(placed, masters),
        lambda: check_layers(placed, args.flow),
        lambda: check_chains(placed, masters, args.chains, args.design),
        lambda: check_offsets(placed, masters, args.chains),
        lambda: check_folds(placed, masters, args.fold),
        lambda: check_selects(placed, masters, os.path.join(os.path.dirname(args.fold), "select.tsv")),
    ]
    for check in checks:
        try:
            check()
        except (OSError, KeyError, ValueError, TypeError) as error:
            fail("a check could not run: %s: %s" % (type(error).__name__, error))
    if failures:
        sys.exit("check targets: %d misses" % len(failures))
    print("check targets: every target met")


if __name__ == "__main__":
    main()
