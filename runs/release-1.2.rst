release-1.2: the whole run and the release run on eco-1
=========================================================

Release 1.2 is the layout of run eco-1: release 1.1's routed database (route-5) with the
functional ECO of ``eco/rmii_tx_reset.patch`` and 43 spare kits (``runs/eco-1.rst``). Its
configuration is ``signoff/porthole_eco.toml``, which includes the locked limits through
``signoff/porthole_common.toml``, names the patched RTL (``build/eco/design.json``) as the
design and the resynthesized netlist as ``files.synth``, and holds release 1.1's final DEF as the
start of its ``[frozen]`` table.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
f771d90 with an empty build folder and an empty home folder, and took 62 minutes. It built
release 1.1's layout first, and its final DEF had the sha256 of route-5's,
5f004386377ab70bb83505ac7dd93eba8f31677a2d9248dca7af8ff653091386, byte for byte. The ECO stage
then built eco-1 (final DEF sha256 4a18fc510c171478, the same as a scratch run's before it).

The sign-off of release 1.2 ended in SIGNOFF PASS with 30 checks passed, none failed and none
open; ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and ``record`` wrote the 15
figures of ``porthole_eco`` to ``runs/signoff.csv`` beside release 1.1's, which stay as they
were. ``frozen`` passed 11 of 11 against release 1.1's final DEF, with 544 cells added, 2
removed, none resized or moved and 295 nets rerouted as it counts them. DRC took 2,255 s and
counted no marker; it noted the 1,044 Pad.fR markers inside the pads' black boxes, as in
release 1.1. Every own check of ``make signoff`` passed (15 of 15):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - release 1.1's final DEF
     - equal to route-5's
   * - floorplan and scan targets on eco-1
     - every target met; 516 spare cells, each input on its kit's tie cells and each output
       open; longest chain 1,109
   * - shift through every chain on eco-1
     - every chain clean (chains 0 and 5 at 1,109 flops with the ECO's two)
   * - clock trunks
     - core_clk 405.7 um and link_clk 424.4 um on their rule
   * - four-state reset check, patched RTL
     - 2,260 samples of 37 outputs, none unknown
   * - depth check, patched RTL
     - depth 8 and depth 24 carry the same traffic
   * - release 1.1's routed reports
     - written
   * - electromigration, typical corner
     - worst ratio 0.3281
   * - drop maps, typical corner
     - 0.216% on VDD and 0.236% on VSS at 1.25 times
   * - power and drop at the fast corner (``signoff/porthole_eco_fast.toml``)
     - power 5 of 5 (73.36 mW), ir 2 of 2
   * - electromigration, fast corner
     - worst ratio 0.3663
   * - drop maps, fast corner
     - 0.217% on VDD and 0.237% on VSS at 1.25 times
   * - the sign-off command on release 1.2
     - SIGNOFF PASS
   * - release 1.1's configuration on bench and gatesim
     - SIGNOFF PARTIAL with ``bench`` and ``gatesim`` open on the erratum rows alone
   * - release 1.2's views, read back
     - 46 of 46

Release 1.1's configuration, ``signoff run signoff/porthole.toml --only bench,gatesim``, shows
the erratum on its RTL and on both of its netlists:

.. code-block:: text

   OPEN  bench        16 of 17 items passed, 97 s
           fail run/test=reset_rmii_window: BENCH FAIL (8 errors), after: [759032 ns] ERROR rmii window point 15: link reset at +6.48 ns from TX_EN rising, -13.52 ns from the PHY's first sample: the aimed frame, never sampled by the PHY, was lost ...
   OPEN  gatesim      22 of 24 items passed, 139 s
           fail synth/test=reset_rmii_window: fails from seed1, seed2, seed3, ones: BENCH FAIL (8 errors), ...
           fail final/test=reset_rmii_window: fails from seed1, seed2, seed3, ones: BENCH FAIL (8 errors), ...
   SIGNOFF PARTIAL porthole (not signed off): 0 passed; open: bench, gatesim; not run: ...

The whole run's check lines, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  grid         11 of 11 items passed, 117 s
   PASS  frozen       11 of 11 items passed, 123 s
   PASS  crossings    18 of 18 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   28 of 28 items passed, 137 s
   PASS  corners      15 of 15 items passed, 150 s
   PASS  slack        63 of 63 items passed, 152 s
   PASS  clocks       27 of 27 items passed, 233 s
   PASS  exceptions   3 of 3 items passed, 233 s
   PASS  constrained  26 of 26 items passed, 247 s
   PASS  sdc          31 of 31 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  power        5 of 5 items passed, 371 s
   PASS  macros       15 of 15 items passed, 391 s
   PASS  coverage     3 of 3 items passed, 427 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 439 s
   PASS  rtl          6 of 6 items passed, 439 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  lvs          26 of 26 items passed, 842 s
   PASS  drc          3 of 3 items passed, 2255 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porthole_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release run
---------------

``signoff run signoff/porthole_eco.toml --release --out build/signoff/release`` then ran once in
the same checkout, on the same layout, with the same empty home folder, and took 16 minutes. The
configuration and the limits were those of commit f771d90. ``signoff/pending`` held only release
1.1's two erratum rows, whose key names ``porthole``, not ``porthole_eco``. A release of over
10,000 cells leaves out the kit's extra DRC rules, which the whole run had passed.

The verdict was SIGNOFF PASS: 31 checks passed, none failed and none was open; ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. ``frozen`` passed 11 of 11 against release 1.1's
final DEF. ``record`` passed 17 of 17: every figure equalled the recorded whole run's, with
24,488 synthesized cells, setup slack +0.710 ns and hold slack +0.052 ns, 60.304 mW and 65,072
timed endpoints. DRC counted no marker in the main and density decks and noted the 1,044 Pad.fR
markers inside the pads' black boxes, uncounted, as the whole run did.

With this run the chip is signed off at release 1.2.

.. list-table:: Release 1.2 against release 1.1, release runs
   :header-rows: 1

   * - figure
     - release 1.1 (route-5)
     - release 1.2 (eco-1)
   * - checks passed
     - 30
     - 31 (``frozen`` judged)
   * - setup slack, func slow
     - +0.710 ns
     - +0.710 ns
   * - hold slack, fast
     - +0.052 ns
     - +0.052 ns
   * - synthesized cells
     - 24,517
     - 24,488
   * - cell area
     - 658,371 um2
     - 665,564 um2
   * - power at the workload, typical corner
     - 60.287 mW
     - 60.304 mW
   * - timed endpoints
     - 65,052
     - 65,072
   * - ``reset_rmii_window``
     - fails 8 of 35 points (erratum)
     - passes

The check lines, as printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  grid         11 of 11 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  bench        17 of 17 items passed, 105 s
   PASS  crossings    18 of 18 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   28 of 28 items passed, 135 s
   PASS  corners      15 of 15 items passed, 138 s
   PASS  slack        63 of 63 items passed, 144 s
   PASS  frozen       11 of 11 items passed, 160 s
   PASS  clocks       27 of 27 items passed, 200 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  constrained  26 of 26 items passed, 200 s
   PASS  sdc          31 of 31 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  macros       15 of 15 items passed, 253 s
   PASS  gatesim      24 of 24 items passed, 303 s
   PASS  power        5 of 5 items passed, 424 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  ir           2 of 2 items passed, 496 s
   PASS  rtl          6 of 6 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 509 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  lvs          26 of 26 items passed, 936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porthole_eco: 31 passed; not applicable: rebuilt, levels, faults

