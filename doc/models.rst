Protocol models
===============

The preemption and continuation rules of the downstream link are checked in two Murphi
models before the scheduler is written. ``messages.m`` follows the link as the receiver
sees it, one word at a time. ``pipeline.m`` follows the scheduler, the SRAM read pipeline,
the framer and the write side of the link FIFO, one core clock edge at a time. Both are
kept at the smallest size at which a control packet can meet every other kind of traffic.
The rules they led to are listed in ``model/murphi/DECISIONS.md`` and below.

``make model`` runs ``model/murphi/run_models.sh``, which needs the ``rumur`` package. The
verifiers are compiled with ``-O2 -mcx16``, run with four threads and a time limit of five
minutes each, and the script fails on any error, violated property, time-out or missing
tool. It is not part of CI.

.. list-table:: Results
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``messages``
     - 50,454
     - 63,818
     - under 1 s
   * - ``pipeline``
     - 170,048
     - 630,772
     - 21 s
   * - ``pipeline_stalled_link``
     - 113,532
     - 478,285
     - 12 s

Deadlock detection is off. Each model instead has a liveness property (from every reachable
state a state is reachable in which all traffic has left), which also finds states that only
loop on themselves. Fields that carry no value in a state (a fragment's header between
fragments, the offset of a packet that is not cut, empty list and FIFO entries) are
undefined, so equal states compare equal.

Messages model
--------------

The transmitter sends two video packets of three payload words, one Ethernet packet of two
words and two control packets of two words. It may start a fragment of any class in any
order, which covers every setting of the age budgets, and it may cut a video or Ethernet
fragment at any word boundary while a control packet remains. Each word on the link is a
token: start code, header, payload word, CRC word (the only word with the end flag) or
idle. One link reset, one datapath reset and one corrupted fragment may happen at any
point.

The receiver hunts for a start code, takes the next word as the header and then takes
words until an end flag, at most ``FRAGMENT_WORDS`` of them. It keeps, for each class, the
words of one cut packet with its sequence number. A word that the receiver's state does not
expect is an error. Idle inside a fragment is read as a zero word, as the hardware would
read it, and from then on the receiver's word boundaries no longer match the sender's, so
any word other than idle is an error.

The model checks that every delivered packet holds exactly its own words in order, that no
packet is delivered twice or ahead of an earlier one of its class, that no discarded or
corrupted packet is delivered, that every other packet is delivered once the link is idle,
and that a fragment with a good CRC carries at least one payload word.

Audio is left out, because an audio packet is never cut and looks to the receiver like a
control packet. Bit errors other than a whole corrupted fragment, and a false start code in
payload data, are not modelled. A corrupted fragment is assumed to fail its CRC.

Pipeline model
--------------

One rule fires per core clock edge. Its parameters choose, for that cycle, whether the link
takes a word and whether a control, Ethernet or audio descriptor becomes valid. The traffic
is one video packet of ten payload words, two Ethernet packets of two words, one audio
packet of two words and two control packets at least 16 cycles apart. The video packet is
longer than the gearbox start level, so a stall that stops it below eight words is found.

.. list-table:: State of the pipeline model
   :header-rows: 1

   * - table
     - contents
   * - descriptor heads
     - packets present and taken per class, saved offset of the cut packet per class
   * - scheduler
     - registered choice, next read, first read of the fragment, control reads left,
       control age, cycles since the last control descriptor
   * - framer list
     - words owed to the link FIFO in write order: headers, payload words in the read
       pipeline, held control words, CRC words, each with the cycles until it is ready
   * - link FIFO
     - end mark of each word held, occupancy, pops not yet seen by the write side
       (three cycles), gearbox state and the cycles left before it must take a word

A read issued in cycle *n* is sampled by the macro at edge *n* + 1, captured at *n* + 2 and
written at *n* + 4 at the earliest (the framer takes the capture register one cycle after it
loads, as the SRAM wrapper gives it), and it is an error if the framer is not ready for it then. A header is
written two edges after its choice. The control packet follows the control schedule of the
specification: header at 3, payload words from the capture registers at 5 and 7 (held by
the framer if their slot is later), CRC after the last word. The link takes at most one word
a core cycle and, while it sends a fragment, at least one every second cycle (every third
for the first word), which is slower than its real rate of one word every 1.9 cycles. The
gearbox starts a fragment when its end mark or eight of its words are in the FIFO.

The model checks the order and contents of every word written into the link FIFO (a header
with the right offset first, then the payload words of the right packet in order, then the
CRC, at least one payload word a fragment), that no write meets a full FIFO as the write
side sees it, that no payload word leaves the capture register unwritten, that every
control CRC is written within 12 cycles of its descriptor becoming valid, and that all
traffic can leave (no deadlock).

The second run, ``pipeline_stalled_link``, lets the link hold its words for ever and sends
one control packet. It shows that the reserve alone carries a control packet and its cut,
without help from the link.

Left out: the age budgets (the scheduler takes audio, then Ethernet, then video), the SRAM
addresses and free space, the descriptor FIFO depth, the read side of the link FIFO and its
underrun (checked in simulation over clock phases), resets, and the halfword reads of the
control queue, which are replaced by fixed ready times.

Rules decided
-------------

Cut and drain:

* A video or Ethernet fragment is cut only after at least one of its reads has been issued
  and while at least one word of the packet is unread. A packet whose last read has been
  issued is not cut.
* In the cycle in which the scheduler first sees a control descriptor it still issues the
  active packet's read. At the next edge it registers control and stops issuing video and
  Ethernet reads.
* Every issued read drains into the cut fragment (at most two words), then the fragment CRC
  is written, then the control header. The saved offset is the count of reads issued.
* The framer holds up to two assembled control words until their slot.

Continuation:

* A video, Ethernet or audio packet or continuation is chosen only when the framer owes no
  word, or owes one that it writes at that edge.
* A cut packet resumes before the next descriptor of its class, with continuation = 1, the
  saved offset and the first header's other fields.
* The sequence number advances when a packet's first fragment starts. A packet discarded on a
  reset keeps its number.

Link FIFO reserve, with *free* the write side's free count and *in flight* every word the
framer owes other than control words (headers, payload words in the read pipeline and CRC
words):

* a video or Ethernet read is issued only if *free* >= 5 + *in flight* + 1,
* a video or Ethernet fragment is chosen only if *free* >= 5 + *in flight* + 2,
* an audio packet is chosen only if *free* >= 5 + *in flight* + 4, and its reads are then
  never held back,
* control is never throttled,
* the FIFO depth less 5 must be at least the gearbox start level (16 - 5 >= 8).

Resets:

* On ``link_rst_n`` the packet in progress and every cut packet are discarded, and every
  class starts again with an uncut header.
* After ``link_rst_n`` releases, the gearbox sends at least 106 idle symbols before the first
  start code, and a receiver gives up on a fragment 64 words after its start code. 106
  symbols carry 2,120 bits, more than the 64 words (2,112 bits) of the longest fragment.
* The receiver joins a continuation only when class, sequence and offset match what it
  holds, and drops what it holds for a class when an uncut header of that class arrives.

The worst control latency found is 10 cycles, when the control descriptor becomes valid at
the edge at which a two-word audio packet is chosen. A cut with one word to drain takes 8.

Counterexamples
---------------

Each counterexample was found while the models were written and was reproduced on the final
models by undoing the one rule that removed it. Each is a test case for the testbench.

.. list-table::
   :header-rows: 1

   * - case
     - trace
     - test
   * - M1
     - A link reset cuts off an Ethernet fragment after its header and one word. A receiver
       without a word limit reads the idle symbols as zero words, then reads the next start
       code inside the old fragment and ends it at a false end flag.
     - Link reset at word 31 of a 64-word packet. At least 106 idle symbols precede the next
       start code, and a receiver with the 64-word limit decodes the next packet.
   * - M2
     - The idle run after the reset is one word shorter than the longest fragment. Same
       false end.
     - As M1, with the shortest link reset the CONTROL register gives.
   * - M3
     - Video packet 0 is cut after one word, a link reset discards it during the control
       packet, and the first fragment of packet 1 is corrupted. A receiver that matches on
       offset alone joins packet 1's continuation to packet 0's word.
     - Link reset while a cut video packet waits, then a corrupted first fragment. The
       continuation's sequence differs from the discarded packet's.
   * - M4, P1
     - A control descriptor valid at the edge after a video choice cuts the fragment before
       any read: a header followed by a CRC.
     - Control descriptor valid 0 to 3 cycles after a video or Ethernet choice. Every
       fragment has a payload word.
   * - P2
     - With a stalled link, a reserve that counts only payload reads misses the previous
       packet's CRC and the next Ethernet header, and the control CRC meets a full FIFO.
     - Control valid 1 to 3 cycles after a video or Ethernet choice with the FIFO at the
       reserve. No write is refused.
   * - P3
     - A fragment chosen with room for its header only. Its first read is held back, the
       fragment cannot be cut, and the control CRC is written after 13 cycles.
     - Control valid one cycle after a continuation is chosen with the FIFO at the reserve.
       Latency at most 12.
   * - P4
     - A link that never drains leaves no room for a second control packet 16 cycles after
       the first. The reserve covers one packet, and the link drain restores it.
     - Workload run with control packets 16 cycles apart under full-rate video.
   * - P5, P6
     - With a stalled link, an unthrottled header, or a reserve without the fragment CRC,
       meets a full FIFO at the control CRC.
     - Cut with the FIFO at the reserve.
   * - P7
     - A reserve of 10 stops the video packet at five words, below the gearbox start level,
       and nothing moves.
     - Assertion on the FIFO depth, reserve and start level in the RTL.
   * - P8
     - A continuation chosen while the framer still owes a control word and CRC loses its
       first payload word from the capture register.
     - Continuation chosen right after a control packet. Every payload word arrives.

Reference model
---------------

``model/porthole_model.py`` holds the packet formats and framing of the specification in
plain Python (standard library only): the CRC-32, the T-packet header, fragments with
continuation headers, the downstream symbol stream and its decoder (with the 64-word limit
above), the upstream nibble stream, the upstream writer's frame rules, RMII framing, the
video and Ethernet packetizers, the control packet payload and the upstream control
commands. ``model/make_vectors.py`` writes the testbench vectors in ``tests/cases`` from it
(described in ``tests/cases/README.rst``), and checks each scenario against the model's own
decoders as it goes. ``model/test_model.py`` holds known-answer tests with figures from the
standards and the specification, among them the CRC-32 check value of ``123456789``
(0xCBF43926), 106 symbols for a 64-word packet, and the continuation header word of a
62-word video packet cut after 20 words (0x2A9F0507).
