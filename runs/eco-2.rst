eco-2: memory bypass for scan test, release 1.4
===============================================

eco-2 is the layout of release 1.4. It starts from eco-1's final database, the layout of release
1.2, which ``make functional_eco`` builds byte for byte (final DEF sha256 ``4a18fc510c171478``),
and adds a test-mode bypass of the six SRAMs' read data, so that the stuck-at patterns can
observe the logic that feeds the SRAMs and give the read-data registers known values (design
review rows T18 and R10). The RTL stays frozen at commit 13a3554 with
``eco/rmii_tx_reset.patch``: the bypass is test logic that the layout step inserts, as the scan
flops are. The stage is ``make dft_eco`` (``tools/dft.mk``, ``flow/dft_bypass.tcl``) with eight
threads. Figures come from the clean-checkout ``make signoff`` named in
``runs/release-1.4.rst``, unless another run is named.

Read paths before the bypass
----------------------------

Each SRAM port's worst read path, from the macro's clock through DOUT into its capture
register, was timed on release 1.2's final database before anything was inserted. The 2:1 mux
must take about 0.17 ns at the slow corner. Every port had at least 1.315 ns, so every port takes
a bypass and none needed a fix. The memories read on ``core_clk`` in ``func`` and in ``bist``,
and each port's worst path is the same in both modes.

.. list-table:: Worst read path at the slow corner, the same in func and bist, ns
   :header-rows: 1

   * - memory, port
     - release 1.2, stage timing
     - release 1.4, stage timing
     - release 1.2, sign-off parasitics
     - release 1.4, sign-off parasitics
     - mux delay
   * - video (512x32), A
     - 1.373
     - 1.215
     - 1.348
     - 1.188
     - 0.159
   * - video (512x32), B
     - 1.366
     - 1.193
     - 1.341
     - 1.166
     - 0.171
   * - eth (512x32), A
     - 1.344
     - 1.175
     - 1.319
     - 1.148
     - 0.165
   * - eth (512x32), B
     - 1.340
     - 1.183
     - 1.315
     - 1.156
     - 0.162
   * - up_eth (512x32), A
     - 1.525
     - 1.361
     - 1.505
     - 1.339
     - 0.166
   * - up_eth (512x32), B
     - 1.522
     - 1.356
     - 1.502
     - 1.334
     - 0.167
   * - audio (256x32), A
     - 2.670
     - 2.505
     - 2.646
     - 2.479
     - 0.165
   * - audio (256x32), B
     - 2.658
     - 2.506
     - 2.635
     - 2.481
     - 0.162
   * - control (256x16), A
     - 2.844
     - 2.670
     - 2.834
     - 2.656
     - 0.171
   * - control (256x16), B
     - 2.826
     - 2.644
     - 2.815
     - 2.635
     - 0.170
   * - up_control (256x16), A
     - 2.937
     - 2.765
     - 2.932
     - 2.760
     - 0.175
   * - up_control (256x16), B
     - 2.927
     - 2.760
     - 2.921
     - 2.750
     - 0.177

The stage timing is the layout step's own extraction and the flow platform's cell views
(``read_release.txt`` and ``read_dft.txt`` of ``build/dft/layout``); the sign-off columns are
``make read-paths`` with the kit's views on the SPEF of each release's sign-off run, release 1.2's
from ``make signoff-1.2`` in the same checkout. The worst port, the Ethernet memory's A port,
keeps 1.148 ns, 0.171 ns less than before; the mux takes 0.16 to 0.18 ns of that. ``read_dft_paths.txt`` and ``build/read_paths/dft/func_paths.txt`` hold each
port's worst path in full.

The insertion
-------------

``flow/dft_bypass.tcl`` finds everything by query on the routed database. For each macro and
port it takes the net on every ``A_DOUT[i]`` or ``B_DOUT[i]`` pin, which must drive exactly one
register's D pin, and the nets on the port's input pins that a logic cell drives. Clock nets and
the pins that tie cells hold (the bit masks, ``DLY``, ``B_DIN``, ``A_REN``, ``B_WEN``) stay out.
A net that reaches several pins of one port, such as a BIST data line on several bits, counts
once for that port.

#. Each port's input nets, in the order of their pins along the macro edge, are dealt onto its
   fold bits in the order of the capture registers along the edge, so that a bit takes the nets
   whose pins lie nearest its register. A bit of one net takes it directly, two nets take an
   XOR2, three or four take two levels.
#. A 2:1 mux goes in front of each capture register: DOUT on ``A0``, the fold bit on ``A1``,
   ``test_mode`` on ``S``. The mux joins the register's fence group.
#. A tapped net that would pass the fanout limit of 8 takes one tap buffer, which feeds the fold;
   where the net already had 8 loads, one of its macro pins moves behind that buffer.
#. ``test_mode`` reaches the 320 selects through a tree of its own: a root buffer on the pad's
   buffer chain where the chain passes nearest the memories, a branch to each memory with
   repeaters at most 500 um apart, a hub at the memory's muxes and a leaf buffer for every eight
   muxes.
#. The new cells are legalized with every existing cell locked, the fill around them is
   placed again, and the script fails if any existing cell moved, changed orientation or size,
   or went missing. Only the nets whose pins changed are routed again, and antennas are
   checked.

Every new cell and net is named ``dft_bypass_*``. ``build/dft/layout/fold.tsv`` is the fold
table: macro, port, bit, capture register and the nets of the bit.

.. list-table:: The fold (``fold.tsv``)
   :header-rows: 1

   * - memory
     - port A nets over bits
     - port B nets over bits
   * - video, up_eth (512x32)
     - 67 over 32
     - 35 over 32
   * - eth (512x32)
     - 71 over 32
     - 39 over 32
   * - audio (256x32)
     - 65 over 32
     - 34 over 32
   * - control, up_control (256x16)
     - 43 over 16
     - 27 and 28 over 16

Over the six memories 554 nets are folded: 122 bits take one net, 162 take two and 36 take
three. The plan counted pins (86 and 55 on a 512x32 macro), but several BIST data pins of a port
share one net, so fewer nets reach the fold.

.. list-table:: Cells added by kind
   :header-rows: 1

   * - cells
     - count
   * - bypass muxes (``sg13g2_mux2_1``)
     - 320
   * - fold gates (``sg13g2_xor2_1``)
     - 234
   * - tap buffers (``sg13g2_buf_2``)
     - 32, 8 of them with one macro pin moved behind
   * - ``test_mode`` tree: root (``sg13g2_buf_8``), 9 repeaters and 6 hubs (``sg13g2_buf_4``),
       40 leaves (``sg13g2_buf_2``)
     - 56
   * - total
     - 642; none removed, moved or resized

Placement and routing
---------------------

Every mux stands in its memory's capture fence, 4.79 um from its register on average and
12.42 um at most. The fences now hold their 320 registers, 320 muxes and the 19 repair buffers
of release 1.1. The fold gates stand in the soft strip behind the fence, beside the pins that
they tap; the legalizer moved four of them up to 50 um for want of a nearer free site. The
router rerouted 1,397 nets and left no marker and no antenna violation. TopMetal1 and TopMetal2
carry only the supply grid and were not touched. The GDS was then streamed with the seal ring
and fill as for release 1.2. ``runs/eco-2-bypass.png`` shows the new cells over the core, and
``runs/eco-2-edge.png`` a stretch of the video memory's pin edge.

.. image:: eco-2-bypass.png

Timing
------

In ``func`` and ``bist`` the case analysis holds ``test_mode`` at 0, and the timer finds no path
through a mux's ``A1``. In ``shift`` the fold paths are timed at 40 ns: setup slack is at least
30.48 ns at slow, and hold at least 0.355 ns at fast (``fold_paths.txt``).

.. list-table:: Worst slack of each scene, ns (stage timing on extracted wires, before is release 1.2)
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - 0.709
     - 0.709
     - 0.176
     - 0.263
   * - func, fast
     - 4.244
     - 4.244
     - 0.052
     - 0.070
   * - shift, slow
     - 2.616
     - 2.614
     - 0.176
     - 0.263
   * - shift, fast
     - 6.413
     - 6.413
     - 0.052
     - 0.053
   * - bist, slow
     - 0.709
     - 0.709
     - 0.176
     - 0.263
   * - bist, fast
     - 4.244
     - 4.244
     - 0.052
     - 0.070

No scene loses setup slack beyond 2 ps, so no repair ran. The worst hold at the slow corner
rises from 0.176 to 0.263 ns, because its path was a read path that now passes the mux. The
sign-off's own worst over every mode and corner is setup +0.710 ns and hold +0.052 ns, as for
release 1.2 (``runs/signoff.csv``: 0.709834 and 0.052254 against 0.710003 and 0.05194), with the
same 65,072 timed endpoints.

Power
-----

.. list-table:: Power at the workload (the sign-off's power check, estimates)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
   * - typical corner
     - 60.304 mW
     - 60.335 mW
   * - fast corner
     - 73.36 mW
     - 73.4 mW
   * - the bypass cells, typical corner
     -
     - 13.4 uW: fold gates 7.6, muxes 5.8, buffers 0.02

The fold toggles with the SRAM inputs in function, although nothing reads it. Its cells take
13.4 uW of the 31 uW that the typical-corner power rises, and the rest is the switching of the
tapped nets' added load, booked to their drivers (``power/instances.tsv`` of the sign-off run).
Drop and electromigration keep release 1.2's figures: 0.216% and 0.236% on VDD and VSS at 1.25
times the workload at the typical corner, worst electromigration ratio 0.328 (typical) and
0.366 (fast).

What failed on the way
----------------------

* The first sign-off run refused the netlist: a hub cell and its net were both named
  ``dft_bypass_audio_test_mode``, which Verilog allows but the sign-off's netlist reader does
  not. Every net of the bypass now ends in ``_net`` or names a different thing.
* ``[frozen]`` first excepted ``dft_bypass_*`` as the issue planned, and the check failed that
  exception because it matched no change: the kept items count no added cell. The configuration
  lists no exception.
* The stage's first check of every existing cell after legalization took the cell list again
  for each cell and did not finish; it now takes it once.
* The plan's coverage estimate did not hold (``runs/atpg-2.rst``).

The fence rule was seen to fail once: with one fold gate, ``dft_bypass_video_a_xor0_0_0``,
moved into the video memory's fence in a copy of the final DEF, ``scripts/check_targets.py``
printed ``FAIL 1 cells stand in a capture fence that is not theirs:
dft_bypass_video_a_xor0_0_0 (sg13g2_xor2_1) in u_sram_video_capture`` and ended with ``check
targets: 1 misses``. ``tests/scripts/test_check_fences.py`` keeps that case, a cell named as a
mux that is no mux, and a DEF without fences among the tests of ``make ci``.

The stage's procedures for legalizing new cells among locked ones, routing the changed nets and
tabling the scenes' slacks repeat about 90 lines of ``flow/eco_patch.tcl`` in their own form.
That script stays as release 1.2 built it, so that ``make functional_eco`` rebuilds eco-1 from
the same inputs; a shared file for both is left to the next change of release 1.2's stage.
