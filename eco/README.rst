ECO patches
===========

The RTL of release 1.1 is frozen at commit 13a3554 and stays unchanged under ``rtl/``. A
functional change after the release is kept here as a patch against the repository root. The
ECO build copies the sources, ``rtl/`` among them, into a folder of its own and applies every
patch of this folder there. The patched copy then feeds the ECO's synthesis, layout change and
sign-off. By hand, the same copy is made as follows.

.. code-block:: sh

   mkdir -p build/eco/rtl
   cp rtl/*.sv build/eco/rtl/
   patch -d build/eco -p1 < eco/rmii_tx_reset.patch

Each patch names its files as ``a/rtl/...`` and ``b/rtl/...``, so ``-p1`` in a folder that holds
``rtl/`` finds them. The lines ahead of the first diff give the cause, the failing bench run and
the registers that the change touches.

rmii_tx_reset.patch
-------------------

A link reset that lands just after RMII transmit raises TX_EN must cut the frame and drop the
rest of it. In release 1.1 a reset on the third core clock edge after the first word leaves the
transmit FIFO, and after TX_EN has risen, leaves the frame committed, so it is sent again whole
after the release. The transmit reader decides whether a frame has begun from the FIFO's free
count alone, and a link reset clears the synchronizer that carries it. The reader therefore
learns of the first word two core cycles late at best, and no rule on core cycles can place the
TX_EN edge, which comes 20 ns after that word leaves.

The patch brings ``rmii_tx_en`` into the transmit reader through a two-flop synchronizer that
only the reader's own reset clears. The reader sets ``started`` when the free count and TX_EN,
both sampled on the same core clock edge, show the frame on the wire. On a link reset the last
samples taken before it decide, so the frame is dropped exactly when TX_EN had risen.

.. list-table::
   :header-rows: 1

   * - register or port
     - change
   * - ``u_tx_reader.started``
     - next state: set on ``taken_delay[1]`` and the synchronized TX_EN
   * - ``u_tx_reader.taken_delay``
     - two bits instead of three
   * - ``u_tx_reader.u_tx_enable_sync.stage[0]``, ``stage[1]``
     - new, on ``core_clk``, reset by ``dp_rst_n``
   * - ``psl_eth_tx_reader.tx_enable``
     - new input, driven by ``u_rmii_tx.rmii_tx_en`` in ``psl_upstream``

The synchronizer is a new crossing from the reference clock to the core clock. The ECO's
sign-off configuration must list it as a synchronizer from ``u_core.u_upstream.u_rmii_tx.rmii_tx_en``
to ``u_core.u_upstream.u_tx_reader.u_tx_enable_sync.stage``.

The patch was checked on a copy of ``rtl/`` with the bench of commit c05e412, which adds the
run ``reset_rmii_window``, and with the function checks of the sign-off (``design``, ``bench``,
``coverage`` and ``mutants``) on a configuration that differs from the release's only in naming
the patched copy.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 RTL
     - patched RTL
   * - ``reset_rmii_window``, 24 link resets from -20.47 to +20.86 ns of the TX_EN rise
     - fails at +1.10, +2.90 and +4.68 ns (the cut frame is sent again)
     - passes, in the four-state simulator and in Verilator
   * - other bench runs (11)
     - pass
     - pass
   * - coverage, lines and branches
     - 97.62% and 95.69%
     - 97.62% and 95.69%, the same points uncovered
   * - sign-off mutants
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20, the same two survivors; both mutants drawn in the reader caught

Ten further mutants of the changed lines and their neighbours were each run through every bench
run, and every one was caught. The two that drop or hold the TX_EN term of ``started`` are
caught only by ``reset_rmii_window``, which then loses the frame at -2.50 and -0.70 ns, because
the free count alone cannot place the rise of TX_EN. Gate-level simulation, equivalence,
crossings and the layout change were not run on this patch.
