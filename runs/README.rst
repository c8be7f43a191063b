Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slacks are the worst of the functional mode at the slow corner for
setup and at the fast corner for hold, in ps, as the run's own timing reported
them; the sign-off rows give the sign-off command's figures. Overflow counts
global-routing edges over their full capacity, with the edges over the
capacity that the routing adjustment leaves in brackets. DRC is the detailed
router's count, or the sign-off deck's where the stage says so. Area is the
router's design area after the stage (standard cells, taps and macros), in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells (synthesis)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `trk-depth`_
     - synthesis
     - 95,135 (depth 8)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `codec-source`_ (depth 6)
     - placement
     - 89,102
     - -135.6
     - -528
     - 
     - 
     - 
     - 25,847
   * - `codec-source`_ (select copies)
     - placement
     - 89,128
     - -117.9
     - -1,854
     - 
     - 
     - 
     - 25,880
   * - `codec-source`_ (codec stage V0)
     - final
     - 91,507
     - +33.4
     - 0
     - +2.4
     - 0 (5,325)
     - 0
     - 27,108
   * - `first-signoff`_
     - sign-off
     - 91,487
     - +47.5
     - 0
     - +0.1
     - 
     - 932 (deck)
     - 26,931
   * - `reset-bypass`_
     - final
     - 91,504
     - +15.0
     - 0
     - +6.1
     - 0 (4,529)
     - 0
     - 27,006
   * - `grid-and-eco`_ (M7 straps, repair at placement)
     - final
     - 91,504
     - -29.9
     - -358
     - +3.5
     - 0 (5,164)
     - 0
     - 27,142
   * - `grid-and-eco`_ (repair on extracted wires)
     - final
     - 91,504
     - +6.0
     - 0
     - +13.2
     - 0 (5,164)
     - 0
     - 27,306

   * - `idle-power`_ (pin registers load with a beat)
     - final
     - 92,727
     - +12.8
     - 0
     - +11.2
     - 0 (5,580)
     - 0
     - 27,263
   * - `freeze`_ (second sign-off)
     - sign-off
     - 92,707
     - +2.7
     - 0
     - +11.0
     - 
     - 0 (deck)
     - 27,086
   * - `freeze`_ (M7 at 5.4 um, M8 at 10.8 um)
     - final
     - 92,727
     - +74.0
     - 0
     - +12.5
     - 0 (6,396)
     - 0
     - 27,359
   * - `freeze`_ (third sign-off: SIGNOFF PASS)
     - sign-off
     - 92,707
     - +88.5
     - 0
     - +12.1
     - 
     - 0 (deck)
     - 27,182
   * - `register-cleanup`_ (free register policy, fixed outline)
     - final
     - 89,654
     - +48.9
     - 0
     - +11.9
     - 0 (4,453)
     - 0
     - 26,923
   * - `register-cleanup`_ (closure sign-off: SIGNOFF PASS)
     - sign-off
     - 89,634
     - +61.8
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,748
   * - `register-cleanup`_ (``make signoff`` from a clean checkout, base)
     - sign-off
     - 89,634
     - +61.8
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,748
   * - `victim-lock-eco`_ (ECO stage on the closure base)
     - final
     - 89,772
     - +2.8
     - 0
     - +11.9
     - 
     - 0
     - 26,936
   * - `victim-lock-eco`_ (ECO sign-off: SIGNOFF PASS)
     - sign-off
     - 89,752
     - +23.1
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,760
   * - `release-1-0`_ (base, ``--release``, clean checkout of 6b7db56)
     - sign-off
     - 89,634
     - +61.8
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,748
   * - `release-1-0`_ (ECO, ``--release``, clean checkout of 6b7db56)
     - sign-off
     - 89,752
     - +23.1
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,760
   * - `speed-grade-1067`_ (first synthesis at 937.5 ps)
     - synthesis
     - 90,307
     - 
     - 
     - 
     - 
     - 
     - 
   * - `speed-grade-1067`_ (placement, pin table, tag-stage step)
     - placement
     - 90,307
     - +10.5
     - 0
     - 
     - 
     - 
     - 26,006
   * - `speed-grade-1067`_ (without the tag-stage step: tag stage 758.7 ps, over 750)
     - final
     - 90,307
     - +22.7
     - 0
     - +12.9
     - 
     - 0
     - 26,913
   * - `speed-grade-1067`_ (with it: tag stage 727.5 ps)
     - final
     - 90,307
     - +9.3
     - 0
     - +12.3
     - 0 (5,056)
     - 0
     - 26,886
   * - `speed-grade-1067`_ (first whole sign-off: every check but ``record`` passed)
     - sign-off
     - 90,287
     - +8.2
     - 0
     - +11.5
     - 
     - 0 (deck)
     - 26,886
   * - `release-1-1`_ (base, ``--release``, clean checkout of b79e4e9)
     - sign-off
     - 89,634
     - +61.8
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,748
   * - `release-1-1`_ (grade, ``--release``, clean checkout of b79e4e9)
     - sign-off
     - 90,287
     - +8.2
     - 0
     - +11.5
     - 
     - 0 (deck)
     - 26,886
   * - `release-1-1`_ (base, ``--release``, clean checkout of 6cfcb4c)
     - sign-off
     - 89,634
     - +61.8
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,748
   * - `release-1-1`_ (ECO, ``--release``, clean checkout of 6cfcb4c)
     - sign-off
     - 89,752
     - +23.1
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,760
   * - `release-1-1`_ (grade, ``--release``, clean checkout of 6cfcb4c)
     - sign-off
     - 90,287
     - +8.2
     - 0
     - +11.5
     - 
     - 0 (deck)
     - 26,886
   * - `spare-and-metal`_ (spare revision, routed repair margin 40 ps)
     - final
     - 90,287 (grade's netlist) and 1,162 spares
     - +39.4
     - 0
     - +12.2
     - 
     - 0
     - 27,105
   * - `spare-and-metal`_ (spare revision, ``--record``)
     - sign-off
     - 90,287
     - +36.2
     - 0
     - +11.4
     - 
     - 0 (deck)
     - 27,105
   * - `spare-and-metal`_ (metal stage, stall behind the AND at ``lk_alloc_ok_q``)
     - metal
     - 
     - -10.8
     - -10.8
     - +12.2
     - 
     - 0
     - 27,105
   * - `spare-and-metal`_ (metal stage, stall in front of the AND input with the most slack)
     - metal
     - 
     - +39.4
     - 0
     - +12.2
     - 
     - 0
     - 27,105
   * - `spare-and-metal`_ (metal revision, ``--record``)
     - sign-off
     - 89,873 (patched RTL)
     - +36.4
     - 0
     - +11.4
     - 
     - 0 (deck)
     - 27,105
   * - `release-1-2`_ (base, ``--release``, clean checkout of 7d03d98)
     - sign-off
     - 89,634
     - +61.8
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,748
   * - `release-1-2`_ (ECO, ``--release``, clean checkout of 7d03d98)
     - sign-off
     - 89,752
     - +23.1
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 26,760
   * - `release-1-2`_ (grade, ``--release``, clean checkout of 7d03d98)
     - sign-off
     - 90,287
     - +8.2
     - 0
     - +11.5
     - 
     - 0 (deck)
     - 26,886
   * - `release-1-2`_ (spare revision, ``--release``, clean checkout of 7d03d98)
     - sign-off
     - 90,287
     - +36.2
     - 0
     - +11.4
     - 
     - 0 (deck)
     - 27,105
   * - `release-1-2`_ (metal revision, ``--release``, clean checkout of 7d03d98)
     - sign-off
     - 89,873 (patched RTL)
     - +36.4
     - 0
     - +11.4
     - 
     - 0 (deck)
     - 27,105
   * - `port-faults`_ (base, mended RTL, release 1.0's pins)
     - final
     - 90,632
     - +29.7
     - 0
     - +12.1
     - 
     - 0
     - 26,949
   * - `port-faults`_ (ECO stage on that base, setup margin 15 ps)
     - final
     - 90,533 (patched RTL)
     - +20.2
     - 0
     - +12.1
     - 
     - 0
     - 26,962
   * - `port-faults`_ (grade, mended RTL)
     - final
     - 90,280
     - +22.4
     - 0
     - +12.5
     - 
     - 0
     - 27,066
   * - `port-faults`_ (spare revision, mended RTL)
     - final
     - 90,280
     - +39.0
     - 0
     - +12.3
     - 
     - 0
     - 26,987
   * - `port-faults`_ (metal stage on that spare revision)
     - final
     - 90,873 (patched RTL)
     - +5.9
     - 0
     - +12.3
     - 
     - 0
     - 26,987
   * - `port-faults`_ (base, ``--record``)
     - sign-off
     - 90,632
     - +30.6
     - 0
     - +12.0
     - 
     - 0 (deck)
     - 
   * - `port-faults`_ (ECO, ``--record``)
     - sign-off
     - 90,533 (patched RTL)
     - +30.7
     - 0
     - +12.1
     - 
     - 0 (deck)
     - 
   * - `port-faults`_ (grade, ``--record``)
     - sign-off
     - 90,280
     - +19.4
     - 0
     - +12.4
     - 
     - 0 (deck)
     - 
   * - `port-faults`_ (spare revision, ``--record``)
     - sign-off
     - 90,280
     - +39.2
     - 0
     - +11.8
     - 
     - 0 (deck)
     - 
   * - `port-faults`_ (metal revision, ``--record``)
     - sign-off
     - 90,873 (patched RTL)
     - +20.6
     - 0
     - +11.9
     - 
     - 0 (deck)
     - 
   * - `release-1-3`_ (base, ``--release``, clean checkout of 36c3e36, at 218954b)
     - sign-off
     - 90,632
     - +30.6
     - 0
     - +12.0
     - 
     - 0 (deck)
     - 
   * - `release-1-3`_ (ECO, ``--release``, clean checkout of 36c3e36, at 218954b)
     - sign-off
     - 90,533 (patched RTL)
     - +30.7
     - 0
     - +12.1
     - 
     - 0 (deck)
     - 
   * - `release-1-3`_ (grade, ``--release``, clean checkout of 36c3e36, at 218954b)
     - sign-off
     - 90,280
     - +19.4
     - 0
     - +12.4
     - 
     - 0 (deck)
     - 
   * - `release-1-3`_ (spare revision, ``--release``, clean checkout of 36c3e36, at 218954b)
     - sign-off
     - 90,280
     - +39.2
     - 0
     - +11.8
     - 
     - 0 (deck)
     - 
   * - `release-1-3`_ (metal revision, ``--release``, clean checkout of 36c3e36, at 218954b)
     - sign-off
     - 90,873 (patched RTL)
     - +20.6
     - 0
     - +11.9
     - 
     - 0 (deck)
     - 
   * - `hits-ahead`_ (base, read hits ahead of replays)
     - final
     - 91,729
     - +15.6
     - 0
     - +12.3
     - 
     - 0
     - 26,996
   * - `hits-ahead`_ (ECO stage on that base)
     - final
     - 91,936 (patched RTL)
     - +15.6
     - 0
     - +10.8
     - 
     - 0
     - 27,009
   * - `hits-ahead`_ (grade, first layout)
     - final
     - 91,654
     - +19.5
     - 0
     - +12.1
     - 
     - 0
     - 27,243
   * - `hits-ahead`_ (grade, port nets and supply nets kept)
     - final; sign-off stopped after its ``grid`` check failed (fillers off the supplies)
     - 91,654
     - +32.1
     - 0
     - +11.6
     - 
     - 0
     - 27,304
   * - `hits-ahead`_ (grade, signal port nets kept)
     - final
     - 91,654
     - +14.6
     - 0
     - +11.7
     - 
     - 0
     - 27,232
   * - `hits-ahead`_ (spare revision, signal port nets kept)
     - final
     - 91,654
     - +40.6
     - 0
     - +12.3
     - 
     - 0
     - 27,294
   * - `hits-ahead`_ (metal stage on that spare revision)
     - final
     - 91,521 (patched RTL)
     - +36.1
     - 0
     - +12.4
     - 
     - 0
     - 27,294
   * - `hits-ahead`_ (base, ``--record``)
     - sign-off
     - 91,729
     - +27.6
     - 0
     - +12.2
     - 
     - 0 (deck)
     - 
   * - `hits-ahead`_ (ECO, ``--record``)
     - sign-off
     - 91,936 (patched RTL)
     - +27.6
     - 0
     - +10.7
     - 
     - 0 (deck)
     - 
   * - `hits-ahead`_ (grade, first layout, ``--record``)
     - sign-off, failed: electrical (``sch_wr_ready`` meets logic with no buffer)
     - 91,654
     - +19.7
     - 0
     - +11.5
     - 
     - 0 (deck)
     - 
   * - `hits-ahead`_ (grade, signal port nets kept, ``--record``)
     - sign-off
     - 91,654
     - +15.6
     - 0
     - +11.4
     - 
     - 0 (deck)
     - 
   * - `hits-ahead`_ (spare revision, ``--record``)
     - sign-off
     - 91,654
     - +35.4
     - 0
     - +10.9
     - 
     - 0 (deck)
     - 
   * - `hits-ahead`_ (metal revision, ``--record``)
     - sign-off
     - 91,521 (patched RTL)
     - +35.9
     - 0
     - +11.0
     - 
     - 0 (deck)
     - 
   * - `hits-beside-drop`_ (base, clean checkout of 616b352)
     - final
     - 91,469
     - +37.6
     - 0
     - +11.1
     - 
     - 0
     - 27,093
   * - `hits-beside-drop`_ (ECO stage on that base)
     - final
     - 91,573 (patched RTL)
     - +19.9
     - 0
     - +11.1
     - 
     - 0
     - 27,106
   * - `hits-beside-drop`_ (grade)
     - final
     - 91,840
     - +21.8
     - 0
     - +11.4
     - 
     - 0
     - 27,154
   * - `hits-beside-drop`_ (spare revision)
     - final
     - 91,840
     - +39.8
     - 0
     - +11.7
     - 
     - 0
     - 27,261
   * - `hits-beside-drop`_ (metal stage on that spare revision)
     - final
     - 91,997 (patched RTL)
     - +22.0
     - 0
     - +11.7
     - 
     - 0
     - 27,261
   * - `hits-beside-drop`_ (base, ``--record``)
     - sign-off
     - 91,469
     - +47.3
     - 0
     - +8.9
     - 
     - 0 (deck)
     - 
   * - `hits-beside-drop`_ (ECO, ``--record``)
     - sign-off
     - 91,573 (patched RTL)
     - +31.9
     - 0
     - +9.1
     - 
     - 0 (deck)
     - 
   * - `hits-beside-drop`_ (grade, ``--record``)
     - sign-off
     - 91,840
     - +34.5
     - 0
     - +11.1
     - 
     - 0 (deck)
     - 
   * - `hits-beside-drop`_ (spare revision, ``--record``)
     - sign-off
     - 91,840
     - +33.7
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 
   * - `hits-beside-drop`_ (metal revision, ``--record``)
     - sign-off, failed: rtl (24 mask registers without a partner)
     - 91,997 (patched RTL)
     - +36.3
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 
   * - `hits-beside-drop`_ (metal revision, ``rtl`` alone on the same build)
     - sign-off ``--only rtl``, passed 7 of 7
     - 91,997 (patched RTL)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `hits-beside-drop`_ (metal revision, whole sign-off on the same build)
     - sign-off, record 27 of 27
     - 91,997 (patched RTL)
     - +36.3
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 
   * - `release-1-4`_ (base, ``--release``, clean checkout of a207d2f)
     - sign-off
     - 91,469
     - +47.3
     - 0
     - +8.9
     - 
     - 0 (deck)
     - 
   * - `release-1-4`_ (ECO, ``--release``, clean checkout of a207d2f)
     - sign-off
     - 91,573 (patched RTL)
     - +31.9
     - 0
     - +9.1
     - 
     - 0 (deck)
     - 
   * - `release-1-4`_ (grade, ``--release``, clean checkout of a207d2f)
     - sign-off
     - 91,840
     - +34.5
     - 0
     - +11.1
     - 
     - 0 (deck)
     - 
   * - `release-1-4`_ (spare revision, ``--release``, clean checkout of a207d2f)
     - sign-off
     - 91,840
     - +33.7
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 
   * - `release-1-4`_ (metal revision, ``--release``, clean checkout of a207d2f)
     - sign-off
     - 91,997 (patched RTL)
     - +36.3
     - 0
     - +11.3
     - 
     - 0 (deck)
     - 

``make signoff`` from a clean checkout of commit 463126a also gave SIGNOFF PASS for the
ECO revision (29 checks passed, record 24 of 24, goals 4 of 4). ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6b7db56 gave SIGNOFF PASS at the
release bars for both revisions, with every own check passed (`release-1-0`_). The
same make from a clean checkout of commit 6cfcb4c gave SIGNOFF PASS at the release bars
for the base, the ECO revision and the speed grade 1067, with every own check passed
(`release-1-1`_). The spare and metal revisions of the grade are signed off with
``--record`` (`spare-and-metal`_); ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 7d03d98 gave SIGNOFF PASS at the release bars for all five, with every
own check passed (`release-1-2`_). With the four faults at the ports mended
(`port-faults`_), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 36c3e36, brought forward to 218954b during the base's run, gave SIGNOFF PASS at the
release bars for all five, with every own check passed, in 3 hours 15 minutes
(`release-1-3`_). The RTL after release 1.3, with read hits ahead of the replays, is laid out
again for all five revisions, and all five are signed off with ``--record``
(`hits-ahead`_).
With a hit in another way kept past a parity drop, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit 616b352 built all five
layouts and gave SIGNOFF PASS for the base, the ECO revision, the grade and the spare
revision, with every own check passed; the metal revision failed its ``rtl`` check there
and passed it on the same build when run again (`hits-beside-drop`_). ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of commit a207d2f, with the
metal revision's time-outs doubled, rebuilt the same five layouts and gave SIGNOFF PASS at
the release bars for all five, with every own check passed, in 3 hours 10 minutes
(`release-1-4`_).

The sign-off command's figures of the last whole run of each revision are in
``signoff.csv`` (rows ``mdc``, ``mdc-eco`` and ``mdc_1067``), which ``signoff run --record``
writes (also ``mdc_1067_spare`` and ``mdc_1067_metal``). The worst paths of the closure sign-off,
by class, are in `worst-paths`_; the grade's, at placement and on the final layout, in
`speed-grade-1067`_.

.. _trk-depth: trk_depth.rst
.. _codec-source: codec_source.rst
.. _first-signoff: first_signoff.rst
.. _reset-bypass: reset_bypass.rst
.. _grid-and-eco: grid_and_eco.rst
.. _idle-power: idle_power.rst
.. _freeze: freeze.rst
.. _register-cleanup: register_cleanup.rst
.. _worst-paths: worst_paths.rst
.. _victim-lock-eco: victim_lock_eco.rst
.. _release-1-0: release_1_0.rst
.. _speed-grade-1067: speed_grade_1067.rst
.. _release-1-1: release_1_1.rst
.. _spare-and-metal: spare_and_metal.rst
.. _release-1-2: release_1_2.rst
.. _port-faults: port_faults.rst
.. _release-1-3: release_1_3.rst
.. _hits-ahead: hits_ahead_of_replays.rst
.. _hits-beside-drop: hits_beside_a_drop.rst
.. _release-1-4: release_1_4.rst
