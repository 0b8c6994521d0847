rmii-reset-window: link resets around the start of an RMII transmit frame
==========================================================================

The specification says that a link reset (``CONTROL.link_reset``, which drives ``link_rst_n``
and ``ref_rst_n``) stops RMII transmit driving TX_EN at once, that the transmit reader drops
the rest of the frame on the wire, and that every committed frame that had not begun on the
wire is sent after the release. The wire is the RMII interface. RMII transmit launches TX_EN
and TXD on the rising edge of ``rmii_ref_clk`` and the PHY takes them on the next rising edge,
so a frame has begun on the wire only once the PHY has sampled its TX_EN high. That first
sample comes one REF_CLK period (20 ns) after TX_EN rises. A TX_EN pulse that a link reset cuts
before then never reaches the PHY, and its frame must be sent whole, once, after the release.

The bench case ``reset_rmii_window`` steps a link reset from one REF_CLK period before the rise
of TX_EN to one period after the PHY's first sample of it. Release 1.1 fails it wherever the
reset lands between 6.1 ns after the rise and that first sample: the reader frees the frame, and
a frame that the PHY never saw begin is lost.

The first version of the case had the wrong rule
-------------------------------------------------

The first version of the case (commit ``c05e412``) took a frame as begun on the wire as soon as
TX_EN had risen at the pin, and its PHY model took TX_EN and TXD on the falling edge of REF_CLK,
half a period before a PHY does. It therefore failed release 1.1 at +1.10, +2.90 and +4.68 ns,
where the RTL sent the frame whole once after the release, which is right because the PHY had
not seen it. It passed from +6.48 to +19.06 ns, where the RTL lost the frame, which is wrong.
Its sweep ended at +20.86 ns, just past the PHY's first sample. Its record also said that no
frame is lost, against the README's account of the weakness, and that account was the right
one.

This version changes three things:

* The PHY model (``tb/psl_tb_rmii_phy.sv``) takes TX_EN and TXD on the rising edge of REF_CLK.
  The chip launches on that same edge, so the model keeps the values that the falling edge
  before it saw and discards a TX_EN that a link reset took low between the two edges. This
  equals the level just ahead of the rising edge without a race against the launch. The model
  also counts the frames whose TX_EN it sampled high and keeps the edge of the latest one's
  first sample.
* The case judges each point by the model's samples. When the model took the aimed frame's
  TX_EN high before the reset, that frame was cut on the wire and must not come again, and the
  frame behind it must come whole, once, after the release. Otherwise the aimed frame must come
  whole, once, after the release, followed by the frame behind it.
* The sweep runs from -20.47 to +40.62 ns in 35 points, and each point prints its offset from
  the rise of TX_EN and from the PHY's first sampling edge.

In the four-state simulator, moving the model's sample to the rising edge changed no line of
the other eleven runs' logs but two frames of ``reset_rmii`` that link resets cut between a
falling and a rising edge, which now end one byte earlier (44 and 103 bytes instead of 45 and
104).

The case
--------

Each point sends four upstream Ethernet frames: a 60-byte lead frame, a spacer of 64 to 68
bytes, the 61-byte aimed frame and the 62-byte frame behind it. Each frame starts one minimum
gap (960 ns) after the one before, so the rise of the lead frame's TX_EN fixes the rise of the
aimed frame's to the picosecond. A CONTROL write launched 3 ns after a ``core_clk`` edge asserts
the link reset exactly 465 core cycles later, a count that a calibration frame at the start of
the run measures. The bench chooses the spacer length and the launch edge that put the reset at
the highest offset within 2 ns above the last point, leaving out offsets within 50 ps of a
REF_CLK rising edge, where the PHY's sample is undecided.

At every point the bench checks that TX_EN is low 1 ns after the reset, and where TX_EN had
risen, that it rose at the planned instant and fell at the reset. It checks that the model's
first sample of the aimed frame, if any, fell on the first rising edge of REF_CLK after the rise
and before the reset. After the release it lists the frames that come out whole, by length, and
compares the list with the rule above. The frames must carry the queued bytes and a good FCS,
each exactly once and after the release. A failing point gives one error that names both
offsets.

Runs
----

The runs used the bench of the commit that carries this record, on the tree of commit
``02881bb``, with the RTL frozen at ``13a3554``. No file under ``rtl/`` changed. The routed
netlist is release 1.1's (route-5, final DEF sha256 ``5f004386377ab70b``), read from
``build/flow`` without a rebuild.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
     - failing offsets from the rise of TX_EN (ns)
     - wall time
   * - the four-state simulator
     - RTL
     - BENCH FAIL (8 errors)
     - +6.48 to +19.06, 8 points
     - 4.7 s with its build
   * - ``signoff run signoff/porthole.toml --only design,bench``
     - RTL in Verilator
     - design 14 of 14, bench 16 of 17 items passed
     - the same 8 points
     - 2.9 s for the run, 80 s for the check
   * - ``signoff run signoff/porthole.toml --only gatesim``
     - synthesized netlist in the build folder
     - fails from seed1, seed2, seed3 and ones
     - the same 8 points from every start
     -
   * - same
     - routed netlist of release 1.1
     - fails from seed1, seed2, seed3 and ones
     - the same 8 points from every start
     - 5 s for the run, 108 s for the check

Other work shared the machine, so the run times varied by up to 70% between repeats. Timed one
after the other, the first version's run took 2.0 s and this one 2.9 s in Verilator.

All 35 points, from -20.47 to +40.62 ns with steps of at most 1.80 ns, landed where they were
aimed. The 12 points up to +4.68 ns and the 15 from +20.86 ns on passed, and every other bench
run passed on the RTL and on both netlists from every start. The failing items of the sign-off
were ``run/test=reset_rmii_window`` in ``bench`` and ``synth/test=reset_rmii_window`` and
``final/test=reset_rmii_window`` in ``gatesim``, each with this text:

.. code-block:: text

   BENCH FAIL (8 errors), after: [759032 ns] ERROR rmii window point 15: link reset at +6.48 ns from TX_EN rising, -13.52 ns from the PHY's first sample: the aimed frame, never sampled by the PHY, was lost (after the release came behind, expec

The run on the routed netlist (``final``, seed1) printed the same lines as the RTL:

.. code-block:: text

   [759032 ns] ERROR rmii window point 15: link reset at +6.48 ns from TX_EN rising, -13.52 ns from the PHY's first sample: the aimed frame, never sampled by the PHY, was lost (after the release came behind, expected aimed, behind)
   [804034 ns] ERROR rmii window point 16: link reset at +8.28 ns from TX_EN rising, -11.72 ns from the PHY's first sample: the aimed frame, never sampled by the PHY, was lost (after the release came behind, expected aimed, behind)
   ...
   [1073645 ns] ERROR rmii window point 22: link reset at +19.06 ns from TX_EN rising, -0.94 ns from the PHY's first sample: the aimed frame, never sampled by the PHY, was lost (after the release came behind, expected aimed, behind)
   [1599666 ns] rmii window: 35 link resets from -20.47 to +40.62 ns, steps of at most 1.80 ns
   [1599666 ns] rmii window: 8 of 35 link resets fail, at +6.48 +8.28 +10.08 +11.88 +13.66 +15.46 +17.26 +19.06 ns

The case was also run in the four-state simulator with two copies of the transmit reader in the
build folder in place of ``rtl/psl_eth_tx_reader.sv``:

.. list-table::
   :header-rows: 1

   * - reader
     - result
     - failing points
   * - sets ``started`` as soon as the free count shows the first word taken, so it frees frames
       whose TX_EN never reached the PHY
     - BENCH FAIL (23 errors), "the aimed frame, never sampled by the PHY, was lost"
     - every point from -20.47 to +19.06 ns
   * - never frees a frame on a reset, so it sends cut frames again
     - BENCH FAIL (12 errors), "the frame cut on the wire was sent again"
     - every point from +20.86 to +40.62 ns

Each copy fails in its own half of the sweep and passes in the other, so both sides of the rule
have been seen to fail.

Cause
-----

RMII transmit takes a frame's first word from the transmit FIFO on the REF_CLK edge 20 ns before
TX_EN rises. The transmit reader learns of it from the FIFO's free count, which shows the word
taken on the third core edge after it left, between 2.6 ns before and 6.1 ns after the rise. The
reader sets ``started`` three core cycles later, because a reset of the FIFO's read side shows as
an empty FIFO at once but lowers ``ready`` only two cycles later. A link reset lowers ``ready``
on the second core edge after it asserts, and the reader frees the frame if ``started`` is set by
then. That holds for every reset from the fourth core edge after the word left, which lies more
than 26.1 ns after it, that is more than 6.1 ns after the rise of TX_EN. A reset between then and
the PHY's first sampling edge, 20 ns after the rise, frees a frame whose TX_EN the PHY never took
high, so the frame is lost, a window of about 14 ns a frame. Earlier resets make the reader read
the frame again from its start, and later ones cut a frame that has begun on the wire, both as
specified.

Copies of the reader and of RMII transmit with added prints, run in the build folder, show this
at point 15 (reset at +6.48 ns):

.. code-block:: text

   [732546.300 ns] probe pop
   [732564.084 ns] probe taken 1
   [732566.300 ns] probe tx_en rises
   [732572.780 ns] probe link reset asserts
   [732598.868 ns] probe started 1
   [732598.868 ns] probe out_ready 0
   [732598.868 ns] probe frame freed on reset

The prints come on the core edge after each change, so ``started`` and ``ready`` both changed on
the edge at 732,590.172 ns, the second after the reset.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - release 1.1, RTL and both netlists
     - first version (``c05e412``)
     - this version
   * - sweep
     - 24 points, -20.47 to +20.86 ns
     - 35 points, -20.47 to +40.62 ns
   * - points failing
     - +1.10, +2.90, +4.68 ns, "the cut frame was sent again"
     - +6.48 to +19.06 ns (8 points), "the aimed frame, never sampled by the PHY, was lost"
   * - ``bench``
     - 16 of 17
     - 16 of 17, ``run/test=reset_rmii_window`` fails
   * - ``gatesim``
     - 22 of 24
     - 22 of 24, ``synth/`` and ``final/test=reset_rmii_window`` fail
   * - run time in Verilator, timed one after the other
     - 2.0 s
     - 2.9 s (the design's budget is 40 s)

Not checked
-----------

No fix of the RTL was tried, so the case has not been seen to pass at every point. Coverage and
mutants were not run, since each gives no figure while a bench run fails. The gate-level runs
have no cell delays, so the rise and fall of TX_EN are at the clock edge and the reset, as in
the RTL. The model takes the level just ahead of the rising edge and has no setup or hold
window. It assumes that TX_EN changes only on a rising edge of REF_CLK or falls at a link
reset, which holds for RMII transmit's output register.
