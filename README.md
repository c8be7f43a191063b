# Laterite-MDC

Laterite-MDC is the inline-ECC metadata cache of one LPDDR5X channel of a memory
controller. It computes an 8-byte SEC-DED check word for every 64-byte data line that is
written, corrects every line that is read, and caches the check words (L1, 256 lines) and
their parents (L2, 128 lines) on chip with per-byte parity, so that a read whose check line
hits costs no extra DRAM access. The block `mdc` is one flat level in ASAP7 at 1.0 GHz, with
about 89,700 standard cells after synthesis and 20 SRAM macros. It comes in two revisions,
the base and the victim-lock ECO made on the base's routed database, and in the speed grade
1067: the ECO revision's function implemented again from synthesis with `clk` at 1066.7 MHz
(937.5 ps), in release 1.0's outline and with its pins.

![Routed mdc, base revision: macros dark blue, cells coloured by unit (front end blue, L1 orange, L2 teal, codec red, tracker green, east yellow, registers purple)](doc/images/mdc_layout.png)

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

| Target | Specification | Base | ECO | Grade 1067 |
|---|---|---|---|---|
| Clock `clk` | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty; the grade at 1066.7 MHz (937.5 ps) | setup +61.8 ps (func, SS), +307.5 ps (shift, SS); hold +11.3 ps (FF) | setup +23.1 ps (func, SS), +307.5 ps (shift, SS); hold +11.3 ps (FF) | setup +8.2 ps (func, SS), +271.7 ps (shift, SS); hold +11.5 ps (FF) |
| Port budgets | west 400 ps, scheduler 450 ps, PHY 500 ps, register port 5 ns | met (`sdc`, `slack`) | met | met in picoseconds as at 1.0 GHz; the worst path of the block is `phy_rd_valid` to the return registers, +8.2 ps; outputs +120.4 ps at worst |
| Hit throughput | at least 32 GB/s; the grade at least 34.13 GB/s on hits, sequential lines and the sustained load | 32.00 GB/s (workload run), 32.00 GB/s on sequential lines | 32.00 and 32.00 GB/s (patched testbench) | 34.13, 34.13 and 34.13 GB/s |
| Check word of a hit | within 5 cycles of acceptance | RTL assertion, held in every testbench run | the same, in all 12 runs | the same, in all 12 runs |
| Tag stage | within 800 ps; the grade within 750 ps | 785.5 ps routed | 785.7 ps routed | 727.5 ps routed |
| SLVT share | at most 28% of cells | 6.8% | 6.8% | 8.9% |
| Idle standard-cell power | at most 15% of full load | 11.3% (4.64 of 41.13 mW) | 11.3% (4.64 of 41.14 mW) | 12.3% (5.53 of 44.93 mW) |
| Outline | rectangle about 1.6:1 at 52% starting utilization, die at most 47,500 um2; the grade in release 1.0's outline, with its pins, die at most 46,580 um2 | die 272.97 x 170.64 um (46,580 um2), core 268.65 x 166.32 um, 52.00% | unchanged (frozen), 52.05% | unchanged (frozen against the base: ports, pins, pin order, outline), 52.13% of at most 53% |
| Layers | signals on M1 to M7, M8 and M9 power only | routing check passed | routing check passed | routing check passed |
| Static IR drop | at most 3% per rail | 1.74% | 1.74% | 1.84% (VDD), 1.62% (VSS) |
| Gate-to-leaf insertion | at most 300 ps | 239.6 ps worst branch | 239.6 ps worst branch | 233.5 ps worst branch |
| Scan | 16 chains, 0 to 14 within 5% | 1,359 to 1,360 flops; shift passes on all 16 | chain 1 at 1,363; shift passes on all 16 | 1,359 to 1,360 flops; shift passes on all 16 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.7% and 99.4%; 27 of 30 and 19 of 20 | 99.7% and 99.4%; 27 of 30 and 19 of 20 | 99.7% and 99.4%; 27 of 30 and 19 of 20; the four survivors listed in `tb/pending` |
| ECO disturbance | at most 150 cells added and 300 moved | | 95 logic cells added, 0 removed, 3 resized, 0 moved; 201 nets routed again | |
| Size | about 89,700 cells (corrected plan) | 89,654 after synthesis | 89,772 after synthesis of the patched RTL | 90,307 after synthesis at 937.5 ps |

The base figures come from the sign-off run *Register clean-up* (closure sign-off) and the
project's own checks on the same layout; the ECO figures from the run *Victim-lock ECO*; the
grade's from the run *Speed grade 1067* (its first whole sign-off run and the own checks on
the same layout).

## Status

The base RTL is frozen (specification, section RTL freeze). The ECO changes it only
through `eco/rtl.patch`, which make applies to a copy, so `make` still rebuilds the base.
Both revisions are signed off by the sign-off command, at the release bars too, and the
project's own checks pass on both. The speed grade 1067 is the ECO's RTL unchanged (no
report called for a grade patch), built again from synthesis at 937.5 ps in `build/g1067`,
and signed off at the release bars too (run *Release 1.1*); its open items stand in
`tb/pending`.

Open:

- The macros' timing and power are estimates: the kit's SRAM views are typical only, and
  their power is what the requirements state.
- The DRC deck runs on a sample of the die's windows, and the kit has no antenna rules,
  so neither check covers the whole die.
- Four mutants survive (27 of 30 caught, the bar is 26); *Testbench* gives the reason for
  each. The sign-off's `rtl` check leaves 79 of 64,198 compare points of the base (77 of
  64,207 of the ECO, 81 of 64,207 of the grade) to random cycles.
- The slow and fast SPEF of the hand-off carry the same wires, because the kit's
  extraction rules have one model.
- The ECO stage repeats the net-shape procedure of the base's repair stage
  (`flow/eco.tcl`); sharing it would change every base layout step's inputs.
- The grade's four surviving mutants (the base's four, in the same RTL) are listed in
  `tb/pending`: the testbench is locked as released, so no better test was added.
- The `sdc` check takes most of each sign-off run, single-threaded (the grade's took
  4,624 s of its first whole run and 3,840 s in run *Release 1.1*; the base's and the
  ECO's about 4,600 s there), so `make signoff` takes about 4.5 hours at eight threads.
- The grade's tag stage meets 750 ps by cell choice alone (91 cells to SLVT), with 22.5 ps
  to spare on the routed layout; `phy_rd_valid`'s fan-out keeps 8.2 ps of its 500 ps
  budget (the grade's worst path) and is the first that a later change would break.

## Test

    .ci/run

runs the CI test, `make test`, in two chains side by side. The base's: the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` groups, the flow through
placement (synthesis, floorplan, power grid, scan swap, placement with scan stitching),
equivalence of the placed netlist with the RTL, the sign-off command's early run on the
placed DEF, the floorplan and scan check, and the project's Python tests. The speed grade's:
the `lock`, `design` and `bench` groups of its configuration, its flow through placement,
and the early run, the floorplan check and equivalence on that placement. It took 18 minutes
45 seconds at commit 0c9467e from an empty `build/`, with an empty home folder, on the
15-core build machine while a whole sign-off run of the grade shared it.

Other targets:

| Command | Does |
|---|---|
| `make final` | every layout stage of the base to the routed, filled database and its GDS |
| `make lock` | the ECO revision: the patched copy, its synthesis, and the ECO stage on the base's final database |
| `make signoff` | the sign-off of the base and its own checks, then the same for the ECO revision (`make eco-signoff`) and for the speed grade (`make grade-signoff`); `SIGNOFF_FLAGS=--release` holds all three to the release bars |
| `make grade-final`, `make grade-STEP` | the speed grade's build in `build/g1067`, or any step or check of the base run on the grade (`grade-place`, `grade-tag-path-final`, `grade-idle-power` and so on) |
| `make path-classes-place`, `make path-classes-final` | the worst setup paths by class of the placed or final layout (`grade-` in front for the grade) |
| `make eco-bench`, `make eco-bench-run RUN=lock` | the patched testbench on the patched RTL in Verilator: all 12 runs, or one |
| `make handoff` | the hand-off views of both revisions and of the grade (`make handoff-base`, `make handoff-eco`, `make handoff-grade`) |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make model` | the Murphi models of the protocol and the pipeline, with the lock variants (outside CI) |
| `make scan-shift`, `make xcheck`, `make idle-power`, `make cell-mix`, `make tag-path` | the project's own checks of the base; `eco-` in front for the ECO, `grade-` for the grade |

Each stage keeps its database in `build/STAGE` and runs again only when the content of its
inputs changes.

## Hand-off views

`make handoff` writes, for each revision, into `build/handoff/base/`,
`build/handoff/eco/` and, for the speed grade, `build/handoff/g1067/`: `mdc.gds`, the abstract `mdc.lef`, the timing models `mdc_slow.lib`
and `mdc_fast.lib` (each from a session with one corner, from constraints without a driving
cell), the netlist `mdc.v`, `mdc_slow.spef` and `mdc_fast.spef`, the flat constraints
`mdc_func.sdc` and `mdc_shift.sdc`, and the scan order `mdc_scan_chains.tsv`. The
integration notes say what each holds and what the top must allow for, and give each
one's clock latency. The grade's idle power is 12.3% of full load (5.53 of 44.93 mW of
standard cells, `make grade-idle-power`, run *Speed grade 1067*).

## Needed tools

The sign-off command `signoff` is needed and is the project's sign-off: only its
`SIGNOFF PASS` signs the block off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD, OpenSTA, KLayout and
`patch` come from the machine, and the ASAP7 kit from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, pipeline, memories, address map, errors, registers, resets, modes, floorplan and clocking, the ECO revision and the speed grade 1067 |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome of colliding requests, and what changes in the ECO revision and the speed grade |
| [doc/integration.rst](doc/integration.rst) | what the SoC and the neighbouring blocks must do, and the hand-off views of each revision and of the grade |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan, of the ECO and of the speed grade |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | the testbench and its runs |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
