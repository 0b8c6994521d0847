Clock tree, routing and layout
==============================

The placed chip is taken to a routed database and a GDS in six stages of ``tools/flow.mk``, each
reading the database of the one before: ``cts``, ``global_route``, ``detail_route``, ``final``,
``gds`` and ``report_route``. Every stage from the clock tree on times the slow (1.08 V, 125 C)
and fast (1.32 V, -40 C) corners together, with the SRAMs' and pads' own views at both.
Release 2.2's layout (run route-9, ``runs/route-9.rst``) is built by the same scripts on the same
floorplan as release 2.1's (run route-8, ``runs/route-8.rst``). The core, the tree's sign-off
figures and the gate enables below are route-9's, and a picture of the routed chip is
``runs/route-9-layout.png``. The other figures are route-8's, beside release 2.0's (run route-6)
where they differ, and ``runs/route-9.rst`` gives route-9's against them.

Core
----

The die, the pad ring and order, the core and the order and pin sides of the SRAM rows are those
of release 2.0. ``flow/floorplan.py`` sized the core's height for 52% utilization at release
2.0's RTL freeze (332 rows of 3.78 um, centred on the row grid of the die), and releases 2.1 and
2.2 keep it. The generator counts every standard cell of the netlist after scan, flops
at the size of their scan flop, together with the cells that layout adds and no RTL statement
names: the memory bypass of the scan step (Memory bypass below) and one 12-cell spare kit for
each hundredth of the cells. It stops when the counted cells and SRAMs fill the core less the
keep-out more than half a point away from 52%, or when the core exceeds the goal of
2,485,556 um2.

.. list-table:: Core (``build/flow/floorplan/floorplan.txt``, ``make check-targets-final``)
   :header-rows: 1

   * - item
     - release 2.2
     - release 2.1
     - release 2.0
   * - core
     - 1,951.20 x 1,254.96 um (332 rows) at (384.00, 729.54), 2,448,678 um2
     - the same
     - the same
   * - cells counted at the floorplan
     - 20,768 after scan (566,483 um2), bypass 1,336 (16,315 um2), 18 spare kits (2,874 um2)
     - 20,595 after scan (563,466 um2), bypass 1,336 (16,315 um2), 18 spare kits (2,874 um2)
     - 20,595 after scan, bypass 510 (8,346 um2), 18 spare kits
   * - SRAMs
     - 663,258 um2
     - 663,258 um2
     - 663,258 um2
   * - utilization (core less the keep-out)
     - 52.34% at the floorplan and on the scan DEF with the bypass inserted
     - 52.21% at the floorplan and on the scan DEF with the bypass inserted
     - 51.88% and 51.86%
   * - keep-out at the north-west corner
     - (384.0, 1,734.5) to (634.0, 1,984.5)
     - the same
     - the same

Release 2.0's core was 5 rows lower than release 1.4's, because the gated banks need no hold
logic. It moved its north edge down by 11.34 um and its south edge up by 7.56 um. The north and
south SRAM rows moved with the edge they stand on, the keep-out with the north-west corner and
the core ring with the outline, while the island SRAM kept its place. The clock trunks keep their
rule and follow the core edge.

The bypass that release 2.1 adds counts more cells than release 2.0's, while placement no longer
adds a tie cell for every tied SRAM pin, so the placed cells fall by 559:

.. list-table:: Cells in the final DEF by kind
   :header-rows: 1

   * - kind
     - route-8
     - route-6
   * - logic
     - 10,929
     - 10,930
   * - buffers and inverters of repair
     - 7,888
     - 7,979
   * - registers
     - 6,724
     - 6,724
   * - clock tree buffers
     - 1,286
     - 1,420
   * - tie cells (without the spare kits')
     - 156, 154 of them shared at the SRAM pins
     - 826
   * - bypass leaf buffers
     - 476
     -
   * - bypass tap buffers
     - 0
     - 402
   * - bypass muxes
     - 320
     - 320
   * - bypass fold XOR gates
     - 310
     - 150
   * - bypass select flops, OR gates, AND gates and buffers
     - 12, 12, 12, 40
     -
   * - spare kit cells
     - 216
     - 216
   * - hold delay cells
     - 238
     - 204
   * - clock gates
     - 181
     - 181
   * - antenna diodes
     - 16
     - 23
   * - placed cells, pads and SRAMs left out
     - 28,816
     - 29,375

Clock tree
----------

One tree is built from the ``core_clk`` pad through the three test clock muxes, so that in test
mode every register shifts on a balanced tree, and the ``pix_clk``, ``link_clk`` and ``ref_clk``
subtrees hang below their muxes. The kit's Liberty limits every net to a fanout of 8, clock nets
included, so each leaf buffer drives 8 sinks at most. Skew within a clock is bounded to 0.15 ns,
which keeps the registers on port paths near their clock's mean arrival. The tree is built of
buffers alone (``sg13g2_buf_1`` to ``sg13g2_buf_16``), because on release 2.1's netlist the
builder otherwise chose pairs of inverters, 1,999 cells in 15 levels, against 1,339 buffers in 12
levels with the buffer list (run route-7).

The tree builder takes the 181 clock gates (``psl_clock_gate``, ``sg13g2_slgcp_1``) as nodes of
the tree. Each gate is placed at the centre of its registers and drives them, or a subtree of
buffers where its bank has more than 8, and the gate is balanced with the registers that run
free. Its clock pin is therefore reached earlier than its registers, by up to 0.75 ns on
``core_clk`` at the tree step, and the enables have that much less of the period (the
specification's Clock gates section). The 12 select flops of the memory bypass run free on the net
that clocks their port's capture gate. ``make clock-report`` (``scripts/clock_report.py``) counts
the final DEF of route-8:

.. list-table:: Registers below the gates and free, final DEF
   :header-rows: 1

   * - clock
     - gated registers
     - free registers
   * - ``core_clk``
     - 4,271
     - 1,296, the 12 select flops among them
   * - ``pix_clk``
     - 288
     - 81
   * - ``link_clk``
     - 0
     - 167
   * - ``ref_clk``
     - 292
     - 341
   * - all
     - 4,851
     - 1,885

The tree holds 1,272 buffers, against 1,405 in release 2.0 and 1,513 in release 1.4, where 4,120
registers ran free.

.. list-table:: Tree figures
   :header-rows: 1

   * - figure
     - value
     - source
   * - sinks of the tree, levels
     - 6,737, 11 levels (release 2.0: 6,725, 12)
     - tree step, slow corner, estimated wires
   * - latency at the registers
     - 2.37 to 2.50 ns (0.131 ns skew), largest register slew 100 ps (release 2.0: 2.54 to
       2.65 ns, 86 ps)
     - tree step, slow corner, estimated wires
   * - mean arrival at the registers, slow, typical, fast
     - release 2.2: ``core_clk`` 2.265, 1.427, 0.943 ns; ``link_clk`` 1.525, 0.954, 0.623 ns;
       ``pix_clk`` 1.470, 0.920, 0.597 ns; ``ref_clk`` 3.401, 2.114, 1.376 ns. Release 2.0:
       ``core_clk`` 2.367, 1.496, 0.990 ns; ``link_clk`` 1.829, 1.135, 0.735 ns;
       ``pix_clk`` 1.589, 0.998, 0.658 ns; ``ref_clk`` 3.604, 2.234, 1.449 ns
     - sign-off ``clocks``, ``func``
   * - clock skew, port skew, worst clock slew
     - release 2.2: 0.332 ns, 0.230 ns, 62.7 ps. Release 2.0: 0.296 ns (release 1.4: 0.208 ns), 0.174 ns (``core_clk`` in ``shift``, at
       most 1.2 ns), 53.7 ps (at most 150 ps)
     - sign-off figures
   * - spread of the sinks' arrival, slow corner, rising edge
     - ``core_clk`` 1.63 to 2.49 ns with the SRAM clock pins, ``link_clk`` 1.49 to 1.81 ns,
       ``pix_clk`` 1.42 to 1.71 ns, ``ref_clk`` 3.51 to 4.06 ns (release 2.0: 1.74 to 2.61,
       1.67 to 1.98, 1.45 to 1.74, 3.34 to 3.86 ns)
     - ``report_route/latency.txt``, gates and SRAM pins included

The routed spread is wider than the tree step's 0.15 ns bound. It counts the gates' and the
SRAMs' clock pins, which lead by design, and the wires and repair buffers that came after the
tree, and no check holds it to the bound. In release 2.2's sign-off the clocks check passed
(27 of 27), and every gate enable met its timing: ``make gating-paths`` times all 181 gates in
every mode at both corners on the sign-off's parasitics, with the worst setup +3.280 ns (link FIFO
word 5, slow) and the worst hold +0.284 ns (fast). Release 2.0's were +1.768 ns (link FIFO
word 7) and +0.253 ns.

Two groups of pins are kept out of the tree while it is built and joined afterwards.

* Each SRAM's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) are driven by
  a buffer on a tree net three levels above the leaves that clock its capture registers, the
  nearest such net with room under the fanout limit, so that the SRAM clock arrives two buffer
  stages ahead of those registers. The capture registers now hang below their bank's gate, so
  the walk up from them passes through the gate to its clock input and takes only a net above
  the gates, which runs free. The read path gains that time, and the SRAM inputs need less
  hold delay. On route-8's layout every SRAM clock leads its capture registers by 0.31 to
  0.52 ns at the slow corner and 0.13 to 0.19 ns at the fast one (``sram_clocks.txt``).
* The forwarded clocks (``link_txclk``, ``rmii_ref_clk``, ``up_clk``) are driven from their clock
  mux through a chain of buffers, one every 600 um or less towards the core edge nearest the pad.
  Hung on the tree's leaves, a forwarded clock came later than the data it strobes by its own wire
  to the pad, and in the trial runs of route-1 hold at the output pins failed by up to 0.41 ns at
  the fast corner.

The trunks of ``core_clk`` and ``link_clk``, from the pad to the first buffer (through a clock mux
where one comes first), carry the non-default rule ``clock_trunk``: 0.40 um wide with 0.42 um
spacing on Metal4 and Metal5, twice the technology's minimum, and they are routed on those two
layers only. Both are single nets from the pad into the core edge.

.. list-table:: Trunks in the final DEF
   :header-rows: 1

   * - clock
     - net
     - Metal4 and Metal5
     - other layers (pin access)
   * - ``core_clk``
     - pad to ``clkbuf_0`` at the north core edge
     - 417.1 um
     - 1.5 um
   * - ``link_clk``
     - pad to ``clkbuf_0`` at the northeast corner
     - 431.9 um
     - 1.2 um

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the port
budgets count from each clock's mean arrival at its registers. Setup is then repaired, and hold
with a margin of 0.1 ns, because the SRAMs' input hold time reaches 1.0 ns at the slow corner.

Memory bypass
-------------

The bypass of the SRAMs' read data for scan test is inserted by the scan step
(``flow/bypass.tcl``) into the netlist before placement. In front of each of the 320 capture
registers a 2:1 mux takes DOUT on one input and one bit of an XOR fold of its port's input nets on
the other. In function and BIST ``test_mode`` is low, every mux passes DOUT and the capture
registers work as in release 2.0. In scan test each port's muxes follow a select that the patterns
load, so that a capture pulse can take either the fold or the SRAM's read data. Every cell that the
scan step adds is named ``dft_bypass_<memory>_<port>_*``, and every net likewise with a name apart
from its cell's.

Fold inputs
~~~~~~~~~~~

Every net at a data or control input pin of an SRAM is a fold input. The clock pins (``A_CLK``,
``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) are left out, because a fold bit on an SRAM clock would
race the capture edge. The scan step gives each of these nets a form that repair keeps whole:

* The pins that the RTL ties (bit masks, ``DLY``, ``A_REN``, ``B_WEN``, ``B_DIN``) are driven from
  shared tie cells, at most seven pins of one port's pin group a cell, so that the tie net with
  its fold input has eight loads, the kit's fanout limit. Release 2.0's placement gave every such
  pin a tie cell of its own (824).
* Every other pin is driven from a leaf buffer, at most seven pins of one port on one net a
  buffer. A net that repair builds a buffer tree over, such as the BIST write data
  (``u_mbist.data_out``, 320 pins) or the BIST addresses, then ends at leaves that the fold
  observes, and a stuck buffer anywhere in the tree flips at least one fold bit.
* The tie and leaf nets are marked ``dont_touch``, so that no buffer or delay cell comes between a
  fold input and its pins. Hold repair pads in front of a leaf buffer instead.

Placement puts each leaf buffer and shared tie cell at the middle of its pins before its design
repair, because global placement sees a leaf on a plain two-pin path. In the first placement it
left leaves beside their source registers, 380 um of wire from the pin, and the SRAM inputs saw
slews up to 1.09 ns against their limit of 0.60 ns.

Each fold input goes to the fold bit whose DOUT pin is nearest its pins along the macro edge and
that has room, at most four inputs a bit (eight on a 16-bit port that needs them, which none
does). A bit never takes two inputs of one signal, that is two nets below the same first cell that
is no buffer, inverter or delay cell, such as two leaves of the BIST write data or ``a_en`` on
``A_MEN`` and ``A_WEN``: a stuck buffer above both would flip both, and the XOR would not change.
A bit left without an input takes the nearest input of a bit that has two or more. The fold table
``build/flow/scan/fold.tsv`` lists each fold input with its bit, capture register, XOR or mux pin,
the macro pins on its net and its signal.

.. list-table:: Fold inputs by port (run route-8)
   :header-rows: 1

   * - port
     - 512x32 (three SRAMs)
     - 256x32 (audio)
     - 256x16 (two SRAMs)
   * - A
     - 72
     - 70
     - 48
   * - B
     - 45
     - 43
     - 35

Of the 630 inputs 154 are tie nets and 476 leaf nets, against release 2.0's 470 inputs, which left
the tied pins out and observed a repair-built tree at one pin of each port.

Placement, after its design repair, and the ``eco`` stage, after the last hold repair, hold every
fold input to the fold table (``flow/fold_taps.tcl``). Where a row's net was split all the same,
its pins and its fold input are joined again on a net of their own behind a ``sg13g2_buf_2``,
driven from the net of its pins that lies furthest down the split, and buffers and delay cells
left without a load are removed. A buffer is needed there because in the first layout of route-6
a delay cell driving the fold's wire broke the slew limit. In route-8 neither stage found a split
net.

Select
~~~~~~

Each port's 32 or 16 muxes take their select from ``test_mode`` AND (``scan_en`` OR the output
of the port's select flop). With ``test_mode`` high the select is therefore high through shift,
as in release 2.0, and in capture it holds the value that the flop was loaded with. The flop's
data input takes its own output, so that a capture pulse reloads the value that shifting gave it,
and it shifts with its chain. It is clocked from the net that clocks its port's capture gate,
which runs free, and reset with the capture registers.

``scan_en`` joins the select so that the chain test sees the capture registers' scan enables. In
route-7 the select followed its flop in shift, and in half the shift cycles a capture register
took the SRAM's unknown read data where it had its fold bit, so a register whose scan enable
sticks at 0 shifted unknown values. In the coverage estimate the chain test then lost 280 classes,
where release 2.0 lost 63, and with ``scan_en`` in the select it loses 10 (``runs/route-8.rst``).

The OR gate takes ``scan_en`` as it leaves its pad, through the repair-built tree that serves the
scan flops. The AND gate drives a buffer for each eight muxes. The flop, the OR and AND gates and
the buffers stand in the port's capture fence, which admits them by name, and the gates, the
buffers and their output nets are marked ``dont_touch``, so that the select stays as the scan step
builds it. Only the tree from the ``test_mode`` pad to the AND gates and the other test-mode
selects is built by repair: 67 buffers for 47 loads, against 165 buffers for 355 loads in release
2.0, where every mux took ``test_mode``.

.. list-table:: Select cells of a port (``build/flow/scan/select.tsv``)
   :header-rows: 1

   * - cell
     - name
     - kit cell
   * - select flop
     - ``dft_bypass_<memory>_<port>_select_flop``
     - ``sg13g2_sdfrbpq_1``
   * - OR gate
     - ``dft_bypass_<memory>_<port>_select_or``
     - ``sg13g2_or2_1``
   * - AND gate
     - ``dft_bypass_<memory>_<port>_select_and``
     - ``sg13g2_and2_1``
   * - buffers, 4 (32-bit port) or 2 (16-bit port)
     - ``dft_bypass_<memory>_<port>_select_buf<n>``
     - ``sg13g2_buf_2``

The select table lists for each memory and port its flop, OR gate, AND gate, buffers and muxes,
for the pattern generator and the checks.

In ``shift`` the fold, the select, the read data through the muxes and the writes at the SRAM
inputs are all timed, since ``test_mode`` high leaves the selects to ``scan_en`` and the flops.
The ``scan_en`` paths through the OR gates start at the tester's drive, 10 ns after the clock,
and set the select's setup slack. ``func`` and ``bist`` hold ``test_mode`` low, which holds every
select low.

.. list-table:: Bypass paths in ``shift`` (``report_route/bypass_paths.txt``, run route-8)
   :header-rows: 1

   * - paths
     - timed ends
     - setup slow, fast (ns)
     - hold slow, fast (ns)
   * - fold into the capture registers
     - 253
     - +33.680, +36.980
     - +0.864, +0.316
   * - select into the capture registers
     - 320
     - +26.908, +28.106
     - +1.097, +0.417
   * - ``scan_en`` through the selects, among the above
     - 320
     - +26.908, +28.106
     - +9.221, +9.627
   * - read data through the muxes
     - 320
     - +31.749, +36.219
     - +4.578, +1.644
   * - writes at the SRAM inputs
     - 744
     - +33.795, +37.018
     - +0.182, +0.055

The fold paths end at 253 registers, because 67 bits take tie nets alone.

Scan chains
-----------

After global placement the ``scan_stitch`` stage stitches the flops by place into eight chains,
one for each clock domain and the other four to ``core_clk``. The chain test shifts 0011 and its
complement through every chain in step. A register whose scan enable sticks at 0 then loads its
data source (the register whose output reaches its data pin straight or through buffers,
inverters and delay cells) in place of the register in front of it, and the test can't see that
where both hold the same bit. That is the case where the register in front is the data source or
a multiple of four cells from it, or two cells from it where the path inverts. The stage swaps
each such register, or else its data source, with a near neighbour of its chain until none is
left, which keeps the chain lengths. Run atpg-3 lost 62 classes to such registers. The capture
registers' scan enables are seen because the bypass select is high through shift (Select).

.. list-table:: Chains (``build/flow/scan_stitch/scan_chains.txt``)
   :header-rows: 1

   * - figure
     - route-8
     - route-6
   * - registers, of them select flops
     - 6,736, 12
     - 6,724
   * - lengths: core, ref, pix, link
     - 1,113 to 1,114, 633, 369, 167
     - 1,111, 633, 369, 167
   * - registers fed straight by a register, at a blind place
     - 3,669, none (616 swaps)
     - 960 at a blind place by the same rule
   * - wire between neighbours in the chains (Manhattan)
     - 149,637 um
     - 124,955 um

Spare cells
-----------

The floorplan places the spare kits, 1% of the cells it counts, on a grid of three rows over the
logic band with its columns spread evenly across the core, clear of the island SRAM. A kit holds
a NAND2, a NOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, a buffer and a scan flop, side by
side on one row, with a tie-high and two tie-low cells that hold every input, the flop's reset
high and its clock low. The kits are fixed, every cell is dont_touch, outputs are open, and the
names are ``spare_kNN_*``.

.. list-table:: Spare cells of run route-8
   :header-rows: 1

   * - figure
     - value
   * - kits, cells
     - 18, 216, placed as in release 2.0
   * - area
     - 2,874 um2
   * - share of the cells
     - 1.0% of the 21,931 that the floorplan counts, 0.75% of the placed cells

The floorplan and scan target check holds each spare to its kit's tie cells and open outputs and
keeps the spare flops out of the chain checks. A fix that uses a spare reconnects its pins by
metal and vias alone.

Routing
-------

Global routing runs on Metal1 to Metal5 with the capacity of Metal1 cut by 80% for pin access,
Metal2 by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%. Timing is repaired again on the global
routes, and antenna diodes (``sg13g2_antennanp``) are added where a bridge on a higher layer
can't cure a net. The stage fails unless the global route ends without overflow and every clock
meets its own paths, its bounded crossings, its ports and its reset recovery within 0.087 ns (1%
of the core period) at both corners. Crossings that no exception bounds are listed and left to the
constraints.

Plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) are placed before detailed routing,
since decap cells break the kit's rule M1.b. Detailed routing uses Metal1 to Metal5, and
TopMetal1 and TopMetal2 carry supply only.

The ``final`` stage works on the routed database.

* Where a pad strap's TopVia2 array overlaps the grid's via at a stripe's end on the ring, the
  smaller array is removed, because the metal of both already joins the larger one. The router
  reported these as 100 cut markers on TopVia2 in five places, and none remain.
* The signal ports, which the floorplan puts on the bond pads' top layer (TopMetal2), move to
  the bond pad's square on Metal5, because no signal may use a layer above Metal5. The supply
  terminals stay on TopMetal2.
* Setup and hold are repaired on extracted wires with a hold margin of 0.05 ns in the sign-off's
  three modes at both corners, with the fill cells taken out and put back afterwards. New and
  resized cells are legalized with the others locked, and every net whose pins changed, or whose
  wires the incremental global route removed, is routed again.

The ``eco`` stage (``flow/eco.tcl``) reads the final database and gives the layout. It first
routes again the nets of any router marker that an earlier stage left, then times the six scenes
and, where an end misses by more than ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` (0 by default),
runs up to ``ECO_ROUNDS`` repair rounds of the same kind, extracting after each. After the last
repair it holds the fold inputs to the fold table (Memory bypass) and repairs again where a join
costs slack. It fails if a miss remains or a round adds router markers or antenna violations, and
passes the database on unchanged when nothing misses, as in route-8.

Every routed stage times the chip as the sign-off does: clocks propagated in every mode, the
flow platform's standard-cell views, wires extracted by openroad's extractor from a DEF with the
kit's rule set, wire capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
the inputs of a gate timed as switching apart. On route-3's database every end then agreed with
the sign-off's timing within 6 ps (run route-4).

GDS
---

The GDS is streamed from the ECO stage's DEF with the flow platform's layer map, each cell taken from
its own layout (standard cells, pads, bond pads and the three SRAM views). The kit's seal ring for the
2,720 um die and the fill are added to the top cell ``porthole`` alone. The fill is drawn in
tiles of 400 um on one grid for the whole die, inside the seal ring. Activ and GatPoly fill keep
1.1 um from every cell outline and from the drawn device layers, and 1.5 um from the wells. Metal
fill keeps off the pad ring, the passivation openings and, below Metal5, the SRAMs.

.. list-table:: Fill and density over the die
   :header-rows: 1

   * - layer
     - fill shape, pitch (um)
     - space to drawn shapes (um)
     - kit's range
   * - Activ
     - 3.0 x 3.0, 4.4
     - 1.1
     - 35 to 55%
   * - GatPoly
     - 3.4 x 2.0 across each Activ square, 4.4
     - 1.1
     - 15% or more
   * - Metal1, Metal3 to Metal5
     - 3.0 x 3.0, 4.4, then 1.2 x 1.2, 2.0
     - 0.42
     - 35 to 60%, 25 to 75% in every 800 um window
   * - Metal2
     - 3.6 x 3.6, 4.4, then 1.2 x 1.2, 2.0
     - 0.42
     - 35 to 60%, 25 to 75% in every 800 um window
   * - TopMetal1, TopMetal2
     - 8.0 x 8.0, 12.0
     - 3.0
     - 25 to 70%

The fill brings Activ to 40.1% of the die, GatPoly to 19.8%, Metal1 to Metal5 to 38.8 to 51.7%,
and TopMetal1 and TopMetal2 to 49.6 and 44.0% (run route-8). A GatPoly bar overhangs its Activ
square by 0.2 um at both ends (rule GFil.j asks 0.18 um).
Metal2 fill is denser than the other metals because the SRAMs and pads hold little Metal2. The
small squares go only where the large ones don't fit, mostly between the routes of the logic
band, whose 800 um windows otherwise held 21 to 24% of Metal2 and Metal3. Each tile also works
out the large squares of its neighbours, so that its small squares keep their space to them. Metal fill also keeps
1.0 um (TopMetal 4.9 um) from the TRANS marking layer.

Earlier releases
----------------

Releases 1.2 and 1.4 were made as ECOs on release 1.1's routed database (route-5), so that its
floorplan, placement, clock tree and grid stayed as they were. Release 1.2 (run eco-1) patched the
RMII transmit reset into the routed netlist and added 43 spare kits, six at the SRAMs' pin edges
and the rest on a 200 um grid, which took 2.1% of the cells. Release 1.4 (run eco-2) added the
memory bypass after routing, with a ``test_mode`` tree of its own, and tapped the fold at the
nets behind the hold delay cells. Release 2.0 builds both into the flow: the RMII fix is in the
RTL, the bypass is inserted before placement and the spares are placed by the floorplan. The ECO
scripts stay with release 1.4's commit, and ``make release-1.4`` rebuilds those layouts byte for
byte (``runs/rebuild-1.4.rst``). ``runs/eco-1.rst`` and ``runs/eco-2.rst`` describe them. Release
2.1 lays out release 2.0's RTL again with the bypass of this chapter (run route-8, after route-7,
whose select did not take ``scan_en``), and release 2.0's own layout is run route-6.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - where
     - fails when
   * - global route and timing gate
     - ``flow/global_route.tcl``
     - overflow, or a clock misses by over 1% of its period
   * - SRAM clocks
     - ``flow/report_route.tcl``, ``sram_clocks.txt``
     - an SRAM's latest clock pin arrives after the earliest of its capture registers' clocks
       (mean of early and late arrival, each corner)
   * - clock trunks
     - ``flow/check_trunks.py``, ``trunks.txt``
     - a trunk has no rule of twice the minimum width and spacing on Metal4 and Metal5, no wire
       there, or over 5 um of wire on other layers
   * - GDS vias
     - ``flow/stream.py``
     - the signal wiring has no via on one of Via1 to Via4, as when the DEF is read without its
       technology LEF
   * - fill shapes
     - ``flow/stream.py``
     - the merged fill of a layer is narrower, wider or closer than the kit's filler rules allow
   * - fold inputs
     - ``scripts/check_targets.py`` (``make check-targets``, ``make check-targets-final``)
     - a fold input is not on the net of every macro pin of its row in the fold table, or does not
       reach its bit's capture register; a bit holds more inputs than its port allows
   * - observed macro inputs
     - ``scripts/check_targets.py``
     - a net at an SRAM data or control input pin (the clock pins excepted) has no fold input
   * - signal copies
     - ``scripts/check_targets.py``
     - two fold inputs of one bit carry one signal
   * - selects
     - ``scripts/check_targets.py``, with ``select.tsv`` beside the fold table
     - an AND gate takes other than ``test_mode`` and its port's OR gate, the OR gate takes other
       than ``scan_en`` and the port's select flop, a select gate is of another kind, the flop does
       not take its own output, a buffer drives over eight muxes, a mux's select comes from another
       driver, or a select cell or mux stands outside its capture fence
   * - chain-test offsets
     - ``scripts/check_targets.py``
     - a register stands where the chain test can't see its scan enable (Scan chains)
   * - bypass paths in ``shift``
     - ``flow/report_route.tcl``, ``bypass_paths.txt``
     - a group of the bypass paths has no timed end at a corner
   * - core size
     - ``flow/floorplan.py``
     - the counted cells and SRAMs fill the kept core more than half a point away from 52%, or the
       core exceeds the goal of 2,485,556 um2

The routed reports (``make report_route``) time the ``func``, ``shift`` and ``bist`` modes on
extracted wires and write each clock's worst and total negative slack at both corners, the router
markers, antennas, area and the layout picture.
