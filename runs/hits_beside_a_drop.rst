Hits beside a drop
==================

The RTL after release 1.3 still held back a read hit in one case, which it
listed as a known miss (``hit_after_upset``). Check lines X and Y are cached
in one L1 set, and Y has a parity error in word W. A read R1 of Y's word W
drops Y in its cycle 5. A read R2 of X taken two or three cycles after R1 was
sent back by the drop, although its hit on X's way still held, and a read R3
of X taken two cycles after R2 was held by the check-line compare behind it.
With the DRAM answering in 20 cycles, R2's and R3's commands were taken at
the 12th and 13th edges after acceptance, where the interface gives the sixth.

Cause and fix
-------------

A drop cancelled the next operation of its set in the tag stage
(``drop_q & s2_near4``) or in cycle 3 (``cancel3``), whatever way it hit.
That operation had read the set's valid and dirty bits at the head, before
the drop, and carries them on to cycles 3 to 5, so cancelling it was the
simple way to keep those bits right. R3 was then cancelled by the check-line
compare, because R2 was being sent back in R3's head cycle.

Cycle 3 now cancels the operation only if it is not a request that hit
another way. A kept hit goes on, and the dropped way is cleared from the bits
that it carries: from the tag stage's bits as they are registered into cycle
3, or from cycle 3's bits as they go into cycle 4. The decision for an
operation that was in the tag stage at the drop moves to cycle 3, from
registers, so the tag stage gains no logic. When the kept hit is in cycle 3
in the cycle of the drop, the drop's write of the set's bits takes the hit's
dirty and PLRU update with it. A request for the dropped check line, or one
that missed, is still cancelled, and replays behind the read that dropped
it. With R2 going on, R3 finds no replay of its check line. The same holds
after a scrub read's drop and after a write hit's.

Three simulation assertions now hold the bits that an operation carries to
the arrays, in cycles 3 and 4 and at a drop. With the mask removed from the
tag stage's registers or from cycle 3's, the new port test fails on the
first and the second of them. The assertion on the table write judged every
read hit that had not replayed itself. It now judges every read hit except
reads in flight when their check line was dropped, reads that read a tag
error in their set, and reads that found their check line absent in a tag
stage. A first version took the last group only from tag stages that were not
cancelled, and the base's workload run failed on it: a read held by the
check-line compare behind a miss that could not attach (five requests waiting
for one check line) hit when it came back, 78 cycles after acceptance. That
read was a miss when it was taken, so it is left out.

Tests and models
----------------

The port test ``upset_hit`` joins ``eco/port_tb.patch``. It drives the case
above in 36 rounds: R2 a read of X or a write of R3's data line, 0 to 2 idle
cycles before R2 and before R3, and X or Y filled first. Every read of X must
have its command taken at the sixth edge after acceptance, one edge later for
each command taken ahead of it, with one ``PARITY`` count, one read of Y's
check line and none of X's. On the RTL at commit e51ebc8, in Verilator with
the assertions let through (``+verilator+error+limit``), it stopped at its
limit of 20 failures in round 23:

::

    BENCH FAIL at 832.0 ns: parity drop hit, round 0, two reads, gaps 0 and 0: 2 of 2 hit
    reads had their command taken after the sixth edge with no command ahead to excuse it,
    worst 13 edges after acceptance (request 2, right behind a hot request)

and ``order_hold_not_on_a_hit`` fired 19 times. Without the added plusarg the
first firing stops the run.

.. list-table:: Edges from acceptance to the command, ``upset_hit`` (base's bench, Verilator)
   :header-rows: 1

   * - Rounds
     - RTL at e51ebc8 (rounds 0 to 23)
     - Changed RTL (36 rounds)
   * - two reads
     - all 15 rounds run failed; R2 and R3 at 12 and 13 in 10, at 13 and 13 in 3, at 10 and 7 in 1 (the last round's edges were not printed)
     - 6 and 6 in every round
   * - a write, then a read of its line
     - 5 of the 9 rounds run failed, with R3 at 13; in the other 4 R3 was taken later and its command came at 6 or 7 (behind the write's)
     - R3 at 6 in every round

In 8 rounds R2 and R3 were taken at the second and fourth edges after R1,
the case above. Every run of the base's (18), the ECO revision's, the
grade's and the metal revision's (19 each) bench passes in Verilator, and
every run of the base's in the simulator.

The pipeline model keeps a request that hits another way past a drop: in the
tag stage it compares against the state before the drop, and a request that
was at the head finds the dropped way invalid in its tag stage and replays
only if it misses. The design runs have one way or start from an empty cache
with three requests, so they never have a hit in one way beside a drop of
the other. The new run ``pipeline_warm`` starts with two cached ways and
reaches it (cover hit 198 times, 231,932 states). Removal 18, which keeps a
hit on the dropped way too, fails with requests to one check line completed
out of acceptance order. One ``murphi/run.sh`` run ended with 41 passed and 0
failed; *Protocol and pipeline models* gives the figures.

The review of the change (design review, UD-1) found one fault, in the new
assertions: a metadata read at the head beside a tag repair carries bits
that the repair then changes, which it never uses. The assertions leave
metadata reads out. The review's eight random streams on the L1 unit, with
planted bit flips and scrub reads, kept 9 to 21 hits each past a drop with
no wrong word, order fault or lost request.

No port test brings a scrub read's drop next to a hit in cycle 3: the
review's unit case covered a hit in the tag stage at a scrub drop only.

Layouts and sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean checkout of
commit 616b352 with an empty ``build/``, beside the CI test for its first
eleven minutes. It built all five layouts in 11 minutes (the ECO revision and
the metal revision by their ECO stages on the new databases), ran every own
check beside the sign-off runs, and took 3 hours 10 minutes, with a peak of
33.0 GB in use. The flow's own timing, at the slow corner for setup and the
fast one for hold:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells after synthesis
     - Setup (ps)
     - Hold (ps)
     - Stage figures
   * - base
     - 91,469 (91,729 in run *Hits ahead of replays*)
     - +37.6
     - +11.1
     - 0 routing violations; release 1.0's pins
   * - ECO revision
     - 91,573 (patched RTL)
     - +19.9
     - +11.1
     - 92 logic cells added, 0 removed, 55 resized
   * - grade
     - 91,840
     - +21.8
     - +11.4
     - 0 routing violations
   * - spare revision
     - the grade's, and the spares
     - +39.8
     - +11.7
     - 0 routing violations
   * - metal revision
     - 91,997 (patched RTL)
     - +22.0
     - +11.7
     - 0 cells added, removed, moved or resized; 20 spares used, 40 nets routed again

The metal revision's ECO area, x 20 to 80 um and y 80 to 170 um of
``metal.def``: the 20 spares that the metal stage used (clusters c35, c47,
c58, c59, c70 and c71) and ``u_trk.lk_alloc_ok_q`` in black
(``checks/layout_picture.py --zoom 20,80,80,170 --highlight`` with the names
of ``reports/spares_used.txt`` and ``u_trk.lk_alloc_ok_q*``).

.. image:: ../doc/images/mdc_1067_metal_upset.png
   :width: 350

The sign-off runs went one after another at seven cores, with ``--record``;
every own check of each revision passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (``--record``)
     - Own checks
   * - base
     - SIGNOFF PASS, 28 passed; setup +47.3 ps (func, SS, in the L2 dirty-row
       select), +399.7 ps (shift), hold +8.9 ps (FF); IR drop 1.74%; coverage
       98.6% and 97.9%; mutants 26 of 30 and 19 of 20; 40 min
     - all passed: tag stage 798.6 ps of 800, gate-to-leaf 232.2 ps, SLVT 6.6%,
       utilization 52.44%, scan shift 16 of 16 (longest 1,370), idle 11.4%
       (4.67 of 40.77 mW of standard cells)
   * - ECO revision
     - SIGNOFF PASS, 29 passed, goals 4 of 4 (92 cells added, 0 moved), frozen
       6 of 6; setup +31.9 ps, hold +9.1 ps; IR drop 1.74%; 33 min
     - all passed: equivalence with the patched RTL EQUIVALENT, tag stage 799.0
       ps, scan shift 16 of 16 (chain 2 at 1,374), idle 11.4%
   * - grade
     - SIGNOFF PASS, 29 passed, goals 4 of 4 (34.13 GB/s on all three
       streams), frozen 4 of 4; setup +34.5 ps, +292.9 ps (shift), hold +11.1
       ps; IR drop 1.84%; 35 min
     - all passed: equivalence EQUIVALENT, tag stage 710.7 ps of 750,
       gate-to-leaf 245.5 ps, SLVT 8.1%, utilization 52.48%, idle 11.1%
   * - spare revision
     - SIGNOFF PASS, 29 passed, goals 4 of 4, frozen 4 of 4; setup +33.7 ps,
       hold +11.3 ps; IR drop 1.84%; 40 min
     - all passed: equivalence EQUIVALENT, spare distance at most 23.4 um,
       tag stage 722.4 ps, utilization 52.81%, idle 11.8%
   * - metal revision
     - SIGNOFF FAIL, 28 passed, failed ``rtl``; goals 8 of 8 (0 cells added,
       removed, moved or resized), frozen 7 of 7; setup +36.3 ps, hold +11.3
       ps; 38 min
     - all passed: equivalence with the patched RTL EQUIVALENT, tag stage
       722.4 ps, idle 11.5%; free-spare distance 35.0 um for the AO22 and
       25.05 um for the inverter (reported only)

The metal revision's ``rtl`` check, which compares the final netlist with the
RTL, failed in that run:

::

    FAIL  rtl          3 of 6 items passed, 1607 s
            fail outputs: 28 of 635 outputs differ from the RTL: sch_wr_mask[1], ...
            note: 24 registers of the final netlist have no partner: u_east.line_mask[0][0],
                  u_east.line_mask[0][16], u_east.line_mask[0][24], ...

The 24 registers are the mask registers of the east unit and the tracker
that synthesis keeps one for each 8-byte word (``u_east.line_mask[L][8k]``
and ``u_trk.mcmd_mask[8k]``), the same names as in the metal revision of run
*Hits ahead of replays*, whose ``rtl`` check paired them and passed. The
design side has them as registers of the same names. The outputs that
differed are exactly the mask bits that those registers drive. The own
equivalence check of the same netlist against the patched RTL ended
EQUIVALENT with a checked certificate, and the sign-off's ``equiv`` check
against the patched copy's synthesis passed. The ``rtl`` check alone on the
same build and layout (``signoff run --only rtl``, 11 minutes) passed, 7 of
7 items, with every output proved equal.
A whole sign-off run of the metal revision on the same build after the make
(``make metal-signoff-run``, 36 minutes) gave SIGNOFF PASS, 30 checks passed,
record 27 of 27 against the figures that the make had written, with the same
slacks. The ``rtl`` check's failure did not repeat, and its cause inside the
sign-off command is not known, so it is listed as an open item and not as a
pending row, under which nothing would fail. No single run has yet given
SIGNOFF PASS at every level for this RTL, and no ``--release`` run has been
made.

``make handoff`` built the views of the five layouts on the same build in 7
minutes, and the hand-off check passed on each. The metal revision's mask
list gives M2 to M7 and V1 to V6 as the layers that change. The base's tag
stage came out at 798.6 ps of 800 (767.3 ps in run *Hits ahead of replays*),
with 1.4 ps to spare; the base's flow makes no cell choice for it, so it is
the first path that a later change of the base would break.
