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
writeback buffer and a three-entry replay queue. The model follows the
design specification's Pipeline and Misses and fills sections: the head
order and ``req_ready`` rule (below), the two-cycle cadence, address
checks made in the head cycle and registered, the tag stage's replays (set
match with a fill, scrub read or tag repair in cycles 3 and 4, set busy,
writeback-buffer match, no entry or way, late attach, write behind a waiting
read), parity drops in cycle 4 for read and write hits and scrub reads (a
drop sends back the request of its set in the tag stage or the head unless
it hits another way, whose line the drop leaves alone), tag repair, the fill's victim read in cycle 3 and row and tag write in cycle 4,
and the empty head in that cycle.

The head takes the front end's request first, ahead of the replays, and
otherwise a fill, a replay and a scrub read in that order, the fill and the
scrub read only in a cycle with ``req_ready`` low. A request from the front
end whose check line is that of a request in the replay queue, as the queue
stood at the start of its head cycle, replays from the tag stage behind it (a
line dropped in that cycle is the drop rule's case, as in the RTL). The queue
is kept in acceptance order, and an entry may re-enter while no older entry
for its check line is in it. The model takes the first such entry, where the
RTL takes them in turn, since entries that may go at the same time are for
other check lines. A re-entered request leaves the model's queue, so its
oldest entry can always go, and the model does not tell this rule from
re-entry oldest first; the difference shows only in the RTL, whose entries
stay in the queue until cycle 3 commits them. In a tag repair's cycle 4 the
head takes only a request from the front end. The model cannot reach that
case, because its ``req_ready`` never lets a request in while a replay is
pending. ``req_ready`` is high in a cycle in which no fill, replay or scrub
read wants the head, no operation enters it, no fill is in the tag stage and
the front end holds no request. A request taken in such a cycle therefore
reaches the head in the next one. The model takes ``req_ready`` from the
state of its own cycle, so it needs no state for it, and it reacts one cycle
sooner than the RTL's register. It may therefore take a request in the cycle
after a replay or scrub read has entered the head, which the RTL does not,
and it never takes one in the first cycle in which another operation wants
the head, which the RTL may.

In every cycle the environment may take a request while ``req_ready`` is
high, have the tracker verify an entry and apply its waiters, complete the
writeback (check line written and parent word updated in one step), raise a
parity error in cycle 4 or an uncorrectable tag in the tag stage, and make a
scrub read due. A write taken while no other operation wants the head may
come without its second beat. Its head slot then passes the tag stage with
no effect, and the write enters at the next free slot. Below the tracker the
model keeps one DRAM image and one parent word per check line.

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
   * - ``pipeline_warm``
     - 2
     - 3 (4)
     - 3
     - 1
     - 0

All four runs have one set, two tracker entries with two waiting requests
each and one writeback line. ``pipeline_warm`` starts with check lines 0 and
1 cached clean in the two ways (constant ``WARM``), so that its three
requests reach a hit in one way beside a drop of the other, which a run from
an empty cache needs more requests for. The model leaves out L2, DRAM order (covered by
the protocol model), the flush, dirty-line parity errors, correctable tag
errors (which rewrite the same tag), back-pressure from east with the
data-command credit that the front end and the head wait for, and the
check-word table. A scrub read may be due in any cycle, without the quiet
period of an unforced one, and a write's second beat is never later than the
next free head slot. The scrub is limited to its own run because it multiplied
the first run's states by four and its time past the limit.

Results
-------

The runs below are one ``murphi/run.sh`` run of the pipeline that keeps a hit
in another way past a drop (run *Hits beside a drop*), on the work tree with
Rumur 2025.02.02 and ``MODEL_THREADS=6``, on the shared 15-core build machine
beside other jobs. It took 23 minutes and ended with 41 passed and 0 failed,
the designs and every rule removal included. The change moved the states of
the one-way and cold runs by less than half a percent (``pipeline`` 238,531 in
run *Hits ahead of replays*). Times depend on the machine's load, and earlier
runs took up to three times longer under heavy load. The lock runs are described
in *Victim-lock revision* below, and the runs with a free lock control bit in
*Lock control bit (metal revision)*.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``protocol``
     - no error
     - 4,551,557
     - 71
   * - ``pipeline``
     - no error
     - 239,039
     - 30
   * - ``pipeline_2way``
     - no error
     - 145,631
     - 28
   * - ``pipeline_scrub``
     - no error
     - 86,402
     - 23
   * - ``pipeline_warm``
     - no error
     - 231,932
     - 53
   * - ``protocol_lock``
     - no error
     - 10,437,508
     - 242
   * - ``pipeline_lock``
     - no error
     - 308,939
     - 122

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
the head, unless it hits another way of the set, whose line the drop leaves
alone (a request for the dropped line finds no hit and replays).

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
``VARIANT`` constant) and requires the checker to fail with the message given.
With several threads the first counterexample found can differ between runs,
so a few removals accept more than one message. This is the project's check
that the models can fail, and it shows which rules the design needs. Removing
the set-busy stall alone, the seeded bug that was tried first, was not caught:
the models passed (protocol 4,902,627 states, pipeline 161,930 states),
because the writeback-buffer address compare covers every case. Removing the
compare alone also passes (4,551,557 and 154,674 states). Removing both fails
at once, so either stall holds the rule at these sizes, and the compare is the
one that survives the victim-lock change.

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
     - parent-line or root return that no fetch expects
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
     - drop replays the request in the head unless it hits another way (M3)
     - completed out of acceptance order
   * - pipeline 9
     - pipeline command first in a cycle with an apply (M4)
     - data other than the last write before it
   * - pipeline 10
     - replays of one check line return in acceptance order (M7)
     - completed out of acceptance order
   * - pipeline 11
     - empty head in a fill's cycle 4
     - one owner of each check line
   * - pipeline 12
     - no tag repair by a set-match replay (M2)
     - holds the latest check words, or a later data check
   * - pipeline 17
     - a front-end request for the check line of an older replaying request replays behind it
     - completed out of acceptance order, or a later data check
   * - ``pipeline_warm`` 18
     - a request in the tag stage at a drop goes on only if it hits another way than the dropped one
     - completed out of acceptance order, or a later data check
   * - ``pipeline_replay_2``
     - the replay queue's third entry (two entries)
     - replay buffer overflow

Rules for the specification
---------------------------

The models hold with the specification plus these rules:

#. A drop in cycle 4 replays the younger request in the tag stage and the
   request in the head, when they are in the same set (M3), unless the
   request hits another way of the set.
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
#. The front end's request goes to the head ahead of the replays. One whose
   check line is that of an older request in the replay queue, or sent back
   in its head cycle, replays behind it, and the queue needs three entries.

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

Victim-lock revision
--------------------

In the ECO revision each writeback-buffer entry keeps the L1 way that its line
left, and a miss into a set with a line being written back allocates any way
that is neither reserved nor locked (see the specification, section *Victim
lock (ECO revision)*). Both models carry the revision as a variant, selected
by the constant ``LOCK``, which ``murphi/run.sh`` sets with sed as it sets the
sizes. With ``LOCK`` at 0 the models are the base design, and the base runs
give the same state counts as before the variant was added.

What the lock runs model
~~~~~~~~~~~~~~~~~~~~~~~~

The set stall is gone, so hits, attaches and allocations go on in a set while
one of its lines is being written back. The writeback-buffer compare still
replays a request for the line that is in the buffer. An allocation takes a
way that is neither reserved nor locked, an invalid one first, and replays
when there is none. A locked way can still be hit, written and dropped for a
parity error.

In ``protocol_lock`` set 0 has two ways and holds all three check lines. Two
check lines of one set never share a parent line, so each has a parent of its
own, and the three parents share the single L2 way. The writeback buffer has
two lines, so two evictions from one set can wait in it together. The fill
writes the victim's way into the entry as it moves the victim there, and the
lock lasts until the entry is freed after the check-line write and the parent
update.

In ``pipeline_lock`` the ways held by captured writeback-buffer entries are
read in the head cycle with the other address checks and registered with the
operation, and victim select in the tag stage skips them as it skips reserved
ways. The fill writes the way into the entry with the victim's row in cycle 3.

.. list-table::
   :header-rows: 1

   * - Run
     - L1 ways
     - Check lines
     - Requests
     - Writeback lines
     - Drops or tag repairs
   * - ``protocol_lock``
     - 2
     - 3 (one set)
     - 4
     - 2
     - 1
   * - ``pipeline_lock``
     - 2
     - 3 (4 data lines)
     - 3
     - 1
     - 1

Both lock runs start with check lines 0 and 1 cached clean in ways 0 and 1
(constant ``WARM``), which agrees with the all-zero DRAM of the start state.
From an empty cache the protocol model needs all four requests to reach a miss
that must pass over a locked way, and it grew to more than 25 million states
and past the time limit.

The lock runs add these checks to the base ones:

* invariant "no miss takes a way whose line is being written back": while an
  entry is valid, the way that its line left is reserved by no miss, apart from
  the fill that evicted the line, up to that fill's cycle 4. The way is taken
  from a reference copy made at the eviction, not from the entry's own field,
  so a field that records the wrong way fails too.
* invariant "one L1 way for each check line" (protocol model).
* covers: a miss reserves a way beside a locked way, a locked way left invalid
  by a drop, a request two cycles behind an evicting fill, every way locked or
  reserved and a hit to a locked way (pipeline model), and two lines of one
  set in the writeback buffer (protocol model).

What the writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Victim select is free among the ways that are neither reserved nor locked,
  after the invalid ones. This stands for every PLRU state, including the
  PLRU pointing at the locked way, which a test has to steer it to. The base
  runs keep their own victim order.
* The lock lasts exactly as long as the entry is valid. The RTL frees an
  entry (``wb_pop``) only after its parent word is in L2. An update that finds
  its parent in L2 is answered in the cycle after its word is written, and a
  writeback that fetched its parent merges the word into the verified line and
  is freed on the answer to the install, which is retried while the install
  is refused. The only other exit is an uncorrectable parent line, where the
  update is dropped and counted in ``PL_UE`` and ``LOST``, so no update is
  left pending. The way therefore needs no lock of its own past the entry.
* An entry locks nothing between its allocation in the fill's tag stage and
  the capture of its way. In the RTL the field still holds the way of the
  entry's previous line then, which can only hold a way back. The only lookup
  that falls in that window is that of a request two cycles behind the fill,
  whose tag stage meets the fill's cycle 4 and is replayed by the set match.
  The pipeline model writes the way in cycle 3 and the RTL in cycle 4. No
  lookup can tell them apart, because the head is empty in a fill's cycle 4.
* The base models hold every request of a busy set, hits included, while the
  base RTL only keeps a miss from allocating (``lk_wb_set`` in
  ``lk_alloc_ok``). Holding hits only removes interleavings, but it means the
  base runs never see a hit in a set with a writeback pending. The lock runs
  do.

What the lock runs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sets have two ways, not four. The runs reach one locked way beside a reserved
or a valid way, and in ``pipeline_lock`` every way locked or reserved. Because
the writeback buffer has two lines, at most two ways of a set are ever locked
in the design, so a set with three or four ways held is always one with some
of them reserved. ``pipeline_lock`` has one writeback line, where a second
dirty eviction from the set replays until the first has finished. Two
evictions of one set in the buffer at once are reached in ``protocol_lock``
only. ``protocol_lock`` has no parent line shared by two check lines, which
the base run covers. The flush, the resets and everything the base runs leave
out are left out here too. With no request taken during a flush, and with
every lock cleared by a clk reset, neither interacts with the lock.

Results and removals
~~~~~~~~~~~~~~~~~~~~

Both lock runs pass (see Results), so no counterexample was found in the
revision itself. ``protocol_lock`` is the longest run, at 253 s, of which the
proof of the liveness property after the search takes about 150 s on one
thread. Should it pass the time limit on a loaded machine, the cut is three
requests and one writeback line (451,691 states, 6 s), which loses the two
evictions of one set in the buffer.

Removing the writeback-buffer compare now fails on its own, where the base
design's set stall hid it (see Rule removals). Each removal below fails
within 8 s at the lock runs' sizes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Run
     - Rule removed
     - Fails with
   * - ``protocol_lock_v2``, ``pipeline_lock_v2``
     - writeback-buffer line-address compare (VL-1)
     - one ... owner of each check line
   * - ``protocol_lock_v12``, ``pipeline_lock_v13``
     - locked ways skipped by victim select (VL-2)
     - no miss takes a way whose line is being written back
   * - ``protocol_lock_v13``, ``pipeline_lock_v14``
     - the entry's way field, written as way 0 (VL-3, ECO-1)
     - no miss takes a way whose line is being written back

Cases for the victim lock
~~~~~~~~~~~~~~~~~~~~~~~~~

The counterexamples of the removals above are directed tests of the
testbench's lock run. They use the addresses of *Cases for the testbench*.
Reading A0 and B1 to B3 fills ways 0 to 3 of set 0 in that order. The
parent lines of A0 and B1 have then left L2 set 0, which has two ways, so a
later writeback of A0 or B1 fetches its parent, and its parent update waits
for a DRAM round trip. The bench reaches nothing inside the block, so it
checks the victim choice by the commands and data at the ports. In every
case, each read returns the data of the last write to its line with status
``2'b00``, ``CL_UE`` and ``LOST`` stay 0, and no request waits longer than the
test's timeout.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Sequence and timing
     - Expected
   * - VL-1
     - Read A0 and B1 to B3, write A0, then read B1, B2 and B3 (hits, so the PLRU points at way 0). Read B4, whose fill moves A0 into the writeback buffer and locks way 0. Read A0, with its arrival swept so that its head cycle is 2, 3 and 4 cycles after the head cycle of B4's fill, and then at every cadence slot up to the cycle after A0's parent update is written into L2. In the models the failing read is the first one after the fill's cycle 4.
     - A0's check-line write appears on ``sch_`` before its next check-line read, with exactly one check-line read of A0 after the write, and A0 returns the written data
   * - VL-2
     - As VL-1 up to the hits on B1 to B3. Arm ``INJECT`` for L1 parity bit 0, then read B4 + 0x40, whose fill into way 0 carries the flip and locks way 0 for A0. Read B4 (a hit in way 0 that finds the parity error in word 0, drops the clean line and replays) while A0's parent update is pending, then read B1, B2 and B3 once each.
     - the refetch of B4 does not take the invalid, locked way 0, so it evicts one of B1 to B3: at least one of the three later reads misses, and the first check-line read among them on ``sch_`` is of the line in the way that B4 took. ``PARITY`` counts one drop. Without the lock none of them misses.
   * - VL-3
     - Arm ``INJECT`` for L1 parity bit 0, read A0 + 0x40 (A0's fill into way 0 carries the flip in word 0), read B1 to B3, write B1, then read A0 + 0x40, B2 and B3 (hits, so the PLRU points at way 1). Read B4, whose fill moves B1 into the writeback buffer and locks way 1. Read A0 (a hit in way 0 that finds the error, drops the clean line and replays) while B1's parent update is pending, then read B2, B3 and B4.
     - the refetch of A0 takes the invalid way 0, which is not locked, so B2, B3 and B4 stay cached and their reads hit with no check-line read on ``sch_``. ``PARITY`` counts one drop. A field that recorded way 0 would lock way 0 and evict one of them.

Lock control bit (metal revision)
---------------------------------

The metal revision adds ``CTRL.lock`` to the victim-lock revision (see the
specification, section *Metal revision*). With the bit at 1 the lock works as
before. With it at 0 the set stall comes back into the allocation condition,
``lk_alloc_ok_q <= alloc_ok & (lock | !lk_wb_set)``, and the reserved mask
still holds the locked ways. The bit may change in any cycle, in either
direction, and may reach the tracker through a register stage. Both models
carry the bit as a variant of the lock runs, selected by the constant
``LOCK_FREE``. With ``LOCK_FREE`` at 0 the lock and base runs give the same
state counts as before.

What the free-bit runs model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit is not a state of the models but an input of every lookup, chosen
afresh each time. In ``pipeline_lock_free`` the clock rule gives the value
that a request in the head sees, and the lookup registers the rule in force
with the operation, as the RTL registers ``lk_alloc_ok_q``. A miss looked up
with the bit at 0 while a line is in the writeback buffer replays in the tag
stage. Hits and attaches go on at either value, and victim select skips the
locked ways at either value. A register stage between ``CTRL`` and the
tracker only delays the sequence of values that the lookups see, and every
sequence is already one of the model's, so the stage needs nothing of its
own.

In ``protocol_lock_free`` the tag stage chooses the bit in the same way. A
miss held by the stall stays queued, so the stall only holds a step back, and
every state that the run reaches with the bit free is one that
``protocol_lock`` would reach at the same sizes. The protocol run therefore
adds the deadlock check with the bit held (below) and the covers, and the
pipeline run also reaches the stall's replays beside locked ways.

A free bit alone hides a deadlock, because the liveness check may always find
a run that sets the bit back to 1. The bit can therefore be held at 0 or at 1
for the rest of the run (rule "CTRL.lock held"). It is held only at a lookup
that the bit can change, that is a request in the head (pipeline) or queued
(protocol) while a line of its set is in the writeback buffer, because up to
such a lookup every run is the same whatever the bit. The liveness property
"every run can finish" is required of every state with the bit held, and a
state with the bit still free must reach a quiet state or such a lookup.
Together these mean that from every reachable state a run can finish with the
bit left at 0 from then on, and also with it left at 1.

The free-bit runs add these checks to the lock runs' ones, which all stay:

* covers: a miss held by the set stall, and a miss held by the stall while a
  miss allocated beside a line in the writeback buffer is in the set and that
  line is still there (both models). In the protocol model also the bit held
  at 0 with two lines of the set in the buffer.
* invariant "no miss takes a way whose line is being written back" now holds
  at both values of the bit.

.. list-table::
   :header-rows: 1

   * - Run
     - L1 ways
     - Check lines
     - Requests
     - Writeback lines
     - Drops or tag repairs
   * - ``protocol_lock_free``
     - 2
     - 3 (one set)
     - 3
     - 2
     - 1
   * - ``pipeline_lock_free``
     - 2
     - 3 (4 data lines)
     - 3
     - 1
     - 1

Both runs start with check lines 0 and 1 cached in ways 0 and 1, with line 0
dirty and its data equal to DRAM's (``WARM`` at 2). That saves the write that
makes a victim dirty, so three requests reach a miss allocated beside a locked
way and a miss held by the stall after it.

What the writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The stall holds back only the allocation, as ``lk_alloc_ok`` does in the
  RTL. The base runs hold every request of a busy set, which removes
  interleavings only, but the free-bit runs follow the RTL so that hits and
  attaches meet the stall.
* ``lk_wb_set`` counts an entry from its allocation in the fill's tag stage,
  before the line is captured and its way written, as ``w_valid`` does. A
  request looked up in that window is replayed by the set match anyway.
* The hold is a device of the check, not of the design, and it is made only
  where the bit matters, for the reason given above. Before the mended
  pipeline, holding it in any state gave 423,210 pipeline states instead of
  237,117, and about twice the time.
* In the pipeline model the bit shares the clock rule's victim parameter
  ``pick``, because the head and the tag stage never hold an operation in the
  same cycle. A parameter of its own doubled the rules, and with the liveness
  proof on one thread the run took 459 s instead of 210 s.

What the free-bit runs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs are cut from the lock runs' sizes to stay within the time limit at 4
threads. ``protocol_lock_free`` has three requests, not four. At four
requests its states would be up to twice ``protocol_lock``'s 10.4 million, and
``protocol_lock`` alone takes about five minutes. With three check lines in
one set, two lines in the buffer leave one line that a miss can take, and a
miss to it needs a second drop, so the protocol run reaches two lines of the
set in the buffer with the bit held at 0, but not a miss held while both are
there. ``pipeline_lock_free`` has one writeback line, as ``pipeline_lock``
has, so two entries of one set with the stall on are reached in the protocol
model only. Everything that the lock runs leave out is left out here too. A
clk reset sets the bit to 1 and empties the buffer, so it adds no state that
the runs lack.

Results, removals and cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both free-bit runs pass, so no counterexample was found with the bit as
specified. Ownership, data, order and the lock's invariant hold at either
value and across every change, and a run can finish with the bit left at 0 or
at 1 from any state. The figures below are from the run of run *Hits beside a
drop* (see Results). ``protocol_lock`` passed there in 242 s with 6 threads,
and in 271 s with 4 threads in run *Hits ahead of replays*, close to the 300 s
limit. In an earlier run with 4 threads
(load average about 4 to 7) it ran past the limit, and let run to the end it
passed with its 10,437,508 states in 305 s (293 s with Rumur's state packing
off), so it may need more threads or a cut. A cut to the free-bit runs' start
and three requests would keep two lines of one set in the buffer, at 571,574
states and 15 s, and its three removals still fail there. The run is left as
it is here.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Run
     - Result
     - States
     - Time (s)
   * - ``protocol_lock_free``
     - no error
     - 1,283,790
     - 27
   * - ``pipeline_lock_free``
     - no error
     - 349,354
     - 122
   * - ``protocol_lock_free_v14``
     - fails as expected
     - 26,284
     - 0
   * - ``protocol_lock_free_v15``
     - fails as expected
     - 1,093,511
     - 27
   * - ``pipeline_lock_free_v15``
     - fails as expected
     - 56,363
     - 3
   * - ``pipeline_lock_free_v16``
     - fails as expected
     - 311,498
     - 154

A liveness failure is found only after the whole proof, so the two removals
that break it take as long as their runs. ``murphi/run.sh`` takes a liveness
violation as a failure of the model, as it takes an error trace.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Run
     - Rule removed
     - Fails with
   * - ``protocol_lock_free_v14``, ``pipeline_lock_free_v15``
     - with the bit at 0, neither the set stall nor the locked ways in the reserved mask
     - no miss takes a way whose line is being written back
   * - ``protocol_lock_free_v15``, ``pipeline_lock_free_v16``
     - the stall term without ``lk_wb_set``, so that the bit at 0 holds back every allocation
     - every run can finish (liveness)

The first removal is the join that SP-1 rules out, where the bit at 0 turns
the lock off without putting the stall back. In both models it fails the same
way. Line 0 is dirty in way 0 and line 1 clean in way 1. A miss to line 2
takes way 0, and its fill moves line 0 into the buffer and locks way 0. A read
of line 2 hits in way 0, finds a parity error in cycle 4 and drops the clean
line. It is replayed, looked up with the bit at 0, and allocates way 0 while
line 0 still waits in the buffer. In the pipeline model that is 17 cycles from
the first request, with the drop in cycle 15 and the refetch looked up in
cycle 16. The fill enters the head one cycle after it is ready, as
``req_ready`` is still high in that cycle. The second removal fails in both
models with the bit held at 0 after a line has entered the buffer. The buffer
drains, and the next miss into the set, to line 0 in both traces, replays for
ever.

Each counterexample is a directed test of the metal revision's testbench, in
the terms of *Cases for the victim lock*. ``CTRL.lock`` is written with the
register interface and takes effect up to 8 cycles after ``reg_ack``, so a
write meant to be seen by a lookup is made at least 8 cycles before it, and a
sweep moves the write across that window.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Sequence and timing
     - Expected
   * - FL-1
     - As VL-2 up to the fill of B4 + 0x40, which carries the parity flip into way 0 and moves A0 into the writeback buffer. Write ``CTRL`` with bit 4 at 0, then read B4 (a hit in way 0 that finds the error, drops the clean line and replays) while A0's parent update is pending, then read B1, B2 and B3. Repeat with the ``CTRL`` write swept from 10 cycles before B4's arrival to 2 cycles after it, and once with bit 4 left at 1.
     - In each repetition the refetch of B4 either waits for the stall or passes over way 0. Either its check-line read appears on ``sch_`` only after A0's parent line and root word have returned, and B1 to B3 then hit, or (the write seen too late, and with the bit at 1) one of B1 to B3 misses as in VL-2. A check-line read of B4 before A0's parent has returned with B1 to B3 all hitting afterwards is the failure. ``PARITY`` counts one drop.
   * - FL-2
     - After reset, write ``CTRL`` with bit 4 at 0 and wait 8 cycles. Read A0 and B1 to B3, write A0, read B1, B2 and B3, then read B4, whose fill moves A0 into the buffer while A0's parent is fetched. Read B5 in the next cadence slot, then, after A0's parent update, write A0 and read B6.
     - B5's check-line read appears on ``sch_`` after A0's parent line and root word have returned, and every request is answered within the test's timeout. A0 then returns the written data on a later read. A join without ``lk_wb_set`` leaves B5 and every later miss replaying until the timeout.
