import json
import re
import tomllib
from collections import Counter
from dataclasses import dataclass


def wildcard(pattern):
    return re.compile("".join(".*" if c == "*" else re.escape(c) for c in pattern) + r"\Z")


def matching(patterns, names):
    compiled = [wildcard(p) for p in patterns]
    return [n for n in names if any(c.match(n) for c in compiled)]


@dataclass
class Protocol:
    text: dict
    clock: str
    held: dict
    scan_enable: str
    reset: str
    reset_active: int
    setup_reset_cycles: int
    setup_release_cycles: int
    free: list
    bidirectional: list
    strobed: list
    masked: list
    macro_patterns: list
    chain_test: str
    period_ns: float
    capture_drive: bool = False

    def is_macro(self, master):
        return any(wildcard(p).match(master) for p in self.macro_patterns)


def read_protocol(path, inputs, outputs, bidirectional):
    with open(path, "rb") as handle:
        text = tomllib.load(handle)
    held = {name: int(value) for name, value in text.get("held", {}).items()}
    control = text["control"]
    strobe = text.get("strobe", {})
    protocol = Protocol(
        text=text,
        clock=text["timing"]["clock"],
        held=held,
        scan_enable=control["scan_enable"],
        reset=control["reset"],
        reset_active=int(control.get("reset_active", 0)),
        setup_reset_cycles=int(text.get("setup", {}).get("reset_cycles", 0)),
        setup_release_cycles=int(text.get("setup", {}).get("release_cycles", 0)),
        free=matching(text.get("free", {}).get("inputs", []), inputs),
        bidirectional=matching(text.get("bidirectional", {}).get("pins", []), bidirectional),
        strobed=matching(strobe.get("capture", []), outputs + bidirectional),
        masked=matching(strobe.get("masked", []), outputs + bidirectional),
        macro_patterns=text.get("macros", {}).get("cells", []),
        chain_test=text.get("patterns", {}).get("chain_test", "0011"),
        period_ns=float(text["timing"]["period_ns"]),
        capture_drive=bool(text.get("bidirectional", {}).get("capture_drive", False)),
    )

    named = set(held) | {protocol.clock, protocol.scan_enable, protocol.reset} | set(protocol.free)
    missing = sorted(named - set(inputs))
    if missing:
        raise ValueError(f"protocol names pins that are not inputs: {', '.join(missing)}")
    loose = sorted(set(inputs) - named)
    if loose:
        raise ValueError(f"inputs that the protocol neither holds nor frees: {', '.join(loose)}")
    return protocol


def normal_name(name):
    return name.replace("\\", "")


def read_chains(path):
    with open(path) as handle:
        record = json.load(handle)
    chains = []
    for entry in record["chains"]:
        chains.append({
            "name": str(entry["chain"]),
            "scan_in": entry["scan_in"],
            "scan_out": entry["scan_out"],
            "cells": [normal_name(r) for r in entry["registers"]],
        })
    return chains


def count_components(path):
    counts = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    counts[fields[2]] += 1
    return counts
