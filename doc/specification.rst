Porthole-PSL specification
==========================

Porthole-PSL is the T-packet switch layer of a camera-module bridge chip on IHP SG13G2.
Downstream, it packs a camera stream, Ethernet frames received over RMII, I2S audio and
I2C and GPIO events into T-packets of four classes, queues them in two-port SRAMs and
sends them to the companion PHY die over a 20-bit, 100 MHz link. Upstream, it deframes a
4-bit, 50 MHz link into an Ethernet queue and a control queue, which drive RMII transmit,
an I2C master and the GPIO outputs. The chip is one flat level, ``porthole``: the pad
ring, the core logic (``porthole_core``) and six SRAMs.

The core clock is 115 MHz (8.696 ns). The requirements estimate about 31,000 cells after
scan. The first synthesis counted 22,675 cells at ``DESC_DEPTH`` = 16 and 24,593 at 24,
the largest accepted depth, which is therefore the one chosen (record ``runs/place-1.rst``).
The planned size is corrected to about 25,000 cells, and nothing is added to reach the
estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - frequency
     - domain contents
   * - ``core_clk``
     - port ``core_clk``
     - 115 MHz, 25 MHz in ``shift``
     - queue manager, scheduler, framer, packetizers, SRAMs, SPI, I2S, I2C, GPIO, BIST
   * - ``pix_clk``
     - port ``cam_pclk``
     - up to 96 MHz
     - camera capture, 16-to-32 packer, write side of the camera FIFO
   * - ``link_clk``
     - port ``link_clk``
     - 100 MHz
     - read side of the link FIFO, gearbox, link output registers, divider
   * - ``ref_clk``
     - ``link_clk`` divided by 2
     - 50 MHz
     - RMII receive and transmit, upstream deframer
   * - ``link_fwd_clk``
     - output port ``link_txclk``
     - 100 MHz
     - forwarded downstream transmit clock
   * - ``rmii_fwd_clk``
     - output port ``rmii_ref_clk``
     - 50 MHz
     - RMII REF_CLK to the Ethernet PHY
   * - ``up_fwd_clk``
     - output port ``up_clk``
     - 50 MHz
     - upstream clock to the line PHY

``core_clk``, ``pix_clk`` and ``link_clk`` are mutually asynchronous. ``ref_clk`` and the
forwarded clocks are synchronous to ``link_clk``. The divide-by-2 register is clocked by
``link_clk`` and reset only by ``rst_n``, so ``rmii_ref_clk`` and ``up_clk`` keep running
through every soft reset (the Ethernet PHY and the line PHY need them continuously).
``ref_clk`` is the output of the clock mux behind the divider register.

In test mode (``test_mode`` = 1) a clock mux in front of every domain selects the
``core_clk`` pad, the divider is bypassed, and every reset synchronizer passes ``rst_n``
straight through, so every flop shifts at 25 MHz from one pad.

Clock gates
~~~~~~~~~~~

A bank of registers that loads on one condition is clocked through its own clock gate
(``psl_clock_gate``, an ``sg13g2_slgcp_1``) instead of recirculating through a hold mux. The
gate's clock pin sees each edge before its registers do, so an enable has less than a clock
period to settle. Every enable is therefore a register or a short cone behind registers (a
write request and a pointer compare at most, or an address decode), and none comes from the
scheduler's choice or from an SRAM read address. The upstream frame list is the one exception,
noted below the table. ``scan_en`` opens every gate in shift. Instance names are below
``u_core``.

.. list-table::
   :header-rows: 1

   * - gates
     - bank
     - registers
     - clock
     - enable
   * - ``u_downstream.u_queue_manager.g_class[0:3].u_fifo.g_entry[0:23].u_gate`` (96)
     - descriptor FIFO entry
     - ``value``, 27 bits per entry, 2,592 in all
     - ``core_clk``
     - ``push`` while the FIFO is not full, with the write index at the entry
   * - ``u_link_fifo.mem[0:15].u_gate`` (16)
     - link FIFO word
     - ``word``, 34 bits per word, 544 in all
     - ``core_clk``
     - ``lf_wr_en`` while the FIFO is ready and not full, with the write pointer at the word
   * - ``u_upstream.u_tx_fifo.mem[0:3].u_gate`` (4)
     - Ethernet transmit FIFO word
     - ``word``, 36 bits per word, 144 in all
     - ``core_clk``
     - ``wr_en`` while the FIFO is not full, with the write pointer at the word
   * - ``u_video_ingress.u_fifo.mem[0:7].u_gate`` (8)
     - camera FIFO word
     - ``word``, 36 bits per word, 288 in all
     - ``pix_clk``
     - as for the Ethernet transmit FIFO
   * - ``u_eth_ingress.u_fifo.mem[0:3].u_gate`` (4)
     - RMII receive FIFO word
     - ``word``, 38 bits per word, 152 in all
     - ``ref_clk``
     - as for the Ethernet transmit FIFO
   * - ``u_upstream.u_link_fifo.mem[0:3].u_gate`` (4)
     - upstream link FIFO word
     - ``word``, 35 bits per word, 140 in all
     - ``ref_clk``
     - as for the Ethernet transmit FIFO
   * - ``u_sram_*.u_a_capture_gate`` (6)
     - SRAM port A capture register
     - ``a_rdata``, 32 or 16 bits, 160 in all
     - ``core_clk``
     - ``a_read_last``: a BIST read on port A at the previous edge
   * - ``u_sram_*.u_b_capture_gate`` (6)
     - SRAM port B capture register
     - ``b_rdata``, 32 or 16 bits, 160 in all
     - ``core_clk``
     - ``b_read_last``: a read on port B at the previous edge, functional (``b_en``) or, while
       BIST_EN is high, by the BIST
   * - ``u_upstream.u_writer.g_frame[0:7].u_gate`` (8)
     - upstream frame list entry
     - ``frame_entries``, 21 bits per entry, 168 in all
     - ``core_clk``
     - ``frame_push`` (the good closing word of a frame's last packet, with room in the list),
       with ``frame_tail`` at the entry
   * - ``u_registers.u_control_gate`` (1)
     - CONTROL register
     - ``pix_reset``, ``link_reset``, ``dp_reset``, ``ingress_en``, 7 bits
     - ``core_clk``
     - an SPI write to CONTROL
   * - ``u_registers.u_budget_video_gate``, ``u_budget_eth_gate``, ``u_budget_audio_gate`` (3)
     - BUDGET registers
     - ``budget_video``, ``budget_eth``, ``budget_audio``, 16 bits each, 48 in all
     - ``core_clk``
     - an SPI write to the register's own address
   * - ``u_registers.u_event_mask_gate`` (1)
     - EVENT_MASK register
     - ``event_mask``, 5 bits
     - ``core_clk``
     - an SPI write to EVENT_MASK
   * - ``u_registers.u_gpio_gate`` (1)
     - GPIO output register
     - ``gpio_reg``, 8 bits
     - ``core_clk``
     - an SPI write to GPIO, or an upstream GPIO command (``gpio_cmd_valid``)
   * - ``u_registers.u_latency_gate`` (1)
     - worst control latency
     - ``latency_worst``, 8 bits
     - ``core_clk``
     - an SPI read of LATENCY, or a control packet whose latency exceeds the stored one
   * - ``u_registers.u_<counter>_gate`` (13)
     - status counter
     - ``video_queued``, ``video_dropped``, ``eth_good``, ``eth_fcs_errors``, ``eth_dropped``,
       ``up_accepted``, ``up_crc_errors``, ``up_dropped``, ``link_sent``, ``link_cut``,
       ``link_underruns``, ``event_committed``, ``event_merged``, 8 or 16 bits, 160 in all
     - ``core_clk``
     - the counter's own statistics strobe
   * - ``u_registers.u_spi.u_command_gate`` (1)
     - SPI command byte
     - ``command_write``, ``address``, 8 bits
     - ``core_clk``
     - the eighth rising SCK edge of a frame
   * - ``u_registers.u_spi.u_shift_gate`` (1)
     - SPI shift register
     - ``shift``, 32 bits
     - ``core_clk``
     - a rising SCK edge within the 40-bit frame, or the read value's load in the cycle after the
       command byte, while CS_N is low
   * - ``u_mbist.u_gate`` (1)
     - memory BIST controller
     - every register of ``psl_mbist``, 73 bits
     - ``core_clk``
     - ``bist_enable``, a state other than IDLE, or ``ingress_close`` (the edge after the return
       to IDLE)
   * - ``u_audio_ingress.u_receive.u_slot_gate`` (1)
     - I2S slot state
     - ``sample``, ``bit_count``, ``ws_last``, ``slot_valid``, ``have_left``, 41 bits
     - ``core_clk``
     - a rising edge of the synchronized BCLK
   * - ``u_event_ingress.u_monitor.u_bus_gate`` (1)
     - I2C monitor bus state
     - ``active``, ``bit_count``, ``shift``, ``byte_data``, ``byte_ack``, 22 bits
     - ``core_clk``
     - a start, a stop, or an SCL rise during a transfer
   * - ``u_event_ingress.u_sampler.u_byte_gate`` (1)
     - last I2C byte
     - ``last_byte``, ``last_ack``, 9 bits
     - ``core_clk``
     - a byte from the I2C monitor while I2C events are enabled
   * - ``u_event_ingress.u_sampler.u_snapshot_gate`` (1)
     - event snapshot
     - ``base``, ``byte_snapshot``, ``time_snapshot``, 48 bits
     - ``core_clk``
     - ``take``, the start of a snapshot
   * - ``u_event_ingress.u_sampler.u_halfword_gate`` (1)
     - event SRAM write
     - ``sram_addr``, ``sram_wdata``, 24 bits
     - ``core_clk``
     - ``take``, or ``phase`` 1 to 3
   * - ``u_event_ingress.u_sampler.u_descriptor_gate`` (1)
     - event descriptor
     - ``desc_data``, ``snapshot_count``, 35 bits
     - ``core_clk``
     - ``phase`` 4

The 181 gates clock 4,876 registers. An SRAM's DOUT changes only at an edge where that port
reads (MEN and REN high, or BIST_MEN and BIST_REN while BIST_EN is high), so a capture
register loaded only at the edge after such a read holds the same word in every cycle as
one loaded at every edge. The FIFO words, the capture registers, ``a_read_last`` and
``b_read_last`` have no reset. The last two load at every edge, so they are known after the
first edge of ``core_clk``.

The gates of the configuration and status registers, the SPI slave, the BIST controller and
the samplers also open while their bank's reset is asserted. The reset is asynchronous, but a
simulation that starts in reset sees no edge of it, and a bank with neither edge would keep its
random start value. The gates of the frame list and the descriptor FIFO entries stay closed in
reset, because no entry is read before it is written. The BIST controller's ``wait_count`` holds in IDLE, where it
counted freely before, and CLOSE clears it before it is read.

The frame list's enable is the longest cone among the gates. ``frame_push`` depends on the
word at the read side of the upstream link FIFO (its empty flag and read multiplexer) and on
the writer's packet state. It is not registered, because the Ethernet transmit reader may take
an entry in the cycle after its push.

Release 2.0's RTL is compared with release 1.4's patched RTL by equivalence, with each gate taken
as the enable of its bank and ``scan_en`` and ``test_mode`` at 0 (``make equiv-1.4``, run
equiv-2). Test mode is not compared.

.. list-table::
   :header-rows: 1

   * - part
     - result against release 1.4
   * - link FIFO, camera, RMII receive, upstream link and Ethernet transmit FIFOs, frame list
     - equal, register by register
   * - register file, SPI slave, I2S receiver, I2C monitor, event sampler, and the audio and
       event ingress around them
     - equal at the ports. The register file, SPI slave, I2S receiver and event sampler are
       equal where a reset does not end on a clock edge, since their gates open in reset
   * - video and Ethernet ingress, upstream, and ``porthole_core`` with the changed units as
       boxes
     - equal
   * - SRAM wrapper, every size
     - not equal in ``a_rdata`` and ``b_rdata``, which release 1.4 loads at every edge. With
       those registers cut, every macro pin and the read data are equal
   * - BIST controller
     - not proved whole, since ``wait_count`` holds in IDLE. With ``wait_count`` cut it is equal
       after a reset

The capture registers and ``wait_count`` are covered by the testbench's BIST and traffic runs
and its mutants.

Resets
------

``rst_n`` asserts asynchronously and releases synchronously in each domain. Three soft
resets in the CONTROL register reset one domain each.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - logic reset
   * - ``core_rst_n``
     - ``rst_n``
     - SPI slave, register file, BIST controller, GPIO output register, timestamp
   * - ``dp_rst_n``
     - ``rst_n``, CONTROL.dp_reset, BIST
     - queue manager, scheduler, framer apart from its sequence numbers, link FIFO write
       side, packetizers, event sampler, I2S receiver, upstream writer, Ethernet transmit
       reader, control executor, I2C master
   * - ``pix_rst_n``
     - ``rst_n``, CONTROL.pix_reset
     - camera capture and packer, camera FIFO write side
   * - ``link_rst_n``, ``ref_rst_n``
     - ``rst_n``, CONTROL.link_reset
     - link FIFO read side, gearbox, RMII receive and transmit, upstream deframer
   * - divider
     - ``rst_n`` only
     - the divide-by-2 register

Every asynchronous FIFO (``psl_async_fifo``) is reset on both sides whenever either side's
domain is reset. A side's own reset asserts at once. The other side's reset reaches it
through a two-flop synchronizer on its own clock, so it asserts on the second edge of that
clock (after the clock restarts, if it is stopped). A side leaves reset only after it has seen
the other side in reset, and its ``ready`` output stays low until both sides are out of reset,
so no port accepts a transfer while the logic behind it is in reset. Each FIFO word carries start and end marks.

What each reset does to traffic in flight:

* ``pix_rst_n``: the camera packer waits for the next VSYNC after release. The video
  packetizer sees its FIFO drop ``ready``, discards the partial packet (no descriptor is
  written, so its SRAM words are reused) and counts it as dropped.
* ``link_rst_n``: the gearbox stops at once and drives idle symbols until release. The
  framer sees the link FIFO drop ``ready``: the packet in progress and any cut packet
  waiting for its continuation are discarded, their SRAM space is released, and the next
  packet starts with a new header. RMII receive drops the frame in progress, and the
  Ethernet packetizer rewinds to its last commit. RMII transmit stops driving TX_EN at
  once; the transmit reader drops the rest of that frame, and every committed frame that
  had not begun on the wire is sent after the release. The deframer hunts for a start
  code after release, and the upstream writer rewinds to its last commit.
* ``dp_rst_n``: every downstream and upstream queue is emptied (pointers and descriptors).
  The gearbox, if a packet is on the link, ends it with a closing word whose CRC is the
  inverse of the correct one, so the far end discards it. RMII transmit, if a frame is on
  the wire, ends it with an inverted FCS. The camera packer waits for the next VSYNC.
* ``rst_n``: everything, including the divider and the registers.

Divided clock after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low the divider register is held at 0, so ``rmii_ref_clk`` and
``up_clk`` are low. The divider leaves reset through its own two-flop synchronizer on
``link_clk``. Counting the rising edges of ``link_clk`` from the first one after ``rst_n``
rises, the divided clock first rises on the third edge and then on every second edge (the
fifth, the seventh and so on), each time behind the divider register, its clock mux and the
output pad. ``rmii_ref_clk`` and ``up_clk`` are the same clock and rise together. When
``rst_n`` rises within the setup and hold window of a ``link_clk`` edge, the synchronizer
can take either that edge or the next, and the whole sequence then comes one ``link_clk``
period later. Soft resets do not move the phase.

T-packet format
---------------

A T-packet is a header word, 1 to 62 payload words and a CRC word (at most 64 words,
256 bytes). The header is the same on both links.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - class
     - 0 video, 1 Ethernet, 2 audio, 3 control
   * - 29
     - continuation
     - 1 in a fragment that resumes a cut packet
   * - 28
     - first
     - video: first packet of a frame; Ethernet: first T-packet of a frame
   * - 27
     - last
     - video: last packet of a line; Ethernet: last T-packet of a frame
   * - 26:21
     - offset
     - payload words of this packet sent in earlier fragments (0 in an uncut packet)
   * - 20:15
     - length
     - payload words of the whole packet, 1 to 62
   * - 14:13
     - last_bytes
     - valid bytes in the packet's last payload word, 0 meaning all four
   * - 12:8
     - sequence
     - per-class packet count modulo 32; every fragment of a packet repeats it
   * - 7:0
     - tag
     - video: line number; Ethernet: count of frames queued; audio: count of pairs received
       while audio ingress is open, dropped pairs included; control: snapshot count (each
       modulo 256)

The CRC word is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value
and final XOR 0xFFFFFFFF) over the fragment's header and payload words, each word taken as
four bytes with bits 7:0 first. Bytes of an Ethernet frame are packed the same way (byte 0
in bits 7:0). Two video pixels share a word, the earlier one in bits 15:0.

A cut packet is sent as fragments. Each fragment is closed by its own CRC word. Each later
fragment starts with a continuation header, which repeats the first header's class, first,
last, length, last_bytes, sequence and tag, sets continuation to 1 and gives the offset.

Downstream link framing
-----------------------

Each link cycle carries one 20-bit symbol on ``link_txd[19:0]``, launched on the rising
edge of ``link_clk`` and forwarded with ``link_txclk``. A packet (or fragment) is sent as
a bit stream that starts at a symbol boundary: the 8-bit start code 0xD5, then each word as
33 bits, its end flag first and then its 32 data bits, bit 0 first. The end flag is 1 on
the CRC word only. Stream bit *k* goes out in bit *k* mod 20 of symbol *k* div 20. After
the CRC word the rest of the last symbol is zero, and the next symbol either starts the
next packet or is idle (all zero). A 64-word packet is 8 + 64 x 33 = 2,120 bits, exactly
106 symbols.

The receiver hunts for a symbol whose bits 7:0 equal 0xD5 and then takes 33-bit words
until an end flag, so every fragment is delimited for any payload, and a length field is
never needed to find the end. The receiver stops taking words 64 words after a start code
if no end flag has come. After ``link_rst_n`` releases, the link FIFO stays closed on both
sides for 120 link cycles, so the gearbox sends at least 106 idle symbols before its first
start code and the scheduler writes nothing the link could not drain. A receiver that was cut off in mid-fragment
therefore gives up inside the idle run and finds the next start code. The receiver joins
a continuation to the words it holds only when class, sequence and offset all match, and
an uncut header of a class drops whatever it holds for that class.

The gearbox starts a packet only when its end mark or at least eight of its words are
visible in the link FIFO, so a packet written with gaps never runs dry on the link. If the
link FIFO is reset from the write side while a packet is on the link, the gearbox closes it
with an end-flagged word that carries the inverted CRC of the words sent.

Upstream link framing
---------------------

``up_rxd[3:0]`` carries one nibble per ``ref_clk`` cycle, sampled on the rising edge. Idle
is nibble 0. A packet is the start code 0xD5 (nibble 5, then nibble D), then the header,
``length`` payload words and the CRC word, each word as eight nibbles, bits 3:0 first. The
upstream link carries only the Ethernet and control classes, and packets are never cut, so
the header's length delimits the packet. After the CRC word the deframer hunts for a start
code again. A packet is rejected and counted (UP_STATUS bits 23:16) when its CRC is bad, its
class is not Ethernet or control, its length is 0 or 63, it is a control packet whose
length is not 2, or it has the continuation bit or an offset set. A rejected packet is
skipped by its length field. A packet rejected for its header counts only in bits 23:16.

After the deframer leaves reset in the middle of upstream traffic, packets are lost until
its hunt meets a true start code. A start code found inside a payload is skipped by its
length and rejected by its CRC, so this can take several packets.

Upstream Ethernet frames arrive as one or more T-packets, the first with first = 1, the last
with last = 1, and consecutive sequence numbers. The upstream writer commits a frame to the
upstream Ethernet queue only when every T-packet of it arrived in order with a good CRC. The
queue holds at most eight frames. A missing or out-of-order T-packet, a queue overflow, or a
frame that finds eight frames queued discards the whole frame, which is counted in UP_STATUS
bits 31:24. An Ethernet packet with a bad CRC, counted in bits 23:16, also discards the frame
that it opens or continues, counted in bits 31:24. RMII transmit therefore never joins the
remaining fragments into a frame with a valid FCS.

Queues and descriptors
----------------------

.. list-table::
   :header-rows: 1

   * - queue
     - SRAM
     - writer
     - reader
   * - video
     - 512 x 32
     - video packetizer
     - scheduler
   * - Ethernet
     - 512 x 32
     - Ethernet packetizer
     - scheduler
   * - audio
     - 256 x 32
     - audio packetizer
     - scheduler
   * - control
     - 256 x 16 (two halfwords a word)
     - event sampler
     - scheduler
   * - upstream Ethernet
     - 512 x 32
     - upstream writer
     - Ethernet transmit reader
   * - upstream control
     - 256 x 16
     - upstream writer
     - control executor

A downstream packet's payload lies at consecutive SRAM addresses (modulo the depth). A
descriptor {first, last, last_bytes[1:0], tag[7:0], len[5:0], addr[8:0]} (27 bits) is
written into the class's descriptor FIFO, ``DESC_DEPTH`` entries of flops, only when the
whole payload is in the SRAM. A packetizer that cannot fit a packet, or finds the
descriptor FIFO full, drops the packet. Video and Ethernet drops are counted (VIDEO_STATUS
bits 31:16, ETH_STATUS bits 31:24), and audio drops are not. For the control queue, ``addr``
counts halfwords and a packet's two payload words are four halfwords, low half first.

The scheduler frees a packet's SRAM space when its last fragment's CRC word is written into
the link FIFO.

Scheduler
---------

The scheduler picks a class every core cycle from the heads of the four descriptor FIFOs.

1. A valid control descriptor is taken at the next word boundary. A video or Ethernet
   packet in progress is cut there: the words already read from the SRAM are written, then
   the fragment's CRC, then the control packet. Audio packets are never cut.
2. With no packet in progress, a waiting continuation or head descriptor is chosen in this
   order: any class whose head age has reached its budget register (audio, Ethernet,
   video), then audio, Ethernet, video. A head's age counts core cycles from when its
   descriptor became the head of its FIFO. A class whose packet does not fit (rule 3) is
   passed over for the next class in the order that fits. A cut packet resumes before a new
   packet of its class.
3. Video and Ethernet words are issued only while the link FIFO's free space (as seen
   through the pointer synchronizer, up to three cycles late) covers the control reserve
   of five words (one fragment CRC and one control packet) plus every word the framer
   still owes apart from control words (headers, payload in the read pipeline, CRCs).

   .. list-table::
      :header-rows: 1

      * - action
        - condition on free space
      * - video or Ethernet payload read
        - 5 + in flight + 1
      * - new video or Ethernet fragment (packet or continuation)
        - 5 + in flight + 2
      * - audio packet
        - 5 + in flight + 4
      * - control packet
        - in flight + 4, and 1 more for the fragment CRC when it cuts a packet

   With these rules one control packet always fits even when the link takes no word. A
   running link takes at least eight words in 16 cycles, so the next control packet fits
   when it comes. The FIFO depth less the reserve (16 - 5) is at least the gearbox start
   level of eight words, so a long video packet never stops below it.

A fragment is cut only after at least one of its payload reads has been issued and while
at least one payload word is still unread. Every read already issued (at most two words)
drains into the cut fragment, so the saved offset is the count of reads issued. A new
packet or continuation is chosen only when the framer owes no word, or owes one that it
writes at that edge. A class's sequence number advances when a packet's first fragment
starts. The sequence numbers are cleared only by ``rst_n``, and a datapath reset keeps them,
so a packet discarded on a reset keeps its number, which is never reused.

The control latency counts from the core edge at which a control descriptor becomes valid
at the head of its FIFO to the edge at which its CRC word is written into the link FIFO. It
is at most 12 cycles while the link runs.

.. list-table:: Control schedule with an idle link FIFO
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - descriptor valid at the head
   * - 1
     - choice registered
   * - 2 to 5
     - halfwords 0 to 3 read on port B
   * - 3 to 6
     - halfwords captured
   * - 3
     - header word written
   * - 5
     - payload word 0 written
   * - 7
     - payload word 1 written
   * - 8
     - CRC word written

The event sampler commits at most one control packet every 16 core cycles, so with a
running link the reserve is whole again before the next control packet. While the link FIFO
is closed (a link reset and its idle run) the control queue admits nothing, and events merge
into one snapshot taken when the link is usable again.

``link_clk`` may stop and restart while ``rst_n`` is high. Traffic then waits in the
queues, where a writer that cannot fit a packet drops it (Queues and descriptors), and a
control packet waits for link FIFO room for its words (rule 3). The latency of a control
packet that waited through a link reset counts from the cycle the link became usable, and
that of one that waited for room from the cycle room returned. The worst latency seen is
held in the LATENCY register until it is read.

Registers
---------

The SPI slave runs in mode 0 (CPOL 0, CPHA 0), MSB first, with ``spi_sck`` up to 10 MHz,
oversampled on the core clock. A transfer is a command byte {write, address[6:0]} and 32
data bits. For a read, ``spi_miso`` shifts out the register's value, sampled at the end of
the command byte, and changes after a falling edge of ``spi_sck``. Counting ``core_clk``
rising edges from the first after the 40th rising edge of ``spi_sck``, a write loads on
edge 4, and a soft reset that it sets asserts on edge 5. Raising ``spi_cs_n`` early abandons
the transfer. Addresses not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
   * - 0x00
     - ID
     - 31:0 read-only 0x50534C01
   * - 0x01
     - CONTROL
     - 0 pix_reset, 1 link_reset, 2 dp_reset (1 holds that domain in reset); 4 video_en,
       5 eth_en, 6 audio_en, 7 control_en (ingress enables). Reset value 0x000000F0
   * - 0x02
     - BIST
     - 0 enable (write 1 to start, 0 to leave BIST mode and clear done, pass and fail);
       read-only 8 busy, 9 done, 10 pass, 11 fail
   * - 0x03
     - BUDGET_VIDEO
     - 15:0 age budget in core cycles, reset 2048
   * - 0x04
     - BUDGET_ETH
     - 15:0 age budget in core cycles, reset 1024
   * - 0x05
     - BUDGET_AUDIO
     - 15:0 age budget in core cycles, reset 256
   * - 0x06
     - GPIO
     - 3:0 output value, 7:4 output enable, read-only 11:8 input state. Upstream GPIO
       commands also write bits 7:0
   * - 0x07
     - EVENT_MASK
     - 3:0 GPIO pins that raise events, 4 I2C bytes raise events. Reset 0x1F
   * - 0x08
     - LATENCY
     - 7:0 worst control latency in core cycles since the last read (cleared by the read)
   * - 0x09
     - VIDEO_STATUS
     - 15:0 packets queued, 31:16 packets dropped
   * - 0x0A
     - ETH_STATUS
     - 15:0 good frames queued, 23:16 FCS errors, 31:24 frames dropped (those with RX_ER or
       a length outside 64 to 1,518 bytes included)
   * - 0x0B
     - UP_STATUS
     - 15:0 upstream packets accepted, 23:16 packets rejected, 31:24 frames dropped (control
       packets dropped for a full control queue included)
   * - 0x0C
     - LINK_STATUS
     - 15:0 packets sent (whole packets, fragments not counted), 23:16 packets cut,
       31:24 link underruns
   * - 0x0E
     - EVENT_STATUS
     - 15:0 control packets committed, 31:16 events merged

Counters wrap and are cleared only by ``rst_n``.

Ingress
-------

Camera. ``cam_data``, ``cam_hsync``, ``cam_vsync`` and ``cam_de`` are sampled on the rising
edge of ``cam_pclk``. A rising VSYNC starts a frame. Pixels are taken while DE is high, two
to a word, and DE falling ends a line. The packetizer cuts a line into packets of up to 62
words. The first packet of a frame has first = 1, the last packet of a line has last = 1,
and an odd pixel count leaves last_bytes = 2. The tag is the line number within the frame.
When video_en returns, or ingress reopens after the memory test, in the middle of a frame,
the packer takes the lines that start after it, numbered within that frame.

RMII receive. On ``ref_clk``, CRS_DV high with dibits 01 is preamble and 11 ends it (SFD).
Bytes are assembled LSB first. A frame ends where CRS_DV is low on the second dibit of a
nibble. A dibit with CRS_DV low on the first position of a nibble is data when CRS_DV is
high on the second, because a PHY toggles CRS_DV this way at loss of carrier while it still
has data (RMII Specification, rev. 1.2, CRS_DV). A frame is good when its FCS checks,
RX_ER stayed low, and it is 64 to 1,518 bytes long. The FCS is stripped. A good
frame is cut into T-packets of up to 62 words and all of its descriptors are written once
the frame has ended; a bad frame is discarded and counted.

I2S. ``i2s_bclk``, ``i2s_ws`` and ``i2s_sd`` are synchronized and sampled on the core clock.
A sample is the first 32 bits after each WS edge (one BCLK late, MSB first, zero-filled when
the slot is shorter). WS low is left. Each left and right pair becomes an audio packet of
two payload words.

Events. The event sampler watches the synchronized GPIO inputs and an I2C bus monitor,
which reports each byte on the bus with its START, STOP and ACK. An enabled GPIO change or
I2C byte is an event. An I2C STOP is an event of its own, with STOP seen set and I2C byte
valid clear. After ``rst_n`` an enabled GPIO pin that is high is an event, and a datapath
reset makes none. Events while control_en is 0 are discarded. At most one control packet is
committed every 16 core cycles, and events in between are merged into the next packet,
which carries a snapshot.

.. list-table:: Control packet payload
   :header-rows: 1

   * - halfword
     - contents
   * - 0
     - 3:0 GPIO state, 7:4 GPIO changed since the last packet (0 for pins that EVENT_MASK
       leaves out), 8 I2C byte valid,
       9 START seen, 10 STOP seen, 11 ACK
   * - 1
     - 7:0 last I2C byte
   * - 2
     - timestamp 15:0 (core cycles)
   * - 3
     - timestamp 31:16

While BIST is enabled, the event sampler ignores ``gpio[3:2]``.

Upstream outputs
----------------

RMII transmit sends each committed upstream Ethernet frame with seven preamble bytes, SFD,
the frame and its FCS, LSB first in dibits on ``rmii_txd`` with ``rmii_tx_en``, and leaves
at least 12 byte times between frames. Upstream frames must hold 60 to 1,514 bytes before the
FCS. A shorter one is sent as it is, unpadded.

Upstream control packets carry two payload words, read as four halfwords.

.. list-table:: Upstream control commands
   :header-rows: 1

   * - halfword 0 bits 3:0
     - command
     - operands
   * - 1
     - GPIO write
     - halfword 1: 3:0 value, 7:4 output enable
   * - 2
     - I2C write
     - halfword 1: 6:0 address; halfword 2: 7:0 data
   * - 3
     - I2C read
     - halfword 1: 6:0 address (the byte read is reported by the bus monitor)

Other codes are ignored. The I2C master runs at about 400 kHz (288 core cycles a bit),
drives ``i2c_scl`` and ``i2c_sda`` open-drain, and sends START, address, data and STOP.

Memory test
-----------

Writing 1 to BIST.enable starts the memory test. The controller closes every ingress port,
lets the scheduler finish the packet in flight, asserts the datapath reset, and then raises
BIST_EN, with MEN and BIST_MEN low in the cycle before and after each BIST_EN edge. It runs
March C- over every SRAM, writing on port A and reading on port B, then again writing on
port B and reading on port A, with solid backgrounds of zeros and ones. When the march ends
the datapath is reset again. Upstream packets that arrive while the memory test runs are
discarded and not counted, and none reaches RMII transmit, the I2C master or the GPIO
outputs. A frame whose first T-packets were discarded and whose rest arrives after the test
is dropped and counted once in UP_STATUS bits 31:24. While
BIST.enable stays 1, ``gpio[3]`` shows pass and ``gpio[2]`` shows fail (both low while
busy). Writing 0 releases the pins and reopens the ingress ports.

The controller enters the test in three steps before the march. It waits for the scheduler
to finish the packet in flight (one cycle when the scheduler is idle), asserts the datapath
reset and holds it for four cycles (the reset step), and then spends two cycles in the entry,
in which BIST_EN rises while the datapath reset is still held.

Core clock rising edges after a write that clears BIST.enable are counted as the registers
section gives. The write takes effect on edge 4, where ``gpio[3:2]`` are released. When the
ingress ports accept traffic again depends only on the step that the controller is in
between edges 4 and 5, as the table gives. An edge in the table is the one on which the
signal changes. A change on ``gpio[1:0]`` that reaches the pin before the edge in the last
column is lost.

.. list-table:: Ports after BIST.enable is cleared
   :header-rows: 1

   * - step between edges 4 and 5
     - ingress enables return
     - datapath reset ends
     - first ``gpio[1:0]`` change that is an event
   * - waiting for the scheduler, or done
     - edge 6
     - not reset
     - after edge 4
   * - reset step
     - edge 6
     - edge 9
     - after edge 8
   * - entry or march
     - edge 12
     - edge 15
     - after edge 14

The camera, RMII and I2S ports are held by the same enables and datapath reset, behind their
own synchronizers. If the write lands in the six cycles of datapath reset that follow a
completed march, that reset runs to its end, the ports accept traffic when it ends, and the
controller returns to idle without done. Because one SPI write outlasts the reset step and
the entry, edge 4 can fall in them only while a packet in flight holds the wait, for
instance one that a stopped ``link_clk`` keeps from leaving.

Test structure
--------------

Every flop is a scan flop in one of eight chains, each within one clock domain. In test
mode the chains enter on ``cam_data[7:0]`` and leave on ``link_txd[7:0]``. Clock gates take
their test enable from ``scan_en``.

RTL freeze
----------

The RTL is frozen at commit 13a3554, with ``DESC_DEPTH`` = 24 and 24,524 cells after
synthesis (run route-3). The outline is fixed with it: a die of 2,720 x 2,720 um and a core of
1,951.20 x 1,273.86 um at (384.00, 721.98) um, which the frozen netlist fills to 51.84%. The
Floorplan document derives both. A later change to the RTL needs a reason from a report, a
review finding or a failing test.
