First sign-off run
==================

The whole sign-off command ran once on the layout of the codec-stage run
(``signoff run signoff/mdc.toml -j 6 --record``, 35 minutes). Its verdict was
SIGNOFF FAIL. Most failing checks failed only on pending rows that had nothing
left under them (placement, grid, routing, antenna, power, IR, LVS, corners,
parasitics, slack, clocks, electrical, equiv, rtl, gatesim and macros all
passed their own items). The real misses:

::

    OPEN  crossings  fail reset/rst_n: cfg_rst_n to u_reg.reg_ack: stage 1 of 2 (u_reg.reg_ack)
                     must feed one flip-flop of its own clock and nothing else ...
    OPEN  drc        fail rule/M6.W.2: 143 of 'Max. vertical width of M6 : 640nm'
                     fail rule/M7.W.2: 125 of 'Max. horizontal width of M7 : 640nm'
                     fail rule/V6.S.1-2-3: 664 of 'Min. spacing between V6 : 45nm'
    FAIL  mutants    83.333 % (at least 85), 25 of 30 caught
    OPEN  structure  6 unread inputs not listed: req_addr[0] ... req_addr[5]
    ERROR coverage   the RTL does not build alone (kit cells instantiated in a
                     synchronizer, see below)

Figures of that run: setup slack +47.5 ps (func, SS), hold slack +0.1 ps
(shift, FF) and +4.4 ps (func, FF), static IR drop 1.66%, power 127 mW on the
workload's load window (75.3 mW of it the macros, from the requirements' macro
powers), 91,487 synthesized cells, die 272.97 x 172.8 um.

Diagnosis and fixes:

- Crossings. Synthesis built the reset synchronizers' test bypass
  (``scan_mode ? !rst_n : chain``) as one OA222 with a consensus term, whose
  reset input stays live with ``scan_mode`` held at 0. A version with the
  bypass built from instantiated kit cells kept its structure in synthesis,
  but the sign-off's coverage build could not find those cells, and it broke
  that check during this run. The bypass was removed instead (see
  ``reset_bypass.rst``).
- DRC. The grid's stacked vias from M5 to M8 and from M6 to M9 left landing
  pads on M6 and M7 as wide as the straps above them, over the deck's 640 nm.
  See ``grid_and_eco.rst``.
- Mutants. Three survivors got new tests: clean victims and a flush of clean
  lines must write nothing back, the replacement order is checked in all 64
  sets, and writes after an applied injection must stay clean. The next run
  caught 26 of 30 (18 of 20 in control logic).
- Structure. ``req_addr[5:0]`` is the byte offset within a line, which the
  interface ignores; it is listed under ``[[allow]]`` with that reason.
- Hold. With 0.1 ps at the fast corner in shift mode the margin was too thin;
  the repair on extracted wires (``grid_and_eco.rst``) aims at 10 ps.

The DRC deck ran on 101 of the die's 504 windows, so markers outside them
were not seen in this run.
