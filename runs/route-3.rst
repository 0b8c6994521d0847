route-3: the frozen RTL with port budgets counted from the pin
==============================================================

route-3 rebuilt the chip from synthesis at the frozen RTL, with the constraints that route-1's
sign-off asked for: the camera inputs and the tester ports in ``shift`` counted from the clock
at the pin, and the paths from the camera pins into the scan chains' first flops bounded by the
slow-input bound. The flow is otherwise route-2's (port pins on Metal5, the GatPoly fill bars
past their Activ ends). A first attempt stopped in the global-route check: the hold repair on
the camera inputs pushed the scan-input paths 0.30 ns past a one-period bound, which the second
attempt replaced by the 16 ns bound of the other slow inputs.

The netlist has 24,524 cells at ``DESC_DEPTH`` = 24 and eight chains (core 1,108 x 4 and 1,109,
pix 369, link 167, ref 633 flops). The routed chip has 31,986 instances besides 87,371 fill
cells, 54% of the core, and 1,935 mm of signal wire.

.. list-table:: Routed timing on extracted wires, worst slack (ns), total negative slack and failing ends
   :header-rows: 1

   * - mode, clock
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``func`` ``core_clk``
     - +1.111
     - +5.388
     - +0.194
     - +0.074
   * - ``func`` ``pix_clk``
     - +3.040
     - +4.446
     - +0.419
     - +0.142
   * - ``func`` ``link_clk`` with ``link_fwd_clk``
     - +2.213
     - +4.226
     - +0.455
     - +0.089
   * - ``func`` ``ref_clk`` with the RMII and upstream clocks
     - +4.183
     - +7.193
     - +0.435
     - +0.146
   * - ``func`` crossings and ports
     - +2.706, +4.300
     - +6.184, +6.739
     - 
     - 
   * - ``shift`` ``core_clk``
     - +2.475
     - +6.355
     - -0.234, -7.39, 104 ends
     - -0.110, -3.65, 121 ends

``bist`` equals ``func``. Against route-2, ``core_clk`` setup rose from +0.397 to +1.111 ns.

The flow's own ``shift`` report shows hold misses at SRAM inputs, for example from
``u_upstream.u_writer.uc_wr_data[13]`` into the upstream control queue. The sign-off's timing
on its own extraction passed every setup and hold item in every mode and corner (below), so
the misses were left as a note. Run route-4 found their cause in the flow: its ``shift`` report
kept the clocks ideal, read the kit's later cell views and used the router's own extraction.
Timed as the sign-off does, the path from ``uc_wr_data[13]`` reads +0.274 ns (slow) and
+0.080 ns (fast) in both timers.

Global routing ended with no overflow (6.5% of tracks, busiest area 82%), the detailed router left
0 markers in the final database and the antenna check found 0 violations. The ``core_clk`` and
``link_clk`` trunks run 406 and 424 um on their rule. Each SRAM's clock arrives 0.25 to 0.47 ns
ahead of its capture registers at the slow corner.

Sign-off
--------

The whole run (``signoff run signoff/porthole.toml``, configuration of commit 716f8ab for the
crossings) passed design, size, structure, equiv, rtl, placement, bench, coverage, mutants,
gatesim, antenna, parasitics, corners, slack (63 of 63), routing, exceptions, clocks,
constrained, sdc, power, macros, ir and lvs. The crossings check first failed on 18 camera-pin
crossings, because the new bound on the scan-input paths made the camera pins look
asynchronous; with an entry for them it passed (17 of 17, run on the same layout).

.. list-table:: Checks that stayed open
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - ``grid``
     - ``fed/IOVDD``, ``fed/IOVSS``
     - the I/O supplies run only inside the pad cells' ring; no wire of theirs lies in the
       database for a feed point
   * - ``electrical``
     - 6 ports, 5.29 pF against 1.2 pF, every mode and corner
     - the check holds the board load against the board driver model's own limit on the
       bidirectional ports; a fault of the check
   * - ``record``
     - no row in ``runs/signoff.csv``
     - no run has been recorded yet
   * - ``drc``
     - 12 markers: Slt.c.TM1 5, Slt.c.TM2 7
     - the grid's TopMetal pad straps are 34 to 82 um wide, and above 30 um they need slits

The whole run was stopped in its DRC, because its GDS had been streamed before the fill fix of
route-2's record (small fill squares kept clear of the neighbouring tiles). The GDS was streamed
again from the same final database and DRC ran alone on it (``--only drc``). The main deck, the
density rules and the extra decks found nothing but the slit markers above (60 minutes).

Pictures
--------

Drawn afterwards from route-3's databases by ``make run_pictures RUN=route-3``: the routed
layout (``route-3-layout.png``, 3,000 pixels across, with a core corner beside an SRAM in
``route-3-corner.png``), the placed density in 20 um bins (``route-3-density.png``, fullest bin
87.4%) and the routing congestion of a fresh global route of the global-route database
(``route-3-congestion.png``, no overflow; openroad's own global route, which spreads usage over
the layers differently from the router's, so it shows where congestion lies rather than the
router's exact figures).
