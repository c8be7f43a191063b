Laterite-MDC interface
======================

This is what the rest of the memory controller sees of the metadata cache: its
ports, the transfers on them, its registers, and the outcome wherever requests
meet on one address or resource. The testbench is written from this document
and the *Laterite-MDC design specification*. Byte ``i`` of a 64-byte line
is bits ``8i+7:8i`` of the line, beat 0 carries bytes 0 to 31 and beat 1 bytes
32 to 63, and word ``k`` of a line is bytes ``8k`` to ``8k+7``.

Ports
-----

Every port name starts with its interface's prefix. All ports are synchronous
to the clock in the table and are registered right beside the pin. A few
inputs also reach a register through a gate or two: ``req_valid``,
``req_write`` and ``req_last`` that of ``req_ready``, the scheduler's ready
inputs the load enables of their output registers, and ``reg_req`` those of
the register handshake.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - block clock, 1.0 GHz in ``func`` (1066.7 MHz in the speed grade 1067), 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - channel reset, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - request beat offered
   * - ``req_ready``
     - out
     - 1
     - clk
     - request beat taken in this cycle if ``req_valid`` is high
   * - ``req_write``
     - in
     - 1
     - clk
     - 1 for both beats of a write, 0 for a read
   * - ``req_last``
     - in
     - 1
     - clk
     - last beat of the request (always 1 for a read)
   * - ``req_addr``
     - in
     - 36
     - clk
     - byte address, first beat only; bits 5:0 are ignored
   * - ``req_id``
     - in
     - 6
     - clk
     - request ID, first beat only
   * - ``req_data``
     - in
     - 256
     - clk
     - write data, bytes 0-31 on the first beat and 32-63 on the second
   * - ``rsp_valid``
     - out
     - 1
     - clk
     - response beat
   * - ``rsp_last``
     - out
     - 1
     - clk
     - second beat of a response
   * - ``rsp_id``
     - out
     - 6
     - clk
     - ID of the read being answered
   * - ``rsp_data``
     - out
     - 256
     - clk
     - corrected read data
   * - ``rsp_status``
     - out
     - 2
     - clk
     - status of the words in this beat (see below)
   * - ``sch_cmd_valid``
     - out
     - 1
     - clk
     - DRAM command offered
   * - ``sch_cmd_ready``
     - in
     - 1
     - clk
     - scheduler takes the command
   * - ``sch_cmd_write``
     - out
     - 1
     - clk
     - 1 for a write
   * - ``sch_cmd_addr``
     - out
     - 36
     - clk
     - line address, bits 5:0 zero
   * - ``sch_cmd_id``
     - out
     - 7
     - clk
     - ``{0, req_id}`` for data, ``{1, tag}`` for the block's own metadata traffic
   * - ``sch_wr_valid``
     - out
     - 1
     - clk
     - write data beat offered
   * - ``sch_wr_ready``
     - in
     - 1
     - clk
     - scheduler takes the beat
   * - ``sch_wr_last``
     - out
     - 1
     - clk
     - second beat of a write
   * - ``sch_wr_data``
     - out
     - 256
     - clk
     - write data beat
   * - ``sch_wr_mask``
     - out
     - 32
     - clk
     - byte enables of the beat, 1 writes the byte
   * - ``sch_wr_drained``
     - in
     - 1
     - clk
     - every write beat that the scheduler has taken has reached DRAM
   * - ``phy_rd_valid``
     - in
     - 1
     - clk
     - read return beat
   * - ``phy_rd_last``
     - in
     - 1
     - clk
     - second beat of a return
   * - ``phy_rd_id``
     - in
     - 7
     - clk
     - ID of the command being answered
   * - ``phy_rd_data``
     - in
     - 256
     - clk
     - raw DRAM data
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - register access request (four-phase)
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - register access done
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - cfg_clk
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional operation; holds every root clock gate open
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, tied low in the RTL and driven by the stitched chains

``scan_en`` and ``scan_mode`` must be 0 in functional operation.

Request channel
---------------

A beat is taken at a rising edge of ``clk`` where ``req_valid`` and
``req_ready`` are both high. The requester must hold a beat's fields until it
is taken. A read is one beat with ``req_write`` 0 and ``req_last`` 1. A write
is two beats with ``req_write`` 1, the first with ``req_last`` 0 and the
address and ID, the second with ``req_last`` 1. ``req_ready`` can be low
between the two beats of a write. The requester may also leave cycles with
``req_valid`` low between the two beats of a write. The data of a read beat
and the address and ID of a second write beat are ignored.

Writes are posted and get no response. A read gets one response of two beats.
Its ID must not be reused by another read until the second beat of its
response has been seen. Writes may reuse any ID.

The 36-bit address space has a metadata region at its top, where
``req_addr[35:33]`` is ``3'b111``. A write to the region is dropped and a read
of it is sent to DRAM but answered with zero data and status ``2'b11``. Both
are counted in ``ADDR_ERR``.

``req_ready`` is a registered output. A request is taken only when it can
enter the pipeline in the next cycle, so ``req_ready`` is low for the cycle
after a read is taken, and after a write's second beat where the write could
not start with its first. The two beats of a write can be taken on
consecutive cycles. Under hits the block takes one 64-byte request every two
cycles without a gap (32 GB/s), reads and writes mixed, as long as no fill,
tag repair, flush or scrub read needs the pipeline, the check-word table has a
free entry, and the scheduler takes commands and write beats when offered.
A read hit's command is taken by a ready scheduler at the sixth rising edge
of ``clk`` after the edge that took the read, and a cycle later for each
metadata command or earlier data command that the block offers ahead of it.

Response channel
----------------

There is no ``rsp_ready``, so the requester must have room for every read it
issues. A response is two beats on consecutive cycles, ``rsp_last`` on the
second, both with the read's ID. Responses to different reads can come in any
order and never interleave. ``rsp_status`` describes the four words of its
beat:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``2'b00``
     - no error found
   * - ``2'b01``
     - a single-bit error was found in at least one word (and corrected while ``CTRL.correct`` is 1)
   * - ``2'b10``
     - uncorrectable: a double-bit error in a word, or the line's check word was lost (an uncorrectable check line or a parity error in a dirty cached line)
   * - ``2'b11``
     - address in the metadata region, data is zero

A beat with a corrected word and an uncorrectable word reports ``2'b10``.
With ``CTRL.correct`` at 0 the data passes as DRAM returned it and the status
still reports what was found. ``DATA_CE`` and ``DATA_UE`` count what is found
whatever ``CTRL.correct``.

DRAM scheduler channel
----------------------

A command is taken where ``sch_cmd_valid`` and ``sch_cmd_ready`` are high, and
a write beat where ``sch_wr_valid`` and ``sch_wr_ready`` are high. Every write
command has exactly two write beats, ``sch_wr_last`` on the second. Write beats
come in the order of their commands, and the first beat of a write is never
offered before its command has been taken. The block holds both beats of a
write before it offers the command, so a write never waits for its data.

Data commands carry ``{1'b0, req_id}`` as ID and the request's line address.
The block's own metadata reads and writes carry ``{1'b1, tag}`` and an address
in the metadata region. A full-line write has all mask bits set. A root-word
write is a line write whose mask selects the eight bytes of one word.

Data commands to one data line are offered in the order their requests were
taken. The scheduler must keep commands to one line address in the order it
takes them (see the *Laterite-MDC integration notes*).

``sch_wr_drained`` must be 1 only when every write beat the scheduler has taken
is in DRAM. It must be 0 in the cycle after the scheduler takes a beat, unless
that write is already in DRAM. It is read only at the end of a flush.

PHY read return
---------------

Every read command is answered by two beats on consecutive cycles, with the
command's ID and ``phy_rd_last`` on the second. Returns of different commands
can come in any order and never interleave. ``phy_rd_valid`` cannot be
stalled. A return whose ID is not outstanding (after a clk reset, say) is
dropped.

The check-word table holds 48 outstanding data reads. Full read rate on hits
is kept while the round trip, from the cycle a read command is taken to the
cycle its first beat returns, is at most 86 cycles. Longer round trips still
work, at a lower rate. The scheduler and PHY are reset by ``rst_n`` with the
block, and must not return a read taken before a reset later than 128 cycles
after ``rst_n`` rises.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake. The
requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req`` and holds all four until ``reg_ack`` rises. ``reg_rdata`` is valid
while ``reg_ack`` is high. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack`` at the first rising edge of ``cfg_clk`` that samples
``reg_req`` low. ``reg_ack`` rises once for each access and never while
``reg_req`` is low. A new access may start once ``reg_ack`` is low. An access
takes about four ``cfg_clk`` cycles and a few ``clk`` cycles.

The registers live in the ``clk`` domain. Unmapped addresses, and bits that a
row does not list, read 0 and ignore writes. Counters are 16 bits, saturate at
``0xFFFF``, and are cleared by any write.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x4D444301``, ``0x4D444302`` in the metal revision
     - block identifier and revision
   * - 0x01
     - ``CTRL``
     - RW
     - ``0x0000000F``, ``0x0000001F`` in the metal revision
     - [0] ``correct``: correct single-bit errors; [1] ``parity``: check cached-line parity; [2] ``scrub``: background scrub; [3] ``gate``: clock gating; [4] ``lock``: victim lock, in the metal revision only (bit 4 reads 0 and ignores writes in every earlier revision)
   * - 0x02
     - ``COMMAND``
     - WO
     - 0
     - [0] writing 1 starts a flush (ignored while one runs); reads 0
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - [0] ``flush_busy``; [1] ``flush_done``, set when a flush ends and cleared when the next starts; [2] ``quiet``, the read quiet period after a clk reset
   * - 0x04
     - ``SCRUB_INTERVAL``
     - RW
     - 1024
     - [15:0] cycles between scrub reads; values below 16 act as 16; reads back the value written, below 16 too
   * - 0x05
     - ``SCRUB_PTR``
     - RW
     - 0
     - [8:0] next row to scrub: 0-255 are L1 rows (set x 4 + way), 256-383 are L2 rows (256 + set x 2 + way); a write whose 32-bit value is 384 or more stores 0
   * - 0x06
     - ``INJECT``
     - RW
     - 0
     - [31] ``arm``, cleared by the block when the flip is applied; [30:28] target; [8:0] bit
   * - 0x10
     - ``DATA_CE``
     - RW1C
     - 0
     - single-bit errors in returned data (one count per word)
   * - 0x11
     - ``DATA_UE``
     - RW1C
     - 0
     - uncorrectable words in returned data
   * - 0x12
     - ``CL_CE``
     - RW1C
     - 0
     - single-bit errors corrected in check lines at fill (one count per word), counted when the line is verified
   * - 0x13
     - ``CL_UE``
     - RW1C
     - 0
     - uncorrectable check-line words at fill, counted when the line is verified
   * - 0x14
     - ``PL_CE``
     - RW1C
     - 0
     - single-bit errors corrected in parent lines at fill, root word errors included, counted when the line is verified
   * - 0x15
     - ``PL_UE``
     - RW1C
     - 0
     - uncorrectable parent-line words at fill, counted when the line is verified
   * - 0x16
     - ``PARITY``
     - RW1C
     - 0
     - parity mismatches found in cached L1 or L2 rows, by a request, a victim read or the scrub
   * - 0x17
     - ``MERGE``
     - RW1C
     - 0
     - merges whose regenerated parity disagreed with the prediction
   * - 0x18
     - ``TAG``
     - RW1C
     - 0
     - tag errors found on valid ways, corrected or not
   * - 0x19
     - ``LOST``
     - RW1C
     - 0
     - detections of a parity error in a dirty line, dirty lines dropped for an uncorrectable tag, and parent updates lost to an uncorrectable parent line
   * - 0x1A
     - ``ADDR_ERR``
     - RW1C
     - 0
     - requests to the metadata region

RW1C here means that any write clears the counter. The verification of a
check or parent line can wait behind other lines' fills and writebacks, which
wait in turn for the scheduler and DRAM, so no bound in cycles is given from a
line's second return beat to its count. The injection targets are 0 L1 data
(bit 0-511 of the line), 1 L1 parity (bit 0-63), 2 L1 tag (bit 0-27), 3 L2
data (bit 0-511 of the parent line), 4 L2 parity (bit 0-63) and 5 L2 tag (bit
0-27). The flip is applied to the next write of that array that writes the
macro holding the bit, so a fill, a write hit, a parent update or a tag write
can carry it. Other target values are never applied.

Outcomes where requests meet
----------------------------

Requests take effect in the order they are taken, whatever hits, misses or
waits. The table gives what a requester sees.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read after write, same data line
     - the read returns the write's data, with status ``2'b00``
   * - write after read, same data line
     - the read returns the data from before the write; the write is not sent to DRAM until the read's command is
   * - two writes, same data line
     - DRAM and later reads hold the second write's data
   * - requests to other data lines of one check line (one L1 line)
     - each returns its own line; the order of their responses is free
   * - requests to one set, other check lines
     - no effect on data; requests may stall while the set's four ways are reserved by fills or evictions
   * - requests under one parent line
     - no effect on data
   * - check-word table full (48 reads outstanding)
     - ``req_ready`` stays low until a response's second beat leaves, then the next request is taken
   * - tracker full, five requests waiting for one check line, or writeback buffer full
     - ``req_ready`` stays low until room frees; where a request replays (tracker full, five requests waiting), one more request, taken before that could be known, can be taken and goes on unless it is for the same check line; requests are taken in order
   * - a read and a fill or eviction in the same set at the same time
     - the read sees the line either before or after the fill, never a mix; its data is the same either way
   * - register write to ``CTRL`` during traffic
     - takes effect within 8 ``clk`` cycles after ``reg_ack`` rises; which request first sees it inside that window is free
   * - counter read during traffic
     - returns a value between the count when ``reg_req`` rose and when ``reg_ack`` rose
   * - counter clear and an error in the same cycle
     - the order is free: the counter reads 0 or 1 afterwards
   * - flush during traffic
     - requests stop being taken while the flush runs; reads taken before it still get their responses
   * - ``INJECT`` armed twice before a write applies it
     - the second setting replaces the first
   * - request offered in the first cycle after a clk reset ends
     - not taken: ``req_ready`` stays low for the 128-cycle quiet period after the reset ends, then the request is taken
   * - register access in the first cycle after a cfg reset ends
     - completes normally
   * - register access in the first cycle after a clk reset ends
     - completes normally, after the clk logic leaves reset

ECO revision
------------

The ECO revision of the block (victim lock) has the same ports, registers,
counters and ordering rules as the base revision. Only the wait of a miss into
a set with a line being written back changes. A dirty line that is evicted
waits in the writeback buffer until its check line is written to DRAM and its
parent word is updated. In the base revision a miss into the same set waits
for all of that. In the ECO revision it is taken into one of the set's other
ways at once, and waits only while all four ways of the set are held by such
writebacks or by fills in flight. The way that the evicted line left is not
given to a new line until its writeback is done, so a miss can evict a
different line of the set than in the base revision. This shows on ``sch_``
as a different check-line read or write, never in the data or status of a
response.

.. list-table::
   :header-rows: 1

   * - Case
     - Base revision
     - ECO revision
   * - miss into a set while a dirty line of that set is being written back
     - replayed until the writeback and its parent update are done, with ``req_ready`` low meanwhile; a request already taken goes on unless it is for the same check line
     - taken at once into a way that is neither being written back nor being filled, replayed only while all four ways are
   * - read or write of the line that is being written back
     - waits until its writeback and parent update are done, then its check line is read again
     - same
   * - hit in a set with a line being written back
     - not held up by the writeback, nor by a miss taken before it that replays
     - same
   * - requests to one data line, one check line or one set
     - as in *Outcomes where requests meet*
     - same
   * - hit throughput and latency
     - as in *Request channel*
     - same

Speed grade 1067
----------------

The speed grade 1067 has the ECO revision's behaviour, as the section above
gives it, and differs from it only in the clock: ``clk`` runs at 1066.7 MHz
(937.5 ps) in ``func``, for an LPDDR5X-8533 channel on x32. The ports, their
widths, pin positions and pin order, the registers and their reset values,
the counters, the ordering rules and the outcomes where requests meet are
those of release 1.0. Latency, counted in cycles, is unchanged, so a hit's
check word and response leave in the same cycle after acceptance as before,
each cycle now 937.5 ps long; hit throughput is 34.13 GB/s at one request
every two cycles. The budgets that the neighbours get stay in picoseconds
(400 ps west, 450 ps scheduler, 500 ps PHY, 5 ns register port). ``cfg_clk``
and scan shift stay at 100 MHz. The PHY's round trip of 80 ns, 80 cycles at 1.0 GHz, is
85.3 cycles at the new clock, so its first beat comes back at the 86th edge;
the 48 entries of the check-word table keep full read rate on hits up to 86
cycles, so the grade keeps it for the same 80 ns, with no entry to spare. The 128-cycle bound on returns after a reset is counted in cycles and
is unchanged.

Spare and metal revisions
-------------------------

The spare revision is the speed grade 1067 with spare cells added, and shows
nothing of them at its ports. Its ports, registers, reset values and outcomes
are the grade's, ``ID`` included. The metal revision adds one control bit,
``CTRL.lock``, made from those spares. At 1, its reset value, the victim lock
works as in the ECO revision and the grade. At 0, a miss into a set with a line
in the writeback buffer waits as in the base revision. Data, status and order
at the ports are the same either way, and only which check lines go east, and
when, can differ. ``ID`` reads ``0x4D444302``, so that software can tell the
metal revision from the grade. The bit may be written at any time, with traffic
running.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ID`` and ``CTRL`` read after reset
     - ``0x4D444302`` and ``0x0000001F`` in the metal revision, ``0x4D444301`` and ``0x0000000F`` in every earlier revision
   * - ``CTRL.lock`` written during traffic with entries in the writeback buffer
     - the new value takes effect within 8 ``clk`` cycles after ``reg_ack`` rises; which request first sees it inside that window is free
   * - miss looked up before the new value takes effect
     - follows the old value
   * - miss into a set with a line in the writeback buffer, ``CTRL.lock`` at 0
     - replayed until no line of the set is in the buffer, with ``req_ready`` low meanwhile; a request already taken goes on unless it is for the same check line
   * - miss into a set with a line in the writeback buffer, ``CTRL.lock`` at 1
     - allocates a way other than the locked ones, replayed only while all four ways are locked or reserved
   * - ``CTRL.lock`` written 0 or 1 with one or two lines of the looked-up set in the buffer
     - data, status and order at the ports are the same either way
   * - clk reset with ``CTRL.lock`` at 0
     - the bit returns to 1 with the rest of ``CTRL``

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously inside the block.

``rst_n`` must stay low for at least four ``clk`` cycles. ``req_ready``,
``rsp_valid``, ``sch_cmd_valid`` and ``sch_wr_valid`` fall within four ``clk``
cycles of ``rst_n`` falling, and ``req_ready`` stays low until 128 cycles after
``rst_n`` rises. A response or a write in progress can be cut, because
``rst_n`` is the channel reset and also resets the requester's response logic,
the scheduler and the PHY side. A clk reset empties both caches, the
tracker, the check-word table and the write buffers, and sets every ``clk``
register (including ``CTRL``, ``SCRUB_*``, ``INJECT`` and the counters) to its
reset value. Reads that were outstanding get no response, and their returns
are dropped. Dirty check and parent lines are lost, so the metadata region no
longer matches the data unless a flush completed before the reset. A register
access in flight waits, with ``reg_ack`` low, and is carried out once the clk
logic leaves reset. An access is in flight until its ``reg_ack`` rises: one
whose ``reg_ack`` had not risen when ``rst_n`` fell takes effect after the
reset, even if it was carried out before it, and is acknowledged once. An
acknowledge that rises at the first rising edge of ``cfg_clk`` after ``rst_n``
falls can belong to an access carried out before the reset, which the reset
then undoes.

From the first rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls until the
port leaves reset, ``reg_ack`` is low and ``reg_rdata`` is 0. A cfg
reset alone changes no register in the ``clk`` domain and nothing in the
request, response, scheduler or PHY traffic. An access in flight when the cfg
reset is asserted is abandoned: a write may or may not have taken effect, and
a read's data is lost. The first access after the cfg reset completes
normally.

The register port leaves reset at the second rising edge of ``cfg_clk`` after
``cfg_rst_n`` rises, and samples ``reg_req`` first at the third. A request
raised earlier, even in the first cycle after the reset ends, is held by the
requester and taken at the third edge. Its ``reg_ack`` rises at the sixth
rising edge at the earliest, because the handshake needs three more edges
after ``reg_req`` is sampled (two in the acknowledge synchronizer and one in
the ``reg_ack`` register).

Flush
-----

Writing 1 to ``COMMAND[0]`` starts a flush. While it runs, ``STATUS.flush_busy``
is 1 and no request is taken. Requests taken before ``reg_req`` of the
``COMMAND`` write rises are part of the flush. Those taken after it, until the
flush starts, fall before it or after it, in their order of acceptance. A
write with only its first beat taken before the flush has its second beat
taken after the flush ends. The block first lets every request already taken
finish, fills included. It then writes back every dirty L1 line, which updates
its parent word in L2, then every dirty L2 line with its root word, and waits
until ``sch_wr_drained``, seen through its pin register, is 1 at least two
cycles after its last write beat was taken. It then clears ``flush_busy`` and
sets ``flush_done``. A flush with nothing to write back can end before the
next register access. The lines stay cached and clean. A clk reset after
``flush_done`` loses nothing.
