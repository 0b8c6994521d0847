route-6: release 2.0's layout with the gated RTL, the bypass in the netlist and spares by the floorplan
========================================================================================================

route-6 is the first layout of release 2.0. It is built from synthesis on the gated RTL
(``d7d6824``), with three changes in the flow against release 1.4, whose layout was release
1.1's with two ECOs on it:

* The floorplan generator sizes the core for 52% utilization at this revision's RTL freeze. It
  counts the standard cells after scan, the memory bypass that the scan step adds (a mux for each
  capture register and an XOR for each fold input past the first of its bit, with a buffer for
  every eight muxes on ``test_mode``) and the spare kits, one 12-cell kit for each hundredth of
  the cells. The die, the core's x origin and width, the pad ring and order, the SRAM rows and
  their pin sides stay as they were; the height is rounded up to whole rows and centred on the
  row grid. The generator stops if the core exceeds the locked goal of 2,485,556 um2.
* The scan step adds the bypass to the netlist before placement, by the rule of run eco-2, and
  writes the fold table ``build/flow/scan/fold.tsv``: each fold input with the macro pin whose
  net it must stay on. Placement (after its design repair) and the eco stage (after the last hold
  repair) move every fold input that repair left off its macro pin's net back onto it, behind a
  buffer at the pin, and the eco stage routes the moved nets again.
* The floorplan places 18 spare kits (216 cells, 1.0% of the cells) on a grid of three rows over
  the logic band, fixed, with every input on the kit's tie cells. The tree builder takes the 181
  clock gates as tree nodes, the SRAM clock tap walks up through the capture banks' gates to a
  free tree net, and the capture fences admit those gates by name.

The flow ran three times. The first two ran on the first part of the RTL (FIFO storage and
capture registers gated, ``9a03151``), the third on the frozen RTL; each took about 10 minutes
from synthesis to the eco stage at 8 threads.

Fold inputs behind hold repair
------------------------------

In the first run the eco stage connected each fold input straight onto its macro pin's net,
which after hold repair is driven by a delay cell (``sg13g2_dlygate4sd3_1``). The eco stage
started clean and then broke the limits and the read-side setup:

.. list-table:: Eco stage, first run (part 1 of the RTL), slow corner func and worst limit count
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - hold WNS, fast (ns)
     - core limit violations
   * - before the move
     - +1.003
     - +0.051
     - 0
   * - after moving 229 fold inputs
     - -0.536
     - +0.053
     - 20
   * - after a repair round and 43 more moves
     - -0.771
     - +0.053
     - 43
   * - after the second round and 29 more
     - +0.351
     - +0.042
     - 36 (the stage stopped)

The violations were slews on SRAM BIST data pins (``A_BIST_DIN``, ``B_BIST_DIN``): a delay cell
then drove the fold's wire as well as its pin, and each repair round split the nets again. The
fix puts a ``sg13g2_buf_2`` at the macro pin for every moved fold input. The buffer takes the pin
and the fold input, so the delay cell drives one short wire and the fold's wire hangs on a
buffer, and a net that is full under the fanout limit of 8 gains no load. The second run moved
229 inputs behind 229 buffers in one pass and ended at +0.544 ns setup and +0.062 ns hold with no
limit violation.

Final run
---------

.. list-table:: route-6 on the frozen RTL
   :header-rows: 1

   * - item
     - route-6
     - release 1.4 (eco-2)
   * - core
     - 1,951.20 x 1,254.96 um, 2,448,678 um2 (332 rows)
     - 1,951.20 x 1,273.86 um, 2,485,556 um2
   * - cells counted at the floorplan
     - 20,595 (563,466 um2 after scan), bypass 510 (8,346 um2), 18 spare kits (2,874 um2),
       SRAMs 663,258 um2: 51.88%
     - 24,445 (592,824 um2 after scan), SRAMs: 51.84%; bypass and spares added later
   * - fold inputs moved, placement and eco stage
     - 205 and 197, each behind a buffer at its pin
     - none (the fold was added after routing)
   * - global route
     - no overflow; tightest area 69% of what detailed routing can fill
     - no overflow
   * - eco stage, setup and hold before the move
     - +0.486 ns (func, slow), +0.054 ns (func, fast)
     - (release 1.1: +0.710 and +0.052)
   * - eco stage after the move
     - +0.486 ns, +0.051 ns (shift, fast); no repair round, no limit violation
     -
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - instances (fill left out), fill cells
     - 29,767, 84,313
     - 33,440 (release 1.4's final DEF)

``make check-targets-final`` meets every target on the final database: utilization 51.86% on
the scan DEF, the keep-out empty, each capture fence holding its registers, its two clock gates,
its bypass muxes and a few repair buffers, the 8 chains (longest 1,111) and all 470 fold inputs
on their macro pins' nets. ``make clock-report`` counts 4,851 registers below the 181 gates and
1,873 free, and 1,405 tree buffers and inverters. The core_clk and link_clk trunks keep their rule
(417.1 um and 431.5 um on Metal4 and Metal5).

Pictures: ``runs/route-6-layout.png`` (routed GDS), ``runs/route-6-corner.png``,
``runs/route-6-density.png`` (placed density, fullest bin 86.1%) and
``runs/route-6-congestion.png`` (global route, 36 of 28,734 bins at 100% or more).

Not checked here
----------------

The sign-off figures of this layout are in ``runs/release-2.0.rst``. The first two runs' layouts
were not kept. No setting was swept: the buffer at the pin was the one change between the first
and second run, and the third differs only in its RTL.
