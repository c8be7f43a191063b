Hits ahead of replays
=====================

A read hit taken in the cycle in which an older request was sent back to be
replayed waited at the head behind the replay, for as long as it lasted. In
release 1.3 that was the one listed exception to the check word's five
cycles (``hit_check_word`` in ``tb/pending``, worst 655 cycles in the base's
errors run). The port test ``replay_hit`` shows it at the ports: with
``TRK_DEPTH`` 6, misses to 14 cold check lines, each with a read hit right
behind it, and a DRAM round trip of 300 cycles, the hit behind the seventh
miss had its command taken 636 edges after acceptance.

Cause and fix
-------------

The head held the front end's request while any request waited in the replay
queue or was pushed to it (``block_fe`` in ``mdc_l1.sv``), and the queue
re-entered its oldest entry first. ``req_ready`` is a register, so the front
end takes a request before a replay in the same cycle can be known, and that
request then waited behind a miss that kept replaying while the tracker was
full.

The front end's request now goes to the head ahead of the replays.
``req_ready`` still drops while a replay waits, so only the requests already
taken pass. To keep requests to one check line in order, the head compares
the request's check line with those of the queue's entries and of the
requests sent back in its cycle, and a match cancels it in the tag stage, so
that it replays behind the older one. The queue grew from two entries to
three, since a read that drops its line, the younger operation of its set and
the request at the head can all be sent back (the pipeline model overflows
two entries). Each entry waits only for older entries of its check line, set
when it is pushed, and the entries that may go re-enter in turn.

The review of the change (design review, RH-1 and RH-2) found two more ways
for a hit to be late. A tag repair kept the head empty in its cycle 4, so a
hit taken in the repair's cycle 3 entered a cycle late. The head now takes a
front-end request in that cycle and the repair writes its tag a cycle later.
A hit held by the check-line compare behind a request that a parity drop of
another line of its set had sent back then waited, oldest first, behind the
dropped read, which kept replaying while the tracker was full (206 cycles in
the review's case). With re-entry by check line it waits only for the
request of its own check line: cycle 12 instead of cycle 4. The review found
that case only after an error in the array, and it stays listed
(``hit_after_upset``).

Tests and models
----------------

Two port tests join ``eco/port_tb.patch``, which every revision's copy of the
testbench gets. ``replay_hit`` drives the case above and then 1,000 requests
at full rate with one read in five to a cold check line, and judges every hot
read's command by the sixth edge. ``tag_repair_hit`` plants a correctable tag
error with ``INJECT`` and puts a hot read at the head in the repair's cycle 4.
On the RTL of release 1.3 (commit dc1eac5), in Verilator:

::

    replay_hit      BENCH FAIL at 2919.0 ns: replay hit, misses: 8 of 14 hit reads had their
                    command taken after the sixth edge with no command ahead to excuse it, worst
                    636 edges after acceptance (request 13, right behind a cold read)
    replay_hit      BENCH FAIL at 19696.0 ns: replay hit, stream: 71 of 629 hit reads had their
                    command taken after the sixth edge with no command ahead to excuse it, worst
                    540 edges after acceptance (request 62, right behind a cold read)
    tag_repair_hit  BENCH FAIL at 985.0 ns: tag repair hit, tag bit 4, gap 0: 1 of 1 hit reads
                    had their command taken after the sixth edge with no command ahead to excuse
                    it, worst 11 edges after acceptance

.. list-table:: Edges from a hit read's acceptance to its command (base's bench, Verilator)
   :header-rows: 1

   * - Case
     - Release 1.3's RTL
     - Changed RTL
   * - ``replay_hit``, hits behind 14 misses
     - 8 of 14 late, worst 636
     - 0 late, worst 7 (behind a command ahead of it)
   * - ``replay_hit``, 1,000 requests at full rate
     - 71 of 629 late, worst 540
     - 0 of 631 late, worst 9 (behind commands ahead of it)
   * - ``tag_repair_hit``, hit of another set beside a repair
     - late in 6 of 10 rounds, worst 11
     - 0 late, every one at the sixth edge

On the changed RTL every hit behind the 14 misses had its command taken at the
sixth edge (the seventh once, behind a command ahead of it), and in the stream
at the sixth to ninth, always behind commands ahead of it. The same-set rounds
of ``tag_repair_hit`` found a fault in the first version of the change: a read
of the repair's own set at the head in its cycle 4 read the old tag and became
a second repair, so ``TAG`` read 12 where 10 were expected. Such a read is now
cancelled and replays. Every run of the base's, the ECO revision's, the grade's
and the metal revision's bench passes in Verilator (17 and 18 runs), and the
base's in the simulator.

The pipeline model takes the front end's request ahead of the replays, holds
one for the check line of a replaying request, and has three replay entries.
With two it overflows, and without the hold a read returns data other than the
last write before it (removal 17); *Protocol and pipeline models* gives the
run.

Layouts
-------

All five layouts were built again, in one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` at commit 43d397a, except the metal stage,
which stopped on the new spare layout: the net finder took a tie cell named
after the reset chain's last register for a second register. With the finder
taking registers only (commit 68cba5e), the metal stage ran alone.

The grade's sign-off in that make failed one check, ``electrical``
(``port_buffers: 1 ports meet logic with no buffer or pad between:
sch_wr_ready``). The placement's timing repair had rebuilt an OR gate of the
write-beat enable onto the port's own net, beside the port buffer, and the
spare revision's repair had done the same with a NOR gate. No check of the
flow's looks for that. The make was stopped during the spare revision's
sign-off, which would have failed the same way. The grade's settings now keep
every port net as ``buffer_ports`` leaves it, and the grade, spare and metal
layouts were built again with it; none of them has a port that meets logic.
The first version of the step (commit 0995b35) took the nets of every port
that ``get_ports`` returns, the supply ports among them, so the fillers that
the final stage adds were left off ``VDD`` and ``VSS``. The grade's next
sign-off run failed its ``grid`` check at once (``307158 supply pins are on no
net of their kind``) and was stopped. The step now marks the nets of signal
ports only, through the database. The base's settings leave the step
off, and the base and ECO layouts rebuilt with the DEF SHA-256 that their
sign-off runs had passed (``final.def`` f3878239eb2fdbd7..., ``lock.def``
b57c5a5bc5970f1a...). Figures are the flow's own timing, at the slow corner
for setup and the fast one for hold.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells after synthesis
     - Setup (ps)
     - Hold (ps)
     - Stage figures
   * - base
     - 91,729 (90,632 in release 1.3)
     - +15.6
     - +12.3
     - 0 routing violations; release 1.0's pins
   * - ECO revision
     - 91,936 (patched RTL)
     - +15.6
     - +10.8
     - 96 logic cells added, 0 removed, 76 resized
   * - grade (first layout)
     - 91,654 (90,280)
     - +19.5
     - +12.1
     - 0 routing violations; ``sch_wr_ready`` meets an OR gate
   * - grade (signal port nets kept)
     - 91,654
     - +14.6
     - +11.7
     - 0 routing violations; 80 cells to SLVT for the tag stage, 728.0 ps of 750
   * - spare revision
     - the grade's, and the spares
     - +40.6
     - +12.3
     - 0 routing violations
   * - metal revision
     - 91,521 (patched RTL)
     - +36.1
     - +12.4
     - 0 cells added, 19 spares used, 39 nets routed again

The metal revision's ECO area, x 20 to 80 um and y 40 to 170 um of
``metal.def``: the 19 spares that the metal stage used (clusters c17, c26,
c58, c59, c70 and c71) and ``u_trk.lk_alloc_ok_q`` in black
(``checks/layout_picture.py --zoom 20,40,80,170 --highlight`` with the names of
``reports/spares_used.txt`` and ``u_trk.lk_alloc_ok_q*``).

.. image:: ../doc/images/mdc_1067_metal_replays.png
   :width: 350

Sign-off
--------

Each revision's sign-off ran with ``--record`` at seven cores, one after
another; every own check of each revision ran on the same layout and passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (``--record``)
     - Own checks
   * - base
     - SIGNOFF PASS, 28 passed; setup +27.6 ps (func, SS, in the L1 dirty-way
       select), +331.9 ps (shift), hold +12.2 ps (FF); IR drop 1.74%; coverage
       98.8% and 98.0%; mutants 26 of 30 and 19 of 20; 52 min
     - all passed: tag stage 767.3 ps, gate-to-leaf 232.3 ps, SLVT 6.3%,
       utilization 52.49%, scan shift 16 of 16 (longest 1,370), idle 11.3%
       (4.56 mW of standard cells)
   * - ECO revision
     - SIGNOFF PASS, 29 passed, goals 4 of 4 (96 cells added, 0 removed, 0
       moved, 16 resized), frozen 6 of 6; setup +27.6 ps, hold +10.7 ps; IR
       drop 1.74%; 46 min
     - all passed: equivalence with the patched RTL EQUIVALENT, tag stage 767.3
       ps, SLVT 6.3%, utilization 52.51%, scan shift 16 of 16 (longest 1,374),
       idle 11.3%
   * - grade (first layout)
     - SIGNOFF FAIL, 28 passed, ``electrical`` failed (``sch_wr_ready`` meets
       logic with no buffer); setup +19.7 ps, hold +11.5 ps; 40 min
     - all passed on that layout
   * - grade (signal port nets kept)
     - SIGNOFF PASS, 29 passed, goals 4 of 4, frozen 4 of 4; setup +15.6 ps
       (``sch_wr_ready`` to ``u_east.sch_wr_data[199]``), +275.1 ps (shift),
       hold +11.4 ps; IR drop 1.85%; 34.13 GB/s on hits, sequential lines and
       the sustained load; coverage 98.8% and 98.0%; mutants 26 of 30 and 19 of
       20; 42 min
     - all passed: equivalence EQUIVALENT, tag stage 728.0 ps of 750,
       gate-to-leaf 231.2 ps, SLVT 8.5%, utilization 52.45%, scan shift 16 of
       16, idle 11.1% (4.87 mW)
   * - spare revision
     - SIGNOFF PASS, 29 passed, goals 4 of 4, frozen 4 of 4; setup +35.4 ps,
       +284.8 ps (shift), hold +10.9 ps; IR drop 1.85%; 34.13 GB/s on all three
       streams; 40 min
     - all passed: equivalence EQUIVALENT, tag stage 725.7 ps, gate-to-leaf
       234.6 ps, SLVT 7.4%, utilization 52.78% with the spares, scan shift 16 of
       16 (longest 1,381), idle 11.5% (5.05 mW), spare distance within 25 um
       (worst 23.5 um, AO22)
   * - metal revision
     - SIGNOFF PASS, 29 passed, goals 8 of 8 (0 cells added, removed, moved
       or resized), frozen 7 of 7 against the spare revision; setup +35.9 ps,
       +200.8 ps (shift), hold +11.0 ps; IR drop 1.85%; 34.13 GB/s on all three
       streams with ``CTRL`` at reset and with ``CTRL.lock`` at 0
     - all passed: equivalence with the patched RTL EQUIVALENT, tag stage 725.7
       ps, SLVT 7.4%, scan shift 16 of 16, idle 11.1% (4.86 mW), spare distance
       within 25 um; with the free spares alone 34.3 um for the AO22 (reported
       and not judged), 23.3 um at most for the other functions

The sign-off verdicts::

    SIGNOFF PASS mdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mdc_1067 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdc_1067: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdc_1067_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdc_1067_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hand-off views of the base, the ECO revision, the grade, the spare and the
metal revision were built from these layouts (``make handoff-base
handoff-eco handoff-g1067 handoff-spare handoff-metal``), and the hand-off
check passed on each; the metal revision changes the masks M2 to M7 and V1
to V6 only. The CI test (``.ci/run``) passed at 703c942 in 10 minutes 12
seconds from a fresh clone with an empty home folder, beside the grade's
sign-off run.

Not run
-------

No release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout) has been made of these layouts. The case that stays late (a hit
behind a request of its check line that an error in the array sent back) is
shown only on the L1 unit alone, by the review's cases; no run of the
testbench brings it about.
