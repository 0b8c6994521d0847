Protocol models
===============

The preemption and continuation rules of the downstream link are checked in two Murphi
models before the scheduler is written. ``messages.m`` follows the link as the receiver
sees it, one word at a time. ``pipeline.m`` follows the scheduler, the SRAM read pipeline,
the framer and the write side of the link FIFO, one core clock edge at a time. Both are
kept at the smallest size at which a control packet can meet every other kind of traffic.
The rules they led to are listed under Rules decided below.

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

Both models pass with the rules below, and each counterexample in the next section returns when
the one rule named beside it is undone. Cycle numbers count core clock edges from the edge at
which the control descriptor becomes valid (edge 0).

Cut and drain:

1. A video or Ethernet fragment is cut only after at least one of its payload reads has been
   issued, and only while at least one payload word of the packet is still unread. A packet
   whose last read has been issued is not cut. It closes with its own CRC and the control
   packet follows.
2. In the cycle in which the scheduler first sees a control descriptor it still issues the
   active packet's read, because the registered choice drives the address. At the next edge it
   registers control and issues no further video or Ethernet reads.
3. Every read already issued drains into the cut fragment. That is at most two words, one
   sampled by the macro and one in the capture register, and they are written at the next two
   edges. The fragment CRC follows, then the control header. No issued word is dropped.
4. The saved offset of the cut packet is its count of reads issued at the cut, which equals the
   words written, because every issued read drains.
5. The framer holds up to two assembled control words until their slot. Control reads start in
   the cycle after the choice, whatever the drain.

Continuation:

6. A video, Ethernet or audio packet or continuation is chosen only when the framer owes no
   word, or owes one word that it writes at that edge. Otherwise the first payload word
   reaches the capture register while the framer is still writing the previous packet, and is
   lost.
7. A cut packet resumes before the next descriptor of its class, in its class's turn (audio,
   Ethernet, then video, after the budget rule). Its header has continuation = 1 and offset =
   the saved offset, and repeats the first header's other fields, the sequence number
   included.
8. The sequence number of a class advances when a packet's first fragment starts. A packet
   discarded on a reset keeps its number, which is not given to the next packet.

Link FIFO reserve:

9. Words in flight are the words that the framer owes the link FIFO other than control words:
   headers not yet written, payload words in the read pipeline and CRC words not yet written.
10. A video or Ethernet payload read is issued only if *free* >= 5 + *in flight* + 1. *Free* is
    the write side's free count, whose pops arrive up to three cycles late, and 5 covers one
    fragment CRC and the four words of a control packet.
11. A video or Ethernet fragment (new packet or continuation) is chosen only if *free* >= 5 +
    *in flight* + 2, so that its header and first payload word both fit. Its first read is then
    never held back, and rule 1 never makes a control packet wait.
12. An audio packet is chosen only if *free* >= 5 + *in flight* + 4 (header, two words and
    CRC), and its reads are then never held back.
13. Control is never throttled. With these rules one control packet always fits, even if the
    link takes no word at all. A second control packet 16 cycles later fits because the link
    takes at least eight words in that time.
14. The link FIFO depth less the base of 5 must be at least the gearbox start level (16 - 5 >=
    8). With a base of 10 a long video packet stops below eight words and the gearbox never
    starts.

Resets:

15. On ``link_rst_n`` the packet in progress and every cut packet waiting for its continuation
    are discarded, and each class starts again with an uncut header. Rule 8 keeps their
    sequence numbers from being reused.
16. After ``link_rst_n`` releases, the gearbox sends at least 106 idle symbols before the first
    start code. The RTL keeps the link FIFO closed on both sides for 120 link cycles, so the
    scheduler waits as well. A receiver stops taking words 64 words after a start code if no
    end flag has come. 106 symbols carry 2,120 bits, more than the 2,112 bits of the longest
    fragment (64 words), so a receiver that was cut off in mid-fragment gives up inside the idle
    run and finds the next start code.
17. On ``dp_rst_n`` the gearbox closes a packet on the link with an end-flagged word that
    carries the inverted CRC, which can be the first word after the start code. The receiver
    drops that fragment.
18. The receiver joins a continuation to the words it holds only when class, sequence and
    offset all match. An uncut header of a class drops whatever the receiver holds for that
    class.

The worst control latency in the pipeline model is 10 cycles, when the control descriptor
becomes valid at the edge at which a two-word audio packet is chosen. A cut with one word to
drain takes 8.

Counterexamples
---------------

Each counterexample was found while the models were written. Each is a test case for the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 8 30

   * - case
     - model
     - trace
     - rule
     - test
   * - M1
     - messages
     - A link reset cuts off an Ethernet fragment after its header and one word. A receiver
       as first specified, without a word limit, reads the idle symbols as zero words, then
       reads the next start code inside the old fragment and ends it at a false end flag.
     - 16
     - Link reset at word 31 of a 64-word packet. At least 106 idle symbols precede the next
       start code, and a receiver with the 64-word limit decodes the next packet.
   * - M2
     - messages
     - The idle run after the reset is one word shorter than the longest fragment. Same
       false end.
     - 16
     - As M1, with the shortest link reset the CONTROL register gives.
   * - M3
     - messages
     - Video packet 0 is cut after one word, a link reset discards it during the control
       packet, and the first fragment of packet 1 is corrupted. Packet 1's continuation
       (offset 1) matches the one word held for packet 0, and packet 0 is delivered with a
       word of packet 1.
     - 8, 18
     - Link reset while a cut video packet waits, then a corrupted first fragment of the
       next packet. The continuation's sequence differs from the discarded packet's.
   * - M4
     - messages
     - A cut with no payload word in the fragment: a header followed by a CRC.
     - 1
     - Control descriptor valid one cycle after a video header choice. The fragment has at
       least one payload word.
   * - P1
     - pipeline
     - A control descriptor valid at the edge after a video choice cuts the fragment before
       any read is issued, which leaves it empty.
     - 1
     - As M4, cycle-exact in the testbench: control valid 0, 1, 2 and 3 cycles after a video
       or Ethernet choice.
   * - P2
     - pipeline, stalled link
     - A reserve that counts only payload words in the read pipeline misses the previous
       packet's CRC and the next Ethernet header, which are still owed, and the control CRC
       meets a full link FIFO.
     - 9
     - Control valid one to three cycles after a video or Ethernet header choice, with the
       FIFO held at the reserve. No write is refused.
   * - P3
     - pipeline
     - A fragment is chosen with room for its header only. Its first read is held back, no
       cut is allowed (rule 1), and with the link draining at its full rate the control CRC
       is written after 13 cycles.
     - 11
     - Control valid one cycle after a continuation is chosen with the FIFO at the reserve.
       Latency at most 12.
   * - P4
     - pipeline
     - A link that never drains leaves no room for a second control packet 16 cycles after
       the first. This is a limit of the reserve, not a fault: the reserve carries one
       control packet and the link drain restores it.
     - 13
     - Workload run with control packets 16 cycles apart under full-rate video.
   * - P5
     - pipeline, stalled link
     - Video and Ethernet headers are not held back. The header uses the reserve and the
       control CRC meets a full FIFO.
     - 11
     - As P2.
   * - P6
     - pipeline, stalled link
     - A reserve without the fragment CRC (base 4) meets a full FIFO at the control CRC after
       a cut.
     - 10
     - Cut with the FIFO at the reserve.
   * - P7
     - pipeline
     - A reserve base of 10 stops a 10-word video packet at five words, below the gearbox
       start level, and nothing moves.
     - 14
     - Elaboration check in the scheduler on its parameters (``LINK_DEPTH - RESERVE_BASE >=
       GEARBOX_START``).
   * - P8
     - pipeline
     - A continuation chosen while the framer still owes a control word and CRC loses its
       first payload word from the capture register.
     - 6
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
