route-4: bond pads, split pad straps and the flow timed as the sign-off
========================================================================

route-4 rebuilt the chip from synthesis on the frozen RTL and the frozen outline, to answer four
findings of route-3 (design review rows T1, T2, T3 and T5):

* the TopMetal pad straps, 34 to 82 um wide, needed slits (12 DRC markers);
* the I/O supplies had no terminal, so the grid check found no feed point for IOVDD and IOVSS;
* the layout had no bond pads;
* the flow's routed ``shift`` report showed hold misses into SRAM inputs that the sign-off's
  timing did not show.

It was built twice in the main build folder and once more from a clean checkout, which gave a
byte-identical final DEF. Synthesis ran again because the flow constraints changed, and gave
24,530 cells (24,524 at route-3).

Pad ring and grid
-----------------

The floorplan now places a ``bondpad_70x70`` in front of every pad cell (``place_bondpad``),
and every port and supply terminal stands on its bond pad. A first trial added the bond pads
to route-3's routed database and ran the sign-off's ``grid``, ``ir``, ``lvs``, ``routing``,
``gatesim``, ``macros``, ``placement`` and ``design`` on it: all passed, and ``grid`` reported
that nothing failed under the pending rows ``fed/IOVDD`` and ``fed/IOVSS`` any more.

Each pad strap is now split into two or three straps of at most 25 um, 6 um apart, each with
its own via arrays.

.. list-table:: Pad straps of route-4 (``flow/pdn.tcl``)
   :header-rows: 1

   * - pads
     - net
     - straps
     - width (um)
   * - every VDD pad (5)
     - VDD, TopMetal2
     - 3
     - 17.66
   * - east
     - VSS, TopMetal1 stepping to TopMetal2
     - 3
     - 20.00
   * - north, both pairs
     - VSS, TopMetal1
     - 2
     - 19.00
   * - south
     - VSS, TopMetal1
     - 2
     - 14.00
   * - west
     - VSS, TopMetal1 stepping to TopMetal2
     - 3
     - 15.32

Three of the ten old feed points of ``[power] sources`` then lay in the gaps between straps,
and a partial sign-off run stopped in ``ir`` with ``power.sources: ['TopMetal1', 2188.0,
2410.0] lies on no wire of VSS``. The configuration now has one feed point on each strap
where it lies over its pad (15 for VDD, 12 for VSS).

Flow timing against the sign-off
--------------------------------

On route-3's database the path from ``u_upstream.u_writer.uc_wr_data[13]`` through
``rebuffer1406`` to the upstream control queue's ``A_DIN[13]`` read as follows in ``shift``
(hold slack, ns):

.. list-table::
   :header-rows: 1

   * - reading
     - slow
     - fast
   * - flow report as run for route-3
     - -0.2343
     - -0.1097
   * - with clocks propagated
     - +0.2169
     - +0.0770
   * - and the cell views that the sign-off reads
     - +0.2318
     - +0.0857
   * - and the sign-off's extraction (the new flow report)
     - +0.2740
     - +0.0801
   * - the sign-off's own timing script, run again
     - +0.2741
     - +0.0799

The shift constraints never propagate the clocks, and the sign-off propagates every clock
itself, which accounts for about 0.45 ns: the tree taps each SRAM's clock ahead of its
registers on purpose. The flow also read the kit's later standard-cell views (10 to 16 ps on
this path) and the router's own extraction, which gave via-heavy nets about a third less
resistance. The flow now times every routed stage as the sign-off does: propagated clocks in
each mode, the platform's cell views, openroad's extraction with wire capacitance scaled to
1.12 and 0.88 at the slow and fast corners, and gate inputs timed apart. On route-3 every end
then agreed with the sign-off within 6 ps in every mode and corner.

The new timing showed a hold miss at global route (``link_txd[2]``, -0.172 ns at the fast
corner): setup repair had put two fast inverters on the link pin's path while fighting a
-5.9 ns path from the pixel chain's last flop to ``link_txd[2]`` against the forwarded link
clock. That path exists only in test mode, where the chain runs on ``core_clk``, so the flow
constraints now cut the pixel and reference clocks from ``link_fwd_clk``. The next build
passed global route with every clock met.

The routed repair in ``final.tcl`` resized one cell, and the incremental global route removed
the wires of its two nets, which the round did not route again: the first build's final
database had two opens and one Metal1 spacing marker. The round now routes every net left
without wires, and the ECO stage (``flow/eco.tcl``) first routes again the nets of any marker
that an earlier stage left. On a copy of the faulty database the ECO stage cleared all three
markers; the rebuilt final database had none.

Figures
-------

.. list-table:: Routed timing of the flow (``make report_route``), worst slack in ns
   :header-rows: 1

   * - mode, clock
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``func`` ``core_clk``
     - +1.159
     - +5.602
     - +0.203
     - +0.053
   * - ``func`` ``pix_clk``
     - +3.320
     - +4.563
     - +0.419
     - +0.147
   * - ``func`` ``link_clk`` with ``link_fwd_clk``
     - +2.375
     - +4.325
     - +0.437
     - +0.154
   * - ``func`` ``ref_clk`` with the RMII and upstream clocks
     - +4.003
     - +7.153
     - +0.487
     - +0.159
   * - ``func`` crossings and ports
     - +2.743, +4.058
     - +6.335, +6.671
     -
     -
   * - ``shift`` ``core_clk``
     - +2.435
     - +6.349
     - +0.203
     - +0.053

``bist`` equals ``func``, and no end misses in any mode. The sign-off's timing of the same
database gave a worst setup slack of +1.1596 ns and hold of +0.0534 ns, against the flow's
+1.159 and +0.053. The ECO stage found no miss and left the database as it was.

.. list-table:: Layout
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - cells placed, besides fill
     - 31,986
     - 32,083
   * - cell area, utilization of the core
     - 1,331,621 um2, 54%
     - 1,320,080 um2, 53%
   * - global route
     - no overflow, 6.5% of the tracks, busiest area 82%
     - no overflow, 7.2% of the tracks, busiest area 82%
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - clock trunks on their rule (``core_clk``, ``link_clk``)
     - 406, 424 um
     - 406, 424 um

Pictures, from ``make run_pictures RUN=route-4``: ``route-4-layout.png`` (the routed GDS at
3,000 pixels, with the bond pads and the split straps), ``route-4-corner.png`` (a core corner
beside an SRAM, where the rows can be told apart), ``route-4-density.png`` (placed density in
20 um bins, fullest bin 88.1%, none full) and ``route-4-congestion.png`` (a fresh global route
in openroad, which spreads usage over the layers differently from the router: 28 of 29,336
bins at 100%, no overflow).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout with an empty build folder
(commit 2e19c51 for the layout; the sign-off configuration of commit 450976e, which changes only
``signoff/``). The layout was built once more there and its final DEF equals the one of the main
build byte for byte. Two whole runs were stopped before the one that counts, each on a fault of
the configuration that a partial run had already shown:

* the old feed points, three of which lay between the split straps (``ir`` stopped, above);
* the ``[[allow]]`` entry for the unread ``cam_hsync`` input, which matched no finding any more:
  the pin's net now reaches a bond pad, which has no Liberty view, so the structure check takes
  it as possibly read. The entry was removed.

A DRC run alone on the main build's GDS (``--only drc``, 80 minutes) had shown that the slit
markers were gone and that the kit's recommended rule Pad.fR marks 1,044 places where a bond pad
meets its I/O cell, which the sign-off does not count. The pending rows for the slits were then
removed.

The counted run ended in SIGNOFF OPEN after 88 minutes: 28 checks passed and ``electrical``
stayed open on its ``tool:`` row (six bidirectional ports, 5.29 pF against the board driver
model's 1.2 pF, every mode and corner). Every own check passed: targets and scan shift on the
final database, trunks, four-state reset, depth, routed reports, EM (worst 0.31) and the maps.
Its figures are in ``runs/signoff.csv``.

The check lines of the counted run, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  placement    3 of 3 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  crossings    17 of 17 items passed, 241 s
   PASS  grid         11 of 11 items passed, 327 s
   PASS  bench        17 of 17 items passed, 364 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  macros       15 of 15 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 550 s
   OPEN  electrical   19 of 28 items passed, 552 s
   PASS  routing      6 of 6 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 704 s
   PASS  exceptions   3 of 3 items passed, 756 s
   PASS  constrained  26 of 26 items passed, 758 s
   PASS  clocks       27 of 27 items passed, 758 s
   PASS  corners      15 of 15 items passed, 759 s
   PASS  slack        63 of 63 items passed, 759 s
   PASS  power        5 of 5 items passed, 760 s
   PASS  sdc          31 of 31 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  ir           2 of 2 items passed, 1295 s
   PASS  rtl          6 of 6 items passed, 1346 s
   PASS  lvs          26 of 26 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 4992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN porthole (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, 

.. list-table:: Sign-off of route-4 against route-3
   :header-rows: 1

   * - check
     - route-3
     - route-4
   * - ``grid``
     - 2 open (``fed/IOVDD``, ``fed/IOVSS``)
     - 11 of 11
   * - ``drc``
     - 12 markers (Slt.c.TM1 5, Slt.c.TM2 7)
     - 3 of 3, no marker counted
   * - ``lvs``
     - 25 of 25
     - 26 of 26
   * - ``slack``
     - 63 of 63
     - 63 of 63, setup +1.160 (func, slow), hold +0.053 (fast)
   * - ``bench``, ``gatesim``
     - 11 runs, 22 of 22
     - 12 runs (``bist_fault`` added), 24 of 24
   * - ``coverage``, ``mutants``
     - 96.8% and 94.8%; 26 of 30
     - 97.1% and 95.3%; 27 of 30
   * - ``ir`` at the workload
     - 0.17% VDD, 0.20% VSS
     - 0.17% VDD, 0.19% VSS
   * - ``power``
     - 61.40 mW (summed from its instance power; the run stopped before its report)
     - 60.46 mW
   * - ``electrical``
     - open, ``tool:``
     - open, ``tool:``
   * - ``record``
     - open
     - written (15 figures)

A trial of bond pads moved 7 um out with a metal neck to each I/O cell, which would clear the
Pad.fR markers, was begun on the main build and left: global routing then took the pads' outer
nets for routable nets through the pad ring until they were marked special, and the router's
checker took a Metal2 neck and the bond pad's pin for one wire over Metal2's 30 um maximum width.
