eco-1: functional ECO of release 1.2 on release 1.1's routed database
=====================================================================

eco-1 is the layout of release 1.2. It starts from route-5's final database, the layout of
release 1.1, which ``make route`` builds from the frozen RTL (final DEF sha256
``5f004386377ab70b``), and changes only what the fix of the transmit reader needs
(``eco/rmii_tx_reset.patch``, design review row T17), adding the spare-cell kits on the way. The
stage is ``make functional_eco`` (``tools/eco.mk``) with eight threads. The figures below come
from the stage's summary, ``build/eco/layout/summary.txt``, of the clean-checkout ``make
signoff`` named in ``runs/release-1.2.rst``.

The fault and the patch
-----------------------

The transmit reader frees a frame on a link reset once ``started`` is set, and release 1.1 set
it three core cycles after the FIFO's free count showed the frame's first word taken, about
6 ns after RMII transmit raised TX_EN. The PHY first samples TX_EN 20 ns after the rise, so a
reset in between lost a frame that had not begun on the wire. ``reset_rmii_window`` shows it on
release 1.1's RTL and routed netlist at 8 of its 35 points (``runs/rmii-reset-window.rst``).

The patch brings bit 1 of RMII transmit's preamble counter out of ``psl_rmii_tx``. It first rises
on the REF_CLK edge of the PHY's first sample. The reader samples it through a new two-flop
synchronizer, ``u_tx_reader.u_sample_sync``, that only the datapath reset clears, and sets
``started`` on it and ``taken_delay[2]``. Of the reader's registers only ``started`` has new
next-state logic. The synchronizer is a new crossing from the reference clock, listed in
``signoff/porthole_eco.toml``.

The stage
---------

The patched copy of the RTL (``build/eco/src``) is synthesized with ``tools/synth.tcl`` and the
same cell views as release 1.1. ``flow/eco_cones.py`` compares the data inputs of every
register, clock gate, macro and pad of the routed netlist with the new netlist, with registers
paired by name, and writes the cones that differ as a script of database edits. The layout
script ``flow/eco_patch.tcl`` then works on the routed database:

#. It copies the changed cones (22 cells and nets) and connects them to the existing registers'
   outputs and the changed register's D pin, adds the two synchronizer flops as scan flops,
   and removes the two gates of the old ``started`` logic that were left without loads.
#. Where a new load would take an existing net past the fanout limit of 8, a buffer carries the
   new loads. ``frame_head[0]`` and ``frame_tail[1]`` of the upstream writer were at the limit,
   so each got one, and two scan data loads of those nets moved behind them. Every clock leaf
   near the new flops already drove 8 sinks, so they hang on a new leaf buffer,
   ``eco_clock_buffer_0``, below an existing leaf's driver.
#. The two flops join the core-clock chains 5 and 0 behind the nearest register of their clock
   (``scan_chains.json`` of the stage). The core chains stay at 1,108 and 1,109 registers.
#. It places 43 spare kits (below), removes the fill, locks every existing cell, places the new
   cells in free sites beside their drivers and loads, and puts back the fill. A script compares
   every instance of the start DEF with the result and fails when one has moved.
#. It times every mode at both corners on extracted wires. No path through the patch missed, so
   no repair ran and no existing cell was resized.
#. It reroutes only the nets whose pins changed, by incremental global routing and detailed
   routing on Metal1 to Metal5, and checks the router's markers and antennas. TopMetal1 and
   TopMetal2 carry only the supply grid and are not touched.

The GDS is then streamed with the same seal ring and fill as release 1.1's.

.. list-table:: Changes against release 1.1 (the stage's summary; the sign-off's ``frozen`` counts are in ``runs/release-1.2.rst``)
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 544: 28 of the patch (22 copied, 2 flops, 3 data buffers, 1 clock leaf buffer) and 516
       spare cells
   * - cells removed
     - 2 (``_23309_``, ``_35641_``, the old ``started`` logic)
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 136 (157 new, 2 removed)
   * - fill cells changed
     - 1,498 removed, 1,081 added
   * - router markers, antenna violations
     - 0, 0
   * - run time
     - 197 s: synthesis 3.5 s, cones 3.7 s, layout 31.8 s (of it 13.1 s timing release 1.1's
       database, 3.0 s routing and 12.0 s timing the result), GDS 157.8 s

Timing
------

Worst slack by mode and corner, on extracted wires, before and after the ECO (ns). The ECO's
own target allows 20 ps of loss in each.

.. list-table::
   :header-rows: 1

   * - scene
     - setup, release 1.1
     - setup, eco-1
     - hold, release 1.1
     - hold, eco-1
   * - func slow
     - +0.709
     - +0.709
     - +0.175
     - +0.176
   * - func fast
     - +4.244
     - +4.244
     - +0.052
     - +0.052
   * - shift slow
     - +2.616
     - +2.616
     - +0.175
     - +0.176
   * - shift fast
     - +6.414
     - +6.413
     - +0.052
     - +0.052
   * - bist slow
     - +0.709
     - +0.709
     - +0.175
     - +0.176
   * - bist fast
     - +4.244
     - +4.244
     - +0.052
     - +0.052

The worst paths through the new logic, at the slow corner in ``func``:

.. code-block:: text

   setup  u_writer.frame_tail[1] -> u_tx_reader.started                   +6.050 ns
   setup  u_rmii_tx.count[1] -> u_tx_reader.u_sample_sync.stage[0]        +7.840 ns
   hold   u_tx_reader.u_sample_sync.stage[0] -> u_sample_sync.stage[1]    +0.683 ns

At the fast corner the least hold slack through the patch is +0.189 ns, from ``stage[0]`` along
its scan path.

.. figure:: eco-1-patch.png

   The patch's cells (cyan) and rerouted nets (magenta) in the upstream logic, drawn by
   ``flow/eco_image.tcl`` from the stage's DEF.

Spare cells
-----------

Release 1.1 had no spare cells. eco-1 places 43 kits before the patch is routed: one at each of
the six SRAMs' pin edges, 45 um into the logic, and 37 on a square grid of 200 um, at each point
that falls on a standard-cell row clear of macros and hard blockages and not beside an SRAM's
kit. A kit holds a NAND2, a NOR2, two
inverters, a 2:1 mux, an AOI21, an OAI21, a buffer and a scan flop (``sg13g2_sdfrbp_1``), with
one tie-high and two tie-low cells, because the library allows a tie cell a fanout of 8. Every
input is tied, the flop's reset high and its clock low, every output is open, and every cell is
dont_touch and named ``spare_kNN_*``. The kits are not on the clock tree or a scan chain.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - kits, cells
     - 43, 516
   * - area
     - 6,866 um2, 1.4% of the patched netlist's cell area and 2.1% of its 24,416 cells
   * - leakage, typical corner, inputs as tied
     - 80.2 nW

The 200 um pitch was kept over the 1% share. A kit of these cells is 12 cells and about 160 um2,
so 1% of the cells would allow about 20 kits, a pitch of about 330 um.

.. figure:: eco-1-spares.png

   The spare kits (red) on the routed chip, drawn by ``flow/eco_image.tcl``.

Checks
------

``signoff/porthole_eco.toml`` holds the release 1.1 database as the start of its ``[frozen]``
table, which keeps ports, pins, pin order, outline, placement, the clock tree and TopMetal1 and
TopMetal2 with their vias. Its exceptions are the two removed gates, the two synchronizer flops
and their clock leaf buffer (clock tree), and the spares. The whole sign-off of release 1.2, the
floorplan and scan target check (which holds each spare to its tie cells and open outputs), the
shift through every chain and the other own checks are in ``runs/release-1.2.rst``.

A scratch run of the stage and the clean checkout's gave byte-identical DEFs (sha256
``4a18fc510c171478``). The GDS header carries the
write date, as the base stream's does.
