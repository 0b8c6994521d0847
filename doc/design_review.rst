Design review
=============

The plan was reviewed against the requirements before design work, and again later by a second
reading of the plan. Rows T1 to T14 come from a third reading, of the routed chip and its
scripts, T15 and T16 from the record of release 1.0, T17 from a known weakness of release
1.1, and T18 to T21 from the stuck-at patterns of release 1.3 (run atpg-1). R10 comes from a
reading of the plan for the memory bypass of release 1.4, and R11 to R13 from a reading of the
plan for the power recovery revision, release 2.0. R14 to R19 come from a reading of the plan for
the test coverage revision, release 2.1, and R20 from that revision's coverage estimate (run
coverage-1). Each row gives the
failing case, its severity, the fix now in the design (or the reason for none) and the test or
run that covers it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - An audio packet in progress holds a control packet past 12 cycles. With the link
       FIFO at the reserve, every audio word waits for link space, so an unbounded audio
       packet delays control by about 1.84 cycles a word.
     - high
     - An audio packet holds at most two payload words, starts only when it fits whole
       above the control reserve, and is never throttled once started.
     - ``control_phase`` (audio right behind video, control 0 to 3 cycles after the audio
       header), the RTL latency assertion, ``control_latency_cycles``
   * - R2
     - A lone control packet is written at core cycles 3, 5, 7 and 8, slower than the link
       drains words, so a gearbox that starts on the first word runs dry inside the packet.
     - high
     - The gearbox starts a packet only when its end mark or eight of its words are
       visible.
     - ``control_phase`` over many clock phases, with a check for idle symbols inside
       packets
   * - R3
     - About half of the video packets are cut at the peak workload, and a cut packet spans
       about 123 link cycles, so a figure over every packet would read about 123.
     - medium
     - ``video_packet_link_cycles`` is the worst over uncut packets; cut packets are
       counted apart.
     - ``workload`` prints both
   * - R4
     - Control packets committed four cycles apart overrun the link FIFO reserve, and the
       sixteenth of a burst takes 45 cycles.
     - high
     - The event sampler commits at most one control packet every 16 core cycles and
       merges events in between into a snapshot. The scheduler takes a control packet only
       when the link FIFO has room for it, so a stopped link holds control in its queue.
     - ``control_burst`` (four pins together, one pin at 30 MHz), ``link_stop``, latency
       assertion
   * - R5
     - BIST started during traffic breaks the macro's BIST_EN rule, mixes march data into
       packets and leaves stale descriptors that send zeros with good CRCs.
     - high
     - BIST start closes the ingress ports, lets the packet in flight finish, resets the
       datapath, raises BIST_EN with MEN and BIST_MEN low around each edge, and resets the
       datapath again at the end. The event sampler ignores ``gpio[3:2]`` during BIST, and
       the upstream writer stores nothing while BIST_EN is high.
     - ``bist`` on RTL and on the final netlist, ``bist_upstream``, BIST_EN assertions
   * - R6
     - A soft reset of one domain leaves packet state stale across its FIFOs: the framer
       resumed mid-packet without a header, RMII transmit sent a tail with a fresh FCS.
     - high
     - Every asynchronous FIFO carries start and end marks and resets on both sides.
       Writers rewind to their last commit, readers restart at a start mark, RMII
       transmit ends a cut frame with a bad FCS, the camera waits for VSYNC.
     - ``reset_pix``, ``reset_link``, ``reset_datapath``, ``reset_rmii`` (link resets inside
       RMII frames in both directions)
   * - R7
     - Macros block Metal1 to Metal4 and leave no vertical track, so no net crosses a
       horizontal SRAM row. The first floorplan put 450 nets through a 69 um gap.
     - high
     - SRAMs in two rows on the north and south core edges with their pins facing one
       logic band; the control queue is an island beside the scheduler.
     - floorplan generator's report of nets crossing a row, global-route overflow in the
       gaps
   * - R8
     - The unit estimates add to 27,700 cells, not 31,000.
     - medium
     - None to the design. ``DESC_DEPTH`` is set within 8 to 24 from the first synthesis's
       count, and the planned size is corrected in the documents if the count is still off.
     - first synthesis's per-unit cell report; ``workload`` at depth 8 and at the chosen
       depth
   * - R9
     - A central channel of 150 um was 81 to 173% full, which pushed capture registers away
       from DOUT, and SRAM input hold was understated.
     - medium
     - The channel is gone (R7). Each SRAM keeps a strip along its pin edge for capture
       registers and hold delay cells.
     - floorplan generator's area check, placement density map, DOUT-to-capture distance
       report, hold at both corners after the tree
   * - R10
     - The plan for the memory bypass of release 1.4 took release 1.3's estimate for the
       observed SRAM inputs and known read data (99.60%) and counted about 320 new shadow
       classes on the DOUT nets. Those are the 640 DOUT-net classes of run atpg-1, which stay
       untestable because each DOUT net then drives only the mux input that ``test_mode``
       deselects, so the plan's figure fell to about 99.1% against the 99.0% target.
     - medium
     - The target is judged only on the generator's run on the netlist with the bypass, and
       the DOUT nets count as covered by the memory BIST only where a forced run shows it. The
       run gave 98.416%: the estimate still counted the 812 tie cells of the pins that the fold
       leaves out, and took about 92 untestable classes on the ``test_mode`` tree where the
       320 mux selects give 734 (each select a class of its own, at 0 and at 1).
       ``signoff/pending`` lists the miss.
     - run atpg-2 (``runs/atpg-2.rst``), group ``sram outputs`` of ``lost.txt`` (640 classes);
       ``make bist-dout``, 20 DOUT nets of both ports and all three macro types held at 0 and
       at 1 in the ``bist`` run of the final netlist, each failing the BIST
   * - R11
     - The plan's gated banks (configuration, status counters, BIST, capture registers,
       samplers, about 844 registers) recover about 2.5 mW, 9.5% of the core's 26.4 mW,
       against a 20% goal. The flop storage of the link, upstream transmit, video, RMII and
       upstream FIFOs (about 1,270 registers written in a few percent of cycles) was left off.
     - high
     - The FIFO storage leads the candidate list, each bank's duty is measured in the workload
       run and its saving taken from release 1.4's power per instance, and the goal is 85% of
       release 1.4's core power. The estimate put a holding register at 4.9 uW, twice the
       plan's figure, and gave 15.9 mW for all banks (60%).
     - run power-1 (``runs/power-1.rst``); the sign-off's power check on the routed revision
       and ``make core-power``
   * - R12
     - The locked core goal is release 1.4's outline. A 52% core that counts the bypass, the
       spare kits and the new gates needs more than the goal if only the hold-mux registers of
       the plan's banks are gated.
     - medium
     - The estimate counted every addition before the RTL. Gating the FIFO storage removes
       about 23,000 um2 of hold logic, so the floorplan generator's 52% core is smaller than
       the goal, and the generator stops if it is not.
     - ``flow/floorplan.py`` (core against the goal), ``make check-targets`` and the sign-off's
       ``goals``
   * - R13
     - With the bypass inserted before placement, hold repair puts delay cells between the fold's
       taps and the SRAM pins, and a tap left in front of them returns those cells to the SRAMs'
       shadow (about 0.4 points of coverage).
     - medium
     - After the last hold repair the eco stage moves each fold input onto its macro pin's own
       net, behind a buffer at the pin, and routes the moved nets again. The floorplan and scan
       check fails where a fold input is off that net.
     - ``make check-targets-final``; ``tests/scripts`` holds a fold input left in front of a
       delay cell, which fails the check; run atpg-3's classes by cause beside atpg-2's
   * - R14
     - Every net at an SRAM input pin in the fold takes in the SRAM clock pins, and the select
       muxes' functional inputs are the clock pad nets. The generator's model refuses a clock
       net at a data pin, a fold bit on an SRAM clock would race the capture edge, and the held
       pads' stuck-at 0 can't be seen.
     - high
     - Clock nets stay out of the fold and out of its check, and the SRAM clock buffers stay
       lost. No test point is put on the selects' functional inputs.
     - ``make check-targets-final`` (clocks left out, every other macro input net observed);
       run atpg-4's classes by cause (``runs/atpg-4.rst``)
   * - R15
     - A shared tie cell on eight macro pins and its fold input has nine loads, over the kit's
       fanout limit of 8.
     - medium
     - At most seven pins of one port's pin group a tie cell.
     - the sign-off's electrical check; the tie cells counted in runs route-7 and route-8
   * - R16
     - Observation alone was counted at 98.93%, but the 65 classes of the select-mux input pins
       themselves, 39 other held classes and the SRAM clock buffers stay lost whatever the
       observation.
     - medium
     - The test points are dropped, those rows stay lost with their cause, and the margin comes
       from the known read data.
     - the estimate by row in ``runs/coverage-1.rst``
   * - R17
     - On release 2.0's netlist every select is ``test_mode``, held at 1, so no model of the
       macros can bring read data to a capture register, and the estimate that decides the
       layout can't be made there.
     - medium
     - The estimate is made on the scan step's stitched netlist with the changes in, before the
       layout run (``make coverage-estimate``), and must reach 99.2%.
     - run coverage-1 (``runs/coverage-1.rst``)
   * - R18
     - Two leaves of one repair-built tree on one fold bit cancel: a stuck buffer above both flips
       both and the XOR does not change.
     - high
     - The scan step drives every macro input from a leaf buffer or a shared tie whose net repair
       keeps whole, and deals fold bits by driving signal, never two copies of one signal on a
       bit. The floorplan and scan check fails where two are.
     - ``tests/scripts`` (two leaves of one signal on one bit fail the check); run atpg-4's classes
       of the BIST data trees
   * - R19
     - ``bist_en`` is a scan flop whose gate is open in shift, so BIST_EN can change at the last
       shift edge, and a port-A write at the first capture pulse would break the macro's rule
       while the kit's SRAM model, a plain mux on BIST_EN, still passes.
     - high
     - The generator treats the last shift edge as a macro edge, with each scan cell holding its
       chain successor's load, and a forbidden access leaves the macro's reads unknown. The
       pattern simulation has a monitor of the macros' access rules that fails a read-back
       pattern breaking one on a macro it relies on.
     - ``tests/atpg/test_memory.py`` (an edge at the last shift edge reads unknown);
       ``make pattern-sim-access``, a read-back pattern that breaks the rule at the last shift
       edge, which must fail
   * - R20
     - With each select following its flop, the select toggles in shift with the chain test's
       0011 sequence, so half the shift cycles give a capture register the SRAM's unknown read
       data. A scan enable stuck at 0 on those 320 registers, and the scan enable buffers that
       feed only them, escape the chain test: 280 lost classes against 63 on release 2.0.
     - medium
     - The select is ``test_mode`` AND (``scan_en`` OR the select flop), high through shift as in
       release 2.0 and the flop's value in capture.
     - run coverage-1 (the estimate before and after), ``make check-targets-final`` on the
       select's structure, and run atpg-4's chain test classes
   * - S1
     - On a 20-bit link with no valid or end signal, the receiver cannot find the end of a
       cut fragment: a length in the header is wrong after a cut, and raw pixel data can
       match any in-band end symbol.
     - high
     - Each word is sent as 33 bits with an end flag, after an 8-bit start code, so every
       fragment is delimited for any payload. A 64-word packet is 2,120 bits, exactly 106
       symbols.
     - link decoder in every bench run, on pseudo-random pixel data in which every nonzero
       byte value occurs, the start code among them
   * - S2
     - An upstream Ethernet frame that lost a T-packet to a CRC error would be joined from
       the remaining fragments and sent on RMII with a valid FCS.
     - high
     - The upstream writer commits a frame only when all of its T-packets arrived in order
       with good CRCs, and discards it whole otherwise.
     - ``upstream`` and ``errors`` (bad and missing fragments never reach RMII)
   * - S3
     - Scan capture between clock domains is timed in no mode: ``func`` treats the clocks
       as asynchronous and ``shift`` fixed ``scan_en`` to 1.
     - high
     - The ``shift`` mode sets only ``test_mode``, so capture paths between the domains,
       all clocked from the ``core_clk`` pad, are timed and their hold is repaired.
     - sign-off timing in ``shift`` at both corners
   * - S4
     - A link soft reset cleared the divide-by-2 register and stopped ``rmii_ref_clk`` and
       ``up_clk``, which the Ethernet PHY and the line PHY need continuously.
     - medium
     - The divider is reset only by ``rst_n`` and keeps running through every soft reset.
     - ``reset_link`` and ``reset_datapath`` check both clocks' periods
   * - T1
     - A reading of route-3's layout: the TopMetal1 and TopMetal2 straps from the core
       supply pads to the ring are single wires 34 to 82 um wide, and the kit wants slits
       in any TopMetal wire over 30 um (12 markers, Slt.c.TM1 and Slt.c.TM2).
     - medium
     - Each pad feeds the ring over two or three straps of at most 25 um, 6 um apart, each
       with its own via arrays (``flow/pdn.tcl``).
     - sign-off ``drc`` on run route-4, and ``make em`` for the narrower straps
   * - T2
     - The I/O supplies IOVDD and IOVSS have no terminal in the database, so the sign-off's
       grid check finds no feed point (``fed/IOVDD``, ``fed/IOVSS``).
     - medium
     - The pad ring now carries bond pads, and every port and supply, the I/O supplies
       included, has its terminal on its own bond pad.
     - sign-off ``grid`` and ``lvs`` on run route-4
   * - T3
     - The layout had no bond pads at all: no pad opening in front of any of the 90 pads,
       so the GDS could not be bonded.
     - high
     - A 70 um bond pad stands in front of each pad cell, between the ring and the seal
       ring (``place_bondpad`` in the floorplan).
     - sign-off ``lvs`` and ``drc`` on run route-4, ``doc/pad_order.rst`` from its database
   * - T4
     - Release 1.0 listed the check ``electrical`` as at fault (a ``tool:`` row) on the six
       bidirectional ports, at 5.29 pF against the 1.2 pF limit of the board driver
       ``sg13g2_buf_4``. The check was right. The fault was in the limits' one board model,
       which put on a bidirectional line a 5 pF load that the line's own board driver cannot
       drive.
     - medium
     - The limits now give the six lines a board model of their own, a ``sg13g2_buf_16`` and
       4 pF, and the board constraints apply it in every mode, the flow's included. The row is
       gone from ``signoff/pending``.
     - sign-off ``electrical`` 28 of 28 on run route-5 (release 1.1)
   * - T5
     - The flow's routed report showed 104 hold misses at the slow corner and 121 at the
       fast corner into SRAM inputs in ``shift``, which the sign-off's timing did not see.
     - medium
     - The cause was the flow: ideal clocks in its shift report, the kit's later cell views
       and its own extraction. The flow now propagates clocks in every mode, reads the
       sign-off's cell views and extracts as the sign-off does; both timers agree within
       6 ps on every end of route-3.
     - run route-4 (flow report against sign-off ``slack``), ``flow/eco.tcl``
   * - T6
     - The floorplan script recomputed the core height from the netlist, so the outline
       was not frozen and the documents gave another size.
     - medium
     - The die and core are constants of the floorplan script from RTL freeze, derived once
       in the floorplan chapter; the target check holds the DEF to them.
     - ``make check-targets`` and ``make check-targets-final``
   * - T7
     - ``make signoff`` ran only the command and the EM check.
     - medium
     - It now rebuilds to GDS and runs the command whole and every own check of a target,
       failing when any fails.
     - ``make signoff`` (``scripts/signoff.sh``)
   * - T8
     - CI ran no coverage after RTL freeze.
     - low
     - The function step of ``make ci`` runs ``coverage``.
     - ``make ci``
   * - T9
     - The phase of the divided clock after ``rst_n`` was not specified, so a mutant of the
       divider's reset synchronizer survived.
     - medium
     - The specification gives the phase; every bench run checks it at ``rmii_ref_clk`` and
       ``up_clk``.
     - every bench run, sign-off ``mutants``
   * - T10
     - No run showed the memory test failing on a memory fault.
     - medium
     - The ``bist_fault`` run holds one read bit of the audio SRAM at 1 and expects fail on
       ``gpio[2]``.
     - ``bist_fault`` on RTL and in the sign-off's ``gatesim`` on the final netlist
   * - T11
     - The Murphi models' decisions stood in a Markdown note outside the documents.
     - low
     - They are part of the models chapter.
     - ``doc/models.rst``
   * - T12
     - Run records carried only a small picture, in which rows and straps can't be seen,
       and no density or congestion map.
     - low
     - ``make run_pictures`` draws the routed layout at 3,000 pixels with a core corner, the
       placed density and the routing congestion of a run.
     - records route-3 and route-4 in ``runs/``
   * - T13
     - The bond pads abut their I/O cells, whose pin strip is 3 um deep before a gap to the
       I/O ring, so the kit's recommended rule Pad.fR (7 um of metal leaving a bond pad) marks
       1,044 places.
     - low
     - None in release 1.0: the sign-off counts no marker inside the I/O cells and bond pads.
       Bond pads 7 um further out with a metal neck would clear them; a trial stopped on the
       router checker's Metal2 width rule.
     - sign-off ``drc`` note on run route-4
   * - T14
     - A mutant of ``psl_mbist``'s wait count survived, because the specification gave no time
       at which the ingress ports reopen when BIST is disabled during its entry.
     - low
     - The specification gives the reopening edge for each step of the controller.
     - ``bist`` (the abort sweep with the link clock held), sign-off ``mutants``
   * - T15
     - Synthesis mapped with the kit's standard-cell views (revision 0.1.4), while layout and
       sign-off timed with the flow platform's revision 0.1.3. Ten cells differ in timing, by
       at most 14.7 ps.
     - low
     - Synthesis and the equivalence reference read the platform's views and technology, so
       one set times the netlist from mapping to sign-off.
     - ``make liberty-revisions``, run route-5 (before and after)
   * - T16
     - Drop and electromigration rested on typical-corner supply currents alone.
     - medium
     - ``signoff/porthole_fast.toml`` runs the sign-off's ``power`` and ``ir`` at the fast
       corner, and ``make signoff`` checks electromigration and draws the maps on its currents.
     - ``make power-fast em-fast power-maps-fast`` in ``make signoff`` (release 1.1)
   * - T17
     - A link reset that lands between 6.1 ns after RMII transmit raises TX_EN and the PHY's
       first sample of TX_EN, 20 ns after the rise, loses the frame. The transmit reader sets
       ``started`` three core cycles after the free count shows the frame's first word taken,
       and a reset after that frees the frame, which the PHY never saw begin (release 1.1).
     - medium
     - Release 1.2, an ECO (``eco/rmii_tx_reset.patch``). RMII transmit brings out bit 1 of its
       preamble counter, which first rises on the REF_CLK edge of the PHY's first sample, and
       the reader sets ``started`` only once a two-flop synchronizer that the link reset leaves
       alone has seen it. Within about 6 ns of that edge (slow corner) a frame whose preamble
       the PHY saw is sent again whole, and no frame is lost.
     - ``reset_rmii_window`` (35 link resets from -20.47 to +40.62 ns around the rise of
       TX_EN), failing on release 1.1's RTL and netlists (``runs/rmii-reset-window.rst``) and
       passing on release 1.2's; release 1.1's sign-off keeps it as an open row
   * - T18
     - The SRAMs are black boxes in scan test. Logic that only feeds an SRAM input can't be
       observed (3,664 faults, 1,780 collapsed), logic fed only by SRAM read data can't be
       controlled (640), and tests that need a known read value can't be made (428, 372
       collapsed). A scan-enable stuck at 0 on an SRAM read-data register, or on a scan-enable
       buffer in front of such registers, fills the chain with unknown read data, so the chain
       test can't see it (about 400 faults). Test coverage stays at 97.72%, below 98%.
     - medium
     - Release 1.4 adds, as an all-layer ECO on release 1.2's layout (run eco-2), a mux in
       front of each of the 320 read-data registers that takes an XOR fold of the port's
       logic-driven input nets in test mode. Test coverage rises to 98.416%: the input side
       falls from 1,780 to 830 classes, 812 of them the tie cells of pins that the fold leaves
       out, the read-value and scan-enable classes are recovered, and the 640 DOUT-net classes
       stay, covered by the memory BIST as far as ``make bist-dout`` shows. The muxes' selects
       add 734 untestable classes (R10). The 99.0% target of release 1.4 is not met.
     - ``make atpg``, groups ``sram inputs``, ``sram outputs``, ``sram data``, ``shift unknown
       data`` and ``shift other`` of ``lost.txt`` (``runs/atpg-1.rst``, ``runs/atpg-2.rst``);
       ``make bist-dout``
   * - T19
     - The functional inputs of the test-mode clock and reset selects, which ``test_mode``
       selects away, can't be tested (142 faults, 63 collapsed), and the held pins keep the
       ``test_mode`` tree and the held clocks' trees at one value (196 faults, 60 collapsed).
     - low
     - None in release 1.3. A test point on the selects' functional inputs would recover the
       142 (97.76%); the trees of the held pins are left to a functional test.
     - ``make atpg``, groups ``held`` and ``held constant`` of ``lost.txt``
   * - T20
     - The tester never drives ``gpio[3:0]``, ``i2c_scl`` and ``i2c_sda``, so logic that
       needs a known value on their input side can't be tested (64 faults, 20 collapsed).
     - low
     - None in release 1.3. A protocol that drives these pins in capture where the chip does
       not would recover all 64, without a layout change. On release 1.4 the model gives
       98.429% with it, short of 99.0% alone, so it was not made.
     - ``make atpg``, group ``bidirectional`` of ``lost.txt``
   * - T21
     - Where scan stitching puts a register right behind the register that feeds it, as in
       synchronizer stages, its functional data equal its scan data in shift, and a stuck-at 0
       on its scan enable can't be seen (30 faults).
     - low
     - None in release 1.3. Stitching such registers apart in a later layout would recover
       them.
     - ``make atpg``, group ``shift equal data`` of ``lost.txt``
