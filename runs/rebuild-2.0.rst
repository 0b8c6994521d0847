rebuild-2.0: release 2.0 built again from its release commit
=============================================================

Release 2.0 was released at commit bedfabb (``runs/release-2.0.rst``), whose flow and pattern
generator are those of the clean-checkout sign-off at 204aa33. ``make release-2.0`` extracts
bedfabb's tree into an emptied ``build/release-2.0/src`` and runs there
``make --no-print-directory FLOW_THREADS=8 ATPG_THREADS=8 gds atpg``, with the machine's variables
alone and an empty home folder. At bedfabb, ``gds`` builds the chip from the RTL through the eco
stage, whose DEF is the final layout, and streams the GDS, and ``atpg`` writes the routed netlist
and runs the pattern generator at seed 1, the default. It then compares route-6's final DEF and
run atpg-3's STIL with the sha256 sums in ``scripts/release-2.0-hashes.txt``, writes the result
lines to ``build/release-2.0/hashes.txt`` and fails on any difference or missing file.

Each hash table names its own make targets on a ``targets`` line, which
``scripts/rebuild_release.sh`` passes to the release's make. Release 1.4's table names the four
targets that the script held before (``gds functional_eco dft_eco atpg``), so ``make release-1.4``
runs the same command as in ``runs/rebuild-1.4.rst``. The script now also refuses a table
with no targets line or two of them, no result, or a result line that is not a name, a path and a
64-digit sum.

The records of release 2.0 give the first 16 digits of the final DEF's sum. The whole sum in the
table is the one that the release run's report and atpg-3's summary recorded for
``build/flow/eco/porthole.def``.

The locked limits are read by the sign-off command alone, which this target does not run. No
file of bedfabb's flow, pattern generator or makefiles names a path beside the checkout, and the
build ran with nothing laid beside ``build/release-2.0/src``.

The run
-------

``make release-2.0`` ran on 2026-12-23 from 03:53:38 to 04:04:18 UTC, alone on the machine, and
took 10 min 40 s. The final DEF was written at 03:57:15 and the GDS at 04:00:22. The pattern
generator took 233 s at 8 threads (215 s in atpg-3) and gave 1,003 patterns at a test coverage of
98.200% and a fault coverage of 95.279% of the collapsed faults, as in atpg-3. The 79 minutes of
release 2.0's whole run include the sign-off command and the own checks, which this target does
not run. Both results are equal to the recorded ones:

.. code-block:: text

   release-2.0-def 4d0db03dbf872cf73d6483ab2629098feacf2ac028634512ce91346c1cb4ddc9 4d0db03dbf872cf73d6483ab2629098feacf2ac028634512ce91346c1cb4ddc9 match
   atpg-3-stil 747fe0b88ce58d993db9b6aa924c5b0d54d94ffb8f11f9b2712061519aa50c1f 747fe0b88ce58d993db9b6aa924c5b0d54d94ffb8f11f9b2712061519aa50c1f match
   rebuild_release: 2 of 2 results match

Each line gives the result, the recorded sum and the rebuilt one.

The comparison seen to fail
---------------------------

``bash scripts/rebuild_release.sh --compare-only build/release-2.0 TABLE`` compares without
building. After the run, with the last digit of the DEF's sum changed in a copy of the table, it
printed ``MISMATCH`` on that line alone and exited 1. With the STIL's path changed to a file that
does not exist, the line read ``missing MISMATCH`` and the exit was 1. A copy of the table without
its targets line stopped the build before the checkout was extracted, and a result line with a
shortened sum, a second targets line and a table of a targets line alone each stopped with exit
2. With ``make`` replaced by a stub that prints its arguments, release 1.4's table gave
``FLOW_THREADS=8 ATPG_THREADS=8 gds functional_eco dft_eco atpg``, and release 1.4's earlier results
in ``build/release-1.4`` still compare 4 of 4.

What was not checked
--------------------

No sign-off run is part of this target, nor any own check of ``make signoff``: the pattern
simulations, forced faults, redundancy proofs, gating paths, power, electromigration, views and
the rest were not run on the rebuilt results. The GDS is not compared by sum, because its library
and cell records carry the date of the stream. Outside the target, the rebuilt GDS was read record
by record beside the one of the clean-checkout sign-off run: of 15,408,685 records, the 475 that
differ are library and cell headers, and every other record is equal. ``make release-1.4`` was
not run again. Only 8 threads were tried.
