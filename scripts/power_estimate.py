#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

ROW_HEIGHT = 3.78
CORE_WIDTH = 1951.2
KEEP_OUT = 250.0
UTILIZATION = 0.52
CORE_GOAL = 2485556.0
POWER_GOAL = 0.85
FANOUT_LIMIT = 8
# below this a gate is not worth its area and timing
MINIMUM_SAVING = 2e-6
# energy of one transition on a scan flop's D pin (kit typical Liberty, sg13g2_sdfrbpq_1, small slew)
D_PIN_ENERGY = 21.6e-15
REGISTER = re.compile(r"sg13g2_s?dfrbpq?_\d")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)_")
SCAN_SWAP = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
GATE_CELL = "sg13g2_slgcp_1"
TREE_BUFFER = "sg13g2_buf_4"
ENABLE_REGISTER = "sg13g2_sdfrbpq_1"


def fail(message):
    sys.exit("power estimate: " + message)


def kit_lef_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef")]
    paths += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_2P_")]
    return paths


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
    return areas


# pin directions and input capacitances of the standard cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        pins = {}
        matches = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text[start:end]))
        for number, match in enumerate(matches):
            stop = matches[number + 1].start() if number + 1 < len(matches) else end - start
            body = text[start + match.end():start + stop]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
            # a scan cell's test_cell group names its pins again without capacitance
            if match.group(1) in pins and not capacitance:
                continue
            pins[match.group(1)] = (direction.group(1) if direction else "internal",
                                    float(capacitance.group(1)) if capacitance else 0.0)
        cells[name] = pins
    return cells


def read_def(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {name.replace("\\", ""): master
                  for name, master in re.findall(r"\n\s*- (\S+) (\S+)", section)}
    nets = {}
    clock_nets = set()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        head = block.split(" + ")[0] if " + " in block else block.split(";")[0]
        name = block.split()[0].replace("\\", "")
        nets[name] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                      for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if "+ USE CLOCK" in block[:len(head) + 40]:
            clock_nets.add(name)
    return components, nets, clock_nets


def read_instances(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    activity = {}
    for match in re.finditer(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', open(path).read()):
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_probe(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0] == "POWER_PROBE":
            scope = re.sub(r"^porthole_tb\.dut\.", "", words[2])
            counts[scope] = (int(words[3]), int(words[4]))
    if not counts:
        fail("%s has no probe counts" % path)
    return counts


def synthesized_area(path, areas):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    count = 0
    area = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, flags=re.M):
        if NOT_COUNTED.match(master) or master.startswith("sg13g2_IOPad"):
            continue
        master = SCAN_SWAP.get(master, master)
        count += 1
        area += areas[master]
    return count, area


def unit_of(name):
    parts = name.split(".")
    if len(parts) >= 2 and parts[0] == "u_core" and parts[1].startswith("u_"):
        return parts[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True)
    parser.add_argument("--banks", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spare-def", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--synth", default="build/eco/synth/porthole.v")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff, "report.json")))["figures"]
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    probe = read_probe(args.probe)
    banks = tomllib.load(open(args.banks, "rb"))
    liberty = read_liberty(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                                        "sg13g2_stdcell_typ_1p20V_25C.lib"))
    areas = read_lef_areas(kit_lef_paths())
    components, nets, clock_nets = read_def(args.def_path)

    def direction(instance, pin):
        master = components.get(instance)
        if master in liberty and pin in liberty[master]:
            return liberty[master][pin][0]
        if master and master.startswith("RM_"):
            return "output" if "DOUT" in pin else "input"
        if master and master.startswith("sg13g2_IOPad"):
            return "output" if pin == "p2c" else "input"
        return "input"

    def capacitance(instance, pin):
        master = components.get(instance)
        if master in liberty and pin in liberty[master]:
            return liberty[master][pin][1]
        return 0.003

    driver = {}
    sinks = collections.defaultdict(list)
    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                continue
            net_of[(owner, pin)] = net
            if direction(owner, pin) == "output":
                driver[net] = owner
            else:
                sinks[net].append((owner, pin))
    outputs = collections.defaultdict(list)
    for net, owner in driver.items():
        outputs[owner].append(net)

    # groups as the sign-off's power check takes them
    groups = collections.Counter()
    counts = collections.Counter()
    group_of = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") or cell.startswith("bondpad"):
            group = "pads"
        elif cell.startswith("RM_"):
            group = "SRAMs"
        elif outputs.get(name) and all(net in clock_nets for net in outputs[name]):
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational"
        group_of[name] = group
        groups[group] += total
        counts[group] += 1
    checks = [("registers", "sequential_power_mw"), ("clock network", "clock_power_mw"),
              ("combinational", "combinational_power_mw"), ("SRAMs", "macro_power_mw"),
              ("pads", "pad_power_mw")]
    for group, key in checks:
        if abs(groups[group] * 1e3 - report[key]) > 0.005:
            fail("%s sum %.4f mW differs from the report's %s %.4f mW"
                 % (group, groups[group] * 1e3, key, report[key]))
    core = sum(groups[group] for group, key in checks if group != "pads")
    if abs(core * 1e3 - (report["power_mw"] - report["pad_power_mw"])) > 0.01:
        fail("core sum %.4f mW differs from the report's total less pads" % (core * 1e3))

    # units: named cells by their hierarchy, the rest by the unit that their output nets reach
    unit = {name: unit_of(name) for name in power if group_of[name] != "pads"}
    for sweep in range(12):
        changed = 0
        for name, assigned in unit.items():
            if assigned is not None:
                continue
            votes = collections.Counter()
            for net in outputs.get(name, []):
                for owner, pin in sinks[net]:
                    if unit.get(owner):
                        votes[unit[owner]] += 1
            if votes:
                best, number = votes.most_common(1)[0]
                if number >= 0.75 * sum(votes.values()):
                    unit[name] = best
                    changed += 1
        if not changed:
            break
    by_unit = collections.defaultdict(collections.Counter)
    for name, assigned in unit.items():
        by_unit[assigned or "unassigned"][group_of[name]] += power[name][4]

    # per register: clock frequency, leaf buffer share and hold mux
    register_names = [name for name in power if group_of[name] == "registers"]
    leaf = {}
    for name in register_names:
        clock_net = net_of.get((name, "CLK"))
        source = driver.get(clock_net)
        if source is None:
            continue
        load = sum(capacitance(owner, pin) for owner, pin in sinks[clock_net])
        share = capacitance(name, "CLK") / load if load else 0.0
        leaf[name] = (source, power[source][4] * share if source in power else 0.0)

    # hold logic: the cell that takes the register's own Q (or its inverse) in front of D, with the
    # inverters and buffers between it and D, where none of them drives anything else
    inputs_of = collections.defaultdict(list)
    pins_of = collections.defaultdict(list)
    for (owner, pin), net in net_of.items():
        if direction(owner, pin) == "input":
            inputs_of[owner].append(net)
            pins_of[owner].append((pin, net))

    # without its hold logic a register's D follows the data input of that logic, so D toggles
    # as fast as the fastest input of the hold cells other than Q
    def data_power(name, cells):
        q_nets = {net_of.get((name, "Q"))} | {net for cell in cells for net in outputs.get(cell, [])}
        rate = 0.0
        for cell in cells:
            for pin, net in pins_of[cell]:
                if net in q_nets:
                    continue
                rate = max(rate, activity.get(cell + "." + pin, (0.0, 0.0))[0])
        now = activity.get(name + ".D", (0.0, 0.0))[0]
        return max(0.0, rate - now) * D_PIN_ENERGY

    def hold_cells(name):
        q_net = net_of.get((name, "Q"))
        net = net_of.get((name, "D"))
        cells = []
        for step in range(4):
            source = driver.get(net)
            if source is None or len(sinks[net]) != 1 or REGISTER.match(components.get(source, "")):
                return []
            cells.append(source)
            nets_in = inputs_of[source]
            if len(nets_in) == 1:
                net = nets_in[0]
                continue
            for net_in in nets_in:
                if net_in == q_net:
                    return cells
                inverter = driver.get(net_in)
                if (inverter and len(sinks[net_in]) == 1 and inputs_of[inverter] == [q_net]
                        and components[inverter].startswith("sg13g2_inv")):
                    return cells + [inverter]
            return []
        return []

    # clock figures from the sign-off's activity of each clock pin
    def clock_rate(name):
        toggles = activity.get(name + ".CLK")
        return toggles[0] / 2 if toggles else 0.0

    # holding register internal power per clock, from registers whose Q stays still
    holding = collections.defaultdict(list)
    for name in register_names:
        rate = clock_rate(name)
        q = activity.get(name + ".Q")
        if rate and q and q[0] < 1e-3 * rate:
            holding[round(rate / 1e6)].append(power[name][1] / rate)
    energy_per_cycle = {mhz: sorted(values)[len(values) // 2] for mhz, values in holding.items() if values}

    gates = [name for name in power if power[name][0] == GATE_CELL]
    gate_energy = sum(power[name][4] for name in gates) / sum(clock_rate_of_gate(name, activity) for name in gates)
    gate_leaf = []
    for name in gates:
        clock_net = net_of.get((name, "CLK"))
        load = sum(capacitance(owner, pin) for owner, pin in sinks[clock_net])
        source = driver.get(clock_net)
        gate_leaf.append(power[source][4] * capacitance(name, "CLK") / load / clock_rate_of_gate(name, activity))
    gate_leaf_energy = sum(gate_leaf) / len(gate_leaf)
    leaf_buffers = [name for name in power if name.startswith("clkbuf_leaf")]
    buffer_energy = collections.defaultdict(list)
    for name in leaf_buffers:
        rate = activity.get(name + ".A", (0, 0))[0] / 2
        if rate:
            buffer_energy[round(rate / 1e6)].append(power[name][4] / rate)
    buffer_energy = {mhz: sum(values) / len(values) for mhz, values in buffer_energy.items()}

    # banks
    rows = []
    claimed = set()
    for bank in banks["bank"]:
        pattern = re.compile(bank["pattern"])
        members = [name for name in register_names if pattern.search(name)]
        if not members:
            fail("bank %s matches no register" % bank["name"])
        overlap = claimed.intersection(members)
        if overlap:
            fail("bank %s takes registers of another bank, such as %s" % (bank["name"], sorted(overlap)[0]))
        claimed.update(members)
        rate = clock_rate(members[0])
        mhz = round(rate / 1e6)
        if "probe" in bank:
            if bank["probe"] not in probe:
                fail("no probe count for bank %s (%s)" % (bank["name"], bank["probe"]))
            cycles, loads = probe[bank["probe"]]
            duty = loads / cycles / bank.get("entries", 1)
        else:
            cycles, loads = 0, 0
            duty = bank["duty"]
        clock_part = sum(min(power[name][1], energy_per_cycle.get(mhz, 0) * rate) for name in members)
        leaf_part = sum(leaf[name][1] for name in members if name in leaf)
        holds = [hold_cells(name) if bank["hold_removed"] else [] for name in members]
        muxes = [name for name, cells in zip(members, holds) if cells]
        hold = [cell for cells in holds for cell in cells]
        mux_power = sum(power[cell][4] for cell in hold)
        data_part = sum(data_power(name, cells) for name, cells in zip(members, holds) if cells)
        mux_area = sum(areas[components[cell]] for cell in hold)
        gate_count = bank.get("gates", 1)
        per_gate = math.ceil(len(members) / gate_count)
        buffers = gate_count * math.ceil(per_gate / FANOUT_LIMIT) if per_gate > FANOUT_LIMIT else 0
        enable_registers = bank.get("enable_registers", 0)
        gate_power = gate_count * (gate_energy + gate_leaf_energy) * rate
        buffer_power = buffers * duty * buffer_energy.get(mhz, 0) * rate
        enable_power = enable_registers * energy_per_cycle.get(mhz, 0) * rate
        saving = ((1 - duty) * clock_part + leaf_part + mux_power - data_part - gate_power - buffer_power
                  - enable_power)
        added_area = gate_count * areas[GATE_CELL] + enable_registers * areas[ENABLE_REGISTER]
        tree_area = buffers * areas[TREE_BUFFER]
        gated = bank.get("gate", True) and saving > MINIMUM_SAVING and duty < 0.5
        reason = bank.get("reason", "")
        if not reason:
            if gated:
                reason = "saves %.0f%% of its registers' and leaves' power" % (
                    100 * saving / (sum(power[n][4] for n in members) + leaf_part))
            elif duty >= 0.5:
                reason = "loads in %.0f%% of cycles" % (100 * duty)
            else:
                reason = "saving under %.0f uW" % (MINIMUM_SAVING * 1e6)
        activity_check = None
        if "activity" in bank:
            toggles = activity.get(bank["activity"])
            if toggles is None:
                fail("bank %s: no activity for %s" % (bank["name"], bank["activity"]))
            activity_check = toggles[1]
        rows.append({
            "name": bank["name"], "group": bank["group"], "file": bank["file"],
            "registers_rtl": bank["registers"], "enable": bank["enable"], "source": bank["source"],
            "count": len(members), "clock": bank["clock"], "mhz": mhz, "cycles": cycles, "loads": loads,
            "duty": duty, "activity_duty": activity_check, "power_w": sum(power[n][4] for n in members),
            "clock_part_w": clock_part, "leaf_part_w": leaf_part, "muxes": len(muxes),
            "mux_power_w": mux_power, "data_power_w": data_part, "mux_area": mux_area, "hold_cells": len(hold), "gates": gate_count, "buffers": buffers,
            "enable_registers": enable_registers, "gate_power_w": gate_power,
            "buffer_power_w": buffer_power, "enable_power_w": enable_power, "saving_w": saving,
            "added_area": added_area, "tree_area": tree_area, "gated": gated, "reason": reason,
        })

    # totals
    chosen = [row for row in rows if row["gated"]]
    saving = sum(row["saving_w"] for row in chosen)
    estimate = core - saving
    goal = POWER_GOAL * core

    synth_count, synth_area = synthesized_area(args.synth, areas)
    bypass_cells = [name for name, master in components.items() if name.startswith("dft_bypass_")]
    bypass_area = sum(areas[components[name]] for name in bypass_cells)
    spare_def = read_def(args.spare_def)[0]
    spare_cells = [name for name in spare_def if "spare" in name]
    spare_kits_built = len([name for name in spare_cells if spare_def[name].startswith("sg13g2_sdfrbp")])
    kit_cells = len(spare_cells) / spare_kits_built
    kit_area = sum(areas[spare_def[name]] for name in spare_cells) / spare_kits_built
    removed_muxes = sum(row["hold_cells"] for row in chosen)
    removed_area = sum(row["mux_area"] for row in chosen)
    gate_area = sum(row["added_area"] for row in chosen)
    tree_area = sum(row["tree_area"] for row in chosen)
    new_cells = sum(row["gates"] + row["enable_registers"] for row in chosen)
    count_2 = synth_count - removed_muxes + new_cells + len(bypass_cells)
    kits = round(0.01 * count_2 / kit_cells)
    spare_area = kits * kit_area
    floorplan = json.load(open(args.floorplan))
    sram_area = floorplan["sram_area_um2"]

    def core_for(cell_area):
        needed = (cell_area + sram_area) / UTILIZATION + KEEP_OUT * KEEP_OUT
        height = math.ceil(needed / CORE_WIDTH / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
        return height, CORE_WIDTH * height

    area_2 = synth_area - removed_area + gate_area + bypass_area + spare_area
    height_2, core_2 = core_for(area_2)
    height_tree, core_tree = core_for(area_2 + tree_area)
    height_1, core_1 = core_for(synth_area + bypass_area + spare_area)

    figures = {
        "groups_mw": {group: groups[group] * 1e3 for group, key in checks},
        "core_mw": core * 1e3, "goal_mw": goal * 1e3, "saving_mw": saving * 1e3,
        "estimate_mw": estimate * 1e3, "estimate_share": estimate / core,
        "energy_per_cycle_fj": {mhz: value * 1e15 for mhz, value in energy_per_cycle.items()},
        "gate_energy_fj": gate_energy * 1e15, "gate_leaf_energy_fj": gate_leaf_energy * 1e15,
        "buffer_energy_fj": {mhz: value * 1e15 for mhz, value in buffer_energy.items()},
        "synth_cells": synth_count, "synth_area": synth_area, "bypass_cells": len(bypass_cells),
        "bypass_area": bypass_area, "kit_cells": kit_cells, "kit_area": kit_area, "kits": kits,
        "spare_area": spare_area, "removed_muxes": removed_muxes, "removed_area": removed_area,
        "gate_area": gate_area, "new_cells": new_cells, "tree_area": tree_area, "area_2": area_2,
        "core_2": core_2, "height_2": height_2, "utilization_goal": (area_2 + sram_area) / (CORE_GOAL - KEEP_OUT ** 2),
        "core_tree": core_tree, "height_tree": height_tree, "core_1": core_1, "height_1": height_1,
        "sram_area": sram_area, "registers": len(register_names),
        "gated_registers": sum(row["count"] for row in chosen),
        "gates": sum(row["gates"] for row in chosen), "buffers": sum(row["buffers"] for row in chosen),
        "enable_registers": sum(row["enable_registers"] for row in chosen),
        "group_saving_mw": {group: sum(row["saving_w"] for row in chosen if row["group"] == group) * 1e3
                            for group in dict.fromkeys(row["group"] for row in rows)},
        "units": {name: {group: value * 1e3 for group, value in values.items()} for name, values in by_unit.items()},
    }
    os.makedirs(args.out, exist_ok=True)
    json.dump({"figures": figures, "banks": rows}, open(os.path.join(args.out, "estimate.json"), "w"), indent=1)
    with open(os.path.join(args.out, "banks.txt"), "w") as listing:
        for row in chosen:
            listing.write("%s\t%s\t%s\t%d\t%.4f\n" % (row["file"], row["registers_rtl"], row["enable"],
                                                      row["count"], row["duty"]))
    write_record(os.path.join(args.out, "tables.rst"), figures, rows, by_unit, groups, counts, checks)
    print("core %.3f mW, gated banks save %.3f mW, estimate %.3f mW (%.1f%%) against %.3f mW"
          % (core * 1e3, saving * 1e3, estimate * 1e3, 100 * estimate / core, goal * 1e3))
    print("cell area %.0f um2, core at 52%% %.0f um2 (%.0f with the gates' subtrees) against %.0f um2"
          % (area_2, core_2, core_tree, CORE_GOAL))
    if estimate > goal:
        print("power estimate: the chosen banks do not reach %.0f%% of release 1.4's core power" % (100 * POWER_GOAL))
    if core_2 > CORE_GOAL:
        print("power estimate: the 52%% core exceeds the core goal")


def clock_rate_of_gate(name, activity):
    toggles = activity.get(name + ".CLK")
    return toggles[0] / 2 if toggles else 1.0


def write_record(path, figures, rows, by_unit, groups, counts, checks):
    lines = []

    def table(title, header, body, widths=None):
        lines.append(".. list-table:: " + title)
        lines.append("   :header-rows: 1")
        if widths:
            lines.append("   :widths: " + " ".join(str(width) for width in widths))
        lines.append("")
        for row in [header] + body:
            lines.append("   * - " + str(row[0]))
            for cell in row[1:]:
                lines.append("     - " + str(cell))
        lines.append("")

    table("Release 1.4 core power by group at the workload, typical corner (sign-off power per instance)",
          ["group", "instances", "power (mW)"],
          [[group, "{:,}".format(counts[group]), "%.3f" % (groups[group] * 1e3)]
           for group, key in checks if group != "pads"]
          + [["core", "{:,}".format(sum(counts[g] for g, k in checks if g != "pads")), "%.3f" % figures["core_mw"]],
             ["pads (left out)", "{:,}".format(counts["pads"]), "%.3f" % figures["groups_mw"]["pads"]]])

    names = sorted((name for name in by_unit if name != "unassigned" and sum(by_unit[name].values()) > 5e-7),
                   key=lambda name: -sum(by_unit[name].values()))
    body = []
    for name in names + ["unassigned"]:
        values = by_unit[name]
        body.append([name if name == "unassigned" else "``%s``" % name]
                    + ["%.3f" % (values[group] * 1e3) for group in ("registers", "clock network", "combinational", "SRAMs")]
                    + ["%.3f" % (sum(values.values()) * 1e3)])
    table("Release 1.4 core power by unit, mW", ["unit", "registers", "clock network", "combinational",
                                                  "SRAMs", "total"], body)

    body = []
    for row in rows:
        body.append([row["name"], "``%s``, %s" % (row["file"], row["registers_rtl"]), row["count"], row["clock"],
                     "``%s``" % row["enable"], row["source"], "%.4f" % row["duty"],
                     "%.1f" % (row["saving_w"] * 1e6),
                     "%+.0f (%+.0f)" % (row["added_area"] - row["mux_area"],
                                        row["added_area"] + row["tree_area"] - row["mux_area"]),
                     "%d, %d, %d" % (row["gates"], row["buffers"], row["muxes"]),
                     ("yes" if row["gated"] else "no") + ", " + row["reason"]])
    table("Candidate banks (duty: loads over clock cycles in the workload run, per entry for FIFO storage; "
          "saving and area are estimates)",
          ["bank", "module, registers", "registers", "clock", "load condition", "enable from", "duty",
           "saving (uW)", "cell area change, with tree buffers (um2)",
           "gates, tree buffers, registers that lose hold logic", "gated"], body)

    lines.append(".. list-table:: Totals (estimates)")
    lines.append("   :header-rows: 1")
    lines.append("")
    total_rows = [
        ["figure", "release 1.4", "release 2.0 estimate", "goal"],
        ["core power at the workload, typical corner", "%.3f mW" % figures["core_mw"],
         "%.3f mW (%.1f%%)" % (figures["estimate_mw"], 100 * figures["estimate_share"]),
         "%.3f mW (85%%)" % figures["goal_mw"]],
        ["gated registers (of 6,712)", "2,568 descriptor FIFO entries",
         "{:,} more, {} gates, {} tree buffers, {} enable registers".format(
             figures["gated_registers"], figures["gates"], figures["buffers"], figures["enable_registers"]), ""],
        ["standard cells counted by the floorplan (synthesized)", "{:,.0f} um2".format(figures["synth_area"]),
         "{:,.0f} um2".format(figures["synth_area"] - figures["removed_area"] + figures["gate_area"]), ""],
        ["memory bypass", "{:,} cells, {:,.0f} um2 (added after the floorplan)".format(figures["bypass_cells"], figures["bypass_area"]),
         "{:,.0f} um2".format(figures["bypass_area"]), ""],
        ["spare kits", "43 kits (added after the floorplan)",
         "{} kits of {:.0f} cells, {:,.0f} um2".format(figures["kits"], figures["kit_cells"], figures["spare_area"]), ""],
        ["cell area counted at 52%", "{:,.0f} um2".format(figures["synth_area"]),
         "{:,.0f} um2".format(figures["area_2"]), ""],
        ["core at 52% (width 1,951.2 um)", "2,485,556 um2 (outline, 51.84%)",
         "{:,.0f} um2 ({:.2f} um high); {:,.0f} um2 with the gates' tree buffers".format(
             figures["core_2"], figures["height_2"], figures["core_tree"]),
         "at most 2,485,556 um2"],
    ]
    for row in total_rows:
        lines.append("   * - " + row[0])
        for cell in row[1:]:
            lines.append("     - " + cell)
    lines.append("")
    open(path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
