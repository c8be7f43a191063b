Codec source path
=================

The first placement at tracker depth 6 missed the clock by 135.6 ps, on a
handful of paths from the tracker's one-hot source select to the codec's
syndrome registers (placement report, before timing repair):

::

    u_trk.src_entry[3]  -> u_codec.syndrome[2]   -135.61
    u_trk.src_entry[1]  -> u_codec.syndrome[4]   -133.64
    u_trk.src_wb[1]     -> u_codec.syndrome[19]   -39.23

Each path spends about 300 ps buffering the select to the 576 AND-OR gates of
the line mux, 200 ps crossing from the tracker's line registers in the east
region to the codec in the band, and 450 ps in the check-byte trees (three
full adders used as XOR3 gates).

A first change kept the select once for each 64-bit word. The placed WNS went
to -117.9 ps: the buffering shrank, but the wire across the block stayed. The
codec then got its own stage, V0, which registers the selected line, parity
and check word beside the trees, and the tracker's J_V1 phase lasts two cycles
to match. This adds one cycle to each codec job, on misses only, and about
2,400 cells (89,128 to 91,507).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - After the tree (ps)
     - Final (ps)
   * - depth 6
     - -135.6
     - not run
     - not run
   * - select copies
     - -117.9
     - not run
     - not run
   * - codec stage V0
     - -143.2 (before repair)
     - +34.1
     - +33.4, hold +2.4

The placement step then repaired no setup, so its figure is the netlist's
before any timing repair; its worst path at the V0 run was a port path into
the scheduler's write-beat registers, which the repair after the tree met.
The tag stage, measured by ``checks/tag_path.py`` on the placed DEF, took
772.9 ps at the first placement and 761.9 ps after the select copies, within
its 800 ps.

Routing of the V0 run finished with no router violations. Global routing left
5,325 edges above the capacity that the 0.25 adjustment leaves and none above
their full capacity; the crowding lies in the codec band between x 140 and 170
um, where the line buses meet.
