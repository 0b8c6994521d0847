route-7: release 2.1's layout, with every SRAM input net in the fold and the bypass under pattern control
=========================================================================================================

Run route-8 (``runs/route-8.rst``) replaces this layout, with a select that ``scan_en`` also holds
high in shift.

route-7 lays out release 2.0's frozen RTL (``d7d6824``) again with the scan step of the test
revision. Run atpg-3 lost 2,529 classes on route-6, and four of its causes lie in the layout:

* The tied SRAM pins had a tie cell each (824, added by placement repair), and no fold input
  observed them.
* Placement repair built a buffer tree of 198 cells over the BIST write data, and the fold saw it
  at one pin of each port, so 26 buffers that drive other pins alone were lost.
* Every bypass mux took ``test_mode``, held at 1, so no pattern could bring read data to a capture
  register, and repair built a 165-buffer tree on ``test_mode``.
* 62 scan enables were lost because stitching put a register right behind its data source.

The scan step now drives the tied pins from shared tie cells (at most seven pins of a pin group),
drives every other SRAM input pin from a leaf buffer (at most seven pins of a port on one net),
makes every tie and leaf net a fold input, keeps these nets from repair, and gives each port a
select of ``test_mode`` AND a select flop that reloads itself in capture, with a buffer for each
eight muxes in the capture fence. Fold bits are dealt by place along the macro edge and never take
two copies of one signal. Stitching swaps registers off the places where the chain test can't see
their scan enable. ``doc/layout.rst`` describes each part.

The kept run is ``make gds`` at the default 8 threads on a build folder emptied of its stages, at
``f54fd70`` for the flow, followed by ``make report_route``, ``make report_place``, ``make
check-targets-final scan-shift-final`` and ``make run_pictures RUN=route-7``. It took 5 minutes to
the GDS. An earlier 8-thread build of the same scripts gave the same final DEF byte for byte, and
so did ``make gds`` again after the fold step's change of ``cf2dffa``, which ran placement and the
eco stage anew. The trials ran at 4 threads; on release 2.0's netlist 4 and 8 threads give the
same placement.

Leaf buffers away from their pins
---------------------------------

The first placement with the leaves (fold bits dealt in pin order, leaf buffers ``dont_touch``)
broke the SRAM inputs' slew limit of 0.60 ns at 64 pins. Global placement sees a leaf on a plain
two-pin path and had left many beside their source registers, and the fold's wire ran to a bit
chosen by pin order, across the macro edge::

    [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 55 driver(s) or their loads, such as dft_bypass_audio_a_leaf25/X.
    u_core.u_sram_up_eth.g_512x32.u_macro/A_DIN[0]    0.60    1.09   -0.50 (VIOLATED)
    dft_bypass_control_a_leaf29/X output (sg13g2_buf_1) (1647, 1272)   ->  A_DIN[6] at (1268, 1285)

Three changes followed, judged at placement: the fold bits are dealt to the bit whose DOUT pin is
nearest, the leaf buffers may be resized (only their nets stay ``dont_touch``), and placement moves
each leaf buffer and shared tie cell to the middle of its pins before its design repair. The
violations at SRAM pins went from 64 to 7 (at most 0.72 ns) with the first two and to none with
the third. Repair leaves the shared ties whole, as it must::

    [WARNING RSZ-9918] 154 constant output(s), such as dft_bypass_audio_a_tie0/L_HI, hold too many pins or too much wire and were left so.

Clock tree of inverters
-----------------------

The first clock tree on the new placement held 1,999 cells in 15 levels, of them 1,609 inverters,
against release 2.0's 1,405 buffers in 12 levels. The builder had chosen pairs of inverters. The
select flops were not the cause (the tree without them had 1,987 cells), nor the thread count
(release 2.0's placement gives 1,405 buffers at 4 threads too). The tree step now gives the
builder the kit's buffers alone, which builds 1,339 buffers in 12 levels::

    [INFO CTS-0018]     Created 1339 clock buffers.
    [INFO CTS-0901]  Latency 2577.3 - 2689.5 ps, skew 112.2 ps, largest slew at a register 101.7 ps, wire 236381 um

Global route then gave +0.934 ns setup at the slow corner against +0.652 ns with the inverter
tree, and route-6's +0.508 ns.

Stitching off the blind places
------------------------------

The rule of the stitch counts a register as blind where the register in front of it is its data
source or a multiple of four cells from it (two where the path inverts). On route-6's chains 960
registers stood so. Of atpg-3's 62 lost classes 58 stood at such a place (54 right behind their
data source, 4 across two chains), and the other 4 take their data from a pad, which the rule does
not cover. The first
fix swapped a blind register with a near neighbour only where no register became blind, and left
8, each a descriptor FIFO entry whose data source feeds 24 entries that placement keeps together.
The stitch now takes the swap that leaves the fewest blind registers, and otherwise swaps the data
source. 641 swaps leave none, and the chains keep their lengths. They add 25,924 um to the wire
between neighbours in the chains (126,513 um before the swaps).

Final run
---------

.. list-table:: route-7 against route-6
   :header-rows: 1

   * - item
     - route-7
     - route-6
   * - core
     - 1,951.20 x 1,254.96 um (332 rows), kept
     - 1,951.20 x 1,254.96 um
   * - utilization, scan DEF with the bypass (target 52%, within half a point)
     - 52.21%
     - 51.86%
   * - placed cells (pads and SRAMs left out)
     - 28,043
     - 29,375
   * - tie cells, spare kits' left out
     - 156 (154 shared at the SRAM pins)
     - 826
   * - bypass cells: muxes, XOR gates, leaf buffers, tap buffers
     - 320, 310, 476, 0
     - 320, 150, 0, 402
   * - select flops, AND gates, select buffers; ``test_mode`` tree buffers
     - 12, 12, 40; 41
     - none; 165
   * - fold inputs, macro input nets unobserved, signal copies on a bit
     - 630 (154 tie nets, 476 leaf nets), 0, 0
     - 470, the tie nets and the tree leaves unobserved
   * - scan flops, chains
     - 6,736 in 8 chains (core 1,113 to 1,114), none at a blind place
     - 6,724 (core 1,111), 960 at a blind place
   * - clock tree buffers (``scripts/clock_report.py``)
     - 1,338
     - 1,405
   * - placement: setup at slow, fullest density bin
     - +0.941 ns, 88.6%
     - +0.924 ns, 86.1%
   * - global route: setup, hold; tightest area; bins at 100% or more
     - +0.934 ns, +0.100 ns; 65%; 16 of 28,734
     - +0.508 ns, +0.100 ns; 69%; 36 of 28,734
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - instances (fill left out), fill cells
     - 28,435, 83,977
     - 29,767, 84,313
   * - final DEF ``build/flow/eco/porthole.def``, sha256
     - 7824c3b16932c7cc58890815bd197b501d188861e6b7eabe3c66f2f646ac2b1e
     - 4d0db03dbf872cf7...

The final stage routed no net again, and the eco stage found nothing to repair and no fold input
off its net. The fold step's join was therefore seen working only on a copy of the placed
database, in which one leaf net was split behind a delay cell at three of its six pins and
another behind a buffer in front of its fold input: both rows were joined again behind a tap
buffer, the loose buffer removed, and the target check found no macro input unobserved. Its timing on the extracted wires, worst slack of every end in each scene
(``eco/slacks_before.txt``):

.. list-table:: Setup and hold by mode and corner, ns
   :header-rows: 1

   * - scene
     - route-7 setup
     - route-7 hold
     - route-6 setup
     - route-6 hold
   * - ``func``, slow
     - +0.890
     - +0.219
     - +0.486
     - +0.208
   * - ``func``, fast
     - +4.294
     - +0.062
     - +4.326
     - +0.054
   * - ``shift``, slow
     - +2.400
     - +0.219
     - +2.449
     - +0.208
   * - ``shift``, fast
     - +6.344
     - +0.062
     - +6.345
     - +0.051
   * - ``bist``, slow
     - +0.890
     - +0.219
     - +0.486
     - +0.208
   * - ``bist``, fast
     - +4.294
     - +0.062
     - +4.326
     - +0.054

The worst ``func`` path runs from a queue manager's read index to the framer's CRC register,
as in route-6. In ``shift`` the bypass and the patterns' multi-pulse paths are all timed
(``report_route/bypass_paths.txt``)::

    paths    corner setup_wns   ends  hold_wns   ends
    fold     slow      33.812    253     0.777    253
    fold     fast      36.963    253     0.287    253
    select   slow      36.604    320     0.927    320
    select   fast      37.944    320     0.364    320
    read     slow      31.752    320     4.551    320
    read     fast      36.228    320     1.629    320
    write    slow      33.693    744     0.219    744
    write    fast      36.905    744     0.062    744

No constraint was added: with ``test_mode`` high the selects follow their flops, so the shift
constraints already time both mux inputs, and ``func`` and ``bist`` hold ``test_mode`` low.

``make check-targets-final`` meets every target::

    utilization 52.21% (cells after scan 582546 um2, SRAMs 663258 um2, core less keep-out 2386178 um2)
    chain offsets: 3669 registers fed straight by a register, 0 at a blind offset
    fold: 630 inputs on 320 bits, 1580 macro data pins, 0 unobserved, 0 copies on a bit; 1324 bypass cells
    selects: 12 ports, 320 muxes, 40 buffers
    check targets: every target met

``make scan-shift-final`` passes every chain (``SCAN PASS``). The placed netlist is equal to the
RTL with ``scan_en`` and ``test_mode`` low (``make equiv EQUIV=build/flow/equiv``, verdict
``EQUIVALENT``).

Pictures: ``runs/route-7-layout.png`` (routed GDS), ``runs/route-7-corner.png``,
``runs/route-7-density.png`` (placed density, fullest bin 88.6%) and
``runs/route-7-congestion.png`` (global route, 16 of 28,734 bins at 100% or more).

Not checked here
----------------

The sign-off was not run on this layout, so power, drop, the sign-off's timing, DRC and LVS,
``make gating-paths`` and ``make read-paths`` are still to come, and the clock figures of
``doc/layout.rst`` that come from the sign-off are release 2.0's. The stuck-at patterns and their
coverage on this layout are not part of this record. The scan step's database was handed over
for the coverage estimate before this run was kept, and the kept run stitches the same chains.
No setting was swept: each change above answered the failure before it.
