Clock tree, routing and layout
==============================

The placed chip is taken to a routed database and a GDS in six stages of ``tools/flow.mk``, each
reading the database of the one before: ``cts``, ``global_route``, ``detail_route``, ``final``,
``gds`` and ``report_route``. Every stage from the clock tree on times the slow (1.08 V, 125 C)
and fast (1.32 V, -40 C) corners together, with the SRAMs' and pads' own views at both. The
figures below are those of release 2.0's layout (run route-6, ``runs/route-6.rst``) and of
release 2.0's sign-off run on it, and a picture of the routed chip is
``runs/route-6-layout.png``.

Core
----

The die, the pad ring and order, the core's x origin and width, and the order and pin sides of
the SRAM rows are fixed, and ``flow/floorplan.py`` sizes the core's height at each RTL freeze for 52%
utilization. It counts every standard cell of the netlist after scan, flops at the size of their
scan flop, together with the cells that layout adds and no RTL statement names: the memory bypass
of the scan step (a mux for each capture register, an XOR gate for each fold input past the
first of its bit and a buffer for every eight muxes) and one 12-cell spare kit for each
hundredth of the cells. The height is rounded up to whole rows of 3.78 um and centred on the
row grid of the die, and the generator stops when the core would exceed the goal of
2,485,556 um2.

.. list-table:: Core of release 2.0 (``build/flow/floorplan/floorplan.txt``, ``make check-targets-final``)
   :header-rows: 1

   * - item
     - release 2.0
     - release 1.4
   * - core
     - 1,951.20 x 1,254.96 um (332 rows) at (384.00, 729.54), 2,448,678 um2
     - 1,951.20 x 1,273.86 um (337 rows) at (384.00, 721.98), 2,485,556 um2
   * - cells counted at the floorplan
     - 20,595 after scan (563,466 um2), bypass 510 (8,346 um2), 18 spare kits (2,874 um2)
     - 24,445 after scan (592,824 um2); bypass and spares added later by ECO
   * - SRAMs
     - 663,258 um2
     - 663,258 um2
   * - utilization (core less the keep-out)
     - 51.88% at the floorplan, 51.86% on the scan DEF with the bypass inserted
     - 51.84%
   * - keep-out at the north-west corner
     - (384.0, 1,734.5) to (634.0, 1,984.5)
     - (384.0, 1,745.84) to (634.0, 1,995.84)

The core is 5 rows lower than release 1.4's, because the gated banks need no hold logic. It moves
its north edge down by 11.34 um and its south edge up by 7.56 um. The north and south SRAM rows
move with the edge they stand on, the keep-out with the north-west corner and the core ring with
the outline, while the island SRAM keeps its place. The clock trunks keep their rule and follow
the core edge.

.. list-table:: Cells in the final DEF by kind (run route-6)
   :header-rows: 1

   * - kind
     - cells
   * - logic
     - 10,930
   * - buffers and inverters of repair
     - 7,979
   * - registers
     - 6,724
   * - clock tree buffers and inverters
     - 1,420
   * - tie cells
     - 826
   * - bypass tap buffers
     - 402
   * - bypass muxes
     - 320
   * - spare kit cells
     - 216
   * - hold delay cells
     - 204
   * - clock gates
     - 181
   * - bypass fold XOR gates
     - 150
   * - pads
     - 90
   * - antenna diodes
     - 23
   * - SRAMs
     - 6

Clock tree
----------

One tree is built from the ``core_clk`` pad through the three test clock muxes, so that in test
mode every register shifts on a balanced tree, and the ``pix_clk``, ``link_clk`` and ``ref_clk``
subtrees hang below their muxes. The kit's Liberty limits every net to a fanout of 8, clock nets
included, so each leaf buffer drives 8 sinks at most. Skew within a clock is bounded to 0.15 ns,
which keeps the registers on port paths near their clock's mean arrival.

The tree builder takes the 181 clock gates (``psl_clock_gate``, ``sg13g2_slgcp_1``) as nodes of
the tree. Each gate is placed at the centre of its registers and drives them, or a subtree of
buffers where its bank has more than 8, and the gate is balanced with the registers that run
free. Its clock pin is therefore reached earlier than its registers, by up to 0.75 ns on
``core_clk`` at the tree step, and the enables have that much less of the period (the
specification's Clock gates section). ``make clock-report`` (``scripts/clock_report.py``) counts
the final DEF:

.. list-table:: Registers below the gates and free, final DEF
   :header-rows: 1

   * - clock
     - gated registers
     - free registers
   * - ``core_clk``
     - 4,271
     - 1,284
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
     - 1,873

The tree holds 1,405 buffers and inverters, against 1,513 in release 1.4, where 4,120 registers
ran free.

.. list-table:: Tree figures
   :header-rows: 1

   * - figure
     - value
     - source
   * - sinks of the tree, levels
     - 6,725, 12 levels
     - tree step, slow corner, estimated wires
   * - latency at the registers
     - 2.54 to 2.65 ns (0.115 ns skew), largest register slew 86 ps
     - tree step, slow corner, estimated wires
   * - mean arrival at the registers, slow, typical, fast
     - ``core_clk`` 2.367, 1.496, 0.990 ns; ``link_clk`` 1.829, 1.135, 0.735 ns; ``pix_clk``
       1.589, 0.998, 0.658 ns; ``ref_clk`` 3.604, 2.234, 1.449 ns
     - sign-off ``clocks``, ``func``
   * - clock skew, port skew, worst clock slew
     - 0.296 ns (release 1.4: 0.208 ns), 0.174 ns (``core_clk`` in ``shift``, at most 1.2 ns),
       53.7 ps (at most 150 ps)
     - sign-off figures
   * - spread of the sinks' arrival, slow corner, rising edge
     - ``core_clk`` 1.74 to 2.61 ns with the SRAM clock pins, ``link_clk`` 1.67 to 1.98 ns,
       ``pix_clk`` 1.45 to 1.74 ns, ``ref_clk`` 3.34 to 3.86 ns
     - ``report_route/latency.txt``, gates and SRAM pins included

The routed spread is wider than the tree step's 0.15 ns bound. It counts the gates' and the
SRAMs' clock pins, which lead by design, and the wires and repair buffers that came after the
tree, and no check holds it to the bound. Every port group stays within the sign-off's port
skew, and every gate enable meets its timing:
``make gating-paths`` times all 181 gates in every mode at both corners on the sign-off's
parasitics, with the worst setup +1.768 ns (link FIFO word 7, slow) and the worst hold +0.253 ns
(fast).

Two groups of pins are kept out of the tree while it is built and joined afterwards.

* Each SRAM's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) are driven by
  a buffer on a tree net three levels above the leaves that clock its capture registers, the
  nearest such net with room under the fanout limit, so that the SRAM clock arrives two buffer
  stages ahead of those registers. The capture registers now hang below their bank's gate, so
  the walk up from them passes through the gate to its clock input and takes only a net above
  the gates, which runs free. The read path gains that time, and the SRAM inputs need less
  hold delay. On the routed layout every SRAM clock leads its capture registers by 0.35 to
  0.52 ns at the slow corner and 0.14 to 0.20 ns at the fast one (``sram_clocks.txt``).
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
     - 431.5 um
     - 1.2 um

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the port
budgets count from each clock's mean arrival at its registers. Setup is then repaired, and hold
with a margin of 0.1 ns, because the SRAMs' input hold time reaches 1.0 ns at the slow corner.

Memory bypass
-------------

The bypass of the SRAMs' read data for scan test is inserted by the scan step
(``flow/bypass.tcl``) into the netlist before placement, by the rule of release 1.4. In front of
each of the 320 capture registers a 2:1 mux, selected by ``test_mode``, takes DOUT on one input
and one bit of an XOR fold of its port's logic-driven input nets on the other. Clocks and tied
pins stay out of the fold. Each net feeds exactly one fold bit, at most four nets a bit. The step
writes the fold table ``build/flow/scan/fold.tsv``, which names for each fold input the macro pin
whose net it must observe (470 inputs). The 320 selects are joined to ``test_mode`` as it leaves
its pad, and placement repair builds its buffer tree under the fanout limit. Every new cell and
net is named ``dft_bypass_*``, and the muxes stand in their SRAM's capture fence beside their
registers.

Repair later puts buffers and hold delay cells between a tapped net and its macro pin, which
would leave those cells in the SRAMs' shadow. So placement, after its design repair, and the
``eco`` stage, after the last hold repair, move each fold input that is no longer on its macro
pin's net back onto it (``flow/fold_taps.tcl``). A ``sg13g2_buf_2`` is placed at the pin and takes
the pin and the fold input, so that a delay cell drives one short wire and the fold's wire hangs
on the buffer, and a full net gains no load under the fanout limit. The ``eco`` stage routes the
moved nets again. In the first layout of route-6 the fold input went straight onto the delay
cell's net, and the slews on the SRAM BIST data pins broke the limit.

.. list-table:: Bypass of run route-6
   :header-rows: 1

   * - item
     - count
   * - muxes, fold XOR gates
     - 320, 150
   * - fold inputs moved behind a tap buffer by placement and by the ``eco`` stage
     - 205 and 197 (402 tap buffers)
   * - fold inputs on their macro pins' nets in the final DEF
     - 470 of 470

The fold table names one pin of each net as the scan step saw it. A net that repair later splits
into a buffer tree, as it does the BIST write data that feed every SRAM, is observed only at
that pin, so buffers that drive other pins alone stay unobserved (``runs/atpg-3.rst``).

The floorplan and scan target check fails on a fold input that is not on its macro pin's net,
and it was seen to fail on one left in front of a delay cell. It also admits the bypass muxes
and the capture banks' clock gates in the capture fences by name and fails on any other cell
there that is not in the fence's group.

Spare cells
-----------

The floorplan places the spare kits, 1% of the cells it counts, on a grid of three rows over the
logic band with its columns spread evenly across the core, clear of the island SRAM. A kit holds
a NAND2, a NOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, a buffer and a scan flop, side by
side on one row, with a tie-high and two tie-low cells that hold every input, the flop's reset
high and its clock low. The kits are fixed, every cell is dont_touch, outputs are open, and the
names are ``spare_kNN_*``.

.. list-table:: Spare cells of run route-6
   :header-rows: 1

   * - figure
     - value
   * - kits, cells
     - 18, 216
   * - area
     - 2,874 um2
   * - share of the cells
     - 1.0% of the 21,105 that the floorplan counts, 0.74% of the placed cells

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
routes again the nets of any router marker that an earlier stage left and moves the fold inputs
onto their macro pins' nets (Memory bypass), then times the six scenes and, where an end misses by more than ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` (0 by default),
runs up to ``ECO_ROUNDS`` repair rounds of the same kind, extracting after each. It fails if a
miss remains or a round adds router markers or antenna violations, and passes the database on
unchanged when nothing misses.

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

The fill brings Activ to 40.1% of the die, GatPoly to 19.8%, Metal1 to Metal5 to 38.8 to 51.6%,
and TopMetal1 and TopMetal2 to 49.6 and 44.0% (run route-6). A GatPoly bar overhangs its Activ square by 0.2 um
at both ends (rule GFil.j asks 0.18 um).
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
byte (``runs/rebuild-1.4.rst``). ``runs/eco-1.rst`` and ``runs/eco-2.rst`` describe them.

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
     - ``scripts/check_targets.py`` (``make check-targets-final``)
     - a fold input of the bypass is not on the net of its macro pin in the fold table
   * - core size
     - ``flow/floorplan.py``
     - the counted cells and SRAMs need a core over the goal of 2,485,556 um2 at 52%

The routed reports (``make report_route``) time the ``func``, ``shift`` and ``bist`` modes on
extracted wires and write each clock's worst and total negative slack at both corners, the router
markers, antennas, area and the layout picture.
