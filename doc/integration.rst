Integration notes
=================

``porthole`` is handed over as one flat die: a ring of 90 pads around a core that holds the
logic, six SRAMs and a free square for the process monitor and temperature sensor. Nothing
inside the die is a separate block for integration. The figures in these notes come from
release 2.2, the layout of run route-9, and from release 2.2's sign-off run on it, unless
another run is named. Release 2.2 is a new layout on release 2.1's die, pads, pad order, core
outline and SRAM rows, of RTL with seven functional repairs and with bounds on the SPI pins.
The next sections say what each release
changed for integration, and the chapters Test mode, Scan test protocol and Stuck-at patterns
describe the test. Coordinates are in microns with the die's lower left corner at the origin.

Changes in release 2.2
----------------------

Release 2.2 repairs seven functional faults that release 2.1 shows at the chip's ports, and
bounds ``spi_sck`` and ``spi_miso`` from a 10 MHz master's half period (``runs/route-9.rst``,
``runs/release-2.2.rst``). It is laid out again with release 2.1's scripts and floorplan, and
with ``test_mode`` and ``scan_en`` low the netlist is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2 against release 2.1
   * - pins, pad cells, bond pads, die and core outline, pad order, SRAM rows
     - unchanged
   * - function at the ports
     - RMII receive ends a frame where CRS_DV is low on the second di-bit of a nibble; upstream
       frames that arrive during the memory test are discarded; control packets wait for link
       FIFO room; every FIFO side takes the other side's reset on its own clock; a control
       packet's GPIO state matches its changed bits; the audio tag advances on every committed
       pair; sequence numbers survive a datapath reset
   * - constraints
     - ``spi_sck`` reaches its synchronizer within 5 ns and ``spi_miso`` leaves its register for
       the pin within 8 ns, in place of 16 ns each
   * - placement, clock tree, routing
     - new layout; 181 clock gates and 1,306 tree buffers and inverters
   * - scan
     - eight chains of 169 to 1,117 flops (6,761 flops); the link domain is on chain 4 and chain 3
       in the core domain
   * - stuck-at patterns
     - new (run atpg-5): 1,011 patterns, STIL sha256 0ea8cf37e275d694b6195d8ee6c4965356136b37cd46a47ad81daba5b26b9df8, 99.881% test coverage
   * - timing
     - every mode and corner met; worst setup +0.738 (func and bist, slow) against +0.443 ns, worst hold +0.061 (fast) against +0.055 ns
   * - power at the workload (estimates)
     - 49.868 mW at the typical corner against 49.581 mW, 60.631 mW at the fast corner against 60.284 mW; core 15.999 mW against 15.711 mW
   * - views
     - netlists, timing models, SPEF, GDS and written SDC new; their read-back is not
       recorded (Hand-off views)

Changes in release 2.1
----------------------

Release 2.1 lays out release 2.0's RTL again with a new scan step, a new test protocol and new
patterns, and reaches the stuck-at target (``runs/route-8.rst``, ``runs/atpg-4.rst``). The tied
SRAM pins share tie cells, every net at an SRAM data or control pin is a fold input, each SRAM
port's bypass select is under pattern control, and the patterns write a word into an SRAM, read
it back and capture it. Function at the ports does not change: with ``test_mode`` and
``scan_en`` low the netlist is proved equal to the RTL, and the testbench runs on it.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1 against release 2.0
   * - pins, pad cells, bond pads, die and core outline, pad order, SRAM rows
     - unchanged
   * - placement, clock tree, routing
     - new layout; the clock tree is built of buffers alone (1,272 buffers)
   * - SRAM pins
     - the tied pins take 154 shared tie cells of at most seven pins, and every other data and
       control pin a leaf buffer; each tie and leaf net is a fold input (630 in all, clocks left
       out), and no fold bit takes two copies of one signal
   * - bypass select
     - each port's muxes take ``test_mode`` AND (``scan_en`` OR the port's select flop,
       ``dft_bypass_<memory>_<port>_select_flop``); 12 select flops join the chains and reload
       their own value in capture; with ``test_mode`` low the select is low as before
   * - scan
     - eight chains of 167 to 1,114 flops (6,736 flops); 641 registers moved in the chains so
       that none stands where the chain test cannot see its scan enable
   * - test protocol
     - read-back patterns of three capture pulses (``multi_capture_3``), and the tester drives
       ``gpio`` and ``i2c`` pins in capture where the chip's driver is off through the cycle
   * - stuck-at patterns
     - new (run atpg-4): 1,009 patterns, STIL sha256 21738122458e8aa4bbf4d347dd4e29ccfddaae81f9d6e77fec74fb3b98e3357a, 99.873% test coverage
   * - timing
     - every mode and corner met; worst setup +0.443 (func and bist, slow) against +0.486 ns, worst hold +0.055 (fast) against +0.050 ns
   * - power at the workload (estimates)
     - 49.581 mW at the typical corner against 49.784 mW, 60.284 mW at the fast corner against 60.528 mW; core 15.711 mW against 15.913 mW
   * - views
     - netlists, timing models, SPEF, GDS and written SDC new, each read back
   * - constraints
     - unchanged

Release 2.0 rebuilds from its release commit with ``make release-2.0``, which checks its final
DEF and run atpg-3's STIL against their recorded hashes (``runs/rebuild-2.0.rst``).

Changes in release 2.0
----------------------

Release 2.0 clocks 4,851 of the 6,724 registers through 181 clock gates instead of hold logic,
which brings the core's power at the workload from 26.461 mW to 15.913 mW at the typical corner
(estimates). The RMII transmit fix of release 1.2 is part of the RTL, the memory bypass of release
1.4 is inserted by the scan step before placement, the floorplan places the spare kits, and the
core is sized again for 52% utilization (``runs/route-6.rst``). Function at the ports does not
change: the testbench of release 1.4 runs unchanged on the new RTL and netlist.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 against release 1.4
   * - pins, pad cells, bond pads, die outline
     - unchanged: the same 72 signal ports and four supplies on the same bond pads
   * - pad order
     - unchanged: ``make pad-order`` writes ``doc/pad_order.rst`` from route-6's final DEF with
       every pad, cell and bond pad centre as before, and only the header's source changes
   * - chip LEF
     - byte for byte release 1.4's (sha256 bc819d91a7f43dce): the outline is the die, the pins
       are on the bond pads and the obstructions cover the die, so the moved core does not show
   * - core outline
     - 1,951.20 x 1,254.96 um at (384.00, 729.54) against 1,951.20 x 1,273.86 um at (384.00,
       721.98); the keep-out square moves with the north-west corner (Keep-out)
   * - supply grid
     - the core ring and stripes follow the new core edge; the pad straps and the 27 feed points
       are unchanged
   * - placement, clock tree, routing
     - new layout; 181 clock gates stand in the tree as nodes, 1,405 tree buffers and inverters
   * - logic
     - 20,667 cells after synthesis against 24,488; the 320 bypass muxes and 150 fold gates, 402
       tap buffers at the SRAM pins and 18 spare kits (216 cells, ``spare_kNN_*``) are placed with
       the rest
   * - function and memory test
     - unchanged at the ports; bench, gate-level bench and BIST pass on the final netlist
   * - timing
     - every mode and corner met; worst setup +0.486 ns (func and bist, slow) against +0.710 ns,
       worst hold +0.050 ns (shift, fast) against +0.052 ns; every clock gate's enable met
   * - power at the workload (estimates)
     - 49.784 mW at the typical corner against 60.335 mW, 60.528 mW at the fast corner against
       73.4 mW; the pads' own power is unchanged (33.870 and 41.100 mW)
   * - scan
     - eight chains of 167 to 1,111 flops, with the link domain on chain 1 and chain 4 in the
       core domain; release 1.4's patterns do not fit
   * - stuck-at patterns
     - new (run atpg-3): 1,003 patterns, STIL sha256
       747fe0b88ce58d993db9b6aa924c5b0d54d94ffb8f11f9b2712061519aa50c1f, 98.200% test coverage
   * - views
     - netlists, timing models, SPEF, GDS and written SDC new, each read back (46 of 46)
   * - constraints
     - unchanged

Release 1.4 rebuilds from its release commit with ``make release-1.4``, which checks its final
DEFs and run atpg-2's STIL against their recorded hashes (``runs/rebuild-1.4.rst``).

Changes in release 1.4
----------------------

Release 1.4 adds a bypass of the six SRAMs' read data in scan test, so that the patterns can
observe the logic that feeds the SRAMs and load known values into the read-data registers
(design review rows T18 and R10). It is test logic, added on release 1.2's routed database as
an all-layer ECO (``runs/eco-2.rst``). The RTL is release 1.2's. Every cell of release 1.2 keeps
its place, orientation and size, and only the nets whose pins changed were routed again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 against release 1.2
   * - pins, pad order, bond pads, die and core outline
     - unchanged; the chip LEF is byte for byte release 1.2's, and ``doc/pad_order.rst`` lists the same pads at the same places
   * - supply grid (TopMetal1, TopMetal2 and their vias), pad ring, SRAMs
     - unchanged
   * - placement, clock tree, scan chains
     - every release 1.2 cell in its place; no flop added, so the clock tree and the eight
       chains are release 1.2's
   * - logic
     - 642 cells named ``dft_bypass_*``: 320 muxes, 234 XOR gates, 32 tap buffers and a
       ``test_mode`` tree of 56 buffers; none removed or resized
   * - function and memory test
     - unchanged: with ``test_mode`` low every read-data register takes its DOUT as before,
       behind one mux (0.16 to 0.18 ns at the slow corner)
   * - timing
     - every mode and corner met; the worst read path of each SRAM port loses the mux delay
       and keeps at least 1.15 ns at the slow corner
   * - power at the workload
     - 60.335 mW at the typical corner against 60.304 mW, 13.4 uW of it in the bypass cells (estimate)
   * - scan test
     - new patterns (run atpg-2); release 1.3's patterns do not fit, because the read-data
       registers now capture the fold
   * - netlist, timing models, SPEF, GDS
     - new; ``make signoff`` writes them from release 1.4's database
   * - constraints
     - unchanged

Release 1.4's configuration (``signoff/porthole_dft.toml``) and its ECO scripts stay with its
release commit ``1c9af4a``, from which ``make release-1.4`` rebuilds it.

Changes in release 1.2
----------------------

Release 1.2 mends erratum T17 of release 1.1 (``doc/design_review.rst``): a link reset between
6.1 ns after RMII transmit raises TX_EN and the PHY's first sample of it lost the frame. The fix
is a patch to the RTL of the transmit reader and RMII transmit (``eco/rmii_tx_reset.patch``),
made on release 1.1's routed database as an ECO (``runs/eco-1.rst``). Every cell of release 1.1
keeps its place, and only the nets whose pins changed were routed again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 against release 1.1
   * - pins, pad order, bond pads, die and core outline
     - unchanged; ``doc/pad_order.rst`` is the same, so the package and bonding diagram stand
   * - supply grid (TopMetal1, TopMetal2 and their vias), pad ring, SRAMs
     - unchanged
   * - placement and clock tree
     - every release 1.1 cell in its place; one clock leaf buffer added for the two new flops
   * - logic
     - 22 cells copied from the patched netlist, 3 data buffers, 2 new flops on ``core_clk``
       (``u_core.u_upstream.u_tx_reader.u_sample_sync.stage[1:0]``), 2 gates removed
   * - spare cells
     - 43 kits, 516 cells named ``spare_kNN_*``, every input tied and every output open, for
       later fixes in metal alone
   * - scan
     - the two new flops join core chains 0 and 5, which grow from 1,108 to 1,109 flops, so
       test patterns made for release 1.1 do not fit; the spare flops are on no chain
   * - clock-domain crossings
     - one more: bit 1 of RMII transmit's preamble counter into the reader's new synchronizer
   * - timing
     - worst setup and hold in every mode and corner within 1 ps of release 1.1's
   * - netlist, timing models, SPEF, GDS
     - new; ``make views`` writes them from release 1.2's database
   * - constraints
     - unchanged

Release 1.1's configuration of that time (``signoff/porthole.toml`` at ``1c9af4a``, now release
2.0's name) built and checked release 1.1, whose bench fails ``reset_rmii_window`` on its RTL
and netlists, listed then as release 1.1's erratum.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - extent (um)
     - notes
   * - die
     - 2,720 x 2,720
     - set by the 25 pads of the east side, seal ring included
   * - seal ring
     - outer 70 um of each die edge
     - the kit's seal ring for a 2,720 um die
   * - bond pads
     - 70 to 140 from each die edge
     - 70 x 70 um each, in front of every pad cell, see Pads and supplies
   * - pad ring
     - 140 to 320 from each die edge
     - pad cells 80 x 180 um, corner cells 180 x 180 um
   * - core ring
     - 6 to 31 outside the core edge
     - two 10 um wires, VSS inside and VDD outside
   * - core
     - (384.00, 729.54) to (2,335.20, 1,984.50), 1,951.20 x 1,254.96
     - 2,448,678 um2, sized at release 2.0's RTL freeze
   * - keep-out
     - (384.00, 1,734.50) to (634.00, 1,984.50)
     - the core's north-west corner, 250 x 250 um

The Floorplan document derives the die, and the Layout document (section Core) the core of
release 2.0. Its 20,595 standard cells after scan, counted at their size after scan, the 510
cells of the memory bypass, 18 spare kits and the six SRAMs fill 51.88% of the core less the
keep-out at the floorplan. Releases 1.0 to 1.4 had a core of 1,951.20 x 1,273.86 um at
(384.00, 721.98).

Pads and supplies
-----------------

The ring carries 72 signal pads, five pairs of core supply pads and four pairs of I/O supply
pads. The Pad order document lists every pad in bonding order, counter-clockwise from the
south-west corner, with its pad cell, the centre of its bond pad and its supply. It is
generated by ``flow/pad_order.py`` from the final layout and checked against the floorplan's
pad order.

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - core pairs
     - I/O pairs
   * - south
     - upstream link, I2S, I2C, GPIO
     - 1
     - 1
   * - east
     - downstream link and its forwarded clock
     - 1
     - 1
   * - north
     - SPI, clocks, reset, test, RMII
     - 2
     - 1
   * - west
     - camera port
     - 1
     - 1

.. list-table:: Supplies
   :header-rows: 1

   * - net
     - nominal
     - pads
     - feeds
   * - VDD, VSS
     - 1.2 V
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, five of each
     - the core grid through two or three straps per pad to the core ring (VDD three of
       17.7 um, VSS two or three of 14 to 20 um), and the pad cells' core-side rails
   * - IOVDD, IOVSS
     - 3.3 V
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``, four of each
     - the I/O ring, which the pad cells form by abutment, and with it every signal pad's
       driver and receiver

The signal pads are the kit's 3.3 V cells: ``sg13g2_IOPadIn`` for inputs,
``sg13g2_IOPadOut16mA`` for outputs and ``sg13g2_IOPadInOut16mA`` for ``gpio[3:0]``,
``i2c_scl`` and ``i2c_sda``. The I2C pads drive low only and need pull-ups on the board. The
I/O supply is timed at 3.0 V at the slow corner and 3.6 V at the fast one. Timing assumes this
board:

.. list-table::
   :header-rows: 1

   * - ports
     - board driver
     - board load
   * - inputs and outputs
     - ``sg13g2_buf_4``
     - 5 pF
   * - bidirectional lines (``gpio[3:0]``, ``i2c_scl``, ``i2c_sda``)
     - ``sg13g2_buf_16``
     - 4 pF

A bidirectional line is driven from the board as well as from its pad, so its board driver must
drive the line's whole load within its own 4.8 pF limit, which the stronger driver and the
lighter load allow with the pad's own pin (about 0.29 pF). Release 1.0 gave these lines the
5 pF and the ``sg13g2_buf_4`` of every other port. Its sign-off failed them in ``electrical``
(5.29 pF against the driver's 1.2 pF), and that release listed the failure as a fault of the
check. The check was right: the fault was in the board model of the limits, which release 1.1
corrects. The pads' own pins drove 5.29 pF in release 1.0 within their delay tables, and drive
4.29 pF now.

Each pad cell brings its bonded terminal out as a 70 um pin on its outer edge. A bond pad
cell (``bondpad_70x70``, with its pad opening) stands in front of that pin, between the pad
ring and the seal ring, and every port and supply of the chip has its terminal on its bond
pad: the signals on Metal5 under the pad, the four supplies on TopMetal2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - frequency
     - setup uncertainty
   * - ``core_clk``
     - ``core_clk`` in
     - the board
     - 115 MHz (8.696 ns), 25 MHz in scan shift
     - 0.261 ns
   * - ``link_clk``
     - ``link_clk`` in
     - line PHY
     - 100 MHz
     - 0.300 ns
   * - ``pix_clk``
     - ``cam_pclk`` in
     - camera
     - up to 96 MHz (10.417 ns)
     - 0.3125 ns
   * - ``ref_clk``
     - none
     - ``link_clk`` divided by 2 in the core
     - 50 MHz
     - 0.600 ns
   * - ``link_fwd_clk``
     - ``link_txclk`` out
     - ``link_clk`` forwarded
     - 100 MHz
     - 0.300 ns
   * - ``rmii_fwd_clk``
     - ``rmii_ref_clk`` out
     - ``ref_clk`` forwarded
     - 50 MHz
     - 0.600 ns
   * - ``up_fwd_clk``
     - ``up_clk`` out
     - ``ref_clk`` forwarded
     - 50 MHz
     - 0.600 ns

The setup uncertainty is 3% of each period, and the hold uncertainty is 50 ps on every clock.
``core_clk``, ``link_clk`` and ``cam_pclk`` are mutually asynchronous, and every crossing
between them passes a gray-pointer FIFO or a synchronizer.

``link_txd[19:0]`` is launched on the rising edge of ``link_clk`` and leaves beside
``link_txclk``, a copy of ``link_clk``. The 50 MHz clock is made by a divide-by-2 register on
``link_clk`` and is driven out twice: as REF_CLK to the Ethernet PHY on ``rmii_ref_clk``, and
as the upstream clock to the line PHY on ``up_clk``. Both PHYs need it continuously, so the
divider is reset by ``rst_n`` alone and keeps running through every soft reset. The RMII pins
and ``up_rxd`` are timed against these forwarded clocks. The three forwarded clocks are driven
from their clock muxes through chains of buffers to the pads, not from the tree's leaves. Pin
budgets are in the Interface document (Pin timing).

The trunks of ``core_clk`` and ``link_clk``, from the pad to the first buffer, are routed on
Metal4 and Metal5 at twice the minimum width and spacing (417.1 um and 435.8 um of wire).

Reset sequence
--------------

``rst_n`` asserts every domain at once, asynchronously. Each domain releases through its own
two-flop synchronizer, two edges of its own clock after ``rst_n`` rises, so every input clock
must run for its domain to leave reset. The 50 MHz domain releases after the divider has
started, which itself waits two ``link_clk`` edges. The phase of the divided clock after
release is given in the specification.

Three bits of the CONTROL register reset one domain each, and the memory test resets the
datapath on its own. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - pins while asserted
     - pins after release
   * - ``rst_n``
     - ``link_txd`` all zero, ``rmii_tx_en`` and ``rmii_txd`` low, ``spi_miso`` low,
       ``rmii_ref_clk`` and ``up_clk`` held low, ``link_txclk`` running, GPIO output enables
       cleared, I2C lines released
     - CONTROL is 0x000000F0 (every ingress enabled), GPIO pins are inputs, the link sends
       idle until the first packet
   * - CONTROL.link_reset
     - ``link_txd`` goes to idle at once, so the symbol in flight can be cut short,
       ``rmii_tx_en`` falls at once, and the forwarded clocks keep running
     - at least 106 idle symbols (120 link cycles) before the next start code, and committed
       RMII frames not yet begun are sent
   * - CONTROL.dp_reset
     - a packet on the link ends with a word carrying the inverted CRC, a frame on RMII ends
       with an inverted FCS, the I2C master releases the bus, every queue empties
     - the camera packer waits for the next VSYNC
   * - CONTROL.pix_reset
     - camera inputs are ignored, and the partial video packet is dropped and counted
     - the camera packer waits for the next VSYNC

The specification (Resets) gives what each reset does to traffic in flight.

Test mode
---------

In normal operation ``test_mode`` and ``scan_en`` are held low. With ``test_mode`` high, a clock
mux in front of every domain selects the ``core_clk`` pad, the divider is bypassed, every reset
synchronizer passes ``rst_n`` straight through and the soft resets are held off. The forwarded
clock pins then carry ``core_clk``. ``scan_en`` selects shift, and the clock gates take their
test enable from it, so that every gated register shifts.

``test_mode`` also enables the bypass of the SRAMs' read data. Each of the 320 read-data
registers has a 2:1 mux in front of it, which passes the SRAM's DOUT while its select is low and
one bit of an XOR fold of the same port's input nets while it is high. Each port's select is
``test_mode`` AND (``scan_en`` OR the port's select flop): low in function and memory test, high
through every shift, and in capture the value that the pattern loads into the select flop, which
reloads itself in capture. The fold takes every net at the port's data and control pins, the
shared tie nets of the tied pins and the leaf nets in front of the other pins, never two copies
of one signal on a bit, at most four nets a bit on a 32-bit port and eight on a 16-bit port.
Clock pins stay out. The scan step writes the fold as ``build/flow/scan/fold.tsv`` and the
selects as ``build/flow/scan/select.tsv``. A capture register loads only in a cycle that its
bank's clock gate enables, from a register of the port's read enable, which the patterns load
like any other.

Every flop is a scan flop in one of eight chains, each within one clock domain. The chains
shift at 25 MHz, and the longest needs 1,117 shift cycles (44.7 us) for one load. The pixel
domain is on chain 2 and the link domain on chain 4 (chain 3 in release 2.1). Within each chain
no register follows its data source at a place where the chain test's 0011 sequence repeats.

.. list-table:: Scan chains of release 2.2 (run route-9)
   :header-rows: 1

   * - chain
     - domain
     - flops
     - scan in
     - scan out
   * - 0
     - core
     - 1,116
     - ``cam_data[0]``
     - ``link_txd[0]``
   * - 1
     - core
     - 1,116
     - ``cam_data[1]``
     - ``link_txd[1]``
   * - 2
     - pixel
     - 371
     - ``cam_data[2]``
     - ``link_txd[2]``
   * - 3
     - core
     - 1,116
     - ``cam_data[3]``
     - ``link_txd[3]``
   * - 4
     - link
     - 169
     - ``cam_data[4]``
     - ``link_txd[4]``
   * - 5
     - core
     - 1,116
     - ``cam_data[5]``
     - ``link_txd[5]``
   * - 6
     - ref (50 MHz)
     - 640
     - ``cam_data[6]``
     - ``link_txd[6]``
   * - 7
     - core
     - 1,117
     - ``cam_data[7]``
     - ``link_txd[7]``

``make scan-shift`` simulates a shift through every chain of the placed netlist.

Scan test protocol
------------------

The test group takes the protocol from ``atpg/protocol.toml``, which the pattern generator and
the pattern simulations read as well. Every tester cycle is 40 ns long. Inputs change at 0 ns,
outputs are strobed at 20 ns and ``core_clk`` rises at 30 ns and falls at the start of the next
cycle. So inputs change 10 ns after a rising edge and outputs are strobed 10 ns before the next
one, as the shift mode's constraints assume.

.. list-table:: Pins in scan test
   :header-rows: 1

   * - pins
     - in scan test
   * - ``test_mode``
     - held high
   * - ``link_clk``, ``cam_pclk``
     - held low; every domain runs on ``core_clk``
   * - ``core_clk``
     - one pulse in each shift cycle and in the capture cycle, none in test setup or reset
   * - ``scan_en``
     - high in shift, low in capture and reset
   * - ``rst_n``
     - low for four cycles of test setup and in the reset procedure, else high
   * - ``cam_data[7:0]``, ``link_txd[7:0]``
     - scan inputs and outputs of chains 0 to 7 in shift; in capture the scan inputs are
       free inputs and the scan outputs are strobed
   * - ``cam_data[15:8]``, ``cam_hsync``, ``cam_vsync``, ``cam_de``, ``up_rxd``, ``i2s_*``,
       ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``
     - set by each capture pattern, low in shift
   * - ``gpio[3:0]``, ``i2c_scl``, ``i2c_sda``
     - driven by the tester only in the capture cycle of a pattern that lists them, where the
       chip's output enable is off through the whole cycle, the capture edge included; else
       never driven, and strobed in capture where the chip drives them
   * - ``link_txd[19:8]``, ``rmii_txd``, ``rmii_tx_en``, ``spi_miso``
     - strobed in capture
   * - ``link_txclk``, ``up_clk``, ``rmii_ref_clk``
     - carry ``core_clk``; never strobed

Test setup holds ``rst_n`` low for four cycles without a clock pulse and then high for two.
Each load shifts 1,117 times, as the longest chain needs; a shorter chain's data enter last and
leave first. The patterns use four procedures:

.. list-table:: Capture procedures of the STIL
   :header-rows: 1

   * - procedure
     - pattern
   * - ``capture``
     - loads the chains, applies its inputs and the drive of the listed bidirectional pins,
       strobes the outputs that the tester does not drive, pulses ``core_clk`` once with
       ``scan_en`` low and unloads while the next pattern loads
   * - ``multi_capture_3``
     - a read-back pattern: loads the chains and applies its inputs unchanged through three
       ``core_clk`` pulses with ``scan_en`` low, strobes no output and drives no bidirectional
       pin, then unloads. The first pulse writes a word into an SRAM through the logic that
       drives a port, the second reads it back, and the third captures it with the port's
       bypass select off. An annotation before the call names the SRAMs whose read data the
       unload relies on
   * - ``reset_capture``, ``reset_capture_drive``
     - loads, pulses ``rst_n`` low without a clock and unloads, and strobes no output (the
       second form with a drive)

The SRAMs are written and read only by the patterns' own pulses: every word is unknown at the
first capture pulse, since the macros see random accesses in shift. Port B reads in function,
and port A reads only through its BIST pins with BIST_EN high, so its read-back patterns load
the memory BIST in a march state. The generator takes an access as unknown where the macro's
rules forbid it (both ports on one address in one cycle, or an access in the cycle before or
after a BIST_EN edge, the edge at the last shift clock included), and then leaves every read of
that SRAM unknown. The pattern simulation has a monitor of these rules on the macro pins, which
fails a read-back pattern that breaks one on an SRAM it relies on.

Stuck-at patterns
-----------------

``make atpg`` runs the project's own pattern generator (``atpg/``) on the routed netlist of
release 2.2, as the flow writes it from the final DEF, with the chains from the scan stage's
record and the protocol above, at 8 threads and seed 1. It writes the patterns as STIL (IEEE
1450) in ``build/atpg/run/porthole.stil``, which is built, not committed, and the same file
every run: 20,406,027 bytes with the SHA-256
0ea8cf37e275d694b6195d8ee6c4965356136b37cd46a47ad81daba5b26b9df8 in run atpg-5. The first two
patterns flush every chain with 0011 and with its complement. Run atpg-5 made 1,011 patterns: 2
for the chain test, 949 capture patterns, 53 read-back patterns and 7 reset patterns, 1,131,525
tester cycles or 45.261 ms at 25 MHz. Release 2.1's STIL (run atpg-4, SHA-256
21738122458e8aa4bbf4d347dd4e29ccfddaae81f9d6e77fec74fb3b98e3357a) fits release 2.1's netlist
only, and release 2.0's (run atpg-3, SHA-256 747fe0b8...1aa50c1f, ``make release-2.0``) release
2.0's.

The fault model is stuck-at 0 and 1 on every pin of every logic cell of the routed netlist, the
pad cells taken as buffers. Fill, pad-ring fillers, corner cells, bond pads, antenna diodes,
supply pads and the SRAMs' own pins are left out and counted. The SRAMs' cells are tested by the
memory BIST; the patterns test the logic around them, their read data among it.

.. list-table:: Stuck-at faults of release 2.2, run atpg-5 (collapsed classes, all faults in brackets)
   :header-rows: 1

   * - class
     - faults
   * - detected by the chain test, capture, read-back and reset patterns
     - 140,452 (210,144)
   * - undetectable: tied, unused and redundant
     - 3,581 (4,334)
   * - ATPG-untestable: the SRAM clock buffers and sites blocked by the protocol
     - 148 (395)
   * - not detected: scan enable faults that the chain test can't see and read-back cubes the
       fault simulation did not confirm
     - 20 (37)
   * - all
     - 144,201 (214,910)

Test coverage, detected faults over all faults less the undetectable, is 99.881% (99.795% of
all faults), and fault coverage 97.400%. No class was aborted. The target of 99.0% is met
(release 2.1 reached 99.873%, release 2.0 98.200%). Not covered by the patterns are the SRAM
clock buffers, which stay out of the fold, the ``test_mode`` tree from its pad to the 12 select
gates and the held clocks' trees, and the functional inputs of the test-mode clock and reset
selects. ``runs/atpg-4.rst`` lists each group with its cause beside run atpg-3's, and
``runs/release-2.2.rst`` gives run atpg-5's classes beside run atpg-4's. Transition-delay
(at-speed) patterns are not made.

``make signoff`` checks the patterns as the STIL holds them. It reads the STIL back and simulates
every pattern on the routed netlist with the kit's cell and SRAM models, loaded and unloaded
through the chains, and every expected bit must match, with a monitor of the SRAMs' access rules
on the read-back patterns. A copy with one expected bit flipped, in a capture pattern and in a
read-back pattern, must fail there alone, and a read-back pattern whose BIST enable changes at
the last shift edge must fail at the monitor. It forces 200 detected faults drawn at random and
20 more that read-back patterns detect into that simulation, where the patterns must fail at the
points the generator names, proves every redundant fault equal to the good netlist with the
equivalence checker, and simulates a sample of the patterns, read-back patterns among them, at
25 MHz on the SDF of the sign-off's parasitics at the slow and the fast corner. On run atpg-5
every one of these checks passed apart from the proofs of redundant faults, which were not made:
the check's 20 known answers named cells of release 2.1's netlist and 12 of them failed, and
brought to route-9's netlist they pass (``runs/release-2.2.rst``). ``runs/atpg-4.rst`` gives the
results of release 2.1, and ``runs/atpg-3.rst`` to ``runs/atpg-1.rst`` those of releases 2.0, 1.4
and 1.3.

Memory test
-----------

The memory test is started over SPI by writing 1 to BIST.enable (address 0x02, bit 0). The
controller closes every ingress port, lets the scheduler finish the packet in flight, resets
the datapath (queued packets are lost) and runs March C- over all six SRAMs through their BIST ports at 115 MHz, in both
port directions with solid backgrounds of zeros and ones. Upstream packets that arrive while
the test runs are discarded, and none reaches RMII, I2C or GPIO. While BIST.enable stays 1, ``gpio[3]``
and ``gpio[2]`` are driven as outputs: both low while the test runs, then ``gpio[3]`` high for
pass or ``gpio[2]`` high for fail. The BIST register also shows busy, done, pass and fail.
Writing 0 releases the two pins and reopens the ingress ports.

In the testbench's ``bist`` run, started in mid-workload, pass showed on ``gpio[3]`` 179,749 ns
after the 40th ``spi_sck`` edge of the write (route-3's sign-off logs). The ``bist_fault`` run
starts the test the same way with one read bit of the audio SRAM held at 1, and expects fail on
``gpio[2]`` and no pass on ``gpio[3]``. In release 1.1's sign-off both runs passed on the RTL
and on the routed netlist of route-5, from four start states each (``gatesim`` 24 of 24), and
in release 2.2's sign-off run they passed again on route-9's netlist (24 of 24). The
``bist`` timing mode (``constraints/porthole_bist.sdc``) times the test paths at the functional
clock.

The read data reach their registers through the bypass muxes, which the low ``test_mode`` of
the memory test keeps on DOUT, and through the capture banks' clock gates, which the BIST's
reads open. ``make bist-dout`` holds 20 DOUT nets of both
ports and all three SRAM types, drawn with seed 1, at 0 and then at 1 during the memory test of
the ``bist`` run on the final netlist, and each of the 40 runs must end with fail on
``gpio[2]`` (40 of 40 on route-9's netlist, as on route-6's in ``runs/atpg-3.rst``). The
patterns do not test these nets.

Keep-out for the process monitor and temperature sensor
--------------------------------------------------------

The square from (384.00, 1,734.50) to (634.00, 1,984.50) is held free for the process monitor
and temperature sensor of the automotive grade. Its west and north edges are the core edges,
with the core ring outside them. Its east edge faces the 40 um halo of the Ethernet queue, and
standard-cell rows lie south of it.

The floorplan makes the square a hard placement blockage and a routing obstruction on Metal1 to
Metal5, and cuts the cell rows at its east edge, so no cell, fill or Metal1 follow-pin
enters it. The final layout of route-3 had no signal wire and no shape on Metal1 to Metal5
inside it, and ``make check-targets-final`` finds no cell inside it in route-9. Release 2.0
moved the square 11.34 um down with the core's north-west corner, and releases 2.1 and 2.2 keep
it there. The netlist has no port or
net for the monitor or the sensor.

Only the core grid's top-metal stripes cross the square, 4 um wide at 90 um per net.

.. list-table:: Supply wiring over the keep-out (centre lines)
   :header-rows: 1

   * - net
     - TopMetal1, vertical (x)
     - TopMetal2, horizontal (y)
   * - VDD
     - 449, 539, 629
     - 1,784.54, 1,874.54, 1,964.54
   * - VSS
     - 404, 494, 584
     - 1,739.54, 1,829.54, 1,919.54

TopVia2 arrays join the stripes of one net where they cross. Nothing below TopMetal1 is
connected to them inside the square, because it holds no rows. A block placed there reaches VDD
and VSS by TopVia1 arrays from the TopMetal1 stripes down to its own Metal5 supply wires, which
must run under those stripes. Half the LEF limit allows 30 mA in one 4 um TopMetal1 stripe and
0.7 mA per TopVia1 cut. Its signals need routes through the obstruction, so they are added in
the same change as the block.

Power
-----

The sign-off runs the testbench's workload (full-rate video, RMII at line rate both ways,
audio and a control packet every 2 us) on the routed netlist with extracted parasitics, at the
typical corner (1.20 V, 25 C). A second run of its power and drop checks takes the fast corner
(1.32 V, -40 C), where the switching current is highest. All figures are estimates, with the
SRAMs as abstract views.

.. list-table:: Power and supply of release 2.2 (route-9), at 1.25 times the workload unless noted
   :header-rows: 1

   * - figure
     - typical corner
     - fast corner
     - limit
   * - power, whole chip, at the workload
     - 49.868 mW (release 2.1: 49.581 mW)
     - 60.631 mW (release 2.1: 60.284 mW)
     -
   * - power in the pads, at the workload
     - 33.869 mW
     - 41.098 mW
     -
   * - core power, at the workload
     - 15.999 mW (release 2.1: 15.711 mW)
     - 19.533 mW (release 2.1: 19.184 mW)
     -
   * - core current carried by the grid
     - 16.67 mA
     - 18.50 mA
     -
   * - current of one core supply pad, largest (VSS, east)
     - 4.82 mA
     - 5.35 mA
     -
   * - static drop, VDD
     - 1.79 mV (0.149%)
     - 1.97 mV (0.149%)
     - 2% of the supply per rail
   * - static drop, VSS
     - 1.93 mV (0.161%)
     - 2.12 mV (0.160%)
     - 2% of the supply per rail
   * - worst supply wire or via, VDD and VSS
     - 0.251 and 0.219 of half the LEF limit
     - 0.280 and 0.244 of half the LEF limit
     - below 1

The core current enters through the two or three straps of each core supply pad, from
2.1 mA to 4.8 mA per pad at 1.25 times at the typical corner and 2.3 mA to 5.4 mA at the fast
corner. The drop is measured from the feed points on the pad straps. The pad cells, bond wires
and package lie outside it, so their drop adds to the figure above within the same 2% budget.
The pads draw their power from the I/O ring, which is not analysed. The Power integrity document
gives the method, the grid, the current of every pad and the maps.

Hand-off views
--------------

``make views`` builds the views that integration takes from the final database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the streamed layout with seal ring and fill
   * - LEF
     - the die outline, the pads' bond pins and the obstructions
   * - Liberty
     - timing models of the chip in the ``func`` mode at the slow, typical and fast corners
   * - netlist
     - the final netlist, once with the physical-only cells (fill, decap, tap, pad-ring
       fillers and corners) and once without them
   * - SPEF
     - parasitics of the final layout at the slow, typical and fast corners
   * - SDC
     - the constraints of ``func``, ``shift`` and ``bist`` as the timer writes them

Each view is read back once by the tool that takes it, and ``make views`` fails when a
read-back fails. Release 2.2's sign-off run passed all 46 read-back checks, as release 2.1's
did. The results below are release 2.0's (run route-6), in ``build/views/readback.txt`` of its sign-off run, where
all 46 passed as well:

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - result
   * - LEF and netlists
     - the router, into a new database
     - the netlist without physical cells links 29,471 cells and the one with them 114,080,
       as many as the DEF holds; 72 signal ports, and 76 LEF pins (the 72 ports on their bond
       pads and the four supplies); the outline equals the die; obstructions on Metal1 to
       TopMetal2
   * - SPEF
     - the timer, on the flat netlist
     - every driver annotated at all three corners, apart from the 180 open outputs of the
       spare cells, which have no net
   * - Liberty models
     - the timer, at nine sample ports against the flat netlist
     - setup and hold within 0.020 ns at every corner
   * - written SDC
     - the timer
     - the same worst setup and hold as the source constraints within 1 ps, in each mode

Against release 1.4 the netlists, timing models, SPEF, GDS and written SDC are new. The chip LEF
is byte for byte release 1.4's: ``build/views/porthole.lef`` was compared with the LEF that
``make views`` wrote from release 1.4's database in the same working folder
(``build/views_dft``), whose sha256 bc819d91a7f43dce is the one recorded for release 1.4 and
release 1.2. The rebuilt release 1.4 in ``build/release-1.4`` has no views to compare. The pad
order is the same, so the package, the bonding diagram and the abstract stand, while the core
inside the die has moved (Outline).

The SPEF files come from the kit's one calibrated extraction rule set, at nominal for the
typical corner and with wire capacitance scaled by 1.12 for the slow corner and 0.88 for the
fast one, as the sign-off extracts. The timing models carry no OCV derate, so integration
applies the same 5% derates as the sign-off. They leave out the bounds on paths that end at a
port (``set_max_delay -to``), so they are tight on the I2C and GPIO outputs and on the
scan-head camera inputs, and they give the ports on the divided reference clock against
``link_clk``. For ``spi_miso`` integration takes the valid time after the falling ``spi_sck``
edge that the interface chapter's pin timing gives. The copied source constraints source a helper of the sign-off command, so
integration takes the written SDC files.

The package and qualification groups also take the Pad order document and the drop and
current maps at 1.25 times the workload, at the typical corner (``doc/ir_vdd.png``,
``doc/ir_vss.png``, ``doc/em_vdd.png`` and ``doc/em_vss.png``) and at the fast corner (the same
names in ``doc/fast/``).

Sign-off
--------

Release 2.2 passes the sign-off command, and two of the project's own checks are still to be run
again. From a clean checkout of commit 07b35a8, ``make signoff SIGNOFF_FLAGS=--record`` built
route-9 and ended in SIGNOFF PASS with 29 checks passed and none failed. Of its 32 own checks 30
passed. ``test-scripts`` failed because the checkout's python had no pytest, and
``redundancy-proofs`` because its known answers named release 2.1's netlist (Stuck-at patterns).
The release run (``--release``) was not run on release 2.2 (``runs/release-2.2.rst``).

Release 2.1 was signed off from a clean checkout of commit 1dd5674, where ``make signoff
SIGNOFF_FLAGS=--record`` built route-8 and ended in SIGNOFF PASS with 29 checks passed, and every
own check passed (29 of 29). ``signoff run signoff/porthole.toml --release`` on that layout then
ended in SIGNOFF PASS with 30 checks passed and none open (``runs/release-2.1.rst``).

Release 2.0 was signed off the same way from a clean checkout of commit 204aa33, with 29 checks
and 28 own checks passed and a release run of 30 checks passed and none open
(``runs/release-2.0.rst``).

Release 1.4 was signed off the same way. From a clean checkout of commit 1c9af4a, ``make
signoff`` built release 1.1's and release 1.2's layouts byte for byte, made the bypass ECO on
release 1.2's and ended in SIGNOFF PASS with 30 checks passed on release 1.4, ``frozen``
against release 1.2's final DEF among them, and every own check of a target passed (28 of 28).
``signoff run signoff/porthole_dft.toml --release`` on that layout then ended in SIGNOFF PASS
with 31 checks passed and none open. ``runs/release-1.4.rst`` has both runs' check lines, and
``make release-1.4`` rebuilds it (``runs/rebuild-1.4.rst``).

Release 1.3 was signed off on release 1.2's configuration (``runs/release-1.3.rst``), and release
1.2 from a clean checkout of commit f771d90 (``runs/release-1.2.rst``). In release 1.4's
checkout, ``make signoff-1.2`` and ``make patterns-1.3`` ran release 1.2's sign-off and release
1.3's patterns again (``runs/release-1.4.rst``).

Release 1.1 was signed off from a clean checkout of commit 5e20dee: ``make signoff`` built
route-5's layout and ended in SIGNOFF PASS with 29 checks passed, and ``signoff run
signoff/porthole.toml --release`` on that layout then ended in SIGNOFF PASS with 30 checks
passed and none open (``runs/release-1.1.rst``). Its bench now holds ``reset_rmii_window``,
which release 1.1 fails, and ``signoff/pending`` lists that as its erratum, fixed in release 1.2.

Release 1.0 was not signed off: its release run failed on one row of ``signoff/pending``, the
``electrical`` capacitance of the six bidirectional ports, which named the check as at fault.
That row was wrong; the fault was in the limits' board model, now corrected (see Pads and
supplies).

Beyond the sign-off: the kit's recommended rule Pad.fR (7 um of metal leaving a bond pad) marks
1,044 places where a bond pad meets its I/O cell, which the sign-off does not count; power,
drop and current are estimates on abstract SRAM views, at the typical and fast corners; the pad
ring's own supply currents are not analysed; no transition-delay patterns are made; and a link reset within about 6 ns of the PHY's first sample of TX_EN can send a
frame again after a preamble stub (``eco/README.rst``).
