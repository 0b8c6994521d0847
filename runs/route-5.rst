route-5: the bidirectional lines' board model and one set of cell views
=======================================================================

route-5 rebuilt the chip from synthesis on the frozen RTL (``13a3554``) and the frozen outline,
for release 1.1. Two inputs changed against route-4, the layout of release 1.0:

* The limits give the six bidirectional lines (``gpio[3:0]``, ``i2c_scl``, ``i2c_sda``) a board
  model of their own, a ``sg13g2_buf_16`` driver and a 4 pF load, and
  ``constraints/porthole_board.sdc`` applies it in every mode, the flow's constraints included.
  Every other port keeps ``sg13g2_buf_4`` and 5 pF.
* Synthesis and the equivalence reference read the flow platform's standard-cell Liberty and
  technology, the set that the layout and the sign-off time with. Up to route-4 synthesis mapped
  with the kit's own standard-cell Liberty.

The layout scripts, the grid and the outline did not change. The layout was built in the main
build folder and again from a clean checkout for the release, with eight threads both times;
the final DEFs are equal byte for byte (sha256 ``5f004386377ab70b``).

Board model
-----------

Release 1.0's sign-off failed ``electrical`` ``capacitance`` on the six lines in every mode and
corner: 5.29 pF on each port against the 1.2 pF limit of its board driver, ``sg13g2_buf_4``.
Release 1.0 listed this as a fault of the check (a ``tool:`` row). It was not one: the check
holds the board driver that the limits name to its own Liberty limit, and on a bidirectional line
that driver shares the line's load with the pad. The fault was in the limits' single board model.
With the corrected model the check passes 28 of 28 on route-5.

The pads' own pins (``u_pad_gpio_0/pad`` and the other five) are listed under
``[[timing.macro_pin]]`` and held to the range of their delay tables rather than to their
2.19 pF Liberty limit:

.. list-table:: Load on the bidirectional pads' pins, slow corner, every mode
   :header-rows: 1

   * - run
     - board load
     - load on the pad pin
     - ``electrical`` on the pad pin
   * - route-4 (release 1.0)
     - 5 pF
     - 5.29 pF
     - pass (within the delay tables)
   * - route-5 (release 1.1)
     - 4 pF
     - 4.29 pF
     - pass (within the delay tables)

So the pads' drive of a 5 pF line stayed shown by release 1.0, and release 1.1 times them at the
lighter load. The output pads keep 5 pF (5.00 pF on ``u_pad_link_txclk/pad``, within tables that
reach 15 pF).

Cell views in synthesis
-----------------------

The kit's standard-cell Liberty is revision 0.1.4, the flow platform's copy is revision 0.1.3.
``make liberty-revisions`` (``flow/compare_liberty.py``) compares them at the three corners and
writes ``runs/liberty_revisions.rst``. Both have the same 84 cells, and no cell differs in area,
pins, arcs, table indices, limits or function. Ten cells differ in timing table values, the
same ten at every corner, seven of them in the netlist:

.. list-table:: Cells whose timing differs, largest table difference in ps (slow, typical, fast)
   :header-rows: 1

   * - cell
     - instances after synthesis
     - slow
     - typical
     - fast
     - largest at (slow)
   * - ``sg13g2_dfrbpq_1``
     - 6,700
     - 2.70
     - 2.95
     - 2.70
     - hold constraint, ``CLK`` to ``D``
   * - ``sg13g2_a22oi_1``
     - 4,830
     - 9.40
     - 2.35
     - 6.32
     - rise transition, ``B2`` to ``Y``
   * - ``sg13g2_o21ai_1``
     - 1,022
     - 5.86
     - 1.71
     - 1.19
     - fall transition, ``A2`` to ``Y``
   * - ``sg13g2_a21oi_1``
     - 450
     - 14.74
     - 2.37
     - 6.61
     - rise transition, ``B1`` to ``Y``
   * - ``sg13g2_nand4_1``
     - 446
     - 6.40
     - 3.01
     - 2.37
     - fall transition, ``D`` to ``Y``
   * - ``sg13g2_dfrbpq_2``
     - 10
     - 2.70
     - 2.75
     - 2.82
     - hold constraint, ``CLK`` to ``D``
   * - ``sg13g2_a21oi_2``
     - 2
     - 10.13
     - 2.36
     - 3.73
     - rise transition, ``B1`` to ``Y``
   * - ``sg13g2_nor4_2``
     - 0
     - 8.92
     - 3.85
     - 1.82
     - rise transition, ``D`` to ``Y``
   * - ``sg13g2_sdfrbp_1``
     - 0
     - 2.70
     - 2.57
     - 1.01
     - hold constraint, ``CLK`` to ``SCD``
   * - ``sg13g2_sdfrbp_2``
     - 0
     - 2.70
     - 2.57
     - 0.83
     - hold constraint, ``CLK`` to ``D``

Relative to the table values these are under 0.7% on delays and transitions. The hold
constraints near zero differ by up to 11% of their value, which is under 3 ps. The scan flops
that the layout puts in place of the registers (``sg13g2_sdfrbpq_1`` and ``_2``) do not differ
in timing. The other 70 cells differ only in ways that do not time the netlist (footprint names,
``sdf_cond`` syntax, capacitance ranges, internal power).

Synthesis with the platform's views gave a slightly different mapping. Its figures against
route-4's:

.. list-table:: Synthesis and equivalence
   :header-rows: 1

   * - figure
     - route-4 (kit views)
     - route-5 (platform views)
   * - cells after synthesis
     - 24,530
     - 24,541
   * - registers
     - 6,710
     - 6,710
   * - synthesis's own worst slack (ideal clocks, fan-out wires)
     - -1.019 ns
     - -0.975 ns
   * - ``make equiv`` (placed netlist against the RTL)
     - equivalent
     - equivalent
   * - cells after synthesis, as the sign-off counts them
     - 24,506
     - 24,517
   * - sign-off ``equiv`` (final netlist against the synthesized one)
     - 6 of 6 (6,710 registers)
     - 6 of 6 (6,710 registers)

Placed timing, from ``flow/place_slacks.tcl`` on each run's detailed placement, is worst slack
in ns with ideal clocks and placement estimates, before the clock tree and before hold repair
(``bist`` equals ``func``):

.. list-table:: Placed worst slack, route-4 then route-5
   :header-rows: 1

   * - mode, corner
     - setup, any clock
     - setup, ``core_clk``
     - hold
   * - ``func`` slow
     - +0.369, +0.440 (``link_clk``)
     - +1.177, +0.535
     - -0.625, -0.581 (183 and 186 ends)
   * - ``func`` fast
     - +3.532, +3.561
     - +5.427, +5.135
     - -0.252, -0.233
   * - ``shift`` slow
     - -10.388, -10.388 (3 ends)
     - -10.388, -10.388
     - -0.625, -0.581
   * - ``shift`` fast
     - +0.201, +0.201
     - +0.201, +0.201
     - -0.252, -0.233

The ``shift`` setup figure at placement is the same in both runs and is not a path of the
design. Its three ends are the forwarded clock outputs (``rmii_ref_clk`` and the others), which
shift constraints time as data against ``core_clk``. Before the tree the timer puts 19.2 ns of
network delay on the divided clock there. Once the tree is built these paths pass with the rest
of ``shift`` (+2.617 ns routed).

Routed timing, from the sign-off's ``slack`` on each release's final database, worst slack in ns:

.. list-table:: Routed worst slack, route-4 then route-5
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``, ``bist``
     - +1.160, +0.710
     - +3.639, +3.506
     - +4.324, +4.243
     - +0.202, +0.175
     - +0.153, +0.108
     - +0.053, +0.052
   * - ``shift``
     - +2.434, +2.617
     - +5.080, +5.182
     - +6.349, +6.413
     - +0.202, +0.175
     - +0.153, +0.108
     - +0.053, +0.052

The worst setup path in ``func`` at the slow corner is the framer's CRC update in both runs,
from a queue's read index through the word select into ``u_framer.crc[19]``. It lost 0.45 ns,
which the cells' view differences cannot explain (at most 14.7 ps a cell). The mapping of that
cone changed with the views, and placement and repair followed it. Every mode and corner is met
with the same margins as the flow's: the ECO stage found no miss.

Layout
------

.. list-table:: Layout, route-4 then route-5
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - cells placed, besides fill
     - 32,083
     - 32,256
   * - cell area, utilization of the core
     - 1,320,080 um2, 53%
     - 1,321,630 um2, 53%
   * - global route
     - no overflow, 7.2% of the tracks, busiest area 82%
     - no overflow, 7.2% of the tracks, busiest area 69%
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - clock trunks on their rule (``core_clk``, ``link_clk``)
     - 406, 424 um
     - 406, 424 um
   * - scan chains
     - 8, of 167 to 1,109 flops
     - 8, of 167 to 1,109 flops (the pixel chain is now chain 3)

Pictures, from ``make run_pictures RUN=route-5``: ``route-5-layout.png``, ``route-5-corner.png``,
``route-5-density.png`` (fullest bin 89.3%, none full) and ``route-5-congestion.png`` (16 of
29,336 bins at 100% in openroad's fresh global route, no overflow).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran from a clean checkout of commit
8065f4f with an empty build folder and an empty home folder. It built the layout above and ended
in SIGNOFF PASS after about 80 minutes of the command: 29 checks passed, none was open, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
``electrical`` passed 28 of 28 and ``goals`` 4 of 4 (the new core area goal among them). DRC
counted no marker in the main, density and extra decks and noted, as in route-4, 1,044 Pad.fR
markers where the bond pads meet their I/O cells, which it does not count. Every own check of
``make signoff`` passed (12 of 12): targets and scan shift on the final database, trunks,
four-state reset, depth, routed reports, EM at the typical corner (worst 0.3281), the maps, and
the new fast-corner ``power`` and ``ir`` run with its EM check (worst 0.3663) and maps. Its
figures are in ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  bench        17 of 17 items passed, 138 s
   PASS  grid         11 of 11 items passed, 143 s
   PASS  crossings    17 of 17 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  electrical   28 of 28 items passed, 229 s
   PASS  corners      15 of 15 items passed, 235 s
   PASS  slack        63 of 63 items passed, 236 s
   PASS  macros       15 of 15 items passed, 272 s
   PASS  gatesim      24 of 24 items passed, 333 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  clocks       27 of 27 items passed, 511 s
   PASS  constrained  26 of 26 items passed, 512 s
   PASS  power        5 of 5 items passed, 512 s
   PASS  sdc          31 of 31 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  rtl          6 of 6 items passed, 1094 s
   PASS  lvs          26 of 26 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 4755 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porthole: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The function checks gave lines 97.6%, branches 95.7% and mutants 28 of 30 (the two equivalent
survivors named in the README) and 20 of 20. Power and drop are in the Power integrity document,
at both corners. ``make views`` on the same layout in the main build folder read back all 46 of
its views.

This checkout was lost when the machine was shut down during the release run that followed, so
no verdict of that release run stands. A second clean ``make signoff`` at commit 5e20dee built
the same layout byte for byte, wrote the same figures, and the release run then ran on it:
``release-1.1.rst``.
