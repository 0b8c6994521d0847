release-2.2: seven functional repairs and the SPI bounds, laid out once and signed off
======================================================================================

Release 2.2 is run route-9 (``runs/route-9.rst``), a new layout on release 2.1's die, pads, pad
order, core outline and SRAM rows of RTL with seven functional repairs, and constraints that
bound ``spi_sck`` and ``spi_miso`` from a 10 MHz master's half period. Its stuck-at patterns are
run atpg-5, made inside the whole run below. The configuration is ``signoff/porthole.toml`` with
the crossing reasons of ``signoff/crossings.toml`` brought to the new FIFO resets.

The repairs
-----------

Each fault was found at the chip's ports on release 2.1. Each has a bench run that fails on
release 2.1's RTL and passes on release 2.2's. In the sign-off bench on release 2.1's RTL, the
five entries that hold them failed (12 of 17 items).

.. list-table::
   :header-rows: 1

   * - fault
     - cause and repair
     - run
   * - RMII frames whose CRS_DV toggles over the last bytes were dropped as FCS errors
     - the frame ended on a first di-bit with CRS_DV low; it now ends where CRS_DV is low on the
       second di-bit of a nibble (``psl_rmii_rx``)
     - ``rmii_carrier``
   * - an upstream frame that arrived during the memory test went out on RMII with the march's
       data and a good FCS
     - the upstream writer ran through the march; it now stores, commits and counts nothing
       while BIST_EN is high (``psl_upstream``)
     - ``bist_upstream``
   * - with ``link_clk`` stopped, control packets were counted sent but refused by the full
       link FIFO
     - control took no account of link FIFO room; it now waits for room for its words and the
       cut CRC, and its latency counts from when room returns (``psl_scheduler``)
     - ``link_stop``
   * - a datapath reset could let RMII transmit close a frame with a good FCS over a stale word
     - the FIFO's read side was cleared between REF_CLK edges; every FIFO side now takes the
       other side's reset on its own clock and leaves reset only after seeing the other side in
       reset (``psl_async_fifo``, ``psl_link_fifo``, ``psl_reset_sync``, ``psl_link_egress``)
     - ``reset_transmit`` with ``make fifo-reset-check``
   * - a control packet's GPIO state was one cycle newer than its changed bits
     - the state now comes from the sample that the changes were gathered against
       (``psl_event_sampler``)
     - ``control_changed``
   * - the audio tag repeated after ``audio_en`` was cleared during a pair
     - every committed pair now advances the count (``psl_audio_packetizer``)
     - ``audio_enable``
   * - sequence numbers restarted at 0 after a datapath reset
     - they are cleared only by the chip reset, and a started packet removed by a datapath reset
       uses up its number (``psl_framer``)
     - ``sequence_reset``

The FIFO reset fault does not show in a zero-delay simulation, so ``make fifo-reset-check``
binds ``tb/psl_tb_fifo_reset_check.sv`` into every FIFO. It requires a side reset that comes
from the other domain to fall at an edge of the side's own clock. It passes with 10 such resets
in each of the five FIFOs, and ``make fifo-reset-check-2.1`` requires it to fail on release 2.1's
RTL, which it does with 15 errors.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean checkout of commit
``07b35a8`` with an empty build folder, an empty home folder and the locked limits beside the
checkout, from 20:32 to 23:39 UTC (187 minutes). A second whole run shared the machine for most of that
time. It built release 2.2 from the RTL to the GDS with seal ring and fill. The final DEF
(sha256 ``e8841e0874920250``) is the working folder's route-9 byte for byte, and the STIL has
sha256 ``0ea8cf37e275d694``.

The sign-off ended in SIGNOFF PASS with 29 checks passed, none failed and none open (``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and ``record`` wrote the figures to
``runs/signoff.csv``). Of the 32 own checks, 30 passed and two failed:

* ``test-scripts``: ``No module named pytest``. The checkout's python had no pytest, which
  ``.ci/run`` installs, and the whole run started before a CI run installed it. The same tests
  pass in CI (``make test-scripts``, step 3 of ``make ci``).
* ``redundancy-proofs``: 12 of the 20 known answers of ``tests/cases/redundancy_faults.txt``
  named cells of release 2.1's netlist that the new netlist numbers differently. Commit
  ``13aa981`` names route-9's netlist. On this run's netlist those 20 known answers passed
  (27 s at 4 threads). The drawn proofs did not run here.

A second whole run at ``13aa981``, in a clean checkout of its own, is recorded below as far as it
went.

.. list-table:: Own checks of the whole run at ``07b35a8``
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets on route-9
     - every target met; utilization 52.34%; 8 chains, longest 1,117, none at a blind offset;
       630 fold inputs, none unobserved
   * - shift through every chain, clock trunks, four-state reset check, depth check
     - pass; 2,260 samples of 37 outputs, none unknown
   * - FIFO reset check, and its failing case on release 2.1
     - pass; fails on release 2.1 as it must
   * - routed reports
     - 0 router markers, 0 antenna violations
   * - the generator's own tests, and the generator (run atpg-5)
     - pass; 1,011 patterns, test coverage 99.881%, none aborted
   * - every pattern, the flipped bits, the broken access rule, serial against parallel loads
     - PATTERNS PASS; each flipped bit and the broken rule fail alone
   * - forced faults and unforced
     - FAULTS PASS
   * - 20 SRAM read-data nets at 0 and 1 in the ``bist`` run
     - 40 of 40 end in the BIST fail
   * - a sample of the patterns on SDF, slow and fast corner
     - PATTERNS PASS at both, five read-back patterns among them
   * - read paths, slow corner
     - every port at least +1.242 ns (video, port A)
   * - clock gate enables in every mode
     - 181 of 181; worst setup +3.280 ns (slow), hold +0.284 ns (fast)
   * - registers by clock and their skew
     - 4,851 gated and 1,910 free, 181 gates, 1,306 tree buffers; ``core_clk``'s registers
       0.332 ns at the slow corner, over the tree step's 0.15 ns bound, 0.118 ns at the fast
   * - core power
     - 15.999 mW (total 49.868 less 33.869 in the pads), within release 2.0's goal of 22.492 mW
   * - electromigration and drop, typical and fast corner (estimates)
     - worst ratio 0.251 and 0.280; drop at 1.25 times 0.149% VDD and 0.161% VSS (typical),
       0.149% and 0.160% (fast); fast power 60.631 mW
   * - supply pad currents, hand-off views, each read back
     - written; 46 of 46

Atpg-5
------

.. list-table:: Stuck-at patterns, collapsed classes
   :header-rows: 1

   * - figure
     - atpg-5 (route-9)
     - atpg-4 (route-8)
   * - test coverage, fault coverage
     - 99.881%, 97.400%
     - 99.873%, 97.349%
   * - fault classes (all faults)
     - 144,201 (214,910)
     - 144,591 (216,182)
   * - patterns: chain, capture, read-back, reset; test time
     - 1,011: 2, 949, 53, 7; 45.3 ms
     - 1,009: 2, 941, 58, 8; 45.1 ms
   * - detected: chain test, capture, read-back, reset
     - 51,648, 81,120, 1,502, 6,182
     - 51,714, 81,271, 1,515, 6,258
   * - not detected: shift, blocked by unknowns, aborted
     - 10, 10, 0
     - 15, 10, 1
   * - undetectable: tied, redundant, unused
     - 2,669, 383, 529
     - 2,728, 393, 533
   * - ATPG-untestable: SRAM shadow, protocol
     - 6, 142
     - 6, 147

Figures against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 2.2
     - release 2.1
   * - synthesized cells, placed cells, registers
     - 20,840, 28,340, 6,749
     - 20,667, 28,816
   * - cell area
     - 647,115 um2
     - 647,799 um2
   * - power at the workload, typical corner
     - 49.868 mW (core 15.999)
     - 49.581 mW (core 15.711)
   * - setup and hold WNS
     - +0.738 ns, +0.061 ns
     - +0.443 ns, +0.055 ns
   * - wire length
     - 1,944,072 um
     - 1,941,802 um
   * - timed endpoints, excepted endpoints
     - 65,826, 2,366
     - 65,550, 2,564
   * - clock latency, sign-off skew, port skew, slew
     - 3.40 ns, 0.332 ns, 0.230 ns, 62.7 ps
     - 3.80 ns, 0.294 ns, 0.169 ns, 60.5 ps
   * - lines, branches, mutants, control mutants
     - 97.65%, 95.96%, 28 of 30, 20 of 20
     - 97.60%, 95.88%, 28 of 30, 20 of 20
   * - bench: video packet, control latency, simulation time
     - 106 link cycles, 8 core cycles, 45.0 s
     - 106, 8

The second whole run
--------------------

The same command ran in a clean checkout of ``13aa981`` from 21:57 UTC, beside the first run for
most of its time. It built the same final DEF (``e8841e0874920250``) and the same STIL
(``0ea8cf37e275d694``, test coverage 99.881%). By 23:56 UTC, when this record was written, these
own checks had passed, 19 of 19: the floorplan and scan targets, the target checks' own tests
(with pytest present), the chain shift, the trunks, the four-state reset check, the depth check,
the FIFO reset check and its failing case on release 2.1, the routed reports, the generator's
tests and the generator, every pattern check, the forced and unforced faults, the redundancy
proofs (20 known answers and 563 drawn proofs, none failing) and the 40 read-data faults of the
BIST. The sign-off command had passed 27 checks and was running ``drc``. The rest of that run
(the sign-off's verdict, and the timing, power and view checks after it) is not recorded here.

What was not run
----------------

The release run (``--release``) was not run on release 2.2. The FIFO acknowledge flag's lead
on the write pointer at the other side was not measured on the layout (``runs/route-9.rst``).
``make release-2.0`` and ``make release-1.4`` were not run again.
