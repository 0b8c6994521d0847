#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
         "RM_IHPSG13_2P_256x16_c2_bm_bist"]

# models that read_liberty leaves out: the clock gate's latch, and pads without three-state
# nets, which the two-state simulator can't resolve at the chip's inout ports
HAND_MODELS = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sg13g2_IOPadIn (output p2c, input pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut16mA (output p2c, inout pad, input c2p, input c2p_en);
  assign p2c = c2p_en ? c2p : 1'b1;
endmodule
"""

TESTBENCH = """
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam int LONGEST = %(longest)d;
  localparam int CYCLES = %(cycles)d;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [15:0] cam_data = {8'h00, scan_in};
  wire [19:0] link_txd;
  wire link_txclk, up_clk, spi_miso, rmii_ref_clk, rmii_tx_en;
  wire [1:0] rmii_txd;
  wire i2c_scl, i2c_sda;
  wire [3:0] gpio;

  // scan shift at 25 MHz
  always #20 core_clk = ~core_clk;

  porthole dut (
    .cam_data(cam_data), .cam_hsync(1'b0), .cam_vsync(1'b0), .cam_de(1'b0), .cam_pclk(1'b0),
    .link_txd(link_txd), .link_txclk(link_txclk), .up_rxd(4'h0), .up_clk(up_clk),
    .i2s_bclk(1'b0), .i2s_ws(1'b0), .i2s_sd(1'b0), .i2c_scl(i2c_scl), .i2c_sda(i2c_sda),
    .gpio(gpio), .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .core_clk(core_clk), .link_clk(1'b0), .rst_n(rst_n), .test_mode(test_mode),
    .scan_en(scan_en), .rmii_ref_clk(rmii_ref_clk), .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en), .rmii_rxd(2'b00), .rmii_crs_dv(1'b0), .rmii_rx_er(1'b0)
  );

  logic [7:0] sent [CYCLES];
  logic [7:0] seen [CYCLES];
  int errors = 0;

  // a bit set up at one falling edge is seen at the scan output LENGTH falling edges later
  task automatic run(input int first, input int count, input int kind);
    for (int cycle = first; cycle < first + count; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = link_txd[7:0];
      case (kind)
        0: sent[cycle] = 8'h00;
        1: sent[cycle] = 8'hff;
        2: sent[cycle] = {8{cycle[0]}};
        default: sent[cycle] = 8'($urandom);
      endcase
      scan_in = sent[cycle];
    end
  endtask

  task automatic compare(input string name, input int first, input int last);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int cycle = first + LENGTH[chain]; cycle <= last; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - LENGTH[chain]][chain]) begin
          if (wrong < 3) begin
            $display("SCAN chain %%0d %%s: cycle %%0d reads %%b, sent %%b", chain, name,
                     cycle - first, seen[cycle][chain], sent[cycle - LENGTH[chain]][chain]);
          end
          wrong++;
        end
      end
      $display("SCAN chain %%0d %%s: %%0d of %%0d bits wrong", chain, name, wrong,
               last - first - LENGTH[chain] + 1);
      errors += wrong;
    end
  endtask

  initial begin
    int marker;
    int start;
    int stop;

    // resets of every domain come from the pad in test mode
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // length: a lone one after a chain full of zeros
    run(0, LONGEST + 8, 0);
    marker = LONGEST + 8;
    run(marker, 1, 1);
    run(marker + 1, LONGEST + 8, 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int cycle = marker + 1; cycle < marker + LONGEST + 9; cycle++) begin
        if (found < 0 && seen[cycle][chain] === 1'b1) begin
          found = cycle - marker;
        end
      end
      $display("SCAN chain %%0d length %%0d, defined %%0d", chain, found, LENGTH[chain]);
      if (found != LENGTH[chain]) begin
        errors++;
      end
    end

    // flush of alternating ones and zeros
    start = 2 * LONGEST + 17;
    stop = start + 2 * LONGEST + 16;
    run(start, stop - start, 2);
    compare("flush", start, stop - 1);

    // random pattern, then zeros until every chain has emptied
    start = stop;
    stop = start + LONGEST + 16;
    run(start, stop - start, 3);
    run(stop, LONGEST + 8, 0);
    compare("random", start, stop + LONGEST + 7);

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %%0d errors", errors);
    end
    $finish;
  end
endmodule
"""


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        sys.exit("scan shift: %s failed (%s)\n%s" % (command[0], log, "\n".join(tail)))


def write_netlist(def_path, build):
    script = os.path.join(build, "write_netlist.tcl")
    lefs = [os.path.join(PLATFORM, "lef", name)
            for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
    with open(script, "w") as out:
        for lef in lefs:
            out.write("read_lef %s\n" % lef)
        out.write("read_def %s\n" % os.path.abspath(def_path))
        out.write("write_verilog -remove_cells {bondpad_70x70} %s\n" % os.path.join(build, "porthole.v"))
    run(["openroad", "-exit", "-no_init", "-threads", "4", script],
        os.path.join(build, "write_netlist.log"))
    return os.path.join(build, "porthole.v")


def write_models(netlist, build):
    cells = os.path.join(build, "cells.v")
    macros = os.path.join(build, "macros.v")
    libraries = [os.path.join(KIT, "sg13g2_sram", "lib", name + "_slow_1p08V_125C.lib") for name in SRAMS]
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
         % (CELL_LIBERTY, cells)], os.path.join(build, "cells.log"))
    run(["yosys", "-q", "-p", "%s; write_verilog -noattr -blackboxes %s"
         % ("; ".join("read_liberty -lib " + path for path in libraries), macros)],
        os.path.join(build, "macros.log"))

    # SRAM outputs read zero: in shift every capture register takes its scan input
    def tie_outputs(module):
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", module.group(0), re.M)
        ties = "".join("  assign %s = '0;\n" % name for name in outputs)
        return module.group(0).replace("endmodule", ties + "endmodule")

    text = re.sub(r"^module.*?^endmodule", tie_outputs, open(macros).read(), flags=re.M | re.S)

    # cells the netlist names but no model has, such as corners and fillers, are empty
    known = set(re.findall(r"^module\s+(\w+)", open(cells).read() + text + HAND_MODELS, re.M))
    used = set(re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", open(netlist).read(), re.M))
    empty = "".join("module %s;\nendmodule\n" % name for name in sorted(used - known))
    models = os.path.join(build, "models.v")
    with open(models, "w") as out:
        out.write(text + HAND_MODELS + empty)
    return [cells, models]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed and stitched DEF")
    source.add_argument("--netlist", help="netlist written from the stitched database")
    parser.add_argument("--chains", required=True, help="chain definition (scan_chains.json)")
    parser.add_argument("--build", required=True, help="folder for the harness and the model")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        chains = sorted(json.load(open(args.chains))["chains"], key=lambda chain: chain["chain"])
    except (OSError, ValueError, KeyError) as error:
        sys.exit("scan shift: can't read the chain definition %s: %s" % (args.chains, error))
    if [chain["chain"] for chain in chains] != list(range(8)):
        sys.exit("scan shift: the definition must hold chains 0 to 7, one each")
    lengths = [int(chain["length"]) for chain in chains]
    if min(lengths) < 1:
        sys.exit("scan shift: a chain of no registers")

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    netlist = write_netlist(args.def_path, build) if args.def_path else os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        sys.exit("scan shift: no netlist %s" % netlist)
    models = write_models(netlist, build)

    longest = max(lengths)
    testbench = os.path.join(build, "scan_shift_tb.sv")
    with open(testbench, "w") as out:
        out.write(TESTBENCH % {"lengths": ", ".join(map(str, lengths)), "longest": longest,
                               "cycles": 6 * longest + 64})

    # the netlist's own warnings (unused outputs, escaped names) are not the subject here
    objects = os.path.join(build, "obj")
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "-Wno-LATCH", "-Wno-PINMISSING", "--x-assign", "unique", "--x-initial", "unique",
         "-O1", "--Mdir", objects, "-o", "scan_shift_tb", testbench, netlist] + models,
        os.path.join(build, "verilate.log"))
    log = os.path.join(build, "scan_shift.log")
    run([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2",
         "+verilator+seed+%d" % args.seed], log)

    lines = [line for line in open(log) if line.startswith("SCAN")]
    sys.stdout.write("".join(lines))
    if not lines or lines[-1].strip() != "SCAN PASS":
        sys.exit("scan shift: failed, see %s" % log)


if __name__ == "__main__":
    main()
