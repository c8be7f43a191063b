Grid vias and the repair on extracted wires
===========================================

Two changes were judged together on one layout, since each touches routing.

The first sign-off DRC found the grid's stacked vias too wide:

::

    fail rule/M6.W.2: 143 of 'Max. vertical width of M6 : 640nm'
    fail rule/M7.W.2: 125 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 664 of 'Min. spacing between V6 : 45nm'

The stacks from M5 to M8 and from M6 to M9 left landing pads on M6 and M7 as
wide as the 1.2 um mesh straps above them. The grid now has M7 straps of
0.544 um, the widest the deck allows, at the mesh's 21.6 um pitch under the M9
straps, and each layer joins only the next one up, with cut pitches of
0.114 um from M6 to M9. The sign-off's DRC check then passed on that layout
(``--only drc,slack,crossings``), on the 101 windows it sampled.

The same run also repaired setup at placement, before legalization. With the
M7 straps taking some tracks in the codec band, the routed design came out at
-29.9 ps (TNS -358 ps), on paths from ``sch_wr_ready`` into the scheduler's
write-beat registers:

::

    sch_wr_ready (in) 755.6 -> OR2x6 -> INV -> OR3 -> OR3 -> BUF -> OA332 -> OA331 -> INV
      -> hold30753 -> hold30754 -> hold30755 -> hold34093 -> u_east.sch_wr_mask[11]/D   -29.86

The four hold buffers came from the hold repair after global routing. On the
extracted wires the same endpoint had 81 ps of hold slack with them at the
fast corner, so the estimate at global routing had been pessimistic there. A
new stage, ``eco``, now extracts the routed wires, repairs setup and then hold
(10 ps margin), and routes again only the nets whose pins changed or moved
(4,296 nets in this run). The routed design then met setup with 6.0 ps and
hold with 13.2 ps in the flow's timing, with no router violations after the
second detailed routing, and the sign-off's slack check passed in both modes
at every corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - after the tree
     - +30.0
     - +10.1
   * - routed, before the eco stage
     - -29.8
     - +3.2
   * - final, after the eco stage
     - +6.0
     - +13.2
