#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import queue
import random
import re
import shutil
import signal
import statistics
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fault_check  # noqa: E402
import pattern_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORTS = ("A", "B")

FORCE_MODULE = """`timescale 1ns / 1ps
module bist_dout_force;
  int selected = -1;
  bit held = 1'b0;

  initial begin
    if ($test$plusargs("bist_dout_build")) begin
      $display("BIST DOUT build only");
      $finish;
    end
    if (!$value$plusargs("bist_dout_case=%%d", selected)) begin
      selected = -1;
    end
    $display("BIST DOUT case %%0d of %(cases)d", selected);
  end

  // the two pins change apart by a delta on the way from 00 to 11, so a value counts once it has
  // stood for 1 ns. the abort sweep drives pin 2 from the bench, so only values with both pins
  // left to the chip count
  logic [1:0] pins = 2'b11;

  always @(%(bench)s.gpio[3] or %(bench)s.gpio[2]) begin
    #1;
    if (%(bench)s.gpio[3:2] !== pins) begin
      pins = %(bench)s.gpio[3:2];
      if ((pins === 2'b01 || pins === 2'b10) && %(bench)s.gpio_drive[3:2] === 2'b00) begin
        $display("BIST DOUT result gpio[3:2] = %%b at %%0d ns", pins, $time);
      end
    end
  end

%(blocks)s
endmodule

bind %(bench)s bist_dout_force u_bist_dout_force ();
"""

# a net is held only while its macro's BIST enable is high: a read data bit stuck from the start
# spoils the functional reads on port B, and the bench then stops at its error limit before the
# memory test. the bench's own stuck bit of bist_fault is held around the test in the same way
CASE_BLOCK = """  // case %(case)d: %(instance)s %(port)s_DOUT[%(bit)d] at %(value)d
  always @(%(enable)s) begin
    if (selected == %(case)d && %(enable)s === 1'b1 && !held) begin
      held = 1'b1;
%(force)s      $strobe("BIST DOUT window %(case)d open at %%0d ns, net reads %%b", $time, %(net)s);
    end else if (selected == %(case)d && %(enable)s !== 1'b1 && held) begin
      held = 1'b0;
%(release)s      $display("BIST DOUT window %(case)d closed at %%0d ns", $time);
    end
  end
"""


def fail(message):
    sys.exit("bist dout check: %s" % message)


def connection_bits(text):
    """Nets of a pin's connection, most significant bit first; None for a bit without a net."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError("unclosed concatenation %r" % text[:60])
        text = text[1:-1]
    items = []
    position = 0
    while position < len(text):
        if text[position] in " \t\r\n,":
            position += 1
            continue
        if text[position] == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            name = text[position:end]
            select = re.match(r"\s*(\[\d+\])", text[end:])
            if select:
                name += " " + select.group(1)
                end += select.end()
            items.append(name)
            position = end
            continue
        end = text.find(",", position)
        end = len(text) if end < 0 else end
        item = text[position:end].strip()
        if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", item):
            items.append(item)
        elif re.fullmatch(r"1'[bB][01xXzZ]", item):
            items.append(None)
        else:
            raise ValueError("can't read %r as one bit" % item)
        position = end
    return items


def macro_widths(models):
    """Read data width of each two-port macro in the kit's models."""
    widths = {}
    for path in models:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
            ports = {}
            for port in PORTS:
                match = re.search(r"^\s*output\s*\[(\d+):(\d+)\]\s*%s_DOUT\s*;" % port, body, re.M)
                if match:
                    ports[port] = abs(int(match.group(1)) - int(match.group(2))) + 1
            if len(ports) == len(PORTS):
                widths[name] = ports
    return widths


def dout_nets(netlist, widths):
    """Every bit of every macro's A_DOUT and B_DOUT, with its net and the port's BIST enable net."""
    text = open(netlist).read()
    bits = []
    unconnected = []
    for match in fault_check.INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell not in widths:
            continue
        instance = name[1:] if name.startswith("\\") else name
        connections = dict(fault_check.CONNECTION.findall(match.group(3)))
        for port in PORTS:
            try:
                nets = connection_bits(connections.get("%s_DOUT" % port, ""))
                enable = connection_bits(connections.get("%s_BIST_EN" % port, ""))
            except ValueError as error:
                fail("%s %s: %s" % (instance, port, error))
            if len(enable) != 1 or enable[0] is None:
                fail("%s has no net on %s_BIST_EN" % (instance, port))
            width = widths[cell][port]
            if nets and len(nets) != width:
                fail("%s %s_DOUT has %d bits in the netlist, %d in the model" % (instance, port, len(nets), width))
            for bit in range(width):
                net = nets[width - 1 - bit] if nets else None
                record = {"instance": instance, "cell": cell, "port": port, "bit": bit, "net": net,
                          "enable": enable[0]}
                (bits if net else unconnected).append(record)
    return bits, unconnected


def draw(bits, count, seed):
    """One net of every macro and port first, then the rest at random from all others."""
    generator = random.Random(seed)
    groups = collections.defaultdict(list)
    for record in bits:
        groups[(record["instance"], record["port"])].append(record)
    if count < len(groups):
        fail("%d nets can't cover the %d ports of the macros" % (count, len(groups)))
    if count > len(bits):
        fail("only %d read data nets to draw %d from" % (len(bits), count))
    chosen = [generator.choice(groups[key]) for key in sorted(groups)]
    rest = [record for record in bits if record not in chosen]
    chosen += generator.sample(rest, count - len(chosen))
    return sorted(chosen, key=lambda record: (record["instance"], record["port"], record["bit"]))


def force_module(cases, bench, force):
    blocks = []
    for case in cases:
        net = "%s.%s" % (bench, fault_check.net_path(case["net"]))
        blocks.append(CASE_BLOCK % {
            "case": case["number"], "instance": case["instance"], "port": case["port"], "bit": case["bit"],
            "value": case["value"], "enable": "%s.%s" % (bench, fault_check.net_path(case["enable"])), "net": net,
            "force": "      force %s = 1'b%d;\n" % (net, case["value"]) if force else "",
            "release": "      release %s;\n" % net if force else ""})
    return FORCE_MODULE % {"cases": len(cases), "bench": bench, "blocks": "\n".join(blocks)}


def simulate(command, log, timeout, cpu=None):
    start = time.time()
    pin = None if cpu is None else (lambda: os.sched_setaffinity(0, {cpu}))
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True, preexec_fn=pin)
        except OSError as error:
            fail("can't start the simulator: %s" % error)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.time() - start


def judge(status, text, case):
    """Whether one run ended as it must (BIST pass for the control, fail for a forced net), and why."""
    if status is None:
        return False, "timed out"
    stopped = re.search(r"ERROR (watchdog)|(too many errors), stopping", text)
    if stopped:
        return False, "bench stopped: %s" % (stopped.group(1) or stopped.group(2))
    ends = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
    if len(ends) != 1:
        return False, "crash: exit %d, %d ends of the bench" % (status, len(ends))
    claimed = [line for line in text.splitlines() if line.startswith("BIST DOUT result")]
    results = [re.fullmatch(r"BIST DOUT result gpio\[3:2\] = ([01]{2}) at \d+ ns", line) for line in claimed]
    if not all(results):
        return False, "unparsed result line: %s" % claimed[results.index(None)]
    results = [match.group(1) for match in results]
    if len(results) != 1:
        return False, "%d BIST results" % len(results)
    shown = "gpio[3:2] %s, %s" % (results[0], {"10": "BIST pass", "01": "BIST fail"}[results[0]])
    messages = re.findall(r"ERROR memory test ends with gpio\[3:2\] = (\S+), (\S+) expected", text)
    errors = len(re.findall(r"^\[\d+ ns\] ERROR ", text, re.M))
    if case is None:
        if status == 0 and ends[0] == "PASS" and results == ["10"] and errors == 0:
            return True, shown
        return False, "%s, exit %d, BENCH %s, %d errors" % (shown, status, ends[0], errors)

    problems = []
    if results == ["01"] and ("01", "10") not in messages:
        problems.append("no bench message of the wrong result")
    if status != 1 or ends[0] != "FAIL":
        problems.append("exit %d, BENCH %s" % (status, ends[0]))
    windows = re.findall(r"^BIST DOUT window %d open at \d+ ns, net reads (\S+)" % case["number"], text, re.M)
    if not windows:
        problems.append("the BIST enable never rose")
    elif any(value != str(case["value"]) for value in windows):
        problems.append("net read %s while held" % ",".join(windows))
    return results == ["01"] and not problems, ", ".join([shown] + problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the chip")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {cache}; plusargs are added to it")
    parser.add_argument("--bench", default="porthole_tb", help="the testbench's top module")
    parser.add_argument("--bench-files", default="tb/porthole_tb.f")
    parser.add_argument("--test", default="bist")
    parser.add_argument("--count", type=int, default=20, help="read data nets drawn, each held at 0 and at 1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--timeout", type=float, default=600, help="seconds one simulation may take")
    # the bench wants the divided clocks within 10 ps of link_clk, so the flops keep the kit's zero delay
    parser.add_argument("--clock-to-q", type=float, default=0)
    parser.add_argument("--force-none", action="store_true",
                        help="bad input: build the same cases with no force in them, which must fail the check")
    args = parser.parse_args()

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    bench_list = os.path.join(ROOT, args.bench_files)
    for path in (netlist, bench_list):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    bench_files = [os.path.join(ROOT, line.strip()) for line in open(bench_list) if line.strip()]
    for path in bench_files:
        if not os.path.isfile(path):
            fail("missing %s" % path)

    # nets and sample
    models = pattern_sim.model_files(args.build, args.clock_to_q)
    widths = macro_widths([path for path in models if os.path.dirname(path) == pattern_sim.SRAM_MODELS])
    bits, unconnected = dout_nets(netlist, widths)
    if unconnected:
        for record in unconnected:
            print("%s %s_DOUT[%d] has no net" % (record["instance"], record["port"], record["bit"]))
        fail("%d read data pins without a net" % len(unconnected))
    macros = sorted({(record["instance"], record["cell"]) for record in bits})
    if not macros:
        fail("no two-port macro of the kit in %s" % netlist)
    for instance, cell in macros:
        print("%s %s: %s" % (instance, cell, ", ".join(
            "%s_DOUT %d nets" % (port, sum(1 for record in bits if record["instance"] == instance and record["port"] == port))
            for port in PORTS)))
    chosen = draw(bits, args.count, args.seed)
    print("%d of %d read data nets drawn, seed %d, each held at 0 and at 1" % (len(chosen), len(bits), args.seed))
    cases = [dict(record, value=value, number=2 * k + value) for k, record in enumerate(chosen) for value in (0, 1)]

    # one build for every run
    force_path = os.path.join(args.build, "bist_dout_force.sv")
    with open(force_path, "w") as out:
        out.write(force_module(cases, args.bench, not args.force_none))
    files = os.path.join(args.build, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(models + [netlist] + bench_files + [force_path]) + "\n")
    cache = os.path.join(args.build, "cache")
    shutil.rmtree(cache, ignore_errors=True)
    os.makedirs(cache)
    command = [word.format(files=files, top=args.bench, cache=cache) for word in args.simulator.split()]
    logs = os.path.join(args.build, "runs")
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    status, seconds = simulate(command + ["+bist_dout_build"], os.path.join(logs, "build.log"), args.timeout)
    text = open(os.path.join(logs, "build.log")).read()
    if status != 0 or "BIST DOUT build only" not in text:
        print("\n".join(text.splitlines()[-15:]))
        fail("the build ended with exit %s, see %s" % (status, os.path.join(logs, "build.log")))
    print("build: %.1f s" % seconds)

    # control first, then the forced runs side by side, each pinned to a cpu of its own
    cpus = queue.Queue()
    for cpu in sorted(os.sched_getaffinity(0))[:args.jobs]:
        cpus.put(cpu)
    if cpus.qsize() < args.jobs:
        fail("%d jobs on %d cpus" % (args.jobs, cpus.qsize()))

    def run(case):
        name = "control" if case is None else "case_%03d" % case["number"]
        plusargs = ["+test=%s" % args.test] + ([] if case is None else ["+bist_dout_case=%d" % case["number"]])
        log = os.path.join(logs, name + ".log")
        cpu = cpus.get()
        try:
            status, seconds = simulate(command + plusargs, log, args.timeout, cpu)
        finally:
            cpus.put(cpu)
        return judge(status, open(log, errors="replace").read(), case) + (seconds,)

    control_expected, control_result, control_seconds = run(None)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcome = list(pool.map(run, cases))

    # table
    rows = [("instance", "type", "port", "bit", "net", "value", "result")]
    for case, (expected, result, seconds) in zip(cases, outcome):
        rows.append((case["instance"], case["cell"], case["port"], str(case["bit"]), case["net"].lstrip("\\"),
                     str(case["value"]), result if expected else "WRONG: " + result))
    rows.append(("control", "", "", "", "", "none", control_result if control_expected else "WRONG: " + control_result))
    sizes = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = "\n".join("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows)
    print(table)
    with open(os.path.join(args.build, "table.txt"), "w") as out:
        out.write(table + "\n")

    caught = sum(1 for expected, result, seconds in outcome if expected)
    times = [seconds for expected, result, seconds in outcome] + [control_seconds]
    print("runs: %d, %.0f to %.0f s each (median %.0f), %d side by side"
          % (len(times), min(times), max(times), statistics.median(times), args.jobs))
    print("drawn nets cover %d macros of %d types on ports %s" % (
        len({case["instance"] for case in cases}), len({case["cell"] for case in cases}),
        " and ".join(sorted({case["port"] for case in cases}))))
    passed = caught == len(cases) and control_expected
    print("bist dout: %d of %d forced runs end in the BIST fail (%d nets, seed %d%s), control %s, %.0f s: %s"
          % (caught, len(cases), len(chosen), args.seed, ", no force applied" if args.force_none else "",
             "passes" if control_expected else "WRONG", time.time() - start,
             "PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
