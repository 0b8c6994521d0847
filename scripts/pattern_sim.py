#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from atpg import stil  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
IO_MODELS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
MONITOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_access_monitor.sv")
FLOP = re.compile(r"^module (sg13g2_s?dfr\w+) .*?^endmodule", re.M | re.S)
SRAM = re.compile(r"^\s*(RM_IHPSG13_2P_(\d+)x\d+\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KINDS = ["chain_test", "capture", "reset", "readback"]
RULES = {"address": "both ports on one address at one edge",
         "bist_en": "an access next to a BIST_EN edge"}
MONITOR_PINS = ["CLK", "MEN", "WEN", "REN", "ADDR", "BIST_CLK", "BIST_EN", "BIST_MEN", "BIST_WEN",
                "BIST_REN", "BIST_ADDR"]
SHOWN = 20

# physical cells that no kit model describes
PHYSICAL_MODELS = """module bondpad_70x70 (inout pad);
endmodule
"""

TESTBENCH = """`timescale 1ns / 1ps
module pattern_tb;
  localparam int INPUTS = %(inputs)d;
  localparam int STROBES = %(strobes)d;
  localparam int BIDIRECTIONALS = %(bidirectionals)d;
  localparam int CHAINS = %(chains)d;
  localparam int CELLS = %(cells)d;
  localparam int CYCLES = %(cycles)d;
  localparam int STEPS = %(steps)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam int OFFSET [CHAINS] = '{%(offsets)s};
  localparam int SCAN_IN [CHAINS] = '{%(scan_in)s};
  localparam int SCAN_OUT [CHAINS] = '{%(scan_out)s};
  localparam bit PARALLEL = %(parallel)d;

  localparam logic [INPUTS-1:0] SETUP_RESET = %(inputs)d'b%(setup_reset)s;
  localparam logic [INPUTS-1:0] SETUP_RELEASE = %(inputs)d'b%(setup_release)s;
  localparam logic [INPUTS-1:0] SHIFT = %(inputs)d'b%(shift)s;

  // kind 0 chain test, 1 capture, 2 reset, 3 read-back
  int index [STEPS];
  int kind [STEPS];
  int pulses [STEPS];
  logic [INPUTS-1:0] applied [STEPS];
  logic [BIDIRECTIONALS-1:0] drive_value [STEPS];
  logic [BIDIRECTIONALS-1:0] drive_care [STEPS];
  logic [STROBES-1:0] strobe_value [STEPS];
  logic [STROBES-1:0] strobe_care [STEPS];
  logic [CELLS-1:0] load [STEPS];
  logic [CELLS-1:0] unload_value [STEPS];
  logic [CELLS-1:0] unload_care [STEPS];

  logic [INPUTS-1:0] pi = SETUP_RESET;
  logic clock = 1'b0;
  wire [STROBES-1:0] po;
  logic [BIDIRECTIONALS-1:0] drive_on = '0;
  logic [BIDIRECTIONALS-1:0] drive_bits = '0;

  // the SRAM access monitors look from the last shift edge through the last capture pulse
  logic window = 1'b0;
  int current = -1;

%(ports)s

  %(top)s dut (
%(connections)s
  );

%(parallel_code)s

%(monitors)s

  int compared [STEPS];
  int wrong [STEPS];
  int shown = 0;
  int dump;
  logic [STROBES-1:0] strobed;
  logic [CELLS-1:0] observed;

  // latest output change after a clock edge, which the SDF's delays set
  realtime rise_time = 0;
  realtime output_delay = 0;
  always @(po) begin
    if (clock && $realtime - rise_time > output_delay) begin
      output_delay = $realtime - rise_time;
    end
  end

  task automatic cycle(input logic [INPUTS-1:0] values, input bit pulse);
    clock = 1'b0;
    pi = values;
    #%(strobe_delay)s;
    strobed = po;
    #%(rise_delay)s;
    if (pulse) begin
      rise_time = $realtime;
      clock = 1'b1;
    end
    #%(end_delay)s;
  endtask

  task automatic compare_cell(input int step, input int position, input logic value);
    observed[position] = value;
    if (unload_care[step][position]) begin
      compared[step]++;
      if (value !== unload_value[step][position]) begin
        wrong[step]++;
        if (shown < %(shown)d) begin
          $display("MISMATCH pattern %%0d cell %%0d expected %%b read %%b", index[step], position,
                   unload_value[step][position], value);
          shown++;
        end
      end
    end
  endtask

  task automatic compare_strobes(input int step);
    for (int pin = 0; pin < STROBES; pin++) begin
      if (strobe_care[step][pin]) begin
        compared[step]++;
        if (strobed[pin] !== strobe_value[step][pin]) begin
          wrong[step]++;
          if (shown < %(shown)d) begin
            $display("MISMATCH pattern %%0d output %%0d expected %%b read %%b", index[step], pin,
                     strobe_value[step][pin], strobed[pin]);
            shown++;
          end
        end
      end
    end
  endtask

  // every chain shifts CYCLES times; a shorter chain takes padding first and is read first
  task automatic shift(input int next, input int previous);
    logic [INPUTS-1:0] values;
    for (int k = 0; k < CYCLES; k++) begin
      values = SHIFT;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (next >= 0 && k >= CYCLES - LENGTH[chain]) begin
          values[SCAN_IN[chain]] = load[next][OFFSET[chain] + CYCLES - 1 - k];
        end
      end
      if (next >= 0 && k == CYCLES - 1 && kind[next] != 0) begin
        window = 1'b1;
        current = index[next];
      end
      cycle(values, 1'b1);
      if (previous >= 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (k < LENGTH[chain]) begin
            compare_cell(previous, OFFSET[chain] + LENGTH[chain] - 1 - k, strobed[SCAN_OUT[chain]]);
          end
        end
      end
    end
  endtask

  task automatic report(input int step, input logic [STROBES-1:0] outputs);
    $display("RESULT pattern %%0d kind %%0d compared %%0d wrong %%0d", index[step], kind[step],
             compared[step], wrong[step]);
    $fdisplay(dump, "%%0d %%b %%b", index[step], observed, outputs);
  endtask

  initial begin
    logic [STROBES-1:0] outputs [STEPS];
    $readmemh("index.mem", index);
    $readmemh("kind.mem", kind);
    $readmemh("pulses.mem", pulses);
    $readmemb("applied.mem", applied);
    $readmemb("drive_value.mem", drive_value);
    $readmemb("drive_care.mem", drive_care);
    $readmemb("strobe_value.mem", strobe_value);
    $readmemb("strobe_care.mem", strobe_care);
    $readmemb("load.mem", load);
    $readmemb("unload_value.mem", unload_value);
    $readmemb("unload_care.mem", unload_care);
    dump = $fopen("observed.txt", "w");

    // test setup
    repeat (%(reset_cycles)d) cycle(SETUP_RESET, 1'b0);
    repeat (%(release_cycles)d) cycle(SETUP_RELEASE, 1'b0);

    for (int step = 0; step < STEPS; step++) begin
      observed = 'x;
      strobed = 'x;
      if (PARALLEL) begin
        deposit(step);
      end else begin
        shift(step, step - 1);
        if (step > 0) begin
          report(step - 1, outputs[step - 1]);
        end
      end
      strobed = 'x;
      if (kind[step] != 0) begin
        // a parallel load has no last shift edge to watch
        if (PARALLEL) begin
          window = 1'b1;
          current = index[step];
        end
        drive_bits = drive_value[step];
        drive_on = drive_care[step];
        repeat (pulses[step]) cycle(applied[step], applied[step][%(clock)d]);
        drive_on = '0;
        window = 1'b0;
        if (kind[step] == 1) begin
          compare_strobes(step);
        end
      end
      outputs[step] = strobed;
      if (PARALLEL) begin
        for (int position = 0; position < CELLS; position++) begin
          compare_cell(step, position, state[position]);
        end
        report(step, outputs[step]);
      end
    end
    if (!PARALLEL) begin
      observed = 'x;
      shift(-1, STEPS - 1);
      report(STEPS - 1, outputs[STEPS - 1]);
    end
    $fclose(dump);
    $display("DELAY %%0.3f", output_delay);
    $display("DONE");
    $finish;
  end
endmodule
"""

PARALLEL_CODE = """  // parallel load: the flops' mux outputs are forced for one shift-mode clock edge
  logic [CELLS-1:0] deposit_bits;
  wire [CELLS-1:0] state;
%(state)s

  task automatic deposit(input int step);
    deposit_bits = load[step];
%(force)s
    cycle(SHIFT, 1'b1);
%(release)s
  endtask
"""


SERIAL_CODE = """  wire [CELLS-1:0] state = 'x;

  task automatic deposit(input int step);
  endtask
"""


def fail(message):
    sys.exit("pattern simulation: %s" % message)


def edge_name(edge):
    return "last shift edge" if edge == 0 else "capture pulse %d" % edge


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def escaped(name):
    return "\\%s " % name if re.search(r"[^A-Za-z0-9_]", name) else name


def port_declarations(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module %s\b.*?^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        fail("no module %s in %s" % (top, netlist))
    ports = collections.OrderedDict()
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", match.group(0), re.M):
        ports[name] = (direction, None if high == "" else (int(high), int(low)))
    return ports


def bits_of(ports):
    names = {}
    for name, (direction, width) in ports.items():
        if width is None:
            names[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                names["%s[%d]" % (name, bit)] = direction
    return names


def model_files(build, clock_to_q):
    cells = os.path.join(CELL_MODELS, "sg13g2_stdcell.v")
    if clock_to_q > 0:
        # give every flop's Q a small delay, so that a clock edge has reached all flops before any
        # Q moves; the kit's models switch Q in the same time step as the clock, and a flop behind
        # fewer inverters of the clock tree can then change its Q before its neighbour has taken it
        def delayed(module):
            return re.sub(r"buf \((Q|Q_N), (int_fwire_IQN?)\);",
                          r"buf #(%g) (\1, \2);" % clock_to_q, module.group(0))
        text = FLOP.sub(delayed, open(cells).read())
        cells = os.path.join(build, "sg13g2_stdcell_clock_to_q.v")
        with open(cells, "w") as out:
            out.write(text)
    physical = os.path.join(build, "physical_cells.v")
    with open(physical, "w") as out:
        out.write(PHYSICAL_MODELS)
    srams = sorted(os.path.join(SRAM_MODELS, name) for name in os.listdir(SRAM_MODELS)
                   if name.startswith("RM_IHPSG13_2P_") and name.endswith("_bm_bist.v"))
    return ([os.path.join(CELL_MODELS, "sg13g2_udp.v"), cells, IO_MODELS,
             os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
            + srams + [physical])


def protocol_vectors(protocol, inputs):
    timing, control, held = protocol["timing"], protocol["control"], protocol.get("held", {})
    active = int(control["reset_active"])

    def vector(reset, scan_enable, clock):
        values = {}
        for port in inputs:
            if port == timing["clock"]:
                values[port] = clock
            elif port in held:
                values[port] = int(held[port])
            elif port == control["reset"]:
                values[port] = reset
            elif port == control["scan_enable"]:
                values[port] = scan_enable
            else:
                values[port] = 0
        return "".join(str(values[port]) for port in reversed(inputs))

    return {"setup_reset": vector(active, 0, 0), "setup_release": vector(1 - active, 0, 0),
            "shift": vector(1 - active, 1, 1)}


def bits(values, order, mapping):
    return "".join(mapping[values[name]] if name in values else mapping[None] for name in reversed(order))


def write_memories(folder, steps, patterns, strobes):
    cells = [(chain["name"], i) for chain in patterns["chains"] for i in range(len(chain["cells"]))]

    def flat(field, mapping):
        return "".join(mapping[step[field][name][i]] for name, i in reversed(cells))

    rows = collections.defaultdict(list)
    for step in steps:
        rows["index"].append("%x" % step["index"])
        rows["kind"].append("%x" % KINDS.index(step["kind"]))
        rows["pulses"].append("%x" % step.get("pulses", 1))
        rows["applied"].append(bits(step["inputs"], patterns["inputs"], {"0": "0", "1": "1", None: "0"}))
        drive = step.get("drive", {})
        bidirectionals = patterns["bidirectional"] or [None]
        rows["drive_value"].append(bits(drive, bidirectionals, {"0": "0", "1": "1", None: "0"}))
        rows["drive_care"].append(bits(drive, bidirectionals, {"0": "1", "1": "1", None: "0"}))
        rows["strobe_value"].append(bits(step["outputs"], strobes, {"H": "1", "L": "0", "X": "0", None: "0"}))
        rows["strobe_care"].append(bits(step["outputs"], strobes, {"H": "1", "L": "1", "X": "0", None: "0"}))
        rows["load"].append(flat("load", {"0": "0", "1": "1"}))
        rows["unload_value"].append(flat("unload", {"H": "1", "L": "0", "X": "0"}))
        rows["unload_care"].append(flat("unload", {"H": "1", "L": "1", "X": "0"}))
    for name, lines in rows.items():
        with open(os.path.join(folder, name + ".mem"), "w") as out:
            out.write("\n".join(lines) + "\n")
    return cells


def sram_instances(netlist):
    text = open(netlist).read()
    found = []
    for cell, words, name in SRAM.findall(text):
        found.append((cell, (int(words) - 1).bit_length(), name[1:] if name.startswith("\\") else name))
    return found


def monitor_code(macros, clock):
    blocks = []
    for number, (cell, address_bits, name) in enumerate(macros):
        pins = [".clock(%s)" % clock, ".window(window)", ".pattern(current)"]
        for port in "AB":
            for pin in MONITOR_PINS:
                pins.append(".%s_%s(dut.%s.%s_%s)" % (port.lower(), pin.lower(), escaped(name), port, pin))
        blocks.append("  sram_access_monitor #(.ADDRESS_BITS(%d), .MACRO(\"%s\")) access_monitor_%d (\n    %s\n  );"
                      % (address_bits, name, number, ",\n    ".join(pins)))
    return "\n".join(blocks)


def testbench(patterns, protocol, ports, steps, parallel, cells, strobes, top, extra="", shown=SHOWN, macros=()):
    inputs = patterns["inputs"]
    timing = protocol["timing"]
    chains = patterns["chains"]
    if not (timing["input_ns"] == timing["clock_fall_ns"] == 0
            and 0 < timing["strobe_ns"] < timing["clock_rise_ns"] < timing["period_ns"]):
        fail("the testbench takes inputs and the clock's fall at 0 ns, then the strobe, then the rise")

    lengths = [len(chain["cells"]) for chain in chains]
    offsets = [sum(lengths[:i]) for i in range(len(chains))]
    declarations, assigns = [], []
    for name, (direction, width) in ports.items():
        kind = "wire" if width is None else "wire [%d:%d]" % width
        declarations.append("  %s %s;" % (kind, name))
    for i, port in enumerate(inputs):
        source = "clock" if port == timing["clock"] else "pi[%d]" % i
        assigns.append("  assign %s = %s;" % (port, source))
    for i, port in enumerate(strobes):
        assigns.append("  assign po[%d] = %s;" % (i, port))
    for i, port in enumerate(patterns["bidirectional"]):
        assigns.append("  assign %s = drive_on[%d] ? drive_bits[%d] : 1'bz;" % (port, i, i))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in ports)

    parallel_code = SERIAL_CODE
    if parallel:
        paths = ["dut.%s" % escaped(chain["cells"][i]) for chain in chains for i in range(len(chain["cells"]))]
        parallel_code = PARALLEL_CODE % {
            "state": "\n".join("  assign state[%d] = %s.Q;" % (k, path) for k, path in enumerate(paths)),
            "force": "\n".join("    force %s.int_fwire_d = deposit_bits[%d];" % (path, k)
                               for k, path in enumerate(paths)),
            "release": "\n".join("    release %s.int_fwire_d;" % path for path in paths)}

    setup = protocol["setup"]
    return TESTBENCH % dict(
        protocol_vectors(protocol, inputs),
        inputs=len(inputs), strobes=len(strobes), chains=len(chains), cells=len(cells),
        bidirectionals=max(1, len(patterns["bidirectional"])), monitors=monitor_code(macros, "clock"),
        cycles=patterns["shift_cycles"], steps=len(steps),
        lengths=", ".join(map(str, lengths)), offsets=", ".join(map(str, offsets)),
        scan_in=", ".join(str(inputs.index(chain["scan_in"])) for chain in chains),
        scan_out=", ".join(str(strobes.index(chain["scan_out"])) for chain in chains),
        top=top, parallel=int(parallel), ports="\n".join(declarations + assigns), connections=connections,
        parallel_code=parallel_code + extra, shown=shown, clock=inputs.index(timing["clock"]),
        strobe_delay="%g" % (timing["strobe_ns"] - timing["input_ns"]),
        rise_delay="%g" % (timing["clock_rise_ns"] - timing["strobe_ns"]),
        end_delay="%g" % (timing["period_ns"] - timing["clock_rise_ns"]),
        reset_cycles=setup["reset_cycles"], release_cycles=setup["release_cycles"])


def simulate(name, patterns, protocol, ports, steps, parallel, args, models, netlist=None, extra="",
             shown=SHOWN, simulator=None):
    folder = os.path.join(args.build, name)
    os.makedirs(folder, exist_ok=True)
    strobes = patterns["outputs"] + patterns["bidirectional"]
    cells = write_memories(folder, steps, patterns, strobes)
    netlist = os.path.abspath(netlist or args.netlist)
    macros = sram_instances(netlist)
    bench = os.path.join(folder, "pattern_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(patterns, protocol, ports, steps, parallel, cells, strobes, args.top, extra, shown,
                            macros))
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(models + [MONITOR, netlist, bench]) + "\n")
    checks = os.path.join(folder, "timing_checks.txt")
    if os.path.exists(checks):
        os.remove(checks)
    command = [word.format(files=files, top="pattern_tb", scope="pattern_tb.dut", checks=checks,
                           sdf=os.path.abspath(args.sdf or ""))
               for word in (simulator or args.simulator).split()]
    log = os.path.join(folder, "simulation.log")
    start = time.time()
    status = run(command, log, folder)
    seconds = time.time() - start
    text = open(log).read()
    if status != 0 or "\nDONE" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        fail("%s: the simulator ended with exit %d, see %s\n%s" % (name, status, log, tail))

    names = ["chain %s cell %d" % (chain["name"], i) for chain in patterns["chains"]
             for i in range(len(chain["cells"]))]
    mismatches = []
    for index, kind, number, expected, read in re.findall(
            r"^MISMATCH pattern (\d+) (cell|output) (\d+) expected (\S+) read (\S+)", text, re.M):
        point = names[int(number)] if kind == "cell" else "output %s" % strobes[int(number)]
        mismatches.append((int(index), point, expected, read))

    results = {}
    for index, kind, compared, wrong in re.findall(
            r"^RESULT pattern (\d+) kind (\d+) compared (\d+) wrong (\d+)", text, re.M):
        results[int(index)] = (int(compared), int(wrong))
    observed = {}
    for line in open(os.path.join(folder, "observed.txt")):
        index, state, outputs = line.split()
        observed[int(index)] = (state, outputs)

    # violations by cell type, from the simulator's tab-separated report where it writes one
    violations = collections.Counter()
    if os.path.exists(checks):
        rows = [line.rstrip("\n").split("\t") for line in open(checks)]
        if rows:
            column = rows[0].index("cell")
            violations.update(row[column] for row in rows[1:] if len(row) > column)
    delay = float(re.search(r"^DELAY (\S+)", text, re.M).group(1))

    # access rules of the macros, with the macros each pattern reads back
    relied = {step["index"]: set(step.get("macros", [])) for step in steps}
    accesses = []
    for index, macro, port, rule, moment, cycle, unknown in re.findall(
            r"^ACCESS pattern (-?\d+) macro (\S+) port (\S+) rule (\S+) time (\S+) cycle (\d+)( unknown)?$",
            text, re.M):
        # a parallel load opens the window at the first capture pulse
        edge = int(cycle) + (1 if parallel else 0)
        accesses.append((int(index), macro, port, rule, float(moment), edge, bool(unknown),
                         macro in relied.get(int(index), ())))
    overflows = re.findall(r"^ACCESS pattern (-?\d+) macro (\S+) overflow$", text, re.M)
    unparsed = [line for line in text.splitlines() if line.startswith("ACCESS ")
                and not re.match(r"ACCESS pattern -?\d+ macro \S+ (port \S+ rule (address|bist_en) time \S+ "
                                 r"cycle \d+( unknown)?|overflow)$", line)]
    if unparsed or overflows:
        fail("%s: the access monitor wrote %s" % (name, (unparsed or ["overflow of %s in pattern %s"
                                                                       % overflows[0][::-1]])[0]))
    with open(os.path.join(folder, "access_rules.txt"), "w") as out:
        for index, macro, port, rule, moment, edge, unknown, judged in accesses:
            out.write("pattern %d macro %s port %s rule %s time %.3f %s%s%s\n"
                      % (index, macro, port, rule, moment, edge_name(edge).replace(" ", "_"),
                         " unknown" if unknown else "", " read_back" if judged else ""))
    return {"results": results, "observed": observed, "seconds": seconds, "mismatches": mismatches,
            "violations": violations, "delay": delay, "accesses": accesses, "macros": macros}


def flip(patterns, protocol, args):
    chosen = [pattern for pattern in patterns["patterns"] if pattern["index"] == args.flip_expected]
    if not chosen:
        fail("no pattern %d to flip a bit of" % args.flip_expected)
    pattern = chosen[0]
    known = [(chain["name"], i) for chain in patterns["chains"]
             for i, value in enumerate(pattern["unload"][chain["name"]]) if value != "X"]
    if not known:
        fail("pattern %d expects no known bit" % args.flip_expected)

    # a read-back pattern's flip goes to a capture register of a macro it reads back, where one is known
    units = tuple(macro.split(".g_")[0] + "." for macro in pattern.get("macros", []))
    cells = {chain["name"]: chain["cells"] for chain in patterns["chains"]}
    read = [(name, i) for name, i in known if cells[name][i].startswith(units) and "rdata" in cells[name][i]]
    name, i = (read or known)[0]
    text = pattern["unload"][name]
    pattern["unload"][name] = text[:i] + {"L": "H", "H": "L"}[text[i]] + text[i + 1:]
    path = os.path.join(args.build, "flipped.stil")
    stil.write(patterns, protocol, path)
    args.stil = path
    return stil.read(path), "chain %s cell %d" % (name, i)


def break_access_rule(patterns, protocol, index, args):
    # the register holds its neighbour's load until the last shift edge and its own after it
    pattern = [pattern for pattern in patterns["patterns"] if pattern["index"] == index][0]
    for chain in patterns["chains"]:
        if args.break_access_rule in chain["cells"]:
            position = chain["cells"].index(args.break_access_rule)
            if position + 1 == len(chain["cells"]):
                fail("%s is the last cell of chain %s and has no neighbour" % (args.break_access_rule, chain["name"]))
            text = pattern["load"][chain["name"]]
            pattern["load"][chain["name"]] = (text[:position + 1] + "10"[int(text[position])]
                                              + text[position + 2:])
            break
    else:
        fail("no chain holds %s" % args.break_access_rule)
    pattern["unload"] = {name: "X" * len(text) for name, text in pattern["unload"].items()}
    everything = patterns["patterns"]
    place = everything.index(pattern)
    args.select = ",".join(str(other["index"]) for other in everything[max(0, place - 1):place + 2])
    path = os.path.join(args.build, "broken.stil")
    stil.write(patterns, protocol, path)
    args.stil = path
    print("pattern %d: %s loaded %s after its neighbour's %s at the last shift edge"
          % (index, args.break_access_rule, text[position], "10"[int(text[position])]))
    return stil.read(path)


def known_positions(pattern, chains, strobes):
    cells = "".join(pattern["unload"][chain["name"]] for chain in chains)
    outputs = [pattern["outputs"].get(port, "X") for port in strobes]
    return [value != "X" for value in cells], [value != "X" for value in outputs]


def expected_bits(pattern):
    count = sum(len(text) - text.count("X") for text in pattern["unload"].values())
    return count + sum(1 for value in pattern["outputs"].values() if value != "X")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--protocol", default="atpg/protocol.toml")
    parser.add_argument("--netlist", required=True, help="routed netlist of the chip")
    parser.add_argument("--top", default="porthole")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} and {top}, and {scope} and {sdf} for --sdf")
    parser.add_argument("--serial", type=int, default=10,
                        help="patterns loaded and unloaded through the chains; -1 for all")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--select", help="comma-separated pattern indices to simulate, serially")
    parser.add_argument("--sample", type=int, metavar="COUNT",
                        help="simulate the chain test, COUNT capture patterns spread over the set, COUNT "
                             "read-back patterns spread over theirs and the first reset pattern, serially")
    parser.add_argument("--sdf", help="timing of the netlist; the models then keep their own delays")
    parser.add_argument("--clock-to-q", type=float, default=0.1,
                        help="Q delay in ns given to the flop models in a run without SDF")
    parser.add_argument("--flip-expected", type=int, metavar="PATTERN",
                        help="flip the first known expected bit of this pattern's unload in a copy "
                             "of the STIL, simulate the copy and pass only if that bit fails alone")
    parser.add_argument("--flip-readback", action="store_true",
                        help="the same on the first read-back pattern, simulated with its neighbours")
    parser.add_argument("--expect-access-failure", type=int, metavar="PATTERN",
                        help="bad input: pass only if the access monitor fails this pattern alone, on a "
                             "macro that it reads back, and no expected bit fails")
    parser.add_argument("--break-access-rule", metavar="CELL",
                        help="bad input: in a copy of the STIL, give CELL's chain neighbour toward the scan "
                             "output the complement of CELL's load in the first read-back pattern, whose "
                             "unload becomes unknown, simulate it with its neighbours and pass only if the "
                             "access monitor fails it alone; CELL is the register of a macro's BIST_EN")
    args = parser.parse_args()

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    for path in (args.stil, args.protocol, args.netlist) + ((args.sdf,) if args.sdf else ()):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    try:
        patterns = stil.read(args.stil)
    except (OSError, ValueError, KeyError) as error:
        fail("can't read %s: %s" % (args.stil, error))
    with open(args.protocol, "rb") as handle:
        protocol = tomllib.load(handle)
    readbacks = [pattern for pattern in patterns["patterns"] if pattern["kind"] == "readback"]
    if args.flip_readback:
        if not readbacks:
            fail("the STIL holds no read-back pattern to flip a bit of")
        args.flip_expected = readbacks[0]["index"]
        position = patterns["patterns"].index(readbacks[0])
        args.select = ",".join(str(pattern["index"]) for pattern in patterns["patterns"][max(0, position - 1):position + 2])
    if args.flip_expected is not None:
        patterns, flipped = flip(patterns, protocol, args)
    if args.break_access_rule:
        if not readbacks:
            fail("the STIL holds no read-back pattern to break an access rule in")
        patterns = break_access_rule(patterns, protocol, readbacks[0]["index"], args)
        if args.expect_access_failure is None:
            args.expect_access_failure = readbacks[0]["index"]

    ports = port_declarations(args.netlist, args.top)
    netlist_bits = bits_of(ports)
    stil_bits = dict([(port, "input") for port in patterns["inputs"]]
                     + [(port, "output") for port in patterns["outputs"]]
                     + [(port, "inout") for port in patterns["bidirectional"]])
    if netlist_bits != stil_bits:
        different = sorted(set(netlist_bits.items()) ^ set(stil_bits.items()))
        fail("the STIL's signals are not the netlist's ports: %s" % different[:10])
    if not patterns["patterns"]:
        fail("the STIL holds no pattern")
    instances = {name for cell, address_bits, name in sram_instances(args.netlist)}
    for pattern in readbacks:
        missing = sorted(set(pattern["macros"]) - instances)
        if missing:
            fail("pattern %d reads back %s, which the netlist does not hold" % (pattern["index"], ", ".join(missing)))

    models = model_files(args.build, 0 if args.sdf else args.clock_to_q)
    everything = patterns["patterns"]
    by_index = {pattern["index"]: pattern for pattern in everything}
    runs = []
    if args.select or args.sample:
        if args.select:
            chosen = [by_index[int(index)] for index in args.select.split(",")]
        else:
            spread = []
            for kind in ("capture", "readback"):
                some = [pattern for pattern in everything if pattern["kind"] == kind]
                count = min(args.sample, len(some))
                spread += [some[k * len(some) // count] for k in range(count)]
            chosen = ([pattern for pattern in everything if pattern["kind"] == "chain_test"] + spread
                      + [pattern for pattern in everything if pattern["kind"] == "reset"][:1])
            chosen.sort(key=lambda pattern: pattern["index"])
            print("sample: %d of %d read-back patterns" % (sum(1 for pattern in chosen if pattern["kind"] == "readback"),
                                                           len(readbacks)))
        runs.append(("selected", "selected", chosen, False))
    else:
        # each serial part starts from test setup, so every pattern is still loaded and unloaded
        # through the chains, and only a part's first unload and last load are padding
        serial = len(everything) if args.serial < 0 else min(args.serial, len(everything))
        parts = max(1, min(args.jobs, serial // 10))
        for k in range(parts):
            runs.append(("serial_%d" % k, "serial", everything[k * serial // parts:(k + 1) * serial // parts], False))
        if serial < len(everything):
            runs.append(("parallel_check", "parallel_check", everything[:serial], True))
            rest = everything[serial:]
            parts = max(1, min(args.jobs, len(rest) // 10))
            for k in range(parts):
                runs.append(("parallel_%d" % k, "parallel", rest[k * len(rest) // parts:(k + 1) * len(rest) // parts], True))

    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(simulate, name, patterns, protocol, ports, steps, parallel, args, models)
                   for name, mode, steps, parallel in runs}
        for name, future in futures.items():
            outcome[name] = future.result()

    failed = False
    groups = collections.OrderedDict()
    broken = collections.defaultdict(list)
    for name, mode, steps, parallel in runs:
        logged = collections.Counter()
        for index, macro, port, rule, moment, edge, unknown, judged in outcome[name]["accesses"]:
            if judged:
                broken[name, index].append((macro, port, rule, moment))
                if len(broken[name, index]) <= SHOWN:
                    print("%s: pattern %d reads back %s, whose port %s breaks the access rule: %s at %.3f ns "
                          "(%s)%s" % (mode, index, macro, port, RULES[rule], moment, edge_name(edge),
                                      ", unknown" if unknown else ""))
            else:
                logged[rule] += 1
        for rule, count in sorted(logged.items()):
            print("%s: %d accesses logged on macros that their pattern does not read back: %s (%s)"
                  % (name, count, RULES[rule], os.path.join(args.build, name, "access_rules.txt")))
        results = outcome[name]["results"]
        for index, point, expected, read in outcome[name]["mismatches"]:
            print("%s: pattern %d %s expected %s read %s" % (mode, index, point, expected, read))
        for pattern in steps:
            if pattern["index"] not in results:
                print("%s: pattern %d gave no result" % (mode, pattern["index"]))
                failed = True
            compared, wrong = results.get(pattern["index"], (0, 0))
            if compared != expected_bits(pattern):
                print("%s: pattern %d compared %d bits of %d expected"
                      % (mode, pattern["index"], compared, expected_bits(pattern)))
                failed = True
            group = groups.setdefault((mode, pattern["kind"]), [0, 0, 0, 0, [], 0])
            group[0] += 1
            group[1] += compared
            group[2] += wrong
            group[3] += 1 if wrong or (name, pattern["index"]) in broken else 0
            group[4].append(pattern["index"])
            group[5] += len(broken.get((name, pattern["index"]), ()))
        for cell, count in sorted(outcome[name]["violations"].items()):
            print("%s: %d timing check violations in %s" % (name, count, cell))
        print("%s: %d patterns, %s load, %.0f s" % (name, len(steps), "parallel" if parallel else "serial",
                                                  outcome[name]["seconds"]))
    for (mode, kind), (count, compared, wrong, failing, indices, rules) in groups.items():
        print("%s %s: %d patterns (%d to %d), %d bits compared, %d wrong, %d access rules broken on macros "
              "read back, %d patterns failing" % (mode, kind, count, min(indices), max(indices), compared, wrong,
                                                  rules, failing))

    failed = failed or any(outcome[name]["violations"] for name in outcome)
    delay = max(outcome[name]["delay"] for name in outcome)
    print("latest output change after a clock edge: %.3f ns" % delay)
    if args.sdf and delay == 0:
        print("the SDF gave the netlist no delay")
        failed = True

    # unknown sources, such as the SRAMs' outputs, may differ between the two loads
    if "parallel_check" in outcome:
        strobes = patterns["outputs"] + patterns["bidirectional"]
        observed = {}
        for name, mode, steps, parallel in runs:
            if mode == "serial":
                observed.update(outcome[name]["observed"])
        compared = differing = unknown_differing = 0
        checked = [pattern for name, mode, steps, parallel in runs if mode == "parallel_check" for pattern in steps]
        for pattern in checked:
            serial = observed.get(pattern["index"])
            parallel = outcome["parallel_check"]["observed"].get(pattern["index"])
            if serial is None or parallel is None:
                differing += 1
                continue
            known = known_positions(pattern, patterns["chains"], strobes)
            for text, other, care in zip(serial, parallel, known):
                for position in range(len(text)):
                    if care[len(text) - 1 - position]:
                        compared += 1
                        differing += text[position] != other[position]
                    else:
                        unknown_differing += text[position] != other[position]
        print("serial and parallel load of patterns %d to %d: %d known bits compared, %d differ "
              "(%d bits expected unknown differ)" % (checked[0]["index"], checked[-1]["index"],
                                                     compared, differing, unknown_differing))
        failed = failed or differing > 0

    mismatches = [(index, point) for name in outcome for index, point, expected, read in outcome[name]["mismatches"]]
    wrong_total = sum(wrong for name in outcome for compared, wrong in outcome[name]["results"].values())
    failed = failed or wrong_total > 0 or bool(broken)
    print("run time %.0f s" % (time.time() - start))
    print("PATTERNS FAIL" if failed else "PATTERNS PASS")
    if args.flip_expected is not None:
        holding = sum(1 for name, mode, steps, parallel in runs
                      if any(pattern["index"] == args.flip_expected for pattern in steps))
        caught = (holding > 0 and wrong_total == holding and not broken
                  and mismatches == [(args.flip_expected, flipped)] * holding)
        print("flipped bit of pattern %d (%s), %s: %s" % (args.flip_expected, by_index[args.flip_expected]["kind"],
              flipped, "fails alone, as it must" if caught else "NOT CAUGHT ALONE"))
        sys.exit(0 if caught else 1)
    if args.expect_access_failure is not None:
        caught = wrong_total == 0 and {index for name, index in broken} == {args.expect_access_failure}
        print("pattern %d breaks an access rule on a macro it reads back: %s"
              % (args.expect_access_failure, "the monitor fails it alone, as it must" if caught
                 else "NOT CAUGHT ALONE (failing %s)" % sorted({index for name, index in broken})))
        sys.exit(0 if caught else 1)
    sys.exit(1 if failed else 0)

if __name__ == "__main__":
    main()
