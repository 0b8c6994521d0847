#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys

from check_targets import KIT, PLATFORM, read_def, read_lef

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GATE = "sg13g2_slgcp_1"
PASS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DOMAINS = [("core", re.compile(r"^u_pad_core_clk$")), ("pix", re.compile(r"u_pix_mux\.")),
           ("link", re.compile(r"u_link_mux\.")), ("ref", re.compile(r"u_ref_mux\."))]
CLOCKS = {"core": "core_clk", "pix": "pix_clk", "link": "link_clk", "ref": "ref_clk"}
HEADER = re.compile(r"^corner (\S+) liberty (\S+) mode (\S+) parasitics (\S+)$")
LEFT_OUT = re.compile(r"^left out (.+)$")
ROW = re.compile(r"^clock (\S+) registers (\d+) earliest (-?[\d.]+) latest (-?[\d.]+) skew (-?[\d.]+) "
                 r"from (\S+) to (\S+)$")


def read_skew(path):
    table = {"rows": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            left_out = LEFT_OUT.match(line)
            row = ROW.match(line)
            if header and "corner" not in table:
                table.update(corner=header.group(1), liberty=header.group(2), mode=header.group(3),
                             parasitics=header.group(4))
            elif left_out and "left_out" not in table:
                table["left_out"] = left_out.group(1)
            elif row and row.group(1) not in table["rows"]:
                table["rows"][row.group(1)] = {"registers": int(row.group(2)), "earliest": float(row.group(3)),
                                               "latest": float(row.group(4)), "skew": float(row.group(5)),
                                               "from": row.group(6), "to": row.group(7)}
            else:
                raise ValueError("%s line %d not understood: %s" % (path, number, line))
    for key in ("corner", "left_out"):
        if key not in table:
            raise ValueError("%s has no %s line" % (path, key.replace("_", " ")))
    return table


def signoff_skew(path, def_path):
    with open(path) as file:
        report = json.load(file)
    with open(def_path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    judged = [name for name, value in report["inputs"].items() if name.endswith(".def") and value == digest]
    if not judged:
        raise ValueError("%s judged another layout than %s" % (path, def_path))
    return float(report["figures"]["clock_skew_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--skew", action="append", default=[], help="register skew table of a corner")
    parser.add_argument("--signoff", help="the sign-off's report.json on the same DEF")
    parser.add_argument("--bound", type=float, default=0.15, help="the tree step's skew bound (ns)")
    args = parser.parse_args()
    lefs = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_*.lef")))
    try:
        masters, sites = read_lef(lefs)
        design = read_def(args.def_path, sites)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        sys.exit("clock report: can't read the inputs: %s: %s" % (type(error).__name__, error))
    components = design["components"]
    driver = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance in components and masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = instance

    # each register's clock walked up through buffers and gates to its domain's root
    counts = {}
    tree = set()
    unknown = []
    for name, component in components.items():
        if not FLOP.match(component["master"]) or re.search(r"(^|\.)spare", name):
            continue
        net = net_of.get((name, "CLK"))
        gated = False
        domain = None
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            master = components[source]["master"]
            if master == GATE:
                gated = True
                net = net_of.get((source, "CLK"))
            elif PASS.match(master):
                tree.add(source)
                net = net_of.get((source, "A"))
            else:
                domain = next((label for label, pattern in DOMAINS if pattern.search(source)), None)
                break
        if domain is None:
            unknown.append(name)
            continue
        key = (domain, "gated" if gated else "free")
        counts[key] = counts.get(key, 0) + 1
    if unknown:
        sys.exit("clock report: %d registers reach no clock root, among them %s" % (len(unknown), unknown[:3]))
    gates = sum(1 for component in components.values() if component["master"] == GATE)

    # register skew tables of each corner, checked against the counts before anything is printed
    try:
        tables = [read_skew(path) for path in args.skew]
        figure = signoff_skew(args.signoff, args.def_path) if args.signoff else None
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("clock report: can't read the skew inputs: %s: %s" % (type(error).__name__, error))
    corners = [table["corner"] for table in tables]
    if len(set(corners)) != len(corners):
        sys.exit("clock report: corners given twice: %s" % " ".join(corners))
    for table in tables:
        for label, _ in DOMAINS:
            clock = CLOCKS[label]
            row = table["rows"].get(clock)
            if row is None:
                sys.exit("clock report: no register skew of %s at the %s corner" % (clock, table["corner"]))
            expected = counts.get((label, "gated"), 0) + counts.get((label, "free"), 0)
            if row["registers"] != expected:
                sys.exit("clock report: %d registers of %s timed at the %s corner, %d in the DEF"
                         % (row["registers"], clock, table["corner"], expected))

    print("%-6s %8s %8s" % ("clock", "gated", "free"))
    for label, pattern in DOMAINS:
        print("%-6s %8d %8d" % (label, counts.get((label, "gated"), 0), counts.get((label, "free"), 0)))
    print("%-6s %8d %8d" % ("all", sum(v for k, v in counts.items() if k[1] == "gated"),
                            sum(v for k, v in counts.items() if k[1] == "free")))
    print("clock gates %d, tree buffers and inverters %d" % (gates, len(tree)))
    if not tables:
        return

    print()
    if figure is not None:
        print("sign-off clock skew %.3f ns (clock_skew_ns of %s)" % (figure, args.signoff))
    print("register skew: flops only, clock gates and macros left out, mean of early and late arrival, "
          "against the tree step's %.3f ns bound" % args.bound)
    for table in tables:
        print("  %s corner: %s views, %s constraints, parasitics %s; left out %s"
              % (table["corner"], table["liberty"], table["mode"], table["parasitics"], table["left_out"]))
    print("%-9s %-6s %9s %9s %9s %9s %9s  %s" % ("clock", "corner", "registers", "earliest", "latest", "skew",
                                               "margin", "widest pair"))
    for label, _ in DOMAINS:
        for table in tables:
            row = table["rows"][CLOCKS[label]]
            margin = args.bound - row["skew"]
            print("%-9s %-6s %9d %9.3f %9.3f %9.3f %+9.3f  %s to %s%s"
                  % (CLOCKS[label], table["corner"], row["registers"], row["earliest"], row["latest"], row["skew"],
                     margin, row["from"], row["to"], "  over the bound" if margin < 0 else ""))


if __name__ == "__main__":
    main()
