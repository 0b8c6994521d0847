#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import platform_path, read_lef, read_netlist  # noqa: E402

# first size estimate, in cells, by unit
PLAN = [
    ("descriptor FIFOs", 5000),
    ("SPI registers and status counters", 3000),
    ("framer and CRC", 2500),
    ("link egress", 2000),
    ("camera ingress", 2500),
    ("RMII receive and transmit", 3000),
    ("upstream deframer", 1800),
    ("queue manager", 2000),
    ("scheduler", 1500),
    ("I2S, I2C and GPIO", 2600),
    ("BIST", 1500),
    ("clocks, resets and pads", 300),
    ("hold delay cells", 600),
]

# instance paths by unit, the first match counts
UNITS = [
    (r"u_core\.u_downstream\.u_queue_manager\..*u_fifo\.", "descriptor FIFOs"),
    (r"u_core\.u_downstream\.u_queue_manager\.", "queue manager"),
    (r"u_core\.u_downstream\.u_scheduler\.", "scheduler"),
    (r"u_core\.u_downstream\.u_framer\.", "framer and CRC"),
    (r"u_core\.u_downstream\.", "queue manager"),
    (r"u_core\.u_registers\.", "SPI registers and status counters"),
    (r"u_core\.u_link_(fifo|egress)\.", "link egress"),
    (r"u_core\.u_video_ingress\.", "camera ingress"),
    (r"u_core\.u_eth_ingress\.", "RMII receive and transmit"),
    (r"u_core\.u_upstream\.u_(tx_reader|tx_fifo|rmii_tx)\.", "RMII receive and transmit"),
    (r"u_core\.u_upstream\.u_(executor|i2c)\.", "I2S, I2C and GPIO"),
    (r"u_core\.u_upstream\.", "upstream deframer"),
    (r"u_core\.u_(audio_ingress|event_ingress|spi_sync|i2s_sync|idle_high_sync|gpio_sync)\.",
     "I2S, I2C and GPIO"),
    (r"u_core\.u_mbist\.", "BIST"),
    (r"u_core\.u_sram_\w+\.", "SRAM capture registers"),
    (r"u_core\.u_(clocks_resets|scan_tap_\d+)\.", "clocks, resets and pads"),
    (r"u_core\.", "core wiring"),
]
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|sdfbbp|dl|slgcp|lgcp)")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, sites = read_lef([platform_path("sg13g2_stdcell.lef")])
    instances = read_netlist(args.netlist)
    depth = re.search(r"DESC_DEPTH\s*=\s*(\d+)", open(args.package).read()).group(1)

    # registers, macros and kept cells carry their unit in their names; logic cells take the unit
    # of most of their readers, and failing that of most of their drivers
    drivers = {}
    readers = collections.defaultdict(list)
    label = {}
    logic = []
    for index, (master, name, connections) in enumerate(instances):
        if master not in masters:
            continue
        for pin, nets in connections.items():
            output = pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
            for net in nets:
                if output:
                    drivers[net] = index
                else:
                    readers[net].append(index)
        unit = unit_of(name)
        if unit and (SEQUENTIAL.match(master) or not name.startswith("_")):
            label[index] = unit
        else:
            logic.append(index)

    outputs = {index: [net for pin, nets in instances[index][2].items()
                       if pin in ("X", "Y", "L_HI", "L_LO") for net in nets] for index in logic}
    inputs = {index: [net for pin, nets in instances[index][2].items()
                      if pin not in ("X", "Y", "L_HI", "L_LO") for net in nets] for index in logic}
    for neighbours in ("readers", "drivers"):
        changed = True
        while changed:
            changed = False
            for index in logic:
                if index in label:
                    continue
                if neighbours == "readers":
                    near = [label[r] for net in outputs[index] for r in readers[net] if r in label]
                else:
                    near = [label[drivers[net]] for net in inputs[index]
                            if net in drivers and drivers[net] in label]
                if near:
                    label[index] = collections.Counter(near).most_common(1)[0][0]
                    changed = True

    counts = collections.Counter()
    for index, (master, name, connections) in enumerate(instances):
        if master in masters:
            counts[label.get(index, "core wiring")] += 1
        elif master.startswith("sg13g2_IOPad"):
            counts["clocks, resets and pads"] += 1
    planned = dict(PLAN)
    rows = [(unit, planned.get(unit), counts.get(unit, 0))
            for unit in [u for u, n in PLAN] + sorted(set(counts) - set(planned))]
    width = max(len(unit) for unit, plan, count in rows)
    with open(args.out, "w") as report:
        report.write("DESC_DEPTH %s, netlist %s\n" % (depth, args.netlist))
        report.write("registers and kept cells count by name, logic cells with the registers they "
                     "feed\n\n")
        report.write("%-*s %8s %8s %8s\n" % (width, "unit", "plan", "cells", "ratio"))
        for unit, plan, count in rows:
            ratio = "%.2f" % (count / plan) if plan else "-"
            report.write("%-*s %8s %8d %8s\n" % (width, unit, plan if plan else "-", count, ratio))
        total_plan = sum(planned.values())
        total = sum(counts.values())
        report.write("%-*s %8d %8d %8.2f\n" % (width, "total", total_plan, total, total / total_plan))
    print(open(args.out).read())


if __name__ == "__main__":
    main()
