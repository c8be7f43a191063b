Speed grade 1067
================

The speed grade 1067 (specification, section *Speed grade 1067*) is the ECO
revision's function at ``clk`` 937.5 ps, implemented again from synthesis in
release 1.0's outline and with its pins. ``make grade-final THREADS=8`` builds
it into ``build/g1067``: the base's sources with ``eco/rtl.patch`` and
``eco/tb.patch`` in ``build/g1067/src``, whose design description gives
``clk`` 0.9375 ns, then the base's synthesis script and every layout stage,
with the grade's constraints (``constraints/mdc_1067_func.sdc`` and
``mdc_1067_shift.sdc``), its layout settings (``grade/settings.tcl``) and
release 1.0's pin table (``constraints/mdc_pins.tsv``). Every figure below
comes from that build unless it names another run. The same flow at four
threads, in a folder of its own, gave the same ``final.def`` (SHA-256
530d4e2d...), so the figures do not hang on the thread count.

Release 1.0 rebuilt
-------------------

The grade's changes to shared files (the clock period as a variable in the
constraints, the pin table and the settings hook in the flow's set-up and
floorplan, the tag-stage step in placement and the routed repair) leave the
base's steps as they were. ``make final lock THREADS=8`` from an empty
``build/`` on this commit rebuilt release 1.0's layouts byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, released and rebuilt
   * - ``build/final/final.def``
     - 1dd9355d6053a09eaa355f815e38aef205fe65c30ad4d94f806e63fcd6adffb6
   * - ``build/lock/lock.def``
     - 55bed79cd9078854a5546d44789e606d2a76e32241d35add5089ecf7d68e7cea

First synthesis at 937.5 ps
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (1.0 GHz)
     - Grade (937.5 ps)
   * - cells
     - 89,772
     - 90,307 (20,460 registers)
   * - synthesis area (standard cells and macros, Liberty)
     - 22,898.4
     - 22,934.6
   * - standard cells in the fixed core (LEF), starting utilization
     - 13,160 um2, 52.05%
     - 13,195.5 um2, 52.13%
   * - synthesis's own estimate of the clock
     - met
     - met with 4 ps to spare
   * - SLVT share after synthesis
     -
     - 3.5%

The bound of GR-2 is 13,584 um2 (53% of the core less its macros), so the
grade's cells leave 388 um2 of it. The floorplan's one-point check passed,
and ``make grade-cell-mix`` on the final layout gives the same 52.13%.

Placement
---------

The floorplan placed all 1,282 signal pins from the pin table; the sign-off's
``frozen`` check later found ports, pins, pin order and outline equal to the
base's final layout. With the table's last row removed, the grade's floorplan
stopped, as it should: ``floorplan: /tmp/bad_pins.tsv places 1281 pins of 1282
ports`` (``make grade-floorplan GRADE_PIN_TABLE=/tmp/bad_pins.tsv`` in a build
folder of its own). Placement with scan stitching, OCV and uncertainty ended
at +10.48 ps of setup by the flow's own timing.

Worst setup paths by class, from ``make grade-path-classes-place``
(``runs/path_classes.tcl`` on ``build/g1067/place/place.odb``, functional mode,
slow corner, placement parasitics, ideal clocks), against the plan's first
estimate at 937.5 ps (plan, section *Budgets at 937.5 ps*):

.. list-table::
   :header-rows: 1

   * - Class
     - Plan's estimate (ps)
     - Placed (ps)
     - Final (ps)
   * - lookup into ``lk_alloc_ok_q`` and ``lk_reserved_q``
     - -39
     - +61.2
     - +90.3
   * - L1 dirty-way select
     - +2
     - +19.2
     - +48.6
   * - front-end free slot
     - +26 to +28
     - +26.6
     - +49.7
   * - L2 dirty row
     - +26 to +28
     - +12.2
     - +54.2
   * - ``phy_rd_valid`` to the return registers (GR-1)
     - -2
     - +112.4
     - +12.2
   * - ``sch_wr_ready`` to the write-beat registers (GR-1)
     - +2
     - +43.9
     - +36.4
   * - outputs to the scheduler
     - +73
     - +67.0
     - +79.9
   * - tag stage into ``s4_victim``
     -
     - +73.1
     - +33.0
   * - clock-gate enables
     -
     - +444.9
     - +243.9
   * - register to register, all
     -
     - +10.5
     - +33.0

The final column is ``make grade-path-classes-final`` on the final database
with its SPEF and propagated clocks. The lookup that the plan expected to
miss by 39 ps had 61 ps to spare once synthesized at the new clock: the
plan's estimate subtracted 62.5 ps from the ECO's routed slack, and
synthesis at 937.5 ps chose faster cells for it. ``phy_rd_valid`` loses most
between placement and the final layout, because its enable tree is built and
routed only then; it ends 12.2 ps inside its 500 ps budget by this timer, and
8.2 ps by the sign-off's.

Tag stage
---------

The tag stage (tag read, way compare, victim select, from the clock at the
tag macro to the register's setup) has 750 ps, 80% of the cycle, which the
cycle's repairs never see. ``checks/tag_path.py --budget-ps 750`` on the final
layout with the SPEF:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells to SLVT
     - Routed tag stage
   * - without the tag-stage step (the same flow with ``tag_stage_budget`` set empty, in a folder of its own)
     - 0
     - 758.7 ps, FAIL; worst path ``u_l1.u_tag2`` ``rd_out`` to ``s3_tag_mismatch[2]``, through the compare's full adders
   * - with it (``build/g1067``)
     - 54 after placement (three rounds: 773.4, 738.5, 703.6 ps), 37 before the routed repair (762.2, 734.1 ps)
     - 727.5 ps, PASS; worst path ``u_l1.u_tag0`` ``rd_out[12]`` to ``s3_tag_mismatch[0]``

The step swaps only cells of the same footprint, so no cell moves and the
placed database stays legal. The placed stage read 704.4 ps by the same check.
The cause was cell choice: the worst path held about 496 ps of RVT logic
behind the macro's 240 ps, and the SLVT flavour of the same cells brings it
within the budget without an RTL change.

RTL changes
-----------

None. The three changes that the plan foresaw (the lookup's compare, the two
enable fan-outs, the tag stage) were each to follow from a report, and no
report called for one: the lookup and both fan-outs met their budgets after
placement and on the final layout (table above), and the tag stage met 750 ps
by cell choice. The grade's RTL is therefore the ECO revision's, and the
locked testbench ran on it unchanged.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Design area (um2)
   * - placement
     - +10.48
     -
     - 26,006
   * - clock tree
     - +5.85
     - +10.00
     - 26,404
   * - routed repair (ECO stage)
     - +9.27
     - +5.55
     -
   * - final, filled
     - +9.29
     - +12.26
     - 26,886

The detailed router ended with no violation and no antenna fault. The final
layout holds 114,082 logic cells (R 81.4%, L 9.7%, SL 8.9%), with tap, fill
and decap cells left out. The whole flow from synthesis to GDS took 6 minutes
48 seconds at eight threads.

Sign-off
--------

``signoff run signoff/mdc_1067.toml`` on this build, first without a record:
every check passed but ``record`` (29 passed), which failed because
``runs/signoff.csv`` had no row for ``mdc_1067`` yet. The same run with
``--record`` then wrote the grade's 22 figures and gave SIGNOFF PASS, in 72
minutes 51 seconds (the ``sdc`` audit of both modes, single-threaded, took
most of it)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  crossings    5 of 5 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 693 s
    PASS  frozen       4 of 4 items passed, 842 s
    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  slack        45 of 45 items passed, 1177 s
    PASS  corners      11 of 11 items passed, 1190 s
    PASS  lvs          7 of 7 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 1971 s
    PASS  power        4 of 4 items passed, 2088 s
    PASS  routing      6 of 6 items passed, 2107 s
    PASS  ir           2 of 2 items passed, 2371 s
    PASS  rtl          7 of 7 items passed, 2574 s
    PASS  clocks       16 of 16 items passed, 4319 s
    PASS  sdc          21 of 21 items passed, 4321 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_gbps=34.13 bench_load_gbps=34.13 bench_seq_gbps=34.13 synth_cells=90287
      die_area_um2=46580 power_mw=134.39 period_ns=0.9375 setup_slack_ns=0.00823
      hold_slack_ns=0.011454 ...
    SIGNOFF PASS mdc_1067: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup slack is +8.2 ps (``phy_rd_valid`` to
``u_east.return_data[161]``, functional mode, slow corner; the worst paths by
class, timed by the router's timer, gave that class +12.2 ps) and the worst
hold slack +11.5 ps (``reg_wdata[1]``, fast corner); shift mode keeps +271.7
ps of setup. IR drop is 1.84% on VDD and 1.62% on VSS. Coverage is 99.74% of
lines and 99.44% of branches, and the mutants 27 of 30 and 19 of 20. All three
throughput goals read 34.13 GB/s (GR-3), the die 46,580 um2 within its goal
(GR-5), and ``frozen`` found ports, pins, pin order and outline equal to the
base's final layout. The ``mutants`` check passed its bars with the same four
survivors as the base (numbers 8, 16, 22 and 98 of its draw), each listed in
``tb/pending`` with its reason, since the testbench is locked as released.
The sign-off's count of synthesized cells (90,287) is synthesis's own count
(90,307) less the 20 macros, as for the base (89,634 against 89,654).

Own checks
----------

``make grade-signoff`` runs these after the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the final netlist with the grade's RTL (``make grade-equivalence-final``)
     - EQUIVALENT, exit 0, 52 s
   * - tag stage (``make grade-tag-path-final``)
     - 727.5 ps within 750 ps
   * - clock report (``make grade-clock-report``)
     - worst gate-to-leaf insertion 233.5 ps (``u_clk.u_gate_trk``, limit 300 ps); the ungated ``clk`` branch reaches its 1,488 sinks at 290.9 to 328.4 ps
   * - SLVT share and starting utilization (``make grade-cell-mix``)
     - 8.9% (limit 28%); 52.13%
   * - scan shift (``make grade-scan-shift``)
     - all 16 chains in order; chains 0 to 4 hold 1,360 flops, 5 to 14 1,359, 15 64
   * - four-state reset check (``make grade-xcheck``)
     - every output known after reset, on the RTL and on the final netlist
   * - idle power (``make grade-idle-power``)
     - 12.3% of full load (5.533 of 44.932 mW of standard cells; limit 15%)

Hand-off
--------

``make handoff-grade`` wrote the ten views into ``build/handoff/g1067`` in 2
minutes 47 seconds, and the hand-off check passed on all of them (1,282 of
1,282 ports as pins of the abstract and of both models; 638 of 651 outputs
with a clock-to-output arc, 13 tied constant; SPEF of 116,058 nets and
268.5 pF). The clock latency at the port registers is in the integration
notes, section *Speed grade 1067*.
