route-9: release 2.2's layout
=============================

route-9 lays out release 2.2's RTL with release 2.1's scripts, floorplan and pads. The RTL
changes are the seven functional repairs of release 2.2 (RMII receive at the end of a frame, the
upstream writer held during the memory test, control packets waiting for link FIFO room, FIFO
side resets asserted on the receiving clock, the event sampler's GPIO state, the audio sample
count and the sequence numbers across a datapath reset). The constraints bound ``spi_sck`` to
5 ns and ``spi_miso`` to 8 ns, in place of the 16 ns of the other slow pins.

Cause
-----

The repairs touch every asynchronous FIFO, the scheduler, the framer and the upstream unit, so
release 2.1's routed database (route-8) could not take them as a metal-only change: the FIFOs
gain 20 registers and their reset chains change. A new layout on the same floorplan was judged
simpler and safer than an all-layer ECO. No ECO script or patch is left that this layout no
longer needs.

Layout
------

The kept run is ``make route`` at ``FLOW_THREADS=8`` on commit ``b2317f7`` in the working
folder, and the clean-checkout ``make signoff`` at ``07b35a8`` (``runs/release-2.2.rst``) gave
the same final DEF byte for byte. A trial on an earlier state of the same RTL, with the reset
chains as in the final RTL, gave the same slacks. The flow took 2 min 43 s to the eco stage.

.. list-table:: route-9 against route-8
   :header-rows: 1

   * - item
     - route-9
     - route-8
   * - cells after synthesis (registers)
     - 20,864 (6,749)
     - 20,667
   * - core
     - 1,951.20 x 1,254.96 um, kept
     - the same
   * - utilization, scan DEF with the bypass (51.5 to 52.5%)
     - 52.34% (cells after scan 585,672 um2)
     - 52.21% (582,655 um2)
   * - instances (fill left out), fill cells
     - 28,732, 83,946
     - 29,208, 84,300
   * - chains, longest, blind offsets
     - 8, 1,117, none
     - 8, 1,114, none
   * - fold inputs, macro input nets unobserved, signal copies on a bit
     - 630, 0, 0
     - the same
   * - overflow, router markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - tightest global-route area
     - 75%
     - 67%
   * - final DEF ``build/flow/eco/porthole.def``, sha256
     - e8841e0874920250ca14384e7822875bb14c444773e36939548cb7931a95594f
     - 21636e31f72defecbe564e5bc15796a85dfdb859317614f55818139586e64372

Timing
------

Worst slack of every end in each scene on extracted wires (``eco/slacks_before.txt``). The eco
stage found no miss and passed the database on unchanged.

.. list-table:: Setup and hold by mode and corner, ns
   :header-rows: 1

   * - scene
     - route-9 setup
     - route-9 hold
     - route-8 setup
     - route-8 hold
   * - ``func`` and ``bist``, slow
     - +0.737
     - +0.200
     - +0.442
     - +0.182
   * - ``func`` and ``bist``, fast
     - +4.205
     - +0.061
     - +4.191
     - +0.055
   * - ``shift``, slow
     - +2.512
     - +0.200
     - +2.598
     - +0.182
   * - ``shift``, fast
     - +6.390
     - +0.061
     - +6.419
     - +0.055

The worst ``func`` path is still from a queue manager's read index to the framer's CRC
register (``report_route/paths_func.txt``), and it gains 0.295 ns on route-8. The SPI bounds hold
with room: on route-8's layout, timed with the new constraints before this run, ``spi_sck``
reached its synchronizer in 1.64 ns against 5 ns and ``spi_miso`` its pin in 5.21 ns against
8 ns at the slow corner, and the ports group of this run has +2.972 ns at the slow corner.

Not checked
-----------

The order of each FIFO's acknowledge flag and write pointer at the other side's first flops
rests on the structure (the flag clears one register ahead of the pointers and both pass two
flops). Static timing does not trace the reset-to-output arcs that carry it, and no constraint
bounds the difference of the two routes, so this layout's margin was not measured.
