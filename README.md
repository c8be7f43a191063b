# Laterite-MDC

Laterite-MDC is the inline-ECC metadata cache of one LPDDR5X channel of a memory
controller. It computes an 8-byte SEC-DED check word for every 64-byte data line that is
written, corrects every line that is read, and caches the check words (L1, 256 lines) and
their parents (L2, 128 lines) on chip with per-byte parity, so that a read whose check line
hits costs no extra DRAM access. The block `mdc` is one flat level in ASAP7 at 1.0 GHz, with
about 92,700 standard cells after synthesis and 20 SRAM macros.

![Routed mdc: macros dark blue, cells coloured by unit (front end blue, L1 orange, L2 teal, codec red, tracker green, east yellow, registers purple)](doc/images/mdc_layout.png)

## Targets and results

Measured on the current layout. The sign-off figures come from the third whole run of the
sign-off command, and the others from the project's own checks on the same layout (run
*RTL freeze* in [runs/](runs/README.rst)).

| Target | Specification | Measured |
|---|---|---|
| Sign-off | `signoff run signoff/mdc.toml` | SIGNOFF PASS, 28 checks passed |
| Clock `clk` | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +88.5 ps (func, SS), +349 ps (shift, SS); hold +12.1 ps (FF) |
| Hit throughput | at least 32 GB/s | 32.00 GB/s (workload run), 32.00 GB/s on sequential lines of one check line |
| Check word of a hit | within 5 cycles of acceptance | RTL assertion, held in every testbench run |
| Tag stage | within 800 ps | 772.2 ps routed, 798.2 ps placed |
| SLVT share | at most 28% of cells | 8.0% |
| Idle standard-cell power | at most 15% of full load | 11.9% (5.17 of 43.53 mW) |
| Outline | rectangle about 1.6:1 at 52% starting utilization | die 274.81 x 172.80 um (1.59:1), core 270.49 x 168.48 um, 52.00% |
| Layers | signals on M1 to M7, M8 and M9 power only | routing check passed |
| Static IR drop | at most 3% per rail | 1.73% |
| Gate-to-leaf insertion | at most 300 ps | 231.4 ps worst branch |
| Scan | 16 chains, 0 to 14 within 5% | 1,375 to 1,376 flops; shift simulation passes on all 16 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.7% and 99.4%; 26 of 30 and 18 of 20 |
| Size | about 50,000 cells | 92,727 at the smallest tracker depth, 6 (1.85 times the plan; run *Tracker depth*) |

## Status

The RTL is frozen (see the specification, section RTL freeze): a later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit. The base
revision is signed off by the sign-off command on the current layout, and the project's own
checks pass on it.

Open:

- The block has 1.85 times the plan's 50,000 cells, within the specification's ceiling of
  100,000 (run *Tracker depth* says where they go).
- The macros' timing and power are estimates: the kit's SRAM views are typical only, and
  their power is what the requirements state.
- The DRC deck runs on a sample of 101 of the die's 504 windows, and the kit has no antenna
  rules, so neither check covers the whole die.
- Six mutants survive (26 of 30 caught, the bar is 26); *Testbench* gives the reason for each.
- The victim-lock ECO and its sign-off are not started. The layout keeps the tag stage at
  about 26% local density, and the flow records every chain's order in
  `build/place/scan_chains.tsv`.

## Test

    .ci/run

runs the CI test, `make test`: the sign-off command's `lock`, `design`, `bench` and
`mutants` groups, the flow through placement (synthesis, floorplan, power grid, scan swap,
placement with scan stitching), equivalence of the placed netlist with the RTL, the
sign-off command's early run on the placed DEF, the floorplan and scan check, and the
project's Python tests. It took 7 minutes 46 seconds from an empty `build/`, with an empty
home folder, on the 15-core build machine.

Other targets:

| Command | Does |
|---|---|
| `make final` | every layout stage to the routed, filled database and its GDS |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `make scan-shift`, `make xcheck`, `make idle-power`, `make cell-mix`, `make tag-path` | the project's own checks |

Each stage keeps its database in `build/STAGE` and runs again only when the content of its
inputs changes.

## Needed tools

The sign-off command `signoff` is needed and is the project's sign-off: only its
`SIGNOFF PASS` signs the block off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD, OpenSTA and KLayout come
from the machine, and the ASAP7 kit from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, pipeline, memories, address map, errors, registers, resets, modes, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome of colliding requests |
| [doc/integration.rst](doc/integration.rst) | what the SoC and the neighbouring blocks must do |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | the testbench and its runs |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
