atpg-2: stuck-at patterns of release 1.4's routed netlist
=========================================================

Run atpg-2 is ``make atpg`` inside the clean-checkout ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` at commit 1c9af4a (``runs/release-1.4.rst``), on the routed netlist of run eco-2
as the sign-off writes it from the final DEF, with the chain record of eco-1 (the bypass adds no
flop) and the same ``atpg/protocol.toml`` as run atpg-1, at 8 threads and seed 1. The generator
is the project's own (``atpg/``), unchanged since atpg-1. In test mode ``test_mode`` is held
high, so every bypass mux passes its fold bit to the capture register and the SRAM read data
play no part in capture.

How the patterns were made
--------------------------

The generator works as in atpg-1. The chain test, patterns 0 and 1, was simulated on the 51,220
classes that can disturb shifting and detected 51,184 of them, 3,910 of these from both power-up
values (1,821 on the clock network, 2,089 elsewhere). Random capture patterns came next (490
kept of 8 blocks), then reset patterns, then the rounds of SAT. A reverse pass over the 1,272
patterns kept 971, and the chain test adds 2.

.. list-table:: Patterns and run time
   :header-rows: 1

   * - item
     - atpg-2
     - atpg-1
   * - patterns (chain test, capture, reset)
     - 973 (2, 964, 7)
     - 991 (2, 980, 9)
   * - tester cycles, time at 25 MHz
     - 1,081,143, 43.2 ms
     - 1,101,123, 44.0 ms
   * - STIL ``build/atpg/run/porthole.stil``, built and not committed
     - 19,515,828 bytes, sha256
       3fdec24c0ccccbba4f2f1f6695a7b9a7ee5278000352d59ae6d56bfed8256465
     - 19,867,338 bytes, sha256 32da35bd...bd67eeac
   * - run time at 8 threads
     - 172 s (model and faults 6 s, chain test 53 s, random and reset under 1 s, SAT 107 s,
       reverse pass 1 s, STIL and fault list 6 s)
     - 280 s

Runs of the generator at 4 and at 8 threads on the same netlist wrote the same STIL byte for
byte.

Faults
------

Stuck-at 0 and 1 on every pin of every logic cell gives 241,378 faults in 156,736 classes, 4,316
and 3,016 more than in atpg-1 from the 642 cells of the bypass.

.. list-table:: Faults by class (collapsed classes, all faults in brackets)
   :header-rows: 1

   * - class
     - reason
     - atpg-2
     - atpg-1
   * - detected
     - chain test
     - 51,184 (66,365)
     - 50,778 (65,871)
   * -
     - capture patterns
     - 91,523 (158,096)
     - 87,941 (151,440)
   * -
     - reset patterns
     - 6,158 (7,411)
     - 6,158 (7,411)
   * - undetectable
     - tied by a tie cell
     - 3,836 (4,514)
     - 3,836 (4,514)
   * -
     - unused
     - 1,260 (1,610)
     - 1,260 (1,610)
   * -
     - redundant, proved
     - 379 (567)
     - 369 (547)
   * - ATPG-untestable
     - in an SRAM's shadow
     - 1,837 (1,920)
     - 2,792 (4,732)
   * -
     - blocked by the protocol
     - 523 (856)
     - 145 (404)
   * - not detected
     - scan enable faults that the chain test can't see
     - 36 (39)
     - 441 (533)
   * -
     - aborted, never targeted
     - 0
     - 0
   * - total
     -
     - 156,736 (241,378)
     - 153,720 (237,062)

.. list-table:: Coverage
   :header-rows: 1

   * - figure
     - target
     - atpg-2, collapsed
     - atpg-2, all
     - atpg-1, collapsed
   * - test coverage (detected over all less undetectable)
     - at least 99.0%
     - 98.416%
     - 98.801%
     - 97.721%
   * - fault coverage (detected over all)
     -
     - 94.978%
     - 96.062%
     - 94.247%
   * - aborted
     - at most 0.1%
     - 0
     - 0
     - 0

Test coverage rises 0.70 points and misses the 99.0% target by 0.58 points. The bypass recovers
what the plan expected of it, and the estimate of the plan was wrong on two counts (below).

Lost faults
-----------

.. list-table:: Lost faults by cause (collapsed classes, all faults in brackets)
   :header-rows: 1

   * - cause (group of ``lost.txt``)
     - atpg-2
     - atpg-1
     - change that would recover them (model estimate of the coverage)
   * - SRAM input side: every path ends at an SRAM input pin (``sram inputs``)
     - 830 (848): 812 tie cells of the tied pins (bit masks, ``DLY``, ``B_DIN``), 18 on the
       SRAM clock buffers
     - 1,780 (3,664)
     - an observation of these pins too; 98.965%
   * - SRAM read data: the DOUT nets, now the muxes' ``A0`` (``sram outputs``)
     - 640 (640)
     - 640 (640)
     - none in scan test; the memory BIST (below)
   * - a test needs a known SRAM read value (``sram data``): the muxes' selects and the
       ``test_mode`` tree stuck at 0, which select the read data
     - 367 (432)
     - 372 (428)
     - none while the SRAMs are black boxes; 98.659% if the read data were known
   * - sites that the held pins keep at the stuck value (``held constant``): the muxes'
       selects and the ``test_mode`` tree stuck at 1, and atpg-1's trees of the held pins
     - 428 (628)
     - 60 (196)
     - none for scan test; a stuck-at 1 on a select takes the fold in function and in the
       memory test too
   * - functional inputs of the test-mode clock and reset selects (``held``)
     - 63 (142)
     - 63 (142)
     - a test point on those inputs; 98.458%
   * - bidirectional pins that the tester never drives (``bidirectional``)
     - 20 (64)
     - 20 (64)
     - a protocol that drives them in capture where the chip does not; 98.429%
   * - scan enable stuck at 0 on a register whose data read unknown in shift (``shift unknown
       data``) and scan enable buffers the chain test leaves undetected (``shift other``)
     - 6 (9)
     - 411 (503)
     - recovered by the bypass
   * - scan enable stuck at 0 on a register stitched right behind the register that feeds it
       (``shift equal data``)
     - 30 (30)
     - 30 (30)
     - stitching such registers apart
   * - blocked by two constraints at once (``combined``)
     - 12 (22)
     - 2 (2)
     - none
   * - redundant logic (``redundant``)
     - 379 (567)
     - 369 (547)
     - none needed

The bypass recovered 950 input-side classes, the 372 that needed a known read value and 405
scan-enable classes that the chain test now sees. Its own cells bring 3,014 classes: 2,260
detected, 10 redundant (a mux's fold input stuck at 0 where the fold bit is constant in capture)
and 744 ATPG-untestable, which are the 320 selects and the 47 ``test_mode`` tree buffers stuck
at 0 (367) and at 1 (367) and 10 mux outputs blocked by two constraints.

The plan (design review row R10) expected 99.1%. It counted the tied pins' 812 tie cells among
the input-side classes that the bypass recovers, although the fold leaves tied pins out by
design, and it took about 92 untestable classes on the ``test_mode`` tree where the 320 selects
alone give 640: each select pin is a fanout branch of the tree, a class of its own, and both of
its stuck values are untestable. These two account for the whole shortfall. Driving the
bidirectional pins in capture (T20), the change that needs no layout, would give 98.429% in the
model, and was not made for that reason. Observing the SRAM inputs that the fold leaves out, a test point on
the clock and reset selects and driving the bidirectional pins would together give about 99.02%
(the model's estimates, added); the 734
select classes stay untestable in any scan protocol while the SRAMs are black boxes. These are
listed for a later release in ``signoff/pending`` and the design review.

The memory BIST and the read data
---------------------------------

The 640 DOUT-net classes count as covered by the memory BIST only as far as a run shows it.
``make bist-dout`` (an own check of ``make signoff``) draws 20 DOUT nets with seed 1, first one
of each macro and port and then the rest at random, so that both ports and all three macro
types are in the sample. It holds each net at 0 and then at 1 during the memory test of the
bench's ``bist`` run on the final netlist, and each of the 40 runs must end with the BIST's fail
on ``gpio[3:2]``, while a run with nothing forced must pass.

.. list-table:: DOUT nets held stuck in the bist run, seed 1 (``build/bist_dout/table.txt`` of the clean-checkout run)
   :header-rows: 1

   * - memory (type), port
     - bits
     - runs at 0 and at 1
     - result
   * - audio (256x32), A
     - 1, 8
     - 4
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - audio (256x32), B
     - 4, 22
     - 4
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - control (256x16), A
     - 8
     - 2
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - control (256x16), B
     - 3
     - 2
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - eth (512x32), A
     - 25, 31
     - 4
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - eth (512x32), B
     - 13, 28
     - 4
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - up_control (256x16), A
     - 15
     - 2
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - up_control (256x16), B
     - 12
     - 2
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - up_eth (512x32), A
     - 13, 16
     - 4
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - up_eth (512x32), B
     - 6, 7, 14
     - 6
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - video (512x32), A
     - 31
     - 2
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - video (512x32), B
     - 1, 26
     - 4
     - every run ends with ``gpio[3:2]`` = 01, BIST fail
   * - none forced (control)
     -
     - 1
     - ``gpio[3:2]`` = 10, BIST pass

The 41 runs took 107 s, 4 side by side, from one build of the simulation.

The rest of the 320 nets rest on March C- reading every bit of both ports at 0 and at 1 through
the same capture registers. A run of all 320 nets on release 1.2's netlist failed the BIST for
each of the 640 forced values (913 s at 8 jobs). A net is held only while its port's BIST enable
is high, as the bench's own ``bist_fault`` holds its stuck bit; what a stuck net does to traffic
is not shown. The 367 select classes held at 1 would put the fold on the capture registers in
the memory test as well, which the March reads would see; no run shows it.

Checks
------

.. list-table:: Checks of the patterns, clean-checkout make signoff at 1c9af4a
   :header-rows: 1

   * - check
     - result
   * - the generator's own tests (``make test-atpg``)
     - 89 passed in 35 s, the planted fault-simulator error among them
   * - every pattern through the chains of the routed netlist with the kit's cell models
       (``make pattern-sim``)
     - PATTERNS PASS: 2 chain test patterns, 13,424 bits; 964 capture patterns, 6,494,486
       bits; 7 reset patterns, 46,984 bits; none wrong
   * - one expected bit of pattern 5 flipped in a copy of the STIL (``make
       pattern-sim-flip``)
     - fails at chain 0 cell 0 alone, as it must
   * - ten patterns loaded serially and in parallel, and the rest in parallel (``make
       pattern-sim-parallel``)
     - 67,334 known bits of the ten compared, none differs; the other 963 pass
   * - 200 detected faults drawn with seed 1 and forced on their pins (``make
       pattern-faults``)
     - FAULTS PASS: 128 capture, 64 chain test and 8 reset faults all fail where the
       generator says, 193 at exactly its points and 7 from both power-up values
   * - the same 200 faults without their forces (``make pattern-faults-unforced``)
     - none fails, as none must
   * - redundancy proofs with the equivalence checker (``make redundancy-proofs``)
     - the 20 known answers hold; all 567 redundant faults (379 classes) proved equal in the
       capture and the reset frame, and both detected controls differ, 44 s at 8 threads
   * - a sample on SDF at 25 MHz (``make pattern-sdf``) from the sign-off's parasitics: the
       chain test, five capture patterns from 2 to 779 and reset pattern 192
     - PATTERNS PASS at the slow and at the fast corner, 53,830 bits each, none wrong and no
       timing check violated; the latest output change came 8.74 ns (slow) and 3.51 ns (fast)
       after a clock edge
   * - 20 DOUT nets held at 0 and at 1 in the ``bist`` run (``make bist-dout``)
     - 40 of 40 end in the BIST fail, the run with nothing forced passes

What was not checked
--------------------

As in atpg-1: 2,089 chain-test classes away from the clock network count as detected from the
all-0 and all-1 power-up states only; the STIL was read back only by the project's own reader;
the redundancy proofs take one capture and one reset frame; transition-delay patterns are not
made.
