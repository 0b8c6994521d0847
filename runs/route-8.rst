route-8: the bypass select held high through shift
==================================================

route-8 lays out release 2.0's frozen RTL again with one change to the scan step of route-7: each
port's bypass select is now ``test_mode`` AND (``scan_en`` OR the port's select flop), where it
was ``test_mode`` AND the select flop.

Cause
-----

The coverage estimate on route-7's stitched netlist (``make coverage-estimate``) reached 99.678%
test coverage, but the chain test lost 280 scan-enable classes where release 2.0 lost 63. Nearly
all of them are the scan enables of the 320 SRAM capture registers stuck at 0, and the scan-enable
buffers that feed only those registers. In shift the select followed its flop, which shifts the
chain test's 0011 sequence, so in half the shift cycles a capture register's functional data was
the SRAM's read data, which is unknown. A register whose scan enable sticks at 0 then shifts an
unknown value, and the chain test can't see it. In release 2.0 the select was ``test_mode``, high
through shift, and the register's functional data was the fold, which is known.

Fix
---

The scan step (``flow/bypass.tcl``) puts a ``sg13g2_or2_1`` in front of each port's AND gate,
named ``dft_bypass_<memory>_<port>_select_or``, with the scan enable as it leaves its pad on one
input and the select flop on the other. The kit has no non-inverting OR-AND cell. The OR gate
stands in the capture fence with the other select cells, it and its output net are
``dont_touch``, and ``select.tsv`` lists it in a new ``or_gate`` column. In shift the select is
high as in release 2.0, in capture it follows the flop, and with ``test_mode`` low it is low.
The floorplan counts the 12 gates (1,336 bypass cells, 52.21% kept).

The floorplan and scan check now fails where a port's AND gate takes other than ``test_mode`` and
its OR gate, or the OR gate takes other than ``scan_en`` and the port's flop. Its tests fail on
route-7's select straight from the flop, on an OR gate whose scan-enable input is tied low or
unconnected, and on a select gate of another kind (``make test-scripts``, 31 passed).

Estimate
--------

Both estimates below ran with the same pattern generator, on the stitched netlist of each run.
The route-7 column therefore reads 99.686% here, against the 99.678% of the estimate that
found the fault.

.. list-table:: Coverage estimate, collapsed classes (``build/coverage_estimate/run/summary.json``)
   :header-rows: 1

   * - figure
     - route-8
     - route-7
   * - test coverage, fault coverage
     - 99.882%, 97.299%
     - 99.686%, 97.145%
   * - faults
     - 141,185
     - 141,167
   * - detected: capture, chain, read-back, reset
     - 137,371: 79,840, 49,989, 1,507, 6,035
     - 137,136: 79,913, 49,679, 1,493, 6,051
   * - not detected: shift, blocked by unknowns, aborted
     - 21: 10, 10, 1
     - 291: 280, 10, 1
   * - protocol (held pins, combined)
     - 141
     - 141
   * - undetectable: tied, redundant, unused
     - 3,652: 2,728, 391, 533
     - 3,599: 2,689, 377, 533
   * - patterns (capture, read-back), test time
     - 1,008 (940, 58), 45.0 ms
     - 971 (909, 52), 43.4 ms

The 280 shift classes of route-7 fall into three groups of ``lost.txt``: 133 with the register's
functional data equal to its scan data, 108 with it unknown, and 39 other scan path sites. 236
capture register scan enables move to the chain test. Ten shift classes remain: the scan enables
of four synchronizer and request registers and of two capture registers whose fold bit matches
their scan data in the chain test, a mux select of the clock and reset unit and three repair
buffers. Redundant gains the 12 OR inputs on
``scan_en`` stuck at 0, which change nothing because ``scan_en`` is low in capture and the
capture registers take their scan data in shift. The 39 more tied classes are on repair buffers
of the larger trees. The estimate is above the 99.2% that the layout needs.

Layout
------

The kept run is ``make gds`` at the default 8 threads on the scan step of ``59c1c7a``, with
synthesis kept, followed by ``make report_route report_place``, ``make check-targets-final
scan-shift-final`` and ``make run_pictures RUN=route-8``, all at ``FLOW_THREADS=8``. A clean
export of ``1dcd6ab`` built in a folder of its own gave the same final DEF byte for byte, and so
did route-7's scripts for route-7's DEF (``7824c3b1``). That second build gives the stage counts
of route-7 in the table below.

.. list-table:: route-8 against route-7
   :header-rows: 1

   * - item
     - route-8
     - route-7
   * - core
     - 1,951.20 x 1,254.96 um (332 rows), kept
     - the same
   * - utilization, scan DEF with the bypass (51.5 to 52.5%)
     - 52.21% (cells after scan 582,655 um2)
     - 52.21% (582,546 um2)
   * - placed cells (pads and SRAMs left out)
     - 28,816
     - 28,043
   * - tie cells, spare kits' left out
     - 156 (154 shared at the SRAM pins)
     - 156 (154)
   * - select flops, OR gates, AND gates, select buffers
     - 12, 12, 12, 40
     - 12, 0, 12, 40
   * - bypass muxes, XOR gates, leaf buffers, tap buffers
     - 320, 310, 476, 0
     - the same
   * - fold inputs, macro input nets unobserved, signal copies on a bit
     - 630, 0, 0
     - the same
   * - buffers and inverters of repair, hold delay cells
     - 7,888, 238
     - 7,076, 213
   * - ``test_mode`` tree, ``scan_en`` tree (buffers for loads)
     - 67 for 47, 1,581 for 6,930
     - 41 for 47, 1,394 for 6,917
   * - clock tree buffers (``scripts/clock_report.py``), latency at the tree step
     - 1,272, 2.37 to 2.50 ns
     - 1,338, 2.58 to 2.69 ns
   * - chains: swaps off blind places, wire between neighbours
     - 616, 149,637 um, none blind
     - 641, 152,437 um, none blind
   * - placement: ``core_clk`` setup at slow, fullest density bin
     - +0.922 ns, 83.1%
     - +0.941 ns, 88.6%
   * - global route: ``core_clk`` setup, hold; tightest area; bins at 100% or more
     - +0.408 ns, +0.101 ns; 67%; 31 of 28,734
     - +0.934 ns, +0.100 ns; 65%; 16 of 28,734
   * - overflow, router markers, antenna violations, antenna diodes
     - 0, 0, 0, 16
     - 0, 0, 0, 22
   * - instances (fill left out), fill cells
     - 29,208, 84,300
     - 28,435, 83,977
   * - final DEF ``build/flow/eco/porthole.def``, sha256
     - 21636e31f72defecbe564e5bc15796a85dfdb859317614f55818139586e64372
     - 7824c3b16932c7cc58890815bd197b501d188861e6b7eabe3c66f2f646ac2b1e

The placement is close to route-7's, and repair after the tree makes the difference in cells.
At the tree step route-7's sizing removed 657 buffers and this run's removed none. On the global
routes the sizing pass inserted 529 buffers, against none in route-7, and the ``core_clk`` slack
fell from +1.327 ns before that repair to +0.408 ns (route-7: +1.314 to +0.934 ns). Of the 812
more buffers and inverters of repair, 187 are on the ``scan_en`` tree and 26 on the ``test_mode``
tree. The OR gates are 12 of the 6,930 loads of ``scan_en`` and add none to ``test_mode``, so the
growth follows the repair's choices on a slightly different placement, not the gates' load.

Timing
------

Worst slack of every end in each scene on extracted wires (``eco/slacks_before.txt``). The eco
stage found no miss and passed the database on unchanged.

.. list-table:: Setup and hold by mode and corner, ns
   :header-rows: 1

   * - scene
     - route-8 setup
     - route-8 hold
     - route-7 setup
     - route-7 hold
   * - ``func``, slow
     - +0.442
     - +0.182
     - +0.890
     - +0.219
   * - ``func``, fast
     - +4.191
     - +0.055
     - +4.294
     - +0.062
   * - ``shift``, slow
     - +2.598
     - +0.182
     - +2.400
     - +0.219
   * - ``shift``, fast
     - +6.419
     - +0.055
     - +6.344
     - +0.062
   * - ``bist``, slow
     - +0.442
     - +0.182
     - +0.890
     - +0.219
   * - ``bist``, fast
     - +4.191
     - +0.055
     - +4.294
     - +0.062

The worst ``func`` path is route-7's, from a queue manager's read index to the framer's CRC
register. Its data path is 0.34 ns longer and its clock skew 0.10 ns worse than in route-7, which
takes the slack from +0.890 to +0.442 ns. The bypass paths in ``shift`` include the new
``scan_en`` group, from the ``scan_en`` pin through the OR gates and the selects into the 320
capture registers (``report_route/bypass_paths.txt``)::

    paths    corner setup_wns   ends  hold_wns   ends
    fold     slow       33.68    253     0.864    253
    fold     fast       36.98    253     0.316    253
    select   slow      26.908    320     1.097    320
    select   fast      28.106    320     0.417    320
    scan_en  slow      26.908    320     9.221    320
    scan_en  fast      28.106    320     9.627    320
    read     slow      31.749    320     4.578    320
    read     fast      36.219    320     1.644    320
    write    slow      33.795    744     0.182    744
    write    fast      37.018    744     0.055    744

The ``scan_en`` paths now set the select group's setup, since the tester drives ``scan_en`` 10 ns
after the clock. No constraint was added.

``make check-targets-final`` meets every target::

    utilization 52.21% (cells after scan 582655 um2, SRAMs 663258 um2, core less keep-out 2386178 um2)
    chain offsets: 3669 registers fed straight by a register, 0 at a blind offset
    fold: 630 inputs on 320 bits, 1580 macro data pins, 0 unobserved, 0 copies on a bit; 1336 bypass cells
    selects: 12 ports, 320 muxes, 40 buffers
    check targets: every target met

``make scan-shift-final`` passes every chain (``SCAN PASS``). The placed netlist is equal to the
RTL with ``scan_en`` and ``test_mode`` low (``make equiv EQUIV=build/flow/equiv``, verdict
``EQUIVALENT``).

Pictures: ``runs/route-8-layout.png`` (routed GDS), ``runs/route-8-corner.png``,
``runs/route-8-density.png`` (placed density, fullest bin 83.1%) and
``runs/route-8-congestion.png`` (global route, 31 of 28,734 bins at 100% or more).

Not checked here
----------------

The sign-off was not run on this layout, so power, drop, the sign-off's timing, DRC and LVS,
``make gating-paths`` and ``make read-paths`` are still to come. The estimate is made on the
stitched netlist before placement's repair, and the patterns on the final netlist are not part
of this record. The lower ``func`` setup slack and the 773 more placed cells were read from the
logs and not traced further, and no setting was swept.
