Release 1.4
===========

Release 1.4 is the five revisions built from the RTL after release 1.3, which
mends two faults at the ports: a read hit taken in the cycle in which an older
request is sent back goes to the head ahead of the replays (run *Hits ahead of
replays*), and a parity drop no longer sends back a hit in another way of its
set (run *Hits beside a drop*). Its verdicts come from one run of ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit a207d2f
with an empty ``build/``, in a folder beside the lock folder, so that every
run compared the lock.

Commit a207d2f differs from 616b352, the commit that run *Hits beside a drop*
built and recorded, in documents, model figures and one setting: the metal
revision's sign-off configuration has ``patience = 4`` in place of 2. No RTL,
testbench, constraint, flow script or setting of the layout changed.

The metal revision's ``rtl`` check
----------------------------------

In run *Hits beside a drop* the metal revision failed its ``rtl`` check,
which compares the final netlist with the RTL, and passed it when run again
on the same build. Every input file of the failing and the passing run has the
same SHA-256 in their reports. Their folders differ in what the check did
with them:

.. list-table::
   :header-rows: 1

   * - Metal revision, ``rtl``
     - Failing run (whole sign-off)
     - Passing runs (alone, and whole sign-off)
   * - Readings of the RTL in the check's folder
     - as written, then optimised
     - as written
   * - Last solver call
     - 100 conflicts a node, on the optimised reading
     - 3,000 conflicts a node, on the reading as written
   * - Registers compared
     - 20,821, 409 of them undecided
     - 21,013, 78 of them left to random cycles
   * - Result
     - 28 ``sch_wr_mask`` outputs differ, 24 mask registers without a partner
     - every output proved equal

The check's solver calls have time-outs, which ``patience`` multiplies, and a
call that runs out leaves its points undecided without a message. The
failing run shared its seven cores with the same run's ``drc``, ``gatesim``
and ``mutants`` checks. We take a time-out on the first reading as the likely
cause; the reports do not show it, so it is not proved. The metal revision's
configuration now gives its tools four times their time-outs, twice what it
gave before.

How it ran
----------

The make runs two lanes, as in run *Release 1.3*: the base's layout and then
the five sign-off runs one after another at ``-j 7``; beside them the other
layouts at eight threads each and then each revision's own checks. No other
build or test ran on the machine.

The run started at 22:06:05 and ended at 01:16:13 (UTC), 3 hours 10 minutes
in all (``release run: 3 h 10 min``), as in run *Hits beside a drop*. The
memory in use, sampled every 30 s, peaked at 33.1 GB (33133 MB) at 00:46:08,
in the metal revision's run. The ``sdc`` audits ended 2,007 to 2,465 s into
their runs.

.. list-table::
   :header-rows: 1

   * - Part
     - Started
     - Ended
   * - base layout, grade layout (side by side)
     - 22:06:05
     - 22:08:38, 22:09:02
   * - spare revision, metal stage, ECO revision layouts
     - 22:09:02
     - 22:13:36
   * - own checks of the five, in turn
     - 22:13:36
     - 22:40:20
   * - sign-off run of the base
     - 22:08:38
     - 22:50:08
   * - sign-off run of the ECO revision
     - 22:50:08
     - 23:24:07
   * - sign-off run of the grade
     - 23:24:07
     - 00:00:54
   * - sign-off run of the spare revision
     - 00:00:54
     - 00:39:45
   * - sign-off run of the metal revision
     - 00:39:45
     - 01:16:12

All five layouts came out with the DEF SHA-256 of the layouts that run *Hits
beside a drop* built and recorded: the base's ``final.def``
70b11c2cb7b674df..., the ECO revision's ``lock.def`` 2d7b1d56cb3d6ea3..., the
grade's ``final.def`` 3f88619e1a1aa249..., the spare revision's ``final.def``
cd155c2e6f38925b... and the metal revision's ``metal.def`` 812b185e2d1973f2....

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (``--release``)
     - Own checks
   * - base
     - SIGNOFF PASS, 29 passed, record 24 of 24, goals 2 of 2; setup +47.3 ps
       (func, SS, in the L2 dirty-row select), +399.7 ps (shift, SS), hold
       +8.9 ps (FF); IR drop 1.74%; coverage 98.6% and 97.9%; mutants 26 of 30
       and 19 of 20; 41 min
     - all passed: tag stage 798.6 ps of 800, SLVT 6.6%, utilization 52.44%,
       scan shift 16 of 16 (longest 1,370), idle 11.4% (4.67 mW of standard
       cells)
   * - ECO revision
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4 (92 cells added,
       0 removed, 0 moved, 3 resized), frozen 6 of 6; setup +31.9 ps, hold
       +9.1 ps; IR drop 1.74%; 34 min
     - all passed: equivalence with the patched RTL EQUIVALENT (exit 0), tag
       stage 799.0 ps, SLVT 6.6%, utilization 52.51%, scan shift 16 of 16
       (longest 1,374), idle 11.4% (4.67 mW)
   * - speed grade 1067
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4, frozen 4 of 4;
       setup +34.5 ps, +292.9 ps (shift), hold +11.1 ps; IR drop 1.84%; 34.13
       GB/s on hits, sequential lines and the sustained load; 37 min
     - all passed: equivalence EQUIVALENT (exit 0), tag stage 710.7 ps of 750,
       SLVT 8.1%, utilization 52.48%, scan shift 16 of 16 (longest 1,371),
       idle 11.1% (4.89 mW)
   * - spare revision
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4, frozen 4 of 4;
       setup +33.7 ps, +294.9 ps (shift), hold +11.3 ps; IR drop 1.84%; 34.13
       GB/s on all three streams; 39 min
     - all passed: equivalence EQUIVALENT (exit 0), tag stage 722.4 ps,
       SLVT 8.1%, utilization 52.81% with the spares, scan shift 16 of 16
       (longest 1,382), idle 11.8% (5.25 mW), spare distance within 25 um
   * - metal revision
     - SIGNOFF PASS, 30 passed, record 27 of 27, goals 8 of 8 (0 cells added,
       removed, moved or resized, 40 nets routed again), frozen 7 of 7 against
       the spare revision; ``rtl`` 7 of 7 (635 of 635 outputs proved, 78 of
       64,843 compare points left to random cycles); setup +36.3 ps, +209.3 ps
       (shift), hold +11.3 ps; IR drop 1.84%; 34.13 GB/s on all three streams;
       36 min
     - all passed: equivalence with the patched RTL EQUIVALENT (exit 0), tag
       stage 722.4 ps, scan shift 16 of 16, idle 11.5% (5.06 mW); with the
       free spares alone 35.0 um (AO22) and 25.05 um (inverter), reported and
       not judged, as in run *Hits beside a drop*

Every figure equals that of the revision's run on the same layout in run
*Hits beside a drop*. The make ended with ``all five revisions passed sign-off
and their own checks``. The five sign-off verdicts::

    SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc_1067: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc_1067_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc_1067_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` then ran in the same clone (5 minutes 25 seconds) and built
the views of the five layouts; the hand-off check passed on each, and the
metal revision's GDS differs from the spare revision's in M2 to M7 and V1 to
V6 only. The SPEF of the base carries 118,004 nets and 276.6 pF and the
grade's 119,363 nets and 271.0 pF, as in the hand-off of run *Hits beside a
drop*.

Not run
-------

The plan's four hours for the five sign-off runs side by side (review item
SP-4) is still not met in that form: they ran one after another, in 3 hours
10 minutes with the layouts and own checks beside them. One passing run of
the metal revision's ``rtl`` check does not show that its earlier failure
cannot come back: the cause above is inferred from the check's files, and no
run repeated the failing conditions on purpose.
