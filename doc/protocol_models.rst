Protocol and pipeline models
============================

The ordering and replay rules of the tracker and the L1 pipeline are checked
with two Murphi models before their RTL is written. ``murphi/protocol.m``
follows the messages between the request pipeline, the tracker, L1, L2 and
DRAM, one message or table update per step. ``murphi/pipeline.m`` follows the
L1 pipeline clock by clock with its tables, and keeps below the tracker only
what the pipeline sees. Both are checked with Rumur (Debian package
``rumur``) by ``murphi/run.sh``, which ``make model`` runs outside CI. The
script fails when ``rumur`` or a C compiler is missing, when a model reports
any error, deadlock or unhit cover, and when a run takes longer than five
minutes.

Values are abstracted to write versions: write ``k`` of a run stores version
``k`` in its data line, a check word holds the version of the data it was
computed from, and a parent or root word holds the versions of the whole line
it encodes. A word matches its data exactly when the versions are equal, so a
stale or lost word shows up as a version mismatch.

What is checked
---------------

Both models check the same four kinds of property. The names are those the
checker prints.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Kind
     - Property
     - Checked by
   * - ownership
     - A check line has one owner, which is a valid L1 way, the writeback buffer or an open tracker entry. A fill's victim is in both L1 and the buffer during the fill's cycles 3 and 4 only. A parent line has one copy, in L2 or in the L2 victim register.
     - invariants "one ... copy and one owner of each check line", "one copy of each parent line"
   * - data
     - Every cached line, buffered victim and applied fill image holds the latest check words. A read returns the data of the last write taken before it, with a check word that matches that data. A fill is verified only against an up-to-date parent word, and a parent line only against an up-to-date root word. When everything is quiet, DRAM, L1 and L2 agree at every level, so no re-encoded word was lost.
     - invariants "... holds the latest check words", "quiet state is consistent", and errors at the return, the verification and the install
   * - order
     - Requests to one check line complete (merge or take their check word) in acceptance order, and data commands to one data line reach the scheduler in acceptance order. No data read goes east before its check word is on chip.
     - errors in the completion and send steps
   * - deadlock
     - From every reachable state a quiet state with every request answered can be reached, and every message that arrives is expected by its receiver.
     - liveness "every run can finish", Rumur's deadlock check, "... that no ... expects" errors

Each model also has covers for the collisions it exists for (a dirty victim
written back, a parent fetched for a writeback, two requests waiting on one
entry, a request dropped in cycle 4 and so on). A cover that is never hit
fails the run, so a model that stops reaching its collisions cannot pass.

Protocol model
--------------

The model has four data lines, three check lines and two parent lines, laid
out as in the address map so that every kind of collision occurs at the
smallest size:

.. list-table::
   :header-rows: 1

   * - Model line
     - Example address
     - L1 set
     - Parent (L2 set 0)
   * - D0, D1 (words 0 and 1 of check line C0)
     - ``0x0``, ``0x40``
     - 0
     - P0, word 0
   * - D2 (check line C1)
     - ``0x4_0000``
     - 0
     - P1, word 0
   * - D3 (check line C2)
     - ``0x200``
     - 1
     - P0, word 1

Note that two check lines in one L1 set can never share a parent line,
because the L1 tag covers every bit above the parent line's offset. C0 and C1
therefore evict each other in L1 and their parents evict each other in L2,
while C2 shares P0 with C0 from another set.

A request is taken, passes the tag stage in acceptance order, and hits,
attaches or allocates. A tracker entry sends the check-line read, looks up the
parent word (starting or joining the single fetch of a missing parent line),
verifies the returned line, applies its waiting requests and enters the head
as a fill, which reads the victim's dirty bit afresh and moves a dirty victim
into the writeback buffer. The buffer writes the check line to DRAM and
updates the parent word in two steps (find the way, then write it), fetching
the parent line itself when it is missing. A parent fetch reserves its L2 way
when it starts and installs after the parent line and root word return and
agree. A dirty L2 victim goes to the L2 victim register, which writes the
parent line and root word. Metadata commands wait in one queue per DRAM
address, as the scheduler keeps commands to one address in order, and DRAM
takes the head of any queue. A parity drop of one clean L1 or L2 line may
happen at any point.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - requests in a run
     - 4
     - unbounded
   * - L1 ways per set
     - 1
     - 4
   * - L2 sets, ways
     - 1, 1
     - 64, 2
   * - tracker entries, waiting requests per entry
     - 2, 2
     - ``TRK_DEPTH``, 4
   * - writeback buffer
     - 1 line
     - 2 lines
   * - parity drops in a run
     - 1
     - any

The model leaves out the flush, uncorrectable DRAM words (every verification
that fails is an error of the model), dirty-line parity errors, tag errors,
the check-word table, the east port's back-pressure and the write data path.
Data commands are executed as they are queued, because the scheduler keeps
one data line's commands in order and data lines do not interact, so every
legal schedule gives the same results. A request is taken when the one before
it has left the queue, which removes interleavings but no behaviour, because
the tag stage serves the queue in order. With one writeback line and one way
per set, the fill that replays on a full writeback buffer is not reached.

Pipeline model
--------------

One rule firing is one clock cycle. The pipeline registers hold the operation
in each of cycles 1 to 5, and the tables are the tag macros, the data rows,
the valid, dirty, reserved and LRU flip-flops, the tracker entries, the
writeback buffer and a two-entry replay queue. The model follows the
design specification's Pipeline and Misses and fills sections: head
priority (fill, replay, request, scrub), the two-cycle cadence, address
checks made in the head cycle and registered, the tag stage's replays (set
match with a fill, scrub read or tag repair in cycles 3 and 4, set busy,
writeback-buffer match, no entry or way, late attach, write behind a waiting
read), parity drops in cycle 4 for read and write hits and scrub reads, tag
repair, the fill's victim read in cycle 3 and row and tag write in cycle 4,
and the empty head in that cycle.

In every cycle the environment may take a request, have the tracker verify
an entry and apply its waiters, complete the writeback (check line written
and parent word updated in one step), raise a parity error in cycle 4 or an
uncorrectable tag in the tag stage, and make a scrub read due. Below the
tracker the model keeps one DRAM image and one parent word per check line.

.. list-table::
   :header-rows: 1

   * - Run
     - Ways
     - Check lines (data lines)
     - Requests
     - Drops or tag repairs
     - Scrub reads
   * - ``pipeline``
     - 1
     - 2 (3)
     - 4
     - 1
     - 0
   * - ``pipeline_2way``
     - 2
     - 3 (4)
     - 3
     - 1
     - 0
   * - ``pipeline_scrub``
     - 1
     - 2 (3)
     - 3
     - 1
     - 1

All three runs have one set, two tracker entries with two waiting requests
each and one writeback line. The model leaves out L2, DRAM order (covered by
the protocol model), the flush, dirty-line parity errors, correctable tag
errors (which rewrite the same tag), back-pressure from east and the check-word
table. The scrub is limited to its own run because it multiplied the first
run's states by four and its time past the limit.

Results
-------

The runs below are ``murphi/run.sh`` on the work tree with Rumur 2025.02.02,
8 threads, on the shared 15-core build machine. Times depend on the machine's
load and were up to three times longer under heavy load.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``protocol``
     - no error
     - 4,551,557
     - 117
   * - ``pipeline``
     - no error
     - 140,806
     - 46
   * - ``pipeline_2way``
     - no error
     - 115,471
     - 60
   * - ``pipeline_scrub``
     - no error
     - 59,347
     - 16

Counterexamples found
---------------------

These are the failures of the models as first written from the
specification, where it was silent or wrong. Each is fixed in the models by
the rule given, and the proposed rules are collected below.

**M1. An L2 parity drop under a parent update loses the update.** A write
dirties C0, a fill of C1 evicts it, and its writeback finds P0 in L2 and
starts its read-modify-write. A scrub then finds a parity error in P0, which
is still clean, and drops it. The update writes its word into the now invalid
way, the writeback completes, and DRAM keeps the old parent word of C0 next
to the new check line, so the next fill of C0 fails verification. The rule is
that a drop (or tag invalidation) of an L2 line sends every update that has
found that way back to its lookup, so the update refetches the line.

**M2. A tag repair by a replayed operation overwrites a fill.** A fill is in
cycle 4 while a request in the tag stage, which read its tags in the head
before the fill's tag write, finds an error in the old tag of the fill's way.
The request replays for the set match, but also becomes a tag repair, which
in its cycle 4 invalidates the way (or rewrites the corrected old tag) over
the line the fill has just written. The new line is lost, dirty or not, with
no count in ``LOST``. The rule is that an operation replayed for a set match
starts no tag repair.

**M3. A request in the head overtakes a dropped read.** A read hit of C0 is
in cycle 4 and finds a parity error, and a write to C0 taken one cycle later
than the cadence allows is in the head, not in the tag stage. The drop
replays the read but not the write, whose tag stage sees the cleared valid
bit, allocates the refetch and attaches first. The read attaches behind it
and returns the write's data, although it was taken first. The
specification replays only the younger operation in the tag stage. The rule
is that a drop replays the younger request in the tag stage and the one in
the head.

**M4. A waiting read's command passes a merged write's command.** A write
attaches to an entry and its data command goes east at its cycle 5. A read of
the same data line attaches two cycles later. If the entry applies in the
write's cycle 5, the read takes the write's check word and its command is
queued in the same cycle as the write's. With the read's command first, the
read returns the old data with the new check word. The rule is that the
pipeline's cycle-5 command goes east ahead of the commands of an apply in the
same cycle.

**M5. The attach check in the head misses an apply in cycles 1 and 2.** The
specification makes the tracker's attach match in the head and replays a
request to an entry that has applied its waiters. An entry that applies in
the request's head cycle or tag stage still looks open, the request attaches
after the apply, and it is never answered. The rule is that the attach is
confirmed against the entry's state in cycle 2, and an entry is not applied in
the cycle that a request attaches to it.

**M6. A parent fetch overtakes the writeback of the same parent.** P1 is
dirty in L2 and is evicted by a fetch of P0, and its parent line and root word
wait in the L2 victim register for their write commands. A miss needing P1
starts a fetch, whose reads reach the scheduler before the writes, so the
fetched P1 and root word are old but agree with each other. The stale P1 is
installed next to the victim register's newer copy. The rule is that a parent
fetch waits while the L2 victim register holds the same parent line. This
needs four requests, and the first runs with three did not reach it.

**M7. A twice-replayed request falls behind a younger one.** A read drop
replays the read and the request in the head. A fill then enters the head,
the read re-enters and meets the fill's cycle 4 in its tag stage, and is
replayed again, now behind the younger request in the replay queue. The
revised specification already returns replays oldest first, which is what
the model does.

What the models had to decide
-----------------------------

Where the specification is silent the models take the choices below. Each
choice but the last two was removed once to see that the models need it (see
Rule removals).

* An entry that has applied its waiters takes no more requests until the fill
  has passed cycle 4 (now in the specification), and M5 narrows the window.
* One fetch per parent line, which every waiter shares (now in the
  specification). A second fetch of the same line gives a parent return that
  no fetch expects.
* A dirty L2 victim goes to a register of its own, not to a writeback buffer
  line. With the buffer full of an L1 victim whose parent is missing, a
  parent install that needs a buffer line for its dirty L2 victim deadlocks.
* A parent install waits while a child update has found its reserved way and
  not yet written it. At the models' size the fetch-start rule that skips
  lines with a pending update covers the same cases, and only removing both
  fails. With more lines an update can start on a line after a fetch has
  reserved its way, which only the install wait covers, so we keep both.
* The writeback buffer fetches a missing parent without a tracker entry,
  because every tracker entry may be a fill waiting for the buffer.
* Victim select takes an invalid way only when it is not reserved, because a
  way being filled is invalid until the fill's cycle 4.

Rule removals
-------------

``murphi/run.sh`` builds each model once more with one rule removed (the
``VARIANT`` constant) and requires the checker to fail with the message
given. With several threads the first counterexample found can differ between
runs, so a few removals accept more than one message. This is the project's
check that the models can fail, and it shows which rules the design needs. Removing the set-busy stall alone, the seeded
bug that was tried first, was not caught: the models passed (protocol
4,902,627 states, pipeline 147,140 states), because the writeback-buffer
address compare covers every case. Removing the compare alone also passes
(4,551,557 and 140,806 states). Removing both fails at once, so either
stall holds the rule at these sizes, and the compare is the one that
survives the victim-lock change.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Rule removed
     - Fails with
   * - protocol 3
     - set stall and writeback address compare
     - one owner of each check line
   * - protocol 4
     - L2 victim select skipping lines with a pending update, and the install wait
     - quiet state is consistent
   * - protocol 5
     - no attach to an applied entry
     - fill leaves a waiting request unapplied
   * - protocol 6
     - one fetch per parent line
     - parent-line return that no fetch expects
   * - protocol 7
     - write behind a waiting read of its data line replays (DR-3)
     - data commands to one data line out of acceptance order
   * - protocol 8
     - parent fetch waits for the L2 victim register (M6)
     - one copy of each parent line, or quiet state is consistent
   * - protocol 9
     - L2 drop restarts the update (M1)
     - quiet state is consistent
   * - protocol 10
     - victim dirty bit read afresh at the fill (DR-2)
     - quiet state is consistent
   * - protocol 11
     - L2 victim register of its own
     - deadlock
   * - pipeline 3
     - set stall and writeback address compare
     - one owner of each check line
   * - pipeline 4
     - drop replays the request in the tag stage (DR-6)
     - completed out of acceptance order
   * - pipeline 5
     - set-match replay with cycles 3 and 4 (DR-1)
     - check word that does not match its data, or a later data check
   * - pipeline 6
     - no attach to an applied entry
     - fill leaves a waiting request unapplied
   * - pipeline 7
     - attach confirmed in cycle 2 (M5)
     - fill leaves a waiting request unapplied
   * - pipeline 8
     - drop replays the request in the head (M3)
     - completed out of acceptance order
   * - pipeline 9
     - pipeline command first in a cycle with an apply (M4)
     - data other than the last write before it
   * - pipeline 10
     - replays return oldest first (M7)
     - completed out of acceptance order
   * - pipeline 11
     - empty head in a fill's cycle 4
     - one owner of each check line
   * - pipeline 12
     - no tag repair by a set-match replay (M2)
     - holds the latest check words, or a later data check

Rules for the specification
---------------------------

The models hold with the specification plus these rules:

#. A drop in cycle 4 replays the younger request in the tag stage and the
   request in the head, when they are in the same set (M3).
#. The tracker attach is confirmed with the entry's state in cycle 2, and the
   tracker does not begin to apply an entry in the cycle that a request
   attaches to it (M5).
#. When the pipeline's cycle-5 data command and an apply's read commands are
   queued east in the same cycle, the pipeline's goes first (M4).
#. An operation that replays for a set match starts no tag repair (M2).
#. A parity drop or tag invalidation of an L2 line sends every parent update
   that has found its way back to the lookup (M1).
#. A parent fetch waits while the L2 victim register holds the same parent
   line, until its parent-line and root-word writes have been taken east (M6).
#. A dirty L2 victim is held in a register of its own, and an install with a
   dirty victim waits while that register is full.
#. A parent install waits while a child update has found its reserved way and
   not yet written it.
#. The writeback buffer fetches a missing parent without a tracker entry.
#. Victim select takes an invalid way only if it is not reserved.

The set stall and the writeback-buffer compare each hold the refetch rule at
the models' sizes, so the set stall could be dropped from the base design,
where it holds up every hit to a set for a parent fetch's DRAM round trip.

Cases for the testbench
-----------------------

Each counterexample and each rule removal above is a directed test. The
addresses use the specification's map: ``A0 = 0x0`` and ``Bk = k * 0x4_0000``
(``k`` = 1 to 6) are check lines of L1 set 0 whose parent lines all fall in
L2 set 0, ``A0 + 0x40`` is the second data line of A0's check line, and
``A0 + 0x200`` is a check line of L1 set 1 under A0's parent line. Reading
A0 and B1 to B3 fills set 0, and a miss to B4 then evicts A0. Where a window
is a few cycles wide, the test repeats with the named request or DRAM return
moved cycle by cycle across it, and every repetition must give the expected
outcome. In every case each read returns the data of the last write to its
line taken before it, ``CL_UE``, ``PL_UE`` and ``LOST`` stay 0, and no
request waits longer than the test's timeout.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Sequence and timing
     - Expected
   * - M1
     - Write A0 and read B1 to B4, so that A0's writeback fetches and updates its parent. ``INJECT`` is armed for an L2 parity bit once B4's parent is installed, so the flip lands on the install of A0's parent. ``SCRUB_PTR`` is set to the L2 row of that install with ``SCRUB_INTERVAL`` 16, and the scrub read is swept across the 40 cycles after A0's parent line returns. Then read A0.
     - A0 returns the written data with status ``2'b00``, and ``PARITY`` counts the drop
   * - M2
     - ``INJECT`` armed for one L1 tag bit, read A0 (its tag is written with the flip), read B1 to B3, read B4 with its check line returned late, and a read of B1 swept so that its tag stage falls in cycles 2 to 6 of B4's fill, then read B4 and A0
     - one check-line read of B4 on ``sch_``, B4 hits afterwards, every read returns correct data
   * - M3
     - ``INJECT`` armed for L1 parity bit 0, read A0 (fill), read A0 again (hit, parity error), write A0 with its first beat swept over cycles 1 to 6 after the read
     - the read returns the old data with ``2'b00``, its command precedes the write's on ``sch_``, and a later read returns the new data
   * - M4
     - read A0 + 0x40 (miss), write A0 and read A0 in the next two cadence slots, and A0's check-line return swept over the 8 cycles around the write's cycle 5
     - read A0 returns the written data, and the write command for A0 precedes the read command for A0 on ``sch_``
   * - M5, late attach
     - read A0 (miss), and read A0 + 0x40 swept over the 8 cycles around A0's check-line return
     - both reads answered with correct data, one check-line read of A0
   * - M6
     - write B1, read B2 to B4 and A0 (B1's writeback leaves its parent dirty in L2), read B5 and B6 (their parents evict B1's), read B1 swept across the cycles around that eviction
     - B1 returns the written data, and B1's parent-line and root-word writes precede the next parent-line read of B1's parent on ``sch_``
   * - M7
     - as M3, with a read of B1 taken earlier and its check-line return swept so that B1's fill enters the head in the cycles after the drop
     - as M3
   * - set stall and compare
     - write A0, read B1 to B4, read A0 at each of the 10 cadence slots after B4 is taken
     - A0 returns the written data, and A0's check-line write precedes its next check-line read on ``sch_``
   * - L2 victim select and install wait
     - write A0, read B1 to B4, and reads of B5 and B6 swept across A0's parent update, then read A0 once its writeback is done
     - A0 returns the written data with ``2'b00``
   * - one fetch per parent
     - read A0 and A0 + 0x200 in consecutive slots, with A0's parent line not in L2
     - one parent-line read and one root-line read of A0's parent on ``sch_``, and both reads correct
   * - write behind read (DR-3)
     - read A0 (miss), write A0 in the next slot
     - the read returns the old data, its command precedes the write's on ``sch_``
   * - L2 victim register
     - write B1 and B2, evict both from L1 (their parents become dirty in L2 set 0), write A0, evict it with its parent not in L2
     - every request completes, and a flush afterwards completes
   * - victim dirty afresh (DR-2)
     - read A0 and B1 to B3, read B4 with its check-line return delayed 40 cycles, write A0 (hit) while B4 waits, then read A0 after B4's fill
     - A0 returns the written data, and A0's check-line write appears on ``sch_`` before its refetch
   * - drop with the tag stage (DR-6)
     - as M3, with the write's first beat right after the read so that it is in the tag stage at the drop
     - as M3
   * - set match (DR-1)
     - read A0 and B1 to B3, read B4 (victim A0's way), and reads and writes of A0 and B1 swept so that their tag stages fall in cycles 2 to 6 of B4's fill
     - each read returns the line before or after the fill, never a mix, with a matching check word
   * - empty head in a fill's cycle 4
     - read A0 (miss), and read A0 + 0x40 swept so that it reaches the head in cycles 2 to 6 of A0's fill
     - one check-line read of A0, both reads correct
