import csv
import json
from pathlib import Path

import numpy as np

from atpg.chain import ShiftPlan
from atpg.faults import fault_list, unit_map
from atpg.frames import Unrolled
from atpg.sim import X

SYMBOL = {"L": 0, "H": 1, "0": 0, "1": 1}


def point(label, chains):
    if label[0] == "cell":
        return f"chain {chains[label[1]]['name']} cell {label[2]}"
    return f"output {label[1]}"


def load_array(model, chains, load):
    values = np.zeros(len(model.flops), dtype=np.uint8)
    for i, flop in enumerate(model.flops):
        values[i] = int(load[chains[flop["chain"]]["name"]][flop["position"]])
    return values


def chain_points(simulator, protocol, chains, shift_cycles, patterns, fault, start):
    plan = ShiftPlan(simulator, chains, shift_cycles)
    plan.setup(protocol)
    first = len(plan.rows)
    chain_tests = [p for p in patterns if p["kind"] == "chain_test"]
    previous = None
    for pattern in chain_tests:
        plan.load_unload(pattern["load"], previous)
        previous = pattern["unload"]
    plan.load_unload(None, previous)
    rows, expected = plan.arrays()
    states = len(simulator.model.flops)
    trace = simulator.engine.shift_trace(rows, np.full(states, start, dtype=np.uint8), plan.compare,
                                         fault.net, fault.forced)
    points = []
    for cycle, chain_index in np.argwhere((expected != X) & (trace != X) & (trace != expected)):
        window = (cycle - first) // shift_cycles - 1
        step = (cycle - first) % shift_cycles
        length = len(chains[chain_index]["cells"])
        points.append((int(window), f"chain {chains[chain_index]['name']} cell {length - 1 - step}"))
    return points


def explain(arguments, load_design, simulator_class):
    folder = Path(arguments.run)
    summary = json.loads((folder / "summary.json").read_text())
    patterns = json.loads((folder / "patterns.json").read_text())
    sources = summary["inputs"]
    cells, netlist, protocol, chains, model = load_design(
        sources["netlist"]["path"], [entry["path"] for entry in sources["liberty"]],
        sources["chains"]["path"], sources["protocol"]["path"])
    simulator = simulator_class(model, protocol, summary["threads"])
    faults, _ = fault_list(model, unit_map(model, netlist))
    by_site = {(f.site, f.stuck): f for f in faults}
    pulsed = {}
    with open(folder / "faults.csv") as handle:
        records = {(row["site"], int(row["stuck"])): row for row in csv.DictReader(handle)}

    for line in Path(arguments.faults).read_text().splitlines():
        if not line.strip():
            continue
        site, stuck = line.split()
        key = (site, int(stuck))
        result = {"site": site, "stuck": int(stuck)}
        if key not in by_site:
            result["error"] = "no such fault"
            print(json.dumps(result))
            continue
        fault = by_site[key]
        record = records[key]
        result.update({"class": record["class"], "reason": record["reason"]})
        if record["class"] != "DT":
            result["pattern"] = None
            result["points"] = []
            print(json.dumps(result))
            continue
        number = int(record["pattern"])
        pattern = patterns["patterns"][number]
        result["pattern"] = number
        if pattern["kind"] == "chain_test":
            found = chain_points(simulator, protocol, chains, patterns["shift_cycles"],
                                 patterns["patterns"], fault, X)
            if not found:
                result["power_up"] = "detected from all zeros and from all ones"
                low = chain_points(simulator, protocol, chains, patterns["shift_cycles"],
                                   patterns["patterns"], fault, 0)
                high = set(chain_points(simulator, protocol, chains, patterns["shift_cycles"],
                                        patterns["patterns"], fault, 1))
                found = [p for p in low if p in high]
            result["points"] = [text for window, text in found if window == number]
        else:
            inputs = {name: int(value) for name, value in pattern["inputs"].items()}
            if protocol.capture_drive:
                for name in protocol.bidirectional:
                    inputs[name] = int(pattern.get("drive", {}).get(name, X))
            load = load_array(model, chains, pattern["load"])
            engine, labels = simulator, model.observed_label
            if pattern["kind"] == "readback":
                if pattern["pulses"] not in pulsed:
                    unrolled = Unrolled(model, chains, protocol, simulator, pattern["pulses"])
                    pulsed[pattern["pulses"]] = simulator_class(unrolled.model, protocol, summary["threads"])
                    pulsed[pattern["pulses"]].engine.set_copies(pattern["pulses"], model.nets)
                engine = pulsed[pattern["pulses"]]
                labels = engine.model.observed_label
            indices = engine.differences((inputs, load), pattern["kind"] == "capture", fault.net, fault.forced)
            result["points"] = [point(labels[k], chains) for k in indices.tolist()]
        print(json.dumps(result))
