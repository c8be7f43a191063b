Victim-lock ECO
===============

The victim lock (specification, section *Victim lock (ECO revision)*) was put
into the signed-off base of the closure work as a script on its final database,
``eco/lock.tcl``, run by ``make lock``. The RTL change is ``eco/rtl.patch`` and
the testbench's is ``eco/tb.patch``, which make applies to a copy of the
sources in ``build/eco_lock/src``. The protocol and pipeline models ran with the
lock before the patch was written (``make model``: 31 passed).

Finding the base nets
---------------------

The base netlist is flat, and the nets that the change joins have no RTL
names: only registers keep theirs. ``eco/find_nets.py`` simulates the
combinational cones of the lookup registers and of the writeback buffer's
line registers from random register states (16,384 patterns) and picks each
net by what it computes:

.. list-table::
   :header-rows: 1

   * - Net
     - Found as
   * - set match of each writeback entry, valid bit included
     - depends on ``w_valid[n]`` and ``w_line[n][5:0]`` and on no other line
       bit, true in about one pattern of 128, and blocks ``lk_alloc_ok_q`` when
       true (entry 0 as its complement, entry 1 as itself)
   * - capture enable of each entry's line
     - the net that, when off, makes ``w_line[n][0]`` hold its value
   * - reset of the lookup registers
     - a net that follows only a reset register and clears ``lk_reserved_q[0]``
   * - ``lk_line[29:9]``
     - the other input of the base's compare with the tracker entries' lines,
       checked for every bit against bit 10's cone fed with that bit's
       registers; the polarity is checked on the six set bits against the set
       matches

Base synthesis had dropped ``lk_wb_line`` from the allocation condition,
because a line match implies the set match that the base also required. The
ECO needs it again, so it builds the 21 tag-bit compares for each entry
beside the base's set match.

The change
----------

.. list-table::
   :header-rows: 1

   * - New logic
     - Cells
   * - four scan flops ``u_trk.w_way[n][b]`` with their hold muxes, inverters for
       ``Q`` and for the fill's way ``t_way``
     - 20
   * - whole-line match of each entry: 21 XOR or XNOR and an AND tree with the
       set match
     - 54
   * - line match in place of the set match at the allocation (one inverter)
     - 1
   * - locked ways into the reserved mask: way decode, OR, reset gate and the OR
       at each ``lk_reserved_q`` input
     - 18
   * - repair of the changed paths on the extracted wires
     - 2

No base cell was removed: the set-match cells that the allocation dropped
still feed the lock. The script's count and the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Script (``build/lock/reports/cells.txt``)
     - Sign-off (``frozen``)
     - Goal
   * - logic cells added
     - 95
     - 95
     - at most 150
   * - logic cells removed
     - 0
     - 0
     -
   * - cells resized by repair
     - 63 (fill cells that the filler named again with another size included)
     - 3
     -
   * - cells moved
     - 
     - 0
     - at most 300
   * - nets routed again
     - 177 (172 after placement, 5 after repair)
     - 201
     -
   * - fill and decap cells taken out and put back
     - 131 removed, 138 added
     - not counted
     -

The sign-off's ``cells_added`` and ``cells_moved`` count instances that have
pins and are not physical cells, so filler, decap and tap cells are left out,
and repair buffers and resized cells are in. Fill was taken out only in
windows of 4 um round each new cell and put back by the filler after routing.
During legalization every base cell whose master did not change was locked,
so only new and resized cells could move.

Clock leaf and scan
-------------------

The four flops share the leaf ``clknet_leaf_135__021779_``, found below the
tracker group's clock gate ``u_clk.u_gate_trk.u_cell`` by walking down from the
gate's output. Of the gate's leaves within 30 um of the flops' sources it had
the fewest sinks (20) and 53.3 ps of hold slack at them. No clock cell was
added, moved or resized. The leaf's insertion delay at the slow corner, from
``build/lock/reports/leaf_insertion.tsv``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Before (ps)
     - After (ps)
   * - 20 base flops
     - 294.1 to 295.9
     - 298.3 to 300.5
   * - 4 new flops
     - 
     - 301.9 to 302.0

``make eco-clock-report`` reads the routed ECO database afresh
(``checks/clock_sinks.tcl``), lists every clock pin with its branch, leaf net
and leaf driver, and fails unless each ``u_trk.w_way*`` register hangs on the
branch of ``u_clk.u_gate_trk.u_cell``, whose output is ``gclk_trk``, the clock
that the patched RTL gives the new registers. On the layout that both the
signed-off build and a clean checkout give (``lock.def`` the same byte for
byte), it printed:

::

    u_clk.u_gate_trk.u_cell        8855     188.4     205.4     219.5    31.1     299.9
    PASS u_clk.u_gate_trk.u_cell gate-to-leaf insertion 219.5 ps (limit 300 ps)
    u_trk.w_way[0][0]$_DFFE_PP_/CLK   u_clk.u_gate_trk.u_cell   clknet_leaf_135__021779_   clkbuf_leaf_135__021779_   197.1
    u_trk.w_way[0][1]$_DFFE_PP_/CLK   u_clk.u_gate_trk.u_cell   clknet_leaf_135__021779_   clkbuf_leaf_135__021779_   197.1
    u_trk.w_way[1][0]$_DFFE_PP_/CLK   u_clk.u_gate_trk.u_cell   clknet_leaf_135__021779_   clkbuf_leaf_135__021779_   197.1
    u_trk.w_way[1][1]$_DFFE_PP_/CLK   u_clk.u_gate_trk.u_cell   clknet_leaf_135__021779_   clkbuf_leaf_135__021779_   197.1
    PASS 4 clock pins of u_trk.w_way*: 4 on branch u_clk.u_gate_trk.u_cell, on 1 leaf net(s) clknet_leaf_135__021779_
    touched leaf: 20 sinks kept, insertion change +3.8 to +5.3 ps; 4 new

Insertion in that table counts from the gate's output (197.1 ps); the table
above counts from the clock port. The check also fails when its sink table
and the branch table disagree on a branch's sink count, and its tests show it
failing on a table with one new register behind the request gate.

The leaf net was routed again as a whole, with its clock routing rule, since
the router reroutes a net whose pins change. Every path launched or captured
on the leaf was retimed and repaired with the rest.

The flops joined chain 1, the shortest ``clk`` chain with a flop within 20 um,
after its position 927; the chain grew from 1,359 to 1,363 flops, against
1,359 and 1,360 for the other ``clk`` chains (within 0.3%). The order is
written again to ``build/lock/scan_chains.tsv``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base
     - After the edits, before repair
     - After repair (stage's own)
     - ECO sign-off
   * - setup, func, SS
     - +61.8 (sign-off), +48.9 (flow)
     - -89.8
     - +2.8
     - +23.1
   * - hold, FF
     - +11.3 (sign-off), +11.9 (flow)
     - +4.8
     - +11.9
     - +11.3

The new worst paths run from ``u_fe.beat_write`` through the head's line mux
and the new tag compare into ``lk_alloc_ok_q`` and ``lk_reserved_q``: the
whole-line compare that the base had folded away now lies on the lookup's
path, and the worst setup slack is 38.7 ps below the base's.

Equivalence and sign-off
------------------------

``make eco-equivalence`` proves ``build/lock/lock.v`` equal to the patched RTL
(EQUIVALENT, exit 0, registers free, ``scan_en`` held at 0). The sign-off run
of ``signoff/mdc_eco.toml`` gave:

::

    PASS  bench        16 of 16 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  frozen       6 of 6 items passed, 480 s
    PASS  slack        45 of 45 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 747 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  rtl          7 of 7 items passed, 1315 s
    PASS  clocks       16 of 16 items passed, 2162 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mdc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: ../doc/images/mdc_eco_area.png
   :width: 350

The changed area: new cells in black, over the tracker's cells (green) and the
front end's (blue), west of the L1 tag macros.

What was not checked
--------------------

- The release run (``signoff run signoff/mdc_eco.toml --release``) was made
  later, on this build and again from a clean checkout of commit 6b7db56: SIGNOFF
  PASS, 30 passed, both times (run *Release 1.0*).
- The flow of a clean checkout (``make final lock``) rebuilt ``final.def`` and
  ``lock.def`` byte for byte (the same MD5 as the layouts signed off here).
- The setup slack of the ECO revision is 38.7 ps below the base's: the whole-line
  compare that base synthesis had folded away now lies on the lookup's path.
- Only the touched leaf's sinks were compared before and after; the rest of the
  tree is unchanged, as the frozen check's ``clock_tree`` item shows.
