equiv-2: release 2.0's RTL against release 1.4's
==================================================

Release 2.0 clocks banks of registers through ``psl_clock_gate`` where release 1.4 held them
through a mux. Run equiv-2 compares the two RTL versions with the equivalence checker, which may
take a library clock gate (``sg13g2_slgcp_1``) as the enable of the flip-flops below it. Release
1.4 (the golden) is commit 1c9af4a with ``eco/rmii_tx_reset.patch`` applied, taken from git by the
target itself. Release 2.0 (the candidate) is the RTL frozen at commit d7d6824, in which the RMII
fix is merged. ``rtl/porthole.sv`` is the same in both and is not compared.

The figures come from one run of ``make -j2 equiv-1.4`` as committed with this record, in an
emptied ``build/equiv-1.4`` on 2026-12-23 from 00:36:58 to 00:37:24 UTC (26 s), with four threads
a job, at most two jobs at once and a budget of 900 s a job. The checker's own lines are in
``tools/equiv-2_lines.txt``.

Method
------

The chip is compared unit by unit. Each changed module is compared with its release 1.4 version
at every parameter set that the chip uses, and the modules that only pass ``scan_en`` down are
compared whole with their units inside. ``porthole_core`` is compared with its eight changed
units as boxes. Release 1.4's unit is written by the synthesis tool as a reference, and release
2.0's is flattened and mapped to gate cells by Yosys, with the clock gate cells kept.
``scan_en`` and ``test_mode`` are held at 0, and where release 1.4 has no ``scan_en`` port,
release 2.0's is tied low. Pulses on clocks and resets are not looked for in any job, since gated
and asynchronous clocks meet in most units.

Registers are paired one to one where the names allow it, which is the strict claim. Where a
unit's registers were rearranged, such as a valid flag that now loads at every edge instead of
in a branch (``psl_i2s_rx``, ``psl_i2c_monitor``), the pairing ends without an answer although
no trace at the ports differs. These units are compared with free registers, and every power-up
of release 2.0 must then act as one of release 1.4.

Six units need one more setting. Their gates also open while the unit's reset is low, so a reset
that ends exactly at a clock edge loads the bank in release 2.0 and not in release 1.4. The
checker shows that trace (``psl_i2s_rx``: ``sample[31]`` in the second frame, with ``rst_n``
rising at the edge). In these jobs an edge at which the reset ends does not count. The resets
are released synchronously in each domain, and the layout's timing checks include their
recovery.

A cut turns the named registers into an output of their D pin and an input for their Q pin on
both sides, so that the rest of a unit that can't match is still compared. The other names of
those nets are dropped first, so that both sides get the same ports.

.. list-table:: Settings by unit
   :header-rows: 1

   * - unit
     - top and parameters
     - clocks
     - registers
     - other settings
   * - link_fifo
     - ``psl_link_fifo``
     - ``wr_clk``, ``rd_clk``
     - paired
     -
   * - async_fifo_video, _eth, _link, _tx
     - ``psl_async_fifo``, WIDTH and DEPTH 36 and 8, 38 and 4, 35 and 4, 36 and 4
     - ``wr_clk``, ``rd_clk``
     - paired
     -
   * - sram_512x32, _256x32, _256x16
     - ``psl_sram_2p``, WORDS and BITS as named
     - ``clk``
     - paired
     - must not be equivalent
   * - sram_512x32_cut, _256x32_cut, _256x16_cut
     - the same
     - ``clk``
     - paired
     - ``a_rdata`` and ``b_rdata`` cut
   * - registers, spi_slave, i2s_rx, event_sampler
     - ``psl_registers``, ``psl_spi_slave``, ``psl_i2s_rx``, ``psl_event_sampler``
     - ``clk``
     - free
     - the end of the reset not counted at an edge
   * - i2c_monitor
     - ``psl_i2c_monitor``
     - ``clk``
     - free
     -
   * - up_writer
     - ``psl_up_writer``
     - ``clk``
     - paired
     -
   * - mbist_cut
     - ``psl_mbist``
     - ``clk``
     - free, after one edge with ``rst_n`` low
     - ``wait_count`` cut
   * - video_ingress, eth_ingress, upstream
     - ``psl_video_ingress``, ``psl_eth_ingress``, ``psl_upstream``
     - ``clk``, and ``pix_clk`` or ``ref_clk``
     - paired
     -
   * - audio_ingress, event_ingress
     - ``psl_audio_ingress``, ``psl_event_ingress``
     - ``clk``
     - free
     - the end of the reset not counted at an edge
   * - core
     - ``porthole_core``
     - ``core_clk``, ``link_clk``, ``cam_pclk``
     - free
     - eight units as boxes, the 12 capture banks cut, an unknown of release 1.4 may take any
       value
   * - link_fifo_bad
     - ``psl_link_fifo`` against ``tests/cases/equiv_link_fifo_bad.sv``
     - ``wr_clk``, ``rd_clk``
     - paired
     - must not be equivalent

Results
-------

Every unit ended as expected, and each pass holds a certificate that the checker's proof
checker accepted.

.. list-table::
   :header-rows: 1

   * - unit
     - result
     - outputs and box pins compared
     - time (s)
   * - link_fifo
     - equivalent
     - 47
     - 0.3
   * - async_fifo_video, _eth, _link, _tx
     - equivalent
     - 48, 48, 45, 46
     - 0.2 each
   * - sram_512x32, _256x32, _256x16
     - not equivalent (below)
     - 64 and 312, 64 and 308, 32 and 180
     - 0.1 to 0.2
   * - sram_512x32_cut, _256x32_cut, _256x16_cut
     - equivalent
     - 128 and 312, 128 and 308, 64 and 180
     - 0.1 each
   * - registers
     - equivalent
     - 70
     - 0.3
   * - spi_slave
     - equivalent
     - 43
     - 0.1
   * - mbist_cut
     - equivalent after the reset
     - 542
     - 2.4
   * - up_writer
     - equivalent
     - 102
     - 0.3
   * - i2s_rx
     - equivalent
     - 34
     - 0.1
   * - i2c_monitor
     - equivalent
     - 12
     - 0.2
   * - event_sampler
     - equivalent
     - 55
     - 0.2
   * - video_ingress
     - equivalent
     - 72
     - 0.4
   * - eth_ingress
     - equivalent
     - 73
     - 0.2
   * - upstream
     - equivalent
     - 103
     - 0.5
   * - audio_ingress
     - equivalent
     - 69
     - 0.2
   * - event_ingress
     - equivalent
     - 55
     - 0.2
   * - core
     - equivalent
     - 357 and 2,289 (8 unit boxes, 6 macros)
     - 15.7
   * - link_fifo_bad
     - not equivalent
     - 47
     - 4.2

What can't match
----------------

**SRAM capture banks.** ``a_rdata`` and ``b_rdata`` of the six ``psl_sram_2p`` instances differ: 32
bits each in ``u_sram_video``, ``u_sram_eth`` and ``u_sram_up_eth`` (512x32) and in
``u_sram_audio`` (256x32), 16 bits each in ``u_sram_control`` and ``u_sram_up_control`` (256x16),
320 registers in all. Release 1.4 loads the macro's DOUT at every edge, release 2.0 only at the
edge after a read on that port (``a_read_last``, ``b_read_last``). Both hold the same word only
because DOUT changes at read edges alone, and the checker compares the macro at its pins, where
DOUT is a free input. It gives a trace of 6 frames at each size (``b_rdata[11]`` at 512x32,
``b_rdata[12]`` at the other two) and names ``a_read_last``, ``b_read_last`` and the two capture
gates as registers without a partner. With both banks cut, every macro pin and the read data at the
cut are equal at all three sizes. In the core the same cut leaves everything around the six macros
equal.

**BIST controller.** ``wait_count`` (3 bits) counts at every edge in release 1.4. In release 2.0
the whole controller is clocked through one gate that closes in IDLE, so ``wait_count`` holds
there. CLOSE clears it before RESET reads it, so no port can show the difference, but the
checker did not prove that:

.. list-table:: ``psl_mbist`` whole, the end of the reset not counted at an edge
   :header-rows: 1

   * - registers
     - result
     - time (s)
   * - paired
     - no answer: a register's D pin differs in a state that no trace reaches
     - 4.3
   * - free
     - no answer: the designs differ from some power-up, and no difference was found after a
       reset
     - 249
   * - free, after one edge with ``rst_n`` low
     - no answer: no relation between the registers was found
     - 463

These ran after the target, with the same inputs, as units named on the command line. With
``wait_count`` cut and after the reset the rest of the controller is equivalent (mbist_cut). From
some power-up states the two differ, because a closed gate keeps the controller in a state that
release 1.4 would leave at the next edge, and only a reset excludes those states. In the core the
controller is a box.

The whole core at once
----------------------

The core was first compared in one job with every unit flattened. Each attempt ended without a
proof and without a difference, well inside the budget, so the core is compared with its changed
units as boxes:

.. list-table::
   :header-rows: 1

   * - setting
     - result
     - time (s)
   * - free, the capture banks and every register of ``psl_mbist`` cut
     - no answer: 2,639 registers without a partner, no relation found
     - 145
   * - after 4 edges with ``rst_n`` low, the capture banks and ``wait_count`` cut
     - no answer: no relation found
     - 444
   * - the same, with registers that no reset sets chosen after the reset
     - no answer: no relation found
     - 457

The boxes take their pins from release 2.0's modules on both sides. Release 1.4's core leaves
their ``scan_en`` pin open, which is an unknown of the golden, and the job lets an unknown take
any value. The same setting covers the descriptor FIFOs' reads past their end, as in the placed
netlist's job. ``scan_en`` is tied low on both sides, because a box pin driven from a held input
is still compared as a free one.

The check seen to fail
----------------------

``tests/cases/equiv_link_fifo_bad.sv`` is ``psl_link_fifo`` with each word's gate enabled at the
mirrored write pointer (``DEPTH - 1 - i``). It runs as unit link_fifo_bad in every ``make
equiv-1.4``, and alone as ``make equiv-1.4-bad``, and must end not equivalent. It did, with
``rd_data[0]`` differing after 219 frames. With free registers the same copy was not equivalent
either (``rd_data[0]`` after 220 frames, 8.9 s). A unit that ends other than expected fails the
target, and so does a refused input, a budget run out or any other unit without an answer.

What was not proved
-------------------

* The 320 SRAM capture registers and their enables, and ``wait_count`` in IDLE. The locked
  testbench and its mutants cover them: the bench's BIST run reads every bit of both ports
  through the capture registers, and its traffic reads port B.
* The BIST controller from any power-up, and the six units whose gates open in reset at a reset
  that ends on a clock edge.
* Test mode. Only ``scan_en`` = 0 and ``test_mode`` = 0 were compared, so the gates' test enable
  and the scan path are not covered here.
* Pulses on gated clocks and on resets. The gates' enable timing is the sign-off's ``gating``
  check.
* The free units and the core claim equal ports, not registers equal one to one.
* An unknown that reaches a mux arm in release 2.0 is taken as the other arm when it is lowered,
  so release 2.0 is proved for that choice of its own unknowns.
* ``porthole.sv`` (the pads and the core instance) is equal in text and was not compared.
