Power integrity
===============

The core runs from one supply pair, VDD and VSS, at 1.2 V nominal. It is fed only by the five
core pad pairs (sg13g2_IOPadVdd and sg13g2_IOPadVss), one pair on each side and a second on the
north side. The I/O supplies IOVDD and IOVSS feed only the pad ring and are not analysed here.

Two limits apply at 1.25 times the power of the peak workload. The static drop must stay within
2% of the supply on each rail, and every supply wire and via must carry less than half of the DC
current limit that the technology LEF gives for its layer (``DCCURRENTDENSITY``), for a 125 C
junction and 15 years powered. Static drop scales with current, so the sign-off's own ir check
holds 1.6% at the workload's power, which is 2% at 1.25 times. Electromigration is not judged by
the sign-off, so ``scripts/check_em.py`` judges it from the sign-off's current files.

The figures in this document come from release 2.2's sign-off run on the layout of run route-9
and from the fast-corner run after it, beside release 2.1's (run route-8) and release 2.0's (run
route-6) where they are compared. Releases 2.1 and 2.2 keep release 2.0's grid, so the grid tables
are release 2.0's.
Every power, drop and current figure is an estimate. Power and currents come from the cell, pad
and SRAM Liberty at the typical corner (1.20 V, 25 C), which the sign-off judges, and again at
the fast corner (1.32 V, -40 C), where the switching current is highest. The SRAMs draw their
current at their LEF pins as abstract views, and glitch power is left out.

Workload power
--------------

The sign-off runs the testbench's workload (279.8 us) on the routed netlist, with parasitics
extracted from the final layout, and all 109,145 pins are annotated. It reports the power by
group: registers, the clock network (every cell whose outputs are all clock nets, the clock gates
among them), combinational cells, SRAMs and pads. The pad cells draw their power from the pad
ring, so the core's power, which the grid carries, is the total less the pads' own. ``make
core-power`` (``scripts/core_power.py``) takes it so from the sign-off's report and fails unless
it is at most 85% of release 1.4's 26.461 mW, which is 22.492 mW. The check was seen to fail on
release 1.4's own report.

.. list-table:: Power at the workload by group, typical corner (estimate)
   :header-rows: 1

   * - group
     - release 2.2 (route-9)
     - release 2.1 (route-8)
     - release 2.0 (route-6)
     - release 1.4 (eco-2)
   * - registers
     - 9.032 mW
     - 8.934 mW
     - 8.889 mW
     - 16.828 mW
   * - clock network
     - 5.173 mW
     - 5.009 mW
     - 5.272 mW
     - 7.752 mW
   * - combinational cells
     - 1.231 mW
     - 1.205 mW
     - 1.189 mW
     - 1.319 mW
   * - SRAMs
     - 0.563 mW
     - 0.562 mW
     - 0.563 mW
     - 0.562 mW
   * - leakage (in the groups above)
     - 0.009 mW
     - 0.009 mW
     - 0.010 mW
     - 0.010 mW
   * - core, carried by the grid
     - 15.999 mW (60.5% of release 1.4's)
     - 15.711 mW (59.4%)
     - 15.913 mW (60.1%)
     - 26.461 mW
   * - pads
     - 33.869 mW
     - 33.870 mW
     - 33.870 mW
     - 33.874 mW
   * - total (``power_mw``)
     - 49.868 mW
     - 49.581 mW
     - 49.784 mW
     - 60.335 mW
   * - workload energy
     - 13.95 uJ
     - 13.87 uJ
     - 13.93 uJ
     - 16.88 uJ

Most of release 2.0's saving against release 1.4 is the registers' own clock pin power: 4,851 of
the 6,724 registers load only through their bank's gate, and the tree below the gates switches
only in load cycles (``runs/power-1.rst`` estimated 15.94 mW before the RTL was written). Release
2.1's clock tree of buffers alone (1,272 against 1,405 cells) took 0.26 mW less. Release 2.2's
tree holds 1,306 buffers and inverters, and its goal is release 2.0's, 22.49 mW. At the fast
corner the same layout gives the figures below.

.. list-table:: Power at the workload, fast corner (estimate)
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
     - release 2.0
   * - total
     - 60.631 mW
     - 60.284 mW
     - 60.528 mW
   * - pads
     - 41.098 mW
     - 41.100 mW
     - 41.100 mW
   * - core (registers, clock network, combinational, SRAMs)
     - 19.533 mW (10.938, 6.336, 1.494, 0.765)
     - 19.184 mW (10.820, 6.131, 1.469, 0.764)
     - 19.428 mW
   * - core supply current at the workload, at 1.25 times
     - 14.80 mA, 18.50 mA a rail
     - 14.53 mA, 18.17 mA a rail
     - 14.72 mA, 18.40 mA a rail

The fast corner's figures come from ``signoff/porthole_fast.toml``, which runs the sign-off's
``power`` and ``ir`` with ``[power] corner`` at ``fast_1p32V_m40C`` and every other setting and
limit of the release configuration. At the typical corner the core draws 13.33 mA at 1.2 V, and
16.67 mA at 1.25 times.

The core current enters through the two or three straps of each core supply pad. The table gives
each pad's current at 1.25 times the workload, summed over its feed points
(``scripts/pad_currents.py``, ``make pad-currents``).

.. list-table:: Current of each core supply pad at 1.25 times the workload, release 2.2 (estimate)
   :header-rows: 1

   * - pad
     - VDD typical
     - VDD fast
     - VSS typical
     - VSS fast
   * - east
     - 4.74 mA
     - 5.25 mA
     - 4.82 mA
     - 5.35 mA
   * - north, west pair
     - 2.09 mA
     - 2.31 mA
     - 2.26 mA
     - 2.51 mA
   * - north, east pair
     - 2.74 mA
     - 3.03 mA
     - 2.50 mA
     - 2.77 mA
   * - south
     - 3.27 mA
     - 3.64 mA
     - 2.78 mA
     - 3.09 mA
   * - west
     - 3.84 mA
     - 4.26 mA
     - 4.30 mA
     - 4.78 mA
   * - all five
     - 16.67 mA
     - 18.50 mA
     - 16.66 mA
     - 18.50 mA

The east pads carry the most, as in release 1.4, whose largest pad current was 8.24 mA (VSS
east, fast, at the workload).

Grid
----

``flow/pdn.tcl`` builds the grid, whose geometry is set out in the Floorplan document (section
Power grid). The table lists what carries current, with the via arrays counted in the route-5
layout over both nets. Release 2.0's core is 18.9 um lower, so it has 5,630 stacked vias from the
follow-pins and 782 TopVia2 arrays (route-6), and the pad straps and feed points are unchanged.

.. list-table:: Supply grid of VDD and VSS
   :header-rows: 1

   * - element
     - layer
     - width
     - pitch or count
   * - pad straps, VDD
     - TopMetal2
     - 17.66 um, 6 um apart
     - three per pad
   * - pad straps, VSS
     - TopMetal1, stepping to TopMetal2 on the east and west sides
     - 20 um east, 19 um north, 14 um south, 15.32 um west, 6 um apart
     - three per pad east and west, two north and south
   * - core ring, VSS inside and VDD outside
     - TopMetal1 east and west, TopMetal2 north and south
     - 10 um, 5 um apart
     - 6 um outside the core
   * - core stripes
     - TopMetal1 up, TopMetal2 across
     - 4 um
     - 90 um per net
   * - follow-pins
     - Metal1
     - 0.44 um
     - every row
   * - SRAM straps
     - Metal5
     - 2 um
     - 30 um, over each SRAM
   * - stacked vias, follow-pin to TopMetal1 stripe or ring
     - Via1 to Via4, TopVia1
     - 1 x 10 cuts each, 1 x 4 on TopVia1 (1 x 24 and 1 x 11 under the ring)
     - 5,746 (550 under the ring)
   * - SRAM pin vias
     - Via4 onto the Metal4 pins, TopVia1 up to the stripes
     - 4 x 6 or 4 x 9 cuts, 1 x 4
     - 2,480 and 497
   * - ring corners and stripe crossings
     - TopVia2
     - 2 x 2 to 5 x 5 cuts
     - 759
   * - pad straps
     - TopVia2
     - 8 x 5 cuts on VDD, 5 x 7 to 10 x 7 on VSS
     - 24

A VDD strap joins the ring on its own layer on the north and south sides, and through one
8 x 5 array on the east and west sides. A VSS strap lands on the TopMetal2 ring through one
array on the north (5 x 9) and south (5 x 7). On the east and west sides it has two, one where
it steps up to TopMetal2 just outside the pad (10 x 7 east, 7 x 7 west) and one on the
TopMetal1 ring (10 x 5 east, 7 x 5 west).

The layout has no block pins on VDD and VSS, so the sign-off needs its feed points. They are
given in ``[power] sources`` of ``signoff/porthole.toml``, one point on each pad strap where it
lies over its pad, 15 on VDD and 12 on VSS. The solver holds a square of the strap's width there
at the ideal supply. The table gives them per pad, each point on the centre line of its strap.

.. list-table:: Feed points (um)
   :header-rows: 1

   * - pad
     - VDD, TopMetal2
     - VSS, TopMetal1
   * - east
     - x = 2420, y = 1169.33, 1192.99, 1216.65
     - x = 2410, y = 1253.98, 1279.98, 1305.98
   * - north, east pair
     - y = 2420, x = 2056.33, 2079.99, 2103.65
     - y = 2410, x = 2175.50, 2200.50
   * - north, west pair
     - y = 2420, x = 706.33, 729.99, 753.65
     - y = 2410, x = 825.50, 850.50
   * - south
     - y = 300, x = 1392.33, 1415.99, 1439.65
     - y = 310, x = 1543.00, 1563.00
   * - west
     - x = 300, y = 1552.33, 1575.99, 1599.65
     - x = 310, y = 1629.66, 1650.98, 1672.30

Static IR drop
--------------

The solver takes the grid from the final DEF with the technology LEF's resistances, draws each
instance's power at its supply pins, and holds the feed points at the ideal supply. The pad cells,
bond wires and package are outside the figure. The limit is 2% of the corner's supply at 1.25
times.

.. list-table:: Worst static drop, release 2.2 (estimate)
   :header-rows: 1

   * - rail, corner
     - at the workload
     - at 1.25 times
     - limit at 1.25 times
     - release 2.1 at 1.25 times
     - release 2.0 at 1.25 times
   * - VDD, typical
     - 1.43 mV (0.119%)
     - 1.79 mV (0.149%)
     - 24 mV
     - 0.130%
     - 0.148%
   * - VSS, typical
     - 1.54 mV (0.129%)
     - 1.93 mV (0.161%)
     - 24 mV
     - 0.160%
     - 0.178%
   * - VDD, fast
     - 1.58 mV (0.119%)
     - 1.97 mV (0.149%)
     - 26.4 mV
     - 0.131%
     - 0.147%
   * - VSS, fast
     - 1.69 mV (0.128%)
     - 2.12 mV (0.160%)
     - 26.4 mV
     - 0.161%
     - 0.179%

The drop stays under a tenth of the limit on both rails at both corners. At the fast corner the current and the drop in millivolts rise by about a tenth, while
the higher supply keeps the drop at the same fraction of it. The maps (section Maps) show where
the worst points lie.

Electromigration
----------------

``scripts/check_em.py`` reads the sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``,
which give the current of every segment between two nodes of the solver. It multiplies each
current by 1.25 and compares it with half of the LEF's limit for its layer:

* a wire segment is matched to the net's special wiring in the DEF that the run analysed, and
  takes the drawn width of that wiring at its narrowest point along the segment;
* a segment inside a cell, an SRAM or a pad is matched to that master's supply pin shapes from
  its LEF, and takes that width;
* a segment on no known shape is held to the layer's minimum width;
* a via segment is matched to the nearest via array of its cut layer, within 2 um. The solver may
  split one array into several branches, so the array's current is their sum, spread evenly over
  its cuts.

The check fails on any wire or via at or over the allowed current, on a missing or unreadable
file, on a line that it cannot parse and on a via segment that matches no via array.

.. list-table:: Limits from the technology LEF
   :header-rows: 1

   * - layer
     - DCCURRENTDENSITY
     - allowed here
   * - Metal1
     - 1 mA/um
     - 0.5 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1 mA/um
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.2 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.7 mA per cut
   * - TopVia2
     - 10 mA per cut
     - 5 mA per cut

.. list-table:: Worst ratio per layer, both rails, at 1.25 times, release 2.2 (estimate)
   :header-rows: 1

   * - layer
     - items
     - worst ratio, typical corner
     - its current
     - worst ratio, fast corner
   * - Metal1
     - 370,915
     - 0.251
     - 0.033 mA
     - 0.280
   * - Via1 to Via3
     - 5,630 each
     - 0.021
     - 0.042 mA
     - 0.022
   * - Metal2
     - 1,630
     - 0.011
     - 0.003 mA
     - 0.012
   * - Metal3
     - 2,672
     - 0.032
     - 0.032 mA
     - 0.036
   * - Metal4
     - 4,588
     - 0.028
     - 0.028 mA
     - 0.031
   * - Via4
     - 8,110
     - 0.021
     - 0.042 mA
     - 0.022
   * - Metal5
     - 7,385
     - 0.034
     - 0.068 mA
     - 0.038
   * - TopVia1
     - 6,127
     - 0.052
     - 0.145 mA
     - 0.057
   * - TopMetal1
     - 6,970
     - 0.031
     - 2.30 mA
     - 0.034
   * - TopVia2
     - 782
     - 0.028
     - 0.56 mA
     - 0.031
   * - TopMetal2
     - 7,027
     - 0.053
     - 1.69 mA
     - 0.059

Every supply wire and via passes at both corners. In release 2.2 the worst ratio at the typical
corner is 0.251 on VDD, on a Metal1 cell pin, and 0.219 on VSS, on a Metal1 wire, and on the fast
corner's currents 0.280 and 0.244 (``doc/power_maps.txt``). Release 2.1's worst ratios were 0.250
and 0.325 (0.277 and 0.361 fast), release 2.0's 0.247 and 0.225 (0.274 and 0.253 fast), and
release 1.4's 0.328 (typical) and 0.366 (fast). The highest ratios are on Metal1, where cell pins
of 0.25 to 0.26 um carry follow-pin current beside the stacked vias of a stripe. The worst item is
a VDD cell pin at (1010.3, 1541.9) um, with 0.033 mA against 0.130 mA allowed. The worst
follow-pin segments carry 0.052 mA (0.057 mA at the fast corner) in 0.44 um of VDD rail at
y = 1194.48 um between x = 1620 and 1636 um, a ratio of 0.238 (0.259). The top layers are used at under a tenth of their
allowance, because the ring and straps are sized for drop, so every pad strap and its via arrays
lie below these ratios.

The kit's process specification (SG13G2 Process Specification, section 2.15, Maximum Current
Densities) gives the same limits for 0.01% failures in 11 years at 105 C. Derated by Black's
equation with a current exponent of 2, a junction at 125 C for 15 years allows 0.50 of them for
an activation energy of 0.7 eV and 0.43 for 0.9 eV. Half the limit therefore covers the
requirement's conditions only up to about 0.7 eV. The worst ratio of release 2.2, 0.280 of half the
limit on the fast corner's currents, is 0.14 of the LEF's figure and leaves room for either case.

Maps
----

``scripts/power_maps.py`` draws each rail's drop and electromigration ratio on a grid of 15.1 um
squares over the die, each square showing the worst value in it. Pads of the core supply and the
SRAMs are outlined. The drop maps are scaled to the largest fraction of the limit (a half, a
quarter or an eighth) that still holds the worst drop, and the electromigration maps run from
0.0001 to 1 on a logarithmic scale. Full-size maps are written to ``build/power``, and the copies
below to ``doc/``, together with ``doc/power_maps.txt``, which names the run.

The maps below come from release 2.2's sign-off run on route-9's layout, at the typical corner,
and from the fast-corner run on the same layout. Their layout and configuration are those of the
runs behind the tables, so the maps show the same figures.

.. include:: power_maps.txt

.. figure:: ir_vdd.png

   Static drop on VDD at 1.25 times the workload's power, typical corner, route-9 (estimate).

.. figure:: ir_vss.png

   Static drop on VSS at 1.25 times the workload's power, typical corner, route-9 (estimate).

.. figure:: em_vdd.png

   VDD current at 1.25 times the workload over half the LEF limit, typical corner, route-9
   (estimate).

.. figure:: em_vss.png

   VSS current at 1.25 times the workload over half the LEF limit, typical corner, route-9
   (estimate).

.. include:: fast/power_maps.txt

.. figure:: fast/ir_vdd.png

   Static drop on VDD at 1.25 times the workload's power, fast corner, route-9 (estimate).

.. figure:: fast/ir_vss.png

   Static drop on VSS at 1.25 times the workload's power, fast corner, route-9 (estimate).

.. figure:: fast/em_vdd.png

   VDD current at 1.25 times the workload over half the LEF limit, fast corner, route-9
   (estimate).

.. figure:: fast/em_vss.png

   VSS current at 1.25 times the workload over half the LEF limit, fast corner, route-9
   (estimate).

Running the checks
------------------

The typical-corner figures come from release 2.2's sign-off run on route-9's layout
(``build/flow/eco/porthole.def``, sha256 e8841e0874920250) with the 27 feed points above. Its
power check passed (5 of 5) with 49.87 mW and every pin annotated, and its ir check passed with
0.119% on VDD and 0.129% on VSS against its 1.6%. ``make core-power`` gave 15.999 mW, ``make em``
on its currents passed with a worst ratio of 0.2511, and ``make power-maps`` drew the maps.
``make power-fast`` then ran ``signoff/porthole_fast.toml`` on the same layout (``power`` 5 of 5
with 60.63 mW, ``ir`` 2 of 2 with 0.119% and 0.128% of 1.32 V), ``make em-fast`` passed on its
currents with a worst ratio of 0.2803, ``make power-maps-fast`` drew the fast-corner maps into
``doc/fast/``, and ``make pad-currents`` gave the pad table. Release 2.1's run on route-8 gave
49.58 mW, 15.711 mW in the core, 0.104% and 0.128% and a worst ratio of 0.3253 (fast: 60.28 mW,
0.3612). Release 2.0's run on route-6 gave
49.78 mW, 15.913 mW in the core, 0.118% and 0.142% and a worst ratio of 0.2466 (fast: 60.53 mW,
0.2736).

Both scripts read the ``ir`` folder of a sign-off run and the layout, LEF list and report that the
run keeps beside it. ``make em`` runs the electromigration check, writes every checked wire and via
to ``build/power/VDD.em.csv`` and ``build/power/VSS.em.csv``, and exits non-zero on a failure.
``make power-maps`` redraws the maps. Both take the whole sign-off run by default, and
``IR_RUN=build/signoff/NAME`` points them at another run. ``make em-fast`` and ``make
power-maps-fast`` do the same on the fast-corner run (``build/signoff/porthole_fast``, written to
``build/power_fast``).

Earlier releases
----------------

Release 2.1's and release 2.0's figures stand beside release 2.2's in the tables above.
Releases 1.1 to 1.4 shared route-5's grid, pads and placement. Their typical-corner power was
60.29 mW (route-5), 60.30 mW (eco-1) and 60.335 mW (eco-2), 33.87 mW of it in the pads, and
their fast-corner power 73.34 to 73.4 mW. At 1.25 times the workload the drop was at most 0.216%
on VDD and 0.236% on VSS at the typical corner (0.217% and 0.237% fast), and the worst
electromigration ratio 0.328 on typical-corner and 0.366 on fast-corner currents. The release
notes and the run records (``runs/route-5.rst``, ``runs/eco-1.rst``, ``runs/eco-2.rst``) give
their tables.

What is not covered:

* Currents come from the typical and the fast corner. The slow corner's leakage at 125 C is
  higher than either, but leakage is under 0.1% of the core's power here, and its switching
  current is the lowest of the three.
* The pads' own supply current flows in the pad ring, outside this grid, and is not checked.
* Current is spread evenly over the cuts of a via array, so crowding at the ends of an array is
  not seen. The via ratios stay under 0.1.
* The solver meshes a wide wire as parallel branches in places, and each branch is judged
  against the whole wire's width, so the current of a wide wire split into branches is read
  low. The pad straps, the widest wires, are the ones where this matters.
* Pin shapes drawn as polygons in a LEF are not read, so a segment on one is held to the
  minimum width.
* Only the DC average limit is checked. Peak and RMS currents of the signal wires are outside
  this document.
