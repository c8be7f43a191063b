Release 1.1
===========

Release 1.1 adds the speed grade 1067 to release 1.0's base and ECO revision.
Its runs were made from a clean checkout of commit b79e4e9 (a fresh clone with
an empty ``build/``), at eight threads.

How it ran
----------

- ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in the clone first
  rebuilt the base from synthesis. ``build/final/final.def`` came out with
  release 1.0's SHA-256,
  1dd9355d6053a09eaa355f815e38aef205fe65c30ad4d94f806e63fcd6adffb6. It then
  ran the base's sign-off with ``--release`` (SIGNOFF PASS) and the base's own
  checks (all passed), in 90 minutes 20 seconds.
- The base's ``sdc`` audit took 4,356 s of that run, where release 1.0's
  whole base run took 2,285 s on the earlier machine. At that pace the ECO's
  and the grade's release runs in turn would have ended past the session's
  time, so the make was stopped as the ECO revision's part began, and the
  grade's part ran next on its own in the same clone:
  ``make grade-signoff SIGNOFF_FLAGS=--release THREADS=8``, the target that
  ``make signoff`` calls for the grade. The ECO revision's release run from
  this checkout was not made; see *Not run* below.

Sign-off, base (``signoff/mdc.toml --release``)
-----------------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  gatesim      22 of 22 items passed, 996 s
    PASS  lvs          7 of 7 items passed, 1024 s
    PASS  slack        45 of 45 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  power        4 of 4 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  routing      6 of 6 items passed, 1981 s
    PASS  ir           2 of 2 items passed, 2011 s
    PASS  rtl          7 of 7 items passed, 2204 s
    PASS  sdc          21 of 21 items passed, 4356 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=89634 die_area_um2=46580 power_mw=125.38 setup_slack_ns=0.061799 hold_slack_ns=0.011341 ...
    SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the base: tag stage 785.5 ps (limit 800); gate-to-leaf
insertion 239.6 ps at worst (limit 300); SLVT 6.8% (limit 28%); starting
utilization 52.00%; scan shift 16 of 16 chains (longest 1,360 flops); the
four-state reset check passed; idle power 11.3% of full load (4.636 of 41.133
mW; limit 15%). These equal release 1.0's.

Sign-off, speed grade 1067 (``signoff/mdc_1067.toml --release``)
----------------------------------------------------------------

``make grade-signoff SIGNOFF_FLAGS=--release THREADS=8`` in the same clone built
the grade from synthesis (``build/g1067/final/final.def`` with the SHA-256 of
the build signed off in run *Speed grade 1067*, 530d4e2d...), ran its
sign-off at the release bars and its own checks, and ended with no failed
step, in 89 minutes 37 seconds::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 633 s
    PASS  frozen       4 of 4 items passed, 835 s
    PASS  gatesim      24 of 24 items passed, 1103 s
    PASS  slack        45 of 45 items passed, 1118 s
    PASS  lvs          7 of 7 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  power        4 of 4 items passed, 1883 s
    PASS  routing      6 of 6 items passed, 2002 s
    PASS  ir           2 of 2 items passed, 2147 s
    PASS  rtl          7 of 7 items passed, 2314 s
    PASS  sdc          21 of 21 items passed, 4188 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: bench_hit_gbps=34.13 bench_load_gbps=34.13 bench_seq_gbps=34.13 synth_cells=90287 die_area_um2=46580 ...
    SIGNOFF PASS mdc_1067: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of the grade: equivalence of the final netlist with its RTL
EQUIVALENT (exit 0); tag stage 727.5 ps (limit 750); cell mix passed (SLVT
8.9%, starting utilization 52.13%); clock report passed; scan shift 16 of 16
chains (longest 1,360 flops); the four-state reset check passed; idle power
12.3% of full load (limit 15%). The four rows of ``tb/pending`` (the grade's
surviving mutants, under keys of the project's own) did not hold the release
open.

Not run
-------

- The ECO revision's release run from this checkout. Its layout was rebuilt
  in the working build with every flow change of this commit, and ``lock.def``
  came out with release 1.0's SHA-256,
  55bed79cd9078854a5546d44789e606d2a76e32241d35add5089ecf7d68e7cea (run *Speed
  grade 1067*, section *Release 1.0 rebuilt*), the layout whose release run
  from commit 6b7db56 passed (run *Release 1.0*). Its sign-off at the release
  bars was not run again from this checkout, so that verdict of release 1.1
  stands open.
