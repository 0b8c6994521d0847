#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(os.path.realpath(os.environ.get("PDK_ROOT", "/opt/pdk")), "ihp-sg13g2", "libs.ref",
                       "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
FRAMES = ("capture", "reset")


def job_file(folder, frame, budget):
    constants = ", ".join(f"{name}: {value}" for name, value in frame["constants"].items())
    lines = [
        "input_paths: [in/good.v, in/faulty.v]",
        "verilog_design1_top: frame",
        "verilog_design2_top: frame",
        f"liberty_files: [{LIBERTY}]",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {budget}",
        "threads: 1",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(folder, budget):
    start = time.monotonic()
    for name in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    try:
        with open(os.path.join(folder, "eqcheck.out"), "w") as output:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=budget + 60).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return status, time.monotonic() - start


def outcome(folder, frame, status):
    report = {}
    if os.path.exists(os.path.join(folder, "report.json")):
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    verdict = report.get("verdict", "no report")
    comparison = report.get("comparison", {})
    if status == 0 and verdict == "EQUIVALENT":
        compared = comparison.get("compare_points_compared")
        skipped = sum(sum(design["compare_points"]["skipped"].values()) + design["compare_points"]["one_sided"]
                      + design["free_variables"]["one_sided"] for design in report.get("designs", []))
        if compared != frame["points"] or skipped:
            return "error", f"{compared} of {frame['points']} points compared, {skipped} skipped or one-sided"
        return "equal", f"equal at {compared} points"
    differences = comparison.get("differences", [])
    if status == 1 and verdict == "NOT-EQUIVALENT" and differences:
        return "different", "differs at " + ", ".join(difference["golden"] for difference in differences[:2])
    return "error", f"exit {status}, {verdict}"


def judge(folder, results):
    with open(os.path.join(folder, "frame.json")) as handle:
        record = json.load(handle)
    name = f"{os.path.basename(folder)} {record['site']} sa{record['stuck']}"
    if "refused" in record:
        return False, f"REDUNDANCY PROOF FAIL {name}: no frame, {record['refused']}"
    parts = []
    kinds = []
    seconds = 0.0
    for kind in FRAMES:
        frame = record["frames"][kind]
        status, spent = results[os.path.join(folder, kind)]
        seconds += spent
        result, detail = outcome(os.path.join(folder, kind), frame, status)
        kinds.append(result)
        parts.append(f"{kind} {detail} ({frame['cells']} cells, {frame['points']} points in the {frame['scope']})")
    line = f"{name}: {'; '.join(parts)}; {seconds:.1f} s"
    if "error" in kinds:
        good = False
    elif record["expect"] == "equal":
        good = all(result == "equal" for result in kinds)
    else:
        good = "different" in kinds
    verdict = "PASS" if good else "FAIL"
    return good, f"REDUNDANCY PROOF {verdict} {line}; expected {record['expect']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--protocol", default=os.path.join(ROOT, "atpg", "protocol.toml"))
    parser.add_argument("--chains")
    parser.add_argument("--faults")
    parser.add_argument("--select")
    parser.add_argument("--count", type=int, default=0)
    parser.add_argument("--least", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=300)
    parser.add_argument("--whole", action="store_true")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the checker refuses paths through symbolic links
    out = os.path.realpath(arguments.out)
    chains = arguments.chains
    if not chains:
        with open(arguments.protocol, "rb") as handle:
            chains = os.path.join(ROOT, tomllib.load(handle)["chains"]["record"])
    start = time.monotonic()
    command = [sys.executable, os.path.join(ROOT, "scripts", "redundancy_frames.py"), "--netlist", arguments.netlist,
               "--protocol", arguments.protocol, "--chains", chains, "--out", out]
    if arguments.select:
        command += ["--select", arguments.select, "--count", str(arguments.count), "--least", str(arguments.least),
                    "--seed", str(arguments.seed)]
    elif arguments.faults:
        command += ["--faults", arguments.faults]
    else:
        print("REDUNDANCY PROOF FAIL: give --faults or --select")
        return 1
    if arguments.whole:
        command.append("--whole")
    if subprocess.run(command).returncode != 0:
        print("REDUNDANCY PROOF FAIL: the frames were not written")
        return 1
    with open(os.path.join(out, "jobs.txt")) as handle:
        folders = handle.read().split()

    # one thread a job, as many jobs at once as threads
    runnable = []
    for folder in folders:
        with open(os.path.join(folder, "frame.json")) as handle:
            record = json.load(handle)
        for kind in FRAMES if "refused" not in record else ():
            job_file(os.path.join(folder, kind), record["frames"][kind], arguments.budget)
            runnable.append(os.path.join(folder, kind))
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = dict(zip(runnable, pool.map(lambda folder: prove(folder, arguments.budget), runnable)))

    passed = 0
    lines = []
    for folder in folders:
        good, line = judge(folder, results)
        passed += good
        lines.append(line)
        print(line)
    summary = (f"redundancy proofs: {passed} passed, {len(folders) - passed} failed, "
               f"{time.monotonic() - start:.0f} s at {arguments.threads} threads")
    print(summary)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    return 0 if passed == len(folders) else 1


if __name__ == "__main__":
    sys.exit(main())
