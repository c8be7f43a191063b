Worst paths by class
====================

The closure review asked for the worst setup and hold paths of the final
sign-off by class, and for every port path with more logic between its pin and
its register than the specification's rule of one register beside each pin.
``runs/worst_paths.tcl`` re-times the layout and the parasitics that the
sign-off run *Closure sign-off* extracted, with the project's constraints of
each mode, in OpenROAD, and lists the ten worst paths of each class: setup at
the slow corner, hold at the fast corner. Its worst setup path (+60.7 ps) is
within 1.1 ps of the sign-off's own figure (+61.8 ps), and its worst hold path
(+11.3 ps) equals it. The cell count of a path is the number of cells between
its start and end pins, port buffers and repeaters included.

Port paths with logic
---------------------

Every input whose path reaches its register through more than the port's own
buffer, and every output whose register drives it through more than that, at the
slow corner in the functional mode. The slack is what is left of the port's
budget (the budget is already in the constraint, so a slack of 60 ps means the
outside may take 60 ps more).

.. list-table::
   :header-rows: 1

   * - Ports
     - Cells
     - Worst slack (ps)
     - What lies between pin and register, and why it stays
   * - ``phy_rd_valid``
     - 9
     - +60.7
     - The valid pin enables the 256 return-data registers, so that they load
       only with a beat (the idle-power fix of run *Idle power*). The path is a
       buffer tree to 256 enables and one mux. A registered valid would need the
       data one cycle later, which the PHY side cannot hold, because returns
       cannot be stalled.
   * - ``sch_wr_ready``
     - 11
     - +64.8
     - The ready pin holds the 290 write-beat pin registers while the scheduler
       stalls. The path is a buffer tree to their enables and one mux. A skid
       register for every beat bit (290 more registers) would remove it; it
       stays, with its slack.
   * - ``sch_cmd_ready``
     - 9
     - +110.6
     - The same for the 45 command pin registers.
   * - ``req_valid``
     - 8
     - +116.1
     - The valid pin enables the request pin registers (ID, address, data),
       which load only with a beat (run *Idle power*): a buffer tree and one
       mux.
   * - ``phy_rd_id``, ``phy_rd_last``, ``phy_rd_data``, ``req_write``,
       ``req_addr``, ``req_id``, ``req_data``, ``req_last``, ``sch_wr_drained``,
       ``scan_in``
     - 3 to 5
     - +129.1 or more
     - the port buffer and repeaters on the wire to the register, and the
       register's enable mux (for the data pins that load with a beat); no
       logic
   * - ``sch_cmd_addr``, ``sch_cmd_id``, ``sch_cmd_valid``, ``sch_cmd_write``,
       ``sch_wr_data``, ``sch_wr_valid``, ``sch_wr_mask``, ``sch_wr_last``,
       ``rsp_*``, ``req_ready``, ``scan_out``
     - 2 to 5
     - +135.2 or more
     - the output buffer and repeaters from the register to the east or west
       edge; no logic
   * - ``reg_*``
     - 2
     - +4,788 or more
     - the port buffer; no logic
   * - ``rst_n``, ``cfg_rst_n``
     - 2 to 4
     - +772.8 or more
     - the buffer to the reset synchronizers, under the reset's bound

The four valid and ready inputs keep their logic: in each case the pin must
decide in the cycle of the transfer whether the registers behind it load, and
the logic is an enable fan-out, not a decision. The specification names these
as the only gates between a pin and its register, with these slacks.

The ten worst paths of each class
---------------------------------

func, setup, input to register::

    60.7 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[244]$_DFFE_PP_/D
    62.1 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[181]$_DFFE_PP_/D
    62.5 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[178]$_DFFE_PP_/D
    62.6 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[173]$_DFFE_PP_/D
    64.2 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[78]$_DFFE_PP_/D
    64.8 ps   11 cells  sch_wr_ready                                            -> u_east.sch_wr_data[13]$_DFFE_PP_/D
    65.5 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[39]$_DFFE_PP_/D
    65.6 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[207]$_DFFE_PP_/D
    65.6 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[180]$_DFFE_PP_/D
    65.9 ps    9 cells  phy_rd_valid                                            -> u_east.return_data[189]$_DFFE_PP_/D

func, setup, register to output::

    135.2 ps    5 cells  u_east.sch_cmd_addr[33]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[33]
    139.8 ps    3 cells  u_east.sch_cmd_addr[13]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[13]
    141.2 ps    3 cells  u_east.sch_cmd_addr[20]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[20]
    145.0 ps    3 cells  u_east.sch_cmd_addr[29]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[29]
    146.8 ps    4 cells  u_east.sch_cmd_addr[7]$_SDFFE_PP0P_/QN                  -> sch_cmd_addr[7]
    146.9 ps    3 cells  u_east.sch_cmd_addr[30]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[30]
    147.4 ps    4 cells  u_east.sch_wr_data[125]$_DFFE_PP_/QN                    -> sch_wr_data[125]
    150.6 ps    4 cells  u_east.sch_cmd_addr[15]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[15]
    150.7 ps    5 cells  u_east.sch_cmd_addr[17]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[17]
    152.4 ps    4 cells  u_east.sch_cmd_addr[31]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[31]

func, setup, register to register::

    64.5 ps   23 cells  u_l1.set_dirty[62]$_SDFF_PP0_/QN                        -> u_l1.l1_dirty_way[0]$_SDFF_PP0_/D
    65.9 ps   23 cells  u_l1.set_dirty[61]$_SDFF_PP0_/QN                        -> u_l1.l1_dirty_way[1]$_SDFF_PP0_/D
    88.2 ps   22 cells  u_fe.beat_valid$_DFF_P_/QN                              -> u_fe.free_slot[0]$_SDFF_PP0_/D
    90.0 ps   24 cells  u_l2.valid_q[63][0]$_SDFFE_PP0P_/QN                     -> u_l2.dirty_row[1]$_SDFF_PP0_/D
    102.9 ps    8 cells  u_codec.line_q[318]$_DFFE_PP_/QN                        -> u_codec.syndrome[33]$_DFFE_PP_/D
    105.5 ps   10 cells  u_fe.beat_data[160]$_DFFE_PP_/QN                        -> u_l1.s2_cw[50]$_DFFE_PP_/D
    107.0 ps   11 cells  u_fe.beat_data[125]$_DFFE_PP_/QN                        -> u_l1.s2_cw[43]$_DFFE_PP_/D
    108.0 ps    9 cells  u_l2.state[0]$_SDFFE_PP0P_/QN                           -> u_l2.u_tag1.u_ram/wd_in[18]
    108.1 ps    9 cells  u_fe.beat_data[20]$_DFFE_PP_/QN                         -> u_fe.queue_parity[0][4]$_DFFE_PP_/D
    108.4 ps   15 cells  u_fe.beat_write$_DFF_P_/QN                              -> u_trk.lk_entry_q[1]$_SDFF_PP0_/D

func, setup, into macros::

    108.0 ps    9 cells  u_l2.state[0]$_SDFFE_PP0P_/QN                           -> u_l2.u_tag1.u_ram/wd_in[18]
    109.4 ps    9 cells  u_l2.state[0]$_SDFFE_PP0P_/QN                           -> u_l2.u_tag0.u_ram/wd_in[18]
    110.7 ps    9 cells  u_l1.u_data0.u_ram/rd_out[55]                           -> u_l1.u_data2.u_ram/wd_in[55]
    121.5 ps   14 cells  u_l2.arm_bit[4]$_SDFF_PP0_/QN                           -> u_l1.u_data2.u_ram/wd_in[112]
    125.2 ps    7 cells  u_l1.u_data1.u_ram/rd_out[46]                           -> u_l1.u_data2.u_ram/wd_in[46]
    129.1 ps   10 cells  u_l2.arm_bit[2]$_SDFF_PP0_/QN                           -> u_l1.u_data3.u_ram/wd_in[7]
    130.7 ps   12 cells  u_l2.arm_bit[4]$_SDFF_PP0_/QN                           -> u_l1.u_data2.u_ram/wd_in[37]
    130.8 ps    8 cells  u_l1.u_data0.u_ram/rd_out[23]                           -> u_l1.u_data3.u_ram/wd_in[23]
    131.3 ps   10 cells  u_l2.arm_bit[2]$_SDFF_PP0_/QN                           -> u_l1.u_data2.u_ram/wd_in[57]
    132.9 ps    9 cells  u_l1.u_data0.u_ram/rd_out[113]                          -> u_l1.u_data3.u_ram/wd_in[113]

func, setup, out of macros::

    110.7 ps    9 cells  u_l1.u_data0.u_ram/rd_out[55]                           -> u_l1.u_data2.u_ram/wd_in[55]
    115.8 ps   11 cells  u_l1.u_data3.u_ram/rd_out[34]                           -> u_l1.cnt_lost$_SDFF_PP0_/D
    122.4 ps   19 cells  u_l1.u_data0.u_ram/rd_out[11]                           -> u_fe.cwt_status[26][1]$_DFFE_PP_/D
    125.2 ps    7 cells  u_l1.u_data1.u_ram/rd_out[46]                           -> u_l1.u_data2.u_ram/wd_in[46]
    126.6 ps   14 cells  u_l2.u_tag1.u_ram/rd_out[1]                             -> u_scrub.scrub_ptr[5]$_SDFFE_PP0P_/D
    127.3 ps   14 cells  u_l2.u_tag1.u_ram/rd_out[1]                             -> u_scrub.scrub_ptr[6]$_SDFFE_PP0P_/D
    128.3 ps   14 cells  u_l2.u_tag1.u_ram/rd_out[1]                             -> u_scrub.scrub_ptr[3]$_SDFFE_PP0P_/D
    128.7 ps   15 cells  u_l2.u_tag1.u_ram/rd_out[13]                            -> u_l2.victim_tag[0]$_DFFE_PP_/D
    128.8 ps   19 cells  u_l1.u_data0.u_ram/rd_out[11]                           -> u_fe.cwt_status[16][1]$_DFFE_PP_/D
    129.6 ps   15 cells  u_l2.u_tag1.u_ram/rd_out[13]                            -> u_l2.victim_tag[2]$_DFFE_PP_/D

func, hold, input to register::

    11.3 ps    2 cells  reg_wdata[10]                                           -> u_reg.access_wdata[10]$_DFF_P_/D
    11.8 ps    2 cells  reg_wdata[14]                                           -> u_reg.access_wdata[14]$_DFF_P_/D
    11.9 ps    1 cells  reg_wdata[30]                                           -> u_reg.access_wdata[30]$_DFF_P_/D
    12.4 ps    1 cells  reg_wdata[29]                                           -> u_reg.access_wdata[29]$_DFF_P_/D
    13.1 ps    1 cells  reg_wdata[28]                                           -> u_reg.access_wdata[28]$_DFF_P_/D
    13.7 ps    2 cells  reg_wdata[0]                                            -> u_reg.access_wdata[0]$_DFF_P_/D
    13.8 ps    2 cells  reg_wdata[1]                                            -> u_reg.access_wdata[1]$_DFF_P_/D
    13.9 ps    2 cells  reg_wdata[2]                                            -> u_reg.access_wdata[2]$_DFF_P_/D
    13.9 ps    2 cells  reg_wdata[3]                                            -> u_reg.access_wdata[3]$_DFF_P_/D
    14.1 ps    2 cells  reg_wdata[26]                                           -> u_reg.access_wdata[26]$_DFF_P_/D

func, hold, register to output::

    46.5 ps    2 cells  u_reg.reg_rdata[1]$_SDFFE_PP0P_/QN                      -> reg_rdata[1]
    46.9 ps    2 cells  u_reg.reg_rdata[13]$_SDFFE_PP0P_/QN                     -> reg_rdata[13]
    47.1 ps    2 cells  u_reg.reg_rdata[7]$_SDFFE_PP0P_/QN                      -> reg_rdata[7]
    47.6 ps    2 cells  u_reg.reg_rdata[4]$_SDFFE_PP0P_/QN                      -> reg_rdata[4]
    49.8 ps    2 cells  u_reg.reg_rdata[0]$_SDFFE_PP0P_/QN                      -> reg_rdata[0]
    50.4 ps    2 cells  u_reg.reg_rdata[29]$_SDFFE_PP0P_/QN                     -> reg_rdata[29]
    56.2 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[27]
    56.3 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[18]
    56.3 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[26]
    56.3 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[22]

func, hold, register to register::

    11.4 ps    0 cells  u_trk.e_state[4][2]$_SDFFE_PP0P_/QN                     -> u_trk.e_got[4][1]$_SDFFE_PP0P_/SI
    12.2 ps    0 cells  u_reg.access_wdata[20]$_DFF_P_/QN                       -> u_reg.access_wdata[28]$_DFF_P_/SI
    12.8 ps    0 cells  u_l1.s4_slot[4]$_DFFE_PP_/QN                            -> u_l1.s4_slot[5]$_DFFE_PP_/SI
    13.2 ps    0 cells  u_l1.dq_rd_ptr[2]$_SDFF_PP0_/QN                         -> u_l1.s3_set_valid[3]$_DFFE_PP_/SI
    13.7 ps    0 cells  u_trk.w_valid[1]$_SDFFE_PP0P_/QN                        -> u_l2.resp_hit$_SDFF_PP0_/SI
    13.7 ps    0 cells  u_trk.e_data[2][191]$_DFFE_PP_/QN                       -> u_trk.e_data[5][191]$_DFFE_PP_/SI
    14.0 ps    0 cells  u_codec.image_line[367]$_DFFE_PP_/QN                    -> u_codec.image_line[365]$_DFFE_PP_/SI
    14.3 ps    0 cells  u_reg.access_wdata[19]$_DFF_P_/QN                       -> u_reg.access_wdata[22]$_DFF_P_/SI
    14.4 ps    0 cells  u_reg.access_wdata[21]$_DFF_P_/QN                       -> u_reg.access_wdata[20]$_DFF_P_/SI
    14.4 ps    0 cells  u_l1.dq_slot[3][1]$_DFF_P_/QN                           -> u_l1.dq_write[3]$_DFFE_PP_/SI

func, hold, into macros::

    29.8 ps    3 cells  u_l2.row_read$_DFFE_PP_/QN                              -> u_l2.u_parity.u_ram/ce_in
    33.9 ps    3 cells  u_codec.image_line[480]$_DFFE_PP_/QN                    -> u_l1.u_data3.u_ram/wd_in[96]
    34.0 ps    3 cells  u_codec.image_line[482]$_DFFE_PP_/QN                    -> u_l1.u_data3.u_ram/wd_in[98]
    35.4 ps    3 cells  u_codec.image_line[117]$_DFFE_PP_/QN                    -> u_l1.u_data0.u_ram/wd_in[117]
    35.9 ps    3 cells  u_codec.image_line[444]$_DFFE_PP_/QN                    -> u_l1.u_data3.u_ram/wd_in[60]
    36.2 ps    3 cells  u_codec.image_line[91]$_DFFE_PP_/QN                     -> u_l1.u_data0.u_ram/wd_in[91]
    36.3 ps    3 cells  u_codec.image_line[309]$_DFFE_PP_/QN                    -> u_l1.u_data2.u_ram/wd_in[53]
    36.4 ps    3 cells  u_codec.image_line[85]$_DFFE_PP_/QN                     -> u_l1.u_data0.u_ram/wd_in[85]
    36.8 ps    3 cells  u_codec.image_line[34]$_DFFE_PP_/QN                     -> u_l1.u_data0.u_ram/wd_in[34]
    36.9 ps    3 cells  u_codec.image_line[390]$_DFFE_PP_/QN                    -> u_l1.u_data3.u_ram/wd_in[6]

func, hold, out of macros::

    174.9 ps    1 cells  u_l1.u_data1.u_ram/rd_out[31]                           -> u_trk.w_data[1][159]$_DFFE_PP_/D
    175.7 ps    1 cells  u_l1.u_data1.u_ram/rd_out[12]                           -> u_trk.w_data[1][140]$_DFFE_PP_/D
    177.8 ps    1 cells  u_l2.u_data5.u_ram/rd_out[10]                           -> u_trk.r_data[330]$_DFFE_PP_/D
    177.9 ps    1 cells  u_l2.u_data5.u_ram/rd_out[56]                           -> u_trk.r_data[376]$_DFFE_PP_/D
    177.9 ps    1 cells  u_l2.u_data5.u_ram/rd_out[3]                            -> u_trk.r_data[323]$_DFFE_PP_/D
    178.1 ps    1 cells  u_l2.u_data5.u_ram/rd_out[18]                           -> u_trk.r_data[338]$_DFFE_PP_/D
    178.5 ps    1 cells  u_l2.u_data5.u_ram/rd_out[52]                           -> u_trk.r_data[372]$_DFFE_PP_/D
    178.9 ps    1 cells  u_l2.u_data5.u_ram/rd_out[0]                            -> u_trk.r_data[320]$_DFFE_PP_/D
    179.2 ps    1 cells  u_l2.u_data5.u_ram/rd_out[24]                           -> u_trk.r_data[344]$_DFFE_PP_/D
    179.3 ps    1 cells  u_l1.u_data1.u_ram/rd_out[31]                           -> u_trk.w_data[0][159]$_DFFE_PP_/D

shift, setup, input to register::

    4515.2 ps   11 cells  sch_wr_ready                                            -> u_east.sch_wr_data[13]$_DFFE_PP_/D
    4516.6 ps    8 cells  req_valid                                               -> u_fe.beat_id[3]$_DFFE_PP_/D
    4518.5 ps   11 cells  sch_wr_ready                                            -> u_east.sch_wr_data[7]$_DFFE_PP_/D
    4522.3 ps    6 cells  req_valid                                               -> u_fe.beat_addr[12]$_DFFE_PP_/D
    4523.4 ps    6 cells  req_valid                                               -> u_fe.beat_addr[23]$_DFFE_PP_/D
    4524.0 ps    6 cells  req_valid                                               -> u_fe.beat_addr[17]$_DFFE_PP_/D
    4524.2 ps    6 cells  req_valid                                               -> u_fe.beat_addr[18]$_DFFE_PP_/D
    4524.7 ps   11 cells  sch_wr_ready                                            -> u_east.sch_wr_data[239]$_DFFE_PP_/D
    4524.9 ps    6 cells  req_valid                                               -> u_fe.beat_addr[21]$_DFFE_PP_/D
    4525.1 ps    6 cells  req_valid                                               -> u_fe.beat_addr[25]$_DFFE_PP_/D

shift, setup, register to output::

    4584.8 ps    5 cells  u_east.sch_cmd_addr[33]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[33]
    4589.4 ps    3 cells  u_east.sch_cmd_addr[13]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[13]
    4590.8 ps    3 cells  u_east.sch_cmd_addr[20]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[20]
    4594.6 ps    3 cells  u_east.sch_cmd_addr[29]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[29]
    4596.4 ps    4 cells  u_east.sch_cmd_addr[7]$_SDFFE_PP0P_/QN                  -> sch_cmd_addr[7]
    4596.5 ps    3 cells  u_east.sch_cmd_addr[30]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[30]
    4596.9 ps    4 cells  u_east.sch_wr_data[125]$_DFFE_PP_/QN                    -> sch_wr_data[125]
    4600.1 ps    4 cells  u_east.sch_cmd_addr[15]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[15]
    4600.2 ps    5 cells  u_east.sch_cmd_addr[17]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[17]
    4602.0 ps    4 cells  u_east.sch_cmd_addr[31]$_SDFFE_PP0P_/QN                 -> sch_cmd_addr[31]

shift, setup, register to register::

    307.5 ps   10 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[10]$_DFFE_PP_/D
    309.9 ps   10 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[13]$_DFFE_PP_/D
    316.9 ps   11 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[5]$_DFFE_PP_/D
    317.6 ps   10 cells  u_reg.access_addr[5]$_DFF_P_/QN                         -> u_reg.read_hold[4]$_DFFE_PP_/D
    319.6 ps   11 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[6]$_DFFE_PP_/D
    319.9 ps   11 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[7]$_DFFE_PP_/D
    333.5 ps   11 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[14]$_DFFE_PP_/D
    335.7 ps   11 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[9]$_DFFE_PP_/D
    352.5 ps   10 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[0]$_DFFE_PP_/D
    352.7 ps    9 cells  u_reg.access_addr[4]$_DFF_P_/QN                         -> u_reg.read_hold[12]$_DFFE_PP_/D

shift, hold, input to register::

    11.3 ps    2 cells  reg_wdata[10]                                           -> u_reg.access_wdata[10]$_DFF_P_/D
    11.8 ps    2 cells  reg_wdata[14]                                           -> u_reg.access_wdata[14]$_DFF_P_/D
    11.9 ps    1 cells  reg_wdata[30]                                           -> u_reg.access_wdata[30]$_DFF_P_/D
    12.4 ps    1 cells  reg_wdata[29]                                           -> u_reg.access_wdata[29]$_DFF_P_/D
    13.1 ps    1 cells  reg_wdata[28]                                           -> u_reg.access_wdata[28]$_DFF_P_/D
    13.3 ps    2 cells  cfg_rst_n                                               -> u_clk.u_rst_cfg.chain[1]$_DFF_PN1_/SETN
    13.3 ps    2 cells  cfg_rst_n                                               -> u_clk.u_rst_cfg.chain[0]$_DFF_PN1_/SETN
    13.7 ps    2 cells  reg_wdata[0]                                            -> u_reg.access_wdata[0]$_DFF_P_/D
    13.8 ps    2 cells  reg_wdata[1]                                            -> u_reg.access_wdata[1]$_DFF_P_/D
    13.9 ps    2 cells  reg_wdata[2]                                            -> u_reg.access_wdata[2]$_DFF_P_/D

shift, hold, register to output::

    46.5 ps    2 cells  u_reg.reg_rdata[1]$_SDFFE_PP0P_/QN                      -> reg_rdata[1]
    46.9 ps    2 cells  u_reg.reg_rdata[13]$_SDFFE_PP0P_/QN                     -> reg_rdata[13]
    47.1 ps    2 cells  u_reg.reg_rdata[7]$_SDFFE_PP0P_/QN                      -> reg_rdata[7]
    47.6 ps    2 cells  u_reg.reg_rdata[4]$_SDFFE_PP0P_/QN                      -> reg_rdata[4]
    49.8 ps    2 cells  u_reg.reg_rdata[0]$_SDFFE_PP0P_/QN                      -> reg_rdata[0]
    50.4 ps    2 cells  u_reg.reg_rdata[29]$_SDFFE_PP0P_/QN                     -> reg_rdata[29]
    55.6 ps    2 cells  u_fe.rsp_data[44]$_SDFF_PP0_/QN                         -> rsp_data[44]
    56.2 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[27]
    56.3 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[18]
    56.3 ps    2 cells  u_reg.reg_rdata[18]$_SDFFE_PP0P_/QN                     -> reg_rdata[26]

shift, hold, register to register::

    12.2 ps    0 cells  u_reg.access_wdata[20]$_DFF_P_/QN                       -> u_reg.access_wdata[28]$_DFF_P_/SI
    14.3 ps    0 cells  u_reg.access_wdata[19]$_DFF_P_/QN                       -> u_reg.access_wdata[22]$_DFF_P_/SI
    14.4 ps    0 cells  u_reg.access_wdata[21]$_DFF_P_/QN                       -> u_reg.access_wdata[20]$_DFF_P_/SI
    14.5 ps    0 cells  u_reg.reg_rdata[7]$_SDFFE_PP0P_/QN                      -> u_reg.reg_rdata[0]$_SDFFE_PP0P_/SI
    14.5 ps    0 cells  u_reg.access_wdata[22]$_DFF_P_/QN                       -> u_reg.access_wdata[21]$_DFF_P_/SI
    14.6 ps    0 cells  u_reg.reg_rdata[29]$_SDFFE_PP0P_/QN                     -> u_reg.access_wdata[19]$_DFF_P_/SI
    15.0 ps    0 cells  u_reg.u_ack_sync.stage1$_SDFF_PP0_/QN                   -> u_reg.reg_ack$_SDFF_PP0_/SI
    15.2 ps    0 cells  u_reg.reg_rdata[13]$_SDFFE_PP0P_/QN                     -> u_reg.reg_rdata[18]$_SDFFE_PP0P_/SI
    15.5 ps    0 cells  u_reg.access_wdata[12]$_DFF_P_/QN                       -> u_reg.access_addr[0]$_DFF_P_/SI
    15.5 ps    0 cells  u_reg.access_addr[2]$_DFF_P_/QN                         -> u_reg.reg_rdata[5]$_SDFFE_PP0P_/SI

What was not checked
--------------------

The re-timing reads the sign-off's parasitics of the slow and fast corners and
the project's constraints, not the sign-off's own converted constraints, so its
slacks can differ from the sign-off's by a few picoseconds. The shift mode's
macro classes are empty because shift-mode constraints time the scan paths only.
