Laterite-MDC integration notes
==============================

Laterite-MDC sits in each LPDDR5X channel of the memory controller, between
the controller's front end and its DRAM scheduler, so the SoC carries four
instances. The block computes a check word for every data write and corrects
every data read on its way back. The check words live in DRAM, in
a metadata region at the top of the channel's address space, and the block
caches them. Seen from the front end the block is a memory with posted writes
and out-of-order read responses. Seen from the scheduler it is a requester
that adds its own metadata reads and writes to the data traffic.

These notes give what the SoC and the neighbouring controller blocks must do
for the block to work. Ports, transfers and registers are specified in the
*Laterite-MDC interface*, and the block's inside in the *Laterite-MDC design
specification*.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Prefix
     - Connects to
     - Clock
     - Budget outside the block
   * - ``req_``, ``rsp_``
     - controller front end (west)
     - ``clk``
     - 400 ps in, 400 ps out
   * - ``sch_``
     - DRAM scheduler (east)
     - ``clk``
     - 450 ps in, 450 ps out
   * - ``phy_``
     - read return from the PHY side (east)
     - ``clk``
     - 500 ps in
   * - ``reg_``
     - SoC register bus bridge (north)
     - ``cfg_clk``
     - 5 ns in, 5 ns out
   * - ``scan_``
     - SoC test controller (south)
     - both
     - 5 ns in shift

A budget is the part of the clock period that the logic outside the block may
use on that port. Every port is registered beside its pin inside the block,
so the remainder of the period is taken by the pin register and the wire to
it.

Address map
-----------

The channel's address space is 36 bits (64 GiB). Data may use everything below
``36'hE_0000_0000`` (56 GiB). The top eighth, where ``A[35:33]`` is ``3'b111``,
is the metadata region, and the block reads and writes it with plain line
addresses:

.. list-table::
   :header-rows: 1

   * - Lines
     - From
     - To (exclusive)
     - Size
   * - check lines
     - ``36'hE_0000_0000``
     - ``36'hF_C000_0000``
     - 7 GiB
   * - parent lines
     - ``36'hF_C000_0000``
     - ``36'hF_F800_0000``
     - 896 MiB
   * - root lines
     - ``36'hF_F800_0000``
     - ``36'hF_FF00_0000``
     - 112 MiB
   * - unused
     - ``36'hF_FF00_0000``
     - end of space
     - 16 MiB

The SoC's address decode must never send data to the region. A front-end write
there is dropped and a read is answered with zero data and status ``2'b11``,
and both are counted in ``ADDR_ERR``, so a stray access shows up but does no
harm.

The region holds one check line for every eight data lines, whether DRAM
behind them is populated or not. A channel with less DRAM than the full space
needs the scheduler's address decode to place the region's lines in real DRAM.
Only the lines that cover data in use are ever read or written. For example,
the first 4 GiB of data (``36'h0`` to ``36'h0_FFFF_FFFF``) use the check lines
up to ``36'hE_1FFF_FFFF`` (512 MiB), the parent lines up to ``36'hF_C3FF_FFFF``
(64 MiB) and the root lines up to ``36'hF_F87F_FFFF`` (8 MiB).

Memory initialisation
---------------------

DRAM that is all zero is consistent at every level, because a zero word has a
zero check byte. Random power-up contents are not, and a check line that fails
verification is never installed, so writes through the block cannot repair
it. The channel must therefore be initialised in one of two ways before its
first request:

#. Zero the whole channel, data and metadata region, at the scheduler while
   the block is in reset or before it has taken its first request.
#. Zero at least the metadata lines that cover the data in use, then write
   every data line in use through the block.

Zeroing at the scheduler bypasses the block, and must never happen while the
block holds cached lines. Right after a clk reset its caches are empty, so
that is the safe moment.

Requests and responses
----------------------

There is no ``rsp_ready``. The front end must keep room for the two beats of
every read it has issued, and count its own credits: one taken when a read is
accepted, one returned with the response's ``rsp_last`` beat. The block holds
at most 48 reads (its check-word table), so a front end with room for 48
responses can issue freely. A smaller buffer must limit the reads that it has
outstanding to its size.

A read ID is reused only after the second beat of its response has been seen.
Responses come in any order, each as two consecutive beats. Writes are posted
and may reuse any ID.

The block takes at most one request every two cycles, which under hits
matches the bandwidth of one x32 LPDDR5X channel. The round trip at which the
scheduler and PHY keep that rate is given in the interface (section PHY read
return).

DRAM scheduler
--------------

The scheduler must keep commands to one line address in the order in which it
takes them, for data and metadata lines alike. A read after a write to the
same line must return the written data, a write after a read must not change
what the read returns, and of two writes the later one stays. Commands to
different lines, and reads of one line among themselves, may be reordered
freely. The block relies on this rule in two places. It offers the data
commands of one data line in the order their requests were taken, and it
refetches a check line once that line's writeback command has been taken.

Write data follows the commands in order, two beats a write. The block never
offers a write command before it holds both beats. Most writes are full lines,
but a root-word write enables only the eight bytes of one word, so the
scheduler must honour ``sch_wr_mask``. A scheduler that merges a masked write
by reading the line first must keep that read and write together with respect
to other commands to the line.

``sch_wr_drained`` tells the block, at the end of a flush, that every write the
scheduler has taken is in DRAM. "In DRAM" means that a channel reset can no
longer lose it: the write has been issued to the device with its data, not
just queued in the scheduler. The signal must drop in the cycle after the
scheduler takes a write beat, unless that write is already in DRAM. For
example, a scheduler with a 32-entry posted-write queue drives 0 while any
entry is in the queue or on its way to the device, and 1 once all of them have
been written.

Every read command is answered with two consecutive beats on ``phy_`` carrying
the command's 7-bit ID. The block's own metadata reads carry IDs with bit 6
set. Returns cannot be stalled.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz functional, 100 MHz in scan shift
     - the channel's controller clock, shared with the front end and scheduler
   * - ``cfg_clk``
     - 100 MHz
     - asynchronous to ``clk``, from the register bus

The clock gates sit inside the block. With ``CTRL.gate`` at its reset value of
1 the block gates its own clock branches when idle, and no SoC-level gating of
``clk`` is needed. ``clk`` must run whenever the block is in use or in reset.

Resets
------

``rst_n`` is the channel reset. It must reset the block, the DRAM scheduler and
the PHY read-return path together. The reason is the read IDs: a read in
flight in a scheduler that was not reset can return long after the block has
forgotten it and reused its ID for a new read. The block defends itself by
dropping returns whose ID is not outstanding and by taking no request for a
quiet period after the reset (see *Laterite-MDC interface*, section Resets),
but that only covers a scheduler whose returns stop within the quiet period.

``rst_n`` is asserted asynchronously and released inside the block by a
synchronizer. The units are reset synchronously, so ``clk`` must be running
while ``rst_n`` is low and for the cycles after it rises.

``cfg_rst_n`` resets only the register port, and may be asserted on its own at
any time. It changes nothing in the ``clk`` domain, including the registers
themselves.

A clk reset empties both caches, and any dirty check or parent line in them is
lost. Before a planned reset the SoC must flush the block:

#. Write 1 to ``COMMAND[0]`` once the second beat of the last write to keep
   has been taken. A request taken after ``reg_req`` of that write rises can
   fall after the flush, and none is taken while the flush runs (see
   *Laterite-MDC interface*, section Flush).
#. Poll ``STATUS`` until ``flush_done`` is 1.
#. Issue no write between ``flush_done`` and the reset, because it would make
   a line dirty again. Reads may go on, but a read still outstanding at the
   reset gets no response.
#. Assert ``rst_n``.

The flush ends only when the scheduler reports ``sch_wr_drained``. Because no
request is taken during the flush, a scheduler that holds writes back to batch
them must write out its queue without waiting for more traffic, or the flush
never ends.

Recovering metadata
-------------------

A reset without a completed flush can leave DRAM inconsistent in two ways. A
data line whose check word was only in a dirty cached line now meets its old
check word, and its reads report errors. Writing that data line again through
the block repairs it. Worse, a dirty check line may have been written back to
DRAM while its parent word, dirty in the parent cache, was lost. That check
line then fails verification against the old parent word on every fill, so
it is never installed and every read under it returns ``2'b10``. A write
through the block cannot repair it either.

The same holds for a check or parent line that DRAM itself has corrupted
beyond correction (``CL_UE``, ``PL_UE``). The block has no path to rewrite a
metadata line directly, because writes to the region are dropped. Software
repairs such a line at the scheduler, right after a clk reset and before the
first request, in one of two ways. It can compute the check line, its parent
word and the parent line's root word from the data with the code of the
design specification (section Codes) and write them. Or it can zero a whole
parent line's worth and rewrite the data through the block afterwards. The
smallest unit that can be zeroed on its own is one parent line: its 64 data
lines (4 KiB), its eight check lines, the parent line itself and its word in
the root line.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``cfg_clk``
flip-flops. In shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run
at 100 MHz. In functional operation both must be 0, because ``scan_en`` also
opens every clock gate.

Hand-off
--------

The top takes the block as a hard macro. ``make handoff`` writes the views of
each revision of the layout into ``build/handoff/base`` and
``build/handoff/eco`` (``make handoff-base`` or ``make handoff-eco`` for one of
them), and then checks every view: it must exist and not be empty, every port
of the netlist must be a pin of the abstract and of each timing model, every
output must have a clock-to-output arc that is shorter at the fast corner than
at the slow one, and each SDC must source nothing. Any failure fails make. The
views are built, never kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Made from
   * - ``mdc.gds``
     - the layout, with the kit's cell and SRAM layouts merged in
     - a copy of the final GDS
   * - ``mdc.lef``
     - the outline (272.97 x 170.64 um), the pins and the obstructions
     - the router's abstract writer, on the final database
   * - ``mdc.v``
     - the routed netlist, with tap, filler and decap cells and without
       supply connections
     - a copy of the final netlist
   * - ``mdc_slow.lib``, ``mdc_fast.lib``
     - one cell ``mdc``: setup and hold of every input, clock-to-output of
       every output, the clock-tree delay of ``clk`` and ``cfg_clk``, pin
       loads and limits
     - a router session for each corner, with only that corner's libraries
       loaded
   * - ``mdc_slow.spef``, ``mdc_fast.spef``
     - the parasitics of every net
     - extraction of the final database in the same session as the model
   * - ``mdc_func.sdc``, ``mdc_shift.sdc``
     - the constraints of one mode, as one flat file
     - the committed SDC, read over the extracted wires and written back
   * - ``mdc_scan_chains.tsv``
     - the order of every scan chain
     - a copy of the file that scan stitching writes after placement

The pins lie where the floorplan puts them: the west and east ports on M4,
the north and south ports on M5, and ``clk`` and ``rst_n`` on M7. ``VDD`` and
``VSS`` are pins on the block's M9 straps, which the top's grid must land on.
The obstructions are the block's own shapes on M1 to M9, grown until
neighbours merge. The gaps left between them are no routing channels, so the
top should keep its signals off the block's area.

Each timing model is written in a session of its own, because with both
corners loaded the timer mixes them and the fast model would carry slow
clock-to-output delays. The session reads the functional SDC without its
``set_driving_cell`` line, since the model would otherwise count the block's
assumed BUFx4 driver into every input arc, and the top adds its real drivers
anyway. The models are of the functional mode, with ``scan_en`` and
``scan_mode`` held at 0. These two pins therefore have no arcs, and neither has
``req_addr[5:0]``, which the block does not read. The scan inputs keep their
setup and hold arcs, so the top sees them in functional timing too, against
the 400 ps budget that the functional SDC gives them. Exceptions with ``-to``
are left out of the models, which concerns only the clock crossings inside the
block.

The kit's extraction rules have a single model, so the slow (maximum RC) and
the fast (minimum RC) SPEF carry the same wires: 118,004 nets and 276.6 pF in
the base revision (hand-off of run *Hits beside a drop*). The two files are written so that the top reads one at
each corner, as sign-off does. With rules that had separate models, only the
model number for each corner in ``flow/handoff/corner.tcl`` would change.

The SDC of a mode is the committed one with the shared constraints and
sign-off's port-budget helper resolved. It is read after extraction with both
corners loaded, so that every port delay names, as its ``-reference_pin``,
the register whose clock arrives nearest the mean at both corners. Read back
on the final layout at the fast corner, each file gave the committed SDC's
worst slack within 0.2 ps. The driving cell keeps no library name, so the file serves at either
corner.

Clock latency and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets in the table under Connections count from the mean clock
arrival at the block's registers, not from the clock pin. The corner sessions
report that arrival at the registers beside the ports
(``reports/port_registers_CORNER.tsv`` of each hand-off folder). For the base
revision, measured from the block's clock pin with the 5% derates (hand-off of
run *Hits beside a drop*):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Slow (ps)
     - Fast (ps)
   * - ``req_``, ``rsp_``
     - ``clk``
     - 562
     - 224 to 284, mean 254
     - 142 to 184, mean 160
   * - ``sch_``
     - ``clk``
     - 304
     - 228 to 283, mean 257
     - 142 to 188, mean 168
   * - ``phy_``
     - ``clk``
     - 265
     - 229 to 282, mean 260
     - 143 to 187, mean 172
   * - ``scan_`` of chains 0 to 14
     - ``clk``
     - 30
     - 221 to 280, mean 247
     - 143 to 185, mean 160
   * - ``reg_``, ``scan_`` of chain 15
     - ``cfg_clk``
     - 64
     - 37 to 44, mean 41
     - 26 to 31, mean 28

The top's registers that talk to the block must be clocked at that mean
arrival. Its clock tree must therefore reach the block's ``clk`` pin about
256 ps (slow) or 165 ps (fast) ahead of them, and ``cfg_clk`` about 41 ps or
28 ps ahead. The models carry this insertion as the clock-tree delay of each
clock pin, which a tree builder that reads Liberty balances against. A top
that clocks the block's pin at the same time as its own registers loses the
whole insertion from every output budget, and must pad every input for hold.

Counted from the mean arrival, the outputs leave well inside their budgets:
the tightest, ``sch_wr_data[80]``, has 94.8 ps of slack at the slow corner
(``make path-classes-final`` on the base's layout of run *Hits beside a
drop*, the router's timer with the flow's constraints), and the tightest in
the sign-off run of that layout, ``sch_cmd_addr[21]``, 132.1 ps. The tightest
inputs are ``sch_wr_ready`` and ``phy_rd_valid`` through their enable trees,
with 39.0 ps each by the router's timer; the worst setup path of the whole
block lies inside it, in the L2 dirty-row select, with 47.3 ps in the
sign-off run.
In shift every port has 5 ns, and the shift SDC gives the budgets of that
mode.

Scan chain order
~~~~~~~~~~~~~~~~

``mdc_scan_chains.tsv`` lists the flops of every chain in shift order, a line
each, with the chain, the position, the instance, its clock and its place
(``x_um``, ``y_um``). Position 0 takes ``scan_in[i]`` on its scan input, each
later flop takes the output of the one before, and the output of the last
flop drives ``scan_out[i]``, with only buffers and hold delay cells between. The order follows the
placement: each ``clk`` chain covers a stripe of the core, climbs its west
half and comes back down the east half, so that both ends lie near the south
edge, where the scan ports are. In the base revision chains 0 to 10 hold 1,370
flops, chains 11 to 14 hold 1,369 and chain 15 holds 64.

The kit's scan flops have only an inverting output (``QN``), so a bit is
inverted at every flop it passes. What leaves ``scan_out[i]`` is the bit that
entered ``scan_in[i]`` a chain length earlier, inverted once for each flop: a
chain of odd length (chains 11 to 14 in the base revision) returns it
inverted, and one of even length (chains 0 to 10 and 15) returns it unchanged. ATPG
that reads the netlist allows for this by itself, but a hand-written shift
pattern must invert the bit meant for every second flop. The lengths can
change with any new layout, so take them from the order file of the revision
in use.

ECO revision
~~~~~~~~~~~~

``make handoff-eco`` builds the same views from the victim-lock ECO's layout
(``build/lock/lock.odb``, ``lock.v`` and ``lock.gds``) into
``build/handoff/eco``. Its models and SPEF come from a fresh extraction of
``lock.odb``, as for the base revision, and its scan order is the one that the
ECO stage writes (``build/lock/scan_chains.tsv``) unless ``HANDOFF_ECO_CHAINS``
names another file. ``HANDOFF_ECO_DIR`` and
``HANDOFF_ECO_NAME`` point the revision at another layout.

What changes for the top in the ECO revision:

- The function changes as the interface's section on the ECO revision says:
  a miss into a set with a line in the writeback buffer no longer waits for
  that writeback unless every way is locked or reserved. The ports, their
  budgets and the ordering rules are unchanged.
- The outline, pins, pin order and clock tree are those of the base (the
  ECO's sign-off holds them frozen), so the abstract and the clock latency
  table above stand for both revisions.
- The four new flops ``u_trk.w_way[0][1:0]`` and ``u_trk.w_way[1][1:0]`` are
  in chain 2, at its positions 981 to 984, and the chain grows to 1,374 flops
  (hand-off of run *Hits beside a drop*). The chain stays even, so it
  still returns a bit unchanged. Take the order from the ECO's
  ``mdc_scan_chains.tsv``.
- The timing models of the ECO revision are written afresh from its layout,
  whose repair resized cells beside the change and routed wires again, so
  take them from its own folder.

Speed grade 1067
~~~~~~~~~~~~~~~~

``make handoff-grade`` (part of ``make handoff``) builds the speed grade's
layout with its own make, then the same views from its final database
(``build/g1067/final``) into ``build/handoff/g1067``, with the same checks.
The timing models and the SDC of each mode come from the grade's own
constraints (``constraints/mdc_1067_func.sdc`` and
``constraints/mdc_1067_shift.sdc``), which give ``clk`` 937.5 ps and the
base's port budgets; each model is again written in a session with one
corner loaded. The scan order is the one that the grade's placement writes
(``build/g1067/place/scan_chains.tsv``): chain 0 holds 1,371 flops, chains 1
to 14 1,370 and chain 15 64, so chain 0 returns a bit inverted. The SPEF
carries 119,363 nets and 271.0 pF (hand-off of run *Hits beside a drop*).

What changes for the top in the grade:

- ``clk`` runs at 1066.7 MHz (937.5 ps). The top's constraints for the
  block's ports keep their budgets in picoseconds: 400 ps on the west ports,
  450 ps on ``sch_``, 500 ps on ``phy_`` and 5 ns on ``reg_``.
- The outline, pins and pin order are release 1.0's (the grade's sign-off
  holds them frozen against the base's final layout), so the abstract takes
  the same place and the top's routes to it stand. The cells, wires and
  clock tree inside are new, so take the models, SPEF and scan order from
  the grade's folder.
- The tightest port paths are ``sch_cmd_ready`` and the enable fan-outs from
  ``phy_rd_valid`` and ``sch_wr_ready`` (see below); every other port keeps
  more of its budget.

The clock latency at the registers beside the ports of the grade, measured
from the block's clock pin with the 5% derates in the grade's corner sessions
(``reports/port_registers_CORNER.tsv`` of ``build/handoff/g1067``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Slow (ps)
     - Fast (ps)
   * - ``req_``, ``rsp_``
     - ``clk``
     - 562
     - 236 to 296, mean 264
     - 155 to 186, mean 170
   * - ``sch_``
     - ``clk``
     - 304
     - 238 to 295, mean 266
     - 155 to 189, mean 171
   * - ``phy_``
     - ``clk``
     - 265
     - 239 to 290, mean 267
     - 156 to 186, mean 172
   * - ``scan_`` of chains 0 to 14
     - ``clk``
     - 30
     - 238 to 294, mean 266
     - 154 to 190, mean 172
   * - ``reg_``, ``scan_`` of chain 15
     - ``cfg_clk``
     - 64
     - 42 to 51, mean 46
     - 30 to 36, mean 33

The top's tree must therefore reach the grade's ``clk`` pin about 265 ps
(slow) or 171 ps (fast) ahead of the registers that talk to it, about 9 ps
and 6 ps more than for the base, and ``cfg_clk`` about 46 ps or 33 ps ahead.

Port timing of the grade, from the sign-off run of its layout (run *Hits
beside a drop*), with the budgets counted from the mean arrival as above:
the worst setup path of the whole block lies inside it, in the L2 dirty-row
select (34.5 ps at the slow corner), the tightest output is
``sch_wr_data[63]`` with 102.5 ps, and the worst hold path has 11.1 ps at the
fast corner. The worst paths by class on the final layout (``make
grade-path-classes-final``, the router's timer with the flow's constraints)
give ``sch_cmd_ready`` to the command registers 40.8 ps, ``phy_rd_valid`` to
the return-data registers 50.1 ps, ``sch_wr_ready`` to the write-beat
registers 57.9 ps, and ``sch_wr_data[63]`` 74.6 ps. A top that takes more
than its budget from ``sch_cmd_ready``, ``phy_rd_valid`` or ``sch_wr_ready``
breaks the grade first there.

Spare and metal revisions
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-spare`` and ``make handoff-metal`` (both part of ``make
handoff``) build the views of the spare revision from ``build/g1067_spare/final``
into ``build/handoff/g1067_spare``, and of the metal revision from
``build/g1067_metal/metal`` into ``build/handoff/g1067_metal``, with the
grade's constraints and the same checks. The metal revision's folder also
holds ``mdc_mask_changes.tsv``, the KLayout XOR of the two revisions' GDS
layer by layer: the layer, whether it changed, and the area and polygon count
of the difference.

What the top must know:

- Both keep release 1.0's outline, pins and pin order (their sign-off holds
  them frozen), so the abstract takes the same place as the grade's.
- The spare revision behaves exactly as the grade at every port and register.
  Its 166 spare flops join the ``clk`` tree and chains 0 to 14, which then
  hold 1,381 or 1,382 flops (chains 2 to 14 at 1,381 return a bit inverted, in
  the layout of run *Hits beside a drop*).
  The cells, wires and clock tree are new, so take the models, SPEF, clock
  latency and scan order from its own folder.
- The metal revision changes only metal and via layers: M2 to M7 and V1 to V6
  differ from the spare revision, and every front-end layer, M1, M8 and M9 are
  the same (runs *Spare revision and metal ECO*, *Faults at the ports*, *Hits
  ahead of replays* and *Hits beside a drop*). It
  is a new set of those masks on the spare revision's base masks.
- In the metal revision ``ID`` reads ``0x4D444302`` and ``CTRL`` reads
  ``0x0000001F`` after reset. Software tells the revisions apart by ``ID``,
  and can write ``CTRL.lock`` to 0 to bring the base's set stall back. Every
  earlier revision reads ``0x4D444301`` and ``0x0000000F``. The layouts of
  runs *Faults at the ports*, *Hits ahead of replays* and *Hits beside a drop*
  keep these values,
  so ``ID`` does not tell them from the same revision of release 1.2.
- The metal stage moves no cell and keeps the clock tree and scan order, so the
  metal revision's scan order is the spare revision's, two of whose spare
  flops now hold ``CTRL.lock`` and its copy in the tracker. Their timing
  models are written afresh from each layout.

