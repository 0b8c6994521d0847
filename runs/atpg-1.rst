atpg-1: stuck-at patterns of release 1.2's routed netlist
=========================================================

Run atpg-1 is ``make atpg`` inside the clean-checkout ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` at commit bb3a27c (``runs/release-1.3.rst``), on the routed netlist of run eco-1
as the sign-off writes it from the final DEF (sha256 4a18fc510c171478), with the chain record of
the ECO stage and ``atpg/protocol.toml``, at 8 threads and seed 1. The generator is the
project's own (``atpg/``): a Python front end that reads the netlist, the platform's Liberty
functions, the chains and the protocol, a three-valued fault simulator in C++ that takes 64
patterns or machines a word, and python-sat (CaDiCaL) on each remaining fault's cone.

How the patterns were made
--------------------------

The capture frame is combinational in the loaded state and the free inputs. A clock net carries
a pulse when a rising edge of ``core_clk`` reaches it, through the inverter trees, the test-mode
clock muxes and the clock gates, whose enable is their GATE or scan enable; a stuck clock net
gives no pulse. A flop's next state is its Liberty ff group under that pulse, and the SRAM read
data and the undriven bidirectional pins read unknown.

The chain test, patterns 0 and 1, was simulated cycle by cycle on every fault that can disturb
shifting (51,219 classes). It detected 50,778 of them. Of these, 3,894 show their failure only
when the flops that the fault stops start from a known value, because the others read unknown
after power-up; they count as detected where the chain test fails both with every flop starting
at 0 and with every one at 1 (1,821 classes on the clock network, 2,073 elsewhere, most of them
scan enables of registers that then hold their value). Random capture patterns came next (490
kept of 8 blocks), then reset patterns, then six rounds of SAT with the care bits of several
faults merged into one pattern and the rest filled at random. A reverse pass over the 1,293
patterns kept 989, and the chain test adds 2.

.. list-table:: Patterns and run time
   :header-rows: 1

   * - item
     - atpg-1
   * - patterns (chain test, capture, reset)
     - 991 (2, 980, 9)
   * - tester cycles, time at 25 MHz
     - 1,101,123, 44.0 ms
   * - STIL ``build/atpg/run/porthole.stil``, built and not committed
     - 19,867,338 bytes, sha256
       32da35bdebbbeac9e26e01fbd1f434a0892e809e00b3709c2b241729bd67eeac
   * - run time at 8 threads
     - 280 s (model and faults 7 s, chain test 89 s, random and reset 1 s, SAT 170 s, reverse
       pass 1 s, STIL and fault list 11 s); 229 s in the run at a3b77f0

Earlier runs of the generator at 4 and at 8 threads, the builds in the working folder and an
earlier clean-checkout ``make signoff`` at commit a3b77f0 wrote the same STIL byte for byte. In
that earlier run the generator ran again before each pattern check, because the run folder's
stamp got a newer time than its results; bb3a27c mends that, and in this run the generator ran
once and every check read its STIL.

Faults
------

Stuck-at 0 and 1 on every pin of every logic cell gives 237,062 faults in 153,720 classes. Left
out and counted are 88,050 fill cells, 202 pad-ring fillers, 4 corner cells, 90 bond pads, 19
antenna diodes, 18 supply pads and the pins of the 6 SRAMs.

.. list-table:: Faults by class, run atpg-1
   :header-rows: 1

   * - class
     - reason
     - collapsed
     - all
   * - detected
     - chain test
     - 50,778
     - 65,871
   * -
     - capture patterns
     - 87,941
     - 151,440
   * -
     - reset patterns
     - 6,158
     - 7,411
   * - undetectable
     - tied by a tie cell
     - 3,836
     - 4,514
   * -
     - unused, no load on any path to a strobe or scan cell
     - 1,260
     - 1,610
   * -
     - redundant, proved
     - 369
     - 547
   * - ATPG-untestable
     - in an SRAM's shadow
     - 2,792
     - 4,732
   * -
     - blocked by the protocol
     - 145
     - 404
   * - not detected
     - scan enable faults that the chain test can't see
     - 441
     - 533
   * -
     - aborted, never targeted
     - 0
     - 0
   * - total
     -
     - 153,720
     - 237,062

.. list-table:: Coverage, run atpg-1
   :header-rows: 1

   * - figure
     - target
     - collapsed
     - all
   * - test coverage (detected over all less undetectable)
     - at least 98%
     - 97.721%
     - 97.539%
   * - fault coverage (detected over all)
     -
     - 94.247%
     - 94.795%
   * - aborted
     - at most 0.1%
     - 0
     - 0

By top-level unit, on all faults, the downstream path reaches 99.57% test coverage, the link
FIFO 99.89%, link egress 99.64%, the registers 99.69%, upstream 98.25%, video ingress 98.71%,
Ethernet ingress 97.94%, event ingress 97.47% and audio ingress 95.10%. The memory BIST
reaches 85.50% and the six SRAM wrappers 53% to 55%, since their logic feeds or reads the SRAMs.
The clock and reset unit reaches 76.71%, as the held clocks and ``test_mode`` keep much of it
constant. ``build/atpg/run/summary.json`` has every unit's counts.

Lost faults
-----------

Test coverage falls 0.28 points short of 98%, and the structure is the cause: the SRAMs are
black boxes to the patterns. ``lost.txt`` in the run folder groups every ATPG-untestable, not
detected and redundant fault by its cause in the design.

.. list-table:: Lost faults by cause, run atpg-1 (collapsed classes, all faults in brackets)
   :header-rows: 1

   * - cause
     - faults
     - change that would recover them
     - recovered (model estimate)
   * - SRAM input side: every path ends at an SRAM input pin
     - 1,780 (3,664)
     - observation of the SRAM inputs in test mode
     - all; test coverage 98.92%
   * - SRAM output side: the site takes its value only from SRAM read data
     - 640 (640)
     - a test-mode bypass that gives the read-data registers a known value
     - all; 98.15%
   * - a test needs a known SRAM read value
     - 372 (428)
     - the same bypass
     - all; 97.97%
   * - scan enable stuck at 0 on a register whose functional data read unknown in shift: the
       SRAM read-data registers and the synchronizers of the bidirectional pins
     - 323 (323)
     - the same bypass, for the SRAM part
     - up to 323, not checked
   * - scan enable buffers stuck at 0 that the chain test leaves undetected; 55 classes feed
       SRAM read-data registers, 33 were not traced further
     - 88 (180)
     - the same bypass, for the SRAM part
     - not estimated
   * - sites that the held pins keep at the stuck value (``test_mode`` tree, trees of the held
       clocks)
     - 60 (196)
     - none for scan test; a functional test covers them
     - not estimated
   * - functional inputs of the test-mode clock and reset selects
     - 63 (142)
     - a test point on those inputs
     - all; 97.76%
   * - bidirectional pins that the tester never drives
     - 20 (64)
     - a protocol that drives them in capture where the chip does not
     - all; 97.74%
   * - scan enable stuck at 0 on a register stitched right behind the register that feeds it
     - 30 (30)
     - stitching such registers apart
     - up to 30, not checked
   * - blocked by two constraints at once
     - 2 (2)
     - two of the changes above together
     - none
   * - redundant logic
     - 369 (547)
     - none needed
     - none

With the SRAM inputs observed and the read-data registers given known values, the model finds a
test for all 2,792 SRAM-shadow classes, which would give 99.60% test coverage. No layout changes
in release 1.3; the design review lists these causes as T18 to T21.

Checks
------

The checks of the patterns ran as own checks of the same ``make signoff``.

.. list-table:: Checks of the patterns, clean-checkout make signoff at bb3a27c
   :header-rows: 1

   * - check
     - result
   * - the generator's own tests (``make test-atpg``)
     - 89 passed in 45 s, the planted fault-simulator error among them, where the known-answer
       tests must fail
   * - every pattern through the chains of the routed netlist with the kit's cell models
       (``make pattern-sim``), in four parts side by side, each from test setup
     - PATTERNS PASS: 2 chain test patterns, 13,424 bits; 980 capture patterns, 6,288,714
       bits; 9 reset patterns, 60,408 bits; none wrong
   * - one expected bit of pattern 5 flipped in a copy of the STIL (``make
       pattern-sim-flip``)
     - fails at chain 0 cell 5 alone, as it must
   * - ten patterns loaded serially and in parallel, and the rest in parallel (``make
       pattern-sim-parallel``)
     - 64,766 known bits of the ten compared, none differs; the rest pass
   * - 200 detected faults drawn with seed 1 and forced on their pins (``make
       pattern-faults``)
     - FAULTS PASS: 128 capture, 64 chain test and 8 reset faults all fail where the
       generator says, 191 at exactly its points and 9 from both power-up values
   * - the same 200 faults without their forces (``make pattern-faults-unforced``)
     - none fails, as none must
   * - redundancy proofs with the equivalence checker (``make redundancy-proofs``)
     - the 20 known answers hold; all 547 redundant faults (369 classes) proved equal in the
       capture and the reset frame, and both detected controls differ, 77 s at 8 threads
   * - a sample on SDF at 25 MHz (``make pattern-sdf``), written by sta from the sign-off's
       parasitics: the chain test, five capture patterns from 2 to 793 and reset pattern 193
     - PATTERNS PASS at the slow and at the fast corner, 52,222 bits each, none wrong and no
       timing check violated; the latest output change came 8.74 ns (slow) and 3.51 ns (fast)
       after a clock edge

The zero-delay simulations give every flop model a clock-to-Q of 100 ps, because the kit's
models have no delay and the inverter trees of the clock reach the flops some steps apart; on a
plain shift without it, chains 0, 1, 2 and 5 lost bits in another simulator. The SDF runs use
the kit's models with their timing checks, which fail the run at any violation.

What was not checked
--------------------

The chain test counts 3,894 classes as detected from both power-up values. For the 1,821 on the
clock network, the flops that the fault stops hold one value, and every chain behind them
shifts a constant, so the flush fails from any power-up state. For the other 2,073, mostly scan
enables stuck at 0, the two starting states were simulated, not every one. The forced-fault
check drew 9 of them and each failed from both states. Industry tools count such chain faults
as detected by implication.

The patterns were read back by the project's own STIL reader alone, since no other STIL reader
is installed. Redundancy was proved for a capture frame and a reset frame under the protocol's
held values, with the SRAM outputs and the undriven pins free, not over sequences. Transition-delay (at-speed) patterns are not made.
