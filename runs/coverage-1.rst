coverage-1: test coverage estimate of release 2.1 before layout
================================================================

Run coverage-1 decides whether release 2.1's layout runs. It is ``make coverage-estimate``: the
pattern generator with its model of the SRAMs (``atpg/frames.py``, read-back patterns of three
pulses) on the scan step's stitched netlist, as ``flow/final_netlist.tcl`` writes it from
``build/flow/scan_stitch/porthole.def``, before placement's repair, with that stage's chains, the
protocol of release 2.1 (``atpg/protocol.toml``, capture drive of the bidirectional pins) at 8
threads and seed 1. The figures are estimates in two ways: the netlist has no repair buffers yet,
so its fault base differs from a routed netlist's, and no pattern was simulated on the kit's
models.

The run was made twice. The first, on route-7's stitched netlist (``62c3bd6``), gave 99.678% and
showed the chain test losing 280 scan-enable classes against 63 in run atpg-3 (review row R20).
The select then followed its flop through shift, and the flop shifts the chain test's 0011
sequence, so in half the shift cycles the 320 capture registers took the SRAMs' unknown read
data. A netlist edited by hand with the select held high in shift gave 99.879%, and the scan step
now gives each port's select ``test_mode`` AND (``scan_en`` OR the select flop) (``59c1c7a``). The
second run, on that stitched netlist, which route-8 lays out, gave 99.882%, above the 99.2% that
the layout needed.

.. list-table:: Estimate against run atpg-3 (collapsed classes)
   :header-rows: 1

   * - figure
     - coverage-1, route-8's stitched netlist
     - coverage-1, route-7's stitched netlist
     - atpg-3, route-6's routed netlist
   * - classes, all faults
     - 141,185 (203,670)
     - 141,167 (203,378)
     - 144,771 (216,588)
   * - undetectable: tied, unused, redundant
     - 3,652: 2,728, 533, 391
     - 3,599: 2,689, 533, 377
     - 4,305: 3,228, 643, 434
   * - detected: chain test, capture, read-back, reset
     - 137,371: 49,989, 79,840, 1,507, 6,035
     - 137,125: 49,679, 79,907, 1,488, 6,051
     - 137,937: 51,399, 80,421, none, 6,117
   * - lost (ATPG-untestable and not detected)
     - 162
     - 443
     - 2,529
   * - test coverage
     - 99.882%
     - 99.678%
     - 98.200%
   * - fault coverage
     - 97.299%
     - 97.137%
     - 95.279%
   * - patterns: chain test, capture, read-back, reset
     - 1,008: 2, 940, 58, 8
     - 978: 2, 912, 56, 8
     - 1,003: 2, 992, none, 9
   * - test time at 25 MHz
     - 45.0 ms (1,125,154 cycles)
     -
     - 44.7 ms
   * - generator run time at 8 threads
     - 163 s
     - 372 s at 4 threads
     - 215 s

The route-7 run's protocol had no capture drive yet, so its 20 bidirectional classes stay lost
there.

By cause
--------

Each of atpg-3's causes against the estimate, with the change of the plan that moves it. The
rows are the groups of the generator's ``lost.txt``.

.. list-table:: Lost classes by cause
   :header-rows: 1

   * - cause
     - atpg-3
     - route-7
     - route-8
     - change
   * - every path ends at an SRAM input pin (``sram inputs``)
     - 882
     - 0
     - 0
     - shared ties and leaf buffers, every tie and leaf net a fold input by driving signal; 669
       of the classes leave the base with the removed tie cells (below)
   * - SRAM read data at the muxes' ``A0`` (``sram outputs``)
     - 640
     - 0
     - 0
     - the select under pattern control and the known read data
   * - a test needs a known read value (``sram data``)
     - 386
     - 0
     - 0
     - the known read data
   * - sites that the held pins keep at the stuck value (``held constant``)
     - 470
     - 74
     - 73
     - the selects under pattern control; the ``test_mode`` tree from the pad to the 12 AND
       gates and the held clocks' trees stay
   * - functional inputs of the test-mode selects (``held``)
     - 65
     - 65
     - 66
     - none: the sites are the mux inputs themselves (R16)
   * - scan enable behind its data source (``shift equal data``)
     - 62
     - 133
     - 5
     - stitching off the blind places; route-7's rise is R20
   * - scan enable with unknown data in shift, scan path sites (``shift unknown data``,
       ``shift other``)
     - 1
     - 147
     - 5
     - the select high through shift (R20)
   * - bidirectional pins (``bidirectional``)
     - 20
     - 20
     - 0
     - the tester's drive in capture where the chip's driver is off through the cycle
   * - read-back cubes that the fault simulation did not confirm (``xblocked``)
     - 0
     - 0
     - 10
     - new: the search forces the fault in the last pulse only, the fault simulation in every
       pulse
   * - combined, aborted
     - 3
     - 4
     - 3
     - none
   * - all
     - 2,529
     - 443
     - 162
     -

Tie cells and the fault base
----------------------------

Route-6 had 826 tie cells, 824 of them added by placement's repair at the SRAM pins, a cell a pin
group or less, and each of their outputs stuck at the opposite value was lost (``sram
inputs``). The scan step now drives those pins from 154 shared tie cells of at most seven pins
each, whose outputs are fold inputs: 155 tie classes are detected in the estimate. The 669 other
lost tie classes leave the base with the removed cells, together with as many tied classes. They
are no detections, so of the 2,367 fewer lost classes about 1,698 are detected, and the known
read data alone move 1,423 (``sram outputs``, ``sram data`` and 397 of ``held constant``),
against the about 380 that the plan needed. No class moved into an undetectable class without a
proof: the redundant classes are the generator's SAT verdicts, which the sign-off's redundancy
proofs check on the routed netlist.

Cells and area
--------------

Cell counts of the stitched netlists, areas from the kit's cell sizes (estimates):

.. list-table:: Cells of the scan step against route-6's
   :header-rows: 1

   * - cells
     - route-8
     - route-6
     - area change (um2)
   * - tie cells at the SRAM pins
     - 154 shared (after repair: 156 in all)
     - 824 after repair
     - -4,863
   * - leaf buffers at the SRAM pins
     - 476
     - none
     - +3,963
   * - fold XOR gates
     - 310
     - 150
     - +2,322
   * - tap buffers of the fold
     - none
     - 402
     - -3,647
   * - select flops, AND and OR gates, select buffers
     - 12, 12, 12, 40
     - none
     - +1,343
   * - ``test_mode`` tree buffers (after repair)
     - 41
     - 165
     - about -1,100

Together these cells take about 2,000 um2 less than route-6's, well under one row of the core.
The utilization that the floorplan counts, which includes the bypass and the spare kits but no
repair cells, is 52.21% on release 2.0's outline (route-8), within 51.5 to 52.5%.

What was not run
----------------

The estimate's patterns were not simulated on the kit's models, and the generator's search
forces a fault only in the last pulse of a read-back pattern. The route-7 column is the first
run, before the capture drive; the generator of ``59c1c7a`` gives 99.686% on the same netlist
(``runs/route-8.rst``). Both runs predate ``1dd5674``, after which an unknown clock pulse leaves
a flop unknown; run atpg-4 uses that generator. Run atpg-4 on the routed netlist,
with every pattern check, gives the release's figures (``runs/atpg-4.rst``).
