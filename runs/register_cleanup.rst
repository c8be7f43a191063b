Register clean-up
=================

Synthesis had kept every RTL register under its own name
(``set_register_policy keep`` with ``set_keep_registers``), so that the
sign-off's register-by-register comparison could follow the netlist. That kept
registers which are constant or equal to another from reset on, and the logic
behind them. Every cell must serve the function, so we ran synthesis of the
frozen RTL once more with the ``free`` policy and the register record written
with ``-stored``, and read which registers went and why.

What synthesis removes or merges
--------------------------------

Read from ``build/synth/registers_stored.tsv`` of the frozen RTL with the
``free`` policy. 20,781 RTL register bits: 20,456 kept, 217 merged with another,
108 removed.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Where it comes from
     - Treatment
   * - ``u_east.line_mask``, ``u_east.sch_wr_mask``, ``u_trk.mcmd_mask``
     - 196 merged
     - byte masks of metadata writes, which mask whole 8-byte words, so each
       group of eight bits is equal
     - merged by synthesis; the port ``sch_wr_mask`` stays byte-wide, as the
       interface states
   * - ``u_l2.arm_bit`` and ``u_l1.arm_bit``
     - 9 merged
     - the injection arm, copied into both array units
     - merged by synthesis
   * - ``u_reg.read_hold``, ``u_reg.reg_rdata`` bits 16 to 27
     - 8 merged, 14 removed
     - bits that only the constant block ID defines
     - left to synthesis; the outputs that become constant are listed in the
       sign-off configuration
   * - ``u_reg.increment`` and single bits of ``u_fe.cnt_addr``,
       ``u_trk.f_count``, ``u_trk.l2_req_op``, ``u_trk.cwt_fill_status``
     - 17 removed
     - counter and code bits that no reachable state sets
     - left to synthesis
   * - ``u_east.sch_cmd_addr[5:0]``
     - 6 removed
     - byte offset of a line address, always zero
     - left to synthesis; the constant outputs are listed with their reason
   * - ``u_trk.mcmd_line[29:27]``
     - 3 removed
     - the top bits of every metadata line, which only ever loaded ones
     - fixed in the RTL: the tracker holds only the offset in the metadata region
   * - ``u_codec.cnt_parity``/``cnt_lost``, ``u_l1.cnt_parity``/``s5_error``,
       ``u_trk.mcmd_write``/``mcmd_tag[3]``, ``u_trk.cwt_fill_valid``/``trk_dcmd_push``
     - 4 merged
     - one-bit flags that always equal another
     - merged by synthesis
   * - ``u_fe.cwt_written``, ``u_fe.queue_age``, ``u_l1.s2_age`` to ``s4_age``,
       ``s3_fresh``, ``s4_fresh``
     - 71 removed
     - read only by assertions, or by logic that nothing needs
     - removed by synthesis under both policies

The tracker's per-word select copies are not equal from reset (each loads in
its own cycle), and synthesis keeps them.

The first run with ``free`` failed the sign-off's ``rtl`` check on 15 registers
(``u_east.queue_line[*][27:29]`` and ``u_east.sch_cmd_addr[33:35]``) and left 32
tag-macro inputs undecided: ``mcmd_line[29:27]`` has no reset, so in the RTL it
starts at any value until the first metadata command, while synthesis had made it
a constant. That was fixed in the RTL as the table says.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``keep`` (run *RTL freeze*)
     - ``free`` and the RTL fix
   * - Cells after synthesis
     - 92,727
     - 89,654
   * - Registers
     - 20,713
     - 20,456
   * - Standard-cell area after synthesis
     - 13,598.6 um2
     - 13,137.9 um2
   * - Core at 52% and 1.6:1
     - 270.49 x 168.48 um
     - 268.65 x 166.32 um
   * - Die
     - 274.81 x 172.80 um (47,486 um2)
     - 272.97 x 170.64 um (46,580 um2)

The outline is now fixed in ``flow/settings.tcl`` at the second column.

Sign-off's equivalence checks
-----------------------------

On the routed layout of this netlist (the sign-off run *Closure sign-off* of the runs table):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv`` (final netlist against synthesis)
     - pass, 6 of 6 items: ports, outputs, registers, clocks, resets and macros proved, with ``scan_en`` at 0
   * - ``rtl`` (final netlist against the RTL)
     - pass, 7 of 7 items; 79 of 64,198 compare points (``u_codec.syndrome`` bits among them) are not proved and rest on 20,000 random cycles, as the check's note says

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit 463126a, from an empty ``build/``,
rebuilt the base layout byte for byte (``final.def`` has the MD5 of the layout
above) and gave SIGNOFF PASS, 28 checks passed, with the record check's 24
figures equal to ``signoff.csv`` and both goals met. Its own checks passed the
same: tag stage 785.5 ps, gate-to-leaf 239.6 ps at most, SLVT 6.8%, starting
utilization 52.00%, scan shift on all 16 chains and the four-state reset check.
