release-1.1: the release run on route-5
=======================================

Release 1.1 is route-5's layout. It was built and judged twice from clean checkouts, since the
machine was shut down while the first release run was under way and that checkout was lost
with it; this record is of the second, which ran whole.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
5e20dee with an empty build folder and an empty home folder. From 8065f4f, where the first
clean run had been made (``runs/route-5.rst``), that commit adds only ``make pad-currents``,
which the build does not use. The run built the same layout byte for byte: the final DEF's
sha256 is 5f004386377ab70b in both, and the routed picture is the same file. It ended in
SIGNOFF PASS with 29 checks passed and none open, and every own check of ``make signoff``
passed (12 of 12). The figures that it wrote to ``runs/signoff.csv`` equal, line for line, the
ones committed from the first run (commit bb5413b), so that file stands unchanged. The drop and
current maps in ``doc/`` and ``doc/fast/`` come from this run; they differ from the first run's
only in the time stamp of the solver's files. The command took 1,926 s, DRC the longest.

The release run
---------------

``signoff run signoff/porthole.toml --release --out build/signoff/release`` then ran once in the
same checkout, on the same layout, with the same empty home folder. The sign-off configuration
and the limits were those of commit 5e20dee, and ``signoff/pending`` was empty. A release of
over 10,000 cells leaves out the kit's extra DRC rules, which the whole run had passed.

The verdict was SIGNOFF PASS: 30 checks passed, none failed and none was open; ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``electrical`` passed 28 of 28 with
the corrected board model of the six bidirectional lines, and ``goals`` 4 of 4, the frozen
core's area among them. ``record`` passed 17 of 17: every figure equalled the recorded whole
run's, with 24,517 cells, setup slack +0.710 ns and hold slack +0.052 ns,
60.287 mW and 65,052 timed endpoints. DRC counted no marker in the main and density decks. It
noted 1,044 Pad.fR markers where the bond pads meet their I/O cells (Pad.fR_M2 to Pad.fR_TM2),
inside the pads' black boxes, and left them uncounted, as the whole run did. The run took about
12 minutes, DRC the longest step.

With this run the chip is signed off at release 1.1.

The check lines, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 30 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  crossings    17 of 17 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  grid         11 of 11 items passed, 66 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   28 of 28 items passed, 102 s
   PASS  corners      15 of 15 items passed, 102 s
   PASS  slack        63 of 63 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 204 s
   PASS  clocks       27 of 27 items passed, 231 s
   PASS  constrained  26 of 26 items passed, 231 s
   PASS  exceptions   3 of 3 items passed, 231 s
   PASS  sdc          31 of 31 items passed, 231 s
   PASS  macros       15 of 15 items passed, 234 s
   PASS  power        5 of 5 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 347 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  ir           2 of 2 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 378 s
   PASS  lvs          26 of 26 items passed, 648 s
   PASS  drc          3 of 3 items passed, 718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porthole: 30 passed; not applicable: frozen, rebuilt, levels, faults
