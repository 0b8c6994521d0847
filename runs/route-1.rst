route-1: first routed chip
==========================

The first routed run took the chip from the RTL at ``DESC_DEPTH`` = 24 through the clock tree,
global and detailed routing to the final database and the GDS (``make report_route``, then
``make signoff_full``). The netlist had 24,599 cells, 6,703 of them registers, in eight scan chains
of 96 to 1,107 registers. Trial runs of the same stages on the netlist before it (24,563 cells)
decided the clock tree's structure, the final clean-up and the fill, and are recorded below.

Results
-------

.. list-table:: Routed timing on extracted wires, ``func`` mode, worst slack and total negative slack (ns)
   :header-rows: 1

   * - clock
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``core_clk``
     - +0.463, 0
     - +5.129, 0
     - +0.162, 0
     - +0.064, 0
   * - ``pix_clk``
     - +3.509, 0
     - +4.632, 0
     - +0.355, 0
     - +0.115, 0
   * - ``link_clk`` with ``link_fwd_clk``
     - +2.276, 0
     - +4.261, 0
     - +0.462, 0
     - +0.146, 0
   * - ``ref_clk`` with ``rmii_fwd_clk`` and ``up_fwd_clk``
     - +4.233, 0
     - +7.214, 0
     - +0.446, 0
     - +0.150, 0
   * - crossings bounded by max_delay
     - +0.671
     - +2.613
     - 
     - 
   * - crossings without an exception
     - -7.177, -14.06 (2 ends)
     - -5.896, -11.64 (2 ends)
     - +0.437
     - +0.149

In ``shift`` mode ``core_clk`` has +4.501 ns of setup and +0.162 ns of hold at the slow corner,
+0.036 ns of hold at the fast one. The ``bist`` figures equal the ``func`` ones.

.. list-table:: Layout
   :header-rows: 1

   * - figure
     - value
   * - global route
     - no overflow after three extra rounds, 6.5% of the tracks in use, busiest area 81%
   * - router markers
     - 100 after detailed routing, 0 in the final database
   * - antenna violations
     - 0 (6 diodes)
   * - instances
     - 32,454 without fill cells, 86,827 fill cells
   * - cell and macro area
     - 1,338,529 um2, 54% of the core
   * - wire
     - 1,935 mm, Metal1 to Metal5
   * - SRAM clock ahead of its capture registers
     - 0.21 to 0.30 ns at slow, 0.09 to 0.13 ns at fast
   * - trunks on their rule
     - ``core_clk`` 406 um, ``link_clk`` 421 um, 1.5 um at most on other layers

The worst ``core_clk`` path runs from a descriptor FIFO's read index to the head
multiplexer.

Sign-off
--------

``make signoff_full`` ran the whole sign-off on this database in 84 minutes and ended in
SIGNOFF FAIL, with 19 checks passed. Lvs, antenna, placement, equiv, parasitics, corners,
clocks, constrained, exceptions, macros, power (63.4 mW), gatesim, bench and the goals (video
106 link cycles, control latency 8 cycles) passed. Worst hold over every mode and corner was
+0.045 ns. The checks that failed, by cause:

* ``slack``: the two crossings without an exception, setup in ``func`` and ``bist`` at every
  corner (``cam_data[6]`` to the ``ref_clk`` chain's first register in
  ``u_eth_ingress.u_fifo.mem``, -7.04 ns at slow, and ``cam_data[4]`` to the ``link_clk``
  chain's first register). Both are scan data inputs. The SCD pin's setup check times them in
  function too, whatever ``scan_en`` holds, and ``cam_data`` is an input on ``pix_clk``. Every
  other setup and hold item passed.
* ``drc``: 451,680 GFil.j markers, because each GatPoly fill bar ended flush with its Activ fill
  square; 4 M2Fil.h and 4 M3Fil.h windows (800 um square, over the logic band) at 21 to 24%
  against 25%; 5 Slt.c.TM1 and 7 Slt.c.TM2 markers on the pad straps of the supply grid, which
  are 34 to 82 um wide against 30 um without slits. The first two are cured in the fill of
  route-2; the straps belong to the grid script. The kit's main and extra rules found nothing
  else.
* ``routing``: all 72 port pins stood on TopMetal2, the pad pin's top layer, above Metal5. The
  final stage now moves them to the pad pin's Metal5 rectangle.
* ``sdc``: the ``cam_data`` input delays read [1.50, 6.20] ns against the pin edge in ``func`` and
  ``bist``, and the tester ports [2.24, 12.24] and [-2.24, 7.76] ns in ``shift``. The constraints
  count these budgets from the mean clock arrival, which the tree moved 1.5 to 2.2 ns past the pin
  edge, and the sign-off judges pads against the pin unless a port entry says otherwise.
* ``electrical``: the six bidirectional ports (``gpio[3:0]``, ``i2c_scl``, ``i2c_sda``) carry the
  board's 5.3 pF against a 1.2 pF limit on the port itself, at every mode and corner.
* ``grid`` and ``ir``: VDD, VSS, IOVDD and IOVSS have no block pin and no ``power.sources``.
* ``crossings``: no ``[[crossing]]`` entries are listed yet (7,730 unlisted).
* ``rtl``: 15 registers of the upstream transmit reader and writer differ from the RTL, which
  changed after this synthesis.
* ``structure``: ``cam_hsync`` is read by nothing.
* ``record``: ``runs/signoff.csv`` has no row yet.

Trial runs
----------

The clock tree was first built with every pin on the tree. The forwarded clocks then left from
leaves next to their data's registers and reached the pads later than that data, by their own
wire to the pad. The SRAM clock pins were balanced with the registers, so they came no earlier
than the capture registers. Hung two levels above the capture registers' leaves, the SRAMs still
overlapped their arrivals, and the repair added 471 hold buffers; three levels up it added
316.

.. list-table:: Trial tree, fast corner hold at the output pins and slow corner clock arrival
   :header-rows: 1

   * - figure
     - all pins on the tree
     - forwarded clocks from the muxes, SRAMs three levels up
   * - hold at ``link_txd[9]``
     - -0.41 ns
     - +0.36 ns
   * - hold at ``rmii_txd[0]``
     - -0.36 ns
     - +0.35 ns
   * - audio SRAM clock pins, its earliest capture register (slow, early to late)
     - 2.06 to 2.36 ns, 2.02 ns
     - 1.93 to 2.23 ns, 2.26 ns

Detailed routing ended with 100 markers on TopVia2 in five places (50 cut shorts, 50 cut
spacings), all on VDD and VSS: a pad strap's via array overlapped the grid's via where a TopMetal2
stripe ends on the TopMetal1 ring. The final stage removes the smaller array, after which the
router's check finds none and both supplies stay connected.

The first routed timing read -0.43 ns of hold at the SRAM inputs. That extraction had not been
handed to the timer, which timed the wires as absent. Extracted for timing, hold is met at both
corners, and the routed repair found nothing to do. Its own slew pass stopped with an internal
error, so it runs without that pass.

The first fill left GatPoly at 14.3% and Metal2 at 29.2% of the die, under the kit's minimums of
15% and 35%. GatPoly fill grew from 3.0 x 1.0 to 3.0 x 2.0 um and Metal2 fill from 3.0 to 3.6 um
squares, which gave 20.4% and 37.5%. Filled in one process, the die took over 30 minutes; in
400 um tiles on eight processes it takes under six.

Not checked: the kit's stricter antenna deck on the GDS, and
bond pads, which the floorplan does not place.
