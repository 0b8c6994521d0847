release-2.0: the power recovery revision's whole sign-off and the release run
=============================================================================

Release 2.0 is run route-6 (``runs/route-6.rst``), a new layout of the gated RTL of commit
``d7d6824``, with the stuck-at patterns of run atpg-3 (``runs/atpg-3.rst``). Its configuration
is ``signoff/porthole.toml``: the locked limits and crossings, and the held ``test_mode`` and
``scan_en`` of ``signoff/porthole_common.toml``, under which the memory bypass and the scan chains
that layout adds stay out of function. Release 1.4's configurations went with its release commit,
which ``make release-1.4`` rebuilds (``runs/rebuild-1.4.rst``).

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
``204aa33`` with an empty build folder, an empty home folder and the locked limits beside the
checkout, and took 79 minutes (23:31 to 00:50 UTC). It built release 2.0 from the RTL to the GDS
with seal ring and fill. The final DEF (sha256 ``4d0db03dbf872cf7``) and the STIL (sha256
``747fe0b88ce58d99``) are the same files as the working folder's build before it.

The sign-off ended in SIGNOFF PASS with 29 checks passed, none failed and none open (``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and ``record`` wrote the 15 figures
of ``porthole`` to ``runs/signoff.csv``). Every own check of ``make signoff`` passed, 28 of 28:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets on route-6
     - every target met; core 1,951.20 x 1,254.96 um within the goal, utilization 51.86%; each
       fence holds its registers, two clock gates and its bypass muxes; 470 of 470 fold inputs on
       their macro pins' nets
   * - the target checks' own tests
     - 9 passed, a fold input in front of a delay cell and a cell planted in a fence among them
   * - shift through every chain
     - every chain clean (longest 1,111)
   * - clock trunks
     - on their rule (core_clk 417.1 um, link_clk 431.5 um)
   * - registers by clock
     - 4,851 gated and 1,873 free, 181 gates, 1,405 tree buffers and inverters
   * - four-state reset check
     - 2,260 samples of 37 outputs, none unknown
   * - depth check
     - depth 8 and depth 24 carry the same traffic
   * - routed reports
     - written (0 router markers, 0 antenna violations)
   * - the pattern generator's own tests, and the generator (run atpg-3)
     - 89 passed; 1,003 patterns, test coverage 98.200%, 1 class aborted
   * - every pattern on the routed netlist, a flipped bit, serial against parallel loads
     - PATTERNS PASS; the flipped bit fails alone; the loads agree
   * - 200 forced faults (seed 1), and unforced
     - FAULTS PASS, each fails where the generator says; unforced, none fails
   * - redundancy proofs
     - 20 known answers and 645 of 645
   * - 20 SRAM read-data nets at 0 and at 1 in the ``bist`` run (seed 1)
     - 40 of 40 end in the BIST fail
   * - the sign-off command
     - SIGNOFF PASS
   * - a sample of the patterns on SDF, slow and fast corner
     - PATTERNS PASS at both
   * - read paths on the sign-off's parasitics, slow corner
     - every port at least +1.296 ns (up_eth, port B); the bypass mux takes 0.163 to 0.213 ns
   * - core power
     - 15.913 mW (total 49.784 less 33.870 in the pads), 60.1% of release 1.4's 26.461 mW
       against a goal of 22.492 mW
   * - electromigration and drop maps, typical corner (estimates)
     - worst ratio 0.2466; 0.148% on VDD and 0.178% on VSS at 1.25 times
   * - power and drop at the fast corner (``signoff/porthole_fast.toml``), electromigration
       and maps (estimates)
     - power 60.528 mW, ir 2 of 2; worst ratio 0.2736; 0.147% and 0.179% at 1.25 times
   * - supply pad currents
     - written for both corners (``doc/power.rst``)
   * - hand-off views, each read back
     - every view read back

The gating paths (``make gating-paths``, commit ``bb284e1``) were run on the working folder's
database, whose final DEF is the same file: 181 of 181 gate enables timed in every mode, worst
+1.768 ns setup at the slow corner and +0.253 ns hold at the fast corner.

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 2.0
     - release 1.4
   * - synthesized cells
     - 20,667
     - 24,488 (release 1.2's patched RTL)
   * - core area
     - 2,448,678 um2
     - 2,485,556 um2
   * - cell area
     - 653,672 um2
     - 675,661 um2
   * - power at the workload, typical corner
     - 49.784 mW (core 15.913)
     - 60.335 mW (core 26.461)
   * - setup and hold WNS
     - +0.486 ns, +0.050 ns
     - +0.710 ns, +0.052 ns
   * - wire length
     - 1,969,902 um
     - 2,007,450 um
   * - timed endpoints, excepted endpoints
     - 65,472, 2,576
     - 65,072, 3,204

The release run
---------------

``signoff run signoff/porthole.toml --release`` ran on the same checkout after the whole run
(00:51 to 01:05 UTC) and ended in SIGNOFF PASS with 30 checks passed, none failed and none open:
``record`` passed 17 of 17 against the figures that the whole run recorded, ``drc`` 3 of 3 and
``lvs`` 26 of 26. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge. The
only open item of the project, stuck-at coverage below 99.0%, is an own row of ``tb/pending``
that no check of the command holds.
