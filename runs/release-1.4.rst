release-1.4: the memory bypass's whole sign-off and the release run
====================================================================

Release 1.4 is run eco-2 (``runs/eco-2.rst``), release 1.2's layout with a bypass of the SRAMs'
read data for scan test, and the stuck-at patterns of run atpg-2 (``runs/atpg-2.rst``). Its
configuration is ``signoff/porthole_dft.toml``, with the locked limits, the held ``test_mode``
and ``scan_en`` of ``signoff/porthole_common.toml`` and ``[frozen]`` against release 1.2's final
DEF.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
1c9af4a with an empty build folder, an empty home folder and a copy of the locked limits beside
the checkout, and took 87 minutes (17:23 to 18:50 UTC). It built release 1.1's layout, whose
final DEF had route-5's sha256 (5f004386377ab70b), then eco-1, whose final DEF had release 1.2's
(4a18fc510c171478), then eco-2 (final DEF sha256 1ba75624f660cd97, the same as a build in the
working folder before it).

The sign-off of release 1.4 ended in SIGNOFF PASS with 30 checks passed, none failed and none
open. ``record`` wrote the 15 figures of ``porthole_dft`` to ``runs/signoff.csv``. Every own
check of ``make signoff`` passed (28 of 28):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - release 1.1's and release 1.2's final DEFs
     - equal to route-5's and eco-1's
   * - floorplan and scan targets on eco-2
     - every target met; the fences hold 320 registers, 320 bypass muxes and 19 repair buffers
   * - the target checks' own tests
     - 4 passed, a fold gate planted in a fence among them
   * - shift through every chain on eco-2
     - every chain clean, lengths 1,109, 1,108, 1,108, 369, 167, 1,109, 633 and 1,109
   * - clock trunks
     - on their rule
   * - four-state reset check, patched RTL
     - no output unknown
   * - depth check, patched RTL
     - depth 8 and depth 24 carry the same traffic
   * - release 1.1's routed reports
     - written
   * - the pattern generator's own tests
     - 89 passed
   * - the pattern generator (run atpg-2)
     - 973 patterns, test coverage 98.416%, fault coverage 94.978%, 0 aborted, 172 s
   * - every pattern on the routed netlist with the kit's cell models
     - PATTERNS PASS, 6,554,894 bits, none wrong
   * - one expected bit flipped
     - fails there alone
   * - ten patterns loaded serially and in parallel
     - 67,334 known bits equal, and the other 963 pass loaded in parallel
   * - 200 forced faults, seed 1
     - FAULTS PASS, all fail where the generator says (193 at its points, 7 from both
       power-up values)
   * - the same faults unforced
     - none fails
   * - redundancy proofs
     - 20 known answers and 569 of 569 (567 redundant faults, 2 detected controls)
   * - 20 SRAM read-data nets at 0 and at 1 in the ``bist`` run, seed 1
     - 40 of 40 end in the BIST fail; the run with nothing forced passes
   * - the sign-off command on release 1.4
     - SIGNOFF PASS
   * - a sample of the patterns on SDF, slow and fast corner
     - PATTERNS PASS at both, 53,830 bits each, no timing check violated
   * - read paths on the sign-off's parasitics
     - every port at least +1.148 ns at the slow corner (``runs/eco-2.rst``)
   * - electromigration, typical corner
     - worst ratio 0.3281
   * - drop maps, typical corner
     - 0.216% on VDD and 0.236% on VSS at 1.25 times
   * - power and drop at the fast corner (``signoff/porthole_dft_fast.toml``)
     - power 5 of 5 (73.4 mW), ir 2 of 2
   * - electromigration, fast corner
     - worst ratio 0.3663
   * - drop maps, fast corner
     - 0.217% on VDD and 0.237% on VSS at 1.25 times
   * - supply pad currents
     - 22.05 mA per rail at the typical corner and 24.47 mA at the fast one, at most 8.24 mA
       in one pad (VSS east, fast)
   * - release 1.1's configuration on bench and gatesim
     - SIGNOFF PARTIAL with ``bench`` and ``gatesim`` open on the erratum rows alone
   * - release 1.4's views, read back
     - passed

The whole run's check lines, as printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  crossings    18 of 18 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  grid         11 of 11 items passed, 118 s
   PASS  bench        17 of 17 items passed, 122 s
   PASS  frozen       10 of 10 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   28 of 28 items passed, 148 s
   PASS  corners      15 of 15 items passed, 150 s
   PASS  slack        63 of 63 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  clocks       27 of 27 items passed, 345 s
   PASS  constrained  26 of 26 items passed, 345 s
   PASS  sdc          31 of 31 items passed, 345 s
   PASS  power        5 of 5 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 514 s
   PASS  macros       15 of 15 items passed, 514 s
   PASS  routing      6 of 6 items passed, 518 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  rtl          6 of 6 items passed, 529 s
   PASS  lvs          26 of 26 items passed, 910 s
   PASS  drc          3 of 3 items passed, 2151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porthole_dft: 30 passed; not applicable: rebuilt, levels, faults, record

The release run
---------------

The release run, ``signoff run signoff/porthole_dft.toml --release --out build/signoff/release``
in the same checkout on the layout of the whole run above, ran from 18:57 to 19:12 UTC (15
minutes) and ended in SIGNOFF PASS with 31 checks passed and none failed or open. It compared
the locked limits (``lock`` 1 of 1), found release 1.2's pins, outline, placement, clock tree and
top metals unchanged (``frozen`` 10 of 10), and compared all 17 figures with
``runs/signoff.csv`` (``record`` 17 of 17): synthesis 24,488 cells, setup slack +0.70983 ns,
hold slack +0.052254 ns, power 60.335 mW and 65,072 timed endpoints. Its check lines, as
printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  grid         11 of 11 items passed, 94 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  corners      15 of 15 items passed, 103 s
   PASS  slack        63 of 63 items passed, 104 s
   PASS  crossings    18 of 18 items passed, 122 s
   PASS  frozen       10 of 10 items passed, 149 s
   PASS  constrained  26 of 26 items passed, 168 s
   PASS  clocks       27 of 27 items passed, 168 s
   PASS  exceptions   3 of 3 items passed, 168 s
   PASS  sdc          31 of 31 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  macros       15 of 15 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 305 s
   PASS  power        5 of 5 items passed, 417 s
   PASS  routing      6 of 6 items passed, 481 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  lvs          26 of 26 items passed, 873 s
   PASS  drc          3 of 3 items passed, 903 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porthole_dft: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 and release 1.3 in the same checkout
------------------------------------------------

``make signoff-1.2`` and ``make patterns-1.3`` ran afterwards in the same checkout, on the
layouts that the whole run had built.

``make signoff-1.2`` ran release 1.2's configuration (``signoff/porthole_eco.toml``) whole, from
19:15 to 19:52 UTC, on eco-1's final DEF. It ended in SIGNOFF PASS with 31 checks passed and none
open, ``frozen`` 11 of 11 against release 1.1's final DEF and ``record`` 17 of 17 against release
1.2's row of ``runs/signoff.csv`` (setup +0.71 ns, hold +0.05194 ns, power 60.304 mW). It then
timed each SRAM port's read path on that run's parasitics (``build/read_paths/eco``), the
"before" of ``runs/eco-2.rst``: every port at least +1.315 ns at the slow corner in ``func`` and
``bist``.

``make patterns-1.3`` ran from 19:28 to 19:48 UTC. The pattern generator on release 1.2's
routed netlist wrote release 1.3's STIL again, byte for byte: its sha256 equals run atpg-1's
(32da35bdebbbeac9e26e01fbd1f434a0892e809e00b3709c2b241729bd67eeac). Every check of release 1.3
passed on it: every pattern through the chains (6,362,546 bits, none wrong), the flipped bit,
serial against parallel loads (64,766 known bits), the 200 forced faults with seed 1 and the
same unforced, the redundancy proofs (20 known answers and 549 of 549) and the SDF sample at the
slow and the fast corner on release 1.2's parasitics.

What was not run
----------------

Transition-delay patterns are not made. ``signoff/pending`` lists the stuck-at coverage of
98.416% against 99.0%. It is a target of the project, not of the sign-off command, so no check of
the command judges it.
