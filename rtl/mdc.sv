// Inline-ECC metadata cache of one LPDDR5X channel
module mdc #(
  parameter int TRK_DEPTH = 6
) (
  input logic clk,
  input logic rst_n,
  input logic cfg_clk,
  input logic cfg_rst_n,

  // west: requests and responses
  input logic req_valid,
  output logic req_ready,
  input logic req_write,
  input logic req_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [35:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [5:0] req_id,
  input logic [255:0] req_data,
  output logic rsp_valid,
  output logic rsp_last,
  output logic [5:0] rsp_id,
  output logic [255:0] rsp_data,
  output logic [1:0] rsp_status,

  // east: DRAM scheduler
  output logic sch_cmd_valid,
  input logic sch_cmd_ready,
  output logic sch_cmd_write,
  output logic [35:0] sch_cmd_addr,
  output logic [6:0] sch_cmd_id,
  output logic sch_wr_valid,
  input logic sch_wr_ready,
  output logic sch_wr_last,
  output logic [255:0] sch_wr_data,
  output logic [31:0] sch_wr_mask,
  input logic sch_wr_drained,

  // east: PHY read return
  input logic phy_rd_valid,
  input logic phy_rd_last,
  input logic [6:0] phy_rd_id,
  input logic [255:0] phy_rd_data,

  // north: register port
  input logic reg_req,
  output logic reg_ack,
  input logic reg_write,
  input logic [5:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // south: test
  input logic scan_en,
  input logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import mdc_core_pkg::*;

  // clocks and resets
  logic gclk_req;
  logic gclk_ret;
  logic gclk_trk;
  logic gclk_east;
  logic gclk_scrub;
  logic rst_clk;
  logic rst_cfg;
  logic clk_reset_cfg;

  // clock-gate enables
  logic en_req_fe;
  logic en_req_core;
  logic en_ret_fe;
  logic en_ret_core;
  logic en_trk;
  logic en_east;
  logic en_scrub;

  // register fields
  logic ctrl_correct;
  logic ctrl_parity;
  logic ctrl_scrub;
  logic ctrl_gate;
  logic [15:0] scrub_interval;
  logic scrub_ptr_wr;
  logic [8:0] scrub_ptr_wdata;
  logic [8:0] scrub_ptr;
  logic flush_start;
  logic flush_busy;
  logic quiet;
  logic fe_idle;
  logic inj_arm;
  logic [2:0] inj_target;
  logic [8:0] inj_bit;
  logic inj_applied;
  logic l1_inj_applied;
  logic l2_inj_applied;

  // front end to L1
  logic op_valid;
  logic op_write;
  logic op_meta;
  logic [29:0] op_line;
  logic [5:0] op_id;
  logic [5:0] op_slot;
  logic [63:0] op_cw;
  logic [7:0] op_cw_parity;
  logic [2:0] op_age;
  logic op_early;
  logic op_confirm;
  logic [63:0] op_late_cw;
  logic [7:0] op_late_cw_parity;
  logic head_want;
  logic op_take;

  // check-word table writes
  logic cwt_wr_valid;
  logic [5:0] cwt_wr_slot;
  logic [63:0] cwt_wr_cw;
  logic [1:0] cwt_wr_status;
  logic cwt_fill_valid;
  logic [5:0] cwt_fill_slot;
  logic [63:0] cwt_fill_cw;
  logic [1:0] cwt_fill_status;

  // data and metadata commands
  logic dcmd_soon;
  logic dcmd_valid;
  logic dcmd_write;
  logic [29:0] dcmd_line;
  logic [5:0] dcmd_id;
  logic [1:0] dcmd_slot;
  logic dcmd_ready;
  logic [511:0] wbuf_line;
  logic mcmd_valid;
  logic mcmd_write;
  logic [29:0] mcmd_line;
  logic [5:0] mcmd_tag;
  logic [63:0] mcmd_mask;
  logic [511:0] mcmd_data;
  logic mcmd_ready;
  logic dret_valid;
  logic dret_last;
  logic [5:0] dret_id;
  logic [255:0] dret_data;
  logic mret_valid;
  logic mret_last;
  logic [5:0] mret_tag;
  logic [255:0] mret_data;
  logic wr_drained;

  // L1 and tracker
  logic trk_dcmd_push;
  logic [29:0] trk_dcmd_line;
  logic [5:0] trk_dcmd_id;
  logic dcmd_credit;
  logic [29:0] lk_line;
  logic lk_write;
  logic lk_attach_ok;
  logic lk_alloc_ok;
  logic [3:0] lk_reserved;
  logic trk_alloc;
  logic trk_attach;
  logic [1:0] trk_alloc_way;
  logic [26:0] trk_req_line;
  wait_req_t trk_req;
  logic trk_op_valid;
  logic trk_op_evict;
  logic [5:0] trk_op_set;
  logic [1:0] trk_op_way;
  logic [20:0] trk_op_tag;
  logic trk_op_dirty;
  logic l1_op_take;
  logic l1_op_retry;
  logic l1_op_commit;
  logic l1_op_victim;
  logic [26:0] l1_op_victim_line;
  logic l1_op_done;
  logic l1_wb_capture;
  logic [511:0] l1_wb_line;
  logic [63:0] l1_wb_parity;
  logic l1_dirty_any;
  logic [5:0] l1_dirty_set;
  logic [1:0] l1_dirty_way;
  logic l1_busy;
  logic trk_active;
  logic trk_cwt_next;
  logic l1_wake_trk;

  // codec
  logic codec_start;
  logic [1:0] codec_mode;
  logic codec_force_ue;
  logic [511:0] codec_src_line;
  logic [63:0] codec_src_parity;
  logic [63:0] codec_src_check;
  logic codec_result_ue;
  logic [63:0] codec_result_check;
  logic codec_image_load;
  logic codec_merge_valid;
  logic [2:0] codec_merge_word;
  logic [63:0] codec_merge_cw;
  logic [7:0] codec_merge_cw_parity;
  logic [511:0] codec_image_line;
  logic [63:0] codec_image_parity;

  // L2
  logic l2_req_valid;
  logic [2:0] l2_req_op;
  logic [23:0] l2_req_parent;
  logic [2:0] l2_req_word;
  logic [6:0] l2_req_row;
  logic [63:0] l2_req_word_data;
  logic [511:0] l2_install_line;
  logic l2_install_dirty;
  logic l2_req_take;
  logic l2_resp_valid;
  logic l2_resp_hit;
  logic l2_resp_bad;
  logic l2_resp_retry;
  logic [63:0] l2_resp_word;
  logic l2_victim_capture;
  logic [23:0] l2_victim_parent;
  logic [511:0] l2_victim_line;
  logic [63:0] l2_victim_parity;
  logic [1:0] pin_valid;
  logic [1:0][23:0] pin_parent;
  logic l2_dirty_any;
  logic [6:0] l2_dirty_row;
  logic l2_busy;

  // scrub
  logic scrub_l1_valid;
  logic scrub_l1_forced;
  logic [7:0] scrub_l1_row;
  logic scrub_l1_take;
  logic scrub_l1_retry;
  logic scrub_l1_done;
  logic [7:0] scrub_check_l1_row;
  logic l1_row_valid;
  logic scrub_l2_valid;
  logic [6:0] scrub_l2_row;
  logic scrub_l2_take;
  logic scrub_l2_done;
  logic [6:0] scrub_check_l2_row;
  logic l2_row_valid;
  logic scrub_wake_req;
  logic scrub_wake_trk;

  // counter increments
  logic [2:0] cnt_data_ce;
  logic [2:0] cnt_data_ue;
  logic [1:0] cnt_addr;
  logic [3:0] cnt_cl_ce;
  logic [3:0] cnt_cl_ue;
  logic [3:0] cnt_pl_ce;
  logic [3:0] cnt_pl_ue;
  logic l1_cnt_parity;
  logic l1_cnt_merge;
  logic l1_cnt_tag;
  logic l1_cnt_lost;
  logic l2_cnt_parity;
  logic l2_cnt_lost;
  logic l2_cnt_tag;
  logic codec_cnt_parity;
  logic codec_cnt_lost;
  logic codec_cnt_merge;
  logic trk_cnt_lost;
  logic [1:0] cnt_parity;
  logic [1:0] cnt_merge;
  logic [2:0] cnt_tag;
  logic [1:0] cnt_lost;

  // ---------------------------------------------------------------------
  // Clocks and resets

  mdc_clk u_clk (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .ctrl_gate(ctrl_gate),
    .en_req_fe(en_req_fe),
    .en_req_core(en_req_core),
    .en_ret_fe(en_ret_fe),
    .en_ret_core(en_ret_core),
    .en_trk(en_trk),
    .en_east(en_east),
    .en_scrub(en_scrub),
    .gclk_req(gclk_req),
    .gclk_ret(gclk_ret),
    .gclk_trk(gclk_trk),
    .gclk_east(gclk_east),
    .gclk_scrub(gclk_scrub),
    .rst_clk(rst_clk),
    .rst_cfg(rst_cfg),
    .clk_reset_cfg(clk_reset_cfg)
  );

  // ---------------------------------------------------------------------
  // Front end

  mdc_fe u_fe (
    .clk(clk),
    .gclk_req(gclk_req),
    .gclk_ret(gclk_ret),
    .rst_clk(rst_clk),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_last(req_last),
    .req_addr(req_addr[35:6]),
    .req_id(req_id),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_last(rsp_last),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_meta(op_meta),
    .op_line(op_line),
    .op_id(op_id),
    .op_slot(op_slot),
    .op_cw(op_cw),
    .op_cw_parity(op_cw_parity),
    .op_age(op_age),
    .op_early(op_early),
    .op_take(op_take),
    .op_confirm(op_confirm),
    .op_late_cw(op_late_cw),
    .op_late_cw_parity(op_late_cw_parity),
    .head_want(head_want),
    .cwt_wr_valid(cwt_wr_valid),
    .cwt_wr_slot(cwt_wr_slot),
    .cwt_wr_cw(cwt_wr_cw),
    .cwt_wr_status(cwt_wr_status),
    .cwt_fill_valid(cwt_fill_valid),
    .cwt_fill_slot(cwt_fill_slot),
    .cwt_fill_cw(cwt_fill_cw),
    .cwt_fill_status(cwt_fill_status),
    .dcmd_valid(dcmd_valid),
    .dcmd_write(dcmd_write),
    .dcmd_id(dcmd_id),
    .dcmd_slot(dcmd_slot),
    .dcmd_ready(dcmd_ready),
    .wbuf_line(wbuf_line),
    .dret_valid(dret_valid),
    .dret_last(dret_last),
    .dret_id(dret_id),
    .dret_data(dret_data),
    .ctrl_correct(ctrl_correct),
    .flush_busy(flush_busy),
    .quiet(quiet),
    .fe_idle(fe_idle),
    .cnt_data_ce(cnt_data_ce),
    .cnt_data_ue(cnt_data_ue),
    .cnt_addr(cnt_addr),
    .en_req_fe(en_req_fe),
    .en_ret_fe(en_ret_fe)
  );

  // ---------------------------------------------------------------------
  // L1 pipeline

  mdc_l1 u_l1 (
    .clk(clk),
    .gclk_req(gclk_req),
    .rst_clk(rst_clk),
    .ctrl_parity(ctrl_parity),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_meta(op_meta),
    .op_line(op_line),
    .op_id(op_id),
    .op_slot(op_slot),
    .op_cw(op_cw),
    .op_cw_parity(op_cw_parity),
    .op_age(op_age),
    .op_early(op_early),
    .op_take(op_take),
    .op_confirm(op_confirm),
    .op_late_cw(op_late_cw),
    .op_late_cw_parity(op_late_cw_parity),
    .fe_ready(req_ready),
    .head_want(head_want),
    .cwt_wr_valid(cwt_wr_valid),
    .cwt_wr_slot(cwt_wr_slot),
    .cwt_wr_cw(cwt_wr_cw),
    .cwt_wr_status(cwt_wr_status),
    .dcmd_valid(dcmd_valid),
    .dcmd_soon(dcmd_soon),
    .dcmd_write(dcmd_write),
    .dcmd_line(dcmd_line),
    .dcmd_id(dcmd_id),
    .dcmd_slot(dcmd_slot),
    .dcmd_ready(dcmd_ready),
    .trk_dcmd_push(trk_dcmd_push),
    .trk_dcmd_line(trk_dcmd_line),
    .trk_dcmd_id(trk_dcmd_id),
    .dcmd_credit(dcmd_credit),
    .lk_line(lk_line),
    .lk_write(lk_write),
    .lk_attach_ok(lk_attach_ok),
    .lk_alloc_ok(lk_alloc_ok),
    .lk_reserved(lk_reserved),
    .trk_alloc(trk_alloc),
    .trk_attach(trk_attach),
    .trk_alloc_way(trk_alloc_way),
    .trk_req_line(trk_req_line),
    .trk_req(trk_req),
    .trk_op_valid(trk_op_valid),
    .trk_op_evict(trk_op_evict),
    .trk_op_set(trk_op_set),
    .trk_op_way(trk_op_way),
    .trk_op_tag(trk_op_tag),
    .trk_op_dirty(trk_op_dirty),
    .fill_line(codec_image_line),
    .fill_parity(codec_image_parity),
    .l1_op_take(l1_op_take),
    .l1_op_retry(l1_op_retry),
    .l1_op_commit(l1_op_commit),
    .l1_op_victim(l1_op_victim),
    .l1_op_victim_line(l1_op_victim_line),
    .l1_op_done(l1_op_done),
    .l1_wb_capture(l1_wb_capture),
    .l1_wb_line(l1_wb_line),
    .l1_wb_parity(l1_wb_parity),
    .l1_dirty_any(l1_dirty_any),
    .l1_dirty_set(l1_dirty_set),
    .l1_dirty_way(l1_dirty_way),
    .l1_busy(l1_busy),
    .scrub_l1_valid(scrub_l1_valid),
    .scrub_l1_forced(scrub_l1_forced),
    .scrub_l1_row(scrub_l1_row),
    .scrub_l1_take(scrub_l1_take),
    .scrub_l1_retry(scrub_l1_retry),
    .scrub_l1_done(scrub_l1_done),
    .scrub_check_row(scrub_check_l1_row),
    .scrub_row_valid(l1_row_valid),
    .inj_arm(inj_arm),
    .inj_target(inj_target),
    .inj_bit(inj_bit),
    .inj_applied(l1_inj_applied),
    .cnt_parity(l1_cnt_parity),
    .cnt_merge(l1_cnt_merge),
    .cnt_tag(l1_cnt_tag),
    .cnt_lost(l1_cnt_lost),
    .trk_active(trk_active),
    .scrub_wake(scrub_wake_req),
    .trk_cwt_next(trk_cwt_next),
    .en_req_core(en_req_core),
    .en_ret_core(en_ret_core),
    .l1_wake_trk(l1_wake_trk)
  );

  // ---------------------------------------------------------------------
  // Tracker

  mdc_trk #(
    .DEPTH(TRK_DEPTH)
  ) u_trk (
    .clk(clk),
    .gclk_req(gclk_req),
    .gclk_trk(gclk_trk),
    .rst_clk(rst_clk),
    .lk_line(lk_line),
    .lk_write(lk_write),
    .lk_attach_ok(lk_attach_ok),
    .lk_alloc_ok(lk_alloc_ok),
    .lk_reserved(lk_reserved),
    .l1_alloc(trk_alloc),
    .l1_attach(trk_attach),
    .l1_alloc_way(trk_alloc_way),
    .l1_req_line(trk_req_line),
    .l1_req(trk_req),
    .trk_op_valid(trk_op_valid),
    .trk_op_evict(trk_op_evict),
    .trk_op_set(trk_op_set),
    .trk_op_way(trk_op_way),
    .trk_op_tag(trk_op_tag),
    .trk_op_dirty(trk_op_dirty),
    .l1_op_take(l1_op_take),
    .l1_op_retry(l1_op_retry),
    .l1_op_commit(l1_op_commit),
    .l1_op_victim(l1_op_victim),
    .l1_op_victim_line(l1_op_victim_line),
    .l1_op_done(l1_op_done),
    .l1_wb_capture(l1_wb_capture),
    .l1_wb_line(l1_wb_line),
    .l1_wb_parity(l1_wb_parity),
    .cwt_fill_valid(cwt_fill_valid),
    .cwt_fill_slot(cwt_fill_slot),
    .cwt_fill_cw(cwt_fill_cw),
    .cwt_fill_status(cwt_fill_status),
    .trk_dcmd_push(trk_dcmd_push),
    .trk_dcmd_line(trk_dcmd_line),
    .trk_dcmd_id(trk_dcmd_id),
    .dcmd_credit(dcmd_credit),
    .mcmd_valid(mcmd_valid),
    .mcmd_write(mcmd_write),
    .mcmd_line(mcmd_line),
    .mcmd_tag(mcmd_tag),
    .mcmd_mask(mcmd_mask),
    .mcmd_data(mcmd_data),
    .mcmd_ready(mcmd_ready),
    .mret_valid(mret_valid),
    .mret_last(mret_last),
    .mret_tag(mret_tag),
    .mret_data(mret_data),
    .codec_start(codec_start),
    .codec_mode(codec_mode),
    .codec_force_ue(codec_force_ue),
    .codec_src_line(codec_src_line),
    .codec_src_parity(codec_src_parity),
    .codec_src_check(codec_src_check),
    .codec_result_ue(codec_result_ue),
    .codec_result_check(codec_result_check),
    .codec_image_load(codec_image_load),
    .codec_merge_valid(codec_merge_valid),
    .codec_merge_word(codec_merge_word),
    .codec_merge_cw(codec_merge_cw),
    .codec_merge_cw_parity(codec_merge_cw_parity),
    .codec_image_line(codec_image_line),
    .l2_req_valid(l2_req_valid),
    .l2_req_op(l2_req_op),
    .l2_req_parent(l2_req_parent),
    .l2_req_word(l2_req_word),
    .l2_req_row(l2_req_row),
    .l2_req_word_data(l2_req_word_data),
    .l2_install_line(l2_install_line),
    .l2_install_dirty(l2_install_dirty),
    .l2_req_take(l2_req_take),
    .l2_resp_valid(l2_resp_valid),
    .l2_resp_hit(l2_resp_hit),
    .l2_resp_bad(l2_resp_bad),
    .l2_resp_retry(l2_resp_retry),
    .l2_resp_word(l2_resp_word),
    .l2_victim_capture(l2_victim_capture),
    .l2_victim_parent(l2_victim_parent),
    .l2_victim_line(l2_victim_line),
    .l2_victim_parity(l2_victim_parity),
    .pin_valid(pin_valid),
    .pin_parent(pin_parent),
    .l2_dirty_any(l2_dirty_any),
    .l2_dirty_row(l2_dirty_row),
    .l2_busy(l2_busy),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .wr_drained(wr_drained),
    .l1_dirty_any(l1_dirty_any),
    .l1_dirty_set(l1_dirty_set),
    .l1_dirty_way(l1_dirty_way),
    .l1_busy(l1_busy),
    .fe_op_valid(op_valid),
    .fe_idle(fe_idle),
    .cnt_lost(trk_cnt_lost),
    .l1_wake_trk(l1_wake_trk),
    .scrub_wake_trk(scrub_wake_trk),
    .en_trk(en_trk),
    .trk_active(trk_active),
    .trk_cwt_next(trk_cwt_next)
  );

  // ---------------------------------------------------------------------
  // Codec

  mdc_codec u_codec (
    .gclk_trk(gclk_trk),
    .rst_clk(rst_clk),
    .ctrl_parity(ctrl_parity),
    .start(codec_start),
    .mode(codec_mode),
    .force_ue(codec_force_ue),
    .src_line(codec_src_line),
    .src_parity(codec_src_parity),
    .src_check(codec_src_check),
    .result_ue(codec_result_ue),
    .result_check(codec_result_check),
    .image_load(codec_image_load),
    .merge_valid(codec_merge_valid),
    .merge_word(codec_merge_word),
    .merge_cw(codec_merge_cw),
    .merge_cw_parity(codec_merge_cw_parity),
    .image_line(codec_image_line),
    .image_parity(codec_image_parity),
    .cnt_cl_ce(cnt_cl_ce),
    .cnt_cl_ue(cnt_cl_ue),
    .cnt_pl_ce(cnt_pl_ce),
    .cnt_pl_ue(cnt_pl_ue),
    .cnt_parity(codec_cnt_parity),
    .cnt_lost(codec_cnt_lost),
    .cnt_merge(codec_cnt_merge)
  );

  // ---------------------------------------------------------------------
  // L2

  mdc_l2 u_l2 (
    .clk(clk),
    .gclk_trk(gclk_trk),
    .rst_clk(rst_clk),
    .ctrl_parity(ctrl_parity),
    .req_valid(l2_req_valid),
    .req_op(l2_req_op),
    .req_parent(l2_req_parent),
    .req_word(l2_req_word),
    .req_row(l2_req_row),
    .req_word_data(l2_req_word_data),
    .install_line(l2_install_line),
    .install_dirty(l2_install_dirty),
    .req_take(l2_req_take),
    .resp_valid(l2_resp_valid),
    .resp_hit(l2_resp_hit),
    .resp_bad(l2_resp_bad),
    .resp_retry(l2_resp_retry),
    .resp_word(l2_resp_word),
    .victim_capture(l2_victim_capture),
    .victim_parent(l2_victim_parent),
    .victim_line(l2_victim_line),
    .victim_parity(l2_victim_parity),
    .pin_valid(pin_valid),
    .pin_parent(pin_parent),
    .scrub_valid(scrub_l2_valid),
    .scrub_row(scrub_l2_row),
    .scrub_take(scrub_l2_take),
    .scrub_done(scrub_l2_done),
    .scrub_check_row(scrub_check_l2_row),
    .scrub_row_valid(l2_row_valid),
    .dirty_any(l2_dirty_any),
    .dirty_row(l2_dirty_row),
    .inj_arm(inj_arm),
    .inj_target(inj_target),
    .inj_bit(inj_bit),
    .inj_applied(l2_inj_applied),
    .cnt_parity(l2_cnt_parity),
    .cnt_lost(l2_cnt_lost),
    .cnt_tag(l2_cnt_tag),
    .busy(l2_busy)
  );

  // ---------------------------------------------------------------------
  // Scrub

  mdc_scrub u_scrub (
    .clk(clk),
    .gclk_scrub(gclk_scrub),
    .rst_clk(rst_clk),
    .ctrl_scrub(ctrl_scrub),
    .scrub_interval(scrub_interval),
    .scrub_ptr_wr(scrub_ptr_wr),
    .scrub_ptr_wdata(scrub_ptr_wdata),
    .scrub_ptr(scrub_ptr),
    .scrub_l1_valid(scrub_l1_valid),
    .scrub_l1_forced(scrub_l1_forced),
    .scrub_l1_row(scrub_l1_row),
    .scrub_l1_take(scrub_l1_take),
    .scrub_l1_retry(scrub_l1_retry),
    .scrub_l1_done(scrub_l1_done),
    .scrub_check_l1_row(scrub_check_l1_row),
    .l1_row_valid(l1_row_valid),
    .scrub_l2_valid(scrub_l2_valid),
    .scrub_l2_row(scrub_l2_row),
    .scrub_l2_take(scrub_l2_take),
    .scrub_l2_done(scrub_l2_done),
    .scrub_check_l2_row(scrub_check_l2_row),
    .l2_row_valid(l2_row_valid),
    .en_scrub(en_scrub),
    .scrub_wake_req(scrub_wake_req),
    .scrub_wake_trk(scrub_wake_trk)
  );

  // ---------------------------------------------------------------------
  // East

  mdc_east u_east (
    .clk(clk),
    .gclk_east(gclk_east),
    .rst_clk(rst_clk),
    .dcmd_valid(dcmd_valid),
    .dcmd_soon(dcmd_soon),
    .dcmd_write(dcmd_write),
    .dcmd_line(dcmd_line),
    .dcmd_id(dcmd_id),
    .dcmd_ready(dcmd_ready),
    .wbuf_line(wbuf_line),
    .mcmd_valid(mcmd_valid),
    .mcmd_write(mcmd_write),
    .mcmd_line(mcmd_line),
    .mcmd_tag(mcmd_tag),
    .mcmd_mask(mcmd_mask),
    .mcmd_data(mcmd_data),
    .mcmd_ready(mcmd_ready),
    .dret_valid(dret_valid),
    .dret_last(dret_last),
    .dret_id(dret_id),
    .dret_data(dret_data),
    .mret_valid(mret_valid),
    .mret_last(mret_last),
    .mret_tag(mret_tag),
    .mret_data(mret_data),
    .wr_drained(wr_drained),
    .sch_cmd_valid(sch_cmd_valid),
    .sch_cmd_ready(sch_cmd_ready),
    .sch_cmd_write(sch_cmd_write),
    .sch_cmd_addr(sch_cmd_addr),
    .sch_cmd_id(sch_cmd_id),
    .sch_wr_valid(sch_wr_valid),
    .sch_wr_ready(sch_wr_ready),
    .sch_wr_last(sch_wr_last),
    .sch_wr_data(sch_wr_data),
    .sch_wr_mask(sch_wr_mask),
    .sch_wr_drained(sch_wr_drained),
    .phy_rd_valid(phy_rd_valid),
    .phy_rd_last(phy_rd_last),
    .phy_rd_id(phy_rd_id),
    .phy_rd_data(phy_rd_data),
    .en_east(en_east)
  );

  // ---------------------------------------------------------------------
  // Registers

  mdc_reg u_reg (
    .clk(clk),
    .rst_clk(rst_clk),
    .cfg_clk(cfg_clk),
    .rst_cfg(rst_cfg),
    .clk_reset_cfg(clk_reset_cfg),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .ctrl_correct(ctrl_correct),
    .ctrl_parity(ctrl_parity),
    .ctrl_scrub(ctrl_scrub),
    .ctrl_gate(ctrl_gate),
    .scrub_interval(scrub_interval),
    .scrub_ptr_wr(scrub_ptr_wr),
    .scrub_ptr_wdata(scrub_ptr_wdata),
    .scrub_ptr(scrub_ptr),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .quiet(quiet),
    .inj_arm(inj_arm),
    .inj_target(inj_target),
    .inj_bit(inj_bit),
    .inj_applied(inj_applied),
    .cnt_data_ce(cnt_data_ce),
    .cnt_data_ue(cnt_data_ue),
    .cnt_cl_ce(cnt_cl_ce),
    .cnt_cl_ue(cnt_cl_ue),
    .cnt_pl_ce(cnt_pl_ce),
    .cnt_pl_ue(cnt_pl_ue),
    .cnt_parity(cnt_parity),
    .cnt_merge(cnt_merge),
    .cnt_tag(cnt_tag),
    .cnt_lost(cnt_lost),
    .cnt_addr(cnt_addr)
  );

  // ---------------------------------------------------------------------
  // Counter increments from several units, and injection

  assign inj_applied = l1_inj_applied | l2_inj_applied;
  assign cnt_parity = 2'(l1_cnt_parity) + 2'(l2_cnt_parity) + 2'(codec_cnt_parity);
  assign cnt_merge = 2'(l1_cnt_merge) + 2'(codec_cnt_merge);
  assign cnt_tag = 3'(l1_cnt_tag) + 3'(l2_cnt_tag);

  // Four sources of LOST could meet in one cycle only with several losses
  // at once; the sum saturates at the port's three.
  logic [2:0] lost_sum;

  assign lost_sum = 3'(l1_cnt_lost) + 3'(l2_cnt_lost) + 3'(codec_cnt_lost) + 3'(trk_cnt_lost);
  assign cnt_lost = (lost_sum > 3'd3) ? 2'd3 : lost_sum[1:0];

  // the stitched chains drive these
  assign scan_out = 16'h0000;

endmodule
