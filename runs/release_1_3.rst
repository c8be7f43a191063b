Release 1.3
===========

Release 1.3 is release 1.2's five revisions with the four faults at the ports
mended (run *Faults at the ports*). Its verdicts come from one run of ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean checkout with an empty
``build/``: a fresh clone of commit 36c3e36 in a folder beside the lock
folder, so that every run compared the lock.

Twelve minutes into the base's sign-off run the clone was brought forward to
commit 218954b, which adds only documents, a layout picture and the metal
revision's rows of ``runs/signoff.csv`` from its ``--record`` run (run *Faults
at the ports*). Without those rows the metal revision's ``record`` check would
have compared its new layout with release 1.2's figures. No layout step, key
or check reads the files that changed, and the base's run read its record rows
at its end, from a file whose base rows 218954b leaves as they were.

How it ran
----------

The make runs two lanes, as in run *Release 1.2*: the base's layout and then
the five sign-off runs one after another at ``-j 7``; beside them the other
layouts at eight threads each and then each revision's own checks. The CI
test (``.ci/run`` at 218954b, in another clone) ran beside the first 16
minutes of it, from 06:06 to 06:22.

The run started at 06:05:20 and ended at 09:20:48 (UTC), 3 hours 15 minutes
in all (``release run: 3 h 15 min``), against 6 hours 39 minutes in run
*Release 1.2*, whose ``sdc`` audits ended 3,889 to 5,493 s into their runs;
here they ended 1,987 to 2,582 s in. The memory in use, sampled every 30 s, peaked at 37.8 GB
(38657 MB) at 06:18:20, while the CI test ran beside the base's sign-off run
and the spare revision's layout; after the CI test it peaked at 34.4 GB (35245
MB) at 08:49:23, in the metal revision's run.

.. list-table::
   :header-rows: 1

   * - Part
     - Started
     - Ended
   * - base layout, grade layout (side by side)
     - 06:05:20
     - 06:10:32, 06:10:43
   * - spare revision, metal stage, ECO revision layouts
     - 06:10:43
     - 06:21:01
   * - own checks of the five, in turn
     - 06:21:01
     - 06:53:34
   * - sign-off run of the base
     - 06:10:32
     - 06:54:01
   * - sign-off run of the ECO revision
     - 06:54:01
     - 07:29:05
   * - sign-off run of the grade
     - 07:29:05
     - 08:05:28
   * - sign-off run of the spare revision
     - 08:05:28
     - 08:42:33
   * - sign-off run of the metal revision
     - 08:42:33
     - 09:20:48

All five layouts came out with the DEF SHA-256 of the layouts that the
``--record`` runs of run *Faults at the ports* signed off: the base's
``final.def`` 65a6051e463d9fad..., the ECO revision's ``lock.def``
b9bf52f2477197a4..., the grade's ``final.def`` c60278b64451edea..., the spare
revision's ``final.def`` 30c0e9c73d7a0bc5... and the metal revision's
``metal.def`` f040e382ac9908e9.... The GDS files differ only in the dates of
their library and structure headers: with those left out, the base's and the
metal revision's GDS hash the same in both builds.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (``--release``)
     - Own checks
   * - base
     - SIGNOFF PASS, 29 passed, record 24 of 24, goals 2 of 2; setup +30.6 ps
       (func, SS), +365.6 ps (shift, SS), hold +12.0 ps (FF); IR drop 1.73%;
       coverage 99.6% and 99.2%; mutants 26 of 30 and 18 of 20; 44 min
     - all passed: tag stage 779.3 ps, gate-to-leaf 230.8 ps at worst, SLVT
       7.0%, utilization 52.12%, scan shift 16 of 16 (longest 1,360), idle
       11.1% (4.51 mW of standard cells)
   * - ECO revision
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4 (95 cells added,
       0 removed, 0 moved, 11 resized), frozen 6 of 6; setup +30.7 ps, hold
       +12.1 ps; IR drop 1.73%; 35 min
     - all passed: equivalence with the patched RTL EQUIVALENT (exit 0), tag
       stage 779.4 ps, SLVT 7.0%, utilization 52.12%, scan shift 16 of 16
       (longest 1,364), idle 11.1% (4.51 mW)
   * - speed grade 1067
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4, frozen 4 of 4;
       setup +19.4 ps, +252.7 ps (shift), hold +12.4 ps; IR drop 1.84%; 34.13
       GB/s on hits, sequential lines and the sustained load with the 86-cycle
       round trip; 36 min
     - all passed: equivalence EQUIVALENT (exit 0), tag stage 726.0 ps of 750,
       gate-to-leaf 231.2 ps, SLVT 7.9%, utilization 52.11%, scan shift 16 of
       16, idle 11.2% (4.91 mW)
   * - spare revision
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4, frozen 4 of 4;
       setup +39.2 ps, +242.7 ps (shift), hold +11.8 ps; IR drop 1.83%; 34.13
       GB/s on all three streams; 37 min
     - all passed: equivalence EQUIVALENT (exit 0), tag stage 729.5 ps,
       gate-to-leaf 211.7 ps, SLVT 6.3%, utilization 52.44% with the spares,
       scan shift 16 of 16 (longest 1,371), idle 11.8% (5.15 mW), spare
       distance within 25 um
   * - metal revision
     - SIGNOFF PASS, 30 passed, record 27 of 27, goals 8 of 8 (0 cells added,
       removed, moved or resized, 40 nets routed again), frozen 7 of 7 against
       the spare revision; setup +20.6 ps, +173.1 ps (shift), hold +11.9 ps; IR
       drop 1.83%; 34.13 GB/s on all three streams with ``CTRL`` at reset and
       with ``CTRL.lock`` at 0; 38 min
     - all passed: equivalence with the patched RTL EQUIVALENT (exit 0), tag
       stage 729.5 ps, SLVT 6.3%, scan shift 16 of 16, idle 11.4% (4.96 mW),
       spare distance within 25 um; with the free spares alone 26.6 um
       (inverter), 26.8 um (NAND2) and 35.7 um (AO22), reported and not
       judged, as in run *Faults at the ports*

Every figure equals that of the revision's ``--record`` run on the same
layout in run *Faults at the ports*.

The make ended with ``all five revisions passed sign-off and their own
checks``. The five sign-off verdicts::

    SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc_1067: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc_1067_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdc_1067_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

``make handoff`` was not run in this clone; the hand-off views of the five
layouts come from the build of run *Faults at the ports*, whose layouts have
the same DEF SHA-256 as here. The plan's four hours for the five sign-off runs
side by side (review item SP-4) is still not met in that form: they ran one
after another, in 3 hours 15 minutes with the layouts and own checks beside
them.
