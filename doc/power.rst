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

The figures in this document come from run route-5, the layout of release 1.1, except where
release 1.2 (run eco-1) or release 1.4 (run eco-2) is named; the next sections compare them. Every power,
drop and current figure is an estimate. Power and currents come from the cell, pad and SRAM
Liberty at the typical corner (1.20 V, 25 C), which the sign-off judges, and again at the fast
corner (1.32 V, -40 C), where the switching current is highest. The SRAMs draw their current at
their LEF pins as abstract views, and glitch power is left out.

Release 1.4
-----------

Release 1.4 keeps release 1.2's grid, pads and placement and adds the 642 cells of the memory
bypass (``runs/eco-2.rst``). Its whole sign-off and the fast-corner run after it, both in the
clean-checkout ``make signoff`` of ``runs/release-1.4.rst``, give the figures below. The fold
toggles with the SRAM inputs in function, so power rises by 31 uW at the typical corner, 13.4 uW
of it in the bypass cells. Drop and electromigration are release 1.2's to the digits
given.

.. list-table:: Release 1.4 (eco-2) against release 1.2 (eco-1), at 1.25 times the workload unless noted (estimate)
   :header-rows: 1

   * - figure
     - limit
     - eco-1
     - eco-2
   * - power at the workload, typical corner
     -
     - 60.30 mW
     - 60.335 mW
   * - power at the workload, fast corner
     -
     - 73.36 mW
     - 73.4 mW
   * - drop on VDD, VSS, typical corner
     - 2%
     - 0.216%, 0.236%
     - 0.216%, 0.236%
   * - drop on VDD, VSS, fast corner
     - 2%
     - 0.217%, 0.237%
     - 0.217%, 0.237%
   * - worst electromigration ratio, typical and fast corner
     - 1 (half the LEF limit)
     - 0.328, 0.366
     - 0.328, 0.366
   * - core supply current at the workload, typical and fast corner
     -
     -
     - 22.05 mA and 24.47 mA a rail, at most 8.24 mA in one pad (VSS east, fast)

The maps at the end of this chapter are release 1.4's.

Release 1.2
-----------

Release 1.2 keeps release 1.1's grid, pads and placement and adds the ECO's 28 cells and 516
spare cells (``runs/eco-1.rst``). Its whole sign-off and the fast-corner run after it, both in
the clean-checkout ``make signoff`` of ``runs/release-1.2.rst``, give the figures below beside
release 1.1's. Every one is within the requirements.

.. list-table:: Release 1.2 (eco-1) against release 1.1 (route-5), at 1.25 times the workload unless noted (estimate)
   :header-rows: 1

   * - figure
     - limit
     - route-5
     - eco-1
   * - power at the workload, typical corner
     -
     - 60.29 mW
     - 60.30 mW
   * - power at the workload, fast corner
     -
     - 73.34 mW
     - 73.36 mW
   * - drop on VDD, typical corner
     - 2%
     - 0.22%
     - 0.216%
   * - drop on VSS, typical corner
     - 2%
     - 0.24%
     - 0.236%
   * - drop on VDD, fast corner
     - 2%
     - 0.22%
     - 0.217%
   * - drop on VSS, fast corner
     - 2%
     - 0.24%
     - 0.237%
   * - worst electromigration ratio, typical corner
     - 1 (half the LEF limit)
     - 0.33
     - 0.328
   * - worst electromigration ratio, fast corner
     - 1 (half the LEF limit)
     - 0.37
     - 0.366

Grid
----

``flow/pdn.tcl`` builds the grid, whose geometry is set out in the Floorplan document (section
Power grid). The table lists what carries current, with the via arrays counted in the route-5
layout over both nets.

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

Workload power
--------------

The sign-off runs the testbench's workload on the routed netlist, with parasitics extracted from
the final layout, and all 118,863 pins are annotated. The pads draw their own power from the pad
ring, so the grid carries the rest: 26.41 mW at the typical corner, which is 22.0 mA at 1.2 V
and 27.5 mA at 1.25 times, and 32.24 mW at the fast corner, 24.4 mA at 1.32 V and 30.5 mA at
1.25 times. The fast corner's figures come from ``signoff/porthole_fast.toml``, which runs the
sign-off's ``power`` and ``ir`` with ``[power] corner`` at ``fast_1p32V_m40C`` and every other
setting and limit of the release configuration.

.. list-table:: Power of the workload on route-5 (estimate)
   :header-rows: 1

   * - figure
     - typical corner
     - fast corner
   * - total (``power_mw``)
     - 60.29 mW
     - 73.34 mW
   * - pads
     - 33.87 mW
     - 41.10 mW
   * - clock network
     - 7.73 mW
     - 9.53 mW
   * - sequential cells
     - 16.82 mW
     - 20.37 mW
   * - combinational cells
     - 1.30 mW
     - 1.58 mW
   * - SRAMs
     - 0.56 mW
     - 0.76 mW
   * - leakage
     - 0.009 mW
     - 0.021 mW
   * - core, carried by the grid
     - 26.41 mW
     - 32.24 mW
   * - workload length, energy
     - 279.8 us, 16.9 uJ
     - 279.8 us, 20.5 uJ

The core current enters through the two or three straps of each core supply pad. The table gives
each pad's current at 1.25 times the workload, summed over its feed points
(``scripts/pad_currents.py``, ``make pad-currents``).

.. list-table:: Current of each core supply pad at 1.25 times the workload, route-5 (estimate)
   :header-rows: 1

   * - pad
     - VDD typical
     - VDD fast
     - VSS typical
     - VSS fast
   * - east
     - 7.70 mA
     - 8.54 mA
     - 9.27 mA
     - 10.28 mA
   * - north, west pair
     - 3.59 mA
     - 3.98 mA
     - 3.54 mA
     - 3.93 mA
   * - north, east pair
     - 4.85 mA
     - 5.38 mA
     - 3.91 mA
     - 4.33 mA
   * - south
     - 5.22 mA
     - 5.80 mA
     - 4.16 mA
     - 4.62 mA
   * - west
     - 6.15 mA
     - 6.83 mA
     - 6.64 mA
     - 7.37 mA
   * - all five
     - 27.5 mA
     - 30.5 mA
     - 27.5 mA
     - 30.5 mA

Static IR drop
--------------

The solver takes the grid from the final DEF with the technology LEF's resistances, draws each
instance's power at its supply pins, and holds the feed points at the ideal supply. The pad cells,
bond wires and package are outside the figure. The limit is 2% of the corner's supply at 1.25
times.

.. list-table:: Worst static drop on route-5 (estimate)
   :header-rows: 1

   * - rail, corner
     - at the workload
     - at 1.25 times
     - limit at 1.25 times
     - where (um)
   * - VDD, typical
     - 2.07 mV (0.17%)
     - 2.59 mV (0.22%)
     - 24 mV
     - ``_28131_`` at (1667.4, 1330.2)
   * - VSS, typical
     - 2.27 mV (0.19%)
     - 2.83 mV (0.24%)
     - 24 mV
     - ``clkbuf_leaf_0__00340_`` at (1453.2, 1265.9)
   * - VDD, fast
     - 2.29 mV (0.17%)
     - 2.86 mV (0.22%)
     - 26.4 mV
     - ``_28131_`` at (1667.4, 1330.2)
   * - VSS, fast
     - 2.50 mV (0.19%)
     - 3.13 mV (0.24%)
     - 26.4 mV
     - ``clkbuf_4_2_0__00340_`` at (1512.2, 1198.7)

The worst points lie in the middle of the logic band, far from every pad strap. At the fast
corner the current rises by about a tenth, and so does the drop in millivolts, while the higher
supply keeps the drop at the same fraction of it. Both rails stay under an eighth of the limit
at both corners.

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

.. list-table:: Worst wire or via per layer on route-5, both rails, at 1.25 times (estimate)
   :header-rows: 1

   * - layer
     - items
     - worst at the typical corner
     - current
     - allowed
     - ratio
     - ratio at the fast corner
   * - Metal1
     - 380,363
     - VSS cell pin, 0.26 um, at (2013.8, 1281.7)
     - 0.043 mA
     - 0.130 mA
     - 0.33
     - 0.37
   * - Via1
     - 5,746
     - VSS stack, 10 cuts, at (1934.0, 1485.5)
     - 0.045 mA
     - 2.0 mA
     - 0.022
     - 0.025
   * - Metal2
     - 1,660
     - VSS via pad under the west ring, 0.29 um, at (370.7, 1402.4)
     - 0.004 mA
     - 0.29 mA
     - 0.014
     - 0.015
   * - Via2, Via3
     - 5,746 each
     - as Via1
     - 0.045 mA
     - 2.0 mA
     - 0.022
     - 0.025
   * - Metal3
     - 2,712
     - VDD rail of the pad ring at the south-west corner, 1 um, at (309.0, 322.5)
     - 0.050 mA
     - 1.0 mA
     - 0.050
     - 0.056
   * - Metal4
     - 4,618
     - as Metal3
     - 0.044 mA
     - 1.0 mA
     - 0.044
     - 0.049
   * - Via4
     - 8,226
     - as Via1
     - 0.045 mA
     - 2.0 mA
     - 0.022
     - 0.025
   * - Metal5
     - 7,425
     - VSS SRAM strap, 2 um, at (851.3, 1988.1)
     - 0.110 mA
     - 2.0 mA
     - 0.055
     - 0.061
   * - TopVia1
     - 6,243
     - VSS SRAM strap to stripe, 4 cuts, at (854.0, 1988.8)
     - 0.233 mA
     - 2.8 mA
     - 0.083
     - 0.092
   * - TopMetal1
     - 7,179
     - VDD ring beside the east pad, 10 um, at (2361.2, 1221.5)
     - 3.86 mA
     - 75 mA
     - 0.051
     - 0.057
   * - TopVia2
     - 783
     - VSS stripe crossing, 4 cuts, at (2294.0, 1282.0)
     - 0.62 mA
     - 20 mA
     - 0.031
     - 0.035
   * - TopMetal2
     - 7,021
     - VSS stripe, 4 um, at (2293.0, 1282.0)
     - 2.28 mA
     - 32 mA
     - 0.071
     - 0.079

Every supply wire and via passes at both corners. At the typical corner the worst ratio is 0.26
on VDD and 0.33 on VSS, and on the fast corner's currents 0.28 and 0.37. The highest ratios are
on Metal1, most of them in the eastern third of the logic band. The worst item is a cell pin of
0.26 um at (2013.8, 1281.7) um, through which the solver lets follow-pin current pass beside the
stacked vias of a VSS stripe. The worst follow-pin segment carries 0.060 mA (0.066 mA at the fast
corner) in 0.44 um beside the stacked vias of the VSS stripe at x = 2204 um, a ratio of 0.27
(0.30). The top layers are used at under a tenth of their allowance, because the ring and
straps are sized for drop.

Each pad's whole current runs in its two or three straps, so the split straps carry the highest
current per wire of the grid, in metal 14 to 20 um wide. They stay far below the layer's worst:
the worst TopMetal1 and TopMetal2 items are a 10 um ring segment and a 4 um stripe (0.057 and
0.079 at the fast corner), and the worst TopVia2 array is a stripe crossing (0.035), so every
strap and every strap's via array lies below these ratios at 1.25 times.

The kit's process specification (SG13G2 Process Specification, section 2.15, Maximum Current
Densities) gives the same limits for 0.01% failures in 11 years at 105 C. Derated by Black's
equation with a current exponent of 2, a junction at 125 C for 15 years allows 0.50 of them for
an activation energy of 0.7 eV and 0.43 for 0.9 eV. Half the limit therefore covers the
requirement's conditions only up to about 0.7 eV. The worst ratio here, 0.37 of half the limit
on the fast corner's currents, is 0.18 of the LEF's figure and leaves room for either case.

Maps
----

``scripts/power_maps.py`` draws each rail's drop and electromigration ratio on a grid of 15.1 um
squares over the die, each square showing the worst value in it. Pads of the core supply and the
SRAMs are outlined. The drop maps are scaled to the largest fraction of the limit (a half, a
quarter or an eighth) that still holds the worst drop, and the electromigration maps run from
0.0001 to 1 on a logarithmic scale. Full-size maps are written to ``build/power``, and the copies
below to ``doc/``, together with ``doc/power_maps.txt``, which names the run.

The maps below come from release 1.4's whole sign-off run on eco-2, at the typical corner, and
from the fast-corner run that ``make signoff`` makes after it on the same layout. Their layout
and configuration are those of the runs behind the tables, so the maps show the same figures.

.. include:: power_maps.txt

.. figure:: ir_vdd.png

   Static drop on VDD at 1.25 times the workload's power, typical corner, eco-2 (estimate).

.. figure:: ir_vss.png

   Static drop on VSS at 1.25 times the workload's power, typical corner, eco-2 (estimate).

.. figure:: em_vdd.png

   VDD current at 1.25 times the workload over half the LEF limit, typical corner, eco-2
   (estimate).

.. figure:: em_vss.png

   VSS current at 1.25 times the workload over half the LEF limit, typical corner, eco-2
   (estimate).

.. include:: fast/power_maps.txt

.. figure:: fast/ir_vdd.png

   Static drop on VDD at 1.25 times the workload's power, fast corner, eco-2 (estimate).

.. figure:: fast/ir_vss.png

   Static drop on VSS at 1.25 times the workload's power, fast corner, eco-2 (estimate).

.. figure:: fast/em_vdd.png

   VDD current at 1.25 times the workload over half the LEF limit, fast corner, eco-2
   (estimate).

.. figure:: fast/em_vss.png

   VSS current at 1.25 times the workload over half the LEF limit, fast corner, eco-2
   (estimate).

Running the checks
------------------

The typical-corner figures come from release 1.1's whole sign-off run on route-5 (``make
signoff`` from a clean checkout at commit 5e20dee, layout ``build/flow/eco/porthole.def``,
sha256 5f004386377ab70b; the first clean run at 8065f4f built the same layout and gave the same
figures) with the 27 feed points above. Its power check passed (5 of 5) with
60.29 mW and every pin annotated, and its ir check passed with 0.172% on VDD and 0.189% on VSS
against its 1.6%. ``make em`` on its currents passed with a worst ratio of 0.3281, and ``make
power-maps`` drew the maps. In the same ``make signoff``, ``make power-fast`` ran
``signoff/porthole_fast.toml`` on the same layout (``power`` 5 of 5 with 73.34 mW, ``ir`` 2 of 2
with 0.174% and 0.190% of 1.32 V), ``make em-fast`` passed on its currents with a worst ratio of
0.3663, and ``make power-maps-fast`` drew the fast-corner maps into ``doc/fast/``.

Both scripts read the ``ir`` folder of a sign-off run and the layout, LEF list and report that the
run keeps beside it. ``make em`` runs the electromigration check, writes every checked wire and via
to ``build/power/VDD.em.csv`` and ``build/power/VSS.em.csv``, and exits non-zero on a failure.
``make power-maps`` redraws the maps. Both take the whole sign-off run by default, and
``IR_RUN=build/signoff/NAME`` points them at another run. ``make em-fast`` and ``make
power-maps-fast`` do the same on the fast-corner run (``build/signoff/porthole_fast``, written to
``build/power_fast``).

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
