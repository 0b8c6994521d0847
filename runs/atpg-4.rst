atpg-4: stuck-at patterns of release 2.1's routed netlist
=========================================================

Run atpg-4 is ``make atpg`` in release 2.1's clean-checkout sign-off run at ``1dd5674``, on the
routed netlist of run route-8 as the flow writes it from the final DEF
(``build/flow/eco/porthole.def``, sha256 21636e31f72defec), with the chains of the scan stage's
record and ``atpg/protocol.toml``, at 8 threads and seed 1. Against atpg-3 the generator models
the six SRAMs over three capture pulses (``atpg/frames.py``) and makes read-back patterns, the
protocol lets the tester drive the bidirectional pins in capture where the chip's driver is off
through the cycle, and an unknown clock pulse leaves a flop unknown. In test mode each SRAM port's
bypass select is ``test_mode`` AND (``scan_en`` OR its select flop), so a pattern chooses per
port whether a capture register takes the fold or the read data. The working folder's run on the
same DEF gave the same STIL byte for byte, and so did the generator of ``c6019bb``, which shares the
model's gate ordering with the unrolled model.

How the patterns were made
--------------------------

The chain test was simulated on the 51,729 classes that can disturb shifting and detected
51,714 of them, 2,614 of these from both power-up values (1,903 on the clock network, 711
elsewhere). Random capture patterns came next (434 kept of 7 blocks), then reset patterns, then
seven rounds of SAT on the one-pulse model. The read-back search then took the 637 classes left
untestable or undetected there on the three-pulse model: 264 cubes in two rounds gave 58
patterns that kept the macros' access rules, and they detected 1,515 classes. A reverse pass over
the 1,315 patterns kept 1,007, and the chain test adds 2.

.. list-table:: Patterns and run time
   :header-rows: 1

   * - item
     - atpg-4
     - atpg-3
   * - patterns (chain test, capture, read-back, reset)
     - 1,009 (2, 941, 58, 8)
     - 1,003 (2, 992, none, 9)
   * - tester cycles, time at 25 MHz
     - 1,126,269, 45.1 ms
     - 1,116,451, 44.7 ms
   * - STIL ``build/atpg/run/porthole.stil``, built and not committed
     - 20,317,764 bytes, sha256
       21738122458e8aa4bbf4d347dd4e29ccfddaae81f9d6e77fec74fb3b98e3357a
     - 20,137,507 bytes, sha256
       747fe0b88ce58d993db9b6aa924c5b0d54d94ffb8f11f9b2712061519aa50c1f
   * - run time at 8 threads
     - 213 s (chain test 70 s, SAT on one pulse about 115 s, read-back search 25 s, reverse pass and STIL about 10 s)
     - 215 s

Faults
------

Stuck-at 0 and 1 on every pin of every logic cell gives 216,182 faults in 144,591 classes, 180
classes fewer than in atpg-3: the 670 tie cells that sharing removed and the 402 tap buffers
leave, the leaf buffers, wider fold and select cells come in.

.. list-table:: Faults by class (collapsed classes, all faults in brackets)
   :header-rows: 1

   * - class
     - reason
     - atpg-4
     - atpg-3
   * - detected
     - chain test
     - 51,714 (66,982)
     - 51,399 (66,670)
   * -
     - capture patterns
     - 81,271 (134,840)
     - 80,421 (134,124)
   * -
     - read-back patterns
     - 1,515 (1,756)
     - none
   * -
     - reset patterns
     - 6,258 (7,619)
     - 6,117 (7,419)
   * - undetectable
     - tied by a tie cell
     - 2,728 (3,192)
     - 3,228 (3,714)
   * -
     - unused
     - 533 (702)
     - 643 (930)
   * -
     - redundant, proved
     - 393 (589)
     - 434 (643)
   * - ATPG-untestable
     - in an SRAM's shadow
     - 6 (24)
     - 1,908 (2,060)
   * -
     - blocked by the protocol
     - 147 (428)
     - 557 (964)
   * - not detected
     - scan enable faults that the chain test can't see
     - 15 (25)
     - 63 (63)
   * -
     - read-back cubes not confirmed by the fault simulation
     - 10 (24)
     - none
   * -
     - aborted by the conflict budget
     - 1 (1)
     - 1 (1)
   * - total
     -
     - 144,591 (216,182)
     - 144,771 (216,588)

.. list-table:: Coverage
   :header-rows: 1

   * - figure
     - target
     - atpg-4, collapsed
     - atpg-4, all
     - atpg-3, collapsed
   * - test coverage (detected over all less undetectable)
     - at least 99.0%
     - 99.873%
     - 99.763%
     - 98.200%
   * - fault coverage (detected over all)
     -
     - 97.349%
     - 97.694%
     - 95.279%
   * - aborted
     - at most 0.1%
     - 1 class (0.001%)
     - 1
     - 1

Test coverage rises 1.67 points and meets the 99.0% target: 140,758 of 140,937 testable classes
are detected, 179 lost. The testable base is 471 classes larger than atpg-3's: the leaf
buffers, the wider fold and the select cells add more classes than leave with the 669 lost
classes of the removed tie cells. The aborted class is ``_21261_/A`` stuck at 0 in the link FIFO, as in
atpg-3.

Lost faults
-----------

.. list-table:: Lost faults by cause (groups of ``lost.txt``, collapsed classes, all faults in brackets)
   :header-rows: 1

   * - cause
     - atpg-4
     - atpg-3
   * - every path ends at an SRAM input pin (``sram inputs``): the SRAM clock buffers, which stay
       out of the fold (R14)
     - 6 (24)
     - 882 (956)
   * - sites that the held pins keep at the stuck value (``held constant``): the ``test_mode``
       tree to the 12 AND gates and the held clocks' trees
     - 80 (228)
     - 470 (734)
   * - SRAM read data at the muxes' ``A0`` (``sram outputs``)
     - 0
     - 640 (644)
   * - a test needs a known SRAM read value (``sram data``)
     - 0
     - 386 (460)
   * - functional inputs of the test-mode clock and reset selects (``held``)
     - 65 (198)
     - 65 (168)
   * - read-back cubes that the fault simulation did not confirm (``xblocked``)
     - 10 (24)
     - none
   * - scan path sites that the chain test leaves (``shift other``), scan enables behind their
       data source (``shift equal data``) or with unknown data in shift (``shift unknown data``)
     - 15 (25)
     - 63 (63)
   * - bidirectional pins that the tester never drives (``bidirectional``)
     - 0
     - 20 (60)
   * - blocked by two constraints at once (``combined``), aborted
     - 3 (3)
     - 3 (3)
   * - redundant logic (``redundant``)
     - 393 (589)
     - 434 (643)

The lost classes other than the redundant ones number 179 against 2,529. The BIST data trees'
buffers are detected: every leaf net of the BIST write data is a fold input on its own bit
(R18).

Checks
------

.. list-table:: Checks of the patterns in release 2.1's sign-off run
   :header-rows: 1

   * - check
     - result
   * - the generator's own tests (``make test-atpg``)
     - 116 passed, the SRAM model's cases among them: a word written and read back, a word not
       written, both ports on one address, a BIST_EN edge at the last shift edge and between
       pulses, the select taking the fold, a wrong model that makes a pattern fail, and the
       bidirectional drive
   * - every pattern through the chains of the routed netlist with the kit's cell and SRAM
       models (``make pattern-sim``)
     - PATTERNS PASS: 2 chain test patterns, 13,472 bits; 941 capture patterns, 6,286,688 bits;
       8 reset patterns, 53,888 bits; 58 read-back patterns, 385,304 bits; none wrong, no access
       rule broken on an SRAM that a pattern relies on; 105 s at 4 jobs
   * - one expected bit flipped in a copy of the STIL (``make pattern-sim-flip``)
     - pattern 5 (capture) fails at chain 0 cell 0 alone, and read-back pattern 951 at chain 0
       cell 233 alone, as they must
   * - read-back pattern 951 with ``u_mbist.bist_en`` loaded 0 after its neighbour's 1
       (``make pattern-sim-access``)
     - fails alone at the access monitor: ports A and B of the audio and up_eth SRAMs access next
       to a BIST_EN edge at the first capture pulse
   * - ten patterns loaded serially and in parallel (``make pattern-sim-parallel``)
     - the loads agree
   * - 200 detected faults and 20 more that read-back patterns detect, drawn with seed 1 and
       forced on their pins (``make pattern-faults``)
     - FAULTS PASS: 121 capture, 71 chain test, 23 read-back and 5 reset faults all fail where
       the generator says
   * - the same faults without their forces (``make pattern-faults-unforced``)
     - none fails, as none must
   * - redundancy proofs with the equivalence checker (``make redundancy-proofs``)
     - the 20 known answers hold; all 589 redundant faults (393 classes) proved equal in the
       capture and the reset frame, with their detected controls (591 proofs), 64 s at 8 threads
   * - a sample on SDF at 25 MHz from the sign-off's parasitics (``make pattern-sdf``): the chain
       test, five capture patterns from 2 to 760, reset pattern 131 and five read-back patterns
       from 951 to 997
     - PATTERNS PASS at the slow and at the fast corner, 86,873 bits each, none wrong and no
       timing check violated; the latest output change came 8.92 ns (slow) and 3.62 ns (fast)
       after a clock edge
   * - 20 DOUT nets held at 0 and at 1 in the ``bist`` run (``make bist-dout``)
     - 40 of 40 end in the BIST fail, the run with nothing forced passes

The working folder's first run on route-8, before ``1dd5674``, failed ``make pattern-sim`` in four
read-back patterns: the I2C monitor's registers, behind a clock gate whose enable the undriven I2C
pins leave unknown, were expected known where their data equalled their state, and the kit's
models read them unknown. The generator now takes an unknown clock pulse as leaving the flop
unknown. The same run's monitor failed 21 read-back patterns on both ports of an SRAM at one
address at the last shift edge, where every word is still unknown to the patterns; the monitor
now judges accesses from the first capture pulse on, with BIST_EN at the last shift edge still
counted.

What was not checked
--------------------

Runs at another thread count were not compared. As before, 2,614 chain-test classes count as
detected from the all-0 and all-1 power-up states only (711 away from the clock network), the
STIL was read back only by the project's own reader, the redundancy proofs take one capture and
one reset frame, not the three pulses of a read-back pattern, and transition-delay patterns are
not made. The read-back patterns' access rules are checked on the kit's SRAM models with the
project's own monitor, not on the macros themselves.
