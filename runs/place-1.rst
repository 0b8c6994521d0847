place-1: first placement at full size
=====================================

The first run took the whole chip from RTL to detailed placement at
``DESC_DEPTH`` = 16 (commit e7fbd03), with ideal clocks, scan flops swapped in
and chains not yet stitched. It decided the depth and showed where closure
work lies.

Synthesis counted 22,681 cells, of which 5,838 are registers. The plan's unit
table adds up to 28,300 and the requirements estimate 31,000, so the count is
well short. The descriptor FIFOs came out smaller than planned because each
entry bank is clock gated, which removes the enable multiplexers, and because
flat synthesis attributes the read multiplexers to their readers.

.. list-table:: Cells per unit at the first synthesis (``DESC_DEPTH`` = 16)
   :header-rows: 1

   * - unit
     - plan
     - cells
   * - descriptor FIFOs
     - 5,000
     - 2,110
   * - SPI registers and status counters
     - 3,000
     - 1,227
   * - framer and CRC
     - 2,500
     - 844
   * - link egress
     - 2,000
     - 5,118
   * - camera ingress
     - 2,500
     - 2,205
   * - RMII receive and transmit
     - 3,000
     - 3,254
   * - upstream deframer
     - 1,800
     - 2,503
   * - queue manager
     - 2,000
     - 826
   * - scheduler
     - 1,500
     - 1,638
   * - I2S, I2C and GPIO
     - 2,600
     - 1,740
   * - BIST
     - 1,500
     - 760
   * - clocks, resets and pads
     - 300
     - 130
   * - SRAM capture registers
     - 
     - 320
   * - total
     - 28,300
     - 22,675

Logic is counted with the registers it feeds, so the link egress figure holds the
link FIFO's read multiplexer and the framer's figure leaves out the descriptor head
multiplexer. Hold delay cells are added after the clock tree and are not counted.

Decision: ``DESC_DEPTH`` is set to 24, the largest accepted depth and the one nearest
31,000 cells. Each step of depth adds 108 gated flops and their share of the head
multiplexers. Even at 24 the chip stays well below the estimate, so the planned size
is corrected in the documents rather than met by adding logic. The workload at depth
8 and at depth 24 carries exactly the same traffic (``scripts/depth_check.sh``: link
busy 12,297 of 14,000 symbols, no packet lost, video figure 106 at both).

.. list-table:: Placed timing, slow corner, ideal clocks, 5% derate
   :header-rows: 1

   * - clock
     - worst setup slack (ns)
   * - ``core_clk``
     - +0.63 (framer CRC)
   * - ``link_clk``
     - +2.44
   * - ``pix_clk``
     - +3.50
   * - ``ref_clk``
     - +7.26
   * - ``link_fwd_clk``
     - +1.07

The SRAM read path had 1.17 ns of slack and the scheduler-to-read-address path 7.10
ns. Hold failed by up to 0.60 ns (total -64.5 ns) at the SRAM data and address
inputs, as the plan expects before the clock tree and hold repair. Global routing
estimated 4.5% of tracks in use with no overflow; 31 nets cross an SRAM row, all of
them pad nets.

Not checked in this run: clock tree, hold repair, routing, the fast corner.
