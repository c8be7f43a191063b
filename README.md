# Laterite-MDC

Laterite-MDC is the inline-ECC metadata cache of one LPDDR5X channel of a memory
controller. It computes an 8-byte SEC-DED check word for every 64-byte data line that is
written, corrects every line that is read, and caches the check words (L1, 256 lines) and
their parents (L2, 128 lines) on chip with per-byte parity, so that a read whose check line
hits costs no extra DRAM access. The block `mdc` is one flat level in ASAP7 at 1.0 GHz, with
about 91,700 standard cells after synthesis and 20 SRAM macros. It comes in two revisions,
the base and the victim-lock ECO made on the base's routed database, and in the speed grade
1067: the ECO revision's function implemented again from synthesis with `clk` at 1066.7 MHz
(937.5 ps), in release 1.0's outline and with its pins. The grade has a spare revision, the
grade with 83 clusters of spare cells placed for later fixes in metal, and a metal revision,
the spare revision's routed database with one functional change (`CTRL.lock`, `ID`
0x4D444302) made by rewiring spares only, so that only the masks M2 to M7 and V1 to V6
change.

![Routed mdc, base revision: macros dark blue, cells coloured by unit (front end blue, L1 orange, L2 teal, codec red, tracker green, east yellow, registers purple)](doc/images/mdc_layout.png)

## Release 1.4

Release 1.4 is the five revisions built from the RTL after release 1.3, which mends two
more faults at the ports, in RTL that every revision shares (specification, section
*Pipeline*). A read hit taken in the cycle in which an older request is sent back to be
replayed goes to the head ahead of the replays, where it waited behind them, up to 636
cycles behind a miss that kept replaying while the tracker was full (run *Hits ahead of
replays*). A parity drop no longer sends back a hit in another way of its set, which, with
a read of the same check line held behind it, had both commands taken at the 12th and 13th
edges after acceptance (run *Hits beside a drop*). The port tests `replay_hit` and
`tag_repair_hit` of `eco/port_tb.patch` fail on release 1.3's RTL, and `upset_hit` on the
RTL between the two changes (commit e51ebc8); all pass on this one. All five layouts are
new: the base, the grade and the spare revision as new runs in release 1.0's outline and
with its pins, the ECO revision and the metal revision by their ECO stages on the new
databases. `ID` reads as in releases 1.2 and 1.3.

Its verdicts come from one run of `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a
clean checkout of commit a207d2f with an empty `build/`, which took 3 hours 10 minutes
with a peak of 33.1 GB in use (run *Release 1.4* in [runs/](runs/README.rst)); the
commits after it add only documents. It rebuilt all five layouts with the DEF SHA-256 of
those that run *Hits beside a drop* built and recorded with `--record` from commit
616b352, and every own check passed on all five:

| Revision | `signoff run --release`, clean checkout of a207d2f | Own checks |
|---|---|---|
| base (`signoff/mdc.toml`) | SIGNOFF PASS, 29 checks passed, record 24 of 24; setup +47.3 ps (func, SS), hold +8.9 ps (FF) | all passed |
| ECO (`signoff/mdc_eco.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24, goals 4 of 4 (92 cells added, 0 moved), frozen 6 of 6; setup +31.9 ps, hold +9.1 ps | all passed, equivalence with the patched RTL EQUIVALENT |
| speed grade 1067 (`signoff/mdc_1067.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24, goals 4 of 4, frozen 4 of 4; setup +34.5 ps, hold +11.1 ps; 34.13 GB/s on all three streams | all passed, equivalence EQUIVALENT |
| spare revision (`signoff/mdc_1067_spare.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24, goals 4 of 4, frozen 4 of 4; setup +33.7 ps, hold +11.3 ps; 34.13 GB/s on all three streams | all passed, equivalence EQUIVALENT, spare distance within 25 um |
| metal revision (`signoff/mdc_1067_metal.toml`) | SIGNOFF PASS, 30 checks passed, record 27 of 27, goals 8 of 8 (0 cells added, removed, moved or resized), frozen 7 of 7 against the spare revision; setup +36.3 ps, hold +11.3 ps | all passed, equivalence with the patched RTL EQUIVALENT |

In run *Hits beside a drop* the metal revision's `rtl` check had failed once and passed
when run again on the same build. The failing run had gone on to a second, optimised
reading of the RTL with a lower solver effort, on the same input files; a time-out of the
check's solver calls is the likely cause, not a proved one. The metal revision's
configuration now gives its tools four times their time-outs (`patience = 4`, twice what
it gave before), and its `rtl` check passed in this run.

`make handoff` then built the views of the five layouts in the same clone, in 5 minutes,
and the hand-off check passed on each; the metal revision changes M2 to M7 and V1 to V6
only. Release 1.3 rebuilds from commit 218954b, whose RTL carries the two faults.

## Release 1.3

Release 1.3 is release 1.2's five revisions with four faults at the ports mended, in RTL
that every revision shares: a miss whose parent line comes back before its root-line read
is taken is answered, a register access across a clk reset is carried out after the reset
and acknowledged once, a read hit's check word is in the table by cycle 4 in a full-rate
stream, and full read rate on hits holds up to a round trip of 86 cycles, the grade's 80 ns
(specification, sections *Pipeline*, *Sizes* and *Clocks and resets*). The port tests of
`eco/port_tb.patch`, which every revision's copy of the testbench gets, fail on release
1.2's RTL and pass on release 1.3's. All five layouts are new: the base, the grade and the
spare revision as new runs in release 1.0's outline and with its pins, the ECO revision and
the metal revision by their ECO stages on the new databases (run *Faults at the ports*).
`ID` reads as in release 1.2 (`0x4D444301`, and `0x4D444302` in the metal revision).
Release 1.3's RTL still lets a read hit taken in the cycle in which an older request is
sent back to be replayed wait behind the replay, and a parity drop send back a hit in
another way of its set, which release 1.4 mends.

Its verdicts come from one run of `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a
clean checkout with an empty `build/`, which took 3 hours 15 minutes (run *Release 1.3* in
[runs/](runs/README.rst)). The clone was made at commit 36c3e36 and brought forward to
218954b twelve minutes into the base's sign-off run; 218954b adds only documents, a picture
and the metal revision's rows of `runs/signoff.csv` from its `--record` run, which that
revision's `record` check compares. The run rebuilt all five layouts with the DEF SHA-256
of the layouts that the `--record` runs had signed off.

| Revision | `signoff run --release` | Own checks |
|---|---|---|
| base (`signoff/mdc.toml`) | SIGNOFF PASS, 29 checks passed, record 24 of 24 | all passed |
| ECO (`signoff/mdc_eco.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24, goals 4 of 4 (95 cells added, 0 moved), frozen 6 of 6 | all passed, equivalence with the patched RTL EQUIVALENT |
| speed grade 1067 (`signoff/mdc_1067.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24, frozen 4 of 4 against the base; 34.13 GB/s on all three streams with the 80 ns round trip | all passed |
| spare revision (`signoff/mdc_1067_spare.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24, goals 4 of 4, frozen 4 of 4 | all passed, spare distance within 25 um |
| metal revision (`signoff/mdc_1067_metal.toml`) | SIGNOFF PASS, 30 checks passed, record 27 of 27, goals 8 of 8 (0 cells added, removed, moved or resized), frozen 7 of 7 against the spare revision | all passed, equivalence with the patched RTL EQUIVALENT |

`make handoff` built the views of the five layouts on the build of run *Faults at the
ports*, and the hand-off check passed on each. Release 1.2 rebuilds from commit bcc1586,
whose RTL carries the four faults.

## Release 1.2

Release 1.2 adds the grade's spare revision (`signoff/mdc_1067_spare.toml`) and metal
revision (`signoff/mdc_1067_metal.toml`) to release 1.1. Its verdicts come from one run of
`make signoff SIGNOFF_FLAGS=--release THREADS=8` in a clean checkout of commit 7d03d98 with
an empty `build/`, which rebuilt all five layouts with the SHA-256 of their signed-off runs
and took 6 hours 39 minutes (run *Release 1.2* in [runs/](runs/README.rst)):

| Revision | `signoff run --release`, clean checkout of 7d03d98 |
|---|---|
| base (`signoff/mdc.toml`) | SIGNOFF PASS, 28 checks passed, record 24 of 24; every own check passed |
| ECO (`signoff/mdc_eco.toml`) | SIGNOFF PASS, 29 checks passed, record 24 of 24; equivalence and every other own check passed |
| speed grade 1067 (`signoff/mdc_1067.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24; every own check passed |
| spare revision (`signoff/mdc_1067_spare.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24; every own check passed, spare distance within 25 um |
| metal revision (`signoff/mdc_1067_metal.toml`) | SIGNOFF PASS, 30 checks passed, record 27 of 27, goals `cells_added`, `cells_removed`, `cells_moved` and `cells_resized` at 0; equivalence with the patched RTL and every other own check passed |

The clone had no lock folder beside it while the base's and the ECO revision's runs began,
so their `lock` check was not applicable there; it passed when run alone in the same clone
(`signoff run --only lock`), and the other three runs compared the lock. The sign-off runs
went one after another (about 21 GB and more each, 47 GB on the build machine), so the
plan's four hours side by side is not met (review item SP-4); the memory in use peaked at
33.3 GB. The spare and metal revisions were first signed off with `--record` from the
files of commits 782e028 and 8fa36f9 (run *Spare revision and metal ECO*).

![Routed mdc, spare revision: spare clusters in black, cells coloured as above](doc/images/mdc_1067_spare_layout.png)

## Release 1.1

Release 1.1 adds the speed grade 1067, signed off at 1066.7 MHz (`signoff/mdc_1067.toml`), to the base and
the ECO revision. Its verdicts come from one run of `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit 6cfcb4c with an empty `build/`, which rebuilt all three layouts from synthesis (run
*Release 1.1* in [runs/](runs/README.rst)):

| Revision | `signoff run --release`, clean checkout of 6cfcb4c |
|---|---|
| base (`signoff/mdc.toml`) | SIGNOFF PASS, 29 checks passed, record 24 of 24; `final.def` rebuilt with release 1.0's SHA-256; every own check passed |
| ECO (`signoff/mdc_eco.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24; `lock.def` rebuilt with release 1.0's SHA-256; equivalence with the changed RTL and every other own check passed |
| speed grade 1067 (`signoff/mdc_1067.toml`) | SIGNOFF PASS, 30 checks passed, record 24 of 24; `final.def` as signed off; every own check passed (the `--record` run before it: SIGNOFF PASS, 29 passed, run *Speed grade 1067*) |

`make handoff` then built the views of all three revisions in the same clone, and the hand-off
check passed on each.

![Routed mdc, speed grade 1067, coloured as above](doc/images/mdc_1067_layout.png)

## Release 1.0

Release 1.0 is the base and the ECO revision as `make signoff` builds them from commit
6b7db56. From a clean checkout of that commit and an empty `build/`, the flow rebuilt
`final.def` and `lock.def` byte for byte as signed off before, and `make signoff
SIGNOFF_FLAGS=--release` held both revisions to the release bars and ran every project
check (run *Release 1.0* in [runs/](runs/README.rst)). Each figure below names its run.

| Revision | `signoff run` | `signoff run --release` |
|---|---|---|
| base (`signoff/mdc.toml`) | SIGNOFF PASS, 28 checks passed, record written (run *Register clean-up*) | SIGNOFF PASS, 29 checks passed, record 24 of 24 (run *Release 1.0*, clean checkout of 6b7db56) |
| ECO (`signoff/mdc_eco.toml`) | SIGNOFF PASS, 29 checks passed, record written (run *Victim-lock ECO*) | SIGNOFF PASS, 30 checks passed, record 24 of 24 (run *Release 1.0*, clean checkout of 6b7db56; also on the signed-off build at 54bce69) |

## Targets and results

The figures are those of release 1.4's layouts, from one run of `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout (run *Release 1.4*). A revision's sign-off
figures come from its sign-off run in that make, and the rest from the project's own
checks on the same layout. Run *Hits beside a drop* built the same layouts, byte for byte,
and gave the same figures. Release 1.3's figures are in runs *Faults at the
ports* and *Release 1.3*, and release 1.2's in runs *Release 1.2* and *Spare revision and
metal ECO*.

| Target | Specification | Base | ECO | Grade 1067 | Spare revision | Metal revision |
|---|---|---|---|---|---|---|
| Clock `clk` | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty; the grade at 1066.7 MHz (937.5 ps) | setup +47.3 ps (func, SS), +399.7 ps (shift, SS); hold +8.9 ps (FF) | setup +31.9 ps (func, SS), +399.6 ps (shift, SS); hold +9.1 ps (FF) | setup +34.5 ps (func, SS), +292.9 ps (shift, SS); hold +11.1 ps (FF) | setup +33.7 ps (func, SS), +294.9 ps (shift, SS); hold +11.3 ps (FF) | setup +36.3 ps (func, SS), +209.3 ps (shift, SS); hold +11.3 ps (FF) |
| Port budgets | west 400 ps, scheduler 450 ps, PHY 500 ps, register port 5 ns | met (`sdc`, `slack`) | met | met in picoseconds as at 1.0 GHz (`sdc`, `slack`) | met | met |
| Hit throughput | at least 32 GB/s; the grade at least 34.13 GB/s on hits, sequential lines and the sustained load, with the DRAM round trip at 80 ns (86 cycles at 937.5 ps) | 32.00, 32.00 and 32.00 GB/s (sign-off bench) | 32.00, 32.00 and 32.00 GB/s (sign-off bench) | 34.13, 34.13 and 34.13 GB/s (sign-off bench) | 34.13, 34.13 and 34.13 GB/s (sign-off bench) | 34.13, 34.13 and 34.13 GB/s with `CTRL` at reset, and the same with `CTRL.lock` at 0 (reported only), sign-off bench |
| Check word of a hit | within 5 cycles of acceptance | an RTL assertion on the table write of every read hit, held in every testbench run; it leaves out only reads in flight when their check line was dropped, reads that read a tag error in their set and reads that found their check line absent. Port tests `replay_hit`, `tag_repair_hit` and `upset_hit` (commands at the sixth edge); a second assertion flags a hit held back for the order of its check line | the same | the same | the same | the same |
| Tag stage | within 800 ps; the grade within 750 ps | 798.6 ps routed | 799.0 ps routed | 710.7 ps routed | 722.4 ps routed | 722.4 ps routed |
| SLVT share | at most 28% of cells | 6.6% | 6.6% | 8.1% | 8.1% | 8.1% |
| Idle standard-cell power | at most 15% of full load | 11.4% (4.67 of 40.77 mW) | 11.4% (4.67 of 40.78 mW) | 11.1% (4.89 of 44.10 mW) | 11.8% (5.25 of 44.34 mW) | 11.5% (5.06 of 44.16 mW) |
| Outline | rectangle about 1.6:1 at 52% starting utilization, die at most 47,500 um2; the grade in release 1.0's outline, with its pins, die at most 46,580 um2 | die 272.97 x 170.64 um (46,580 um2), core 268.65 x 166.32 um, 52.44%, release 1.0's pins | unchanged, 52.51% | unchanged (frozen against the base: ports, pins, pin order, outline), 52.48% of at most 53% | unchanged, 52.81% with spares of at most 53% | unchanged, the spare revision's cells |
| Layers | signals on M1 to M7, M8 and M9 power only | routing check passed | routing check passed | routing check passed | routing check passed | routing check passed |
| Static IR drop | at most 3% per rail | 1.74% | 1.74% | 1.84% | 1.84% | 1.84% |
| Gate-to-leaf insertion | at most 300 ps | 232.2 ps worst branch | 232.2 ps worst branch | 245.5 ps worst branch | 233.4 ps worst branch | 233.4 ps worst branch, clock tree untouched |
| Scan | 16 chains, 0 to 14 within 5% | longest 1,370 flops; shift passes on all 16 | longest 1,374 flops; shift passes on all 16 | longest 1,371 flops; shift passes on all 16 | longest 1,382 flops with the spare flops; shift passes on all 16 | the spare revision's chains; shift passes on all 16 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.6% and 97.9%; 26 of 30 and 19 of 20 | 98.6% and 97.9%; 26 of 30 and 19 of 20 | 98.6% and 97.9%; 26 of 30 and 19 of 20; the survivors listed in `tb/pending` | 98.6% and 97.9%; 26 of 30 and 19 of 20 (the grade's RTL and testbench) | 98.6% and 97.9%; 26 of 30 and 19 of 20 (patched RTL and testbench) |
| ECO disturbance | at most 150 cells added and 300 moved |  | 92 logic cells added, 0 removed, 55 resized by the ECO stage; the sign-off's goals: 92 added, 0 removed, 0 moved (3 resized by its count); frozen clock tree, ports, pins, pin order and outline |  |  | 0 cells added, removed, moved or resized by the metal stage; 20 spares rewired; the sign-off's goals: 0 added, removed, moved and resized |
| Equivalence | the final netlist equal to its RTL | sign-off `equiv` passed | EQUIVALENT to the patched RTL (`make eco-equivalence`) | EQUIVALENT (`make grade-equivalence-final`) | EQUIVALENT | EQUIVALENT to the patched RTL, the two spare flops named as their registers |
| Size | about 89,700 cells (corrected plan) | 91,469 after synthesis | 91,573 after synthesis of the patched RTL | 91,840 after synthesis at 937.5 ps | the grade's cells and 1,162 spare cells (147.7 um2) | the spare revision's cells; 91,997 after synthesis of the patched RTL |

## Status

The base RTL is frozen (specification, section RTL freeze). The ECO changes it only
through `eco/rtl.patch`, which make applies to a copy, so `make` still rebuilds the base.
Both revisions are signed off by the sign-off command, at the release bars too, and the
project's own checks pass on both. The speed grade 1067 is the ECO's RTL unchanged (no
report called for a grade patch), built again from synthesis at 937.5 ps in `build/g1067`,
and signed off at the release bars too (run *Release 1.1*); its open items stand in
`tb/pending`. The spare revision (the grade with 83 spare clusters) and the metal revision
(`CTRL.lock` and the new `ID` made from its spares, only metal and via masks changed) are
signed off by the sign-off command with `--record` (run *Spare revision and metal ECO*),
and the project's own checks pass on both. All five were released in release 1.2 (run
*Release 1.2*), and again, with the four faults at the ports mended and new layouts, in
release 1.3 (run *Release 1.3*), signed off at the release bars with every own check
passed. Release 1.4 is the five built from the RTL after release 1.3, which lets a read
hit taken before a replay could be known go to the head ahead of it, and a hit in another
way of its set go on past a parity drop. All five are signed off at the release bars by
one `make signoff` from a clean checkout, with every own check passed (run *Release
1.4*).

Open:

- The metal revision's `rtl` check failed once in run *Hits beside a drop* and passed
  on the same build when run again, and in release 1.4. The failing run's folder shows a
  second, optimised reading of the RTL at a lower solver effort, which a time-out of the
  first reading's solver calls would explain; the configuration now doubles the metal
  revision's time-outs (`patience = 4`). That cause is inferred and not proved, so the
  failure may come back in a run whose checks run slower.
- `ID` reads the same in releases 1.2, 1.3 and 1.4 (`0x4D444301`,
  and `0x4D444302` in the metal revision), so software cannot tell these blocks apart by
  their registers.
- The plan asks for the five sign-off runs side by side within about four hours (review
  item SP-4); that is not met. One run holds a main process of 13 to 15 GB and about
  2.5 to 3 GB for each core that it is given (the spare revision's run at `-j 7` peaked at
  34.5 GB of the build machine's 47 GB, and a run at the default core count at 38.3 GB),
  and its last hour or so, the single-threaded `sdc` audit, still holds about 21 GB. Two
  runs therefore never fit side by side, and `make signoff` runs the five one after
  another, with the layouts and own checks beside them: 3 hours 10 minutes from a clean
  checkout in run *Release 1.4*, with a peak of 33.1 GB in use (3 hours 10 minutes in run
  *Hits beside a drop*, 3 hours 15 minutes in run *Release 1.3*, 6 hours 39 minutes in run
  *Release 1.2*).
- With the free spares alone, the new metal revision's spare distance is 35.0 um for the
  AO22 near the register port, where the metal ECO took its spares, 25.05 um for the
  inverter and at most 23.4 um for every other function (runs *Hits beside a drop* and
  *Release 1.4*, reported only): a second fix there would reach beyond 25 um for an AO22 or an inverter.
- The spare clusters' tie-high cells have no net, so a metal fix that joins one adds a cell
  in the sign-off's count (the first metal sign-off failed its goal on that, with 3 cells
  added). The metal stage joins such inputs to a partner net instead, and the 83 tie-high
  cells stay unused; a later spare plan could give them a net.
- The metal revision's equivalence check needs the two spare flops named as their
  registers in the checker's copy (`tools/README.rst`); without the names it ended
  INCONCLUSIVE at its 30-minute budget.
- The model run `protocol_lock` is close to its 300 s limit at four threads (271 s in the
  run of run *Hits ahead of replays*, and past the limit in an earlier run; 242 s at six
  threads in run *Hits beside a drop*); *Protocol and pipeline models* gives the figures.
- The macros' timing and power are estimates: the kit's SRAM views are typical only, and
  their power is what the requirements state.
- The DRC deck runs on a sample of the die's windows, and the kit has no antenna rules,
  so neither check covers the whole die.
- Four mutants of the base survive (26 of 30 caught, the bar is 26): the three of release
  1.2 and the request queue's second position (survivor 27), which the `req_ready` rule
  never fills; *Testbench* gives the reason for each. The sign-off's `rtl` check leaves 88
  of 64,680 compare points of the base (90 of 64,695 of the ECO, 74 of 64,695 of the grade,
  81 of 64,838 of the spare revision and 78 of 64,843 of the metal revision) to random
  cycles (run *Release 1.4*).
- The slow and fast SPEF of the hand-off carry the same wires, because the kit's
  extraction rules have one model.
- The ECO stage repeats the net-shape procedure of the base's repair stage
  (`flow/eco.tcl`); sharing it would change every base layout step's inputs.
- The grade's surviving mutants (the base's, in the same RTL) are listed in `tb/pending`
  with their reasons.
- The `sdc` check takes most of each sign-off run, single-threaded: in run *Release 1.4*
  it ended 2,007 to 2,465 s into runs of 34 to 42 minutes (1,925 to 2,385 s in run *Hits
  beside a drop*, 1,987 to 2,582 s in run *Release 1.3*, 3,840 to 5,493 s in runs *Release
  1.1* and *Release 1.2*), and no two runs fit in memory side by side.
- The base's tag stage is 798.6 ps of its 800 on the routed layout (799.0 ps in the ECO
  revision), with 1.4 ps to spare; it was 767.3 ps in run *Hits ahead of replays*, and
  the base's flow makes no cell choice for it. It is the first path that a later change
  of the base would break. The grade's tag stage meets 750 ps by cell choice alone (69
  cells to SLVT), with 39.3 ps to spare, and its worst setup path is the L2 dirty-row
  select (34.5 ps in its sign-off, run *Release 1.4*).

## Test

    .ci/run

runs the CI test, `make test`, in two chains side by side. The base's: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` groups, the flow through
placement (synthesis, floorplan, power grid, scan swap, placement with scan stitching),
equivalence of the placed netlist with the RTL, the sign-off command's early run on the
placed DEF, the floorplan and scan check, the project's Python tests, and the metal
revision's `lock`, `design` and `bench` groups. The speed grade's: the `lock`, `design` and
`bench` groups of its configuration, its flow through placement, and the early run, the
floorplan check and equivalence on that placement; then the spare revision's fork from the
grade's global placement (spare step, stitching, detailed placement) and the same three
checks on it. It took 11 minutes 13 seconds at
commit 35af693 from a fresh clone with an empty `build/` and an empty home folder, beside
the layouts and the base's sign-off of run *Hits beside a drop* on the 15-core build
machine (10 minutes 12 seconds at commit 703c942 beside a sign-off run, 9 minutes 58
seconds at commit 0ca51e0 alone).
The bench runs the port tests after its protocol run, so the quick groups keep the
sign-off's bar of at most 12 runs.

Other targets:

| Command | Does |
|---|---|
| `make final` | every layout stage of the base to the routed, filled database and its GDS |
| `make lock` | the ECO revision: the patched copy, its synthesis, and the ECO stage on the base's final database |
| `make signoff` | every revision rebuilt and signed off with its own checks, in two lanes side by side: the base layout, then the five sign-off runs one after another on `SIGNOFF_CORES` cores (default 7); beside them the other layouts (grade, spare revision, metal stage, ECO revision) and each revision's own checks. Logs, the run time and the memory in use go to `build/signoff_logs`; `SIGNOFF_FLAGS=--release` holds all five to the release bars. `make REVISION-signoff` does one revision (`base`, `eco`, `grade`, `spare`, `metal`), and `REVISION-signoff-run` and `REVISION-own-checks` one half of it on a layout already built |
| `make grade-final`, `make grade-STEP` | the speed grade's build in `build/g1067`, or any step or check of the base run on the grade (`grade-place`, `grade-tag-path-final`, `grade-idle-power` and so on) |
| `make path-classes-place`, `make path-classes-final` | the worst setup paths by class of the placed or final layout (`grade-` in front for the grade) |
| `make base-bench`, `make base-bench-run RUN=fetch_order` | the base's copy of the testbench, with the port tests, in Verilator: all 18 runs (the seven port tests each alone), or one |
| `make eco-bench`, `make eco-bench-run RUN=lock` | the patched testbench on the patched RTL in Verilator: all 19 runs, or one |
| `make spare-final`, `make spare-STEP` | the spare revision's build in `build/g1067_spare`, from the grade's global placement, or any step or check of the base run on it (`spare-place`, `spare-tag-path-final` and so on) |
| `make spare-distance` | the distance from every logic cell to the nearest spare of each function (`SPARE_DROPPED='spare_ch*'` leaves the channel clusters out, and the check then fails) |
| `make metal` | the metal revision: its patched copy and synthesis, and the metal stage on the spare revision's final database, in `build/g1067_metal` |
| `make metal-bench`, `make metal-equivalence`, `make metal-path-classes`, `make metal-CHECK` | the metal revision's bench (all runs and the metal run), equivalence with the patched RTL, worst paths by class, and its other own checks |
| `make spare-signoff`, `make metal-signoff` | the sign-off of the spare or metal revision and its own checks |
| `make handoff` | the hand-off views of both revisions, of the grade and of its spare and metal revisions (`make handoff-base`, `make handoff-eco`, `make handoff-grade`, `make handoff-spare`, `make handoff-metal`) |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make model` | the Murphi models of the protocol and the pipeline, with the lock variants (outside CI) |
| `make scan-shift`, `make xcheck`, `make idle-power`, `make cell-mix`, `make tag-path` | the project's own checks of the base; `eco-` in front for the ECO, `grade-` for the grade |

Each stage keeps its database in `build/STAGE` and runs again only when the content of its
inputs changes.

## Hand-off views

`make handoff` writes, for each revision, into `build/handoff/base/`,
`build/handoff/eco/`, and for the speed grade and its spare and metal revisions
`build/handoff/g1067/`, `build/handoff/g1067_spare/` and `build/handoff/g1067_metal/`: `mdc.gds`, the abstract `mdc.lef`, the timing models `mdc_slow.lib`
and `mdc_fast.lib` (each from a session with one corner, from constraints without a driving
cell), the netlist `mdc.v`, `mdc_slow.spef` and `mdc_fast.spef`, the flat constraints
`mdc_func.sdc` and `mdc_shift.sdc`, and the scan order `mdc_scan_chains.tsv`. The
integration notes say what each holds and what the top must allow for, and give each
one's clock latency. The metal revision's folder also holds `mdc_mask_changes.tsv`, the
masks that differ from the spare revision's by a KLayout XOR layer by layer: M2 to M7 and
V1 to V6. The grade's idle power is 11.1% of full load (4.89 of 44.10 mW of
standard cells, `make grade-idle-power`, run *Release 1.4*).

## Needed tools

The sign-off command `signoff` is needed and is the project's sign-off: only its
`SIGNOFF PASS` signs the block off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD, OpenSTA, KLayout and
`patch` come from the machine, and the ASAP7 kit from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, pipeline, memories, address map, errors, registers, resets, modes, floorplan and clocking, the ECO revision, the speed grade 1067 and its spare and metal revisions |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome of colliding requests, and what changes in the ECO revision, the speed grade and the metal revision |
| [doc/integration.rst](doc/integration.rst) | what the SoC and the neighbouring blocks must do, and the hand-off views of each revision and of the grade |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan, of the ECO, of the speed grade and of the spare and metal revisions |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | the testbench and its runs |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
