release-2.1: the test coverage revision's whole sign-off and the release run
=============================================================================

Release 2.1 is run route-8 (``runs/route-8.rst``), a new layout of release 2.0's RTL (commit
``d7d6824``) on release 2.0's die, pads, pad order, core outline and SRAM rows, with the stuck-at
patterns of run atpg-4 (``runs/atpg-4.rst``). The coverage estimate of run coverage-1
(``runs/coverage-1.rst``) cleared the layout. Its configuration is ``signoff/porthole.toml``, as
in release 2.0: the locked limits and crossings, and the held ``test_mode`` and ``scan_en`` of
``signoff/porthole_common.toml``, under which the scan flops, the chains and the memory bypass
with its selects stay out of function. Release 2.0 rebuilds from its release commit with ``make
release-2.0`` (``runs/rebuild-2.0.rst``). The open-items list is empty, so the project has no
``signoff/pending``.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
``1dd5674`` with an empty build folder, an empty home folder and the locked limits beside the
checkout, and took 82 minutes (05:48 to 07:10 UTC). It built release 2.1 from the RTL to the GDS
with seal ring and fill. The final DEF (sha256 ``21636e31f72defec``) and the STIL (sha256
``21738122458e8aa4``) are the same files as the working folder's build before it.

The sign-off ended in SIGNOFF PASS with 29 checks passed, none failed and none open (``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and ``record`` wrote the 15 figures
of ``porthole`` to ``runs/signoff.csv``). Every own check of ``make signoff`` passed, 29 of 29:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets on route-8
     - every target met; core 1,951.20 x 1,254.96 um, utilization 52.21%; each capture fence
       holds its registers, two clock gates, its bypass muxes and select cells; no SRAM input net
       unobserved, no signal twice on a fold bit, every select as planned; no register at a
       blind chain-test offset
   * - the target checks' own tests
     - 31 passed, each bad case failing alone
   * - shift through every chain
     - every chain clean (longest 1,114)
   * - clock trunks
     - on their rule
   * - four-state reset check
     - 2,260 samples of 37 outputs, none unknown
   * - depth check
     - depth 8 and the chosen depth carry the same traffic
   * - routed reports
     - written (0 router markers, 0 antenna violations)
   * - the pattern generator's own tests, and the generator (run atpg-4)
     - 116 passed; 1,009 patterns, test coverage 99.873%, 1 class aborted
   * - every pattern on the routed netlist, the flipped bits, the broken access rule, serial
       against parallel loads
     - PATTERNS PASS; each flipped bit and the broken rule fail alone; the loads agree
   * - 220 forced faults (seed 1, 20 of them among the read-back patterns' faults), and unforced
     - FAULTS PASS, each fails where the generator says; unforced, none fails
   * - redundancy proofs
     - 20 known answers and 591 of 591
   * - 20 SRAM read-data nets at 0 and at 1 in the ``bist`` run (seed 1)
     - 40 of 40 end in the BIST fail
   * - a sample of the patterns on SDF, slow and fast corner, five read-back patterns among them
     - PATTERNS PASS at both
   * - read paths on the sign-off's parasitics, slow corner
     - every port at least +1.371 ns (video, port B); the bypass mux takes 0.153 to 0.275 ns
   * - clock gate enables, every mode at the slow and fast corner (``make gating-paths``)
     - 181 of 181 timed in each; worst setup +3.301 ns (slow), hold +0.290 ns (fast)
   * - registers by clock and their skew (``make clock-report``)
     - 4,851 gated and 1,885 free, 181 gates, 1,272 tree buffers; the sign-off's skew 0.294 ns;
       among each clock's registers alone, ``core_clk`` 0.224 ns at the slow corner, over the tree
       step's 0.15 ns bound, and 0.081 ns at the fast corner; pixel, link and ref clocks within
       it at both
   * - core power
     - 15.711 mW (total 49.581 less 33.870 in the pads), 59.4% of release 1.4's 26.461 mW,
       within release 2.0's goal of 22.492 mW
   * - electromigration and drop maps, typical corner (estimates)
     - worst ratio 0.325; 0.130% on VDD and 0.160% on VSS at 1.25 times
   * - power and drop at the fast corner (``signoff/porthole_fast.toml``), electromigration
       and maps (estimates)
     - power 60.284 mW, ir 2 of 2; worst ratio 0.361; 0.131% and 0.161% at 1.25 times
   * - supply pad currents
     - written for both corners
   * - hand-off views, each read back
     - 46 of 46

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 2.1
     - release 2.0
   * - synthesized cells, placed cells
     - 20,667, 28,816
     - 20,667, 29,375
   * - cell area
     - 647,799 um2
     - 653,672 um2
   * - power at the workload, typical corner
     - 49.581 mW (core 15.711)
     - 49.784 mW (core 15.913)
   * - setup and hold WNS
     - +0.443 ns, +0.055 ns
     - +0.486 ns, +0.050 ns
   * - wire length
     - 1,941,802 um
     - 1,969,902 um
   * - timed endpoints, excepted endpoints
     - 65,550, 2,564
     - 65,472, 2,576
   * - clock latency, sign-off skew, slew
     - 3.80 ns, 0.294 ns, 60.5 ps
     - 3.60 ns, 0.296 ns, 53.7 ps
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - stuck-at test coverage
     - 99.873% (1,009 patterns)
     - 98.200% (1,003 patterns)

The release run
---------------

``signoff run signoff/porthole.toml --release --out build/signoff/release`` ran on the same
checkout after the whole run (07:11 to 07:25 UTC) and ended in SIGNOFF PASS with 30 checks passed,
none failed and none open: ``record`` passed 17 of 17 against the figures that the whole run
recorded, ``drc`` 3 of 3 (the kit's extra rules are not run at a release of over 10,000 cells,
and 1,044 Pad.fR markers inside the I/O cells are not counted), and ``lvs`` 26 of 26. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge. The project lists no open item, so
nothing is on a pending list.

What was not run
----------------

The sign-off's ``record`` check in the whole run wrote the figures rather than comparing them;
the release run compared them. Runs at another thread count were not compared. The gating-path
and register-skew reports ran inside the whole run on its own netlist and parasitics.
``make release-2.0`` ran once on the working folder (``runs/rebuild-2.0.rst``), not in the clean
checkout.
