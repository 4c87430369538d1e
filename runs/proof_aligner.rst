==============================================================================
Proof of the aligner's surviving mutant
==============================================================================

1 Design
========

The aligner (``xse_aligner``) packs the assembler's chunks of 0 to 16 bytes
into 16-byte beats. Its window holds up to 31 bytes. The fill offset
(``offset``, registered in eight copies) counts the bytes waiting for the next
beat, and ``shift_down`` is set in the cycle after a beat has left, when the
waiting bytes still sit 16 bytes higher in the window. In every cycle the
bytes below the offset are kept through the byte mask ``base_mask[j] = j <
offset`` and the new chunk is shifted in at the offset.

2 Mutant
========

The mutant check (``signoff run ... --only mutants``) on a clean export of
commit 8dd6b20 passed, with 29 of 30 mutants caught (96.7%) and 20 of 20 in
control logic. It left one survivor:

.. code-block:: text

   note: survivor 6 (all): rtl/xse_aligner.sv:51: bit 1 of 'offset[0]' stuck at 1
   in '4'(j) < offset[0]', in the logic of u_assembler.u_aligner.base_mask
   (Yosys's $lt, pin B, bit 1 of 4)

The note does not name the byte. In the check's mutated netlist the mutant
sits in the comparator against the constant 12, so it is the comparator of
byte 12. With bit 1 forced high, that comparator differs from the original
only at a fill offset of 12, where it keeps byte 12 of the window (byte 28
after a beat has left) instead of dropping it.

3 Proof
=======

``make proof-aligner`` copies the aligner into the build folder, applies the
mutant to the copy with ``tb/proof/mutate_aligner.py`` and runs the
SymbiYosys job ``tb/proof/aligner.sby`` on the miter
``tb/proof/aligner_miter.sv``. Both designs are read by Yosys's
``read_slang``, as in the mutant check.

The statement is that, from any power-up state of each design and under the
two assumptions below, the original and the mutated aligner drive the same
value on every output (``beat_valid``, ``beat_data``, ``beat_keep``,
``beat_last``, ``beat_dest`` and ``beat_skipped``) in every cycle after the
second reset edge, valid or not. Chunk data, ``chunk_last``, ``chunk_dest``,
``chunk_valid`` and later resets are free. The proof is unbounded. It is a
k-induction with a depth of 5, in which the invariants are assertions proved
with the outputs.

The assumptions and their reasons are listed below.

.. table:: Assumptions

   ===========================  ==================================================
   Assumption                   Reason
   ===========================  ==================================================
   ``rst_n`` low in the first   The synchronized reset is held for at least three
   two cycles                   cycles (the specification, section 6.2).
   ``chunk_len`` at most 16     The assembler issues 16 bytes for the header and
   while ``chunk_valid``        for whole chunks, a tail of 1 to 16 bytes and 0
                                for the flush token.
   ===========================  ==================================================

The length limit is needed. Without it the prover finds a trace in which a
14-byte chunk and then a 30-byte chunk wrap the level to 12 with data in byte
12, and the outputs differ five cycles after power-up.

The invariants are given in the table below.

.. table:: Invariants

   ==================================  =============================================
   Assertion                           Content
   ==================================  =============================================
   ``copies_equal``                    The eight copies of ``offset`` and
                                       ``shift_down`` agree in each design.
   ``states_equal``                    Window, offset, ``shift_down`` and output
                                       registers are equal in the two designs.
   ``reset_first``, ``reset_offset``   After a reset edge every offset copy is zero.
   ``window_clean``                    Except just after a reset edge, every window
                                       byte at or above the fill offset (plus 16
                                       while ``shift_down`` is set) is zero.
   ==================================  =============================================

A cover task must also reach ``mask_differs``, a state in which the two masks
differ, so the proof cannot pass on assumptions that exclude the mutant's
case.

4 Result
========

The prover ended as below.

.. code-block:: text

   [run_cover] summary:   reached cover statement aligner_miter.mask_differs ... step 3
   [run_cover] DONE (PASS, rc=0)
   [run_prove] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:26 (26)
   [run_prove] summary: successful proof by k-induction.
   [run_prove] DONE (PASS, rc=0)
   proof-aligner: PASS

``make proof-aligner-fault`` runs the same job on two mutants of the same
comparator that are not equivalent. Each must end in a base-case trace on
which ``outputs_equal`` fails. The results of both targets are given below.

.. table:: Results

   =====================  ==============================  ======================  =======
   Target                 Mutant of byte 12               Result                  Time
   =====================  ==============================  ======================  =======
   proof-aligner          bit 1 of the offset stuck at 1  PASS, k-induction,      26 s
                                                          depth 5
   proof-aligner (cover)  bit 1 of the offset stuck at 1  mask_differs reached    1 s
                                                          at step 3
   proof-aligner-fault    bit 1 of the offset stuck at 0  FAIL, outputs differ    12 s
                                                          at step 4
   proof-aligner-fault    comparator inverted             FAIL, outputs differ    2 s
                                                          at step 2
   =====================  ==============================  ======================  =======

The targets took 28 s and 16 s of wall time, with two solver processes for
each job and other work on the machine. Over repeated runs the proof took 20
to 26 s. ``proof-aligner`` also failed, as it
must, with the stuck-at-0 mutant in place of the survivor, with a prover that
could not be started, with a line 51 that is not the comparator, with a
3-second time-out, with an induction left unknown (depth 1 and
``reset_first`` removed), and with an assumption that removes every chunk,
where the proof passed but the cover failed. ``proof-aligner-fault`` failed
when an equivalent mutant (bit 2 stuck at 1) stood in for a fault.

The state before and after is compared below.

.. table:: Before and after

   ======================  ==================================  ==================================
   Item                    Before                              After
   ======================  ==================================  ==================================
   Proof of the survivor   run outside the flow, not in the    ``make proof-aligner``, PASS by
                           repository                          k-induction in 26 s
   Assumptions             "the assembler's limits"            two, each stated with its reason
   Faults of the same      none                                two, both fail with a trace
   comparator
   ======================  ==================================  ==================================

5 Tests
=======

The mutant's case is easy to reach. A chunk of 12 bytes after a beat boundary
leaves the offset at 12, as in the cover trace, and in the design a
significance subpacket of 89 to 96 flags after the header does the same. The
two masks then differ, but the byte that the mutant keeps is zero in every
reachable window, which ``window_clean`` proves. No testbench stimulus can
kill the mutant while the assembler keeps its chunks to 16 bytes, so it stays
a survivor of the mutant check, within that check's bar.

6 Cross-checks
==============

Yosys's own Verilog reader gives the same aligner as ``read_slang``, and its
equivalence passes proved all 754 points of the two readings. The flow's
equivalence checker, in its reset mode with free registers, also found the
synthesized mutant equal to the original RTL (3.4 s) once a wrapper on both
sides limited the chunk length to 16, and found the stuck-at-0 mutant
different. Its job takes held inputs but no input constraint, so without the
wrapper it reports the difference, with chunk lengths of 18 to 30 bytes in
its trace. That run is not part of the make targets.

7 Open
======

The proof covers the aligner alone. The chunk-length limit is read from the
assembler's RTL and is not proved on the assembler itself.
