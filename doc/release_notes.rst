Release notes
=============

``porthole`` has had five releases on the RTL frozen at commit ``13a3554`` and the outline fixed
with it, release 2.0 is a new revision of every layer on the same die and pads, release 2.1
a new layout of release 2.0's RTL for the stuck-at test, and release 2.2 a new layout of RTL with
seven functional repairs and tighter SPI constraints. Each release is built from a clean
checkout by ``make signoff`` and then judged by a release run of the sign-off command
(``--release``) on the same layout. Releases 1.1 to 2.2 are signed off and release 1.0 is not.
The newest release comes first. The README gives release 2.2's targets, open items and
weaknesses, and this document those of the releases before it.

.. list-table::
   :header-rows: 1

   * - release
     - layout (run)
     - what it adds
     - commit of its figures
     - release run
     - record
   * - 2.2
     - route-9
     - RMII receive to the end of a frame whose CRS_DV toggles, upstream packets discarded
       during the memory test, control packets waiting for link FIFO room, FIFO side resets
       asserted on the receiving clock, a control packet's GPIO state with its changed bits, the
       audio tag and the sequence numbers kept across audio_en and datapath resets, and SPI
       bounds derived from a 10 MHz master
     - ``13aa981``
     - see ``runs/release-2.2.rst``
     - ``runs/release-2.2.rst``
   * - 2.1
     - route-8
     - shared ties and every SRAM input net in the fold, bypass selects under pattern control,
       read-back patterns with a model of the SRAMs, the tester's drive of the bidirectional
       pins; stuck-at test coverage 99.873% (run atpg-4) against 98.200%
     - ``1dd5674``
     - SIGNOFF PASS, 30 checks passed
     - ``runs/release-2.1.rst``
   * - 2.0
     - route-6
     - clock gates on 4,851 registers, the RMII fix in the RTL, the memory bypass and spare kits
       built into the flow, the core sized again for 52%; core power 15.913 mW against 26.461 mW;
       new stuck-at patterns (run atpg-3, 98.200%)
     - ``204aa33``
     - SIGNOFF PASS, 30 checks passed
     - ``runs/release-2.0.rst``
   * - 1.4
     - eco-2
     - a bypass of the SRAMs' read data for scan test as an all-layer ECO on eco-1, and new
       stuck-at patterns (run atpg-2, 98.416% test coverage against 99.0%)
     - ``1c9af4a``
     - SIGNOFF PASS, 31 checks passed
     - ``runs/release-1.4.rst``
   * - 1.3
     - eco-1, unchanged
     - production stuck-at patterns (run atpg-1)
     - ``bb3a27c``
     - SIGNOFF PASS, 31 checks passed
     - ``runs/release-1.3.rst``
   * - 1.2
     - eco-1
     - the fix of erratum T17 as a functional ECO on route-5, and 43 spare kits
     - ``f771d90``
     - SIGNOFF PASS, 31 checks passed
     - ``runs/release-1.2.rst``
   * - 1.1
     - route-5
     - the bidirectional lines' board model, synthesis on the platform's cell views, supply
       currents at the fast corner
     - ``5e20dee``
     - SIGNOFF PASS, 30 checks passed
     - ``runs/release-1.1.rst``
   * - 1.0
     - route-4
     - the first release: bond pads, split pad straps, the flow timed as the sign-off
     - ``450976e``
     - SIGNOFF FAIL, 29 checks passed, ``electrical`` open
     - ``runs/release-1.0.rst``

Releases 1.0 to 1.4 share the RTL frozen at commit ``13a3554`` with ``DESC_DEPTH`` = 24 (24,524 cells after synthesis
in route-3, 24,530 in route-4 and 24,541 in route-5, which synthesizes with the platform's cell
views). The outline is fixed with it, as constants of ``flow/floorplan.py``: a die of 2,720 x
2,720 um (7.40 mm2) and a core of 1,951.20 x 1,273.86 um (2.49 mm2) at (384.00, 721.98) um,
which the frozen netlist fills to 51.84%. The floorplan chapter derives both. Later RTL changes
need a reason from a report, a review finding or a failing test, and are made as patches in
``eco/`` on a copy of the frozen RTL, so that ``rtl/`` and the flow still build release 1.1
byte for byte. The one patch, ``eco/rmii_tx_reset.patch``, fixes erratum T17 and is release 1.2.
``eco/README.rst`` gives its cause, failing case and fix. Release 2.0 freezes new RTL at commit
``d7d6824`` and sizes its own core, and ``make release-1.4`` rebuilds release 1.4 and the
releases under it from their release commit.

Release 2.2
-----------

Release 2.2 repairs seven functional faults that were found at the chip's ports in release 2.1,
and bounds the SPI pins from a 10 MHz master's half period. It is a new layout (run route-9,
``runs/route-9.rst``) on release 2.1's die, pads, pad order, core outline and SRAM rows, and its
stuck-at patterns are run atpg-5. ``runs/release-2.2.rst`` gives each fault with its cause, the
repair and the bench run that fails on release 2.1's RTL.

Changes
~~~~~~~

* RMII receive ends a frame where CRS_DV is low on the second di-bit of a nibble.
* The upstream writer stores nothing while the memory test runs, so no upstream packet that
  arrives then reaches RMII, I2C or GPIO.
* A control packet waits for link FIFO room, so a stopped ``link_clk`` loses none.
* Each FIFO side takes the other side's reset on its own clock and leaves reset only after
  seeing the other side in reset. The crossing reasons follow.
* A control packet's GPIO state comes from the sample of its changed bits.
* Every committed audio pair advances the tag.
* Sequence numbers are cleared only by ``rst_n``.
* ``spi_sck`` is bounded to 5 ns and ``spi_miso`` to 8 ns.
* The specification and interface chapter state these outcomes and close twenty gaps in what the
  ports show.
* New own checks: ``make fifo-reset-check`` and its failing case on release 2.1.

Sign-off
~~~~~~~~

A clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` at ``07b35a8`` ended in SIGNOFF PASS
with 29 checks passed. 30 of its 32 own checks passed. The two that failed, and the commit
``13aa981`` that mends them, are in ``runs/release-2.2.rst``. The README gives the figures beside
release 2.1's.

Release 2.1
-----------

Release 2.1 raises the stuck-at test coverage above the 99.0% target. It lays out release 2.0's
RTL again (run route-8, ``runs/route-8.rst``) on the same die, pads, pad order, core outline and
SRAM rows, after an estimate on the stitched netlist (run coverage-1) passed the 99.2% that the
layout needed. The stuck-at patterns are run atpg-4 (``runs/atpg-4.rst``). Function at the ports
is release 2.0's: with ``test_mode`` and ``scan_en`` low the netlist is proved equal to the RTL.

Changes
~~~~~~~

* The scan step drives the SRAMs' tied pins from 154 shared tie cells of at most seven pins and
  every other data and control pin from a leaf buffer, and makes each tie and leaf net a fold
  input, dealt by driving signal (630 fold inputs). Clocks stay out of the fold.
* Each port's bypass select is ``test_mode`` AND (``scan_en`` OR a select flop of that port),
  built by the scan step inside the capture fence.
* Stitching moves registers off the places where the chain test cannot see their scan enable.
* The clock tree is built of buffers alone.
* The pattern generator models the six SRAMs over three capture pulses and makes read-back
  patterns; the tester drives the bidirectional pins in capture where the chip's driver is off
  through the cycle; the pattern simulation checks the SRAMs' access rules with a monitor.
* New own checks and targets: ``make coverage-estimate``, ``make pattern-sim-access``, a
  read-back flip in ``make pattern-sim-flip``, ``make gating-paths`` inside ``make signoff``,
  each clock's register skew in ``make clock-report``, and ``make release-2.0``.
* The testbench, no longer locked, gains tests that kill release 2.0's two new surviving mutants.

Sign-off
~~~~~~~~

A clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` at ``1dd5674`` ended in SIGNOFF PASS with
29 checks passed and every own check passed (29 of 29), and the release run on it in SIGNOFF PASS
with 30 checks passed and none open (``runs/release-2.1.rst``). The README gives the figures
beside release 2.0's. Stuck-at test coverage is 99.873%, so the target of release 1.4 is met and
the project lists no open item besides transition-delay patterns and the Pad.fR markers.

Its figures against release 2.0's are in ``runs/release-2.1.rst``. Its known weaknesses were
these:

* Two of 30 mutants survived, the two of release 1.4. The bench's shift test of ``scan_en`` on
  the clock gates' test enables covered the camera FIFO's eight gates only.
* The generator's search forced a fault only in the last pulse of a read-back pattern, and 10
  classes whose cubes it did not confirm stayed lost.
* The access monitor judged BIST_EN changes only between edges from the last shift edge to the
  last capture pulse, and only on the SRAMs that a pattern relies on.
* The skew among ``core_clk``'s registers alone was 0.224 ns at the slow corner against the
  tree step's 0.15 ns bound.
* Drop, EM and power were estimates on abstract SRAM views at the typical and fast corners.

Seven functional faults at the ports and one constraint weaker than the SPI rate were found in
release 2.1 afterwards and are repaired in release 2.2.

Release 2.0
-----------

Release 2.0 lowers the core's power. Its RTL clocks every register bank that loads on one
enable through a clock gate (``psl_clock_gate``) instead of a hold mux, 4,851 of the 6,724
registers below 181 gates, chosen bank by bank by the pre-RTL estimate of run power-1
(``runs/power-1.rst``). The layout is run route-6 (``runs/route-6.rst``) and the stuck-at
patterns run atpg-3 (``runs/atpg-3.rst``). Function at the ports is release 1.4's, and the
testbench runs on it unchanged.

Changes
~~~~~~~

* The RTL gates the FIFO storage, the SRAM capture registers, the configuration, status and SPI
  registers, the memory BIST and the I2S, I2C and event samplers (the specification's Clock gates
  section), and the RMII transmit fix of release 1.2 is merged. Synthesis gives 20,667 cells
  against 24,488.
* The scan step inserts release 1.4's memory bypass before placement, with a fold table, and
  placement and the ``eco`` stage keep each fold input on its macro pin's net behind a tap
  buffer.
* The floorplan places 18 spare kits, 1.0% of the cells it counts, and sizes the core for 52%
  with the bypass and the kits counted: 1,951.20 x 1,254.96 um against 1,951.20 x 1,273.86 um.
  Die, pads, pad order, bond pads and pins are unchanged.
* The tree builder takes the gates as tree nodes, and the SRAM clock tap walks up through the
  capture banks' gates.
* New own checks: ``make core-power`` (core power at most 85% of release 1.4's), ``make
  clock-report`` and ``make gating-paths``.

Sign-off
~~~~~~~~

Release 2.0's sign-off run on route-6's layout passed 29 checks. ``record`` failed on the four
figures that the revision changes by design against the recorded ones (power, setup slack,
synthesized cells, excepted endpoints). Every own check of ``make signoff`` that was run on it
passed, the redundancy proofs once their known answers named release 2.0's netlist
(``runs/atpg-3.rst``). The clean-checkout ``make signoff`` and the release run are recorded in
``runs/release-2.0.rst``.

.. list-table:: Release 2.0 against release 1.4 (release 2.0's sign-off run and own checks; power, drop and EM are estimates)
   :header-rows: 1

   * - figure
     - release 1.4 (eco-2)
     - release 2.0 (route-6)
   * - core power at the workload, typical corner
     - 26.461 mW
     - 15.913 mW (60.1%, goal at most 85%)
   * - total power, typical and fast corner
     - 60.335 mW, 73.4 mW
     - 49.784 mW, 60.528 mW
   * - registers below clock gates, gates
     - 2,592, 96
     - 4,851, 181
   * - setup slack, func slow; hold slack, fast
     - +0.710 ns; +0.052 ns
     - +0.486 ns; +0.050 ns (shift)
   * - synthesized cells
     - 24,488
     - 20,667
   * - core, utilization at the floorplan
     - 2,485,556 um2, 51.84% (before the ECOs)
     - 2,448,678 um2, 51.88% (bypass and kits counted)
   * - spare kits
     - 43 kits, 2.1% of the cells
     - 18 kits, 1.0% of the cells counted
   * - drop at 1.25 times, typical corner, VDD and VSS
     - 0.216%, 0.236%
     - 0.148%, 0.178%
   * - worst EM ratio, typical and fast corner
     - 0.328, 0.366
     - 0.247, 0.274
   * - stuck-at test coverage
     - 98.416% (973 patterns)
     - 98.200% (1,003 patterns)

Open items at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The stuck-at test coverage, 98.200%, stays below the 99.0% target that release 1.4 set, and the
target stays listed. The fall from 98.416% comes from the hold logic that the gated banks no
longer need, the ``test_mode`` tree that placement repair now builds, and the buffer tree of the
BIST write data, which the fold observes only at the pins of its table (``runs/atpg-3.rst``).
Transition-delay patterns and the Pad.fR markers are open as in release 1.4.

Release 1.4
-----------

Release 1.4 adds to release 1.2's routed layout a test-mode bypass of the six SRAMs' read data
(run eco-2, ``runs/eco-2.rst``): a mux in front of each of the 320 read-data registers takes an
XOR fold of the SRAM port's logic-driven input nets while ``test_mode`` is high. The pattern
generator's new run (atpg-2, ``runs/atpg-2.rst``) reaches 98.416% test coverage, up from
97.721%, below the 99.0% that release 1.4 set. Its sign-off configuration is
``signoff/porthole_dft.toml`` at commit ``1c9af4a``.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from release 1.4's whole sign-off run (recorded in ``runs/signoff.csv`` under
``porthole_dft``), its own checks and its release run, unless another source is named. Every
target is met except stuck-at test coverage.

.. list-table::
   :header-rows: 1

   * - target (requirements)
     - limit
     - result
     - source
   * - core clock
     - 115 MHz (8.696 ns)
     - met in func, shift and bist at slow, typical and fast (sign-off slack 63 of 63): setup
       +0.710 ns (func, slow), hold +0.052 ns (fast)
     - release sign-off
   * - link, ref, pixel clocks
     - 100, 50, 96 MHz
     - met (sign-off slack 63 of 63 over every clock)
     - release sign-off
   * - port budgets, board model, uncertainty, 5% derate
     - as locked
     - sign-off sdc 31 of 31, electrical 28 of 28, clocks 27 of 27, constrained 26 of 26,
       exceptions 3 of 3
     - release sign-off
   * - clock-domain crossings
     - a listed scheme each
     - 18 of 18
     - release sign-off
   * - uncut 256-byte video packet
     - at most 106 link cycles
     - 106
     - bench ``workload``
   * - control packet to link FIFO
     - at most 12 core cycles
     - 8 (worst seen; RTL assertion on every packet)
     - bench ``workload``
   * - link reset during RMII transmit
     - a frame that had not begun on the wire is sent after the release
     - ``reset_rmii_window`` passes at all 35 points on the RTL and the routed netlist
     - release sign-off bench and gatesim, ``runs/rmii-reset-window.rst``
   * - throughput at ``DESC_DEPTH`` 8
     - unchanged
     - same traffic and figures as at 24
     - ``make depth-check`` in ``make signoff``
   * - size
     - about 31,000 cells after scan (estimate)
     - 24,488 cells after synthesis of the patched RTL (6,712 registers); the bypass adds 642
     - release sign-off, ``runs/eco-2.rst``
   * - die outline, core
     - at most 7,398,400 um2 and 2,485,556 um2 (goals)
     - 2,720 x 2,720 um; core 1,951.20 x 1,273.86 um
     - release sign-off goals 4 of 4
   * - utilization
     - 52%, core fixed at RTL freeze
     - 51.84% at the floorplan; 675,661 um2 of cells routed
     - ``make check-targets-final``, release sign-off
   * - static IR drop at 1.25 x workload
     - 2% per rail
     - typical corner: 0.216% VDD, 0.236% VSS at 1.25 x (sign-off ir 0.189% at the workload);
       fast corner: 0.217% VDD, 0.237% VSS (estimates)
     - release sign-off, ``make power-maps power-maps-fast``
   * - supply EM at 1.25 x workload
     - half the LEF DC limit (125 C, 15 years)
     - worst 0.328 of it on typical-corner currents, 0.366 on fast-corner currents (estimates)
     - ``make em em-fast`` in ``make signoff``
   * - power at the workload
     -
     - typical corner 60.335 mW, fast corner 73.4 mW (estimates)
     - release sign-off, ``signoff/porthole_dft_fast.toml``
   * - clock trunks
     - 2x width and spacing, Metal4 and Metal5
     - core_clk 406 um, link_clk 424 um on the rule
     - ``make trunks`` in ``make signoff``
   * - signal layers
     - Metal1 to Metal5
     - sign-off routing 6 of 6, 0 router markers, no signal wire on TopMetal1 or TopMetal2
     - release sign-off
   * - LVS
     - clean
     - 26 of 26
     - release sign-off
   * - DRC
     - clean, no waiver
     - main, density and extra decks clean (3 of 3); see Pad.fR under open items
     - whole sign-off
   * - bench, coverage, mutants
     - pass, 90%, 85% and 70%
     - 12 runs pass; lines 97.6%, branches 95.7%; mutants 28 of 30 (93%) and 20 of 20
     - release sign-off
   * - BIST on the final netlist
     - passes, fail shown on ``gpio[2]``
     - gatesim 24 of 24: ``bist`` passes on ``gpio[3]``, ``bist_fault`` fails on ``gpio[2]``; 20
       read-data nets each held at 0 and at 1 fail it, 40 of 40
     - release sign-off, ``make bist-dout``
   * - equivalence
     - proved
     - final netlist equal to the resynthesized patched RTL (equiv 6 of 6) and to the patched
       RTL (rtl 6 of 6), ``test_mode`` held low
     - release sign-off
   * - stuck-at test coverage
     - at least 99.0% of the collapsed faults less the undetectable (release 1.4); aborted at
       most 0.1%
     - 98.416% (98.801% of all faults), not met; 0 aborted; fault coverage 94.978%; 973
       patterns, 1,081,143 cycles, 43.2 ms at 25 MHz
     - run atpg-2 in ``make signoff``, ``runs/atpg-2.rst``
   * - pattern checks
     - every expected bit on the routed netlist; forced faults; redundancy proofs; SDF sample
     - 6,554,894 bits, none wrong; a flipped bit fails alone; 200 of 200 forced faults fail
       where the generator says; 569 of 569 proofs; the SDF sample passes at slow and fast
     - own checks of ``make signoff``, ``runs/atpg-2.rst``
   * - full scan, 8 chains
     - shift through every chain
     - 8 chains of 167 to 1,109 flops shift clean on the final database
     - ``make scan-shift-final`` in ``make signoff``
   * - floorplan and scan targets
     - as planned
     - met on the final database; the capture fences hold their registers, the bypass muxes and
       release 1.1's repair buffers, nothing else
     - ``make check-targets-final`` in ``make signoff``

The bypass ECO's own targets, which the limits don't hold (before is release 1.2, after is
release 1.4):

.. list-table::
   :header-rows: 1

   * - ECO target
     - result
     - source
   * - ``frozen`` against release 1.2's final DEF: ports, pins, pin order, outline, placement,
       clock tree, TopMetal1 and TopMetal2 with their vias
     - 10 of 10; cells added 642, removed 0, resized 0, moved 0; nets rerouted 1,645 as the
       check counts them
     - release sign-off
   * - cells added by kind
     - 320 ``sg13g2_mux2_1``, 234 ``sg13g2_xor2_1``, 32 tap buffers, a ``test_mode`` tree of 56
       buffers
     - ``runs/eco-2.rst``
   * - worst setup and hold of every mode and corner
     - setup unchanged within 2 ps in every scene (func and bist slow +0.709, shift slow +2.616
       before, +2.614 after); hold at fast +0.052 before, +0.070 (func, bist) and +0.053 (shift)
       after; the sign-off's worst +0.710 ns setup and +0.052 ns hold before and after
     - stage timing, ``runs/eco-2.rst``
   * - each SRAM port's worst read path, slow corner, func and bist
     - every port keeps at least +1.148 ns on the sign-off's parasitics (Ethernet memory, port
       A; +1.315 ns before (Ethernet memory, port B)); the mux takes 0.159 to 0.177 ns
     - ``make read-paths``, ``runs/eco-2.rst``
   * - power at the workload, typical corner
     - 60.304 mW before, 60.335 mW after; the bypass cells take 13.4 uW (fold gates 7.6, muxes
       5.8), the rest is the tapped nets' added load; fast corner 73.36 and 73.4 mW (estimates)
     - release sign-off, ``runs/eco-2.rst``

Open items at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` held release 1.1's erratum and one own target. Stuck-at test coverage was
98.416% against 99.0%: the fold leaves the SRAMs' tied pins out, so their 812 tie cells stay
unobserved, and the muxes' selects add 734 classes that no scan pattern can test while the SRAMs
are black boxes (``runs/atpg-2.rst``, design review rows T18 and R10). Transition-delay patterns
were not made, and the Pad.fR markers stood as in release 1.3.

Known weaknesses at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No check fails on these. Beyond those of release 1.3 below, the 640 DOUT-net classes count as
covered by the memory BIST only for the 20 nets that ``make bist-dout`` holds stuck (all 320
once on release 1.2's netlist), and only while the BIST runs. The spare kits took 1.4% of the
cell area and 2.1% of the cells, above the 1% planned.

Release 1.3
-----------

Release 1.3 is release 1.2's layout, netlist, views and sign-off configuration, unchanged, with
production stuck-at test patterns for its routed netlist (run atpg-1, ``runs/atpg-1.rst``).
The project's own pattern generator (``atpg/``, ``make atpg``) writes 991 patterns as STIL. They
reach 97.72% test coverage of the collapsed faults, below the 98% target because the SRAMs are
black boxes to the patterns, and 94.25% fault coverage, with no fault aborted. The figures come
from a clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` at commit ``bb3a27c`` and the
release run after it (``runs/release-1.3.rst``).

Changes
~~~~~~~

The layout, netlist, views and ``signoff/porthole_eco.toml`` are release 1.2's. New are the
pattern generator, ``make atpg`` and the checks of the patterns, which ``make signoff`` runs as
own checks: the generator's own tests, every pattern through the chains of the routed netlist,
one flipped expected bit, serial against parallel loads, 200 forced faults and the same
unforced, the redundancy proofs and a sample on the SDF of the sign-off's parasitics.

Sign-off
~~~~~~~~

The chip is signed off at release 1.3, on release 1.2's configuration. The release run,
``signoff run signoff/porthole_eco.toml --release`` on the layout of the clean-checkout ``make
signoff`` at ``bb3a27c``, ended in SIGNOFF PASS with 31 checks passed and none open, ``lock``,
``frozen`` and ``record`` among them. The whole run before it ended in SIGNOFF PASS with 30
passed, and every own check of ``make signoff`` passed (24 of 24), the pattern generator and the
pattern checks among them. The whole run took 107 minutes at ``FLOW_THREADS=8``, most of it DRC
and the pattern checks, and the release run 15.5 minutes. An earlier clean-checkout run at
``a3b77f0`` gave the same figures and verdicts in 116 minutes, with the pattern generator run
again before each pattern check. ``bb3a27c`` mends that.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from release 1.3's whole sign-off run (``make signoff`` at commit ``bb3a27c``,
recorded in ``runs/signoff.csv`` under ``porthole_eco``, where every figure equals release 1.2's
run at ``f771d90``), its own checks and its release run, on the layout of run eco-1, unless
another source is named. The RTL is the one frozen at commit ``13a3554`` with
``eco/rmii_tx_reset.patch`` applied.

.. list-table::
   :header-rows: 1

   * - target (requirements)
     - limit
     - result
     - source
   * - core clock
     - 115 MHz (8.696 ns)
     - met in func, shift and bist at slow, typical and fast (sign-off slack 63 of 63): setup
       +0.710 ns (func, slow), hold +0.052 ns (fast)
     - release sign-off
   * - link, ref, pixel clocks
     - 100, 50, 96 MHz
     - met (sign-off slack 63 of 63 over every clock); release 1.1's flow report gave +2.163,
       +4.229, +3.163 ns setup at the slow corner, and the ECO moved no clock's worst slack by
       over 1 ps
     - release sign-off, ``runs/eco-1.rst``
   * - port budgets, board model, uncertainty, 5% derate
     - as locked
     - sign-off sdc 31 of 31, electrical 28 of 28, clocks 27 of 27, constrained 26 of 26,
       exceptions 3 of 3
     - release sign-off
   * - clock-domain crossings
     - a listed scheme each
     - 18 of 18, the ECO's new synchronizer among them
     - release sign-off
   * - uncut 256-byte video packet
     - at most 106 link cycles
     - 106
     - bench ``workload``
   * - control packet to link FIFO
     - at most 12 core cycles
     - 8 (worst seen; RTL assertion on every packet)
     - bench ``workload``
   * - link reset during RMII transmit
     - a frame that had not begun on the wire is sent after the release
     - ``reset_rmii_window`` passes at all 35 points from -20.47 to +40.62 ns around the rise
       of TX_EN, on the RTL and the routed netlist; release 1.1 fails 8 of them
     - release sign-off bench and gatesim, ``runs/rmii-reset-window.rst``
   * - throughput at ``DESC_DEPTH`` 8
     - unchanged
     - same traffic and figures as at 24
     - ``make depth-check`` in ``make signoff``
   * - size
     - about 31,000 cells after scan (estimate)
     - 24,488 cells after synthesis of the patched RTL (6,712 registers), 23,336 as the
       sign-off counts them without buffers and ties; the specification's size is corrected
     - release sign-off
   * - die outline, core
     - at most 7,398,400 um2 and 2,485,556 um2 (goals)
     - 2,720 x 2,720 um, 7,398,400 um2; core 1,951.20 x 1,273.86 um, 2,485,556 um2
     - release sign-off goals 4 of 4
   * - utilization
     - 52%, core fixed at RTL freeze
     - 51.84% at the floorplan in the frozen core; 665,564 um2 of cells routed (release 1.1:
       658,371)
     - ``make check-targets-final``, release sign-off
   * - static IR drop at 1.25 x workload
     - 2% per rail (1.6% locked at the workload)
     - typical corner: 0.216% VDD, 0.236% VSS at 1.25 x (sign-off ir 0.189% at the workload);
       fast corner: 0.217% VDD, 0.237% VSS (estimates)
     - release sign-off, ``make power-maps power-maps-fast``
   * - supply EM at 1.25 x workload
     - half the LEF DC limit (125 C, 15 years)
     - worst 0.328 of it on typical-corner currents, 0.366 on fast-corner currents (estimates)
     - ``make em em-fast`` in ``make signoff``
   * - power at the workload
     -
     - typical corner 60.30 mW, 33.87 mW of it in the pads; fast corner 73.36 mW, 41.10 mW in
       the pads (estimates)
     - release sign-off, ``signoff/porthole_eco_fast.toml``
   * - clock trunks
     - 2x width and spacing, Metal4 and Metal5
     - core_clk 406 um, link_clk 424 um on the rule
     - ``make trunks`` in ``make signoff``
   * - signal layers
     - Metal1 to Metal5
     - sign-off routing 6 of 6, 0 router markers, no signal wire on TopMetal1 or TopMetal2
     - release sign-off
   * - LVS
     - clean
     - 26 of 26
     - release sign-off
   * - DRC
     - clean, no waiver
     - main, density and extra decks clean (3 of 3); see the note on Pad.fR under the open
       items
     - whole sign-off
   * - bench, coverage, mutants
     - pass, 90%, 85% and 70%
     - 12 runs pass; lines 97.6%, branches 95.7%; mutants 28 of 30 (93%) and 20 of 20
     - release sign-off
   * - BIST on the final netlist
     - passes, fail shown on ``gpio[2]``
     - every bench run passes on the routed netlist (gatesim 24 of 24): ``bist`` shows pass on
       ``gpio[3]``, ``bist_fault`` fail on ``gpio[2]``
     - release sign-off
   * - equivalence
     - proved
     - final netlist equal to the resynthesized patched RTL (equiv 6 of 6, 6,712 registers)
       and to the patched RTL (rtl 6 of 6); CI proves release 1.1's placed netlist equal to
       its RTL
     - release sign-off, ``make equiv`` in CI
   * - stuck-at test coverage
     - at least 98% of the collapsed faults less the undetectable; aborted at most 0.1%
     - 97.721% (97.539% of all faults), not met: 2,792 classes lie in the SRAMs' shadow (T18);
       0 aborted; fault coverage 94.247%; 991 patterns, 1,101,123 cycles, 44.0 ms at 25 MHz
     - run atpg-1 in ``make signoff``, ``runs/atpg-1.rst``
   * - pattern checks
     - every expected bit on the routed netlist; forced faults; redundancy proofs; SDF sample
     - 6,362,546 bits, none wrong; a flipped bit fails alone; 200 of 200 forced faults fail
       where the generator says; 549 of 549 proofs; the SDF sample passes at slow and fast
     - own checks of ``make signoff``, ``runs/atpg-1.rst``
   * - full scan, 8 chains
     - shift through every chain
     - 8 chains of 167 to 1,109 flops shift clean on the final database, the ECO's two flops
       in chains 0 and 5
     - ``make scan-shift-final`` in ``make signoff``
   * - floorplan and scan targets
     - as planned
     - pad sides, macro rows and orientation, keep-out, layers, chains, outline met on the
       final database; 516 spare cells each tied and open
     - ``make check-targets-final`` in ``make signoff``

Open items at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's configuration has no open row. ``signoff/pending`` holds only release 1.1's
erratum, ``reset_rmii_window`` in ``bench`` and ``gatesim`` of ``signoff/porthole.toml``, which
release 1.2 fixes. The items below lie outside the sign-off.

Release 1.3's stuck-at test coverage, 97.721%, is below the 98% target, and the cause is the
design's structure. The SRAMs are black boxes to the patterns, so the logic that only feeds
their inputs can't be observed and the logic fed only by their read data can't be controlled.
``runs/atpg-1.rst`` lists every class of lost faults with its count, its cause and the change
that would recover it, and the design review table has rows T18 to T21 for them. An observation
of the SRAM inputs and a bypass of their read data in test mode would bring the coverage to
about 99.60% (an estimate of the generator's model). That change needs a new layout and is left
for a later release. Transition-delay (at-speed) patterns are not made in this repository and
are open.

The kit's recommended rule Pad.fR (7 um of metal leaving a bond pad) marks 1,044 places where a
bond pad meets its I/O cell, because the cell's own pin strip is 3 um deep before a gap to its
I/O ring. The sign-off counts no marker inside the I/O cells and bond pads. A neck of metal
between a bond pad moved 7 um out and its cell would clear them. It was begun and left out of
the layout, because the router's checker takes a Metal2 neck and the bond pad's pin for one wire
over Metal2's 30 um maximum width.

Known weaknesses at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No check fails on these.

* The bench checks the link output timing as changes within 4.0 ns of ``link_txclk``, stricter
  than the SDC.
* A link reset whose core clock edge falls within about 6 ns of the PHY's first sample of
  TX_EN (slow corner; 2.2 ns at the fast corner) can find the sample taken but the reader's
  synchronizer not yet set. The frame then follows a preamble with no SFD, which the PHY
  discards, and is sent whole after the release. No frame is lost (``eco/README.rst``).
* Two of the sign-off's 30 mutants survive, the same two on release 1.1's RTL and on release
  1.2's, in units that the patch leaves alone. ``make mutant-proofs``
  (``runs/mutant-proofs.rst``) proves both equivalent at the chip's ports, each beside a
  control mutant that it refutes. In ``psl_rmii_rx`` the mutated state bit makes ``overflow``
  take the preamble branch in the finish state, and that branch holds it because
  ``preamble_seen`` is set only in the preamble state. The equivalence checker proves the
  mutant equal to the unit at every output from reset. In ``psl_queue_manager`` the mutant
  changes the control class's ``free_words`` at the unit's own ports. Its only reader, the
  event sampler, compares it with 4, and at most 96 of the 256 halfwords are ever in use. A
  formal proof shows the queue manager with the event ingress equal to the original from reset
  by k-induction at depth 1, on five proved invariants. That the event sampler is its only
  reader rests on reading ``porthole_core``.
* The spare kits stand 200 um apart, as planned, and so take 1.4% of the patched netlist's cell
  area and 2.1% of its cells, above the 1% planned for them. A 1% share would allow kits only
  about 330 um apart.
* The structure check reads the bond pad cells without a Liberty view and so takes any pin
  net that reaches a bond pad as possibly read. ``cam_hsync``, which the packer never reads, is
  therefore no longer reported as an unread input.
* The patterns cannot cover the faults of the SRAMs' shadow logic (2,792 collapsed classes),
  the functional side of the test-mode clock and reset selects and the trees that the held
  pins keep constant (145), the input side of the six bidirectional pins, which the tester
  never drives, and 441 scan-enable faults that the chain test can't see (``runs/atpg-1.rst``,
  T18 to T21). The SRAMs themselves are tested by the memory BIST, not by the patterns.
* Of the faults that the chain test detects, 3,894 classes (2,073 away from the clock network)
  count as detected because the chain test fails both with every flop starting at 0 and with
  every one at 1 after power-up. Other power-up states were not simulated.
* The STIL has been read back only by the project's own reader (``atpg/stil.py``), which the
  pattern simulation uses. No tester's reader has read it.
* The redundancy proofs take one capture frame and one reset frame. A fault redundant in a
  frame is not shown redundant over several.
* Drop and electromigration are estimates on abstract SRAM views, at the typical and fast
  corners only, and the pads' own supply current in the I/O ring is not analysed.

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout (run route-5) with one functional ECO, run eco-1
(``runs/eco-1.rst``). It fixes erratum T17, in which a link reset just after RMII transmit
raised TX_EN could lose an Ethernet frame, and adds 43 spare-cell kits for later fixes in metal
alone. The figures come from a clean-checkout ``make signoff`` at commit ``f771d90`` and the
release run after it (``runs/release-1.2.rst``).

Changes
~~~~~~~

The fix is a patch to the frozen RTL (``eco/rmii_tx_reset.patch``), and ``make
functional_eco`` applies it to release 1.1's routed database without moving a cell. RMII
transmit brings out bit 1 of its preamble counter, and the transmit reader sets ``started``
only once a new two-flop synchronizer has seen it. The synchronizer is a new crossing from the
reference clock, listed in ``signoff/porthole_eco.toml``. That configuration holds release
1.1's final DEF as the start of its ``[frozen]`` table. The two new flops join core chains 0 and
5, which grow from 1,108 to 1,109 flops. The 43 kits hold 516 cells, six of the kits at the SRAM
pin edges and the rest on a 200 um grid, each cell tied and open, on no clock tree or chain.

Release 1.1's configuration, ``signoff/porthole.toml``, still builds release 1.1 byte for
byte. Its bench now fails the new case ``reset_rmii_window``, which ``signoff/pending`` lists as
release 1.1's erratum, fixed in release 1.2.

The ECO's own targets, which the limits don't hold:

.. list-table::
   :header-rows: 1

   * - ECO target
     - result
     - source
   * - ``frozen``: ports, pins, pin order, outline, placement, clock tree, TopMetal1 and
       TopMetal2 with their vias, against release 1.1's final DEF
     - 11 of 11; cells added 544 (28 for the patch, 516 spares), removed 2, resized 0, moved
       0; nets rerouted 295 as the check counts them
     - release sign-off, ``runs/eco-1.rst``
   * - no mode and corner loses over 20 ps of worst setup or hold slack
     - setup +0.710 ns (release 1.1 +0.710), hold +0.052 ns (+0.052); every scene within 1 ps
     - release sign-off, ``runs/eco-1.rst``
   * - spare kits about every 200 um, one at each SRAM's pin edge, about 1% of the cells
     - 43 kits on a 200 um grid, six at the SRAM pin edges; 516 cells, 6,866 um2 (1.4% of the
       cell area, 2.1% of the cells), 80.2 nW
     - ``runs/eco-1.rst``
   * - drop and EM at both corners within the requirements
     - as in release 1.3's table of targets, beside release 1.1's in ``doc/power.rst``
     - ``make em em-fast power-maps power-maps-fast``

Sign-off
~~~~~~~~

The whole run at ``f771d90`` took 62 minutes. It built release 1.1's layout first, with
route-5's final DEF byte for byte, then eco-1, and ended in SIGNOFF PASS with 30 checks passed
and none open. Every own check of ``make signoff`` passed (15 of 15). The release run of
``signoff/porthole_eco.toml`` then ended in SIGNOFF PASS with 31 checks passed and none open,
``frozen`` 11 of 11 and ``record`` 17 of 17 among them. With that run the chip was signed off at
release 1.2.

.. list-table:: Release 1.2 against release 1.1, release runs (``runs/release-1.2.rst``)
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

Release 1.1
-----------

Release 1.1 is the layout of run route-5 (``runs/route-5.rst``), built from a clean checkout by
``make signoff`` at commit ``5e20dee``. It is the same layout, byte for byte (final DEF sha256
``5f004386377ab70b``), as the first clean build at ``8065f4f``, whose checkout was lost during
its release run. The release run is ``runs/release-1.1.rst``.

Changes
~~~~~~~

Release 1.1 corrects the board model of the six bidirectional lines in the limits, synthesizes
with the cell views that the layout and the sign-off read, and adds supply currents at the fast
corner (design review rows T4, T15 and T16).

Release 1.0 listed ``electrical`` ``capacitance`` on the six bidirectional ports
(``gpio[3:0]``, ``i2c_scl``, ``i2c_sda``) as a fault of the check, in a ``tool:`` row. That was
wrong. The check was right, and the fault was in the limits' board model, which gave those lines
the 5 pF load and the ``sg13g2_buf_4`` driver of every other port, a load that the line's own
board driver cannot drive. The limits now give them a ``sg13g2_buf_16`` and 4 pF, the board
constraints follow in every mode, and the row is gone. The pads' own pins drove 5.29 pF within
their delay tables in release 1.0 and drive 4.29 pF now (``runs/route-5.rst``).

Sign-off
~~~~~~~~

The whole run at ``5e20dee`` ended in SIGNOFF PASS with 29 checks passed and none open, and
every own check of a target passed (12 of 12). The command took 1,926 s. The release run,
``signoff run signoff/porthole.toml --release``, ended in SIGNOFF PASS with 30 checks passed and
none open, ``electrical`` 28 of 28 and ``goals`` 4 of 4 among them, and ``signoff/pending`` was
empty. ``record`` passed 17 of 17 with 24,517 cells, setup slack +0.710 ns, hold slack
+0.052 ns, 60.287 mW and 65,052 timed endpoints. The flow report of route-5 gave +2.163, +4.229
and +3.163 ns setup on the link, ref and pixel clocks at the slow corner, and the cells routed
cover 658,371 um2. With this run the chip was signed off at release 1.1.

Release 1.1 now stands as it was signed off. Its configuration, ``signoff/porthole.toml``,
still builds it byte for byte, and erratum T17 (``reset_rmii_window``) is open on it and fixed
in release 1.2.

Release 1.0
-----------

Release 1.0 is the layout of run route-4 (``runs/route-4.rst``), built from a clean checkout by
``make signoff`` at commit ``450976e``, where the layout's scripts equal those of ``2e19c51``.
It is not signed off.

Changes
~~~~~~~

Against route-3, route-4 places a bond pad in front of every pad cell, splits the TopMetal pad
straps into straps of at most 25 um, gives the I/O supplies their terminals and times the flow
as the sign-off does (design review rows T1, T2, T3 and T5).

Sign-off
~~~~~~~~

The whole run ended in SIGNOFF OPEN after 88 minutes. 28 checks passed, DRC and LVS among them,
and ``electrical`` stayed open on a ``tool:`` row of ``signoff/pending``, the six bidirectional
ports at 5.29 pF against the board driver model's 1.2 pF. Every own check of a target passed.
The release run then gave SIGNOFF FAIL with 29 checks passed, because a release allows no open
item and the ``electrical`` row is one. ``record`` passed 17 of 17. The run took 29 minutes.

.. list-table:: Release 1.0 figures, run route-4 (``runs/route-4.rst``, ``runs/release-1.0.rst``)
   :header-rows: 1

   * - figure
     - route-4
   * - setup slack, func slow; hold slack, fast
     - +1.160 ns; +0.053 ns
   * - link, ref, pixel clocks, flow report, setup at the slow corner
     - +2.375, +4.003, +3.320 ns
   * - cells as the sign-off counts them
     - 24,506
   * - cell area
     - 656,822 um2 of cells and 663,258 um2 of SRAMs
   * - power at the workload, typical corner
     - 60.46 mW (estimate)
   * - supply EM, worst share of the limit
     - 0.31 (estimate)
   * - coverage, mutants
     - lines 97.1%, branches 95.3%; 27 of 30
   * - DRC
     - no marker counted; 1,044 Pad.fR inside the I/O cells, not counted
