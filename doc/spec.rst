Laterite-MDC design specification
=================================

Laterite-MDC caches the ECC metadata of one LPDDR5X channel. Every 64-byte
data line in DRAM is protected by an 8-byte check word, eight (72,64) SEC-DED
codes, one for each 64-bit word. Eight check words make a 64-byte check line
(L1), eight L1 check words make a 64-byte parent line (L2), and eight parent
check words make a root line. Check and parent lines are cached on chip with
per-byte even parity, so a read that hits needs no extra DRAM access and a
cached line that goes bad is dropped and refetched from DRAM, where its parent
corrects it. Root lines are not cached.

The block is one flat level, ``mdc``, in ASAP7 at 1.0 GHz, with about 89,700
standard cells and 20 SRAM macros; its speed grade 1067 runs at 1066.7 MHz
(section *Speed grade 1067*). The grade's spare revision carries spare
cells for fixes in metal, and its metal revision adds a lock control made from
them (sections *Spare revision* and *Metal revision*). Ports, registers and the outcome of
colliding requests are in the *Laterite-MDC interface*. This document covers how the
block works inside, its floorplan and its clocking.

Address map
-----------

For a data byte address ``A``, the fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - data line
     - ``A[35:6]``
     - unit of a request
   * - check word within its check line
     - ``A[8:6]``
     - word of the L1 line
   * - L1 set
     - ``A[14:9]``
     - 64 sets, 4 ways
   * - L1 tag
     - ``A[35:15]``
     - 21 bits
   * - parent word within its parent line
     - ``A[11:9]``
     - word of the L2 line
   * - L2 set
     - ``A[17:12]``
     - 64 sets, 2 ways
   * - L2 tag
     - ``A[35:18]``
     - 18 bits
   * - root word within its root line
     - ``A[14:12]``
     -

Data lives where ``A[35:33]`` is not ``3'b111``. The top eighth of the space is
the metadata region, laid out by a fixed map so that every command east carries
a plain line address:

.. list-table::
   :header-rows: 1

   * - Line
     - Index
     - DRAM address of the line
   * - check line
     - ``L = A[35:9]``
     - ``36'hE_0000_0000 + 64 * L``
   * - parent line
     - ``P = A[35:12]``
     - ``36'hF_C000_0000 + 64 * P``
   * - root line
     - ``R = A[35:15]``
     - ``36'hF_F800_0000 + 64 * R``

Because data addresses stop below ``36'hE_0000_0000``, the three tables fit
the region with no overlap (check lines end below ``36'hF_C000_0000``, parent
lines below ``36'hF_F800_0000``, root lines below ``36'hF_FF00_0000``).

DRAM that is all zero is consistent at every level, because the zero word
encodes to a zero check byte. Software initialises memory that way, or by
writing through the block.

Codes
-----

The SEC-DED code is a Hsiao (72,64) code. Data bit ``i`` of a 64-bit word has
the 8-bit column ``h[i]``: ``h[0]`` to ``h[55]`` are the 56 byte values of
weight 3 in ascending order, and ``h[56]`` to ``h[63]`` are the eight smallest
byte values of weight 5 in ascending order. Check bit ``j`` is the XOR of the
data bits ``i`` whose column has bit ``j`` set. The syndrome is the stored
check byte XOR the recomputed one.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to ``h[i]``
     - single error in data bit ``i``, corrected by flipping it
   * - weight 1
     - single error in the check byte, data is good
   * - anything else
     - uncorrectable

Every column has odd weight, so the parity of a check byte equals the parity
of its 64 data bits. The front end uses this to predict the parity of a new
check word from the parity of the write data, independently of the encoders.

Byte ``k`` of a check word protects word ``k`` of its data line. Word ``j`` of
a check line is the check word of data line ``8L + j``, word ``j`` of a parent
line is the check word (SEC-DED of the eight 64-bit words) of check line
``8P + j``, and word ``j`` of a root line is the check word of parent line
``8R + j``.

Cached lines carry even parity per byte: parity bit ``i`` is the XOR of the
eight bits of byte ``i``, so a byte and its parity bit together have even
weight.

Tags carry a shortened SEC-DED code with six check bits, because a dirty line
lost to a tag upset would leave stale check words in DRAM that later
miscorrect new data. Tag bit ``i`` has the 6-bit column ``g[i]``: ``g[0]`` to
``g[19]`` are the 20 values of weight 3 in ascending order and ``g[20]`` is
``6'b011111``. The L1 tag uses ``g[0]`` to ``g[20]``, the L2 tag ``g[0]`` to
``g[17]``. Check bit ``j`` is the XOR of the tag bits whose column has bit
``j`` set, and the syndrome is read like the data code's.

Memories
--------

All macros are single-ported, have no write mask, and give read data in the
cycle after the read. Each sits behind a wrapper in ``rtl/lib``.

.. list-table::
   :header-rows: 1

   * - Array
     - Macro
     - Instances
     - Row
     - Contents
   * - L1 data
     - fakeram_256x128
     - ``u_l1.u_data0`` to ``u_data3``
     - ``set * 4 + way``
     - macro ``k``: bytes ``16k`` to ``16k+15`` of the check line (words ``2k``, ``2k+1``)
   * - L1 parity
     - fakeram_256x64
     - ``u_l1.u_parity``
     - ``set * 4 + way``
     - parity bit of each of the 64 bytes
   * - L1 tags
     - fakeram7_64x28
     - ``u_l1.u_tag0`` to ``u_tag3``
     - set
     - ``[20:0]`` tag, ``[26:21]`` tag check bits, ``[27]`` zero
   * - L2 data
     - fakeram7_128x64
     - ``u_l2.u_data0`` to ``u_data7``
     - ``set * 2 + way``
     - macro ``k``: parent word ``k``
   * - L2 parity
     - fakeram7_128x64
     - ``u_l2.u_parity``
     - ``set * 2 + way``
     - parity bit of each of the 64 bytes
   * - L2 tags
     - fakeram7_64x28
     - ``u_l2.u_tag0``, ``u_tag1``
     - set
     - ``[17:0]`` tag, ``[23:18]`` tag check bits, ``[27:24]`` zero

Each wrapper instance holds the macro as ``u_ram``. The kit's simulation models
of the two larger macros OR a write into the old row, and the fakeram7 macros
have no model, so the project has its own model of each type in ``macros/``, in
which a write replaces the row. Like the kit's, they drive X on the read port
in a cycle after one with ``ce_in`` low.

Valid and dirty bits and the replacement state are flip-flops: tree PLRU (3
bits a set) for L1 and one LRU bit a set for L2. A hit never writes a tag
macro, and tag macros are written only by fills.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_fe``
     - ``mdc_fe``
     - request and response registers, request queue, write-data encoders and write buffer, check-word table (48 entries), read-return correction
   * - ``u_l1``
     - ``mdc_l1``
     - head arbiter, tag stage, data array with read-modify-write merge and parity prediction, valid/dirty/PLRU
   * - ``u_l2``
     - ``mdc_l2``
     - L2 lookup, parent-word read, parent-word update with parity read-modify-write
   * - ``u_codec``
     - ``mdc_codec``
     - fill verification (eight decoders), re-encoding of victims (eight encoders), line registers
   * - ``u_trk``
     - ``mdc_trk``
     - miss and eviction tracker (``TRK_DEPTH`` entries), writeback buffer of two lines, ordering rules, flush
   * - ``u_east``
     - ``mdc_east``
     - command arbiter, write-data channel, read-return routing, scheduler and PHY pin registers
   * - ``u_reg``
     - ``mdc_reg``
     - register port, handshake crossing, registers and counters, error injection control
   * - ``u_scrub``
     - ``mdc_scrub``
     - background parity scrub of L1 and L2 rows
   * - ``u_clk``
     - ``mdc_clk``
     - root clock gates and reset synchronizers

``TRK_DEPTH`` is a parameter of ``mdc`` (6 to 12). It sets how many check-line
misses overlap and does not change hit throughput.

Request path
------------

The front end registers every request beat beside the pins. A read moves into
the request queue at once. A write waits for its second beat, then its check
word is computed by eight encoders, its predicted parity from the parity of
each data word, and its 64 bytes are held in one of four write-buffer slots
until the east unit takes its command. A read first reserves a check-word table
entry, and is held in the queue while none is free. Writes to the metadata
region are dropped here and counted. The queue offers one operation at a time
to the L1 head.

``req_ready`` is a registered output, high when the queue has room for two
more beats, so a beat taken while it was already committed high always has a
place. It is low during reset, the quiet period after a clk reset, and a
flush. A read taken in cycle 0 is offered to the head in cycle 1. A write whose
first beat is taken in cycle 0 is offered in cycle 1 too, and its check word is
completed in cycle 2 from the second beat's registers. If its second beat is
not taken at the end of cycle 1, the write is offered again in the cycle after
that beat is taken, with its check word computed then.

The ready inputs ``sch_cmd_ready`` and ``sch_wr_ready`` drive the load enables
of their output registers directly, so a command or beat can be offered in
every cycle, and ``req_valid``, ``req_write`` and ``req_last`` feed the
register of ``req_ready`` through a few gates, so that ``req_ready`` drops in the
cycle after a read is taken and a read never waits in the queue behind the
two-cycle cadence. ``reg_req`` feeds the registers of the request to ``clk`` and
of ``reg_ack`` through a gate each, so that ``reg_ack`` falls at the first edge
that samples ``reg_req`` low and a new request waits for the last acknowledge
to fall. ``req_valid`` and ``phy_rd_valid`` are also the load
enables of their channels' address, ID and data registers, so that an idle bus
costs no power behind its pins.
These are the only gates between a pin and its register. A pin that enables
up to 290 registers reaches them through a buffer tree, so these ports keep the
least slack of the port paths: ``sch_wr_ready`` has +15.6 ps at the slow corner
in the grade's sign-off, the least of the whole block (run *Hits ahead of
replays*).

Pipeline
--------

Every operation on the L1 arrays enters one pipeline at its head and passes the
tag stage: requests, fills with their victim read, evictions for a flush, and
scrub reads. Counting from the cycle in which a read is taken:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - pins
     - request taken and registered
   * - 1
     - head
     - operation chosen, set index presented to the four tag macros (a write enters here with its first beat)
   * - 2
     - tag
     - tags read, ways compared, tag syndromes checked, victim selected, hit, miss or replay decided and registered
   * - 3
     - data read
     - row presented to the word's data macro and to the parity macro (all five for a fill, victim read or scrub)
   * - 4
     - data write
     - word and parity selected, parity regenerated and compared, check word written to the check-word table; a write hit or fill writes its macros
   * - 5
     - east
     - check word ready; the read's command passes to the east unit, unless a parity error in a clean line dropped it, and is on ``sch_cmd_`` from the fifth edge after the one that took the request, so that a ready scheduler takes it at the sixth

The checks that need only the address (set matches with cycles 3 and 4, the
tracker's attach match, the writeback-buffer match, set-busy and reservations)
are made in the head cycle and registered, so the tag stage holds only the
tag read, the compares, the syndromes and victim select. State updates decided
in the tag stage (PLRU, dirty, reservations, tracker allocation) take effect at
the end of cycle 2 or from registers in cycle 3. The two-cycle cadence means
the next operation's head-cycle checks see them.

Operations enter the head at least two cycles apart, so each owns the data
read slot of its cycle 3 and the write slot of its cycle 4, and the next
operation's read follows the previous write with no bypass. A fill writes
its tag macro in its cycle 4, so the head stays empty in that cycle. A tag
repair does the same, unless a request from the front end arrives for that
cycle, since a request taken with ``req_ready`` high must find the head free.
The repair's tag write then moves to cycle 5, while the request is in the tag
stage and the head is empty anyway. A request in the repair's own set has
read the old tag, so it is cancelled and replays. A read hit's
check word is in the table in cycle 4, within the five cycles of the
requirements.

A write enters the head in the cycle its first beat is in the pin registers,
which is its cycle 1, so that it takes the same head slot as a read taken in
the cycle of its first beat. Its second beat is in the pin registers in
cycle 2, where the tag stage completes the check word from it. The front end
offers a write this way only while ``req_ready`` lets its second beat be
taken at once. If that beat still does not come, the tag stage lets the write
pass with no effect, and the front end offers it again with its second beat.

A request is taken only when it can enter the head in the next cycle. The
front end holds nothing in its queue when it raises ``req_ready``, and lowers
it for the cycle after a read, or a write's second beat that did not enter
with the first, is taken, so requests come at the head's rate. Stalls cost
acceptance instead of latency.

The head takes, in this order: the front end's request, a tracker operation
(fill, or eviction for a flush), a replayed operation, a scrub read that has
waited 4,096 cycles, then any other scrub read once no request has been
offered for four cycles. A tracker operation and a scrub read start only in a
cycle in which ``req_ready`` is low, because a request taken at the end of a
cycle with ``req_ready`` high must find the head free in the next. The front
end lowers ``req_ready`` while one of them or a replay waits, and in the
cycle after a fill or eviction enters the head, so that the next request
meets it past its cycle 4 and is not replayed by its set. A fill that is ready
therefore takes the head within four cycles, and never starves behind a
stream of hits.

The tag stage replays an operation (sends it back to the head through the
replay queue) when its set matches a fill, eviction, tag repair or
scrub read in cycles 3 or 4, when it misses and can neither allocate nor
attach, when its check line has a writeback or parent update pending, and when
a valid way of its set has a nonzero tag syndrome. In the last case the
operation becomes a tag repair in its cycles 3 and 4: the way's tag is
rewritten corrected, or the way is invalidated when the error is
uncorrectable. A hit behind a hit in the
same set is not replayed, because a hit changes no tag or valid bit and its
dirty and PLRU bits are flip-flops updated in the tag stage.

A clean line whose parity fails in cycle 4 (for a read, a write hit or a scrub
read) is dropped in cycle 5. The next operation of its set, at most two cycles
younger because of the two-cycle cadence, is then in the tag stage or in cycle
3, and it read the set's valid and dirty bits at the head before the drop. If
it is a request that hit another way of the set, its hit still holds, so it
goes on, and the dropped way is cleared from the bits that it carries down.
Any other operation of the set is cancelled in cycle 3 and replays. That
includes a request for the dropped check line, which stays behind the read
that dropped it. For example, with check lines X and Y cached in one set, a
read R1 of Y that finds a parity error drops Y in its cycle 5. A read R2 of X
taken two or three cycles after R1 is in cycle 3 or in the tag stage at that
point and goes on, and a read R3 of X taken right behind R2 finds no replay
of its check line, so both have their check words in the table in cycle 4.

Replays wait in a queue of three entries. The front end lowers
``req_ready`` while a replay waits, but a request taken in the cycle in which
an older one is sent back was taken before that could be known. It goes to
the head ahead of the replays, so that a read hit's check word is in the
table by cycle 4 behind any replay of another check line. The RTL's
assertion on the table write judges every read hit except reads that were in
flight when their check line was dropped and reads that read a tag error in
their set. A read that found its check line absent in a tag stage is no hit
and is not judged either, even if it hits when it comes back.
Requests to one check line still complete in order of acceptance. The head
compares the front end's request with the check lines of the requests in the
replay queue and of those sent back in its own cycle, and a match cancels the
request in the tag stage, so that it replays behind the older one. Each
request also gets a sequence number when the head takes it from the front
end. An entry of the queue waits while an older entry for its check line is
in it, and the entries that may go re-enter in turn, so that a miss that
keeps replaying (the tracker full, say) holds up no request for another check
line. A read that drops its line replays itself, ahead of any younger
operation of its set that the drop cancelled.

The compare would hold back a read that hits only if a request for the same
check line, taken just before it, were sent back while that line stays cached
and the hit holds. A drop sends back no such request, and a tag repair sends
back only requests that read the bad tag themselves. A simulation assertion
flags any read that the compare holds back although it hits.

The queue never holds more than three requests, because the front end takes
none while a replay waits and at most three that it took can be past the
head or in it when the first is sent back: a read that drops its line in
cycle 5, the younger operation of its set in cycle 3, and the request at the
head. A request that misses and finds the tracker full keeps replaying, and
``req_ready`` stays low for as long as that lasts.

The data-command queue holds eight commands. The front end takes no request
while it holds more than two, and the head takes an operation while it holds
five or fewer, which leaves room for the three operations that can be past
the head. A request taken therefore never waits at the head for the queue,
however long the scheduler holds commands back.

A replaying request keeps ``req_ready`` low, so a request that cannot attach,
finds the tracker full or finds its set busy stalls the request channel, as
the plan intends. This limits miss throughput only. The requests already taken
are not held up.

A write hit reads its word's data macro and the parity macro in cycle 3 and
writes both in cycle 4. The merge keeps the other word of the 128-bit row and
the other 56 parity bits. The kept word's bytes are first checked against
their old parity; a mismatch there is a parity error in the cached line
(handled as in the Errors table, so a clean line is dropped and the write
replays). The stored parity of the new word is the prediction from the front
end, and the parity regenerated from the new word is compared with it. A
mismatch there is counted in ``MERGE``, and the merged row is still written. A
write hit sets the line's dirty bit.

Misses and fills
----------------

A request whose check line misses allocates a tracker entry, or attaches to
the entry that already holds its check line. Once an entry has applied its
waiting requests (step 4 below), a new request for its check line is replayed
until the fill has passed cycle 4, and then hits. An entry keeps up to four waiting
requests in order of acceptance. A write that would attach behind a waiting
read of the same data line is replayed until that read's command has gone
east. At allocation the victim way is chosen and reserved: the lowest-numbered
invalid way that is not reserved, otherwise the way the PLRU tree points at,
taking the other pair or way where the tree meets one with no way available,
and never a reserved way. When all four ways of the set are reserved the
request is replayed. Hits and fills move the L1 PLRU, and every L2 lookup or
parent update that hits, and every install that writes its line, moves the L2
LRU bit.

A tracker entry then:

#. looks up the parent word in L2; on an L2 miss it reads the parent line and
   its root line, verifies the parent line against the root word (correcting
   single errors), and installs it in L2. There is one fetch at a time for
   each parent line, matched by address, and a second miss under the same
   parent waits for it. The parent line's beats are kept from the cycle its
   read is taken, so they may come back before or after the root line's. The
   L2 way is chosen at install (an empty way, otherwise the LRU way, never a
   pinned one), and a line already in L2 is never installed again,
#. issues the check-line read east (``sch_cmd_id = {1, tag}``) once the parent
   word is on chip, so a miss that also misses L2 takes two round trips,
#. verifies the returned check line against the parent word with the codec's
   eight decoders, correcting single errors,
#. applies the waiting requests in order of acceptance: each write merges its
   check word into the line image, and each read takes the check word as the
   line stands at that point, which goes to the check-word table, after which
   the read's command is queued east,
#. enters the head as a fill. In the tag stage the victim's dirty bit is read
   afresh; a dirty victim's row is read in cycle 3 into the writeback buffer
   (the fill replays while the buffer is full). In cycle 4 the fill writes all
   five data macros, the victim way's tag macro, and sets valid, dirty (if a
   write was applied) and the PLRU.

A data write command goes east in pipeline order at cycle 5 whether it hit or
missed, since its data is already held. Only reads wait for a check word.

A check line whose verification finds an uncorrectable word is not installed,
and its reserved way is released. Its waiting reads are queued east with
status ``2'b10`` in their table entry, its waiting writes lose their check word
(their data still goes to DRAM), and ``CL_UE`` counts the words. An
uncorrectable parent line likewise is not installed, and the child fill that
needed it is treated as uncorrectable. Its check line is not read, and only
the parent line's words are counted (``PL_UE``, and ``PL_CE`` for its
corrected words). A dirty L1 writeback whose parent line is uncorrectable
still writes the check line to DRAM, but its parent update is dropped and
counted in ``PL_UE`` and ``LOST``.

The block has no write path into the metadata region, so an uncorrectable
metadata line stays so in DRAM, and the data lines under it keep reading with
status ``2'b10``. Recovery is a reinitialisation of the channel's memory, as
the integration notes describe. This is a known limit of the design.

Evictions and writebacks
------------------------

A dirty L1 victim is read into the writeback buffer (two lines) with its
parity, which is checked. The codec re-encodes its 512 bits into the parent
word, the line is written to DRAM as a check line, and the parent word is
written into L2 (a write of its word macro and a read-modify-write of the
parity macro). When the parent line is not in L2 it is fetched and verified
first. A dirty L2 victim is written to DRAM with its root word, a masked
8-byte write into the root line.

.. list-table::
   :header-rows: 1

   * - Rule
     - Hazard it prevents
     - How it is held
   * - no parent is evicted while a child update is pending
     - a re-encoded word is lost
     - L2 victim select skips lines with a pending parent update
   * - no data read goes east before its check word is on chip
     - data returns with nothing to check it against
     - reads are queued east only after the table write
   * - a check line is not refetched while its writeback or parent update is pending
     - the fill is verified against a stale parent
     - each miss compares its check-line address with the writeback buffer and stalls on a match, and in the base revision a set with an eviction or parent update in flight stalls
   * - requests to one check line complete in order of acceptance
     - a read sees a write's old check word
     - waiting requests are applied in order; replays keep order

The set stall is the base revision's. The address compare is kept apart from
it so that it survives the victim lock of the ECO revision, which narrows the
set stall to the locked ways (section *Victim lock (ECO revision)*).

Victim lock (ECO revision)
--------------------------

The block has two revisions. The base revision is the signed-off design as
the sections above describe it. The ECO revision changes one rule, the set
stall of the writeback buffer, and everything else holds for both.

In the base revision a miss may not allocate in a set while a line of that
set is in the writeback buffer. The head-cycle lookup registers
``lk_alloc_ok`` low when the looked-up set matches a valid entry
(``lk_wb_set``), and the request replays until the entry is freed. The ECO
revision narrows this stall to ways. Each entry keeps the way that its line
left in ``w_way``, which is written with the entry's line address
(``w_line``) when the entry is allocated, in the fill's cycle 3, and means
something only while the entry is valid. In the head
cycle, the ways of the valid entries whose set matches the looked-up set are
ORed into the reserved-way mask that is registered for the tag stage
(``lk_reserved_q``), and ``lk_wb_set`` leaves the allocation condition
(``lk_alloc_ok_q``). Victim select does not change. It takes an invalid way
first, then the PLRU way, never a reserved one, and replays the request when
no way is left. A locked way is therefore never chosen, and a set stalls only
when all four of its ways are locked or reserved. The buffer holds two lines,
so at most two ways of a set are locked at a time.

For example, way 2 of set S holds the dirty line V, and a miss to line A
reserves way 2 as its victim. In cycle 4 of A's fill, A is written into way 2
and V's entry captures V with way 2. From then on way 2 holds A, and until V's
entry is freed a later miss into S can take ways 0, 1 and 3 but not way 2. A
itself can be hit and written like any line. If A is dropped for a parity
error, way 2 is left invalid but stays locked, so the refetch of A goes to
another way.

The lock does not protect V, which has already left the way. V is protected
by its reservation up to the fill's cycle 4, while it is still in its way,
and by the line-address compare with the writeback buffer (``lk_wb_line``)
after that, which replays every request for V until V's entry is freed. An
entry is freed only after its parent word has been written into L2, or
dropped for an uncorrectable parent line (``PL_UE``), so no parent update of
V is pending once the lock is gone. The lock changes only which way a later
miss may take, so a test sees it only when the PLRU is steered to the locked
way.

The lock is read in the head cycle with the other address checks, and joins
a mask that is already registered at the end of that cycle for victim select
in the tag stage. The tag stage gains no logic, its path stays within the
800 ps budget, and hit throughput is unchanged. A fill in the same set two
cycles ahead captures its victim at the end of its cycle 4, after the
lookup of the operation behind it. That operation's tag stage falls in the
fill's cycle 4, so it is replayed by the set match with cycles 3 and 4 and
looks up again. ``w_way`` is written in the same cycle as ``w_valid`` rises,
so a valid entry never shows the way of its previous line.

The ECO adds four flip-flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Scan
   * - ``u_trk.w_way[0]``
     - 2
     - tracker group's gated clock
     - clk chains
   * - ``u_trk.w_way[1]``
     - 2
     - tracker group's gated clock
     - clk chains

The capture already writes the entry's line register (``w_data``) on that
clock, so the group's enable needs no new term. A clk reset clears ``w_valid`` and with it every lock. A flush
starts its walk with the buffer empty and takes no request while it runs, so
the locks of its evictions hold back no miss.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Base revision
     - ECO revision
   * - miss into a set with a line in the writeback buffer
     - replayed until no line of the set is in the buffer
     - allocates a way that is neither reserved nor locked, and is replayed only while all four ways are locked or reserved
   * - request for a line in the writeback buffer
     - replayed until its entry is freed
     - same
   * - victim select
     - skips reserved ways
     - skips reserved and locked ways
   * - head-cycle lookup
     - ``lk_wb_set`` in ``lk_alloc_ok_q``
     - matching entries' ways in ``lk_reserved_q``
   * - L2 victim rule, fill replay while the buffer is full, flush, errors, resets
     - as described above
     - same

The protocol and pipeline models carry the lock as a variant and pass with
it. Removing the line-address compare from the variant fails at once, where
the base revision's set stall hid it, so the compare is what keeps V from
being refetched (*Protocol and pipeline models*, section *Victim-lock
revision*).

Flush
-----

A flush first stops the front end from taking requests and waits until the
request queue, the pipeline, the write buffer, the tracker and the writeback
buffer are empty, so that every check word already on its way into L1 has
arrived. It then walks the L1 rows and sends each dirty line through the
pipeline as an eviction (victim read into the writeback buffer, re-encode,
check-line write and parent update), and walks the L2 rows and writes each
dirty line back with its root word. Lines stay valid and become clean. Last,
it waits for ``sch_wr_drained`` as seen through its pin register at least two
cycles after the last write beat was taken, because the scheduler clears it
only in the cycle after it takes a beat.

Errors
------

.. list-table::
   :header-rows: 1

   * - Where
     - Found by
     - Outcome
   * - DRAM data word, one bit
     - return decoders
     - corrected (when ``CTRL.correct``), status ``2'b01``, ``DATA_CE``
   * - DRAM data word, two bits
     - return decoders
     - status ``2'b10``, ``DATA_UE``
   * - check line in DRAM, one bit a word
     - fill verification
     - corrected, ``CL_CE``
   * - check line in DRAM, two bits in a word
     - fill verification
     - not installed, waiting reads get ``2'b10``, ``CL_UE``
   * - parent line or its root word, one bit
     - parent verification
     - corrected, ``PL_CE``
   * - parent line or root word, two bits
     - parent verification
     - not installed, child treated as uncorrectable, ``PL_UE``
   * - parity of a clean cached line
     - read hit, victim read or scrub
     - line dropped (valid cleared), the read replays and refetches it, ``PARITY``; a hit on another line of the set behind it goes on
   * - parity of a dirty cached line
     - read hit, victim read or scrub
     - a read of it goes east with table status ``2'b10``; ``PARITY`` and ``LOST`` at each detection; the line stays; a write hit is still merged
   * - parity of the parent word being updated
     - not checked by the parent update
     - the word is rewritten with its new value and parity; nothing is counted
   * - merge prediction
     - write hit or fill merge
     - ``MERGE``
   * - tag of a valid way, one bit
     - tag stage
     - tag rewritten corrected, the operation replays; ``TAG``
   * - tag of a valid way, two bits
     - tag stage
     - the way is invalidated, the operation replays; ``TAG``, and ``LOST`` if it was dirty

Parity and tag checking can be turned off with ``CTRL.parity``, and nothing is
then dropped, repaired or counted for them.

Correction at fill time does not depend on ``CTRL.correct``. A read whose
check word was lost returns the raw data with status ``2'b10`` on both beats
and is not counted in ``DATA_CE`` or ``DATA_UE``. An error in the check byte
itself, found on the return path, gives ``2'b01`` and counts in ``DATA_CE``.
A parity error in a parent word of a dirty L2 line makes the child fill
uncorrectable.

Error injection (``INJECT``) flips one bit of the next array write that
writes the macro holding the chosen bit, so every detection path above can be
driven from the ports except two. The merge prediction cannot, and neither
can a tag with two bits in error, because every tag write encodes its tag
afresh and an injection flips a single bit. DRAM errors are driven by the
testbench's DRAM model.

Scrub
-----

While ``CTRL.scrub`` is 1, the scrub unit reads one row every
``SCRUB_INTERVAL`` cycles (1,024 after reset), in the order of ``SCRUB_PTR``:
the 256 L1 rows, then the 128 L2 rows. An invalid row is skipped, with no
array access. An L1 row is read through the pipeline like any operation (all
five data macros and the parity macro); an L2 row through the L2 lookup port.
A parity error drops a clean line and is counted; a dirty one is counted as
lost and kept. Each step advances the pointer by one row, invalid rows included. The scrub
opens its clock gate only for its reads, so at idle it costs one row per
interval.

Check-word table
----------------

The table holds the check word, status and ``req_id`` of every outstanding
data read, from the read's entry into the queue until the second beat of its
response leaves. An entry is held for the round trip plus ten cycles (section *Sizes*). At one
read every two cycles, 48 entries sustain full rate for a round trip of up to
86 cycles. A return whose ID has no valid entry is
dropped.

The return path registers the PHY beat, corrects its four words with four
decoders using bytes 0-3 or 4-7 of the check word, and registers the result on
``rsp_``. A PHY beat taken at rising edge ``n`` of ``clk`` is on ``rsp_`` for
the requester to take at edge ``n + 3``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - port ``clk``
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - port ``cfg_clk``

The clk tree starts at a bank of root clock gates near the core centre, one a
group. Each group's enable is a register at its source that is 1 in every
cycle at whose end a register of its group may change, including the cycles of
reset. A missing term loses an update silently, so the terms are listed in
full below. The enables are only OR-ed beside the gate bank, with the inverse of
``CTRL.gate``, so they cross the block in one cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Enable
   * - request
     - request queue and write buffer, L1 pipeline, valid/dirty/PLRU, L1 macros
     - a beat in the request pin registers, the queue or write buffer not empty, an operation offered to or in the pipeline, a tracker or scrub operation waiting for the head, a write-buffer slot freed by east
   * - return
     - check-word table and return path (past the PHY pin registers)
     - a table entry reserved, a read being queued, a return beat in the pin registers, a table write next cycle
   * - tracker
     - tracker, codec, L2 and its macros
     - an operation in the head or tag stage, any tracker entry, writeback, L2 operation or metadata return busy, a flush
   * - east
     - east command and write-data queues
     - any command or beat queued or offered
   * - scrub
     - scrub row logic
     - a scrub read due, a scrub-pointer write
   * - free
     - pin registers, handshakes, enables, counters of the scrub interval, reset synchronizers, registers
     - never gated

Each domain has a reset synchronizer (asynchronous assertion, synchronous
release) whose last stage drives the units' synchronous reset, because
ASAP7's scan flip-flops have no asynchronous reset. The clk reset reaches the
units within four cycles of ``rst_n`` falling and lasts four cycles past its
release. The quiet period of 128
cycles then holds ``req_ready`` low, longer than any read's round trip that the
scheduler may still answer, and returns with IDs that are not outstanding are
dropped. Register accesses cross from ``cfg_clk`` to ``clk`` by a four-phase
request and acknowledge, each through a two-flop synchronizer, with the
address and data held stable by the protocol while the request is up. The
request to ``clk`` stays up until ``reg_ack`` rises, and ``reg_ack`` falls
once ``reg_req`` is low. The register port also takes ``rst_n`` through a
reset synchronizer of its own on ``cfg_clk``, which shows a clk reset to it
at once. While that is up, the port takes no acknowledge. An access whose
request is up across a clk reset is therefore carried out once more after
the reset and acknowledged only then, even when the clk side had carried it
out just before.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 100 MHz. Clock gates take
``scan_en`` on their test enable, and ``scan_mode`` holds every root gate
open. The reset synchronizers have no test bypass: with the reset pins held
high the domains leave reset two or four edges into the shift, and a bypass
mux would give the raw reset pins a path to the domains' flip-flops in
functional mode.

There are 16 scan chains. Chains 0 to 14 hold the clk flip-flops, balanced
within 5%, and chain 15 the cfg_clk flip-flops. Flip-flops are swapped to scan
flip-flops after the floorplan and stitched by location after a first global
placement. No chain ends on a synchronizer's first stage.

Unit connections
----------------

Signals between units (all on ``clk``; ``fe`` is the front end, ``core`` means
``u_l1`` and ``u_trk`` together):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``op_valid``, ``op_write``, ``op_meta``, ``op_line[29:0]``, ``op_id[5:0]``, ``op_slot[5:0]``, ``op_cw[63:0]``, ``op_cw_parity[7:0]``
     - fe
     - l1
     - operation offered to the head; ``op_slot`` is the table entry of a read or the write-buffer slot of a write; ``op_meta`` marks a read of the metadata region
   * - ``op_take``
     - l1
     - fe
     - the head took the operation
   * - ``cwt_wr_valid``, ``cwt_wr_slot[5:0]``, ``cwt_wr_cw[63:0]``, ``cwt_wr_status[1:0]``
     - l1
     - fe
     - table write from the pipeline (cycle 4)
   * - ``cwt_fill_valid``, ``cwt_fill_slot[5:0]``, ``cwt_fill_cw[63:0]``, ``cwt_fill_status[1:0]``
     - trk
     - fe
     - table write for a waiting read
   * - ``dcmd_valid``, ``dcmd_write``, ``dcmd_line[29:0]``, ``dcmd_id[5:0]``, ``dcmd_slot[1:0]``
     - core
     - east
     - data command; writes name their write-buffer slot
   * - ``dcmd_ready``
     - east
     - core, fe
     - east took the data command (and, for a write, copied its data, which frees the slot)
   * - ``wbuf_line[511:0]``
     - fe
     - east
     - data of the write-buffer slot named by ``dcmd_slot``
   * - ``mcmd_valid``, ``mcmd_write``, ``mcmd_line[29:0]``, ``mcmd_tag[5:0]``, ``mcmd_mask[63:0]``, ``mcmd_data[511:0]``
     - trk
     - east
     - metadata command; write data is copied when taken
   * - ``mcmd_ready``
     - east
     - trk
     - east took the metadata command
   * - ``dret_valid``, ``dret_last``, ``dret_id[5:0]``, ``dret_data[255:0]``
     - east
     - fe
     - data return beat
   * - ``mret_valid``, ``mret_last``, ``mret_tag[5:0]``, ``mret_data[255:0]``
     - east
     - trk
     - metadata return beat
   * - ``wr_drained``
     - east
     - trk
     - east has nothing queued and the scheduler has reported drained since east's last beat was taken
   * - ``ctrl_correct``, ``ctrl_parity``, ``ctrl_scrub``, ``ctrl_gate``, ``scrub_interval[15:0]``
     - reg
     - units
     - register fields
   * - ``ctrl_lock``
     - reg
     - trk
     - ``CTRL.lock``, metal revision only
   * - ``scrub_ptr_wr``, ``scrub_ptr_wdata[8:0]`` / ``scrub_ptr[8:0]``
     - reg / scrub
     - scrub / reg
     - scrub pointer write and read
   * - ``flush_start`` / ``flush_busy``
     - reg / trk
     - trk / reg
     - flush command and state
   * - ``inj_arm``, ``inj_target[2:0]``, ``inj_bit[8:0]`` / ``inj_applied``
     - reg / l1, l2
     - l1, l2 / reg
     - error injection
   * - ``cnt_*``
     - fe, l1, l2, trk, codec
     - reg
     - counter increments (a count per cycle, for example ``cnt_data_ce[2:0]``)
   * - ``quiet``
     - fe
     - reg
     - quiet period active
   * - ``en_req``, ``en_ret``, ``en_trk``, ``en_east``, ``en_scrub``
     - units
     - clk
     - clock-gate enables, registered at the source
   * - ``gclk_req``, ``gclk_ret``, ``gclk_trk``, ``gclk_east``, ``gclk_scrub``
     - clk
     - units
     - gated clocks
   * - ``rst_clk``, ``rst_cfg``
     - clk
     - units
     - synchronous resets of each domain, active high

These names are the RTL's. Signals inside the core (between ``u_l1``,
``u_trk``, ``u_l2``, ``u_codec`` and ``u_scrub``) are described in the modules.

Sizes
-----

The check-word table depth: a read taken at edge 0 has its command taken at
edge 6, its first beat back at edge ``6 + T`` for a round trip ``T``, its
second at ``7 + T``, and its response on ``rsp_`` for the requester at
``10 + T``. Its entry frees in time for a read taken at that edge, so each
read holds the table's credit for ``T + 10`` cycles, and at one read every
two cycles ``(T + 10) / 2`` entries are busy. 48 entries cover ``T`` up to 86.
A hit read's command passes the data-command queue when it is empty, which
keeps the loop at ``T + 10``; through the queue it would be one cycle longer
and cover only 85.

Write-buffer slots: a write holds its slot from its second beat until east
takes its command, at most about six cycles while the scheduler keeps up, so
four slots cover one write every two cycles with room for back-pressure.

Macro area is 10,097 um2 (four 16.72 x 84, one 16.72 x 42, nine 16.72 x 21.6
and six 14.63 x 6). The outline is fixed in the flow's settings, so that a
resynthesis or the ECO cannot move it. It was derived once from the netlist
that the closure work left (89,654 cells, 13,137.9 um2 of standard cells, run
*Register clean-up*). At 52% starting utilization the core holds
(13,137.9 + 10,097.2) / 0.52 = 44,683 um2. At 1.6:1 its height is
sqrt(44,683 / 1.6) = 167.1 um, which snaps to 166.32 um (77 steps of 2.16 um,
the common multiple of the row height and the M4 pitch), and its width is then
44,683 / 166.32 = 268.65 um. With a 2.16 um margin the die is 272.97 x 170.64 um
(46,580 um2), under the specification's limit of 47,500 um2. The floorplan
stops when a netlist fills that core to more than a point from 52%.

Planned size
------------

The block holds about 89,700 standard cells at ``TRK_DEPTH`` 6, the smallest
depth that the plan allows (the run *Tracker depth* gives the count at each
depth). The first estimate of 50,000 left out registers that the function
needs: each tracker entry holds its check line and parent word beside the
codec (about 580 flops an entry), the check-word table holds 48 words with
their IDs, and the front end holds four 64-byte write slots. The block has
about 20,500 registers. The planned size was corrected to this figure after
the first synthesis, and the size is not padded or cut to reach an estimate.

RTL freeze
----------

The RTL is frozen as of the run *RTL freeze*. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit.

Speed grade 1067
----------------

The speed grade 1067 is the next stepping of the block. It serves an
LPDDR5X-8533 channel on x32, which moves 34.13 GB/s: at one 64-byte request
every two cycles, ``clk`` must run at 1066.7 MHz, a period of 937.5 ps. The
grade has the ECO revision's function, victim lock included, and is
implemented again from synthesis at the new clock. It takes release 1.0's
place in the SoC, so its outline, ports, pin positions and pin order are the
base's, and its sign-off holds them frozen against the base's final layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.9375 ns in ``func``, 10 ns in ``shift``
     - port ``clk``
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - port ``cfg_clk``

Every other target stands as for release 1.0: the slow corner (SS, 0.63 V,
100 C) with 5% OCV for setup and the fast corner for hold, 30 ps of setup and
8 ps of hold uncertainty, scan shift at 100 MHz, an SLVT share of at most 28%,
idle power at most 15% of full load, IR drop at most 3% a rail, signals on M1
to M7, the check word of a hit within five cycles, and 16 scan chains.

Budgets at 937.5 ps
~~~~~~~~~~~~~~~~~~~

The port budgets stay in picoseconds, because what the neighbours take of the
cycle (a PHY's clock-to-output above all) does not shrink with this block's
clock. What is left inside the block shrinks by the 62.5 ps that the cycle
loses.

.. list-table::
   :header-rows: 1

   * - Budget
     - At 1.0 GHz
     - At 937.5 ps
     - How it follows
   * - west ports, ``req_`` and ``rsp_``, in and out
     - 400 ps outside
     - 400 ps outside, 507.5 ps inside
     - the requirements' figure; inside is the cycle less the budget and the setup uncertainty
   * - scheduler ports, ``sch_``
     - 450 ps outside
     - 450 ps outside, 457.5 ps inside
     - the same
   * - PHY return, ``phy_``
     - 500 ps outside
     - 500 ps outside, 407.5 ps inside
     - the same; ``phy_rd_valid`` fans out to the 256 return-data enables in that time
   * - register port, ``reg_``
     - 5 ns on ``cfg_clk``
     - unchanged
     - ``cfg_clk`` does not change
   * - tag stage, from the clock at the tag macro to the register's setup
     - 800 ps
     - 750 ps
     - 80% of the cycle, as at 1.0 GHz
   * - reset release and the two clock crossings (``set_max_delay``)
     - 1,000 ps
     - 937.5 ps
     - one ``clk`` period
   * - gate-to-leaf insertion of each clock gate
     - 300 ps
     - 300 ps
     - the requirements' figure; the gate enables still cross the block in one cycle after it
   * - check word of a hit
     - 5 cycles, 5 ns
     - 5 cycles, 4.69 ns
     - counted in cycles, so the RTL's assertion holds it unchanged
   * - check-word table
     - 48 entries for 86 cycles of round trip
     - 48 entries; the 80 ns round trip is 85.3 cycles, whose first beat comes back at the 86th edge, so all 48 are needed and none is spare
     - section *Sizes*
   * - hit throughput
     - 32.00 GB/s
     - 34.13 GB/s on hits, sequential lines and the sustained load
     - one 64-byte request every two cycles
   * - macro power at full load
     - as the requirements state
     - scaled by 16/15
     - dynamic power follows the clock

The starting utilization stays within one point of 52% in release 1.0's core
(268.65 x 166.32 um with 10,097.2 um2 of macros), so the synthesized standard
cells may take at most 13,584 um2. Area beyond that would need a new outline
from the SoC's floorplan; the utilization is not loosened.

What changes and why
~~~~~~~~~~~~~~~~~~~~

- **Constraints.** The functional and shift constraints take ``clk``'s period
  as a variable. The grade's own files set it to 937.5 ps and read the base's,
  so every port budget, exception and driver is the base's, and the reset and
  crossing bounds follow the period.
- **RTL.** None beyond the ECO's. The plan expected the ECO's lookup (the
  whole-line compare with the writeback buffer behind the head's line mux) to
  miss the new clock by about 39 ps, and foresaw RTL changes for it, for the
  two enable fan-outs and for the tag stage. Synthesis at the new clock and
  the layout closed every class without them (run *Speed grade 1067*, section
  Placement), so the grade's sources are the base's with the ECO's patch. Any
  later change would be a patch of its own, applied after the ECO's.
- **Pins.** The floorplan places every signal pin from release 1.0's pin table
  (``constraints/mdc_pins.tsv``, written from the base's final layout), so
  that no pin moves even where the netlist's order of ports would lead the pin
  placer elsewhere.
- **Tag stage.** The cycle's repairs do not see the stage's own budget, which
  is tighter than the cycle. After placement's repair and again before the
  routed repair, the combinational cells of every tag-stage path within a
  margin of 750 ps take the SLVT flavour, which shares their footprint, so
  nothing moves (``flow/tag_stage.tcl``). Without this the routed stage took
  758.7 ps; with it, 727.5 ps.
- **Everything else** (floorplan, macro placement, power grid, clock
  structure, scan architecture, Vt policy) is the base's, reused by query.

Spare revision
--------------

The grade is the block that the next stepping tapes out, so its database
carries spare cells. A fix found after the base masks are made can then be
wired from them in the metal and via layers alone. The spare revision (level
name ``mdc_1067_spare``, configuration ``signoff/mdc_1067_spare.toml``) is the
grade's sources and flow with the spare step switched on. Its function, ports
and registers are the grade's, it is checked against the grade's locked
limits, and its sign-off holds release 1.0's outline, ports, pins and pin order
frozen.

Spares are placed in clusters, each with the cells that a typical fix needs:
two scan flops, two NAND2, two NOR2 and two inverters, an AO22 that can serve
as a two-input mux, an XOR2, two buffers strong enough to repeat a long wire,
and its own tie-high and tie-low cells. The cells are RVT.
Base masks fix the threshold, so in each cluster within 22 um of a lookup or
tag-stage register one of the NAND2 and one of the inverters are SLVT, for a
fix on those paths. A cluster takes about 1.8 um2.

The clusters sit on a grid about 22 um apart over the standard-cell area, so a
logic cell in open rows is at most about 16 um (22 / sqrt(2)) from one. Each
grid point moves to the nearest spot in the rows with room for a cluster,
outside the L1 channels and the tag stage's reserved density, and a point with
no such spot within half a pitch, deep inside a macro, is dropped. The grid alone misses the two
L1 pin channels, 12 um wide and 84 um long between the facing L1 data macros,
which hold the merge logic and the hold buffers of the macro inputs. A cell at
the south end of a channel is about 41 um from the nearest grid cluster. Each
L1 channel therefore gets two or three clusters of its own, at about 14, 42 and
70 um up from the core's south edge, which brings every channel cell within
about 15 um of one. The L2 channels are 7 um wide and 21.6 um long, and the
grid rows beside them cover them. The plan comes to about 70 clusters and about
130 um2, about 1% of the grade's standard-cell area. As built there are 83
clusters (77 on the grid and 6 in the channels) with 1,162 cells and
147.7 um2, and the starting utilization is 52.46%, within the 53% limit
(13,584 um2 of standard cells, spares included; run *Spare revision and metal
ECO*).

The spare flip-flops are scan flops on the ungated ``clk`` branch with D tied
low. They are stitched into chains 0 to 14 like every other ``clk`` flop, and
the chains stay within 5% of each other. The clock tree builder takes them as
ordinary sinks, so a fix that uses one needs no change of the tree or the scan
order. They add 166 sinks and an estimated 0.3 mW of idle power. A spare
flop that stands in for a register on a gated clock needs a hold mux (an AO22)
on its D input. The logic spares are dont_touch, with their inputs tied to the
cluster's tie-low cell and their outputs open, so that no repair step sizes,
buffers or removes them. The tie-high cell has no net. Joining it in a metal
fix brings a cell into the netlist that was not there, which the sign-off
counts as an added cell, so a fix joins an input that must be 1 to its
partner input's net instead (an AO22 with A1 = A2 is A1 | B1 & B2), and the
tie-high cells are left unused (run *Spare revision and metal ECO*).

The spare step is a flow setting. It is off for the base, the ECO revision and
the grade, which rebuild as released. In the spare revision it runs after
global placement and before scan stitching. The clusters are placed by query
from the placed rows and the macro keep-outs, and detailed placement legalizes
them with the rest. The spare plan (count, mix, spacing and the channel
clusters) is fixed and signed off before any fix is designed, as it would be at
tape-out, and no spare in it is placed for a known change.

The spare-distance check is one of the project's own checks. For each spare
function it finds the worst distance from a logic cell to the nearest spare of
that function, measured in a straight line between cell centres, channels
included. It fails above 25 um.

Metal revision
--------------

The metal revision (level name ``mdc_1067_metal``, configuration
``signoff/mdc_1067_metal.toml``) proves the spares with one functional change
made in metal only. ``CTRL.lock`` (bit 4, reset 1) controls the victim lock.
With the bit at 1 the lock works as in the grade. With it at 0 the base
revision's set stall comes back, so a miss into a set with a line in the
writeback buffer waits until no line of the set is left there. The set match
with a valid buffer entry (``lk_wb_set``, the OR of the ``lk_locked`` bits)
re-enters the allocation condition of the head-cycle lookup as
``lk_alloc_ok_q <= alloc_ok & (lock | !lk_wb_set)``, where ``alloc_ok`` stands
for the grade's D input and ``lock`` for the bit as it reaches the tracker.

The reserved mask stays as the grade has it (``lk_set_ways | lk_locked``).
With the bit at 0 this is the base's behaviour at every port, because
``lk_locked`` is non-zero only when ``lk_wb_set`` is 1, and then
``lk_alloc_ok_q`` is 0 and victim select's choice is never used. So the change
is one term at one register's D input, which spares can make. Taking the
locked ways out of the reserved mask as well would need a cut inside the
lookup's synthesized cone, which spares cannot make.

.. list-table::
   :header-rows: 1

   * - Register
     - Grade and every earlier revision
     - Metal revision
   * - ``ID``
     - ``0x4D444301``
     - ``0x4D444302``
   * - ``CTRL`` after reset
     - ``0x0000000F``, with bit 4 reading 0 and ignoring writes
     - ``0x0000001F``

``w_way`` is still written at every allocation, whatever the bit, so the ways
of the buffer's entries are known whenever the lock is turned back on. The bit
may change in any cycle, in either direction, with entries in the buffer. A
``CTRL`` write may take effect up to 8 ``clk`` cycles after ``reg_ack``, so
the bit may reach the tracker through a register stage. Each lookup registers
the rule in force in its head cycle, and a miss looked up before a change
keeps the old rule. Turning the bit off can leave a set holding a line
allocated under the lock while the line that it replaced still waits in the
buffer, and two entries of one set in the buffer with the stall on. No earlier
revision reaches these states. They keep data and order because the line in
the buffer is protected by the line-address compare, which does not depend on
the bit, and the stall only holds allocations back. The message and pipeline
models get a variant in which the bit is a free input that may change in any
cycle, run for ownership, data, order and deadlock before the RTL patch is
written.

A clk reset sets the bit to 1 with the rest of ``CTRL`` and empties the
buffer. With the bit at its reset value the metal revision behaves exactly as
the grade, apart from the reads of ``CTRL`` and ``ID``.

The RTL and testbench changes are patches applied after the victim-lock ECO's,
to a copy, as for the ECO revision. The metal ECO is a script on the spare
revision's signed-off final database that only rewires spare cells. It finds
the nets to join by query, and by simulation where synthesis kept no name: the
``CTRL`` write enable and write data, the read-back mux, the D input of
``lk_alloc_ok_q``, a net carrying ``lk_wb_set`` or its terms, and the ``ID``
bits. The spares of the right function nearest each join are taken off their
tie nets and connected, and only the changed nets are routed. No cell is
added, removed, moved or resized, the fill stays, and the clock tree is
untouched, so only metal and via masks change. The configuration holds base
layers, clock tree, placement, ports, pins, pin order and outline frozen
against the spare revision's final database, with no exception, and allows no
cell added, removed, moved or resized. The final netlist is proved equal to
the patched RTL.

Setup and hold are met only by the choice of spares, spare buffers as
repeaters, and the routes. The budgets are read from the spare revision's
final layout, which is placed, clocked and repaired again, not from the
grade's. On the grade the lookup into ``lk_alloc_ok_q`` keeps +90.3 ps, about
one gate and 20 um of wire, and the tag stage 22.5 ps of its 750 ps (run
*Speed grade 1067*). The change adds nothing to the tag stage. The
allocation's term is the last logic of the lookup, so the stall joins it where
it has the most slack: where an AND cell drives the register's D input, the
stall's two gates (a NAND2 and an inverter, the nearest fast-flavour spares)
go in front of the AND input with the most setup slack, which gives the same
function as a join at the D input. The set match arrives earlier and takes the
nearest spares of its functions. If the spares
cannot close a path, that is a miss of the spare plan and is recorded with its
figure and cause. A second spare revision may then change the count, mix or
spacing over the whole block, never a spare placed for this change. After the
base masks are made, that second chance would not exist.
