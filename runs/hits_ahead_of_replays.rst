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
request of its own check line: cycle 12 instead of cycle 4. That case needs a
parity error in the array and stays listed (``hit_after_upset``).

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
   * - grade (port nets kept)
     - 91,654
     - +32.1
     - +11.6
     - 0 routing violations; 83 cells to SLVT for the tag stage
   * - spare revision
     - the grade's, and the spares
     - +40.6
     - +12.4
     - 0 routing violations
   * - metal revision
     - 91,521 (patched RTL)
     - +40.6
     - +12.4
     - 0 cells added, 19 spares used, 39 nets routed again

Sign-off
--------

FILLED IN BELOW
