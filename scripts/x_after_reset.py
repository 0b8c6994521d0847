#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

# control outputs at the pads, and the pad enables inside the chip
CHECKED = ([("link_txd[%d]" % bit, "link_txd[%d]" % bit) for bit in range(19, -1, -1)]
           + [(name, name) for name in ("link_txclk", "up_clk", "rmii_ref_clk", "rmii_txd[1]",
                                         "rmii_txd[0]", "rmii_tx_en", "spi_miso")]
           + [("i2c_scl_oe", "dut.i2c_scl_oe"), ("i2c_sda_oe", "dut.i2c_sda_oe")]
           + [("gpio_oe[%d]" % bit, "dut.gpio_oe[%d]" % bit) for bit in range(3, -1, -1)]
           + [("gpio_out[%d]" % bit, "dut.gpio_o[%d]" % bit) for bit in range(3, -1, -1)])

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    "+define+FUNCTIONAL",
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]

TESTBENCH = """
`timescale 1ns / 1ps
module x_after_reset_tb;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic cam_pclk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #5.0 link_clk = ~link_clk;
  end
  initial begin
    #2.7;
    forever #5.2085 cam_pclk = ~cam_pclk;
  end

  wire [19:0] link_txd;
  wire link_txclk, up_clk, spi_miso, rmii_ref_clk, rmii_tx_en;
  wire [1:0] rmii_txd;
  wire i2c_scl, i2c_sda;
  wire [3:0] gpio;

  // board pull-ups on the open-drain and bidirectional pins
  pullup (i2c_scl);
  pullup (i2c_sda);
  for (genvar i = 0; i < 4; i++) begin : g_gpio
    pullup (gpio[i]);
  end

  // every input idle and known
  porthole dut (
    .cam_data(16'h0000), .cam_hsync(1'b0), .cam_vsync(1'b0), .cam_de(1'b0), .cam_pclk(cam_pclk),
    .link_txd(link_txd), .link_txclk(link_txclk), .up_rxd(4'h0), .up_clk(up_clk),
    .i2s_bclk(1'b0), .i2s_ws(1'b0), .i2s_sd(1'b0), .i2c_scl(i2c_scl), .i2c_sda(i2c_sda),
    .gpio(gpio), .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .core_clk(core_clk), .link_clk(link_clk), .rst_n(rst_n), .test_mode(1'b0),
    .scan_en(1'b0), .rmii_ref_clk(rmii_ref_clk), .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en), .rmii_rxd(2'b00), .rmii_crs_dv(1'b0), .rmii_rx_er(1'b0)
  );

  logic [%(width)d:0] outputs;
  assign outputs = {%(signals)s};

  string names [%(count)d] = '{%(names)s};

  int unknown [%(count)d];
  int samples = 0;

  // reset is asserted from the start, so every output is checked from shortly after it
  // reaches the registers until well after each domain has left it
  initial begin
    #%(release)d;
    rst_n = 1'b1;
  end

  initial begin
    #%(first)d;
    repeat (%(samples)d) begin
      for (int index = 0; index < %(count)d; index++) begin
        if (outputs[%(width)d - index] !== 1'b0 && outputs[%(width)d - index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            $display("X_AFTER_RESET %%s unknown at %%0d ns", names[index], $time);
          end
          unknown[index]++;
        end
      end
      samples++;
      #1;
    end
    for (int index = 0; index < %(count)d; index++) begin
      if (unknown[index] != 0) begin
        $error("X_AFTER_RESET %%s unknown in %%0d of %%0d samples", names[index], unknown[index], samples);
      end
    end
    if (unknown.sum() == 0) begin
      $display("X_AFTER_RESET PASS %%0d samples of %(count)d outputs", samples);
    end else begin
      $display("X_AFTER_RESET FAIL");
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {files} and {top} in it")
    parser.add_argument("--design", default="design.json", help="design description with the RTL list")
    parser.add_argument("--build", required=True, help="folder for the testbench and the log")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a module file that stands in for the RTL file of the same name")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        sources = [os.path.abspath(os.path.join(os.path.dirname(args.design) or ".", path))
                   for path in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("x after reset: can't read %s: %s" % (args.design, error))
    for replacement in args.replace:
        matches = [i for i, path in enumerate(sources)
                   if os.path.basename(path) == os.path.basename(replacement)]
        if len(matches) != 1:
            sys.exit("x after reset: %s replaces no RTL file" % replacement)
        sources[matches[0]] = os.path.abspath(replacement)
    srams = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in design.get("macros", [])]
    missing = [path for path in sources + srams + MODELS[1:] if not os.path.isfile(path)]
    if missing:
        sys.exit("x after reset: missing %s" % ", ".join(missing))

    # reset held for 300 ns, then 2 us of every domain running; samples every nanosecond
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    testbench = os.path.join(build, "x_after_reset_tb.sv")
    with open(testbench, "w") as out:
        out.write(TESTBENCH % {"release": 300, "first": 40, "samples": 2260,
                               "count": len(CHECKED), "width": len(CHECKED) - 1,
                               "signals": ", ".join(signal for name, signal in CHECKED),
                               "names": ", ".join('"%s"' % name for name, signal in CHECKED)})
    files = os.path.join(build, "x_after_reset.f")
    with open(files, "w") as out:
        out.write("\n".join(MODELS + srams + sources + [testbench]) + "\n")

    command = [word.format(files=files, top="x_after_reset_tb") for word in args.simulator.split()]
    log = os.path.join(build, "x_after_reset.log")
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=build).returncode
    lines = [line for line in open(log) if "X_AFTER_RESET" in line]
    sys.stdout.write("".join(lines))
    if status != 0 or not any(re.search(r"X_AFTER_RESET PASS", line) for line in lines):
        tail = open(log).read().splitlines()[-10:]
        sys.exit("x after reset: failed (exit %d), see %s\n%s" % (status, log, "\n".join(tail)))


if __name__ == "__main__":
    main()
