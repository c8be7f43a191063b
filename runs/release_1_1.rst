Release 1.1
===========

Release 1.1 adds the speed grade 1067 to release 1.0's base and ECO revision.
Its verdicts come from one run of ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` in a clean checkout of commit 6cfcb4c (a fresh clone with an empty
``build/``). That commit differs from b79e4e9, where the grade was signed off
with ``--record``, only in the README, ``doc/`` and ``runs/``, so it builds the
same design.

How it ran
----------

The make rebuilt each revision from synthesis and signed it off at the release
bars, then ran its own checks, in the order base, ECO revision, speed grade. It
started at 12:33 and ended at 17:01 (UTC), 4 hours 28 minutes in all.

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout rebuilt
     - SHA-256 of the layout
     - Sign-off
     - Own checks
   * - base
     - ``build/final/final.def``
     - 1dd9355d..., release 1.0's
     - SIGNOFF PASS, 29 passed, record 24 of 24
     - all passed
   * - ECO revision
     - ``build/lock/lock.def``
     - 55bed79c..., release 1.0's
     - SIGNOFF PASS, 30 passed, record 24 of 24
     - all passed, equivalence EQUIVALENT (exit 0)
   * - speed grade 1067
     - ``build/g1067/final/final.def``
     - 530d4e2d..., as signed off in run *Speed grade 1067*
     - SIGNOFF PASS, 30 passed, record 24 of 24
     - all passed, equivalence EQUIVALENT (exit 0)

The full sums are 1dd9355d6053a09eaa355f815e38aef205fe65c30ad4d94f806e63fcd6adffb6
for the base and 55bed79cd9078854a5546d44789e606d2a76e32241d35add5089ecf7d68e7cea
for the ECO revision, and the grade's is
530d4e2d43ad89400c83b575ca374cdb7d1ccfa25cefd23bb1ffe425d7610287. The ``sdc``
audit was again the longest step of each sign-off, at 4,598 s of the base's
run, 4,630 s of the ECO's and 3,840 s of the grade's.

Sign-off, base (``signoff/mdc.toml --release``)
-----------------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  crossings    5 of 5 items passed, 454 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  slack        45 of 45 items passed, 1088 s
    PASS  lvs          7 of 7 items passed, 1099 s
    PASS  gatesim      22 of 22 items passed, 1205 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  power        4 of 4 items passed, 1812 s
    PASS  routing      6 of 6 items passed, 1850 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  rtl          7 of 7 items passed, 2120 s
    PASS  sdc          21 of 21 items passed, 4598 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=89634 die_area_um2=46580 power_mw=125.38 setup_slack_ns=0.061799 hold_slack_ns=0.011341 ...
    SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the base: tag stage 785.5 ps (limit 800); gate-to-leaf
insertion 239.6 ps at worst (limit 300); SLVT 6.8% (limit 28%); starting
utilization 52.00%; scan shift 16 of 16 chains (longest 1,360 flops); the
four-state reset check passed; idle power 11.3% of full load (4.636 of 41.133
mW; limit 15%). These equal release 1.0's.

Sign-off, ECO revision (``signoff/mdc_eco.toml --release``)
-----------------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  frozen       6 of 6 items passed, 949 s
    PASS  gatesim      24 of 24 items passed, 1155 s
    PASS  slack        45 of 45 items passed, 1258 s
    PASS  lvs          7 of 7 items passed, 1419 s
    PASS  drc          3 of 3 items passed, 2090 s
    PASS  power        4 of 4 items passed, 2249 s
    PASS  routing      6 of 6 items passed, 2376 s
    PASS  ir           2 of 2 items passed, 2557 s
    PASS  rtl          7 of 7 items passed, 2791 s
    PASS  sdc          21 of 21 items passed, 4630 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=89752 die_area_um2=46580 power_mw=125.4 setup_slack_ns=0.023135 hold_slack_ns=0.01134 ...
    SIGNOFF PASS mdc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of the ECO revision: equivalence of the ECO's final netlist with its
changed RTL EQUIVALENT (exit 0); tag stage 785.7 ps (limit 800); gate-to-leaf
insertion 239.6 ps at worst; SLVT 6.8%; starting utilization 52.05%; scan
shift 16 of 16 chains (longest 1,363 flops); the four-state reset check
passed; idle power 11.3% of full load (4.637 of 41.140 mW). These equal
release 1.0's.

Sign-off, speed grade 1067 (``signoff/mdc_1067.toml --release``)
----------------------------------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  frozen       4 of 4 items passed, 688 s
    PASS  crossings    5 of 5 items passed, 976 s
    PASS  slack        45 of 45 items passed, 983 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  lvs          7 of 7 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  routing      6 of 6 items passed, 1722 s
    PASS  power        4 of 4 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 2030 s
    PASS  rtl          7 of 7 items passed, 2166 s
    PASS  sdc          21 of 21 items passed, 3840 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: bench_hit_gbps=34.13 bench_load_gbps=34.13 bench_seq_gbps=34.13 ... synth_cells=90287 die_area_um2=46580 power_mw=134.39 setup_slack_ns=0.00823 hold_slack_ns=0.011454 ...
    SIGNOFF PASS mdc_1067: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of the grade: equivalence of the final netlist with its RTL
EQUIVALENT (exit 0); tag stage 727.5 ps (limit 750); gate-to-leaf insertion
233.5 ps at worst (limit 300); SLVT 8.9% (limit 28%); starting utilization
52.13%; scan shift 16 of 16 chains (longest 1,360 flops); the four-state reset
check passed; idle power 12.3% of full load (5.533 of 44.932 mW; limit 15%).
The four rows of ``tb/pending`` (the grade's surviving mutants, under keys of
the project's own) did not hold the release open.

Hand-off views
--------------

``make handoff THREADS=8`` ran next in the same clone, on the three layouts
above, in 4 minutes 33 seconds. The hand-off check passed for each revision:
10 of 10 views, 1,282 of 1,282 ports as pins of the abstract and of both
models, and a clock-to-output arc on 638 of 651 outputs (13 tied constant),
lower at the fast corner than at the slow one on every output.

.. list-table::
   :header-rows: 1

   * - Revision
     - SPEF nets
     - Wire capacitance
     - Largest clock-to-output, fast against slow
   * - base
     - 116,722
     - 269.191 pF
     - ``sch_wr_data[85]``, 479.5 against 934.3 ps
   * - ECO revision
     - 116,817
     - 269.545 pF
     - ``sch_wr_data[85]``, 479.5 against 934.3 ps
   * - speed grade 1067
     - 116,058
     - 268.512 pF
     - ``rsp_data[89]``, 460.6 against 914.8 ps

Earlier runs from commit b79e4e9
--------------------------------

Before this run, the same make in a clean checkout of b79e4e9 gave SIGNOFF
PASS at the release bars for the base (29 passed, record 24 of 24, 90 minutes
20 seconds with its own checks) and, through ``make grade-signoff
SIGNOFF_FLAGS=--release``, for the grade (30 passed, record 24 of 24, 89
minutes 37 seconds). That make was stopped as the ECO revision's part began,
because its release run would have ended past the time left, so the ECO's
verdict from that checkout was never made. The run above made all three in
one make.

Not run
-------

Nothing of ``make signoff`` or ``make handoff`` was left out. The slow and
fast SPEF of each revision carry the same wires, because the kit's extraction
rules have one model.
