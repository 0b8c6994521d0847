import json
import subprocess
import sys
from pathlib import Path

import reference

ROOT = Path(__file__).resolve().parents[2]


def label(fault):
    return f"{reference.fault_name(fault[0])} sa{fault[1]}"


def fault_list(run, model):
    mine = set(model.faults.faults)
    theirs = set(run.faults)
    return sorted(map(label, theirs - mine)), sorted(map(label, mine - theirs))


def partition(run):
    classes = {}
    for fault, row in run.faults.items():
        classes.setdefault(row["class_id"], set()).add(fault)
    return sorted(sorted(members) for members in classes.values())


def misclassified(run, model):
    wrong = []
    for fault in model.faults.faults:
        row = run.faults[fault]
        accepted = model.accepted(fault)
        if (row["class"], row["reason"]) not in accepted:
            wrong.append((label(fault), row["class"], row["reason"], sorted(accepted)))
    return wrong


def chain_loads(run):
    first, second = run.patterns["patterns"][0], run.patterns["patterns"][1]
    return first["load"], second["load"]


def wrong_detections(run, model):
    design = model.design
    patterns = run.patterns["patterns"]
    detected = [f for f in model.faults.faults if run.faults[f]["class"] == "DT"]
    chain = reference.chain_detects(design, chain_loads(run), detected)
    wrong = []
    for fault in detected:
        row = run.faults[fault]
        index = row["pattern"]
        if index is None or not 0 <= index < len(patterns):
            wrong.append((label(fault), "no detecting pattern", index))
            continue
        kind = patterns[index]["kind"]
        if row["reason"] == "chain":
            if kind != "chain_test" or chain[fault] is None:
                wrong.append((label(fault), "chain test does not detect it", index))
            continue
        if kind != row["reason"]:
            wrong.append((label(fault), f"pattern {index} is a {kind} pattern", row["reason"]))
            continue
        if not reference.pattern_detects(design, patterns[index], fault):
            wrong.append((label(fault), "pattern does not detect it", index))
            continue
        earlier = [i for i in range(2, index) if reference.pattern_detects(design, patterns[i], fault)]
        if earlier:
            wrong.append((label(fault), "an earlier pattern detects it", earlier[0]))
    return wrong


def not_detected_but_caught(run, model):
    # faults the generator leaves undetected although one of its own patterns detects them
    design = model.design
    patterns = run.patterns["patterns"][2:]
    caught = []
    for fault in model.faults.faults:
        row = run.faults[fault]
        if row["class"] == "DT" or row["reason"] == "shift":
            continue
        for pattern in patterns:
            if reference.pattern_detects(design, pattern, fault):
                caught.append((label(fault), row["class"], row["reason"], pattern["index"]))
                break
    return caught


def response_mismatches(run, model):
    design = model.design
    wrong = []
    for pattern in run.patterns["patterns"]:
        unload, outputs = reference.expected_response(design, pattern)
        if pattern["unload"] != unload:
            wrong.append((pattern["index"], "unload", pattern["unload"], unload))
        if pattern.get("outputs", {}) != outputs:
            wrong.append((pattern["index"], "outputs", pattern.get("outputs"), outputs))
    return wrong


def pattern_shape(run, model):
    design = model.design
    document = run.patterns
    problems = []
    if document["design"] != design.netlist.module:
        problems.append(("design", document["design"]))
    if document["shift_cycles"] != max(len(c["cells"]) for c in design.chains):
        problems.append(("shift_cycles", document["shift_cycles"]))
    chains = [{"name": c["name"], "scan_in": c["scan_in"], "scan_out": c["scan_out"], "cells": c["cells"]}
              for c in design.chains]
    if [{k: c[k] for k in ("name", "scan_in", "scan_out", "cells")} for c in document["chains"]] != chains:
        problems.append(("chains", document["chains"]))
    if sorted(document["inputs"]) != sorted(design.inputs):
        problems.append(("inputs", document["inputs"]))
    if sorted(document["outputs"]) != sorted(design.outputs):
        problems.append(("outputs", document["outputs"]))
    if sorted(document["bidirectional"]) != sorted(design.bidirectional):
        problems.append(("bidirectional", document["bidirectional"]))
    kinds = [p["kind"] for p in document["patterns"]]
    if kinds[:2] != ["chain_test", "chain_test"] or "chain_test" in kinds[2:]:
        problems.append(("kinds", kinds))
    for position, pattern in enumerate(document["patterns"]):
        if pattern["index"] != position:
            problems.append(("index", position, pattern["index"]))
        for chain in design.chains:
            text = pattern["load"][chain["name"]]
            if len(text) != len(chain["cells"]) or set(text) - set("01"):
                problems.append(("load", position, chain["name"], text))
        if pattern["kind"] == "capture":
            inputs = pattern["inputs"]
            if sorted(inputs) != sorted(design.inputs) or set(inputs.values()) - {"0", "1"}:
                problems.append(("inputs", position, inputs))
            for port, value in design.held.items():
                if inputs.get(port) != str(value):
                    problems.append(("held", position, port, inputs.get(port)))
            if inputs.get(design.scan_enable) != "0" or inputs.get(design.reset) != "1":
                problems.append(("controls", position, inputs.get(design.scan_enable), inputs.get(design.reset)))
    first, second = document["patterns"][0]["load"], document["patterns"][1]["load"]
    for chain in design.chains:
        flush = "".join("0011"[i % 4] for i in range(len(chain["cells"])))
        if first[chain["name"]] not in (flush, flush[::-1]):
            problems.append(("chain test", chain["name"], first[chain["name"]]))
        if any(a == b for a, b in zip(first[chain["name"]], second[chain["name"]])):
            problems.append(("chain test complement", chain["name"], second[chain["name"]]))
    return problems


def collapsed_counts(run):
    classes = {}
    for row in run.faults.values():
        classes[row["class_id"]] = row["class"]
    total = len(classes)
    detected = sum(1 for v in classes.values() if v == "DT")
    undetectable = sum(1 for v in classes.values() if v == "UD")
    return total, detected, undetectable


def explain(run, faults, path):
    path.write_text("".join(f"{reference.fault_name(site)} {stuck}\n" for site, stuck in faults))
    result = subprocess.run([sys.executable, "-m", "atpg", "explain", "--run", str(run.folder), "--faults", str(path)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr[-2000:]
    return [json.loads(line) for line in result.stdout.splitlines() if line.strip()]


def explain_mismatches(run, model, folder):
    faults = [f for f in model.faults.faults if run.faults[f]["reason"] in ("capture", "reset")]
    faults += [f for f in model.faults.faults if run.faults[f]["class"] != "DT"][:5]
    lines = explain(run, faults, folder / "faults.txt")
    wrong = []
    if len(lines) != len(faults):
        return [("lines", len(lines), len(faults))]
    for fault, line in zip(faults, lines):
        row = run.faults[fault]
        if (line["site"], line["stuck"]) != (reference.fault_name(fault[0]), fault[1]):
            wrong.append((label(fault), "order", line["site"], line["stuck"]))
            continue
        if line["pattern"] != row["pattern"]:
            wrong.append((label(fault), "pattern", line["pattern"], row["pattern"]))
            continue
        if row["pattern"] is None:
            if line["points"]:
                wrong.append((label(fault), "points", line["points"]))
            continue
        expected = reference.differing_points(model.design, run.patterns["patterns"][row["pattern"]], fault)
        if set(line["points"]) != expected:
            wrong.append((label(fault), "points", sorted(line["points"]), sorted(expected)))
    return wrong


def unsound(run, model):
    # claims that no proof backs, in designs with unknown sources whose classes are not all
    # decided exactly; a class's claim needs one member that bears it out
    design = model.design
    constants = reference.constant_pins(design)
    observed = reference.observed_pins(design) | design.macro_inputs
    strobed = set(design.strobed)

    def tied(fault):
        site, value = fault
        return constants.get(site) == (0 if design.is_clock_pin(*site) else value)

    def unused(fault):
        return not reference.reaches(design, fault[0], observed, strobed)

    wrong = []
    for members in model.faults.classes:
        row = run.faults[members[0]]
        kind, reason = row["class"], row["reason"]
        first = members[0]
        facts = model.verdicts[first][1]
        if kind in ("UD", "AU") and (facts["capture"] or facts["reset"]) and not facts["disturbs"]:
            wrong.append((label(first), kind, reason, "a protocol frame detects it"))
        elif (kind, reason) == ("UD", "tied") and not any(tied(f) for f in members):
            wrong.append((label(first), kind, reason, "no member constant at its stuck value"))
        elif (kind, reason) == ("UD", "unused") and not any(unused(f) for f in members):
            wrong.append((label(first), kind, reason, "every member reaches an observed point or macro pin"))
        elif (kind, reason) == ("UD", "redundant") and reference.binary_detects(design, first):
            wrong.append((label(first), kind, reason, "detected with every input and unknown free"))
        elif (kind, reason) == ("AU", "protocol") and not reference.binary_detects(design, first):
            wrong.append((label(first), kind, reason, "not detected even with every input free"))
        elif (kind, reason) == ("AU", "macro") and not any(reference.macro_shadow(design, f[0]) for f in members):
            if not reference.binary_detects(design, first, protocol=True):
                wrong.append((label(first), kind, reason, "not in a macro's shadow, and known macro outputs would not help"))
        elif (kind, reason) == ("ND", "aborted"):
            wrong.append((label(first), kind, reason, "aborted on a tiny design"))
    return wrong
