release-1.3: release 1.2's sign-off with the stuck-at patterns, and the release run
===================================================================================

Release 1.3 is release 1.2's layout, run eco-1, with the production stuck-at patterns of run
atpg-1 (``runs/atpg-1.rst``). The layout, netlist, views and sign-off configuration
(``signoff/porthole_eco.toml``) are release 1.2's; the patterns and their checks are new.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
bb3a27c with an empty build folder, an empty home folder and a copy of the locked limits beside
the checkout, and took 107 minutes (11:21 to 13:08 UTC). It built release 1.1's layout first, whose final DEF had
route-5's sha256 (5f004386377ab70b) byte for byte, then eco-1, whose final DEF had release
1.2's (4a18fc510c171478). An earlier clean-checkout run at a3b77f0 gave the same figures and
verdicts, with ``lock`` not applicable for want of that copy, in 116 minutes, about 24 of them spent running the pattern generator again before each
pattern check; bb3a27c mends that, and here the generator ran once.

The sign-off of release 1.2 ended in SIGNOFF PASS with 30 checks passed, none failed and none
open, ``lock`` among them. ``record`` wrote the 15 figures of ``porthole_eco`` to
``runs/signoff.csv``, and the file came out unchanged: every figure equals release 1.2's. Every
own check of ``make signoff`` passed (24 of 24):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - release 1.1's final DEF
     - equal to route-5's
   * - floorplan and scan targets on eco-1
     - every target met
   * - shift through every chain on eco-1
     - every chain clean, lengths 1,109, 1,108, 1,108, 369, 167, 1,109, 633 and 1,109
   * - clock trunks
     - core_clk 405.7 um and link_clk 424.4 um on their rule
   * - four-state reset check, patched RTL
     - 2,260 samples of 37 outputs, none unknown
   * - depth check, patched RTL
     - depth 8 and depth 24 carry the same traffic
   * - release 1.1's routed reports
     - written
   * - the pattern generator's own tests
     - 89 passed
   * - the pattern generator (run atpg-1)
     - 991 patterns, test coverage 97.721%, fault coverage 94.247%, 0 aborted
   * - every pattern on the routed netlist with the kit's cell models
     - PATTERNS PASS, 6,362,546 bits, none wrong
   * - one expected bit flipped
     - fails there alone
   * - ten patterns loaded serially and in parallel
     - equal, and the other 981 pass loaded in parallel
   * - 200 forced faults, seed 1
     - FAULTS PASS, all fail where the generator says
   * - the same faults unforced
     - none fails
   * - redundancy proofs
     - 20 known answers and 549 of 549 (547 redundant faults, 2 detected controls)
   * - the sign-off command on release 1.2
     - SIGNOFF PASS
   * - a sample of the patterns on SDF, slow and fast corner
     - PATTERNS PASS at both, no timing check violated
   * - electromigration, typical corner
     - worst ratio 0.3281
   * - drop maps, typical corner
     - 0.216% on VDD and 0.236% on VSS at 1.25 times
   * - power and drop at the fast corner (``signoff/porthole_eco_fast.toml``)
     - power 5 of 5, ir 2 of 2
   * - electromigration, fast corner
     - worst ratio 0.3663
   * - drop maps, fast corner
     - 0.217% on VDD and 0.237% on VSS at 1.25 times
   * - release 1.1's configuration on bench and gatesim
     - SIGNOFF PARTIAL with ``bench`` and ``gatesim`` open on the erratum rows alone
   * - release 1.2's views, read back
     - passed

The whole run's check lines, as printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  grid         11 of 11 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  bench        17 of 17 items passed, 139 s
   PASS  electrical   28 of 28 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 163 s
   PASS  corners      15 of 15 items passed, 164 s
   PASS  slack        63 of 63 items passed, 165 s
   PASS  frozen       11 of 11 items passed, 195 s
   PASS  crossings    18 of 18 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  constrained  26 of 26 items passed, 258 s
   PASS  clocks       27 of 27 items passed, 258 s
   PASS  sdc          31 of 31 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 445 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  macros       15 of 15 items passed, 481 s
   PASS  power        5 of 5 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 697 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  rtl          6 of 6 items passed, 758 s
   PASS  lvs          26 of 26 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 2865 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porthole_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release run
---------------

The release run, ``signoff run signoff/porthole_eco.toml --release --out build/signoff/release``
in the same checkout on the layout of the whole run above, ran from 14:16 to 14:32 UTC (15.5
minutes) and ended in SIGNOFF PASS with 31 checks passed and none failed or open. It compared
the locked limits (``lock`` 1 of 1), found the layout unchanged against release 1.1's final DEF
(``frozen`` 11 of 11), and compared all 17 figures with ``runs/signoff.csv`` (``record`` 17 of
17): synthesis 24,488 cells, setup slack +0.71 ns, hold slack +0.05194 ns, power 60.304 mW and
65,072 timed endpoints, as in release 1.2's release run. Its check lines, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  grid         11 of 11 items passed, 95 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   28 of 28 items passed, 152 s
   PASS  crossings    18 of 18 items passed, 154 s
   PASS  corners      15 of 15 items passed, 158 s
   PASS  slack        63 of 63 items passed, 163 s
   PASS  frozen       11 of 11 items passed, 180 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  clocks       27 of 27 items passed, 222 s
   PASS  constrained  26 of 26 items passed, 222 s
   PASS  sdc          31 of 31 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 301 s
   PASS  macros       15 of 15 items passed, 355 s
   PASS  power        5 of 5 items passed, 426 s
   PASS  routing      6 of 6 items passed, 505 s
   PASS  rtl          6 of 6 items passed, 512 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  lvs          26 of 26 items passed, 817 s
   PASS  drc          3 of 3 items passed, 923 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_video_packet_link_cycles=106 bench_control_latency_cycles=8 synth_cells=24488 die_area_um2=7.3984e+06 core_area_um2=2.4856e+06 cell_area_um2=6.6556e+05 wire_length_um=1.9582e+06 power_mw=60.304 period_ns=8.696 setup_slack_ns=0.71 hold_slack_ns=0.05194 timed_endpoints=65072 exceptions=16 excepted_endpoints=3204 max_delays_ns=32.696
   SIGNOFF PASS porthole_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 is therefore signed off: release 1.2's configuration passes whole and at
``--release`` on the layout that a clean checkout builds, and the patterns and their checks
pass as own checks of the same run.
