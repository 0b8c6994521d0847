#!/usr/bin/env python3
import argparse
import json
import re
import sys

FILL = re.compile(r"sg13g2_fill_\d+$")


# the sections of a DEF file, each as a dict of its items by name, with the header lines apart
def read_def(path):
    sections = {}
    header = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|BLOCKAGES|REGIONS|GROUPS) \d+ ;\n(.*?)^END \1",
                             text, re.S | re.M):
        items = {}
        for item in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]:
            items[item.split(None, 1)[0]] = item
        sections[match.group(1)] = items
    for line in text.splitlines():
        if line.startswith(("DIEAREA", "ROW ", "TRACKS", "GCELLGRID", "UNITS")):
            header.append(line)
    sections["header"] = header
    return sections


def component(item):
    fields = item.split()
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
    return fields[1], match.groups() if match else None


# routing of a net: its text after the connections
def routing(item):
    position = item.find("+ ROUTED")
    return item[position:] if position >= 0 else ""


# a cell's leakage in the state that its tied inputs give, or its mean leakage
def liberty_leakage(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)", text).group(1)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():match.end() + 20000]
        end = re.search(r"\n  cell\s*\(", body)
        body = body[:end.start()] if end else body
        mean = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body)
        states = [(float(value), when) for value, when in
                  re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)\s*;\s*when\s*:\s*\"([^\"]*)\"", body)]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        cells[match.group(1)] = (float(mean.group(1)) if mean else 0.0, states, float(area.group(1)) if area else 0.0)
    return unit, cells


def leakage_in_state(cell, values):
    mean, states, area = cell
    for value, when in states:
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        try:
            if eval(expression, {}, dict(values)):
                return value
        except (NameError, SyntaxError):
            break
    return mean


def slack_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] != "scene":
                table[fields[0]] = fields[1:]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of release 1.1")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--layout", required=True, help="folder of the layout stage's reports")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--synth", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, help="typical-corner Liberty of the standard cells")
    parser.add_argument("--times", required=True, help="run time of each make step in milliseconds, a line each")
    parser.add_argument("--chains", required=True, help="scan chains of release 1.1")
    parser.add_argument("--chains-out", required=True, help="scan chains after the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.def_path)
    faults = []

    # what must not change: die, rows, tracks, ports, supply wiring, blockages, fences
    for section in ("header", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
        if start.get(section) != final.get(section):
            faults.append("%s differs from release 1.1" % section)

    start_cells = {name: component(item) for name, item in start["COMPONENTS"].items()}
    final_cells = {name: component(item) for name, item in final["COMPONENTS"].items()}
    moved = [name for name, (master, place) in start_cells.items()
             if name in final_cells and not FILL.match(master) and final_cells[name][1] != place]
    if moved:
        faults.append("%d cells moved, first %s" % (len(moved), ", ".join(moved[:5])))
    logic = lambda cells: {name for name, (master, place) in cells.items() if not FILL.match(master)}
    added = sorted(logic(final_cells) - logic(start_cells))
    removed = sorted(logic(start_cells) - logic(final_cells))
    resized = sorted(name for name in logic(start_cells) & logic(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    fill_start = {(name,) + start_cells[name][1:] for name in set(start_cells) - logic(start_cells)}
    fill_final = {(name,) + final_cells[name][1:] for name in set(final_cells) - logic(final_cells)}

    start_nets = start["NETS"]
    final_nets = final["NETS"]
    rerouted = sorted(name for name in final_nets if name in start_nets
                      and routing(final_nets[name]) != routing(start_nets[name]))
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    top_metal = [name for name in new_nets + rerouted if re.search(r"\bTopMetal[12]\b", routing(final_nets[name]))]
    if top_metal:
        faults.append("signal wiring on TopMetal1 or TopMetal2: %s" % ", ".join(top_metal[:5]))

    figures = {}
    steps = []
    with open("%s/figures.txt" % args.layout) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "seconds":
                steps.append((fields[1].replace("_", " "), float(fields[2])))
            else:
                figures[fields[0]] = fields[1]
    make_steps = []
    with open(args.times) as handle:
        for line in handle:
            name, milliseconds = line.rsplit(None, 1)
            make_steps.append((name, float(milliseconds) / 1000.0))

    # spares: area and leakage at the typical corner with their inputs as tied
    unit, library = liberty_leakage(args.liberty)
    ties = {}
    for name, item in final_nets.items():
        if name.startswith("spare_"):
            level = 1 if "tiehi" in name else 0
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+", 1)[0]):
                ties.setdefault(instance, {})[pin] = level
    spare_cells = [name for name in final_cells if name.startswith("spare_")]
    spare_area = sum(library[final_cells[name][0]][2] for name in spare_cells)
    spare_leakage = sum(leakage_in_state(library[final_cells[name][0]], ties.get(name, {})) for name in spare_cells)
    counts = {}
    for name in spare_cells:
        counts[final_cells[name][0]] = counts.get(final_cells[name][0], 0) + 1
    with open(args.synth) as handle:
        masters = re.findall(r"^\s*(sg13g2_(?!IOPad)\w+)\s", handle.read(), re.M)
    synthesized = len(masters)
    synthesized_area = sum(library[master][2] for master in masters if master in library)

    release = slack_table("%s/slacks_release.txt" % args.layout)
    after = slack_table("%s/slacks_eco.txt" % args.layout)

    lines = []
    out = lines.append
    out("porthole ECO from release 1.1, %s" % args.def_path)
    out("")
    out("cells added           %d (patch %s, spares %s, repair %d)" % (
        len(added), figures["patch_cells"], figures["spare_cells"],
        len(added) - int(figures["patch_cells"]) - int(figures["spare_cells"])))
    out("cells removed         %d%s" % (len(removed), (": " + " ".join(removed)) if len(removed) <= 12 else ""))
    out("cells resized         %d%s" % (len(resized), (": " + " ".join(resized)) if resized else ""))
    out("cells moved           %d" % len(moved))
    out("nets rerouted         %d, %d new, %d removed" % (len(rerouted), len(new_nets), len(gone_nets)))
    out("fill cells changed    %d removed, %d added" % (len(fill_start - fill_final), len(fill_final - fill_start)))
    with open("%s/cells.txt" % args.layout) as handle:
        moved_loads = [line.split()[1:] for line in handle if line.startswith("moved_load")]
    out("scan loads moved      %d%s" % (len(moved_loads), "".join(
        "\n    %s from %s to its leaf buffer" % tuple(load) for load in moved_loads)))
    out("repair rounds         %s" % figures["repair_rounds"])
    out("router markers        %s, antenna violations %s" % (figures["router_markers"], figures["antenna_violations"]))
    out("")
    out("run time, s")
    for name, seconds in make_steps + [("layout: " + name, seconds) for name, seconds in steps]:
        out("    %-28s %8.1f" % (name, seconds))
    out("    %-28s %8.1f" % ("whole stage", sum(seconds for name, seconds in make_steps)))
    out("")
    out("worst slack, ns       release 1.1             ECO                     change")
    out("scene                 setup     hold          setup     hold          setup     hold")
    for scene in release:
        was = release[scene]
        now = after.get(scene, ["", ""])
        change = ["%+.3f" % (float(b) - float(a)) if a and b else "" for a, b in zip(was, now)]
        out("%-20s %8s %8s      %8s %8s      %8s %8s" % (scene, was[0], was[1], now[0], now[1], *change))
    out("")
    out("spares                %d cells in %s kits, %.1f um2, leakage %.1f n%s at the typical corner as tied"
        % (len(spare_cells), figures["spare_kits"], spare_area,
           spare_leakage / 1000.0, unit[1:] if unit.startswith("p") else unit))
    out("                      %.2f%% of the %d standard cells of the patched netlist; %s" % (
        100.0 * len(spare_cells) / synthesized, synthesized, ", ".join("%s %d" % item for item in sorted(counts.items()))))
    out("                      %.2f%% of their %.0f um2 of cell area" % (100.0 * spare_area / synthesized_area, synthesized_area))
    out("")
    out("patch (flow/eco_cones.py)")
    with open(args.cones) as handle:
        for line in handle:
            out("    " + line.rstrip())
    out("")
    out("worst paths through the patch")
    with open("%s/patch_paths.txt" % args.layout) as handle:
        scene = None
        for line in handle:
            if line.startswith("# "):
                scene = line[2:].strip()
                continue
            match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
            if match:
                out("    %-20s %-10s %s" % (scene, match.group(1).lower(), match.group(2)))
            match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                out("    %-20s %-10s %s" % (scene, "slack", match.group(1)))
    if faults:
        out("")
        out("faults")
        for fault in faults:
            out("    " + fault)

    # scan chains: dropped registers leave, new ones follow the register named before them
    with open(args.chains) as handle:
        chains = json.load(handle)
    with open("%s/scan_changes.txt" % args.layout) as handle:
        changes = [line.split() for line in handle if line.strip()]
    for change in changes:
        for chain in chains["chains"]:
            registers = chain["registers"]
            if change[0] == "remove" and change[1] in registers:
                registers.remove(change[1])
            elif change[0] == "insert" and change[1] in registers:
                position = registers.index(change[1]) + 1
                registers[position:position] = change[2:]
            else:
                continue
            chain["length"] = len(registers)
            out("scan chain %d        %s %s" % (chain["chain"], change[0], " ".join(change[1:])))
            break
        else:
            faults.append("scan change without its chain: %s" % " ".join(change))
    with open(args.chains_out, "w") as handle:
        json.dump(chains, handle, indent=1)
        handle.write("\n")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    if faults:
        sys.exit("eco summary: " + "; ".join(faults))


if __name__ == "__main__":
    main()
