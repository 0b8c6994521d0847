#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import csv
import json
import os
import random
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import pattern_sim  # noqa: E402
from atpg import stil  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit("fault check: %s" % message)


def pin_directions(files):
    directions = {}
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                               body, re.M):
                for pin in names.replace(" ", "").replace("\t", "").replace("\n", "").split(","):
                    pins[pin] = direction
    return directions


def net_path(text):
    return "dut.%s" % (text + " " if text.startswith("\\") else text)


def prepare_netlist(netlist, faults, directions, path):
    """Gives each faulted input pin a wire of its own, so that a force reaches that pin alone."""
    text = open(netlist).read()
    wanted = {}
    for fault in faults:
        if "/" in fault["site"]:
            instance, pin = fault["site"].rsplit("/", 1)
            wanted.setdefault(instance, set()).add(pin)

    found = {}
    pieces = []
    position = 0
    wires = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell == "module":
            continue
        plain = name[1:] if name.startswith("\\") else name
        if plain not in wanted:
            continue
        connections = dict(CONNECTION.findall(match.group(3)))
        body = match.group(3)
        for pin in sorted(wanted[plain]):
            direction = directions.get(cell, {}).get(pin)
            net = connections.get(pin, "")
            if direction is None:
                fail("%s has no pin %s in the cell models" % (cell, pin))
            if direction == "input" and net:
                wire = "fault_pin_%d" % len(wires)
                wires.append((wire, net + (" " if net.startswith("\\") else "")))
                body = re.sub(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), ".%s(%s)" % (pin, wire), body, count=1)
                found[(plain, pin)] = "dut.%s" % wire
            elif net:
                found[(plain, pin)] = net_path(net)
        pieces.append(text[position:match.start(3)])
        pieces.append(body)
        position = match.end(3)
    pieces.append(text[position:])
    text = "".join(pieces)

    end = text.rindex("endmodule")
    declarations = "".join(" wire %s;\n assign %s = %s;\n" % (wire, wire, net) for wire, net in wires)
    with open(path, "w") as out:
        out.write(text[:end] + declarations + text[end:])
    return found


def explain(run, faults, build):
    listing = os.path.join(build, "faults.txt")
    with open(listing, "w") as out:
        out.write("".join("%s %s\n" % (fault["site"], fault["stuck"]) for fault in faults))
    log = os.path.join(build, "explain.jsonl")
    with open(log, "w") as out:
        status = subprocess.run([sys.executable, "-m", "atpg", "explain", "--run", run, "--faults", listing],
                                stdout=out, stderr=subprocess.PIPE, text=True,
                                cwd=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if status.returncode != 0:
        fail("explain ended with exit %d: %s" % (status.returncode, status.stderr[-2000:]))
    answers = {}
    for line in open(log):
        if line.strip():
            record = json.loads(line)
            answers[(record["site"], str(record["stuck"]))] = record
    return answers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the generator's output folder")
    parser.add_argument("--stil", help="defaults to porthole.stil in the run")
    parser.add_argument("--protocol", default="atpg/protocol.toml")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="porthole")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--simulator-low", required=True, help="the same command with every flop starting at 0")
    parser.add_argument("--simulator-high", required=True, help="the same command with every flop starting at 1")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--readback-count", type=int, default=0,
                        help="faults drawn besides --count among those that a read-back pattern detects")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--clock-to-q", type=float, default=0.1)
    parser.add_argument("--explained", help="saved output of the generator's explain for these faults")
    parser.add_argument("--without-force", action="store_true",
                        help="bad input: simulate the drawn faults without injecting them")
    args = parser.parse_args()
    args.sdf = None

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    stil_path = args.stil or os.path.join(args.run, "porthole.stil")
    faults_path = os.path.join(args.run, "faults.csv")
    for path in (stil_path, faults_path, args.protocol, args.netlist):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    patterns = stil.read(stil_path)
    with open(args.protocol, "rb") as handle:
        protocol = tomllib.load(handle)
    by_index = {pattern["index"]: pattern for pattern in patterns["patterns"]}

    # draw
    with open(faults_path) as handle:
        detected = sorted((row for row in csv.DictReader(handle) if row["class"] == "DT"),
                          key=lambda row: (row["site"], row["stuck"]))
    if len(detected) < args.count:
        fail("only %d detected faults to draw %d from" % (len(detected), args.count))
    draw = random.Random(args.seed)
    drawn = draw.sample(detected, args.count)
    print("%d faults drawn from %d detected, seed %d" % (len(drawn), len(detected), args.seed))

    # faults of read-back patterns, which a draw over all detected faults may miss
    if args.readback_count:
        taken = {id(row) for row in drawn}
        readback = [row for row in detected if id(row) not in taken and row["pattern"].isdigit()
                    and by_index.get(int(row["pattern"]), {}).get("kind") == "readback"]
        if len(readback) < args.readback_count:
            fail("only %d more detected faults name a read-back pattern, to draw %d from"
                 % (len(readback), args.readback_count))
        drawn += draw.sample(readback, args.readback_count)
        print("%d faults drawn from the %d more that read-back patterns detect"
              % (args.readback_count, len(readback)))
    drawn.sort(key=lambda row: (row["site"], row["stuck"]))
    if args.explained:
        answers = {(record["site"], str(record["stuck"])): record
                   for record in map(json.loads, filter(str.strip, open(args.explained)))}
    else:
        answers = explain(args.run, drawn, args.build)

    models = pattern_sim.model_files(args.build, args.clock_to_q)
    directions = pin_directions([path for path in models if path.endswith(".v")])
    netlist = os.path.join(args.build, "faulted_netlist.v")
    targets = prepare_netlist(args.netlist, drawn, directions, netlist)
    ports = pattern_sim.port_declarations(netlist, args.top)

    def check(number, fault):
        key = (fault["site"], fault["stuck"])
        answer = answers.get(key)
        if answer is None:
            return "no explanation", None, set(), set()
        if "/" in fault["site"]:
            instance, pin = fault["site"].rsplit("/", 1)
            target = targets.get((instance, pin))
        else:
            target = net_path(fault["site"])
        if target is None:
            return "pin not found in the netlist", answer, set(), set()
        pattern = int(answer["pattern"])
        if pattern not in by_index:
            return "pattern %d not in the STIL" % pattern, answer, set(), set()
        selected = [by_index[index] for index in (sorted({0, 1, pattern}) if fault["reason"] == "chain" else [pattern])]
        force = "" if args.without_force else (
            "  initial begin\n    force %s = 1'b%s;\n  end\n" % (target, fault["stuck"]))

        # a fault that leaves flops holding their power-up value is detected only if the patterns
        # fail from all flops starting at 0 and from all starting at 1
        starts = [("", None)]
        if answer.get("power_up"):
            starts = [("_low", args.simulator_low), ("_high", args.simulator_high)]
        failing = []
        for suffix, simulator in starts:
            try:
                outcome = pattern_sim.simulate("fault_%03d%s" % (number, suffix), patterns, protocol, ports,
                                               selected, False, args, models, netlist=netlist, extra=force,
                                               shown=1000000, simulator=simulator)
            except SystemExit as error:
                return "simulation failed: %s" % error, answer, set(), set()
            failing.append({point for index, point, expected, read in outcome["mismatches"]
                            if index == pattern and read in ("0", "1")})
        named = set(answer["points"])
        if not all(failing):
            return "no failure", answer, named, set.union(*failing)
        if answer.get("power_up"):
            if named - set.intersection(*failing):
                return "named points that pass from one power-up value", answer, named, set.union(*failing)
            return ("match from either power-up value (%d points fail from 0, %d from 1)"
                    % (len(failing[0]), len(failing[1]))), answer, named, set.intersection(*failing)
        if not named:
            return "the generator names no point", answer, named, failing[0]
        if not named <= failing[0]:
            return "named points that pass", answer, named, failing[0]
        return ("match" if named == failing[0] else "match, more points fail"), answer, named, failing[0]

    results = [None] * len(drawn)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(check, number, fault): number for number, fault in enumerate(drawn)}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    table = os.path.join(args.build, "fault_check.txt")
    verdicts = collections.Counter()
    with open(table, "w") as out:
        for fault, (verdict, answer, named, failing) in zip(drawn, results):
            verdicts[re.sub(r" \(.*", "", verdict)] += 1
            out.write("%s sa%s %s pattern %s: %s (%d named, %d failing)\n"
                      % (fault["site"], fault["stuck"], fault["reason"],
                         answer["pattern"] if answer else "-", verdict, len(named), len(failing)))
            if not verdict.startswith("match"):
                print("DISAGREE %s sa%s (%s, pattern %s): %s; named %s; failing %s"
                      % (fault["site"], fault["stuck"], fault["reason"], answer["pattern"] if answer else "-",
                         verdict, sorted(named)[:5], sorted(failing)[:5]))
    reasons = {}
    for fault, (verdict, answer, named, failing) in zip(drawn, results):
        number = int(answer["pattern"]) if answer and str(answer["pattern"]).isdigit() else None
        kind = by_index[number]["kind"] if number in by_index else "unknown"
        for key in (fault["reason"], "%s patterns" % kind):
            reasons.setdefault(key, [0, 0])
            reasons[key][0] += 1
            reasons[key][1] += verdict.startswith("match")
    for reason, (count, matching) in sorted(reasons.items()):
        print("%s: %d of %d fail where the generator says" % (reason, matching, count))
    for verdict, count in sorted(verdicts.items()):
        print("%s: %d" % (verdict, count))
    print("table in %s, run time %.0f s" % (table, time.time() - start))
    agreed = all(verdict.startswith("match") for verdict, answer, named, failing in results)
    print("FAULTS PASS" if agreed else "FAULTS FAIL")
    if args.without_force:
        silent = sum(1 for verdict, answer, named, failing in results if verdict == "no failure")
        print("without their forces, %d of %d faults show no failure%s"
              % (silent, len(results), ", as they must" if silent == len(results) else ""))
        sys.exit(0 if silent == len(results) else 1)
    sys.exit(0 if agreed else 1)


if __name__ == "__main__":
    main()
