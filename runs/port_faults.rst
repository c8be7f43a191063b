Faults at the ports
===================

Four faults showed at the ports of release 1.2, in RTL that every revision
shares. Each is mended at its cause, each has a port test that fails on the
RTL of release 1.2 and passes on the mended RTL, and all five revisions were
laid out again from the mended RTL (the base, the grade and the spare revision
as new runs, the ECO revision and the metal revision by their ECO stages on
the new databases).

Causes and fixes
----------------

*A parent line back before its root-line read is taken.* A tracker entry (and
the writeback buffer's head) took parent-line beats only once its root-line
read had been taken. With other fetches' commands ahead of the root-line read,
the parent line came back first and was dropped, and the entry waited for
ever. Parent beats are now kept from the cycle the parent read is taken. The
message model already sent both reads at once and took their returns in any
order, so it needed no change; the RTL had split the fetch into two states
that the model did not have.

*A register access across a clk reset.* The clk reset cleared the request
synchronizer and the acknowledge while the cfg side still held the request,
so an acknowledge on its way was cut into a pulse, and the access was carried
out and acknowledged again with ``reg_req`` low. The request to ``clk`` now
stays up until ``reg_ack`` rises, ``reg_ack`` falls at the first edge that
samples ``reg_req`` low, and a reset synchronizer of ``rst_n`` on ``cfg_clk``
keeps the port from taking an acknowledge while the clk domain is in reset.
Only ``reg_ack`` samples that synchronizer's output (review item PM-2).

*A hit's check word late in a full-rate stream.* ``req_ready`` was high while
the request queue had room for two beats, so a head slot lost to a fill, a
scrub read or a replay left requests queued behind it for as long as the
stream ran. A second cause showed with no slot lost: a write entered the head
with its second beat, one cycle later than a read taken in the cycle of its
first beat, so every read behind a write slipped a cycle. Now a request is
taken only when it reaches the head in the next cycle, the front end's request
goes first, fills and scrub reads take the cycles that ``req_ready`` leaves
free, a write enters the head with its first beat, and no request is taken
while the data-command queue is over its credit (review item PM-1).

*Full read rate ending at a round trip of 85 cycles.* A read held the table's
credit from its acceptance to its response, the round trip plus eleven cycles,
and the testbench counts reads outstanding over the same span. A hit read's
command now passes the empty data-command queue in its cycle 5, and the east
clock gate opens a cycle ahead, so the command is taken at the sixth edge and
the loop is the round trip plus ten cycles: 48 entries cover 86 cycles.

The check-word assertion now judges every read hit's table write. It leaves
out only reads that replayed and reads that waited behind a replay. On the
first versions of the change it fired in the workload, resets, registers,
stalls and random runs (check word at age 5), and with the old credit rule it
fires in the hit-latency test's scheduler-hold phase (age 7).

Tests
-----

The four tests are the port patch's (``eco/port_tb.patch``). On the RTL of
release 1.2 (commit bcc1586) with the patch, in Verilator:

::

    fetch_order  BENCH FAIL at 1415.0 ns: fetch order, round 0, 2 misses before it: read 1c of
                 line 298e1018 (address a63840600) not answered after 1000 cycles
    reg_reset    BENCH FAIL at 5259.5 ns: write fe2f to SCRUB_INTERVAL, rst_n low 14.7 ns after
                 reg_req rose for 10 cycles: reg_ack fell while reg_req was high
    hit_latency  BENCH FAIL at 1484.0 ns: isolated: 16 of 16 hit reads after an idle gap had
                 their command taken more than 6 cycles after acceptance, worst 8
    round_trip   BENCH FAIL at 22341.0 ns: round trip 86: 2969 reads taken in 6000 cycles
                 (0.4948 a cycle), full rate is 3000

On the mended RTL every run of every revision's bench passes in Verilator,
and the base's in the simulator too (15 of 15 runs each). The worst read hit
that waited behind a replay had its check word in the table 655 cycles after
acceptance (the errors run of the base's bench, behind a miss that kept
replaying); in the hit-latency and round-trip tests no read hit was past cycle
4.

.. list-table:: Workload figures with the DRAM round trip at 80 ns (86 cycles at 937.5 ps)
   :header-rows: 1

   * - Revision
     - ``hit_gbps``
     - ``seq_gbps``
     - ``load_gbps``
   * - base (release 1.2's RTL, 80 cycles)
     - 32.00
     - 32.00
     - 32.00
   * - base (mended)
     - 32.00
     - 32.00
     - 32.00
   * - grade (release 1.2's RTL, locked test at 86 cycles)
     - 34.13
     - 33.74
     - 34.13
   * - grade (mended)
     - 34.13
     - 34.13
     - 34.13

The sign-off's ``mutants`` group on the base with the port tests first caught
25 of 30 (under the bar of 26): a dirty bit of L2 set 58 stuck clear survived.
The fetch-order test now ends with a write under a cold parent of each of the
64 L2 sets and a flush, and catches it: 26 of 30 (survivors 8, 16, 23 and 28,
the last the queue's second position, which the new ``req_ready`` rule never
fills).

Layouts
-------

All five layouts were rebuilt from synthesis or by their ECO stages, with the
flow's own timing at the slow corner for setup and the fast one for hold:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells after synthesis
     - Setup (ps)
     - Hold (ps)
     - Stage figures
   * - base
     - 90,632 (89,654 in release 1.2)
     - +29.7
     - +12.1
     - 0 routing violations; release 1.0's pins
   * - ECO revision
     - 90,533 (patched RTL)
     - +20.2
     - +12.1
     - 95 logic cells added, 0 removed, 75 resized; setup repair with a 15 ps margin
   * - grade
     - 90,280 (90,307)
     - +22.4
     - +12.5
     - 0 routing violations; tag stage 726.0 ps of 750
   * - spare revision
     - the grade's, and the spares
     - +39.0
     - +12.3
     - 0 routing violations
   * - metal revision
     - 90,873 (patched RTL)
     - +5.9
     - +12.3
     - 0 cells added, 20 spares used

Two ECO scripts needed a change to find their nets in the new netlists. The
victim-lock ECO found the looked-up line bits only beside XOR gates, and
synthesis now compares them in AND-OR gates that take both polarities. The
metal ECO found no net carrying the set compare of writeback entry 1 alone,
because synthesis merged it with the entry's valid bit; the merged net serves,
since the change joins it with the valid bit again. Without a setup margin,
the victim-lock ECO's repair left the lookup into ``lk_alloc_ok_q`` at +0.7
ps, so its repair now keeps 15 ps.

The base's first new run placed its pins by the floorplan's own rule, which
moved 1,248 of them from release 1.0's, and the grade's sign-off run failed
its frozen check on pins and pin order against that layout (1,248 and 1,221
changes). The base, like every later layout, now keeps release 1.0's pins from
the pin table, and its flow timing went from +44.9 ps to +29.7 ps with them.
On the base's first new layout, the first sign-off run failed its recovery
check in shift mode, where ``rst_n`` now also reaches the register port's
synchronizer on ``cfg_clk`` (-4.47 ns at SS against the clk budget that the
shift constraints gave ``rst_n``), and was stopped there. The shift
constraints now bound ``rst_n`` like a crossing, as the functional ones did,
and the next run on that layout passed (SIGNOFF PASS, 28 passed, setup +62.5
ps).

The metal revision's worst path, ``u_l1.rq_seq`` into ``lk_reserved_q``, lost
33 ps against the spare revision, whose final layout gives +39.0 ps: the
metal stage joins a spare's input to the set-compare net of entry 1 on that
path.

Sign-off
--------

Each new layout was signed off with ``signoff run --record`` at ``-j 9``, one run
at a time, with the own checks beside the runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Figures
     - Own checks
   * - base
     - SIGNOFF PASS, 28 passed (02:39 to 03:17)
     - setup +30.6 ps (func, SS), +365.6 ps (shift, SS); hold +12.0 ps (FF); IR
       drop 1.73%; 32.00 GB/s on all three streams; coverage 99.6% and 99.2%;
       mutants 26 of 30 and 18 of 20
     - all passed: tag stage 779.3 ps, gate-to-leaf 230.8 ps, SLVT 7.0%,
       utilization 52.12%, scan shift 16 of 16, idle 11.1% (4.51 of 40.57 mW)
   * - grade
     - SIGNOFF PASS, 29 passed (03:17 to 03:55)
     - setup +19.4 ps (func, SS), +252.7 ps (shift, SS); hold +12.4 ps (FF); IR
       drop 1.84%; 34.13 GB/s on hits, sequential lines and the sustained load
       with the DRAM round trip at 86 cycles; frozen 4 of 4 against the base;
       mutants 26 of 30 and 18 of 20
     - all passed: equivalence EQUIVALENT, tag stage 726.0 ps of 750,
       gate-to-leaf 231.2 ps, SLVT 7.9%, utilization 52.11%, scan shift 16 of
       16, idle 11.2% (4.91 of 43.66 mW)
   * - ECO revision
     - SIGNOFF PASS, 29 passed (03:55 to 04:31)
     - setup +30.7 ps (func, SS), +365.6 ps (shift, SS); hold +12.1 ps (FF); IR
       drop 1.73%; goals 4 of 4 (95 cells added, 0 removed, 0 moved, 11 resized
       by the sign-off's count); frozen 6 of 6 against the base; mutants 26 of 30
       and 18 of 20
     - all passed: equivalence with the patched RTL EQUIVALENT, tag stage 779.4
       ps, gate-to-leaf 230.8 ps, SLVT 7.0%, utilization 52.12%, scan shift 16 of
       16 (longest 1,364), idle 11.1% (4.51 of 40.58 mW)
   * - spare revision
     - SIGNOFF PASS, 29 passed (04:31 to 05:10)
     - setup +39.2 ps (func, SS), +242.7 ps (shift, SS); hold +11.8 ps (FF); IR
       drop 1.83%; 34.13 GB/s on all three streams; frozen 4 of 4 against the
       base; goals 4 of 4; mutants 26 of 30 and 18 of 20
     - all passed: equivalence EQUIVALENT, tag stage 729.5 ps of 750,
       gate-to-leaf 211.7 ps, SLVT 6.3%, utilization 52.44% with the spares,
       scan shift 16 of 16 (longest 1,371), idle 11.8% (5.15 of 43.59 mW),
       spare distance within 25 um
   * - metal revision
     - SIGNOFF PASS, 29 passed (05:22 to 06:05)
     - setup +20.6 ps (func, SS), +173.1 ps (shift, SS); hold +11.9 ps (FF); IR
       drop 1.83%; 34.13 GB/s on all three streams with ``CTRL`` at reset and
       with ``CTRL.lock`` at 0; goals 8 of 8 (0 cells added, removed, moved or
       resized, 40 nets routed again); frozen 7 of 7 against the spare
       revision; mutants 26 of 30 and 18 of 20
     - all passed: equivalence with the patched RTL EQUIVALENT, tag stage 729.5
       ps, SLVT 6.3%, scan shift 16 of 16, idle 11.4% (4.96 of 43.40 mW),
       spare distance within 25 um; with the free spares alone 26.6 um
       (inverter), 26.8 um (NAND2) and 35.7 um (AO22)

The metal revision's run was made after the other four had ended, on
the same build. Thirty minutes into it, ``make handoff`` (below) found the
metal revision's copy of the sources out of date against the testbench notes
changed since it was made, and copied it again from the same committed files;
the 35 inputs whose SHA-256 the run's report holds equal the files after the
copy. A make that copies a revision's sources should not run beside that
revision's sign-off, and none did after this.

The flow gave the metal stage +5.9 ps of setup; the sign-off gives +20.6 ps on
the extracted layout. Its survivors in the control draw are numbered 97 and
98 in this run; they are the two listed in ``tb/pending`` as 98 and 99 (the
``s2_valid | s3_valid`` term of ``l1_busy`` and the replay's stored sequence
number).

.. image:: ../doc/images/mdc_1067_metal_mended.png
   :width: 350

The new metal revision's ECO area, x 20 to 80 um and y 80 to 170 um of
``metal.def``: the 20 spares that the metal stage used (clusters c35, c47, c58,
c59, c70 and c71) and ``u_trk.lk_alloc_ok_q`` in black
(``checks/layout_picture.py --zoom 20,80,80,170 --highlight`` with the names of
``reports/spares_used.txt`` and ``u_trk.lk_alloc_ok_q*``).

Sign-off lines of the metal revision's run (``signoff run
signoff/mdc_1067_metal.toml --record -j 9``), notes left out:

::

    PASS  frozen       7 of 7 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 592 s
    PASS  slack        45 of 45 items passed, 643 s
    PASS  lvs          7 of 7 items passed, 753 s
    PASS  routing      6 of 6 items passed, 1286 s
    PASS  gatesim      24 of 24 items passed, 1366 s
    PASS  rtl          7 of 7 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 1723 s
    PASS  ir           2 of 2 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1833 s
    PASS  sdc          21 of 21 items passed, 2551 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mdc_1067_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hand-off views
--------------

``make handoff THREADS=4`` (05:46 to 06:00) wrote the views of all five new
layouts, each corner's timing model and SPEF in a session of its own, and the
hand-off check passed on each (all hand-off checks passed, five times):

.. list-table::
   :header-rows: 1

   * - Revision
     - SPEF (slow)
     - Largest clock-to-output, fast against slow
   * - base
     - 117,019 nets, 271.182 pF
     - ``scan_out[8]``: 465.6 against 912.4 ps
   * - ECO revision
     - 117,114 nets, 271.595 pF
     - ``scan_out[8]``: 465.6 against 912.4 ps
   * - grade
     - 117,601 nets, 265.404 pF
     - ``rsp_data[66]``: 460.8 against 923.8 ps
   * - spare revision
     - 115,977 nets, 258.398 pF
     - ``sch_wr_data[20]``: 452.5 against 887.2 ps
   * - metal revision
     - 115,995 nets, 258.543 pF
     - ``sch_wr_data[20]``: 452.5 against 887.2 ps

The metal revision's mask changes against the spare revision (KLayout XOR,
layer by layer): M2 to M7 and V1 to V6 change, every other layer is the same.

Mean clock arrival at the registers beside the ports, from the corner
sessions' ``reports/port_registers_CORNER.tsv``, over the 1,161 ``clk``
registers and the 64 ``cfg_clk`` registers: base 246.8 ps slow and 159.2 ps
fast on ``clk``, 40.9 and 28.7 ps on ``cfg_clk``; grade 256.4 and 166.1 ps,
41.1 and 28.8 ps. The scan order files give the base chains 0 to 4 at 1,360
flops and 5 to 14 at 1,359; the ECO revision's chain 2 holds the four
``w_way`` flops at positions 919 to 922 (1,364 flops); the grade's chains 0 to
8 hold 1,360 and 9 to 14 1,359; the spare and metal revisions' chains 0 to 9
hold 1,371 and 10 to 14 1,370; chain 15 holds 64 in all. The ECO revision's
slow model differs from the base's by 2.1 ps at most in a clock-to-output
table entry (``reg_rdata[29]``).

``make path-classes-final`` and ``make grade-path-classes-final`` (the
router's timer with the flow's constraints, on the final layouts) give the
tightest outputs ``sch_wr_data[18]`` at 124.1 ps (base) and
``sch_wr_data[186]`` at 82.4 ps (grade), and ``sch_wr_ready`` to the
write-beat registers at 35.5 ps in the grade. In the sign-off runs the worst
setup paths are inputs: the base's ``phy_rd_valid`` and ``sch_wr_ready`` at
30.6 ps, the grade's ``sch_cmd_ready`` into ``u_east.sch_cmd_addr[8]`` at
19.4 ps and ``phy_rd_valid`` at 21.9 ps; the grade's worst hold path, 12.4 ps,
lies inside the register block.

The release run of these layouts from a clean checkout is run *Release 1.3*.

