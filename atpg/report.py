import csv
import hashlib
import json
from collections import Counter, defaultdict

import numpy as np

from atpg.sim import ONE, ZERO

EXPECT = {ZERO: "L", ONE: "H"}
CLASSES = ("DT", "UD", "AU", "ND")
REASONS = {
    "DT": ("chain", "capture", "reset", "readback"),
    "UD": ("tied", "unused", "redundant"),
    "AU": ("protocol", "macro"),
    "ND": ("aborted", "shift", "xblocked", "untargeted"),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def loads_of(model, chains, load):
    text = {c["name"]: ["0"] * len(c["cells"]) for c in chains}
    for value, flop in zip(load.tolist(), model.flops):
        text[chains[flop["chain"]]["name"]][flop["position"]] = str(value)
    return {name: "".join(bits) for name, bits in text.items()}


def pattern_records(generator, netlist):
    model, simulator, chains = generator.model, generator.simulator, generator.chains
    records = []
    for number, load in enumerate(generator.chain_loads):
        records.append({"index": number, "kind": "chain_test", "load": load, "inputs": {},
                        "outputs": {}, "unload": {k: v.replace("0", "L").replace("1", "H")
                                                  for k, v in load.items()}})
    strobed = set(generator.protocol.strobed)
    ports = [bit for bit, d in netlist.port_bits if d != "input"]
    observed = {label[1]: k for k, label in enumerate(model.observed_label) if label[0] == "output"}
    inputs = [bit for bit, d in netlist.port_bits if d == "input"]
    patterns = generator.patterns
    for start in range(0, len(patterns), 64):
        block = patterns[start:start + 64]
        values = simulator.good([(p.inputs, p.load) for p in block])
        readback = [p for p in block if p.kind == "readback"]
        if readback:
            later = generator.readback_values(readback)
            column_of = {id(p): later[:, k] for k, p in enumerate(readback)}
            flops = generator.unrolled.model.flops
        for offset, pattern in enumerate(block):
            column = values[:, offset]
            cells = model.flops
            if pattern.kind == "readback":
                column, cells = column_of[id(pattern)], flops
            unload = {c["name"]: ["X"] * len(c["cells"]) for c in chains}
            for flop in cells:
                unload[chains[flop["chain"]]["name"]][flop["position"]] = EXPECT.get(column[flop["next"]], "X")
            outputs = {}
            if pattern.kind == "capture":
                for port in ports:
                    if port in strobed:
                        outputs[port] = EXPECT.get(column[model.observed[observed[port]]], "X")
                    else:
                        outputs[port] = "X"
            record = {
                "index": len(records),
                "kind": pattern.kind,
                "load": loads_of(model, chains, pattern.load),
                "inputs": {name: str(pattern.inputs[name]) for name in inputs},
                "outputs": outputs,
                "unload": {name: "".join(bits) for name, bits in unload.items()},
            }
            drive = {name: str(pattern.inputs[name]) for name in generator.protocol.bidirectional
                     if generator.protocol.capture_drive and pattern.inputs.get(name, 2) in (0, 1)}
            for name in drive:
                if name in record["outputs"]:
                    record["outputs"][name] = "X"
            if drive or pattern.kind == "readback":
                record["drive"] = drive
            if pattern.kind == "readback":
                record["pulses"] = generator.unrolled.pulses
                record["macros"] = generator.relied_macros(column)
            records.append(record)
    return records


def write_patterns(path, generator, netlist, design):
    chains = [{"name": c["name"], "scan_in": c["scan_in"], "scan_out": c["scan_out"], "cells": c["cells"]}
              for c in generator.chains]
    document = {
        "design": design,
        "shift_cycles": generator.shift_cycles,
        "chains": chains,
        "inputs": [bit for bit, d in netlist.port_bits if d == "input"],
        "outputs": [bit for bit, d in netlist.port_bits if d == "output"],
        "bidirectional": [bit for bit, d in netlist.port_bits if d == "inout"],
        "patterns": pattern_records(generator, netlist),
    }
    with open(path, "w") as handle:
        json.dump(document, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return document


def fault_rows(generator, class_of):
    faults = generator.faults
    rows = []
    for number, fault in enumerate(faults):
        k = int(class_of[number])
        kind, reason = generator.status[k]
        pattern = int(generator.pattern_of[k]) if kind == "DT" else ""
        rows.append((fault.site, fault.stuck, k, kind, reason, pattern, fault.unit))
    rows.sort(key=lambda r: (r[0], r[1]))
    return rows


def write_faults(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["site", "stuck", "class_id", "class", "reason", "pattern", "unit"])
        writer.writerows(rows)


def counts(items):
    by_class = Counter(kind for kind, _ in items)
    by_reason = Counter(f"{kind} {reason}" for kind, reason in items)
    return ({k: by_class.get(k, 0) for k in CLASSES},
            {f"{k} {r}": by_reason.get(f"{k} {r}", 0) for k in CLASSES for r in REASONS[k]})


def coverage(by_class):
    total = sum(by_class.values())
    testable = total - by_class["UD"]
    return {
        "test_coverage": round(100.0 * by_class["DT"] / testable, 3) if testable else 0.0,
        "fault_coverage": round(100.0 * by_class["DT"] / total, 3) if total else 0.0,
    }


def summary(generator, rows, class_of, inputs, stil, physical, run_seconds, design):
    status = generator.status
    collapsed_class, collapsed_reason = counts(status)
    uncollapsed_class, uncollapsed_reason = counts([(r[3], r[4]) for r in rows])
    units = defaultdict(list)
    for r in rows:
        units[r[6]].append((r[3], r[4]))
    unit_table = {}
    for unit in sorted(units):
        by_class, _ = counts(units[unit])
        unit_table[unit] = {**by_class, **coverage(by_class)}

    kinds = Counter(p.kind for p in generator.patterns)
    patterns = {"chain_test": len(generator.chain_loads), "capture": kinds.get("capture", 0),
                "reset": kinds.get("reset", 0), "readback": kinds.get("readback", 0)}
    patterns["total"] = sum(patterns.values())
    protocol = generator.protocol
    setup = protocol.setup_reset_cycles + protocol.setup_release_cycles
    pulses = generator.unrolled.pulses if generator.unrolled else 0
    cycles = (setup + (patterns["total"] + 1) * generator.shift_cycles + kinds.get("capture", 0)
              + kinds.get("reset", 0) + pulses * kinds.get("readback", 0))
    rule = int(np.sum(generator.rule))
    clock_rule = int(np.sum(generator.rule & generator.model.clock[generator.nets]))
    return {
        "design": design,
        "inputs": inputs,
        "threads": generator.threads,
        "seed": generator.seed,
        "physical_only_cells": dict(sorted(physical.items())),
        "macros": dict(sorted(generator.model.macros.items())),
        "faults": {"uncollapsed": len(rows), "collapsed": len(status)},
        "classes": {"uncollapsed": uncollapsed_class, "collapsed": collapsed_class},
        "reasons": {"uncollapsed": uncollapsed_reason, "collapsed": collapsed_reason},
        "coverage": {"collapsed": coverage(collapsed_class), "uncollapsed": coverage(uncollapsed_class)},
        "chain_test_power_up_rule": {
            "collapsed": rule,
            "uncollapsed": int(sum(1 for n in range(len(class_of)) if generator.rule[class_of[n]])),
            "collapsed_on_clock_network": clock_rule,
            "collapsed_elsewhere": rule - clock_rule,
        },
        "units": unit_table,
        "patterns": patterns,
        "test_time": {"shift_mhz": round(1000.0 / protocol.period_ns, 3), "cycles": cycles,
                      "milliseconds": round(cycles * protocol.period_ns * 1e-6, 3)},
        "stil": stil,
        "run_seconds": round(run_seconds, 1),
    }


def write_json(path, document):
    with open(path, "w") as handle:
        json.dump(document, handle, indent=1, sort_keys=True)
        handle.write("\n")
