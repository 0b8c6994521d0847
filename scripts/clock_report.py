#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from check_targets import KIT, PLATFORM, read_def, read_lef

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GATE = "sg13g2_slgcp_1"
PASS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DOMAINS = [("core", re.compile(r"^u_pad_core_clk$")), ("pix", re.compile(r"u_pix_mux\.")),
           ("link", re.compile(r"u_link_mux\.")), ("ref", re.compile(r"u_ref_mux\."))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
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
    print("%-6s %8s %8s" % ("clock", "gated", "free"))
    for label, pattern in DOMAINS:
        print("%-6s %8d %8d" % (label, counts.get((label, "gated"), 0), counts.get((label, "free"), 0)))
    print("%-6s %8d %8d" % ("all", sum(v for k, v in counts.items() if k[1] == "gated"),
                            sum(v for k, v in counts.items() if k[1] == "free")))
    print("clock gates %d, tree buffers and inverters %d" % (gates, len(tree)))


if __name__ == "__main__":
    main()
