import argparse
import sys
import time
from pathlib import Path

from atpg import report
from atpg.design import count_components, read_chains, read_protocol
from atpg.explain import explain
from atpg.faults import collapse, fault_list, structural_classes, unit_map
from atpg.generate import Generator
from atpg.liberty import read_liberty
from atpg.lost import write_lost
from atpg.model import build_model
from atpg.sim import Simulator
from atpg.verilog import read_verilog


STARTED = time.monotonic()


def log(message):
    print(f"atpg: {time.monotonic() - STARTED:6.1f} s  {message}", file=sys.stderr, flush=True)


def load_design(netlist_path, liberty_paths, chains_path, protocol_path):
    cells = read_liberty(liberty_paths)
    netlist = read_verilog(netlist_path)
    inputs = [b for b, d in netlist.port_bits if d == "input"]
    outputs = [b for b, d in netlist.port_bits if d == "output"]
    bidirectional = [b for b, d in netlist.port_bits if d == "inout"]
    protocol = read_protocol(protocol_path, inputs, outputs, bidirectional)
    chains = read_chains(chains_path)
    model = build_model(netlist, cells, protocol, chains)
    return cells, netlist, protocol, chains, model


def physical_counts(def_path, cells, model):
    counts = {}
    for master, count in sorted(count_components(def_path).items()):
        cell = cells.get(master)
        if cell is None or cell.physical:
            counts[master] = count
    return counts


def run(arguments):
    started = time.monotonic()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells, netlist, protocol, chains, model = load_design(
        arguments.netlist, arguments.liberty, arguments.chains, arguments.protocol)
    log(f"model: {model.nets} nets, {len(model.op)} gates, {len(model.flops)} scan cells")

    faults, index = fault_list(model, unit_map(model, netlist))
    class_of, representative = collapse(model, faults, index)
    simulator = Simulator(model, protocol, arguments.threads)
    constants = simulator.constants(protocol.held)
    structural = structural_classes(model, faults, representative, constants, simulator.constants({}))
    log(f"faults: {len(faults)}, collapsed to {len(representative)} classes")

    generator = Generator(model, protocol, chains, simulator, faults, representative, structural,
                          arguments.seed, arguments.threads, log)
    generator.run()

    design = protocol.text.get("design", netlist.module)
    patterns = report.write_patterns(out / "patterns.json", generator, netlist, design)
    rows = report.fault_rows(generator, class_of)
    report.write_faults(out / "faults.csv", rows)

    from atpg import stil
    stil_path = out / f"{design}.stil"
    stil.write(patterns, protocol.text, stil_path)
    stil_record = {"file": stil_path.name, "sha256": report.sha256(stil_path),
                   "bytes": stil_path.stat().st_size}

    inputs = {
        "netlist": {"path": arguments.netlist, "sha256": report.sha256(arguments.netlist)},
        "def": {"path": arguments.def_path, "sha256": report.sha256(arguments.def_path)},
        "liberty": [{"path": p, "sha256": report.sha256(p)} for p in arguments.liberty],
        "chains": {"path": arguments.chains, "sha256": report.sha256(arguments.chains)},
        "protocol": {"path": arguments.protocol, "sha256": report.sha256(arguments.protocol)},
    }
    physical = physical_counts(arguments.def_path, cells, model)
    write_lost(out / "lost.txt", generator, rows, class_of)
    document = report.summary(generator, rows, class_of, inputs, stil_record, physical,
                              time.monotonic() - started, design)
    report.write_json(out / "summary.json", document)
    coverage = document["coverage"]["collapsed"]
    log(f"test coverage {coverage['test_coverage']}%, fault coverage {coverage['fault_coverage']}%, "
        f"{document['patterns']['total']} patterns, {document['run_seconds']} s")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m atpg")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("run")
    command.add_argument("--netlist", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--protocol", required=True)
    command.add_argument("--threads", type=int, default=1)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)
    command = commands.add_parser("explain")
    command.add_argument("--run", required=True)
    command.add_argument("--faults", required=True)
    arguments = parser.parse_args(argv)
    if arguments.command == "run":
        run(arguments)
    else:
        explain(arguments, load_design, Simulator)


if __name__ == "__main__":
    main()
