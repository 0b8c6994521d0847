Clock tree, routing and layout
==============================

The placed chip is taken to a routed database and a GDS in six stages of ``tools/flow.mk``, each
reading the database of the one before: ``cts``, ``global_route``, ``detail_route``, ``final``,
``gds`` and ``report_route``. Every stage from the clock tree on times the slow (1.08 V, 125 C)
and fast (1.32 V, -40 C) corners together, with the SRAMs' and pads' own views at both. The
figures below are those of run route-2 (``runs/route-2.rst``), and a picture of the routed chip
is ``runs/route-2.png``. Release 1.2 changes release 1.1's routed database by a functional ECO,
and release 1.4 adds a memory bypass for scan test to release 1.2's, both described at the end
of this chapter.

Clock tree
----------

One tree is built from the ``core_clk`` pad through the three test clock muxes, so that in test
mode every register shifts on a balanced tree, and the ``pix_clk``, ``link_clk`` and ``ref_clk``
subtrees hang below their muxes. The kit's Liberty limits every net to a fanout of 8, clock nets
included, so each leaf buffer drives 8 sinks at most. Skew within a clock is bounded to 0.15 ns,
which keeps the registers on port paths near their clock's mean arrival.

.. list-table:: Tree after placement repair, slow corner, estimated wires
   :header-rows: 1

   * - figure
     - value
   * - sinks of the tree
     - 6,710 registers and clock gates
   * - tree buffers
     - 1,323
   * - latency at the registers
     - 2.59 to 2.68 ns, leaf slew 92 ps at most

Two groups of pins are kept out of the tree while it is built and joined afterwards.

* Each SRAM's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) are driven by
  a buffer on a tree net three levels above the leaves that clock its capture registers, the
  nearest such net with room under the fanout limit. The SRAM clock then arrives two buffer stages
  ahead of those registers. The read path gains that time, and the SRAM inputs need less hold
  delay. Where no net of that level has room, the next level up is taken.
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
     - 406 um
     - 1.5 um
   * - ``link_clk``
     - pad to ``clkbuf_0`` at the northeast corner
     - 424 um
     - 1.2 um

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the port
budgets count from each clock's mean arrival at its registers. Setup is then repaired, and hold
with a margin of 0.1 ns, because the SRAMs' input hold time reaches 1.0 ns at the slow corner.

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

The fill brings Activ to 43.1% of the die, GatPoly to 22.0%, Metal1 to Metal5 to 39.3 to 48.8%,
and TopMetal1 and TopMetal2 to 47.0 and 41.6%. A GatPoly bar overhangs its Activ square by 0.2 um
at both ends (rule GFil.j asks 0.18 um).
Metal2 fill is denser than the other metals because the SRAMs and pads hold little Metal2. The
small squares go only where the large ones don't fit, mostly between the routes of the logic
band, whose 800 um windows otherwise held 21 to 24% of Metal2 and Metal3. Each tile also works
out the large squares of its neighbours, so that its small squares keep their space to them. Metal fill also keeps
1.0 um (TopMetal 4.9 um) from the TRANS marking layer.

Functional ECO of release 1.2
-----------------------------

Release 1.2 is made on release 1.1's final database (route-5) by ``make functional_eco``
(``tools/eco.mk``), so that the floorplan, every placed cell, the clock tree, the supply grid and
the pins stay as they were. The RTL patch in ``eco/`` is applied to a copy of the frozen RTL and
synthesized with the release's own script. ``flow/eco_cones.py`` pairs the registers of the new
netlist with those of the routed one by name and writes the fan-in cones whose logic differs as
database edits, and ``flow/eco_patch.tcl`` applies them:

#. the changed cones are copied in and the gates left without loads are removed, new registers
   are added as scan flops on their clock and spliced into the nearest chain of that clock;
#. spare kits are placed in free sites, then the fill is taken out, every existing cell is
   locked, the new cells are placed beside their drivers and loads, and the fill goes back;
#. every mode is timed at both corners on extracted wires, and repair runs only where a path
   through the patch misses;
#. only the nets whose pins changed are routed again, incrementally on Metal1 to Metal5, and the
   router's markers and antennas are checked.

The stage fails when an existing cell has moved, when a router marker or antenna violation
remains, or when a path misses. Run eco-1 (``runs/eco-1.rst``) added 28 cells for the patch,
removed 2 and rerouted 136 nets, in 197 s, 158 s of it the GDS.

Spare cells
~~~~~~~~~~~

Release 1.2 carries 43 spare kits for later fixes that change metal alone. Six stand at the
SRAMs' pin edges, 45 um into the logic, and 37 on a square grid of 200 um over the standard-cell
rows. A kit holds a NAND2, a NOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, a buffer and a
scan flop, with a tie-high and two tie-low cells that hold every input, the flop's reset high and
its clock low. Outputs are open, every cell is dont_touch, and the names are ``spare_kNN_*``.

.. list-table:: Spare cells of run eco-1
   :header-rows: 1

   * - figure
     - value
   * - kits, cells
     - 43, 516
   * - area
     - 6,866 um2 (1.4% of the patched netlist's cell area, 2.1% of its cells)
   * - leakage at the typical corner, inputs as tied
     - 80.2 nW

.. figure:: ../runs/eco-1-spares.png

   Spare kits (red) of run eco-1.

The floorplan and scan target check holds each spare to its kit's tie cells and open outputs and
keeps the spare flops out of the chain checks. A fix that uses a spare reconnects its pins by
metal and vias alone.

Memory bypass of release 1.4
----------------------------

Release 1.4 is made on release 1.2's final database (eco-1) by ``make dft_eco``
(``tools/dft.mk``, ``flow/dft_bypass.tcl``), as an all-layer ECO that only adds test logic. The
script finds each SRAM's read-data nets, their capture registers and the port's logic-driven
input nets by query, and then:

#. puts a 2:1 mux in front of each of the 320 read-data registers, selected by ``test_mode``,
   with DOUT on one input and one bit of an XOR fold of the port's input nets on the other;
   a tapped net at the fanout limit of 8 feeds the fold through a tap buffer;
#. buffers ``test_mode`` to the 320 selects from the pad's buffer chain, with a branch of
   repeaters to each SRAM and a leaf buffer for every eight muxes;
#. places each mux in its SRAM's capture fence beside its register and each XOR gate in the
   soft strip beside the pins it taps, with every existing cell locked, and puts the fill back;
#. routes only the nets whose pins changed and times every mode at both corners, failing when an
   existing cell moved or changed, a router marker or antenna violation remains, or a path
   misses.

Every new cell and net is named ``dft_bypass_*``. The floorplan and scan target check admits
the bypass muxes in the capture fences by name and fails on any other cell there that is not
in the fence's group. Run eco-2 (``runs/eco-2.rst``) added 642 cells, rerouted 1,397 nets and
moved none.

.. figure:: ../runs/eco-2-bypass.png

   Bypass muxes (cyan), fold gates (magenta) and the ``test_mode`` tree and tap buffers (red)
   of run eco-2.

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

The routed reports (``make report_route``) time the ``func``, ``shift`` and ``bist`` modes on
extracted wires and write each clock's worst and total negative slack at both corners, the router
markers, antennas, area and the layout picture.
