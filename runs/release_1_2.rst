Release 1.2
===========

Release 1.2 adds the grade's spare revision and metal revision to release
1.1's base, ECO revision and speed grade 1067. Its verdicts come from one run
of ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean checkout of
commit 7d03d98 (a fresh clone with an empty ``build/``). That commit is the
files of the ``--record`` runs of run *Spare revision and metal ECO* with the
release make's new schedule, and nothing of the design, the flow or the checks
changed between them.

How it ran
----------

One sign-off run holds a main process of about 14 GB and about 2.5 GB for
each core it is given, so two runs do not fit the build machine's 47 GB side
by side (see *Memory of one sign-off run* below). The make therefore runs two
lanes. The first builds the base's layout and then runs the five sign-off runs
one after another at ``-j 7``. The second builds the other layouts beside it
(grade, spare revision, metal stage, ECO revision, at eight threads each) and
then each revision's own checks.

The run started at 04:08:49 and ended at 10:48:07 (UTC), 6 hours 39 minutes in all. The
memory in use, sampled every 30 s, peaked at 33.3 GB (34086 MB) at 09:48:02.

.. list-table::
   :header-rows: 1

   * - Part
     - Started
     - Ended
   * - base layout, grade layout (side by side)
     - 04:08:52
     - 04:16:19, 04:16:30
   * - spare revision, metal stage, ECO revision layouts
     - 04:16:30
     - 04:28:54
   * - own checks of the five, in turn
     - 04:28:54
     - 05:59:59
   * - sign-off run of the base
     - 04:16:19
     - 05:48:43
   * - sign-off run of the ECO revision
     - 05:48:43
     - 07:11:20
   * - sign-off run of the grade
     - 07:11:20
     - 08:17:03
   * - sign-off run of the spare revision
     - 08:17:03
     - 09:31:22
   * - sign-off run of the metal revision
     - 09:31:22
     - 10:48:07

All five layouts came out with the SHA-256 that their sign-off runs had
signed: the base's ``final.def`` 1dd9355d..., the ECO revision's ``lock.def``
55bed79c... (release 1.0), the grade's ``final.def`` 530d4e2d... (release 1.1),
the spare revision's ``final.def`` 4cf3a006f5fb5578... and the metal
revision's ``metal.def`` 95345dc287fb6a29... (run *Spare revision and metal
ECO*).

The base's sign-off run took 92 minutes, against 64 to 77 minutes for a run
alone in run *Release 1.1*: the own checks beside it slowed its first half
(``mutants`` ended at 4,115 s, against 1,296 s alone), and its ``sdc`` audit
started 29 minutes in, against about 15 alone.

The clone stood in a folder with no ``../shared/lock`` beside it, so the
sign-off's ``lock`` check of the base and the ECO revision was not applicable
(``there is no ../shared/lock, so nothing was compared``). The lock folder was
put beside the clone during the ECO revision's run, so the grade, spare and
metal runs compared it. The lock check of the base and the ECO revision was
then run alone in the same clone (``signoff run --only lock``): PASS, 3 of 3
items for the base and 2 of 2 for the ECO revision.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (``--release``)
     - Own checks
   * - base
     - SIGNOFF PASS, 28 passed, record 24 of 24; setup +61.8 ps, hold +11.3 ps;
       92 min
     - all passed: tag stage 785.5 ps, gate-to-leaf 239.6 ps at worst, SLVT
       6.8%, utilization 52.00%, scan shift 16 of 16 chains, four-state reset,
       idle 11.3% (4.64 of 41.13 mW)
   * - ECO revision
     - SIGNOFF PASS, 29 passed, record 24 of 24, goals 4 of 4, frozen 6 of 6;
       setup +23.1 ps, hold +11.3 ps; 83 min
     - all passed: equivalence with the patched RTL EQUIVALENT (exit 0), tag
       stage 785.7 ps, SLVT 6.8%, utilization 52.05%, scan shift 16 of 16
       (longest 1,363), idle 11.3% (4.64 of 41.14 mW)
   * - speed grade 1067
     - SIGNOFF PASS, 30 passed, record 24 of 24; setup +8.2 ps, hold +11.5 ps;
       66 min
     - all passed: equivalence EQUIVALENT (exit 0), tag stage 727.5 ps (limit
       750), gate-to-leaf 233.5 ps, SLVT 8.9%, utilization 52.13%, scan shift
       16 of 16, idle 12.3% (5.53 of 44.93 mW)
   * - spare revision
     - SIGNOFF PASS, 30 passed, record 24 of 24, goals 4 of 4, frozen 4 of 4;
       setup +36.2 ps, hold +11.4 ps; 74 min
     - all passed: equivalence EQUIVALENT (exit 0), tag stage 720.8 ps, gate-to-leaf
       231.8 ps, SLVT 8.2%, utilization 52.46% with the spares, scan shift 16 of
       16 (longest 1,371), idle 13.2% (5.97 of 45.36 mW), spare distance within 25 um
   * - metal revision
     - SIGNOFF PASS, 30 passed, record 27 of 27, goals 8 of 8 (cells added,
       removed, moved and resized at 0), frozen 7 of 7; setup +36.4 ps, hold
       +11.4 ps; 77 min
     - all passed: equivalence with the patched RTL EQUIVALENT (exit 0, the two
       spare flops named as their registers), tag stage 720.9 ps, gate-to-leaf
       231.8 ps, SLVT 8.2%, scan shift 16 of 16, idle 12.8% (5.77 of 45.17 mW),
       spare distance within 25 um; the free spares alone reported at 28.0 um
       (inverter) and 35.0 um (AO22), as in run *Spare revision and metal ECO*

The ``sdc`` audit was again the longest part of each run: 5,493 s of the
base's, 4,892 s of the ECO revision's, 3,889 s of the grade's, 4,385 s of the spare revision's and 4542 s of the metal revision's.

Sign-off lines, base (``signoff/mdc.toml --release``)
-----------------------------------------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  bench        15 of 15 items passed, 215 s
    PASS  gatesim      22 of 22 items passed, 2989 s
    PASS  rtl          7 of 7 items passed, 3526 s
    PASS  drc          3 of 3 items passed, 3856 s
    PASS  mutants      2 of 2 items passed, 4115 s
    PASS  sdc          21 of 21 items passed, 5493 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off lines, ECO revision (``signoff/mdc_eco.toml --release``)
-----------------------------------------------------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       6 of 6 items passed, 937 s
    PASS  rtl          7 of 7 items passed, 3122 s
    PASS  gatesim      24 of 24 items passed, 3769 s
    PASS  drc          3 of 3 items passed, 4300 s
    PASS  sdc          21 of 21 items passed, 4892 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mdc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off lines, speed grade 1067 (``signoff/mdc_1067.toml --release``)
----------------------------------------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 3099 s
    PASS  rtl          7 of 7 items passed, 3277 s
    PASS  drc          3 of 3 items passed, 3392 s
    PASS  sdc          21 of 21 items passed, 3889 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mdc_1067: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off lines, spare revision (``signoff/mdc_1067_spare.toml --release``)
--------------------------------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 587 s
    PASS  rtl          7 of 7 items passed, 2842 s
    PASS  gatesim      24 of 24 items passed, 2847 s
    PASS  drc          3 of 3 items passed, 3650 s
    PASS  sdc          21 of 21 items passed, 4385 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mdc_1067_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off lines, metal revision (``signoff/mdc_1067_metal.toml --release``)
--------------------------------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 921 s
    PASS  routing      6 of 6 items passed, 3222 s
    PASS  gatesim      24 of 24 items passed, 3511 s
    PASS  sdc          21 of 21 items passed, 4542 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS mdc_1067_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The make ended with ``all five revisions passed sign-off and their own checks``
and ``release run: 6 h 39 min, peak memory in use 34086 MB at 09:48:02``.

Memory of one sign-off run
--------------------------

Before the release run, the spare revision's sign-off ran alone at ``-j 7``
for 38 minutes (stopped then, to free the machine for this run), sampled every
20 s by process. Its main process held 13.3 to 14.5 GB (18.1 GB once), and
each of the seven timing sessions 2.5 to 3.2 GB. The machine's memory in use
peaked at 34.5 GB 11 minutes in, against 38.3 GB for the metal revision's run
at the default core count in run *Spare revision and metal ECO*. In that run's
last 34 minutes only the two ``sdc`` audits ran, and the memory in use stayed
at 21.0 GB. A second run started beside such a tail would add the 31 GB that the
trial run held 10 minutes in, about 52 GB in all, so the five go one after
another.

Not run
-------

``make handoff`` was not run in this clone; the hand-off views of the spare and
metal revisions come from the builds of run *Spare revision and metal ECO*,
whose layouts have the same SHA-256 as here. The slow and fast SPEF of each
revision carry the same wires, because the kit's extraction rules have one
model.
