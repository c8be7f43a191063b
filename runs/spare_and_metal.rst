Spare revision and metal ECO
============================

The speed grade 1067 is the block that the next stepping tapes out, so its
database gets spare cells (the spare revision, ``mdc_1067_spare``), and one
functional change made in metal only proves them (the metal revision,
``mdc_1067_metal``: ``CTRL.lock`` and the new ``ID``). The figures below come
from the builds ``build/g1067_spare`` and ``build/g1067_metal`` made in an
empty ``build/`` (the layout steps at eight threads), the spare revision with
the files of commit 782e028 and the metal revision's final layout with those of
commit 8fa36f9, and from the sign-off runs on them. The spare revision's final layout there
(``final.def``, SHA-256 4cf3a006f5fb5578...) has the flow timing of an earlier
build of the same flow, setup +39.37 ps and hold +12.21 ps, and the same
spares. The same build rebuilt the base's
``final.def`` (1dd9355d..., at four threads) and the ECO revision's ``lock.def`` (55bed79c...)
with release 1.0's SHA-256, and the grade's ``place.odb`` and ``place.def``
with their earlier SHA-256.

Spare step
----------

``flow/spares.tcl`` runs inside the placement step after global placement and
before scan stitching, where ``grade/spare_settings.tcl`` plans spares. The
spare revision forks from the grade's global placement
(``build/g1067/place/global_place.odb``), which the placement step now writes,
so the two are the same cell for cell up to the spare step. The base, the ECO
revision and the grade set no plan: the grade's ``place.odb`` and ``place.def``
came out of the changed placement step with the same SHA-256 as before.

The grid divides the core into 12 columns and 8 rows (22.4 by 20.8 um). A
point with no row for a cluster within half a pitch, deep inside a macro, is
dropped (19 of 96); the others move to the nearest spot with two rows of room,
outside the L1 channels and the tag stage's reserved density. The channels are
found as the gaps between neighbouring L1 macros of the bottom row, at most
30 um wide; the first run took every pair of macros within 30 um and found
five, which the second run corrected to the two real ones.

.. list-table::
   :header-rows: 1

   * - Spare plan, as built
     - Figure
   * - grid clusters
     - 77
   * - channel clusters (x 138.9 and 184.3 um, 14, 42 and 70 um up)
     - 6
   * - clusters with an SLVT NAND2 and inverter (within 22 um of a lookup or
       tag-stage register)
     - 25
   * - spare cells, ties included
     - 1,162 (166 scan flops)
   * - spare area
     - 147.7 um2
   * - starting utilization, spares included (``make spare-cell-mix``)
     - 52.46% (13,195.5 + 147.7 um2 of cells), limit 53%

``make spare-distance`` on the final layout: the worst distance from a logic
cell to a spare of each function is 23.41 um (scan flop), 23.28 (NAND2), 23.22
(NOR2), 23.30 (inverter), 23.35 (AO22), 23.04 (XOR2), 22.78 (buffer) and 23.22
(ties), all at the edge of the tag stage's reserved density near x 58 um. The
same check with the channel clusters left out (``--drop 'spare_ch*'``) fails,
as SP-2 predicted: 48.72 um for the scan flop, from a buffer at (142.64,
2.83), at the foot of the first L1 channel.

Closure
-------

The first spare build, with the grade's settings, reached the final layout at
+17.64 ps setup and +12.21 ps hold by the flow's own timing. The worst paths
by class (``make spare-path-classes-final``, one corner, as sign-off times)
showed the two port fan-outs short::

    == phy_rd_valid fan-out
         -1.2 ps   12 cells  phy_rd_valid   -> u_east.return_data[53]$_DFFE_PP_/D
    == sch_wr_ready fan-out
         -0.2 ps   15 cells  sch_wr_ready   -> u_east.sch_wr_data[99]$_DFFE_PP_/D

The port budgets count from the mean clock arrival at the registers. The
routed repair loads both corners, and in that session the reference pin's
arrival read 296 ps; with the slow corner alone it reads 315 ps, since the
166 spare flops join the ``clk`` tree. So the repair saw the PHY input 19 ps
better than a one-corner timer does. The spare revision's settings give the
routed repair a setup margin (``routed_setup_margin``; the base, the ECO
revision and the grade set none):

.. list-table::
   :header-rows: 1

   * - Routed repair margin
     - ``phy_rd_valid``
     - ``sch_wr_ready``
     - flow's worst setup
     - hold
   * - none
     - -1.2 ps
     - -0.2 ps
     - +17.64 ps
     - +12.21 ps
   * - 30 ps
     - +9.2 ps
     - +11.1 ps
     - +28.00 ps
     - +12.21 ps
   * - 40 ps
     - +20.6 ps
     - +22.6 ps
     - +39.37 ps
     - +12.21 ps

Only the two port classes moved; the others kept their figures. The sign-off
run on the first build (no margin) had in fact passed ``slack`` at +15.3 ps,
so the sign-off's reference arrival is nearer the flow's than the one-corner
timer's; the margin stays, since it costs nothing elsewhere and the metal ECO
builds on this layout. With it the sign-off reads +36.2 ps (below).

Worst setup paths by class, final layouts, one corner (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Grade
     - Spare revision (margin 40)
   * - lookup into ``lk_alloc_ok_q`` and ``lk_reserved_q``
     - +90.3
     - +85.6
   * - L1 dirty-way select
     - +33.0 (in register to register)
     - +49.8
   * - front-end free slot
     - +49.7
     - +76.5
   * - L2 dirty row
     - +54.2
     - +48.4
   * - ``phy_rd_valid`` fan-out
     - +12.2
     - +20.6
   * - ``sch_wr_ready`` fan-out
     - +36.4
     - +22.6
   * - outputs to the scheduler
     - +79.9
     - +91.4
   * - tag stage into ``s4_victim``
     - +33.0
     - +57.0

These are the metal ECO's budgets (SP-5). The tag stage reads 720.8 ps of its
750 ps by the tag-stage check (``make spare-tag-path-final``), the worst
gate-to-leaf insertion is 231.8 ps (``u_gate_trk``), and SLVT cells are 8.2%.

The first sign-off run (no margin, with ``--record``) passed 25 checks, and
its ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` checks ended in an
error: the single-threaded audit had not finished after 60 minutes while a
run of the metal bench's mutants and two trial builds shared the
machine. The spare and metal configurations now set ``patience = 2``. The run
took 87 minutes with a peak resident size of 21.7 GB.

Metal ECO
---------

``eco/find_metal_nets.py`` finds the nets in the spare revision's netlist by
simulation of the cones of the register port's and the lookup's registers
(16,384 patterns, the access address biased to ``ID`` and ``CTRL``):

.. list-table::
   :header-rows: 1

   * - Wanted
     - Found
   * - ``access`` (request synchronized and not yet acknowledged)
     - ``_035097_``, true
   * - address is ``ID``, address is ``CTRL``
     - ``_047496_`` and ``_047817_``, both as complements
   * - ``CTRL`` write (``access & write & address == CTRL``)
     - ``_047924_``, complement
   * - clk reset
     - ``net9178``, true
   * - ``access & address == ID`` or ``== CTRL``
     - none; built from the two nets above with a NOR2 each
   * - set compare of each writeback entry with the looked-up set (6 bits)
     - ``_056791_`` and ``_056784_``, true
   * - valid bit of each writeback entry
     - ``net4553`` and ``net4556``, true
   * - ``lk_wb_set`` itself
     - none; each entry's match is its compare and valid bit through a NAND2,
       and an AO22 gives ``lock | !(match_0 | match_1)``

A first version of the finder took for each entry's match a net that also
held the entry's way bit; the metal sign-off's gate-level run then stopped in
the case "two entries, ``CTRL.lock`` written 0". The finder now asks for the
set compare and the valid bit apart.

``eco/metal.tcl`` then takes the nearest free spare of each function, moves its
inputs off the cluster's tie net, and routes only the nets that changed:

.. list-table::
   :header-rows: 1

   * - Join
     - Spares
   * - ``CTRL.lock``: a spare flop beside the access registers, D = reset |
       (write ? wdata[4] : lock), made from the complements
     - ``spare_c71``: flop, AO22, NAND2, two inverters
   * - read-back of bit 4, ``ID`` bits 0 and 1 at ``read_hold``'s D inputs
     - ``spare_c70``, ``spare_c71``, ``spare_c59``, ``spare_c58``: three AO22,
       two NOR2, three inverters
   * - ``u_trk.lk_lock_q``: a spare flop beside ``lk_alloc_ok_q``
     - ``spare_c35``: flop, inverter
   * - the set match: a NAND2 per entry, and the AO22 with the bit (on both
       of its B inputs)
     - ``spare_c35`` and ``spare_c36``: two NAND2 (one of them the fast
       NAND2 of ``spare_c36``), AO22
   * - the stall's join into the allocation's term
     - ``spare_c35``: its fast NAND2 and inverter

Twenty spares were used. No cell was added, removed, moved or resized, fill
stayed, and the clock tree was not touched (``build/g1067_metal/metal/reports/
cells.txt``). The detailed router routed the 40 changed nets (the new nets,
the tie nets that lost pins, and the joined inputs) with no violation. An
AO22 input that must be 1 is joined to its partner input's net (A1 = A2 gives
A1 | B1 & B2), so no tie-high cell is used; why is told under *Sign-off*. The
final ``metal.def`` has SHA-256 95345dc287fb6a29...; the stage gave the same
layout twice from the same inputs.

.. image:: ../doc/images/mdc_1067_metal_eco.png
   :width: 350

The metal ECO's area, from x 20 to 80 um and y 75 to 170 um of the metal
layout: the 20 spares used, ``lk_alloc_ok_q``, its AND4 and the three
``read_hold`` registers in black (``checks/layout_picture.py --zoom
20,75,80,170 --highlight`` with those names). The whole spare revision, its
spares in black, is ``doc/images/mdc_1067_spare_layout.png``
(``checks/layout_picture.py --highlight 'spare_*'`` on its ``final.def``).

Timing of the join
~~~~~~~~~~~~~~~~~~

The first stage joined the stall behind the allocation's term, as a NAND2 at
the AND4 cell that drives ``lk_alloc_ok_q`` and an inverter into its D input,
and took the set match's two NAND2 first, so that they had the nearest
cluster's NAND2s and the join's NAND2 came from ``spare_c36``, 19 um away. The
stage's own timing (both corners) read -10.80 ps at ``lk_alloc_ok_q``: the
AND4 now drove 19 um to the NAND2 (20.6 to 40.4 ps), the NAND2 took 43.5 ps
and the inverter, in ``spare_c35``, 29.2 ps, about 100 ps for the join against
the 90.7 ps that the path had on the spare layout.

The AND4's four inputs had 90.7 to 101.4 ps of setup slack on the spare
layout, and the set compares arrive at about 900 ps, more than 100 ps before
the AND4's inputs. The stage therefore now joins in front of the AND4 input
with the most slack (B, 101.37 ps), which gives the same function, and takes
the join's NAND2 and inverter first, from the fast-flavour spares nearest the
AND4 (``spare_c35``, 14 um away). The join then costs 20.0 ps (NAND2) and
19.7 ps (inverter), and the path reads +47.29 ps (+47.12 ps in the final
stage, below). Every other changed endpoint has more than 150 ps of setup;
hold at the changed endpoints is +27.88 ps at worst. The whole design: setup
+39.36 ps, hold +12.21 ps, as on the spare layout.

Worst setup paths by class on the metal layout (``make
metal-path-classes``, one corner) against the spare revision's (``make
spare-path-classes-final``), in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Spare revision (budget)
     - Metal revision
   * - lookup into ``lk_alloc_ok_q``
     - +90.7
     - +47.1
   * - lookup into ``lk_reserved_q``
     - +85.6
     - +80.5
   * - ``read_hold`` bits 0, 1 and 4 (register port, 5 ns)
     - not among the five worst, which start at +284.6
     - +257.6, +187.8, +285.9
   * - every other class
     - as listed above
     - within 1.7 ps of the spare revision's (the worst path out of the L2
       tags moved most, from +66.1 to +64.4)

The tag stage reads 720.9 ps of 750 (``make metal-tag-path``), 720.8 on the
spare revision.

Masks
-----

``make handoff-metal`` writes ``mdc_mask_changes.tsv``, a KLayout XOR of the
spare and metal revisions' hand-off GDS layer by layer
(``flow/handoff/mask_changes.py``, in tiles on four threads). Twelve masks
change, M2 to M7 and V1 to V6:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR polygons
     - XOR area (um2)
   * - M2, V1
     - 174, 130
     - 0.969, 0.042
   * - M3, V2
     - 141, 210
     - 1.827, 0.067
   * - M4, V3
     - 109, 109
     - 3.859, 0.047
   * - M5, V4
     - 93, 96
     - 6.533, 0.055
   * - M6, V5
     - 74, 89
     - 8.457, 0.068
   * - M7, V6
     - 34, 59
     - 7.626, 0.060

Every front-end layer (well, fin, gate, active, selects, the threshold
layers), LIG, LISD, V0, M1, V7, M8, V8, M9, the pin and label layers and the
boundary are the same. The hand-off checks passed for both revisions' views.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Spare revision
     - Metal revision
   * - equivalence with the RTL (the grade's, and the patched)
     - EQUIVALENT, exit 0 (``make spare-equivalence-final``)
     - EQUIVALENT, exit 0 (``make metal-equivalence``)
   * - tag stage (limit 750 ps)
     - 720.8 ps
     - 720.9 ps
   * - gate-to-leaf insertion (limit 300 ps)
     - 231.8 ps (``u_gate_trk``)
     - 231.8 ps
   * - SLVT share (limit 28%), starting utilization (limit 53%)
     - 8.2%, 52.46%
     - 8.2%, 52.46%
   * - scan shift, 16 chains
     - passed; chains 0 to 5 at 1,371 flops, 6 to 14 at 1,370
     - passed, the same chains
   * - four-state reset check
     - passed
     - passed
   * - idle power (limit 15%)
     - 13.2% (5.966 of 45.359 mW)
     - 12.8% (5.774 of 45.169 mW, from the metal bench's workload)
   * - spare distance (limit 25 um)
     - passed, 23.41 um at worst
     - passed with every spare; with the free spares alone 27.97 um
       (inverter) and 35.02 um (AO22), not held

The metal revision's equivalence check names the two spare flops that stand
for ``u_reg.ctrl[4]`` and ``u_trk.lk_lock_q`` (the stage's list
``reports/spare_registers.tsv``) as those registers in the checker's copy of
the netlist. Registers are compared free, not paired, so the names only guide
the search. With them the proof took under three minutes. Without them, on
the same netlist and reference, the check ended INCONCLUSIVE (exit 2) at its
1,800 s budget: 422 registers without a partner (the 166 spare flops among
them) and 11 points resting on them. The spare revision's netlist, whose spare
flops all stay unused, was proved EQUIVALENT to the grade's RTL without any
names.

Spare distance after the ECO
----------------------------

The spare plan stands in the metal revision, and ``make metal-spare-distance``
passes on all its spares. Counting only the spares that are still free, the
nearest inverter is 27.97 um and the nearest AO22 35.02 um from some logic
near the register port, where the ECO took five inverters and four AO22s, so a
second fix there would reach further for its spares. That is a property of
the plan, not of this change, and is listed as open.

Sign-off
--------

Spare revision, ``signoff run signoff/mdc_1067_spare.toml --record``, alone on
the machine but for the metal stage and the own checks, 1 h 23 min, largest
process 21.5 GB, up to about 36 GB in use on the machine (sampled every 15 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 142 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  structure    7 of 7 items passed, 191 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  bench        16 of 16 items passed, 198 s
    PASS  design       14 of 14 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  crossings    5 of 5 items passed, 606 s
    PASS  equiv        6 of 6 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  frozen       4 of 4 items passed, 989 s
    PASS  macros       19 of 19 items passed, 1209 s
    PASS  electrical   13 of 13 items passed, 1244 s
    PASS  parasitics   3 of 3 items passed, 1252 s
    PASS  slack        45 of 45 items passed, 1317 s
    PASS  corners      11 of 11 items passed, 1354 s
    PASS  gatesim      24 of 24 items passed, 1489 s
    PASS  lvs          7 of 7 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  routing      6 of 6 items passed, 2424 s
    PASS  power        4 of 4 items passed, 2529 s
    PASS  ir           2 of 2 items passed, 2924 s
    PASS  rtl          7 of 7 items passed, 3026 s
    PASS  exceptions   3 of 3 items passed, 4926 s
    PASS  clocks       16 of 16 items passed, 4930 s
    PASS  constrained  19 of 19 items passed, 4930 s
    PASS  sdc          21 of 21 items passed, 4932 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=90287 die_area_um2=46580 power_mw=134.94 setup_slack_ns=0.036224 hold_slack_ns=0.011358 ...
    SIGNOFF PASS mdc_1067_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, pins, pin order and outline against the base's
final layout (0 changes each). The setup figure is ``phy_rd_valid`` to the
return registers at SS; hold is ``reg_wdata`` into the access registers at FF.
IR drop 1.84% (VDD) and 1.62% (VSS); coverage 99.74% of lines and 99.44% of
branches; mutants 27 of 30 and 19 of 20 caught.

The first metal sign-off, ``--record``, on the metal layout with three
tie-high cells joined (1 h 16 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 168 s
    PASS  placement    4 of 4 items passed, 189 s
    PASS  design       14 of 14 items passed, 202 s
    PASS  structure    7 of 7 items passed, 223 s
    PASS  bench        16 of 16 items passed, 234 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  crossings    5 of 5 items passed, 661 s
    PASS  coverage     3 of 3 items passed, 700 s
    PASS  equiv        6 of 6 items passed, 838 s
    PASS  frozen       7 of 7 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  electrical   13 of 13 items passed, 1168 s
    PASS  parasitics   3 of 3 items passed, 1168 s
    PASS  slack        45 of 45 items passed, 1200 s
    PASS  corners      11 of 11 items passed, 1209 s
    PASS  macros       19 of 19 items passed, 1228 s
    PASS  gatesim      24 of 24 items passed, 1298 s
    PASS  lvs          7 of 7 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 2018 s
    PASS  power        4 of 4 items passed, 2099 s
    PASS  routing      6 of 6 items passed, 2260 s
    PASS  ir           2 of 2 items passed, 2367 s
    PASS  rtl          7 of 7 items passed, 2466 s
    PASS  exceptions   3 of 3 items passed, 4521 s
    PASS  constrained  19 of 19 items passed, 4524 s
    PASS  clocks       16 of 16 items passed, 4524 s
    PASS  sdc          21 of 21 items passed, 4526 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail cells_added: 3 (at most 0)
    figures: ... synth_cells=89873 die_area_um2=46580 power_mw=134.94 setup_slack_ns=0.036765 hold_slack_ns=0.011402 ...
    SIGNOFF FAIL mdc_1067_metal (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed (base layers, clock tree, placement and pins
unchanged), but it counted the three tie-high cells of clusters 35, 58 and 70
as added: in the spare revision they have no net, and the metal stage had
joined them to AO22 inputs that must be 1. The stage now joins such an input
to its partner input's net and refuses a tie-high net, and a run of the
sign-off's ``frozen`` and ``goals`` checks on the new layout then counted 0
cells added. The ``--record`` of that failed run wrote ``mdc_1067_metal`` rows
to ``runs/signoff.csv``; the run below wrote them again.

The metal revision, ``signoff run signoff/mdc_1067_metal.toml --record``, on
the layout without tie-high cells (1 h 12 min, largest process 21.5 GB, up to
about 38 GB in use on the machine while its own checks ran beside it)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  size         2 of 2 items passed, 142 s
    PASS  structure    7 of 7 items passed, 190 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  design       14 of 14 items passed, 285 s
    PASS  crossings    5 of 5 items passed, 545 s
    PASS  coverage     3 of 3 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  equiv        6 of 6 items passed, 721 s
    PASS  frozen       7 of 7 items passed, 893 s
    PASS  electrical   13 of 13 items passed, 991 s
    PASS  parasitics   3 of 3 items passed, 999 s
    PASS  slack        45 of 45 items passed, 1020 s
    PASS  corners      11 of 11 items passed, 1060 s
    PASS  macros       19 of 19 items passed, 1072 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  lvs          7 of 7 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 1786 s
    PASS  power        4 of 4 items passed, 1861 s
    PASS  routing      6 of 6 items passed, 1874 s
    PASS  ir           2 of 2 items passed, 2190 s
    PASS  rtl          7 of 7 items passed, 2225 s
    PASS  exceptions   3 of 3 items passed, 4229 s
    PASS  clocks       16 of 16 items passed, 4231 s
    PASS  constrained  19 of 19 items passed, 4231 s
    PASS  sdc          21 of 21 items passed, 4261 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=89873 die_area_um2=46580 power_mw=134.94 setup_slack_ns=0.03638 hold_slack_ns=0.011397 ...
    SIGNOFF PASS mdc_1067_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found base layers, clock tree, placement, ports, pins, pin
order and outline unchanged against the spare revision's final layout, and
counted 0 cells added, removed, moved or resized and 41 nets routed again (the
stage's own list has 40). Setup is ``phy_rd_valid`` to the return registers,
+36.4 ps (func, SS), hold +11.4 ps (FF), shift setup +210.1 ps. The bench's
figures with ``CTRL.lock`` at 0 (``bench_unlocked_*``) are 34.13 GB/s on hits,
sequential lines and the load, reported and not held to a goal. Coverage
99.74% of lines and 99.44% of branches of the patched RTL; mutants 27 of 30
and 19 of 20 caught.

Still open
----------

- Release 1.2, the release run of all five configurations from a clean
  checkout, has not been made. One at a time it takes about seven hours; the
  plan's four hours side by side (SP-4) does not fit in the machine's 47 GB,
  since one run alone reached 36 to 38 GB.
- The free-spare distance after the ECO (27.97 um for the inverter, 35.02 um
  for the AO22 near the register port), and the unused tie-high cells, are
  weaknesses of the spare plan for a second fix.
- The sign-off runs of the base, the ECO revision and the grade were not
  repeated here; their layouts were rebuilt with the released SHA-256.
