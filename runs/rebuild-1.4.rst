rebuild-1.4: release 1.4 built again from its release commit
=============================================================

Release 1.4 was signed off at commit 1c9af4a (``runs/release-1.4.rst``). ``make release-1.4``
extracts that commit's tree into an emptied ``build/release-1.4/src`` and runs there
``make --no-print-directory FLOW_THREADS=8 ATPG_THREADS=8 gds functional_eco dft_eco atpg``, with
the machine's variables alone and an empty home folder. It then compares the final DEFs of
release 1.1 (route-5), release 1.2 (eco-1) and release 1.4 (eco-2), and run atpg-2's STIL, with
the sha256 sums in ``scripts/release-1.4-hashes.txt``, writes the result lines to
``build/release-1.4/hashes.txt`` and fails on any difference or missing file.

The run
-------

``make release-1.4`` ran on 2026-12-22 from 21:34:06 to 21:52:59 UTC, alone on the machine, and
took 18 min 53 s. Release 1.1's final DEF was written at 21:37, release 1.2's at 21:41 and
release 1.4's at 21:46, each with its GDS, and the pattern generator took 203 s (973 patterns,
test coverage 98.416%, fault coverage 94.978%, as in atpg-2). The 87 minutes of release 1.4's
whole run include the sign-off command, which this target does not run. All four results are
equal to the recorded ones:

.. code-block:: text

   release-1.1-def 5f004386377ab70bb83505ac7dd93eba8f31677a2d9248dca7af8ff653091386 5f004386377ab70bb83505ac7dd93eba8f31677a2d9248dca7af8ff653091386 match
   release-1.2-def 4a18fc510c171478e035bf310a4072b44f5cd1203f36cd717095f47a66b059ba 4a18fc510c171478e035bf310a4072b44f5cd1203f36cd717095f47a66b059ba match
   release-1.4-def 1ba75624f660cd97429e583aa1ee59c56b830a5f8bb2461a69496fb0718b0a33 1ba75624f660cd97429e583aa1ee59c56b830a5f8bb2461a69496fb0718b0a33 match
   atpg-2-stil 3fdec24c0ccccbba4f2f1f6695a7b9a7ee5278000352d59ae6d56bfed8256465 3fdec24c0ccccbba4f2f1f6695a7b9a7ee5278000352d59ae6d56bfed8256465 match
   rebuild_release: 4 of 4 results match

Each line gives the result, the recorded sum and the rebuilt one.

The comparison seen to fail
---------------------------

``bash scripts/rebuild_release.sh --compare-only build/release-1.4 TABLE`` compares without
building. With one digit of release 1.4's DEF sum changed in a copy of the table, it printed
``MISMATCH`` on that line alone and exited 1, both before the run (on links to the earlier
results) and after it. With the STIL removed from the compared folder, the line read
``missing MISMATCH`` and the exit was 1.

What was not checked
--------------------

No sign-off run is part of this target, nor any own check of ``make signoff``: the pattern
simulations, forced faults, redundancy proofs, electromigration, views and the rest were not
run on the rebuilt results. The GDS files are not compared by sum, because their library and
cell records carry the date of the stream. Outside the target, release 1.4's rebuilt GDS was read
once beside eco-2's in the working folder's build, and every record other than those dates was
equal. Only 8 threads were tried.
