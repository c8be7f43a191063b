Tracker depth
=============

The plan sets ``TRK_DEPTH`` within 6 to 12 after the first synthesis, to bring
the block nearest 50,000 cells. Synthesis of the RTL as it now stands (the
codec stage and the reset synchronizers of the later runs included), one run
for each depth at the slow corner:

.. list-table::
   :header-rows: 1

   * - ``TRK_DEPTH``
     - Cells
     - Registers
   * - 6
     - 91,504
     - 20,713
   * - 8
     - 97,339
     - 22,239
   * - 10
     - 103,408
     - 23,774
   * - 12
     - 109,513
     - 25,300

Every depth is far above the plan's 50,000, so the depth is 6, the smallest
that the plan allows. The first synthesis at the plan's depth of 8, on the RTL
before the codec stage, gave 95,135 cells with 21,517 registers.

The block is 1.8 times the plan's estimate. Most of the difference is in
registers the plan did not count: each tracker entry keeps its whole check
line and parent word beside the codec (about 580 flip-flops an entry), the
check-word table holds 48 words of 64 bits with their IDs, the front end holds
four 64-byte write-buffer slots, and synthesis keeps every RTL register under
its own name, which the sign-off's register comparison needs. The locked cell
ceiling is 100,000, and the sign-off's size check passes at 91,487 (the
synthesized netlist of the first sign-off run).
