ECO patches
===========

Releases 1.2 to 1.4 kept the RTL of release 1.1 (commit 13a3554) unchanged under ``rtl/`` and
applied functional changes as patches to a copy. Release 2.0 merged the one patch,
``rmii_tx_reset.patch``, into ``rtl/`` and removed it; ``git show 1c9af4a:eco/rmii_tx_reset.patch``
gives it, and ``make release-1.4`` builds the releases that used it. The record of the patch
follows.

rmii_tx_reset.patch
-------------------

On a link reset, RMII transmit drops TX_EN at once, and the transmit reader must free the frame
on the wire only if it had begun there, that is, only if the PHY had sampled its TX_EN high. RMII
transmit takes a frame's first word from the transmit FIFO on a REF_CLK edge E0, raises TX_EN
after the next edge E1, and the PHY first samples it on E2, 40 ns after E0. In release 1.1 the
reader decides from the FIFO's free count alone, which shows the first word gone 17 to 26 ns
after E0, and frees the frame on a reset from about 26 to 35 ns after E0 on. A reset between
then and E2, up to 14 ns a frame, loses a frame that the PHY never saw begin.

The patch gives the reader a view of E2. In ``psl_rmii_tx`` the preamble counter ``count`` is
cleared on E0 and counts every REF_CLK edge of the preamble, so ``count[1]`` first rises on E2.
It leaves the unit as ``phy_sample_mark`` and enters the reader through a two-flop synchronizer
that only the reader's own reset (``dp_rst_n``) clears. The reader sets ``started`` on
``taken_delay[2]`` and the synchronized mark. The link reset is asserted on a core clock edge
and clears the mark a few nanoseconds later, and the mark sampled on that edge reaches
``started`` two core cycles later, on the last edge before the FIFO's ``ready`` falls. The frame
is therefore freed exactly when E2 came before the reset's core edge. The free count term keeps
out the highs that ``count[1]`` shows in the gap and idle before the frame: ``taken_delay[2]`` is
true only beside a mark sampled at least 26 ns after E0, and the mark stays low from E0 to E2.

.. list-table::
   :header-rows: 1

   * - register or port
     - change
   * - ``u_tx_reader.started``
     - next state: set on ``taken_delay[2]`` and the synchronized mark
   * - ``u_tx_reader.u_sample_sync.stage[0]``, ``stage[1]``
     - new, on ``core_clk``, reset by ``dp_rst_n``
   * - ``u_tx_reader.taken_delay``, ``u_rmii_tx.count``
     - unchanged, and ``count[1]`` gains the synchronizer as a load
   * - ``psl_rmii_tx.phy_sample_mark``, ``psl_eth_tx_reader.phy_sample_mark``
     - new output and input, joined in ``psl_upstream``

Two flops are added, both in the core clock's tree and scan chains, and none is removed. No
register of the reference clock changes. The synchronizer is a new crossing from the reference
clock to the core clock, which the ECO's sign-off configuration (``signoff/porthole_eco.toml``)
lists as a synchronizer from the register ``u_core.u_upstream.u_rmii_tx.count`` to
``u_core.u_upstream.u_tx_reader.u_sample_sync.stage``.

Residual window
~~~~~~~~~~~~~~~

In the simulators the reset lands on its core edge, and the decision follows E2 exactly. In the
chip, the reader decides on the mark as the synchronizer's first flop took it on the reset's core
edge, while TX_EN falls at the pin only after the reset has passed the reference reset
synchronizer, its tree and the output pad. A reset whose core edge comes within that span of E2
finds the PHY's first sample taken but the mark not yet seen, so the frame is kept and sent again
whole after the release, behind a preamble stub without SFD. The opposite error, a frame freed
that the PHY never took, would need the mark to reach the synchronizer later than TX_EN falls at
the PHY, and it cannot happen at either corner below.

The window, in time of the core edge at the ``core_clk`` pin against the ``link_clk`` edge that
makes E2, runs from the delay of TX_EN's fall less that of the PHY's clock before that edge
to the delay of the mark less the synchronizer's clock insertion after it, widened by the
synchronizer's setup time. Release 1.1's routed layout (route-5, final DEF sha256
``5f004386377ab70b``) was timed for it with its extracted wires. The synchronizer is not in that
layout, so its clock insertion is taken as that of ``link_request``.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` to TX_EN falling at the pin
     - ``link_clk`` to ``rmii_ref_clk``
     - ``link_clk`` to ``count[1]`` out
     - ``core_clk`` to the synchronizer
     - window of the reset's core edge
   * - slow, 1.08 V, 125 C
     - 9.28 ns
     - 4.70 ns
     - 2.97 ns
     - 1.65 ns
     - 4.6 ns before to 1.3 ns after E2, about 6 ns
   * - fast, 1.32 V, -40 C
     - 3.55 ns
     - 1.93 ns
     - 1.24 ns
     - 0.71 ns
     - 1.6 ns before to 0.5 ns after E2, about 2.2 ns

The synchronizer's own resolution moves only the later end of the window by a fraction of a
core cycle, and inside the window either outcome leaves the frame sent whole once after the
release. No window remains in which a frame is lost.

Checks
~~~~~~

The patch was checked on a copy of ``rtl/`` with the bench of commit 6956ab0, whose run
``reset_rmii_window`` judges each reset by the PHY model's rising-edge samples, and with the
function checks of the sign-off (``design``, ``bench``, ``coverage`` and ``mutants``) on a
configuration that includes the release's common settings and names the patched copy.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 RTL
     - first version of this patch
     - this patch
   * - ``reset_rmii_window``, 35 link resets from -20.47 to +40.62 ns of the TX_EN rise
     - fails at +6.48 to +19.06 ns (8 points, the aimed frame lost)
     - fails at +1.10 to +19.06 ns (11 points, the aimed frame lost)
     - passes in the four-state simulator and in Verilator
   * - other bench runs (11)
     - pass
     - pass
     - pass, with logs equal line for line to the release's in the four-state simulator
   * - coverage, lines and branches
     - 97.62% and 95.69%
     -
     - 97.62% and 95.69%, the same points uncovered
   * - sign-off mutants
     - 28 of 30 and 20 of 20
     -
     - 28 of 30 and 20 of 20, the same two survivors

The first version took the rise of TX_EN at the chip's pin as the start of the frame, one REF_CLK
period before the PHY takes it.

Ten mutants of the changed lines were each run through every bench run in the four-state
simulator, and every one was caught.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - points of ``reset_rmii_window`` that fail
   * - ``started`` without the mark (release 1.1)
     - ``reset_rmii_window``
     - +6.48 to +19.06 ns
   * - ``started`` without ``taken_delay[2]``
     - ``reset_rmii``, ``reset_rmii_window``
     - -20.47 to +19.06 ns
   * - ``taken_delay[0]`` in place of ``taken_delay[2]``
     - ``reset_rmii``, ``reset_rmii_window``
     - -20.47 ns
   * - either term sets ``started``
     - ``reset_rmii``, ``reset_rmii_window``
     - -20.47 to +19.06 ns
   * - synchronizer input held low
     - every run that sends an upstream frame (10 of 12)
     - none reached, the calibration frames never come
   * - synchronizer input held high
     - ``reset_rmii_window``
     - +6.48 to +19.06 ns
   * - synchronizer input inverted
     - ``reset_rmii_window``
     - +6.48 to +19.06 ns
   * - mark taken from ``count[0]``, one edge early
     - ``reset_rmii_window``
     - +6.48 to +19.06 ns
   * - mark taken from ``count[2]``, two edges late
     - ``reset_rmii_window``
     - +20.86 to +40.62 ns
   * - mark taken from ``rmii_tx_en``
     - ``reset_rmii_window``
     - +6.48 to +19.06 ns

Using ``taken_delay[1]`` in place of ``taken_delay[2]`` gives the same decision, since the mark
is low for 40 ns after E0, so the patch keeps the existing line. Gate-level simulation,
equivalence, crossings and the layout change were not run on this patch, and the window figures
come from timing the release's layout, not the patched one. The reference model describes packet
formats and framing only and has no resets, so it needed no change.
