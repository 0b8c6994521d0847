power-1: pre-RTL power and area estimate of release 2.0
========================================================

Run power-1 decides which register banks release 2.0 clocks through ``psl_clock_gate`` before
any of its RTL is written. It takes release 1.4's sign-off power per instance at the workload
(typical corner, ``build/signoff/porthole_dft``, eco-2's layout) and measures the load duty of
every candidate bank in the bench's workload run on release 1.4's patched RTL
(``build/eco/src/rtl``). Every power and area figure of the revision below is an estimate, from
typical-corner figures of release 1.4's netlist and a pre-RTL model of the change.

The run is ``make power-estimate`` (``tools/power.mk``). It builds the bench with
``scripts/power_probe.sv`` bound into the RTL, with the simulator's Verilator-compatible mode and
the sign-off bench's own options, at 4 build jobs, and runs ``+test=workload +period_ns=8.696``
with seed 1. The probe counts, for each bank, the cycles of its clock in which its load
condition is true and prints the counts at the end. The run printed the same bench results as
the sign-off's own workload run, line for line apart from the simulator's closing report, over
32,179 core clock cycles (279.8 us). ``scripts/power_estimate.py`` then reads the counts, the
bank table ``scripts/power_banks.toml``, the sign-off's ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json``, eco-2's DEF, the kit LEF and typical Liberty,
and writes ``build/power_estimate/`` (``tables.rst``, ``estimate.json``, ``banks.txt``). The
tables below are that ``tables.rst``, unedited.

Release 1.4 power
-----------------

The groups are those of the sign-off's power check: a cell whose outputs are all clock nets
counts in the clock network (1,513 tree buffers and inverters, the 96 gates and 16 other cells:
the clock selects, the buffers of the forwarded clocks and the SRAM clock taps). The script fails unless each group's sum over ``instances.tsv`` equals the
report's figure within 5 uW, and it does to the last digit.

.. list-table:: Release 1.4 core power by group at the workload, typical corner (sign-off power per instance)
   :header-rows: 1

   * - group
     - instances
     - power (mW)
   * - registers
     - 6,755
     - 16.828
   * - clock network
     - 1,625
     - 7.752
   * - combinational
     - 112,514
     - 1.319
   * - SRAMs
     - 6
     - 0.562
   * - core
     - 120,900
     - 26.461
   * - pads (left out)
     - 184
     - 33.874

A cell that no RTL statement names (tree buffers, repair buffers, synthesized logic) counts in
the unit that at least three quarters of its loads belong to, passed back through chains of
such cells. The upper levels of the clock trees serve several units and stay unassigned.

.. list-table:: Release 1.4 core power by unit, mW
   :header-rows: 1

   * - unit
     - registers
     - clock network
     - combinational
     - SRAMs
     - total
   * - ``u_upstream``
     - 3.592
     - 1.210
     - 0.068
     - 0.000
     - 4.869
   * - ``u_downstream``
     - 2.030
     - 1.522
     - 0.274
     - 0.000
     - 3.827
   * - ``u_link_fifo``
     - 2.452
     - 0.914
     - 0.249
     - 0.000
     - 3.615
   * - ``u_video_ingress``
     - 2.016
     - 0.725
     - 0.215
     - 0.000
     - 2.956
   * - ``u_registers``
     - 1.374
     - 0.389
     - 0.002
     - 0.000
     - 1.764
   * - ``u_eth_ingress``
     - 1.135
     - 0.346
     - 0.037
     - 0.000
     - 1.517
   * - ``u_link_egress``
     - 0.689
     - 0.245
     - 0.345
     - 0.000
     - 1.279
   * - ``u_event_ingress``
     - 0.935
     - 0.221
     - 0.005
     - 0.000
     - 1.162
   * - ``u_sram_video``
     - 0.335
     - 0.078
     - 0.032
     - 0.542
     - 0.987
   * - ``u_audio_ingress``
     - 0.540
     - 0.085
     - 0.001
     - 0.000
     - 0.627
   * - ``u_mbist``
     - 0.373
     - 0.031
     - 0.012
     - 0.000
     - 0.416
   * - ``u_sram_eth``
     - 0.288
     - 0.072
     - 0.002
     - 0.005
     - 0.368
   * - ``u_sram_up_eth``
     - 0.281
     - 0.050
     - 0.005
     - 0.012
     - 0.348
   * - ``u_sram_audio``
     - 0.288
     - 0.056
     - 0.000
     - 0.000
     - 0.344
   * - ``u_clocks_resets``
     - 0.078
     - 0.192
     - 0.000
     - 0.000
     - 0.270
   * - ``u_sram_control``
     - 0.158
     - 0.093
     - 0.001
     - 0.002
     - 0.254
   * - ``u_sram_up_control``
     - 0.158
     - 0.070
     - 0.002
     - 0.002
     - 0.231
   * - ``u_gpio_sync``
     - 0.036
     - 0.000
     - 0.000
     - 0.000
     - 0.036
   * - ``u_idle_high_sync``
     - 0.027
     - 0.000
     - 0.000
     - 0.000
     - 0.027
   * - ``u_i2s_sync``
     - 0.024
     - 0.000
     - 0.000
     - 0.000
     - 0.024
   * - ``u_spi_sync``
     - 0.020
     - 0.000
     - 0.000
     - 0.000
     - 0.020
   * - unassigned
     - 0.000
     - 1.452
     - 0.069
     - 0.000
     - 1.521

How the saving is estimated
---------------------------

A holding register draws its clock pin's power in every cycle. Among release 1.4's registers
whose Q stays still, the median internal power is 42.8 fJ a clock cycle, 4.9 uW at 115 MHz,
about twice the 2.4 uW of the plan, which took a single state of the Liberty table; the
sign-off's figure is used because the goal is measured with it. A gated register keeps that
power only in its load cycles. It also leaves its clock tree leaf, whose power (internal and
switching) is shared among the leaf's loads by pin capacitance. The gate costs what release
1.4's 96 gates cost: 15.0 fJ a cycle of its own (1.7 uW at 115 MHz) and 36.1 fJ for its share of
the leaf that drives it (4.2 uW), because the tree builder drives gates from ``buf_8`` and
``buf_16`` leaves. A bank of more than 8 registers gets a ``buf_4`` for every 8 registers below
its gate, and these switch only in load cycles (101 fJ a toggling cycle at 115 MHz, from the leaf
buffers). Each capture bank needs a register of its port's read enable, which takes every edge.

Hold logic is found in the netlist: the cell that takes the register's own Q (or its inverse)
in front of D, with the inverters between it and D, where none of them drives anything else.
In FIFO storage it is an ``a22oi_1`` and an ``inv_1`` for each register, in the configuration an
``o21ai_1`` and an ``inv_1``. It is counted as removed only where the gate's enable is exactly
the register's enable in the RTL. The status counters have no enable in the RTL (their adder
stays), and banks whose registers load from several sources keep their multiplexers. Without
its hold logic a register's D follows the data input, so D toggles as fast as the fastest input
of that logic other than Q (from the sign-off's activity), at 21.6 fJ a transition (kit Liberty,
``sdfrbpq_1`` pin D). This costs the link FIFO 0.23 mW and the video FIFO 0.09 mW.

The duty is the fraction of the clock's cycles in which the bank loads, per entry for FIFO
storage (pushes over cycles over entries). For the six read ports of the SRAMs it agrees to four
digits with the duty of the read-enable register in the sign-off's activity (video 0.2312,
Ethernet 0.01277, audio 0.000435, control 0.00957, upstream Ethernet 0.01827, upstream control
0.000093). A bank is gated where its net saving exceeds 2 uW and its duty is under one half.

Banks
-----

.. list-table:: Candidate banks (duty: loads over clock cycles in the workload run, per entry for FIFO storage; saving and area are estimates)
   :header-rows: 1

   * - bank
     - module, registers
     - registers
     - clock
     - load condition
     - enable from
     - duty
     - saving (uW)
     - cell area change, with tree buffers (um2)
     - gates, tree buffers, registers that lose hold logic
     - gated
   * - link FIFO storage
     - ``rtl/psl_link_fifo.sv``, mem[0:15][33:0]
     - 544
     - core_clk
     - ``wr_push && wr_bin[3:0] == i``
     - wr_push is lf_wr_en & ~wr_full & lf_ready: the framer's captured_valid, crc_owed, header_owed and control registers, the link_ready synchronizer, wr_bin and the read-pointer synchronizer
     - 0.0167
     - 2520.8
     - -7174 (-6013)
     - 16, 80, 470
     - yes, saves 87% of its registers' and leaves' power
   * - upstream transmit FIFO storage
     - ``rtl/psl_async_fifo.sv (u_upstream.u_tx_fifo)``, mem[0:3][35:0]
     - 144
     - core_clk
     - ``wr_push && wr_bin[1:0] == i``
     - wr_push is wr_en & ~wr_full: the transmit reader's write_valid register and out_ready, wr_bin and the read-pointer synchronizer
     - 0.0046
     - 709.0
     - -2226 (-1936)
     - 4, 20, 144
     - yes, saves 96% of its registers' and leaves' power
   * - video FIFO storage
     - ``rtl/psl_async_fifo.sv (u_video_ingress.u_fifo)``, mem[0:7][35:0]
     - 288
     - pix_clk
     - ``wr_push && wr_bin[2:0] == i``
     - wr_push is wr_en & ~wr_full: the capture's de_q, de_prev, capturing and hold_count registers, wr_bin and the read-pointer synchronizer
     - 0.0346
     - 1058.4
     - -3937 (-3357)
     - 8, 40, 257
     - yes, saves 86% of its registers' and leaves' power
   * - RMII receive FIFO storage
     - ``rtl/psl_async_fifo.sv (u_eth_ingress.u_fifo)``, mem[0:3][37:0]
     - 152
     - ref_clk
     - ``wr_push && wr_bin[1:0] == i``
     - wr_push is wr_en & ~wr_full: the receiver's delay_out, word_count and state registers, wr_bin and the read-pointer synchronizer
     - 0.0073
     - 317.3
     - -2092 (-1802)
     - 4, 20, 136
     - yes, saves 95% of its registers' and leaves' power
   * - upstream link FIFO storage
     - ``rtl/psl_async_fifo.sv (u_upstream.u_link_fifo)``, mem[0:3][34:0]
     - 140
     - ref_clk
     - ``wr_push && wr_bin[1:0] == i``
     - wr_push is wr_en & ~wr_full: the deframer's word_done, live and out_ready terms, wr_bin and the read-pointer synchronizer
     - 0.0111
     - 261.4
     - -2136 (-1845)
     - 4, 20, 139
     - yes, saves 88% of its registers' and leaves' power
   * - upstream frame list
     - ``rtl/psl_up_writer.sv``, frame_entries[0:7][20:0]
     - 168
     - core_clk
     - ``frame_push && frame_tail[2:0] == i``
     - frame_push: close_good through the upstream link FIFO's read mux and the writer's packet registers, a longer cone than the others
     - 0.0000
     - 919.3
     - -1762 (-1413)
     - 8, 24, 123
     - yes, saves 95% of its registers' and leaves' power
   * - configuration, control
     - ``rtl/psl_registers.sv``, pix_reset, link_reset, dp_reset, ingress_en[3:0]
     - 7
     - core_clk
     - ``write_to(REG_CONTROL)``
     - write_valid and address registers of the SPI slave
     - 0.0000
     - 37.1
     - -67 (-67)
     - 1, 0, 6
     - yes, saves 86% of its registers' and leaves' power
   * - configuration, bist_enable
     - ``rtl/psl_registers.sv``, bist_enable
     - 1
     - core_clk
     - ``write_to(REG_BIST)``
     - write_valid and address registers of the SPI slave
     - 0.0000
     - 0.3
     - +31 (+31)
     - 1, 0, 0
     - no, saving under 2 uW
   * - configuration, budget_video
     - ``rtl/psl_registers.sv``, budget_video[15:0]
     - 16
     - core_clk
     - ``write_to(REG_BUDGET_VIDEO)``
     - write_valid and address registers of the SPI slave
     - 0.0000
     - 93.4
     - -181 (-152)
     - 1, 2, 13
     - yes, saves 94% of its registers' and leaves' power
   * - configuration, budget_eth
     - ``rtl/psl_registers.sv``, budget_eth[15:0]
     - 16
     - core_clk
     - ``write_to(REG_BUDGET_ETH)``
     - write_valid and address registers of the SPI slave
     - 0.0000
     - 92.9
     - -181 (-152)
     - 1, 2, 13
     - yes, saves 94% of its registers' and leaves' power
   * - configuration, budget_audio
     - ``rtl/psl_registers.sv``, budget_audio[15:0]
     - 16
     - core_clk
     - ``write_to(REG_BUDGET_AUDIO)``
     - write_valid and address registers of the SPI slave
     - 0.0000
     - 93.6
     - -214 (-185)
     - 1, 2, 15
     - yes, saves 94% of its registers' and leaves' power
   * - configuration, event_mask
     - ``rtl/psl_registers.sv``, event_mask[4:0]
     - 5
     - core_clk
     - ``write_to(REG_EVENT_MASK)``
     - write_valid and address registers of the SPI slave
     - 0.0000
     - 25.0
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 81% of its registers' and leaves' power
   * - configuration, gpio_reg
     - ``rtl/psl_registers.sv``, gpio_reg[7:0]
     - 8
     - core_clk
     - ``write_to(REG_GPIO) || gpio_cmd_valid``
     - SPI slave registers and the executor's gpio_cmd_valid register
     - 0.0000
     - 43.2
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 87% of its registers' and leaves' power
   * - SPI shift register
     - ``rtl/psl_spi_slave.sv``, shift[31:0]
     - 32
     - core_clk
     - ``!cs_n && ((sck_rise && bit_count != FRAME_BITS) || command_valid)``
     - sck_last, bit_count and command_valid registers and the synchronized sck and cs_n
     - 0.0127
     - 188.6
     - +31 (+89)
     - 1, 4, 0
     - yes, saves 96% of its registers' and leaves' power
   * - SPI command
     - ``rtl/psl_spi_slave.sv``, address[6:0], command_write
     - 8
     - core_clk
     - ``!cs_n && command_end``
     - sck_last and bit_count registers and the synchronized sck and cs_n
     - 0.0003
     - 42.2
     - -96 (-96)
     - 1, 0, 8
     - yes, saves 88% of its registers' and leaves' power
   * - worst control latency
     - ``rtl/psl_registers.sv``, latency_worst[7:0]
     - 8
     - core_clk
     - ``latency_read || (latency_valid && latency_cycles > latency_worst)``
     - SPI command registers, and the scheduler's latency_valid and latency_cycles registers through an 8-bit compare
     - 0.0001
     - 43.0
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 88% of its registers' and leaves' power
   * - status counter video_queued
     - ``rtl/psl_registers.sv``, video_queued[15:0]
     - 16
     - core_clk
     - ``stat_video_queued``
     - a unit's statistics pulse register
     - 0.0037
     - 85.0
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 93% of its registers' and leaves' power
   * - status counter video_dropped
     - ``rtl/psl_registers.sv``, video_dropped[15:0]
     - 16
     - core_clk
     - ``stat_video_dropped``
     - a unit's statistics pulse register
     - 0.0000
     - 93.1
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 94% of its registers' and leaves' power
   * - status counter eth_good
     - ``rtl/psl_registers.sv``, eth_good[15:0]
     - 16
     - core_clk
     - ``stat_eth_good``
     - a unit's statistics pulse register
     - 0.0003
     - 88.4
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 94% of its registers' and leaves' power
   * - status counter eth_fcs_errors
     - ``rtl/psl_registers.sv``, eth_fcs_errors[7:0]
     - 8
     - core_clk
     - ``stat_eth_fcs_error``
     - a unit's statistics pulse register
     - 0.0000
     - 43.6
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 88% of its registers' and leaves' power
   * - status counter eth_dropped
     - ``rtl/psl_registers.sv``, eth_dropped[7:0]
     - 8
     - core_clk
     - ``stat_eth_dropped``
     - a unit's statistics pulse register
     - 0.0000
     - 43.3
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 88% of its registers' and leaves' power
   * - status counter up_accepted
     - ``rtl/psl_registers.sv``, up_accepted[15:0]
     - 16
     - core_clk
     - ``stat_up_accepted``
     - a unit's statistics pulse register
     - 0.0005
     - 87.5
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 94% of its registers' and leaves' power
   * - status counter up_crc_errors
     - ``rtl/psl_registers.sv``, up_crc_errors[7:0]
     - 8
     - core_clk
     - ``stat_up_crc_error``
     - a unit's statistics pulse register
     - 0.0000
     - 43.3
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 88% of its registers' and leaves' power
   * - status counter up_dropped
     - ``rtl/psl_registers.sv``, up_dropped[7:0]
     - 8
     - core_clk
     - ``stat_up_frame_dropped``
     - a unit's statistics pulse register
     - 0.0000
     - 43.5
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 88% of its registers' and leaves' power
   * - status counter link_sent
     - ``rtl/psl_registers.sv``, link_sent[15:0]
     - 16
     - core_clk
     - ``stat_link_sent``
     - the framer's sent and cut terms, a short cone behind its crc_owed, crc_final, captured_valid and sampled_valid registers and the link_ready synchronizer
     - 0.0067
     - 84.3
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 93% of its registers' and leaves' power
   * - status counter link_cut
     - ``rtl/psl_registers.sv``, link_cut[7:0]
     - 8
     - core_clk
     - ``stat_link_cut``
     - the framer's sent and cut terms, a short cone behind its crc_owed, crc_final, captured_valid and sampled_valid registers and the link_ready synchronizer
     - 0.0019
     - 38.1
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 86% of its registers' and leaves' power
   * - status counter link_underruns
     - ``rtl/psl_registers.sv``, link_underruns[7:0]
     - 8
     - core_clk
     - ``stat_link_underrun``
     - a unit's statistics pulse register
     - 0.0000
     - 44.3
     - +31 (+31)
     - 1, 0, 0
     - yes, saves 88% of its registers' and leaves' power
   * - status counter event_committed
     - ``rtl/psl_registers.sv``, event_committed[15:0]
     - 16
     - core_clk
     - ``stat_event_committed``
     - a unit's statistics pulse register
     - 0.0024
     - 86.0
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 93% of its registers' and leaves' power
   * - status counter event_merged
     - ``rtl/psl_registers.sv``, event_merged[15:0]
     - 16
     - core_clk
     - ``stat_event_merged``
     - a unit's statistics pulse register
     - 0.0000
     - 93.3
     - +31 (+60)
     - 1, 2, 0
     - yes, saves 94% of its registers' and leaves' power
   * - memory BIST
     - ``rtl/psl_mbist.sv``, every register of psl_mbist
     - 73
     - core_clk
     - ``new: enable || state != IDLE || ingress_close``
     - new term: the bist_enable register, state and ingress_close
     - 0.0000
     - 458.1
     - +31 (+176)
     - 1, 10, 0
     - yes, saves 96% of its registers' and leaves' power
   * - capture video port A
     - ``rtl/psl_sram_2p.sv (u_sram_video)``, a_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_a <= bist_en && bist_a_men && bist_a_ren``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0000
     - 195.9
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 93% of its registers' and leaves' power
   * - capture video port B
     - ``rtl/psl_sram_2p.sv (u_sram_video)``, b_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_b <= b_en || (bist_en && bist_b_men && bist_b_ren)``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.2312
     - 143.0
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 64% of its registers' and leaves' power
   * - capture eth port A
     - ``rtl/psl_sram_2p.sv (u_sram_eth)``, a_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_a <= bist_en && bist_a_men && bist_a_ren``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0000
     - 191.3
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 95% of its registers' and leaves' power
   * - capture eth port B
     - ``rtl/psl_sram_2p.sv (u_sram_eth)``, b_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_b <= b_en || (bist_en && bist_b_men && bist_b_ren)``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0128
     - 162.7
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 92% of its registers' and leaves' power
   * - capture audio port A
     - ``rtl/psl_sram_2p.sv (u_sram_audio)``, a_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_a <= bist_en && bist_a_men && bist_a_ren``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0000
     - 191.6
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 95% of its registers' and leaves' power
   * - capture audio port B
     - ``rtl/psl_sram_2p.sv (u_sram_audio)``, b_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_b <= b_en || (bist_en && bist_b_men && bist_b_ren)``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0004
     - 166.0
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 94% of its registers' and leaves' power
   * - capture control port A
     - ``rtl/psl_sram_2p.sv (u_sram_control)``, a_rdata[15:0]
     - 16
     - core_clk
     - ``new register read_a <= bist_en && bist_a_men && bist_a_ren``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0000
     - 95.9
     - +94 (+123)
     - 1, 2, 0
     - yes, saves 90% of its registers' and leaves' power
   * - capture control port B
     - ``rtl/psl_sram_2p.sv (u_sram_control)``, b_rdata[15:0]
     - 16
     - core_clk
     - ``new register read_b <= b_en || (bist_en && bist_b_men && bist_b_ren)``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0096
     - 95.6
     - +94 (+123)
     - 1, 2, 0
     - yes, saves 89% of its registers' and leaves' power
   * - capture up_eth port A
     - ``rtl/psl_sram_2p.sv (u_sram_up_eth)``, a_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_a <= bist_en && bist_a_men && bist_a_ren``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0000
     - 192.0
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 94% of its registers' and leaves' power
   * - capture up_eth port B
     - ``rtl/psl_sram_2p.sv (u_sram_up_eth)``, b_rdata[31:0]
     - 32
     - core_clk
     - ``new register read_b <= b_en || (bist_en && bist_b_men && bist_b_ren)``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0183
     - 154.2
     - +94 (+152)
     - 1, 4, 0
     - yes, saves 91% of its registers' and leaves' power
   * - capture up_control port A
     - ``rtl/psl_sram_2p.sv (u_sram_up_control)``, a_rdata[15:0]
     - 16
     - core_clk
     - ``new register read_a <= bist_en && bist_a_men && bist_a_ren``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0000
     - 88.9
     - +94 (+123)
     - 1, 2, 0
     - yes, saves 89% of its registers' and leaves' power
   * - capture up_control port B
     - ``rtl/psl_sram_2p.sv (u_sram_up_control)``, b_rdata[15:0]
     - 16
     - core_clk
     - ``new register read_b <= b_en || (bist_en && bist_b_men && bist_b_ren)``
     - a register of the port's read enable, loaded in the cycle of the read
     - 0.0001
     - 88.6
     - +94 (+123)
     - 1, 2, 0
     - yes, saves 89% of its registers' and leaves' power
   * - I2S sample
     - ``rtl/psl_i2s_rx.sv``, sample[31:0], bit_count[5:0], ws_last, slot_valid, have_left
     - 41
     - core_clk
     - ``bclk_rise``
     - bclk_prev register and the synchronized i2s_bclk
     - 0.0150
     - 223.3
     - +31 (+118)
     - 1, 6, 0
     - yes, saves 96% of its registers' and leaves' power
   * - I2C monitor
     - ``rtl/psl_i2c_monitor.sv``, active, bit_count[3:0], shift[7:0], byte_data[7:0], byte_ack
     - 22
     - core_clk
     - ``start_seen || stop_seen || (active && scl_rise)``
     - scl_d1, scl_d2, sda_d1, sda_d2 and active registers
     - 0.0007
     - 121.8
     - +31 (+74)
     - 1, 3, 0
     - yes, saves 95% of its registers' and leaves' power
   * - event snapshot
     - ``rtl/psl_event_sampler.sv``, base[7:0], byte_snapshot[7:0], time_snapshot[31:0]
     - 48
     - core_clk
     - ``take``
     - pending, window and phase registers, and room from the control queue's free counts
     - 0.0024
     - 263.8
     - -749 (-662)
     - 1, 6, 48
     - yes, saves 96% of its registers' and leaves' power
   * - event SRAM write
     - ``rtl/psl_event_sampler.sv``, sram_addr[7:0], sram_wdata[15:0]
     - 24
     - core_clk
     - ``take || phase == 1 || phase == 2 || phase == 3``
     - take and the phase register
     - 0.0096
     - 134.9
     - +31 (+74)
     - 1, 3, 0
     - yes, saves 94% of its registers' and leaves' power
   * - event descriptor
     - ``rtl/psl_event_sampler.sv``, desc_data[26:0], snapshot_count[7:0]
     - 34
     - core_clk
     - ``phase[2]``
     - the phase register
     - 0.0024
     - 189.9
     - -337 (-265)
     - 1, 5, 26
     - yes, saves 97% of its registers' and leaves' power
   * - event last byte
     - ``rtl/psl_event_sampler.sv``, last_byte[7:0], last_ack
     - 9
     - core_clk
     - ``i2c_enable && i2c_byte_valid``
     - event_mask register and the monitor's byte_valid register
     - 0.0001
     - 46.6
     - -116 (-87)
     - 1, 2, 9
     - yes, saves 89% of its registers' and leaves' power
   * - event timestamp
     - ``rtl/psl_event_sampler.sv``, cycle_count[31:0]
     - 32
     - core_clk
     - ``every cycle``
     - none
     - 1.0000
     - -11.1
     - +31 (+89)
     - 1, 4, 0
     - no, free-running counter, loads every cycle
   * - sampler edge registers
     - ``rtl/psl_i2c_monitor.sv, psl_i2s_rx.sv, psl_event_sampler.sv, psl_spi_slave.sv``, scl_d1, scl_d2, sda_d1, sda_d2, bclk_prev, gpio_prev[3:0], sck_last
     - 10
     - core_clk
     - ``every cycle``
     - none
     - 1.0000
     - -16.6
     - +31 (+60)
     - 1, 2, 0
     - no, sample every cycle
   * - input synchronizers
     - ``rtl/psl_sync.sv (u_gpio_sync, u_i2s_sync, u_spi_sync)``, stage
     - 18
     - core_clk
     - ``every cycle``
     - none
     - 1.0000
     - -12.3
     - +31 (+74)
     - 1, 3, 0
     - no, synchronizers load every cycle

Every candidate bank saves power, and all are gated but ``bist_enable`` (one register). The
event timestamp (``cycle_count``) counts freely, and the edge registers of the samplers and the
input synchronizers load every cycle, so they stay ungated. The BIST enable is not in the RTL:
the bank holds while ``enable``, the state and ``ingress_close`` are idle, and ``wait_count``,
which counts freely in ``IDLE`` today, would hold there. ``build/power_estimate/banks.txt`` lists
the gated banks for the RTL: file, registers, enable, register count and duty.

By group the gated banks save 5.79 mW (FIFO storage), 1.77 mW (SRAM capture), 0.98 mW
(samplers), 0.92 mW (status counters), 0.62 mW (SPI configuration) and 0.46 mW (BIST).

Totals
------

.. list-table:: Totals (estimates)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0 estimate
     - goal
   * - core power at the workload, typical corner
     - 26.461 mW
     - 15.938 mW (60.2%)
     - 22.492 mW (85%)
   * - gated registers (of 6,712)
     - 2,568 descriptor FIFO entries
     - 2,283 more, 85 gates, 303 tree buffers, 12 enable registers
     - 
   * - standard cells counted by the floorplan (synthesized)
     - 592,006 um2
     - 572,516 um2
     - 
   * - memory bypass
     - 642 cells, 10,097 um2 (added after the floorplan)
     - 10,097 um2
     - 
   * - spare kits
     - 43 kits (added after the floorplan)
     - 19 kits of 12 cells, 3,034 um2
     - 
   * - cell area counted at 52%
     - 592,006 um2
     - 585,647 um2
     - 
   * - core at 52% (width 1,951.2 um)
     - 2,485,556 um2 (outline, 51.84%)
     - 2,470,805 um2 (1266.30 um high); 2,478,180 um2 with the gates' tree buffers
     - at most 2,485,556 um2

The estimate is 15.94 mW, 60.2% of release 1.4's core power, well inside the goal of 85% (22.49
mW, stated as 22.4 mW). The FIFO storage alone gives 20.67 mW (78.1%), so the goal does not rest
on the smaller banks.

The cell area is counted as ``flow/floorplan.py`` counts it: every standard cell of the
synthesized netlist (``build/eco/synth/porthole.v``, 24,416 cells) with flops at the size of their
scan flop, tie cells included, fill and decap cells left out, and the six SRAMs (663,258 um2). To
that come the memory bypass (642 cells, 10,097 um2, the ``dft_bypass_*`` cells of eco-2's DEF) and
spare kits at 1% of the cells (a kit is the 12 cells of eco-1's kits, 159.7 um2; 19 kits). Release
1.4's cells with the bypass and kits would need a core of 2,507,682 um2 at 52%, over the goal, as
design review R12 found. The chosen banks remove 2,791 hold cells (22,874 um2) and add 85 gates and
12 enable registers (3,384 um2), which gives 585,647 um2 and a core of 1,951.2 x 1,266.30 um
(2,470,805 um2), 14,751 um2 under the locked goal of 2,485,556 um2. The 303 buffers below the
gates (4,398 um2) are placed by the clock tree step, which the floorplan does not count for
release 1.4 either; counted, they give 2,478,180 um2, still within the goal.

What is not modelled
--------------------

* The main tree above the leaves (1.45 mW, the unassigned clock network) loses about 2,200 of its
  sinks and gains 85; no saving is counted for it.
* Timing of the enables is not checked. The upstream frame list takes ``frame_push``, which runs
  through the upstream link FIFO's read multiplexer and the writer's packet state, a longer cone
  than the other enables; the link FIFO's enables pass the framer's write-order logic. The
  sign-off's ``gating`` slack decides both, and a registered enable is the fallback.
* 188 registers of the banks whose hold logic is removed (74 in the link FIFO, 45 in the frame
  list, 31 in the video FIFO, 16 in the RMII FIFO and 22 others) have hold logic of another form,
  which is neither removed nor charged for its D-pin power.
* Synthesis of the revision will differ from release 1.4's beyond the hold cells (simpler
  incrementers behind a gated counter, the enable registers' logic); wire capacitance is not
  modelled.
* The gate count assumes one gate for each enable with a buffer subtree below it; cloning gates
  for a wider bank instead would cost about 5.9 uW a gate at 115 MHz.
* The capture registers hold instead of loading the SRAMs' free read data, and the BIST bank holds
  ``wait_count``, so neither is equivalent to release 1.4.

Checks of the script
--------------------

The script stops on a missing probe count, a bank that matches no register or takes another
bank's registers, and a group sum that differs from the report. It was seen to fail on a probe
log without the link FIFO's count (``no probe count for bank link FIFO storage``) and on a copy
of ``instances.tsv`` with 0.1 mW added to one register (``registers sum 16.9279 mW differs from
the report's sequential_power_mw 16.8279 mW``).

What was not done
-----------------

No RTL, synthesis, layout or power run of release 2.0 was made; the sign-off's power check on the
routed revision gives the figure that counts. Only the workload test was probed. The activity
cross-check covers the SRAM read ports only, and the FIFO pushes were not compared with the
activity of a netlist net.
