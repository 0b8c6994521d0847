atpg-3: stuck-at patterns of release 2.0's routed netlist
=========================================================

Run atpg-3 is ``make atpg`` in release 2.0's sign-off run, on the routed netlist of run route-6
as the flow writes it from the final DEF (``build/flow/eco/porthole.def``, sha256
4d0db03dbf872cf7), with the chains of the scan stage's record
(``build/flow/scan_stitch/scan_chains.json``) and the same ``atpg/protocol.toml`` as runs atpg-1
and atpg-2, at 8 threads and seed 1. The generator (``atpg/``) is unchanged since atpg-2. In
test mode ``test_mode`` is held high, so every bypass mux passes its fold bit to its capture
register, and ``scan_en`` opens every clock gate in shift.

How the patterns were made
--------------------------

The chain test, patterns 0 and 1, was simulated on the 51,462 classes that can disturb shifting
and detected 51,399 of them, 2,390 of these from both power-up values (1,914 on the clock network,
476 elsewhere). Random capture patterns came next (433 kept of 7 blocks), then reset patterns,
then six rounds of SAT. A reverse pass over the 1,277 patterns kept 1,001, and the chain test adds
2.

.. list-table:: Patterns and run time
   :header-rows: 1

   * - item
     - atpg-3
     - atpg-2
   * - patterns (chain test, capture, reset)
     - 1,003 (2, 992, 9)
     - 973 (2, 964, 7)
   * - tester cycles, time at 25 MHz
     - 1,116,451, 44.7 ms
     - 1,081,143, 43.2 ms
   * - STIL ``build/atpg/run/porthole.stil``, built and not committed
     - 20,137,507 bytes, sha256
       747fe0b88ce58d993db9b6aa924c5b0d54d94ffb8f11f9b2712061519aa50c1f
     - 19,515,828 bytes, sha256
       3fdec24c0ccccbba4f2f1f6695a7b9a7ee5278000352d59ae6d56bfed8256465
   * - run time at 8 threads
     - 215 s (model and faults 7 s, chain test 72 s, random and reset under 1 s, SAT 129 s,
       reverse pass under 1 s, STIL and fault list 6 s)
     - 172 s

The longest chain holds 1,111 flops against 1,109, which with the 30 more patterns gives the
longer test.

Faults
------

Stuck-at 0 and 1 on every pin of every logic cell gives 216,588 faults in 144,771 classes, 24,790
faults and 11,965 classes fewer than in atpg-2. Most of the difference is the hold logic that
the gated banks no longer need.

.. list-table:: Faults by class (collapsed classes, all faults in brackets)
   :header-rows: 1

   * - class
     - reason
     - atpg-3
     - atpg-2
   * - detected
     - chain test
     - 51,399 (66,670)
     - 51,184 (66,365)
   * -
     - capture patterns
     - 80,421 (134,124)
     - 91,523 (158,096)
   * -
     - reset patterns
     - 6,117 (7,419)
     - 6,158 (7,411)
   * - undetectable
     - tied by a tie cell
     - 3,228 (3,714)
     - 3,836 (4,514)
   * -
     - unused
     - 643 (930)
     - 1,260 (1,610)
   * -
     - redundant, proved
     - 434 (643)
     - 379 (567)
   * - ATPG-untestable
     - in an SRAM's shadow
     - 1,908 (2,060)
     - 1,837 (1,920)
   * -
     - blocked by the protocol
     - 557 (964)
     - 523 (856)
   * - not detected
     - scan enable faults that the chain test can't see
     - 63 (63)
     - 36 (39)
   * -
     - aborted by the conflict budget
     - 1 (1)
     - 0
   * - total
     -
     - 144,771 (216,588)
     - 156,736 (241,378)

.. list-table:: Coverage
   :header-rows: 1

   * - figure
     - target
     - atpg-3, collapsed
     - atpg-3, all
     - atpg-2, collapsed
   * - test coverage (detected over all less undetectable)
     - at least 99.0%
     - 98.200%
     - 98.539%
     - 98.416%
   * - fault coverage (detected over all)
     -
     - 95.279%
     - 96.133%
     - 94.978%
   * - aborted
     - at most 0.1%
     - 1 class (0.001%)
     - 1
     - 0

Test coverage falls 0.22 points and misses the 99.0% target by 0.80 points. The target stays
listed in ``signoff/pending``. The one aborted class is ``_21261_/A`` stuck at 0 in the link
FIFO.

Lost faults
-----------

.. list-table:: Lost faults by cause (groups of ``lost.txt``, collapsed classes, all faults in brackets)
   :header-rows: 1

   * - cause
     - atpg-3
     - atpg-2
     - change that would recover them (model estimate of atpg-3's coverage)
   * - every path ends at an SRAM input pin (``sram inputs``)
     - 882 (956)
     - 830 (848)
     - an observation of these pins; 98.827%
   * - sites that the held pins keep at the stuck value (``held constant``)
     - 470 (734)
     - 428 (628)
     - none for scan test
   * - SRAM read data, the muxes' ``A0`` (``sram outputs``)
     - 640 (644)
     - 640 (640)
     - none in scan test; the memory BIST
   * - redundant logic (``redundant``)
     - 434 (643)
     - 379 (567)
     - none needed
   * - a test needs a known SRAM read value (``sram data``)
     - 386 (460)
     - 367 (432)
     - none while the SRAMs are black boxes; 98.474% if the read data were known
   * - functional inputs of the test-mode clock and reset selects (``held``)
     - 65 (168)
     - 63 (142)
     - a test point on those inputs; 98.246%
   * - scan enable stuck at 0 on a register stitched right behind the register that feeds it
       (``shift equal data``)
     - 62 (62)
     - 30 (30)
     - stitching such registers apart
   * - bidirectional pins that the tester never drives (``bidirectional``)
     - 20 (60)
     - 20 (64)
     - driving them in capture; 98.214%
   * - blocked by two constraints at once (``combined``)
     - 2 (2)
     - 12 (22)
     - none
   * - aborted (``aborted``)
     - 1 (1)
     - 0
     - a larger conflict budget
   * - scan enable of a register whose data read unknown in shift (``shift unknown data``) and
       scan path sites that the chain test leaves (``shift other``)
     - 1 (1)
     - 6 (9)
     - none found

The lost classes other than the redundant ones number 2,529 against 2,396.

Causes of the drop
------------------

Three changes of release 2.0 account for the fall from 98.416%. The figures come from
``build/atpg/run/faults.csv`` and the routed netlist, beside the same files of release 1.4's
rebuild (``build/release-1.4``).

The gated banks lose their hold logic, so the testable classes (all less the undetectable) fall
from 151,261 to 140,466, nearly all of them detected ones. On that smaller base atpg-2's 2,396 lost
classes alone would give 98.294%, which is 0.12 points of the drop. The gated capture
registers add no lost class: every fault on the 12 capture gates, their read-enable registers
and the 320 capture registers is detected or tied. The
scan enables of 32 more gated registers (descriptor entries, video FIFO words, event snapshot and
descriptor, frame list) are lost as ``shift equal data``, since such a register now takes its
data straight from the register that the chain puts in front of it.

The ``test_mode`` tree is built by placement repair. In release 1.4 the bypass ECO laid its own
tree, and from the pad to its 355 loads (the 320 mux selects among them) it held 112 buffers and
inverters. In release 2.0 the scan step adds the muxes before placement, and repair under the
fanout limit of 8 builds a tree of 165. A stuck-at value on a tree buffer either selects the
unknown read data (``sram data``) or equals the held value (``held constant``), so the tree's
lost classes rise from 116 (47 and 69) to 177 (66 and 111), 61 more.

The BIST write data (``u_mbist.data_out``, one register of the March) drives the BIST data pins
of every SRAM. The fold table is written by the scan step, when this is one net, and names one
macro pin of each port for it. Placement repair then splits it into a tree of 198 buffers (40
in release 1.4, where the fold was added after routing and tapped the nets as repair had left
them), and the fold
observes the tree only at the recorded pins. The 26 buffers that drive other pins alone lose
both stuck values, 52 classes, all of the rise in ``sram inputs``.

These give 145 more lost classes. The remaining groups move by 12 fewer, mostly the bypass
mux outputs that were ``combined`` in atpg-2 and are now detected.

The memory BIST and the read data
---------------------------------

The 640 DOUT-net classes rest on the memory BIST as in atpg-2. ``make bist-dout`` drew 20 DOUT
nets with seed 1 over all six SRAMs, both ports and all three types, held each at 0 and at 1
during the memory test of the bench's ``bist`` run on the final netlist, and every one of the 40
runs ended with ``gpio[3:2]`` = 01 (BIST fail), while the run with nothing forced ended with 10
(pass). The 41 runs took 106 s, 4 side by side.

Checks
------

.. list-table:: Checks of the patterns in release 2.0's sign-off run
   :header-rows: 1

   * - check
     - result
   * - every pattern through the chains of the routed netlist with the kit's cell models
       (``make pattern-sim``)
     - PATTERNS PASS: 2 chain test patterns, 13,448 bits; 992 capture patterns, 6,695,278
       bits; 9 reset patterns, 60,516 bits; none wrong, 121 s at 4 jobs
   * - one expected bit of pattern 5 flipped in a copy of the STIL (``make
       pattern-sim-flip``)
     - fails at chain 0 cell 0 alone, as it must
   * - ten patterns loaded serially and in parallel, and the rest in parallel (``make
       pattern-sim-parallel``)
     - 67,446 known bits of the ten compared, none differs; the other 993 pass
   * - 200 detected faults drawn with seed 1 and forced on their pins (``make
       pattern-faults``)
     - FAULTS PASS: 116 capture, 76 chain test and 8 reset faults all fail where the
       generator says, 196 at exactly its points and 4 from either power-up value
   * - the same 200 faults without their forces (``make pattern-faults-unforced``)
     - none fails, as none must
   * - redundancy proofs with the equivalence checker (``make redundancy-proofs``)
     - the 20 known answers hold; all 643 redundant faults (434 classes) proved equal in the
       capture and the reset frame, and both detected controls differ, 98 s at 4 threads
   * - a sample on SDF at 25 MHz (``make pattern-sdf``) from the sign-off's parasitics: the
       chain test, five capture patterns from 2 to 802 and reset pattern 159
     - PATTERNS PASS at the slow and at the fast corner, 53,926 bits each, none wrong and no
       timing check violated; the latest output change came 8.75 ns (slow) and 3.51 ns (fast)
       after a clock edge
   * - 20 DOUT nets held at 0 and at 1 in the ``bist`` run (``make bist-dout``)
     - 40 of 40 end in the BIST fail, the run with nothing forced passes

The first run of ``make redundancy-proofs`` on this netlist failed in 8 s, because its known
answers still named cells of release 1.2's netlist. They now name the ``link_txd[0]`` test mux
(``_14270_``) and nine redundant faults of this run's list, and the run above passed.

What was not checked
--------------------

``make test-atpg`` was not run again, since the generator is unchanged since atpg-2, where its 89
tests passed. Runs at another thread count were not compared, and the STIL of the clean-checkout
sign-off run was not compared with the hash above when this record was written. As in atpg-2:
2,390 chain-test classes count as detected from the all-0 and all-1 power-up states only (476
away from the clock network), the STIL was read back only by the project's own reader, the
redundancy proofs take one capture and one reset frame, and transition-delay patterns are not
made. None of the changes listed above was tried, so the model's estimates are untested.
