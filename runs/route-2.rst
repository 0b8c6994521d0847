route-2: port pins on Metal5 and fill that meets every window
==============================================================

The second routed run repeated route-1 from synthesis on the current RTL (changes in the
descriptor FIFO, the Ethernet transmit reader and the reset synchronizer), with two changes that
route-1's sign-off asked for. The final stage moves the 72 port pins from TopMetal2 to the pad
pins' Metal5 rectangles, and the fill draws each GatPoly bar 0.2 um past both ends of its Activ
square and adds 1.2 um metal squares where the large ones don't fit. The netlist had 24,530
cells, 6,710 of them registers, in eight scan chains of 167 to 1,109 registers.

.. list-table:: Routed timing on extracted wires, ``func`` mode, worst slack (ns); no endpoint fails
   :header-rows: 1

   * - clock
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``core_clk``
     - +0.397
     - +5.099
     - +0.173
     - +0.053
   * - ``pix_clk``
     - +3.453
     - +4.590
     - +0.344
     - +0.107
   * - ``link_clk`` with ``link_fwd_clk``
     - +2.218
     - +4.229
     - +0.450
     - +0.155
   * - ``ref_clk`` with ``rmii_fwd_clk`` and ``up_fwd_clk``
     - +4.153
     - +7.179
     - +0.477
     - +0.162
   * - crossings bounded by max_delay
     - +0.445
     - +2.500
     - 
     - 

The two crossings without an exception stay as in route-1 (-7.077 ns, 2 ends, at slow). In
``shift`` mode ``core_clk`` has +4.510 ns of setup and +0.033 ns of hold at the fast corner.

.. list-table:: Layout, route-1 and route-2
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - global route overflow
     - 0
     - 0, after eight extra rounds; busiest area 86%
   * - router markers after detailed routing, in the final database
     - 100, 0
     - 100, 0
   * - antenna violations, diodes
     - 0, 6
     - 0, 6
   * - instances without fill cells
     - 32,454
     - 31,807
   * - cell and macro area (um2)
     - 1,338,529
     - 1,329,787
   * - wire (mm)
     - 1,935
     - 1,952
   * - SRAM clock ahead of its capture registers, slow
     - 0.21 to 0.30 ns
     - 0.17 to 0.31 ns
   * - trunks, ``core_clk`` and ``link_clk``
     - 406 and 421 um
     - 406 and 424 um
   * - GatPoly density
     - 20.4%
     - 22.0%
   * - Metal2 and Metal3 density
     - 37.5 and 45.3%
     - 39.3 and 46.7%

Sign-off
--------

A sign-off of routing, antenna, slack, drc and lvs (``--only``) on this database passed routing,
antenna and lvs. Slack failed on the same two crossings without an exception as route-1 (-7.06 ns
at slow, now into ``u_link_fifo.u_wr_ptr_sync.stage[0][3]``, the ``link_clk`` chain's first
register). The density deck found nothing: every layer is inside its global range, and no
800 um window is under its minimum, and GFil.j is clean. The extra rules found 7,100 MxFil.a1 and
MxFil.b markers (metal fill narrower than 1.0 um or closer than 0.42 um) and the main rules 921
MxFil.a2 markers (wider than 5 um), all on the lines between fill tiles: a small square of one
tile touched a large square of the next, which the tile had not seen. The small
squares now keep their space to the large squares of the neighbouring tiles too, the stream now
checks the merged fill of every layer against the filler rules, and the GDS was streamed again
from the same database. That check counts exactly the deck's 1,044, 84, 1,149, 1,218 and 1,355
narrow and 345, 476, 413, 527 and 489 close markers on Metal1 to Metal5 of the first stream, and
none on the second. The kit's extra deck that holds those rules (the sign-off's ``extra5.drc``),
run again on the second stream, found only the 12 Slt.c markers on the grid's pad straps, which
remain. The main deck was not run again on it.

Measured on the route-2 GDS, the four 800 um windows over the logic band that failed M2Fil.h
and M3Fil.h in route-1 hold 25.7 to 30.2% of Metal2 and 25.8 to 28.0% of Metal3, against the
minimum of 25%, so the margin is thin at the west end. The stream with the small squares still
takes 6 minutes on eight processes.
