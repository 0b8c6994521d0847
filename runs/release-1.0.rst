release-1.0: the release run on route-4
=======================================

The release run judged route-4, release 1.0's layout, with the release bars. It used
``signoff run signoff/porthole.toml --release`` in the clean checkout where ``make signoff`` had
just built the layout and recorded ``runs/signoff.csv``. The sign-off configuration was the one
of commit 450976e, and the pending list was the one of commit 24fd1ef, which holds only the
``electrical`` row. The run took 29 minutes. A release of over 10,000 cells leaves out the kit's
extra DRC rules, which the recorded whole run had passed.

The verdict was SIGNOFF FAIL. 29 checks passed. ``electrical`` failed, because a release allows
no open item: its ``tool:`` row on the six bidirectional ports (5.29 pF against the board driver
model's 1.2 pF, in every mode and corner) counts as a failure there. ``record`` passed 17 of 17,
with every figure within 2% of the recorded whole run. DRC counted no marker. It noted 1,044
Pad.fR markers where the bond pads meet their I/O cells and left them uncounted, as the whole
run did.

The check lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  grid         11 of 11 items passed, 123 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  crossings    17 of 17 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 203 s
   FAIL  electrical   19 of 28 items passed, 208 s
   PASS  corners      15 of 15 items passed, 219 s
   PASS  slack        63 of 63 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  macros       15 of 15 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  routing      6 of 6 items passed, 486 s
   PASS  constrained  26 of 26 items passed, 509 s
   PASS  clocks       27 of 27 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 509 s
   PASS  sdc          31 of 31 items passed, 510 s
   PASS  power        5 of 5 items passed, 510 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  rtl          6 of 6 items passed, 973 s
   PASS  lvs          26 of 26 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1713 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL porthole (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels
