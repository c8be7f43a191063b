RTL freeze
==========

The RTL was frozen with the pin-register enables of the idle-power run. Two
whole sign-off runs followed on its layouts.

The second sign-off run (``signoff run signoff/mdc.toml -j 8 --record``, about
50 minutes) passed 27 checks and failed one:

::

    FAIL  ir  fail drop/VDD: 3.7777 % (at most 3), 26.4 mV at u_l1.u_tag2.u_ram (68.769, 120.72)
              fail drop/VSS: 3.8307 % (at most 3), 26.8 mV at u_l1.u_tag2.u_ram (68.769, 120.336)

Setup slack was +2.7 ps and hold +11.0 ps. The first sign-off run had read
1.66% on the older grid, whose stacked vias joined M6 and M9 at every
crossing. The new grid joined M6 to M7 only where an M7 strap ran, every
21.6 um, so an M6 strap carried its current up to 10.8 um sideways. The M7
straps now run at the 5.4 um pitch of the M5 and M6 straps, and M8 at
10.8 um. The router's own estimate fell from 8.3 to 5.4 mV, and the sign-off
drop check alone (``--only ir``) read 1.725%.

The third sign-off run on that layout, with the same command, gave:

::

    SIGNOFF PASS mdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack, func, SS (ps)
     - +2.7
     - +88.5
   * - setup slack, shift, SS (ps)
     - 
     - +349.0
   * - hold slack, worst mode, FF (ps)
     - +11.0
     - +12.1
   * - static drop, worst rail
     - 3.83%
     - 1.73%
   * - power at full load (mW, 75 of it macros)
     - 125.8
     - 127.5
   * - DRC markers of judged rules
     - 0
     - 0
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The third run's figures are in ``signoff.csv``. The antenna check had nothing
to judge, since the kit has no antenna rules, and the DRC deck ran on 101 of
the die's 504 windows, so the rest of the die was not checked by it.

The project's own checks on the same layout (``make tag-path-final
clock-report cell-mix scan-shift xcheck idle-power``, and ``make tag-path``
on its placement) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tag stage, placed (ideal clocks)
     - 798.2 ps
   * - tag stage, routed (from the clock at the macro)
     - 772.2 ps
   * - gate-to-leaf insertion, worst branch
     - 231.4 ps (``u_gate_trk``), skew 36.0 ps
   * - SLVT share
     - 8.0% of 116,815 cells
   * - starting utilization
     - 52.00%
   * - scan shift
     - 16 of 16 chains (chains 0 to 14 hold 1,375 or 1,376 flops)
   * - four-state reset check
     - every control output known, on the RTL and the netlist
   * - idle power
     - 5.168 of 43.526 mW, 11.9% of full load

The outline for the frozen netlist (92,727 cells in the flow's synthesis,
13,598.6 um2 of standard cells) at 1.6:1 and 52% starting utilization is a
core of 270.49 x 168.48 um and a die of 274.81 x 172.80 um, 47,486 um2.

``make signoff THREADS=8`` on a clean checkout, with an empty build folder,
then rebuilt the layout from synthesis and ran the whole sign-off and the
project's checks in 43 minutes: SIGNOFF PASS, with the record check's 24
figures within 2% of ``signoff.csv`` and every project check passing with the
figures above.
