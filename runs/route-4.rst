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
