# Rules the scheduler, framer and gearbox follow

Both models pass with these rules (`run_models.sh`: messages 50,454 states, pipeline 170,048, pipeline with a stalled link 113,532, with the payload read taking two cycles to the framer as in the SRAM wrapper). Each counterexample below was reproduced on the final models by changing the one rule named. Cycle numbers count core clock edges from the edge at which the control descriptor becomes valid (edge 0).

## Cut and drain

1. A video or Ethernet fragment is cut only after at least one of its payload reads has been issued, and only while at least one payload word of the packet is still unread. A packet whose last read has been issued is not cut; it closes with its own CRC and the control packet follows.
2. The scheduler keeps issuing the active packet's reads in the cycle in which it first sees the control descriptor (the registered choice drives the address). At the choice edge it registers control and issues no further video or Ethernet reads.
3. Every read already issued drains into the cut fragment: at most two words, one sampled by the macro and one in the capture register, written at the next two edges. The fragment CRC follows, then the control header. No issued word is dropped.
4. The saved offset of the cut packet is its count of issued reads at the cut, which equals the words written, because all issued reads drain.
5. The framer holds the assembled control words until their slot (at most two words). Control reads start the cycle after the choice, whatever the drain.

## Continuation

6. A packet or continuation of video, Ethernet or audio is chosen only when the framer owes no word, or owes one word that it writes at that edge. Otherwise the first payload word reaches the capture register while the framer is still writing the previous packet, and is lost.
7. A cut packet resumes before the next descriptor of its class, in its class's turn (audio, Ethernet, video after the budget rule). Its header has continuation = 1 and offset = the saved offset, and repeats the first header's other fields, sequence included.
8. The sequence number of a class advances when a packet's first fragment starts. A packet discarded on a reset keeps its number, which is not given to the next packet.

## Link FIFO reserve

9. Words in flight are all words the framer owes the link FIFO apart from control words: headers not yet written, payload words in the read pipeline and CRC words not yet written.
10. A video or Ethernet payload read is issued only if free >= 5 + in flight + 1, where free is the write side's free count (its pops arrive up to three cycles late) and 5 is one fragment CRC and the four words of a control packet.
11. A video or Ethernet fragment (new packet or continuation) is chosen only if free >= 5 + in flight + 2, so its header and first payload word both fit. The first read is then never held back, and rule 1 never makes a control packet wait.
12. An audio packet is chosen only if free >= 5 + in flight + 4 (header, two words, CRC), and its reads are then never held back.
13. Control is never throttled. With these rules one control packet always fits, even if the link takes no word at all. A second control packet 16 cycles later fits because the link takes at least eight words in that time.
14. The link FIFO depth less the 5-word base must be at least the gearbox start level (16 - 5 >= 8). With a base of 10 a long video packet stops below eight words and the gearbox never starts.

## Resets

15. On `link_rst_n` the packet in progress and every cut packet waiting for its continuation are discarded, and each class starts again with a new header (continuation = 0). Rule 8 keeps their sequence numbers from being reused.
16. After `link_rst_n` releases, the gearbox sends at least 106 idle symbols before the first start code (the RTL keeps the link FIFO closed on both sides for 120 link cycles, so the scheduler also waits). A receiver stops taking words 64 words after a start code if no end flag has come. Together these let a receiver that was cut off in mid-fragment give up inside the idle run and find the next start code.
17. On `dp_rst_n` the gearbox closes a packet on the link with an end-flagged word carrying the inverted CRC, which can be the first word after the start code. The receiver drops that fragment.
18. The receiver joins a continuation to the words it holds only when class, sequence and offset all match. An uncut header of a class drops whatever the receiver holds for that class.

## Counterexamples and the tests they become

| id | model | what happened | rule | test |
|---|---|---|---|---|
| M1 | messages | Link reset after an Ethernet header and one word. The receiver, as first specified, read the idle symbols as zero words and then read the next start code inside the cut-off fragment, ending it at a false end flag. | 16 | Link reset at word 31 of a 64-word packet. Check at least 106 idle symbols before the next start code, and that a receiver with the 64-word limit decodes the next packet. |
| M2 | messages | Idle gap after the reset one word shorter than the longest fragment: same false end. | 16 | As M1, with the shortest link reset that the CONTROL register gives. |
| M3 | messages | Video packet 0 cut after one word, link reset during the control packet (packet 0 discarded), first fragment of packet 1 corrupted. Its continuation (offset 1) matched the one word held for packet 0, and packet 0 was delivered with a word of packet 1. | 8, 18 | Link reset while a cut video packet waits, then a corrupted first fragment of the next packet. Check the continuation's sequence differs from the discarded packet's. |
| M4 | messages | A cut with no payload word in the fragment: header then CRC. | 1 | Control descriptor valid one cycle after a video header choice. Check the fragment has at least one payload word. |
| P1 | pipeline | Control descriptor valid at the edge after the video choice: cut with no read issued, empty fragment. | 1 | Same as M4, cycle-exact in the testbench: control valid 0, 1, 2 and 3 cycles after a video or Ethernet choice. |
| P2 | pipeline, stalled link | Reserve counted only payload words in the read pipeline. With the previous packet's CRC and the next Ethernet header still owed, the control CRC met a full link FIFO. | 9 | Control descriptor valid one to three cycles after a video or Ethernet header choice, with the link FIFO held at the reserve. Check no write is refused. |
| P3 | pipeline | Header chosen with room for the header only. Its first read was held back, no cut was allowed (rule 1), and with the link draining at its full rate the control CRC was written after 13 cycles. | 11 | Control valid one cycle after a continuation is chosen with the link FIFO at the reserve. Check latency at most 12. |
| P4 | pipeline | With a link that never drains, the second control packet 16 cycles after the first found the FIFO full. This is a limit of the reserve, not a fault: the reserve carries one control packet and the link drain restores it. | 13 | Workload run with control packets every 16 cycles under full-rate video. |
| P5 | pipeline, stalled link | Video and Ethernet headers not held back: the header used the reserve and the control CRC met a full FIFO. | 11 | As P2. |
| P6 | pipeline, stalled link | Reserve without the fragment CRC (base 4): full FIFO at the control CRC after a cut. | 10 | Cut with the link FIFO at the reserve. |
| P7 | pipeline | Reserve base 10: a 10-word video packet stopped at five words, the gearbox waited for eight, nothing moved. | 14 | Static check of the parameters in the RTL (assertion on LINK_DEPTH - 5 >= 8). |
| P8 | pipeline | New choice made while the framer still owed a control word and CRC: the continuation's first payload word left the capture register unwritten. | 6 | Continuation chosen right after a control packet. Check every payload word of the continuation arrives. |

The worst control latency in the pipeline model is 10 cycles: the control descriptor becomes valid at the edge at which a two-word audio packet is chosen. A cut with one word to drain gives 8.
