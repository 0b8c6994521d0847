mutant-proofs: the two survivors of the mutant draw
===================================================

The sign-off's mutant check of release 1.1 leaves two of its 30 mutants alive, number 1 in
``psl_rmii_rx`` and number 27 in ``psl_queue_manager``, and the README called both equivalent.
``make mutant-proofs`` now compares each with its original unit from reset, and refutes a
mutant beside each that does change behaviour, so that a proof that cannot fail is seen to
fail. The figures below come from one run of the target as committed with this record, on the
frozen RTL (``13a3554``), with four threads, in ``build/work/proofs/final``. It took 4 min 50 s.

Each mutant is applied as the sign-off describes it. Yosys reads the unit with ``read_slang``,
the script finds the one cell that the description names (operator, source line, pin and the
register that it feeds) and stops if it finds any other count, and ``mutate`` ties the named
bit of that pin to the stated value. The original is never touched.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - compared
     - method
     - result
     - time
   * - 1: ``state[1]`` read as 0 in ``state == PREAMBLE``, logic of ``overflow``
     - ``psl_rmii_rx``, every output, from reset
     - the equivalence checker, sequential, registers free
     - equivalent, unbounded, with a checked certificate
     - 0.3 s
   * - control: ``state[0]`` read as 0 in the same compare
     - the same
     - the same
     - not equivalent, ``fifo_wr_data[34]`` (``fcs_error``) after 49,040 cycles
     - 140 s
   * - 27: ``g_class[3].used[4]`` read as 0 in ``QUEUE_SIZE[c] - used``
     - ``psl_queue_manager`` alone, every output
     - the equivalence checker
     - not equivalent, ``free_words[3]`` bit 4 after 4 cycles
     - 3.4 s
   * - 27
     - queue manager with the event ingress, every output and every register
     - sby, k-induction
     - proved equivalent, base case and induction at depth 1
     - 140 s
   * - control: ``g_class[3].used[8]`` read as 1 in the same subtraction
     - the same
     - sby, bounded check to 12 cycles
     - fails at step 4, a counterexample of 5 cycles
     - 4 s

Mutant 1
--------

In ``FINISH`` (``2'b11``) the mutated compare reads ``PREAMBLE`` (``2'b01``), so the register
``overflow`` takes the preamble branch of the case statement there instead of holding. That
branch writes ``overflow`` only on the start-of-frame delimiter with ``preamble_seen`` set, and
``preamble_seen`` is set only in ``PREAMBLE`` and cleared on every way out of it. The branch
therefore holds ``overflow`` as well, and the checker proves every output equal in every cycle
after a reset of one clock cycle, with the registers of the two designs matched freely and its
certificate checked. Every input is free in every cycle, and the reset is the only
assumption. The reference is synthesis's own reading of the RTL, and an undefined value
in it must be matched for every value it may take. The proof has no depth, because the
certificate covers every cycle after the reset.

Yosys's reader builds the compare four times in the logic of ``overflow``: once as the case
select and once under each nested ``if``, where it only gates values left undefined. The
script first replaces such undefined mux inputs by the other input (``opt_expr -mux_undef``),
which leaves the case select alone, and that is the cell mutated. The other three copies only
choose among values that the case select already discards.

The control mutant reads ``state[0]`` as 0 in the same compare, so ``overflow`` is never cleared
at the start of a frame. The checker refutes it at the frame status bit ``fcs_error`` of a later
frame. Its witness is 49,040 cycles long in this run and was 673 in an earlier one, because the
search does not look for the shortest. The shortest needs an overflowed frame and then a frame
of at least 64 bytes, roughly 300 cycles.

Mutant 27
---------

The survivor does change its own unit's output. With a control push of 16 halfwords the
original's ``free_words[3]`` is 240 and the mutant's 256, which the checker finds in 4 cycles.
The README's argument holds only in the chip: ``free_words[3]`` goes to the event ingress alone
(``porthole_core``), whose sampler only asks whether it is at least 4, and every control
descriptor holds two words, so at most 24 descriptors of four halfwords, 96 halfwords, are in
use. Where ``used`` is at most 252, both free counts are at least 4.

``tests/cases/proofs/control_queue_context.sv`` therefore joins ``psl_queue_manager`` and
``psl_event_ingress`` as ``porthole_core`` does, with ``free_words[3]`` inside. The miter
compares every output of the context (the queue manager's outputs except ``free_words[3]``, the
event ingress's outputs and the control descriptor push) and, through exposed registers, every
register of both copies. The equivalence checker gave no answer on this context within its
budget of 300 s, so sby stands in for it.

The descriptor FIFO's clock gate cell is replaced by a latch model, and Yosys's ``formalff
-declockgate`` turns its 96 gated registers into registers with an enable on the core clock. All
inputs are free in every cycle, the other classes' pushes, the pops, ``link_ready``, ``scan_en``
and the event pins included. The one assumption is the reset: both ``rst_n`` and ``core_rst_n``
are low in the first cycle, because the chip's reset pin asserts both through
``psl_clocks_resets``, and either may be asserted again later.

The invariants are asserted and proved with the equality, and assume nothing:

.. list-table::
   :header-rows: 1

   * - invariant
     - reason it holds
   * - ``count`` at most 24, ``read_index`` below 24, ``write_index`` equal to ``read_index +
       count`` modulo 24
     - the FIFO's pointers wrap at 24 and move with its count
   * - ``used`` equal to four times ``count``
     - each accepted push adds four halfwords, and each pop removes its head's four
   * - a descriptor push carries a length of 2 words
     - the sampler sets ``desc_data`` with the length 2 at the same edge as ``desc_push``
   * - with a descriptor waiting, ``desc_data`` holds the length 2
     - the push that queued it carried the length 2, and ``desc_data`` changes only to another
       descriptor of length 2, or to 0 by a reset that also empties the FIFO
   * - every waiting entry holds the length 2
     - entries are written only from ``desc_data``, at a push or, with ``scan_en`` high, all at
       once

With these the induction closes at depth 1 in 140 s. Without them it fails at depth 2 within
44 s, from a state with 253 halfwords in use, where the original's free count is 3 and the
mutant's 19.

The control mutant reads ``used[8]`` as 1, so an empty control queue shows a free count of 0
and the sampler never takes a snapshot. The bounded check fails at step 4, after a reset in
step 0, a GPIO change with its mask bit set in step 2 and the original's snapshot in step 3.
Step 4 holds the snapshot's first SRAM write, which the mutant never makes (``sram_en`` and
``sram_wdata`` differ).

What was not proved
-------------------

* Mutant 27 is proved in the context of the event ingress only. That ``free_words[3]`` has no
  other reader rests on reading ``porthole_core``.
* The clock gate cell is a model written for the proof, not the kit's, and a scan shift is
  covered only as ``scan_en`` held over whole cycles.
* Both mutants are built from Yosys's reading of the RTL. Mutant 1 is the case select after the
  clean-up described above. Without that clean-up the mutated select would route an undefined
  value into ``overflow`` in ``FINISH``, which is a different mutant and was not checked.
* The control mutants are one each. The unit-level refutation of mutant 27 shows the miter
  sees ``free_words[3]``, and the context's control shows that it sees the sampler's outputs.
