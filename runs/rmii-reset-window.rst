rmii-reset-window: link resets around the rise of RMII TX_EN
============================================================

The specification says that a link reset (``CONTROL.link_reset``, which drives ``link_rst_n``
and ``ref_rst_n``) stops RMII transmit driving TX_EN at once, that the transmit reader drops
the rest of the frame on the wire, and that every committed frame that had not begun on the
wire is sent after the release. The bench case ``reset_rmii_window`` holds the RTL and both
netlists to that rule for link resets from one REF_CLK period before the instant at which
TX_EN rises to one period after it. Release 1.1 fails it.

The runs below used the bench committed with this record, on commit ``1d986ff`` and the RTL
frozen at ``13a3554``. No file under ``rtl/`` changed.

The case
--------

Each point of the sweep sends four upstream Ethernet frames: a 60-byte lead frame, a spacer of
64 to 68 bytes, the 61-byte aimed frame and the 62-byte frame behind it. Each frame starts one
minimum gap (960 ns) after the one before, so the rise of the lead frame's TX_EN gives the rise
of the aimed frame's to the picosecond. A CONTROL write launched 3 ns after a ``core_clk`` edge
asserts the link reset exactly 465 core cycles later, a count that a calibration frame at the
start of the run measures from the fall of TX_EN. The bench chooses the spacer length and the
launch edge that put the reset at the highest offset within 2 ns above the last point. A
spacer byte moves the aimed frame by 80 ns (1.736 ns against ``core_clk``), and the lead frames
start 2,100 REF_CLK cycles apart, so the 24 points step by about 1.8 ns.

For a reset after the rise the offset is read from the TX_EN pulse itself, which must rise at
the planned instant and fall at the planned reset. For a reset before the rise it is the planned
offset, and TX_EN must not have risen. After the release the bench lists the frames that come
out whole, by length, and compares the list with the specification: the aimed frame and the
frame behind it where the aimed frame had not begun, and the frame behind alone where it had.
The frames must carry the queued bytes and a good FCS, each exactly once and after the release.
A failing point gives one error that names its offset.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
     - failing offsets (ns)
     - wall time of the run
   * - the four-state simulator
     - RTL
     - BENCH FAIL (3 errors)
     - +1.10, +2.90, +4.68
     - 4.0 s with its build
   * - ``signoff run signoff/porthole.toml --only design,bench``
     - RTL in Verilator
     - bench 16 of 17 items passed
     - +1.10, +2.90, +4.68
     - 1.9 s
   * - ``signoff run signoff/porthole.toml --only gatesim``
     - synthesized netlist in the build folder
     - fails from seed1, seed2, seed3 and ones
     - +1.10, +2.90, +4.68
     - 3.8 s
   * - same
     - routed netlist of release 1.1 (route-5, final DEF sha256 ``5f004386377ab70b``)
     - fails from seed1, seed2, seed3 and ones
     - +1.10, +2.90, +4.68
     - 3.6 s

The sweep covered -20.47 to +20.86 ns in 24 points, with steps of at most 1.80 ns. The 21 points
at -0.70 ns and below, and at +6.48 ns and above, passed. Every other bench run passed on the RTL
and on both netlists from every start. The failing lines of the sign-off's bench check:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 73 s
           fail run/test=reset_rmii_window: BENCH FAIL (3 errors), after: [618227 ns] ERROR rmii window point 12: link reset at +1.10 ns from the aimed frame's TX_EN rise: the cut frame was sent again (after the release came aimed, behind, expected behind); see ...

and of the run itself:

.. code-block:: text

   [618227 ns] ERROR rmii window point 12: link reset at +1.10 ns from the aimed frame's TX_EN rise: the cut frame was sent again (after the release came aimed, behind, expected behind)
   [663229 ns] ERROR rmii window point 13: link reset at +2.90 ns from the aimed frame's TX_EN rise: the cut frame was sent again (after the release came aimed, behind, expected behind)
   [707830 ns] ERROR rmii window point 14: link reset at +4.68 ns from the aimed frame's TX_EN rise: the cut frame was sent again (after the release came aimed, behind, expected behind)
   [1105647 ns] rmii window: 24 link resets from -20.47 to +20.86 ns, steps of at most 1.80 ns
   [1105647 ns] rmii window: 3 of 24 link resets fail, at +1.10 +2.90 +4.68 ns

The gate-level check printed the same line for ``synth/test=reset_rmii_window`` and
``final/test=reset_rmii_window``. A denser sweep, from a copy of the bench in the build folder
that starts each lead frame as soon as the line is idle (50 points, mostly 0.61 ns apart), failed
at every point from +0.48 to +5.89 ns and passed at -0.13 ns and from +7.38 ns on.

Cause
-----

The transmit reader frees a frame only once it believes that RMII transmit has begun it. It
learns that the first word has left the transmit FIFO from the FIFO's read pointer, which
reaches the core domain two core cycles after RMII transmit takes the word, 20 ns before TX_EN
rises. It then waits three more cycles before it sets its flag, because a reset of the FIFO's
read side shows as an empty FIFO at once but lowers ``ready`` only two cycles later. A link reset
that asserts on the core edge after the read pointer arrives lowers ``ready`` before the flag is
set, so the reader takes the frame as not begun, drops its read without freeing the frame and
reads it again from its start after the release. The aimed frame is sent whole although its
first dibits were on the wire, and the frame behind follows it whole. No frame is lost.

The read pointer arrives between 11.3 and 2.6 ns before TX_EN rises, so the core edge after it
lies between 2.6 ns before and 6.1 ns after the rise. The case fails when that edge lies after
the rise, and only that one edge can. TX_EN is then high for less than a third of a REF_CLK
period before the reset takes it down. Resets before the rise and later in the frame are handled
as the specification says. The README's account of this weakness, in which the next frame is
dropped within about 15 ns of each frame's start, does not match what the RTL and the netlists
do.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - sign-off item
     - release 1.1
     - with this bench, release 1.1's RTL and netlists
   * - ``design`` ``bench/runs``
     - 12 runs
     - 12 runs
   * - ``bench``
     - 17 of 17
     - 16 of 17, ``run/test=reset_rmii_window`` fails
   * - ``gatesim``
     - 24 of 24
     - 22 of 24, ``synth/test=reset_rmii_window`` and ``final/test=reset_rmii_window`` fail
   * - ``coverage``
     - 3 of 3, lines 97.6%, branches 95.7%
     - error, ``run``: a run fails, so no figure
   * - ``mutants``
     - 28 of 30 and 20 of 20
     - error, ``run``: with no mutant on, a run fails, so no figure

The sign-off allows twelve bench runs, and release 1.1 had twelve. The ``control_phase`` and
``control_burst`` tests therefore share a run now (``+test=control_phase,control_burst``), one
after the other on the same chip, and the bench counts each test's watchdog from its own start.
Coverage and mutants were run with ``--only coverage,mutants``, once with the new run and once
without it. Without it they gave the figures of release 1.1 exactly: lines 97.622%, branches
95.69%, mutants 28 of 30 and 20 of 20.

Not checked
-----------

No fix of the RTL was tried, so the case has not yet been seen to pass at every point. A copy
of the reader in the build folder that sets its flag as soon as the read pointer shows the word
taken made the case fail at every point before the rise, with "the aimed frame, not yet begun,
was lost", and pass at every point after it, so the checks on both sides of the rise were seen
to fail and to pass.

The case judges the start of a frame by TX_EN at the pin. None of the failing pulses lasted to
the falling edge of REF_CLK, where the bench's RMII model samples, or to the next rising edge,
where a PHY samples, so on the line the aimed frame arrived once and whole. No whole sign-off was
run.
