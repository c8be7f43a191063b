Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each row is a fault they showed
with a concrete case, the fix now in the specification, and the test or run
that covers it. Runs are the testbench's plusargs entries (see *Testbench*, section Runs).
Rows SR-1 to SR-5 come from a second reading of the plan against the
requirements, and rows CR-* from the review of the specification's own
refinements of the plan. Rows ECO-1 to ECO-6 come from the same kind of review
of the plan for the victim-lock ECO, before any ECO work, and rows GR-1 to
GR-5 from a review of the plan's section *Speed grade 1067* with its draft
limits, before any work on the grade. The grade needed no RTL change (run
*Speed grade 1067*), so no RTL change of it was reviewed. Rows SP-1 to SP-5
come from the same kind of review of the plan's section *Spare cells and a
metal-only ECO*, before any work on the spare or metal revision. Their covering
tests and runs are in runs *Spare revision and metal ECO* and *Release 1.2*; SP-4 is not met.
Rows PM-1 to PM-5 come from a review of the mended pipeline, register handshake
and check-word table loop (the specification's sections *Pipeline*, *Sizes* and
*Clocks and resets*), made on the changed RTL before its layouts; the review
ran its cases in a testbench of its own. Rows RH-1 and RH-2 come from a
review of the change that lets a request taken from the front end go to the
head ahead of the replays (the specification's section *Pipeline*), made on
the changed RTL before its layouts, with its cases run on the L1 unit alone.
Row UD-1 comes from the same kind of review of the change that lets a hit in
another way of its set go on past a parity drop. That review also ran eight
random streams of 3,000 requests with planted bit flips and scrub reads on
the L1 unit (9 to 21 kept hits in each) and found no wrong word, order fault
or lost request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A fill replaces way 0 of set S between a read hit's tag compare and its data read, so the hit returns the new line's word; a write hit can merge into a row whose victim read has gone.
     - serious
     - Every L1 array operation, fills and scrub reads included, enters at the head and passes the tag stage, which replays on a set match with a fill, eviction or scrub read in cycles 3 or 4.
     - ``test=ordering``; pipeline model
   * - DR-2
     - Five write misses to one set take five tracker entries for four ways, and the fifth fill overwrites the first, now dirty, without a writeback. The PLRU can walk back to a way whose fill is pending.
     - serious
     - The victim is reserved at allocation and victim select skips reserved ways; the set stalls with all four reserved; the fill reads the victim's dirty bit afresh.
     - ``test=misses``
   * - DR-3
     - A read miss R1 and a later write W2 to the same data line wait on one entry; applied writes first, R1 takes W2's check word and W2's data can reach DRAM first.
     - serious
     - Waiting requests are applied in acceptance order; a write behind a waiting read of the same data line stalls until the read's command has gone east.
     - ``test=ordering``
   * - DR-4
     - The kit's models of the two larger macros OR a write into the row, and the fakeram7 macros have none, so write hits that clear bits read back wrong.
     - serious
     - The project's own model of each of the four types, in which a write replaces the row.
     - ``test=misses`` (fill over a valid victim), ``test=workload`` (write hits that clear bits)
   * - DR-5
     - 32 check-word table entries cap a 64-cycle round trip near 30 GB/s.
     - serious
     - 48 entries, sized in the specification's Sizes section for a round trip of up to 80 cycles.
     - ``test=workload`` at an 80-cycle round trip, ``FIGURE hit_gbps``
   * - DR-6
     - A read's command went east before its parity check; a parity error then had no place to wait, and a write hit merged into the dropped way.
     - serious
     - The read's command goes east in cycle 5 after the compare passes; a drop replays the younger operation on its set.
     - ``test=errors``
   * - DR-7
     - After a clk reset the first read reused the ID of a read still in flight in the scheduler.
     - serious
     - ``rst_n`` is the channel reset (integration notes); returns with IDs that are not outstanding are dropped; no request is taken for 128 cycles after the reset.
     - ``test=resets``
   * - DR-8
     - A clk reset lost dirty check words and could split a write at the east port.
     - serious
     - A clk reset loses dirty lines unless a flush completed first, as stated; a write command is offered only with both beats held.
     - ``test=resets``
   * - DR-9
     - The scrub read a row in every free slot at idle and kept the large clock gates open.
     - serious
     - One row per programmable interval (1,024 cycles after reset).
     - idle power from ``test=workload``
   * - DR-10
     - A gated capture register loses the first request after idle, since no register can know of it a cycle ahead.
     - serious
     - The ``req_`` pin registers are on the free clock; the request group is enabled from the registered valid.
     - ``test=workload`` (first request after a long idle)
   * - DR-11
     - The gate-enable budget left out the clock insertion delay.
     - minor
     - The budget is stated against a gate-to-leaf insertion delay of at most 300 ps.
     - enable paths in the placed and post-tree timing reports
   * - DR-12
     - The floorplan regions overlapped and left a gap.
     - minor
     - The regions tile the core.
     - floorplan check in CI
   * - SR-1
     - A write W is replayed in the tag stage while a younger read R of the same data line already holds the next head slot; R passes the tag stage unopposed and its command goes east before W's.
     - serious
     - A replayed operation re-enters at the next head slot ahead of the front end's request; with the two-cycle cadence no younger operation is past the head when one replays, and a drop replays the younger one.
     - ``test=ordering``
   * - SR-2
     - With the victim-lock change only the evicting way is locked, so a request for the line being written back takes another way and refetches the stale check line.
     - serious
     - Every miss compares its check-line address with the writeback buffer and pending parent updates and stalls on a match, apart from the set stall.
     - ``test=ordering``
   * - SR-3
     - A flush reports completion when the scheduler has accepted its last write, and a reset then discards the scheduler's queue.
     - serious
     - The input ``sch_wr_drained``; a flush ends only when it is seen high after the last beat was taken.
     - ``test=resets``
   * - SR-4
     - A steady stream of read hits leaves a fill no free head slot, so the missing read never completes.
     - serious
     - The head takes tracker operations before requests, so a ready fill waits at most two cycles for its slot.
     - ``test=ordering`` (a read miss answered under an endless stream of read hits)
   * - SR-5
     - Eight consecutive data lines share one check line and one L1 set. If every operation of a set in cycles 3 or 4 replayed the tag stage, a sequential stream of hits would pass one request every four cycles, 16 GB/s, and each replayed read would miss its check word's five-cycle limit.
     - serious
     - A hit behind a hit in the same set is not replayed, since a hit writes no tag or valid bit and its dirty and PLRU bits are flip-flops; the set compare stays for fills, evictions, tag repairs and scrub reads.
     - ``test=workload`` (sequential reads, and reads mixed with writes, at 32 GB/s with every read command out by cycle 7)
   * - CR-1
     - A ready input registered at its pin is seen a cycle late, so a command or beat offered every cycle is either sent twice or dropped, and writes fall to 16 GB/s.
     - serious
     - ``sch_cmd_ready`` and ``sch_wr_ready`` drive the load enables of their output registers; ``req_ready`` is registered, with queue room for a beat taken while it was committed high.
     - ``test=stalls``, ``test=workload``
   * - CR-2
     - At idle the tracker's gate is shut, so a miss found in the tag stage allocates into an unclocked entry and the read never completes.
     - serious
     - The enable terms are listed in full in the specification, the tracker's including an operation in the head or tag stage.
     - ``test=workload`` (first miss after idle), all runs with gating on
   * - CR-3
     - A request attaches to an entry after the entry applied its waiting requests; its check word is never merged.
     - serious
     - Such a request replays until the fill has passed cycle 4.
     - ``test=ordering``
   * - CR-4
     - A read that drops its line and the write it squashed replay in one cycle; the write re-enters first and the read returns its data.
     - serious
     - A replay queue in which a request re-enters after the older ones of its check line.
     - ``test=errors``
   * - CR-5
     - Two misses under one uncached parent fetch and install it twice, and an update between the installs is lost.
     - serious
     - One fetch a parent line, matched by address; the L2 way is reserved at the start; a present line is never installed again.
     - ``test=misses``
   * - CR-6
     - A flush finishes while a write's check word is still in a pending fill; a reset after ``flush_done`` loses it. A drained flag sampled one cycle after the last beat can be stale.
     - serious
     - The flush first drains every request already taken, and reads ``sch_wr_drained`` at least two cycles after the last beat.
     - ``test=resets``
   * - CR-7
     - An uncorrectable check or parent line is never installed or repaired, a dirty writeback under an uncorrectable parent has no outcome, and its reserved way is never released.
     - serious
     - Reserved ways are released and the writeback case is defined. No fix for the permanence: the block has no write path into the metadata region, and recovery is a memory reinitialisation (integration notes).
     - ``test=errors``
   * - CR-8
     - A dirty line dropped for a tag parity error leaves stale check words in DRAM, which later miscorrect new data silently.
     - serious
     - Tags carry a six-bit SEC-DED code; a single error is repaired in place, and only a double error loses the line.
     - ``test=errors``
   * - CR-9
     - A clk reset alone cuts a two-beat response or write, and outputs fall some cycles after ``rst_n``.
     - serious
     - The interface states the four-cycle bound and that ``rst_n`` also resets the requester's response logic, the scheduler and the PHY side.
     - ``test=resets``
   * - CR-10
     - The 128-cycle quiet period assumes a round-trip bound the interface did not state.
     - serious
     - The interface bounds returns of reads taken before a reset to 128 cycles after ``rst_n`` rises.
     - ``test=resets``
   * - CR-11
     - In-order replay makes a request that cannot attach stall every request behind it.
     - serious (misses only)
     - No fix: the plan stalls the request channel in these cases on purpose. Hit throughput is not affected, and the limit is stated in the specification.
     - ``test=stalls``
   * - CR-12
     - The tag stage also held the allocate and replay decisions and their fan-out, beyond the 800 ps budget.
     - serious
     - Address-only checks move to the head cycle; state updates take effect from registers.
     - tag-path report of each placed run
   * - CR-13
     - A write hit over a clean row with an upset in the kept word makes the line dirty with the error in it, so a repairable error becomes a lost line.
     - serious
     - The kept bytes' old parity is checked in cycle 4; a clean line is dropped and the write replays.
     - ``test=errors``
   * - CR-14
     - The throughput and latency claims ignored fills, tag repairs, the forced scrub slot and a read right behind a write.
     - minor
     - The interface lists the exclusions; a write enters the head in the cycle after its second beat.
     - ``test=workload``
   * - CR-15
     - A read hitting a dirty line with a parity error had no response under the pipeline rule.
     - minor
     - It goes east with table status ``2'b10``; ``LOST`` counts detections.
     - ``test=errors``
   * - ECO-1
     - A miss to A reserves way 2 of set S, which holds the dirty line V. In cycle 4 the fill writes A into way 2 and the writeback entry takes V with way 2, so the lock keeps A from being chosen, not V. A way field stuck at 0 passed every planned case, because the PLRU rarely points at the way just filled, and the line-address compare, which the set stall used to hide, alone keeps V from being refetched.
     - serious
     - The specification states that V is protected by its reservation up to the fill's cycle 4 and by the line-address compare after it, and that the lock only changes which way a later miss may take. The lock runs of the models check the victim way against a reference copy of the way that V left.
     - ``test=lock`` (steered-PLRU victim, refetch-window sweep at 2, 3 and 4 cycles and to the end of the parent update, cases VL-1 to VL-3); model runs ``protocol_lock`` and ``pipeline_lock`` and their removals of the compare and the way field
   * - ECO-2
     - A way flop joined to a clock leaf that is gated for another register bank keeps a stale way when its entry captures a line in a cycle in which that gate is closed, so way 0 is locked instead of way 2, and only equivalence after routing shows it.
     - serious
     - Each flop joins a leaf behind the tracker group's gate, which the RTL gives it, found in the database by the leaf's driver and not by distance. An enable mux that the capture needs is counted in the cell budget.
     - equivalence of the ECO netlist with the patched RTL; the ECO's clock report (``make eco-clock-report``), which lists each new flop's branch, leaf net and leaf driver, and fails unless all four hang on ``u_clk.u_gate_trk.u_cell``, the gate of ``gclk_trk``
   * - ECO-3
     - A scan flop and its stub add 3 to 5 fF to a leaf of about 25 fF and delay every sink on it by a few picoseconds, so an unchanged path with 2 ps of hold slack fails, and a repair of the changed paths alone misses it.
     - serious
     - The four flops go on as few leaves as their gating allows, chosen for spare load and hold slack. Every path launched or captured on a touched leaf is timed and repaired. The touched leaf net is routed again as a whole, with its clock routing rule, since the router reroutes a net whose pins change and cannot keep part of its wires.
     - sign-off of the ECO (``signoff/mdc_eco.toml``), setup and hold in both modes at both corners; the touched leaves' insertion delay before and after, in the run *Victim-lock ECO*
   * - ECO-4
     - A filled database has no free sites, and filling the gaps again creates new filler instances, so a count over all instances passes 150 cells added.
     - serious
     - Fill is removed only where new cells go and restored afterwards. The budgets count logic cells, hold buffers included, and leave out filler, decap and tap cells, and the run record states how ``cells_added`` and ``cells_moved`` count.
     - goals of ``signoff/mdc_eco.toml`` (``cells_added`` at most 150, ``cells_moved`` at most 300); the logic and physical cells added, in the run *Victim-lock ECO*
   * - ECO-5
     - The lock is read in the head cycle but used in the tag stage. A fill in the same set two cycles ahead captures its victim at the end of its cycle 4, after the lookup of the operation behind it.
     - minor
     - That operation's tag stage meets the fill's cycle 4, so the set match with cycles 3 and 4 replays it, and a way field that changes in between holds a way back only once. The specification says so.
     - ``test=lock`` (miss two cycles behind a same-set fill that evicts a dirty line); cover in ``pipeline_lock``
   * - ECO-6
     - The new flops' scan and D paths cross gated branches and need hold buffers, which come out of the same 150-cell budget, and the chain they join must stay within 5% of the others.
     - minor
     - The flops join the shortest nearby clk chain, whose order is written out again, and hold buffers count in the 150 cells.
     - scan shift simulation on the new chains and the chain lengths; the ECO's cell count, in the run *Victim-lock ECO*
   * - GR-1
     - Port budgets scaled with the period (375, 421.9 and 468.75 ps) were easier than the required 400, 450 and 500 ps, and hid two failing classes: ``phy_rd_valid`` to the 256 return-data enables (about -2 ps at the required 500 ps) and ``sch_wr_ready`` to the write-beat registers (about +2 ps).
     - serious
     - The budgets stay in picoseconds as the requirements give them (the grade's constraints read the base's port delays unchanged), and the two fan-outs are classes of their own in the worst paths by class.
     - the grade's sign-off ``sdc`` and ``slack`` checks against its locked limits; the worst paths by class at placement and on the final layout (``runs/path_classes.tcl``), in the run *Speed grade 1067*, where the two fan-outs end at +12.2 ps and +36.4 ps, and the sign-off's worst setup path is ``phy_rd_valid``'s, at +8.2 ps
   * - GR-2
     - The fixed core leaves synthesis 3.2% of area: 13,584 um2 of standard cells at 53%, where the ECO revision already takes 13,160 um2, and the plan gave no bound.
     - serious
     - Synthesized cell area is bounded at 13,584 um2; an excess is a failing class of its own, answered by a new outline from the SoC floorplan and not by a looser utilization.
     - the grade's first synthesis and its floorplan's one-point check, in the run *Speed grade 1067* (13,195.5 um2, 52.13%); the grade's ``make grade-cell-mix``
   * - GR-3
     - Only the hit stream was held to 34.13 GB/s; the testbench fails the sequential stream only below 32.0 GB/s and the sustained load not at all.
     - minor
     - Goals of at least 34.13 GB/s on ``bench_hit_gbps``, ``bench_seq_gbps`` and ``bench_load_gbps``.
     - the grade's sign-off ``goals``
   * - GR-4
     - A share-of-period port entry binds to ``cfg_clk`` too, and would ask 4 ns of the last scan chain's pins, which the released constraints do not give.
     - minor
     - Every port entry of the grade's limits stays in nanoseconds, as released.
     - the grade's sign-off ``sdc`` check
   * - GR-5
     - A die-area goal of 47,500 um2 admitted 920 um2 more than release 1.0's die, of any shape.
     - minor
     - The goal is 46,580 um2, and the grade's configuration freezes ports, pins, pin order and outline against the base's final database.
     - the grade's sign-off ``goals`` and ``frozen`` checks
   * - SP-1
     - The bit at 0, as first planned, also took the buffer's ways out of ``lk_reserved_q``. With the bit at 0, bit 2 of that mask must be 1 when a fill reserves way 2 and no buffer entry is in the set, and 0 when no fill reserves it but buffer entry 0 holds the line that left way 2. The grade's D net is 1 in both cases, so no gate at the D input gives both, and rebuilding the two set compares would take about 12 XOR gates from 12 clusters, far beyond the lookup's slack.
     - serious
     - The bit gates only ``lk_alloc_ok_q`` with ``lk_wb_set``, and the reserved mask stays as in the grade. That is the base's behaviour at the ports, because ``lk_locked`` is non-zero only when ``lk_wb_set`` is 1, and then no allocation is made whatever victim select chooses. The ECO finds a net carrying ``lk_wb_set`` or its terms by simulation.
     - ``make metal-equivalence``: the metal revision's final netlist EQUIVALENT to its patched RTL (exit 0), and the sign-off's ``equiv`` and ``rtl`` checks on the metal revision; the set-stall cases of the metal run of the testbench (bench PASS, 16 of 16); the models' runs ``protocol_lock_free`` and ``pipeline_lock_free`` (pass, with removals v14, v15 and v16 failing as required)
   * - SP-2
     - The spare grid left the L1 pin channels uncovered. The channel between the first two L1 data macros runs from x 130.7 to 142.7 um, with its merge logic and hold buffers near y 0, and a cell at (136.7, 2) is 41.4 um from the nearest grid cluster outside the macro halos, for any origin of the grid, beyond the 25 um bound.
     - serious
     - Two or three clusters along each L1 channel, at about 14, 42 and 70 um up, about six clusters (about 10 um2) more. The L2 channels are covered by the grid rows beside them.
     - ``make spare-distance``: 23.41 um at worst on the spare revision's final layout, channels included; with the channel clusters left out (``SPARE_DROPPED='spare_ch*'``) it fails at 48.72 um, at the foot of the first L1 channel
   * - SP-3
     - A third placement chain does not fit in CI. CI runs two chains at seven threads each and took 18 min 45 s, so a whole third chain from synthesis overloads the cores or runs after the others, with 75 s of the 20 minutes left.
     - minor
     - The spare chain forks from the grade's global placement, which is the same up to the spare step, and runs only the spare step, stitching, detailed placement, the early run and equivalence.
     - CI (``.ci/run``, a fresh clone with an empty ``build/`` and home folder) passed in 18 min 34 s at commit 29554f0 alone on the machine, and in 19 min 1 s at commit 63747f0 with the spare fork and the metal revision's quick groups, while another run's single-threaded ``sdc`` audit shared the machine; 21 min 18 s earlier at commit 5c2e357, while a whole sign-off run was in its timing phase
   * - SP-4
     - The release run's time was asserted, not shown. Five sign-off runs one after another take about 7.4 hours, and the metal chain waits for the spare revision (about 7 minutes of build, 23 minutes of incremental detailed routing and 85 minutes of sign-off).
     - minor
     - The metal stage starts when the spare revision's final database is written, and the five sign-off runs go side by side. The release run must stay within about four hours.
     - open: the four-hour bound is not met. One sign-off run holds a main process of 13 to 15 GB and about 2.5 to 3 GB for each core that it is given (34.5 GB at ``-j 7``, 38.3 GB at the default core count), and about 21 GB through its single-threaded ``sdc`` audit, so no two runs fit in the build machine's 47 GB. ``make signoff`` runs the five sign-off runs one after another from the moment the base layout is written, with the other layouts, the metal stage and the own checks beside them. Run *Release 1.2*: 6 hours 39 minutes from a clean checkout, peak memory in use 33.3 GB, SIGNOFF PASS for all five
   * - SP-5
     - The ECO's budgets (+90.3 ps on the lookup, 22.5 ps on the tag stage) were the grade's, while the spare revision is placed, clocked with about 140 more ungated sinks and repaired again. A spare revision rebuilt with spares fitted to the one known change would prove nothing about an unforeseen fix.
     - minor
     - The budgets are read from the spare revision's final layout. The spare plan is fixed and signed off before the ECO is designed. A rebuild is recorded as a miss of the spare plan and may change the count, mix or spacing over the whole block only.
     - the worst paths by class and the tag stage on the spare revision's final layout, against the grade's (``make spare-path-classes-final``, ``make spare-tag-path-final``); the metal revision's paths against those budgets (``make metal-path-classes``: the lookup into ``lk_alloc_ok_q`` at +47.3 ps of its +90.7 ps); the spare plan did not change with the ECO, and its final layout, the ECO's start, has SIGNOFF PASS (run *Spare revision and metal ECO*)
   * - PM-1
     - Read hits every two cycles to one check line while the scheduler holds ``sch_cmd_ready`` low for 30 cycles. The data-command queue reaches three, ``req_ready`` stays high, and read 18 is taken, then refused at the head for command credit and queued; its check word reaches the table in cycle 23.
     - serious
     - The front end takes no request while the queue holds more than two commands, and the head takes an operation while it holds five or fewer of its eight. The assertion on the table write no longer leaves out requests held for credit.
     - ``test=protocol +ports`` (hit latency, phase (e): 30-cycle holds in every 200 cycles); with the old credit rule the assertion fails there (check word at age 7)
   * - PM-2
     - ``clk_reset_cfg`` rises asynchronously and fed the D inputs of ``request``, ``reg_ack`` and the 32 ``reg_rdata`` flops. With ``rst_n`` falling inside the setup window of the acknowledge edge, the flops resolve apart: ``reg_ack`` high while the request stays up, and a ghost access after the reset with whatever the pins then hold.
     - serious
     - Only ``reg_ack`` samples ``clk_reset_cfg``. The request clears a cycle after ``reg_ack`` rises, and ``reg_rdata`` loads on the synchronized acknowledge alone. The interface states that an acknowledge at the first ``cfg_clk`` edge after ``rst_n`` falls can belong to an access that the reset undoes.
     - the RTL itself: only ``reg_ack`` reads ``clk_reset_cfg``, which a reading of ``mdc_reg.sv`` shows; no simulation shows a metastable sample, and the sign-off's ``crossings`` check is not known to judge this case. ``test=protocol +ports`` sweeps the access across a clk reset
   * - PM-3
     - Hits with a miss every sixth request: the tracker offers a parent-line read in a read's cycle 5, the arbiter grants it, and the read's command is taken at the seventh edge, which the interface did not allow.
     - minor
     - The interface gives the sixth edge, a cycle later for each metadata or earlier data command offered ahead of it.
     - ``test=protocol +ports`` (hit latency, phases (c) and (d))
   * - PM-4
     - ``reg_req`` now feeds the handshake registers through gates, while the interface said every port meets its register with no logic between.
     - minor
     - The interface and the specification list the inputs that reach a register through a gate, ``reg_req`` among them; the 5 ns budget leaves room.
     - the sign-off's ``sdc`` and ``slack`` checks on the register port
   * - PM-5
     - At 937.5 ps the 80 ns round trip brings the first beat back at the 86th edge, so the loop needs (86 + 10) / 2 = 48.0 entries, not 47.7.
     - minor
     - The specification and the interface say that the grade needs all 48 entries and has none to spare.
     - the grade's workload (``seq_gbps`` with the DRAM round trip at 86 cycles) and ``test=protocol +ports`` (round trip 86)
   * - RH-1
     - A read P meets a correctable tag error and becomes a tag repair in its cycle 3. A read hit Q to another set is taken at the pins in that cycle, since ``req_ready`` was still high, and arrives at the head in the repair's cycle 4, which the head kept empty for the repair's tag write. Q enters a cycle late and writes its check word in cycle 5.
     - serious
     - In a repair's cycle 4 the head takes a request from the front end, and the repair's tag write moves to cycle 5, when that request is in the tag stage. A request in the repair's own set read the tag before the repair wrote it, so it is cancelled and replays; without that, it became a second repair and one error counted twice in ``TAG`` (found by the new test).
     - the review's case on the changed RTL (Q's check word in cycle 4); ``test=protocol +ports`` (``tag_repair_hit``: a hit of another set at the head in the repair's cycle 4 on time, one of the same set replayed with one ``TAG`` count)
   * - RH-2
     - A parity drop of line A in set 1 cancels a younger read R of check line B in the same set, and a read hit Q of B right behind R is held by the check-line compare. With the queue re-entered oldest first, Q then waited behind the read of A, which kept replaying while the tracker was full: check word 206 cycles late. A scrub read's drop does the same without a miss.
     - serious
     - An entry of the replay queue waits only for older entries of its check line, and the entries that may go re-enter in turn. A drop no longer cancels a request of its set that hit another way, so R goes on and Q meets no replay of its check line (specification, section *Pipeline*).
     - the review's cases on the changed RTL; ``test=protocol +ports`` (``upset_hit``: R and Q, or a write and a read of one data line, at the second to fourth edges after the dropping read, commands at the sixth edge); pipeline model run ``pipeline_warm``
   * - UD-1
     - A read R1 becomes a tag repair for an uncorrectable error in way 2 of its set, and a metadata read M2 of the same set is at the head in R1's cycle 3. M2 reads the set's valid bits before the repair invalidates way 2 and carries them into its cycles 3 and 4, where the new assertions on carried set bits fire, although a metadata read uses no set bits and is never replayed.
     - minor
     - The two assertions leave out metadata reads.
     - the review's case on the changed RTL
