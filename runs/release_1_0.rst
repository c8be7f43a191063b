Release 1.0
===========

Both revisions held to the sign-off command's release bars, from a clean
checkout of commit 6b7db56.

How it ran
----------

- A fresh clone of commit 6b7db56 with an empty ``build/``. ``make final lock
  THREADS=8`` rebuilt every stage from synthesis; ``final.def``, ``lock.def``,
  ``lock.v`` and the patched copy's synthesis came out byte for byte as in the
  build that the runs *Register clean-up* and *Victim-lock ECO* signed off
  (SHA-256 compared).
- ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` then ran, in that clone:
  the base's sign-off with ``--release``, the base's own checks, the ECO's
  sign-off with ``--release`` and the ECO's own checks. It ended with no
  failed step. The lock was compared against the locked limits (``lock``
  PASS) in both sign-off runs.
- ``make handoff`` built both revisions' hand-off views in the same clone
  afterwards (below).
- The ECO's release run was made once before as well, on the signed-off build
  at commit 54bce69 (``signoff run signoff/mdc_eco.toml --release``): SIGNOFF
  PASS, 30 passed, record 24 of 24. Between the two commits only the ECO's
  build folder was renamed in the configuration, the clock report gained its
  new-flop table, and make gained ``eco-bench``.

Sign-off, base (``signoff/mdc.toml --release``)
-----------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 649 s
    PASS  slack        45 of 45 items passed, 659 s
    PASS  gatesim      22 of 22 items passed, 726 s
    PASS  drc          3 of 3 items passed, 978 s
    PASS  mutants      2 of 2 items passed, 1057 s
    PASS  power        4 of 4 items passed, 1106 s
    PASS  rtl          7 of 7 items passed, 1118 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  clocks       16 of 16 items passed, 2285 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=89634 die_area_um2=46580 power_mw=125.38 setup_slack_ns=0.061799 hold_slack_ns=0.011341 ...
    SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the base: tag stage 785.5 ps (limit 800); gate-to-leaf
insertion 239.6 ps at worst (limit 300); SLVT 6.8% (limit 28%); starting
utilization 52.00%; scan shift 16 of 16 chains (longest 1,360 flops); the
four-state reset check passed; idle power 11.3% of full load (limit 15%).

Sign-off, ECO (``signoff/mdc_eco.toml --release``)
--------------------------------------------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  frozen       6 of 6 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 376 s
    PASS  slack        45 of 45 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  drc          3 of 3 items passed, 797 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  rtl          7 of 7 items passed, 964 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  clocks       16 of 16 items passed, 1817 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=89752 die_area_um2=46580 power_mw=125.4 setup_slack_ns=0.023135 hold_slack_ns=0.01134 ...
    SIGNOFF PASS mdc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of the ECO: the equivalence checker's verdict EQUIVALENT for
``lock.v`` against the patched RTL; tag stage 785.7 ps; the clock report, with
the four new flops on ``u_clk.u_gate_trk.u_cell``'s leaf
``clknet_leaf_135__021779_`` and the 20 kept sinks of that leaf 3.8 to 5.3 ps
later than before; SLVT 6.8%; starting utilization 52.05%; scan shift 16 of
16 chains (longest 1,363 flops); the four-state reset check passed; idle power
11.3% (load 41.14 mW of standard cells).

Hand-off
--------

``make handoff`` in the same clone wrote all ten views of each revision into
``build/handoff/base/`` and ``build/handoff/eco/``, and its check passed on
both ("all hand-off checks passed"): 1,282 port bits, all of them pins in the
LEF and both Liberty views; 638 of 651 outputs with a clock-to-output arc and
the other 13 tied constant; clock-to-output lower at fast than at slow on all
638 outputs (largest entry ``sch_wr_data[85]``, 479.5 against 934.3 ps), so
the fast view does not carry slow delays; SPEF of 116,722 nets (base) and
116,817 nets (ECO).

What this run leaves open
-------------------------

- The release bars passed with the notes that every run of this design gives:
  macro timing and power from typical-only views, DRC on a sample of windows,
  no antenna rules in the kit, and compare points of the ``rtl`` check that
  rest on random cycles (79 of 64,198 for the base, 77 of 64,207 for the ECO).
- The record rows in ``signoff.csv`` were not written again: both release runs'
  record check passed 24 of 24 against the rows written by the runs
  *Register clean-up* and *Victim-lock ECO*, since the layouts are the same.
