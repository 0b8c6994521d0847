from collections import Counter, defaultdict

import numpy as np

from atpg.logic import variables
from atpg.sim import X

GROUPS = {
    "sram inputs": (
        "SRAM shadow logic, input side: every path from the site ends at an SRAM input pin",
        "an observation point on the SRAM inputs (or a test-mode bypass from the SRAM inputs to "
        "its outputs) makes these sites observable"),
    "sram outputs": (
        "SRAM shadow logic, output side: the site takes its value only from SRAM outputs, which "
        "read unknown",
        "a test-mode bypass that drives the SRAM outputs from scan cells (or from the SRAM "
        "inputs) makes these sites controllable"),
    "sram data": (
        "SRAM shadow logic: a test needs a known SRAM read value",
        "the same SRAM bypass in test mode gives the read data a known value"),
    "bidirectional": (
        "bidirectional pads that the tester never drives: a test needs a known value on their "
        "input side",
        "driving the bidirectional pins from the tester in capture"),
    "held": (
        "functional side of logic that held pins ({held}) select away in test mode, such as "
        "the reset and clock selects",
        "a test point that lets the patterns exercise the functional inputs of those selects"),
    "held constant": (
        "sites that the held pins ({held}; {clocks}) keep at the stuck value in test mode, such as "
        "the test_mode tree and the trees of the held clocks",
        "none for scan test: a functional test, or a test point on the trees of the held pins"),
    "clocks": (
        "logic behind the held clocks ({clocks}), ahead of the test-mode clock selects",
        "a capture procedure that pulses these clocks through their functional path"),
    "scan_en": (
        "paths that need scan enable high in a capture (scan enables of the clock gates and "
        "cells, scan data inputs)",
        "a capture with scan enable as a free input (launch-on-shift style) or an observation "
        "point on the scan enable tree"),
    "reset": (
        "paths that need the reset asserted together with a clock pulse",
        "a reset procedure that also pulses the clock"),
    "combined": (
        "blocked by more than one of the protocol's constraints at once",
        "no single change; each needs two of the changes above together"),
    "undecided": (
        "untestable under the protocol, with the unconstrained instance left undecided by the "
        "conflict budget",
        "a larger conflict budget decides whether they are redundant"),
    "shift unknown data": (
        "scan enable of a scan cell whose functional data reads unknown while shifting (SRAM "
        "read data registers): a stuck-at-0 scan enable makes the chain test read unknown",
        "a known value on the SRAM outputs in test mode (the SRAM bypass) lets the chain test "
        "see these faults"),
    "shift equal data": (
        "scan enable of a scan cell whose functional data equals its scan data while shifting "
        "(a register stitched right behind the register that feeds it, such as synchronizer "
        "stages)",
        "stitching such registers apart in the chains"),
    "shift other": (
        "scan path and scan enable tree sites that the chain test leaves undetected",
        "none found by the model; more chain test sequences than 0011 and its complement"),
    "redundant": (
        "redundant logic: no input values, with every pin free, give a difference",
        "none needed for test; the logic could be removed"),
    "aborted": (
        "aborted by the conflict budget",
        "a larger conflict budget"),
    "xblocked": (
        "a test found by the solver that the three-valued fault simulation does not confirm",
        "none known; a fault simulator with fewer unknowns"),
    "untargeted": (
        "never targeted",
        "a longer run"),
}


ESTIMATE = {
    "sram inputs": "model", "sram outputs": "model", "sram data": "all", "bidirectional": "all",
    "held": "all", "held constant": "bound", "clocks": "all", "scan_en": "all", "reset": "all", "shift unknown data": "bound",
    "shift equal data": "bound", "shift other": "none", "combined": "none", "undecided": "none",
    "redundant": "none", "aborted": "bound", "xblocked": "none", "untargeted": "bound",
}


def shift_cause(generator, number, data_values):
    model = generator.model
    fault = generator.faults[generator.representative[number]]
    instance, _, pin = fault.site.rpartition("/")
    entry = model.templates.get(instance)
    if entry is not None:
        cell = model.cells[entry[1].master]
        if cell.scan_pins and pin == cell.scan_pins.get("test_scan_enable") and fault.stuck == 0:
            data = [p for p in variables(cell.flop["next_state"]) if p not in cell.scan_pins.values()]
            values = [data_values[model.pins[(instance, p)]] for p in data]
            return "shift unknown data" if X in values else "shift equal data"
    return "shift other"


def write_lost(path, generator, rows, class_of):
    model, protocol = generator.model, generator.protocol
    values = generator.simulator.frame_inputs("shift")
    load = np.zeros(len(model.flops), dtype=np.uint8)
    for i, flop in enumerate(model.flops):
        chain = generator.chains[flop["chain"]]["name"]
        load[i] = int(generator.chain_loads[0][chain][flop["position"]])
    data_values = generator.simulator.good([(values, load)])[:, 0]

    cause_of = {}
    for number, status in enumerate(generator.status):
        kind, reason = status
        if kind in ("AU", "ND") or reason == "redundant":
            if reason == "shift":
                cause = shift_cause(generator, number, data_values)
            elif reason in ("aborted", "xblocked", "untargeted", "redundant"):
                cause = reason
            else:
                cause = generator.cause.get(number, "combined")
            cause_of[number] = cause

    collapsed = Counter(cause_of.values())
    uncollapsed = Counter()
    units = defaultdict(Counter)
    for row in rows:
        cause = cause_of.get(row[2])
        if cause is not None:
            uncollapsed[cause] += 1
            units[cause][row[6]] += 1

    held = ", ".join(f"{k} = {v}" for k, v in sorted(protocol.held.items()) if k not in model.clock_ports)
    clocks = ", ".join(f"{k} = {v}" for k, v in sorted(protocol.held.items()) if k in model.clock_ports)
    total = len(generator.status)
    detected = sum(1 for kind, _ in generator.status if kind == "DT")
    testable = total - sum(1 for kind, _ in generator.status if kind == "UD")
    lines = [f"Lost faults of {protocol.text.get('design', '')}: ATPG-untestable, not detected and "
             "redundant faults by cause", "",
             f"collapsed faults {total}, uncollapsed {len(rows)}, detected {detected} collapsed, "
             f"test coverage {100.0 * detected / testable:.3f}%", ""]
    for cause in sorted(collapsed, key=lambda c: (-uncollapsed[c], c)):
        description, change = GROUPS[cause]
        description = description.format(held=held or "none", clocks=clocks or "none")
        classes = Counter(generator.status[n] for n, c in cause_of.items() if c == cause)
        lines.append(f"{cause}: {uncollapsed[cause]} faults ({collapsed[cause]} collapsed)")
        lines.append(f"  cause: {description}")
        lines.append("  classes: " + ", ".join(f"{k} {r} {n}" for (k, r), n in sorted(classes.items())))
        top = ", ".join(f"{unit} {n}" for unit, n in units[cause].most_common(4))
        lines.append(f"  units: {top}")
        sites = sorted(f"{generator.faults[generator.representative[n]].site} "
                       f"{generator.faults[generator.representative[n]].stuck}"
                       for n, c in cause_of.items() if c == cause)
        lines.append(f"  sites, for example: {', '.join(sites[:3])}")
        lines.append(f"  change: {change}")
        estimate = ESTIMATE[cause]
        if estimate == "model":
            found = generator.recovered.get(cause, set())
            count = sum(1 for row in rows if row[2] in found)
            lines.append(f"  recovers: {count} faults ({len(found)} collapsed), those for which the "
                         "model finds a test with the change, which would give a test coverage of "
                         f"{100.0 * (detected + len(found)) / testable:.3f}%")
        elif estimate == "all":
            lines.append(f"  recovers: {uncollapsed[cause]} faults, each of which has a test in the model "
                         "once the constraint is lifted, which would give a test coverage of "
                         f"{100.0 * (detected + collapsed[cause]) / testable:.3f}%")
        elif estimate == "bound":
            lines.append(f"  recovers: up to {uncollapsed[cause]} faults, not checked in the model")
        else:
            lines.append("  recovers: none")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
