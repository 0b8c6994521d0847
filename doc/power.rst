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

Every power, drop and current figure below is an estimate. The power comes from the typical corner
(1.20 V, 25 C) of the cell and SRAM Liberty, the SRAMs draw their current at their LEF pins as
abstract views, and glitch power is left out.

Grid
----

``flow/pdn.tcl`` builds the grid, whose geometry is set out in the Floorplan document (section
Power grid). The table lists what carries current, with the via arrays as the layout has them.

.. list-table:: Supply grid of VDD and VSS
   :header-rows: 1

   * - element
     - layer
     - width
     - pitch or count
   * - pad straps, VDD
     - TopMetal2
     - 65 um
     - one per pad
   * - pad straps, VSS
     - TopMetal1, stepping to TopMetal2 on the east and west sides
     - 34 to 44 um (53 to 54 um on TopMetal2)
     - one per pad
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
   * - stacked vias, follow-pin to TopMetal1 stripe
     - Via1 to Via4, TopVia1
     - 1 x 10 cuts each, 1 x 4 on TopVia1
     - 5,746
   * - SRAM pin vias
     - Via4 onto the Metal4 pins, TopVia1 up to the stripes
     - 4 x 6 or 4 x 9 cuts, 1 x 4
     - 2,480 and 497
   * - ring and stripe crossings, pad straps
     - TopVia2
     - 2 x 2 to 5 x 5 cuts, 5 x 17 to 36 x 7 at the pads
     - 767

The layout has no block pins on VDD and VSS, so the sign-off needs its feed points. They are
given in ``[power] sources`` of ``signoff/porthole.toml``, one point on each pad strap where it
lies over its pad. The solver holds a square of the strap's width there at the ideal supply.

.. list-table:: Feed points (um)
   :header-rows: 1

   * - pad
     - VDD, TopMetal2
     - VSS, TopMetal1
   * - east
     - (2420, 1193)
     - (2410, 1280)
   * - north, east pair
     - (2080, 2420)
     - (2188, 2410)
   * - north, west pair
     - (730, 2420)
     - (838, 2410)
   * - south
     - (1416, 300)
     - (1553, 310)
   * - west
     - (300, 1576)
     - (310, 1650)

Workload power
--------------

The sign-off runs the testbench's workload on the routed netlist, with parasitics extracted from
the final layout, and all 119,313 pins are annotated. The pads draw their own power from the pad
ring, so the grid carries the remaining 29.51 mW, which is 24.6 mA at 1.2 V and 30.7 mA at 1.25
times.

.. list-table:: Power of the workload, typical corner (estimate)
   :header-rows: 1

   * - figure
     - value
   * - total (``power_mw``)
     - 63.38 mW
   * - pads
     - 33.87 mW
   * - clock network
     - 10.79 mW
   * - sequential cells
     - 16.87 mW
   * - combinational cells
     - 1.29 mW
   * - SRAMs
     - 0.56 mW
   * - leakage
     - 0.010 mW
   * - core, carried by the grid
     - 29.51 mW
   * - workload length
     - 279.8 us, 17.7 uJ

Static IR drop
--------------

The solver takes the grid from the final DEF with the technology LEF's resistances, draws each
instance's power at its supply pins, and holds the feed points at the ideal supply. The pad cells,
bond wires and package are outside the figure.

.. list-table:: Worst static drop (estimate)
   :header-rows: 1

   * - rail
     - at the workload
     - at 1.25 times
     - limit at 1.25 times
     - where (um)
   * - VDD
     - 2.09 mV (0.17%)
     - 2.61 mV (0.22%)
     - 24 mV (2%)
     - ``_27494_`` at (1675.6, 1278.0)
   * - VSS
     - 2.43 mV (0.20%)
     - 3.04 mV (0.25%)
     - 24 mV (2%)
     - ``_30168_`` at (1743.4, 1251.5)

The worst drop lies in the band east of the control queue, far from every pad strap. Both rails
stay under an eighth of the limit.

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

.. list-table:: Worst wire or via per layer, both rails, at 1.25 times (estimate)
   :header-rows: 1

   * - layer
     - items
     - worst
     - current
     - allowed
     - ratio
   * - Metal1
     - 394,629
     - VSS cell pin, 0.26 um, at (2287.8, 1281.0)
     - 0.058 mA
     - 0.130 mA
     - 0.44
   * - Via1
     - 5,746
     - VSS stack, 10 cuts, at (2024.0, 1024.4)
     - 0.050 mA
     - 2.0 mA
     - 0.025
   * - Metal2
     - 1,650
     - VSS via pad, 0.29 um
     - 0.009 mA
     - 0.29 mA
     - 0.030
   * - Via2, Via3
     - 5,746 each
     - as Via1
     - 0.050 mA
     - 2.0 mA
     - 0.025
   * - Metal3
     - 2,702
     - VSS bus of the pad ring beside the west VSS pad
     - 0.024 mA
     - 1.0 mA
     - 0.024
   * - Metal4
     - 4,608
     - VDD pin of the Ethernet queue, 4.42 um
     - 0.172 mA
     - 4.42 mA
     - 0.039
   * - Via4
     - 8,226
     - as Via1
     - 0.050 mA
     - 2.0 mA
     - 0.025
   * - Metal5
     - 7,415
     - VSS SRAM strap, 2 um, at (851.3, 1988.1)
     - 0.119 mA
     - 2.0 mA
     - 0.060
   * - TopVia1
     - 6,243
     - VSS SRAM strap to stripe, 4 cuts
     - 0.253 mA
     - 2.8 mA
     - 0.090
   * - TopMetal1
     - 7,148
     - VDD ring beside the east pad, 10 um
     - 4.34 mA
     - 75 mA
     - 0.058
   * - TopVia2
     - 767
     - VSS stripe crossing, 4 cuts, at (2294.0, 1282.0)
     - 0.72 mA
     - 20 mA
     - 0.036
   * - TopMetal2
     - 6,741
     - VSS stripe, 4 um, at (2293.0, 1282.0)
     - 2.56 mA
     - 32 mA
     - 0.080

Every supply wire and via passes, with a worst ratio of 0.34 on VDD and 0.44 on VSS. The highest
ratios are on Metal1 beside the east VSS pad, where the follow-pins run 47 um from the last VSS
stripe (x = 2294 um) to the ring. The worst follow-pin segment there carries 0.091 mA in 0.44 um, a
ratio of 0.41. The worst cell pins lie beside the stacked vias of that stripe, where the solver lets
current enter the follow-pin through a cell's own pin. The top layers are used at under a tenth of
their allowance, because the ring and straps are sized for drop.

The kit's process specification (SG13G2 Process Specification, section 2.15, Maximum Current
Densities) gives the same limits for 0.01% failures in 11 years at 105 C. Derated by Black's
equation with a current exponent of 2, a junction at 125 C for 15 years allows 0.50 of them for
an activation energy of 0.7 eV and 0.43 for 0.9 eV. Half the limit therefore covers the
requirement's conditions only up to about 0.7 eV. The worst ratio here, 0.44, leaves room for
either case.

Maps
----

``scripts/power_maps.py`` draws each rail's drop and electromigration ratio on a grid of 15.1 um
squares over the die, each square showing the worst value in it. Pads of the core supply and the
SRAMs are outlined. The drop maps are scaled to the largest fraction of the limit (a half, a
quarter or an eighth) that still holds the worst drop, and the electromigration maps run from
0.0001 to 1 on a logarithmic scale. Full-size maps are written to ``build/power``, and the copies
below to ``doc/``, together with ``doc/power_maps.txt``, which names the run:

.. include:: power_maps.txt

.. figure:: ir_vdd.png

   Static drop on VDD at 1.25 times the workload's power, from the run named above (estimate).

.. figure:: ir_vss.png

   Static drop on VSS at 1.25 times the workload's power, from the run named above (estimate).

.. figure:: em_vdd.png

   VDD current at 1.25 times the workload over half the LEF limit, from the run named above
   (estimate).

.. figure:: em_vss.png

   VSS current at 1.25 times the workload over half the LEF limit, from the run named above
   (estimate).

Running the checks
------------------

The figures in the tables come from ``build/signoff/power_ir``, a run of the power and ir checks
alone on the route-1 layout (sha256 01beda4b48cbcac1) with the feed points above. The whole sign-off
run of the same layout reports the same power figures. On the route-3 layout the whole sign-off
run's ir check passed with 1.99 mV (0.17%) on VDD and 2.40 mV (0.20%) on VSS at the workload,
2.49 and 3.00 mV at 1.25 times, and ``make em`` on its currents found a worst ratio of 0.31 on VDD
and 0.44 on VSS. The maps are drawn from that route-3 run (``doc/power_maps.txt``).

Both scripts read the ``ir`` folder of a sign-off run and the layout, LEF list and report that the
run keeps beside it. ``make em`` runs the electromigration check, writes every checked wire and via
to ``build/power/VDD.em.csv`` and ``build/power/VSS.em.csv``, and exits non-zero on a failure.
``make power-maps`` redraws the maps. Both take the whole sign-off run by default, and
``IR_RUN=build/signoff/NAME`` points them at another run.

What is not covered:

* Currents come from the typical corner. At the fast corner's 1.32 V the switching current rises
  by about a tenth, and leakage at 125 C by far more, but leakage is 0.03% of the core's power
  here.
* The pads' own supply current flows in the pad ring, outside this grid, and is not checked.
* Current is spread evenly over the cuts of a via array, so crowding at the ends of an array is
  not seen. The via ratios stay under 0.1.
* Pin shapes drawn as polygons in a LEF are not read, so a segment on one is held to the
  minimum width.
* Only the DC average limit is checked. Peak and RMS currents of the signal wires are outside
  this document.
