// L1 check-line cache: head arbiter, tag stage and data array. Every
// operation on the L1 arrays enters at the head, at least two cycles after
// the previous one, reads the four tag macros (cycle 1), is decided in the
// tag stage (cycle 2), takes effect and reads its data row (cycle 3), writes
// the row or checks its parity (cycle 4), and queues its data command or
// drops a bad clean line (cycle 5); a drop cancels the younger operation
// of its set unless that is a hit in another way. Requests that cannot go on replay through a three-entry queue,
// in turn, each behind the older replays of its check line. A request
// already taken from the front end goes ahead of the replays unless one of
// them is for its check line, and all data commands, the tracker's
// included, leave through one queue in the order decided.
module mdc_l1
  import mdc_pkg::*;
  import mdc_core_pkg::*;
(
  input logic clk,
  input logic gclk_req,
  input logic rst_clk,
  input logic ctrl_parity,

  // front-end operations
  input logic op_valid,
  input logic op_write,
  input logic op_meta,
  input logic [29:0] op_line,
  input logic [5:0] op_id,
  input logic [5:0] op_slot,
  input logic [63:0] op_cw,
  input logic [7:0] op_cw_parity,
  input logic [2:0] op_age,
  input logic op_early,
  output logic op_take,
  input logic op_confirm,
  input logic [63:0] op_late_cw,
  input logic [7:0] op_late_cw_parity,
  input logic fe_ready,
  output logic head_want,

  // check-word table writes
  output logic cwt_wr_valid,
  output logic [5:0] cwt_wr_slot,
  output logic [63:0] cwt_wr_cw,
  output logic [1:0] cwt_wr_status,

  // data commands, the tracker's merged in
  output logic dcmd_valid,
  output logic dcmd_soon,
  output logic dcmd_write,
  output logic [29:0] dcmd_line,
  output logic [5:0] dcmd_id,
  output logic [1:0] dcmd_slot,
  input logic dcmd_ready,
  input logic trk_dcmd_push,
  input logic [29:0] trk_dcmd_line,
  input logic [5:0] trk_dcmd_id,
  output logic dcmd_credit,

  // tracker lookup (cycle 1) and its result (cycle 2)
  output logic [29:0] lk_line,
  output logic lk_write,
  input logic lk_attach_ok,
  input logic lk_alloc_ok,
  input logic [3:0] lk_reserved,
  output logic trk_alloc,
  output logic trk_attach,
  output logic [1:0] trk_alloc_way,
  output logic [26:0] trk_req_line,
  output wait_req_t trk_req,

  // tracker operations: fills and flush evictions
  input logic trk_op_valid,
  input logic trk_op_evict,
  input logic [5:0] trk_op_set,
  input logic [1:0] trk_op_way,
  input logic [20:0] trk_op_tag,
  input logic trk_op_dirty,
  input logic [511:0] fill_line,
  input logic [63:0] fill_parity,
  output logic l1_op_take,
  output logic l1_op_retry,
  output logic l1_op_commit,
  output logic l1_op_victim,
  output logic [26:0] l1_op_victim_line,
  output logic l1_op_done,
  output logic l1_wb_capture,
  output logic [511:0] l1_wb_line,
  output logic [63:0] l1_wb_parity,

  // flush walk
  output logic l1_dirty_any,
  output logic [5:0] l1_dirty_set,
  output logic [1:0] l1_dirty_way,
  output logic l1_busy,

  // scrub reads
  input logic scrub_l1_valid,
  input logic scrub_l1_forced,
  input logic [7:0] scrub_l1_row,
  output logic scrub_l1_take,
  output logic scrub_l1_retry,
  output logic scrub_l1_done,
  input logic [7:0] scrub_check_row,
  output logic scrub_row_valid,

  // error injection
  input logic inj_arm,
  input logic [2:0] inj_target,
  input logic [8:0] inj_bit,
  output logic inj_applied,

  // counter increments
  output logic cnt_parity,
  output logic cnt_merge,
  output logic cnt_tag,
  output logic cnt_lost,

  // clock-gate enables
  input logic trk_active,
  input logic scrub_wake,
  input logic trk_cwt_next,
  output logic en_req_core,
  output logic en_ret_core,
  output logic l1_wake_trk
);

  localparam int QUEUE_DEPTH = 8;
  localparam int REPLAY_DEPTH = 3;

  // ---------------------------------------------------------------------
  // State arrays: valid, dirty and PLRU of each set

  logic [3:0] valid_q [64];
  logic [3:0] dirty_q [64];
  logic [2:0] plru_q [64];

  // ---------------------------------------------------------------------
  // Pipeline stage registers

  logic s2_valid;
  logic [2:0] s2_kind;
  logic [29:0] s2_line;
  logic [1:0] s2_way;
  logic [5:0] s2_id;
  logic [5:0] s2_slot;
  logic [63:0] s2_cw;
  logic [7:0] s2_cw_parity;
  logic [2:0] s2_seq;
  logic [2:0] s2_age;
  logic s2_from_rq;
  logic s2_early;
  logic s2_live;
  logic [1:0] s2_rq_index;
  logic s2_fill_dirty;
  logic s2_conflict;
  logic s2_near3;
  logic s2_near4;
  logic [3:0] s2_way_valid;
  logic [3:0] s2_way_dirty;
  logic [2:0] s2_set_plru;

  logic s3_valid;
  logic [2:0] s3_kind;
  logic [29:0] s3_line;
  logic [1:0] s3_way;
  logic [5:0] s3_id;
  logic [5:0] s3_slot;
  logic [63:0] s3_cw;
  logic [7:0] s3_cw_parity;
  logic [2:0] s3_seq;
  logic [2:0] s3_age;
  logic s3_hit;
  logic [3:0] s3_set_dirty;
  logic s3_victim;
  logic s3_fill_dirty;
  logic s3_near3;
  logic s3_drop_seen;
  logic [1:0] s3_drop_way;
  logic s3_repair;
  logic [26:0] s3_tag_word [4];
  logic [3:0] s3_tag_mismatch;
  logic s3_tags;
  logic s3_cancel;
  logic [20:0] s4_fix_tag;
  logic s3_retry_trk;
  logic s3_retry_scrub;
  logic s3_skip_scrub;
  logic s3_from_rq;
  logic [1:0] s3_rq_index;
  logic s3_update;
  logic s3_op;
  logic s3_request_in;
  logic s3_alloc;
  logic s3_attach;
  logic [1:0] s3_alloc_way;
  logic [3:0] s3_dirty_next;
  logic [2:0] s3_plru_next;
  logic [3:0] s3_set_valid;
  logic [2:0] s3_set_plru;
  logic [3:0] s4_set_valid;
  logic [3:0] s4_set_dirty;
  logic [2:0] s4_set_plru_q;
  logic [3:0] s5_set_valid;
  logic [3:0] s5_set_dirty;
  logic [20:0] s3_victim_tag;

  logic s4_valid;
  logic [2:0] s4_kind;
  logic [29:0] s4_line;
  logic [1:0] s4_way;
  logic [5:0] s4_id;
  logic [5:0] s4_slot;
  logic [63:0] s4_cw;
  logic [7:0] s4_cw_parity;
  logic [2:0] s4_seq;
  logic [2:0] s4_age;
  logic s4_hit;
  logic s4_dirty;
  logic s4_victim;
  logic s4_fill_dirty;

  // cycle 5: the data command and a replay after a drop
  logic s5_valid;
  logic s5_command;
  logic s5_retryable;
  logic s5_error;
  logic s5_dirty;
  logic s5_push;
  logic s5_drop;
  logic s5_replay;
  logic s5_write;
  logic [29:0] s5_line;
  logic [1:0] s5_way;
  logic [5:0] s5_id;
  logic [5:0] s5_slot;
  logic [63:0] s5_cw;
  logic [7:0] s5_cw_parity;
  logic [2:0] s5_seq;

  logic [5:0] s2_set;
  logic [5:0] s3_set;
  logic [5:0] s4_set;
  logic [5:0] s5_set;

  // state updates that land at the end of a cycle
  logic s3_push;
  logic s3_release;
  logic s3_apply;
  logic [3:0] s5_onehot;

  assign s2_set = s2_line[8:3];
  assign s3_set = s3_line[8:3];
  assign s4_set = s4_line[8:3];
  assign s5_set = s5_line[8:3];

  // ---------------------------------------------------------------------
  // Replay queue. The front end takes no request while a replay waits, so
  // the queue never holds more than the three requests that can be past the
  // head or in it when the first one is sent back, and their sequence
  // numbers are less than four apart. An entry waits while an older entry
  // for its check line is in the queue (rq_wait, set when it is pushed), and
  // the entries that may go re-enter in turn, so that a miss that keeps
  // replaying holds up no request for another check line.

  logic [REPLAY_DEPTH-1:0] rq_valid;
  logic [REPLAY_DEPTH-1:0] rq_issued;
  logic [REPLAY_DEPTH-1:0] rq_write;
  logic [29:0] rq_line [REPLAY_DEPTH];
  logic [5:0] rq_id [REPLAY_DEPTH];
  logic [5:0] rq_slot [REPLAY_DEPTH];
  logic [63:0] rq_cw [REPLAY_DEPTH];
  logic [7:0] rq_cw_parity [REPLAY_DEPTH];
  logic [2:0] rq_seq [REPLAY_DEPTH];
  logic [2:0] seq_next;

  logic [REPLAY_DEPTH-1:0] rq_wait [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] rq_go;
  logic [1:0] rq_turn;
  logic [1:0] rq_pick;
  logic rq_any;
  logic rq_ready;

  always_comb begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      rq_go[i] = rq_valid[i] & !rq_issued[i] & !(|rq_wait[i]);
    end
  end

  // first entry that may go, from the turn on
  always_comb begin
    rq_pick = rq_turn;
    for (int k = REPLAY_DEPTH - 1; k >= 0; k--) begin
      if (rq_go[(32'(rq_turn) + k) % REPLAY_DEPTH]) begin
        rq_pick = 2'((32'(rq_turn) + k) % REPLAY_DEPTH);
      end
    end
  end

  assign rq_any = |rq_valid;
  assign rq_ready = |rq_go;

  // ---------------------------------------------------------------------
  // Data-command queue

  logic [QUEUE_DEPTH-1:0] dq_write;
  logic [29:0] dq_line [QUEUE_DEPTH];
  logic [5:0] dq_id [QUEUE_DEPTH];
  logic [1:0] dq_slot [QUEUE_DEPTH];
  logic [2:0] dq_rd_ptr;
  logic [2:0] dq_wr_ptr;
  logic [3:0] dq_count;

  // ---------------------------------------------------------------------
  // Head (cycle 1)

  logic head_free;
  logic head_free_fe;
  logic credit_ok;
  logic cancel3;
  logic take_trk;
  logic take_rq;
  logic take_scrub;
  logic take_fe;
  logic take_any;
  logic head_quiet;
  logic [2:0] quiet_count;

  // An unforced scrub read waits until no request has been offered for a
  // few cycles, so that it never delays one that arrives right behind it.
  assign head_quiet = quiet_count == 3'd4;

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      quiet_count <= 3'd0;
    end
    else if (op_valid || rq_any) begin
      quiet_count <= 3'd0;
    end
    else if (!head_quiet) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // A tag repair leaves the head to a request from the front end in its
  // cycle 4 and then writes its tag macro in cycle 5 instead, when that
  // request's tag stage keeps the head empty. Only a request can arrive
  // unforeseen in that cycle, since req_ready is low around every fill.
  assign head_free_fe = !s2_valid & !(s4_valid & (s4_kind == OP_FILL));
  assign head_free = head_free_fe & !(s4_valid & (s4_kind == OP_REPAIR));

  // The data-command queue of eight takes the commands of at most three
  // operations past the head on top of five, and the tracker pushes only
  // while it holds two or fewer. The front end takes no request while it
  // holds more than two, so a request taken finds the head's credit.
  assign credit_ok = dq_count <= 4'd5;

  // The front end's request goes first, ahead of the replays too, because
  // it was taken before a replay in its cycle could be known and must not
  // wait for one. A fill or a scrub read starts only in a cycle where
  // req_ready is low, because a request taken at the end of a cycle with
  // req_ready high must find the head free in the next one. The front end
  // lowers req_ready while head_want is up: while one of them or a replay
  // waits, while the data-command queue is over its credit, and while a
  // fill or eviction is in the tag stage, so that the next request meets it
  // past cycle 4 and is not replayed by its set.
  logic others_ok;

  assign others_ok = !fe_ready;
  assign head_want = trk_op_valid
                   | (scrub_l1_valid & (scrub_l1_forced | head_quiet))
                   | rq_any | s3_push | s5_replay
                   | !dcmd_credit
                   | (s2_valid & ((s2_kind == OP_FILL) | (s2_kind == OP_EVICT)));

  always_comb begin
    take_trk = 1'b0;
    take_rq = 1'b0;
    take_scrub = 1'b0;
    take_fe = 1'b0;
    if (head_free_fe && op_valid && credit_ok) begin
      take_fe = 1'b1;
    end
    else if (head_free) begin
      if (trk_op_valid && others_ok) begin
        take_trk = 1'b1;
      end
      else if (rq_ready && credit_ok) begin
        take_rq = 1'b1;
      end
      else if (scrub_l1_valid && (scrub_l1_forced || head_quiet) && others_ok) begin
        take_scrub = 1'b1;
      end
    end
  end

  assign take_any = take_trk | take_rq | take_scrub | take_fe;
  assign op_take = take_fe;
  assign l1_op_take = take_trk;
  assign scrub_l1_take = take_scrub;

  // head operation
  logic [2:0] head_kind;
  logic [29:0] head_line;
  logic [1:0] head_way;
  logic [5:0] head_id;
  logic [5:0] head_slot;
  logic [63:0] head_cw;
  logic [7:0] head_cw_parity;
  logic [2:0] head_seq;
  logic [2:0] head_age;
  logic [5:0] head_set;

  always_comb begin
    head_kind = OP_READ;
    head_line = op_line;
    head_way = 2'd0;
    head_id = op_id;
    head_slot = op_slot;
    head_cw = op_cw;
    head_cw_parity = op_cw_parity;
    head_seq = seq_next;
    head_age = op_age;
    if (take_trk) begin
      head_kind = trk_op_evict ? OP_EVICT : OP_FILL;
      head_line = {trk_op_tag, trk_op_set, 3'b000};
      head_way = trk_op_way;
      head_age = 3'd7;
    end
    else if (take_rq) begin
      head_kind = rq_write[rq_pick] ? OP_WRITE : OP_READ;
      head_line = rq_line[rq_pick];
      head_id = rq_id[rq_pick];
      head_slot = rq_slot[rq_pick];
      head_cw = rq_cw[rq_pick];
      head_cw_parity = rq_cw_parity[rq_pick];
      head_seq = rq_seq[rq_pick];
      head_age = 3'd7;
    end
    else if (take_scrub) begin
      head_kind = OP_SCRUB;
      head_line = {21'd0, scrub_l1_row[7:2], 3'b000};
      head_way = scrub_l1_row[1:0];
      head_age = 3'd7;
    end
    else if (op_write) begin
      head_kind = OP_WRITE;
    end
    else if (op_meta) begin
      head_kind = OP_META;
    end
  end

  assign head_set = head_line[8:3];

  // The tracker looks up whichever request may enter; its result is used
  // only if one did.
  assign lk_line = op_valid ? op_line : rq_line[rq_pick];
  assign lk_write = op_valid ? op_write : rq_write[rq_pick];

  // A front-end request for the check line of an older request that is
  // replaying, or is sent back in this cycle, is cancelled in the tag stage
  // and replays behind it, which keeps requests to one check line in order.
  // One that committed in cycle 3 of this cycle is no longer waiting.
  logic order_hold;

  always_comb begin
    order_hold = (s3_push & (s3_line[29:3] == op_line[29:3]))
               | (s5_replay & (s5_line[29:3] == op_line[29:3]));
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      if (rq_valid[i] && !(s3_release && (s3_rq_index == 2'(i))) && (rq_line[i][29:3] == op_line[29:3])) begin
        order_hold = 1'b1;
      end
    end
  end

  // Set compares against the operations now in cycles 3 and 4, which will
  // be in cycles 4 and 5 when this one is in the tag stage.
  logic s3_row_op;
  logic drop_q;
  logic head_conflict;
  logic head_near3;
  logic head_near4;

  // The set's valid, dirty and PLRU bits are read at the head and
  // registered, with the updates that land at the end of this cycle.
  logic [3:0] head_way_valid;
  logic [3:0] head_way_dirty;
  logic [2:0] head_set_plru;

  always_comb begin
    head_way_valid = valid_q[head_set];
    head_way_dirty = dirty_q[head_set];
    head_set_plru = plru_q[head_set];
    if (s3_apply && (s3_set == head_set)) begin
      head_way_dirty = s3_dirty_next;
      if (s3_hit) begin
        head_set_plru = s3_plru_next;
      end
    end
    if (s5_drop && (s5_set == head_set)) begin
      head_way_valid = head_way_valid & ~s5_onehot;
      head_way_dirty = head_way_dirty & ~s5_onehot;
    end
  end

  // A scrub read changes no tag, and a drop that it finds is settled in
  // cycle 3 of the younger operation of its set, so it is left out of this
  // compare. A
  // request that takes the head in a tag repair's cycle 4 reads the tag
  // before the repair writes it, so it replays if it is in the same set.
  assign s3_row_op = s3_valid & (s3_repair | (s3_kind == OP_FILL) | (s3_kind == OP_EVICT));
  assign head_conflict = (s3_row_op & (s3_set == head_set))
                       | (s4_valid & (s4_kind == OP_REPAIR) & (s4_set == head_set));
  assign head_near3 = s3_valid & (s3_set == head_set);
  assign head_near4 = s4_valid & (s4_set == head_set);

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      s2_valid <= 1'b0;
      seq_next <= 3'd0;
    end
    else begin
      s2_valid <= take_any;
      if (take_fe) begin
        seq_next <= seq_next + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk_req) begin
    if (take_any) begin
      s2_kind <= head_kind;
      s2_line <= head_line;
      s2_way <= head_way;
      s2_id <= head_id;
      s2_slot <= head_slot;
      s2_cw <= head_cw;
      s2_cw_parity <= head_cw_parity;
      s2_seq <= head_seq;
      s2_age <= (head_age == 3'd7) ? 3'd7 : head_age + 3'd1;
      s2_from_rq <= take_rq;
      s2_early <= take_fe & op_early;
      s2_rq_index <= rq_pick;
      s2_fill_dirty <= trk_op_dirty;
      s2_conflict <= head_conflict | (take_fe & order_hold);
      s2_near3 <= head_near3;
      s2_near4 <= head_near4;
      s2_way_valid <= head_way_valid;
      s2_way_dirty <= head_way_dirty;
      s2_set_plru <= head_set_plru;
    end
  end

  // tag macros: read at the head, written by a fill in its cycle 4
  logic [3:0] tag_ce;
  logic [3:0] tag_we;
  logic [5:0] tag_addr [4];
  logic [27:0] tag_wdata;
  logic [27:0] tag_rdata [4];
  logic head_tag_read;

  assign head_tag_read = take_any & (head_kind != OP_META);

  // ---------------------------------------------------------------------
  // Tag stage (cycle 2)

  logic [3:0] way_valid;
  logic [3:0] way_dirty;
  logic [2:0] set_plru;
  logic [3:0] way_hit;
  logic hit;
  logic [1:0] hit_way;
  logic cancel;
  logic s2_req;
  logic s2_tags;
  logic [3:0] avail;
  logic [3:0] empty_ways;
  logic victim_ok;
  logic [1:0] victim_way;

  assign way_valid = s2_way_valid;
  assign way_dirty = s2_way_dirty;
  assign set_plru = s2_set_plru;
  // A write taken with its first beat whose second beat did not follow
  // leaves the tag stage with no effect.
  assign s2_live = s2_valid & !(s2_early & !op_confirm);
  assign s2_tags = s2_live & (s2_kind != OP_META);

  // Ways compare on the raw stored tags. The check bits of each tag are
  // compared in parallel and registered; a valid way whose check bits
  // disagree turns the operation into a tag repair in cycle 3.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = way_valid[w] & (tag_rdata[w][20:0] == s2_line[29:9]);
    end
  end

  assign hit = |way_hit;
  assign hit_way = first4(way_hit);
  assign cancel = s2_conflict;
  assign s2_req = s2_live & ((s2_kind == OP_READ) | (s2_kind == OP_WRITE));

  // victim: an empty way first, else the PLRU way, never a reserved one
  assign avail = ~lk_reserved;
  assign empty_ways = ~way_valid & avail;
  assign victim_ok = |avail;
  assign victim_way = (|empty_ways) ? first4(empty_ways) : plru_victim(set_plru, avail);

  // Request outcomes. A tag error is not part of them: it is registered
  // apart and overrides them in cycle 3, which keeps the syndromes off
  // these paths.
  logic req_hit;
  logic req_attach;
  logic req_alloc;
  logic req_commit;

  assign req_hit = s2_req & !cancel & hit;
  assign req_attach = s2_req & !cancel & !hit & lk_attach_ok;
  assign req_alloc = s2_req & !cancel & !hit & !lk_attach_ok & lk_alloc_ok & victim_ok;
  assign req_commit = req_hit | req_attach | req_alloc;

  // tracker operations, scrub reads and tag repairs
  logic s2_fill;
  logic s2_evict;
  logic s2_scrub;
  logic s2_meta;
  logic fill_commit;
  logic evict_commit;
  logic victim_dirty;
  logic scrub_go;
  logic scrub_skip;

  assign s2_fill = s2_valid & (s2_kind == OP_FILL);
  assign s2_evict = s2_valid & (s2_kind == OP_EVICT);
  assign s2_scrub = s2_valid & (s2_kind == OP_SCRUB);
  assign s2_meta = s2_valid & (s2_kind == OP_META);
  assign fill_commit = s2_fill & !cancel;
  assign evict_commit = s2_evict & !cancel;
  assign victim_dirty = way_valid[s2_way] & way_dirty[s2_way];
  assign scrub_go = s2_scrub & !cancel & way_valid[s2_way];
  assign scrub_skip = s2_scrub & !cancel & !way_valid[s2_way];

  // tag stage to cycle 3
  logic s2_pass;
  logic s2_dropped;
  logic [3:0] s2_drop_mask;

  // A line of the set dropped now was still valid when this operation's
  // set bits were read at the head. Its tag stage goes on, and cycle 3
  // cancels it unless it hit another way, so the dropped way leaves the
  // bits that it carries on.
  assign s2_dropped = drop_q & s2_near4;
  assign s2_drop_mask = s2_dropped ? s5_onehot : 4'b0000;

  assign s2_pass = req_commit | s2_meta | fill_commit | evict_commit | scrub_go;

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      s3_op <= 1'b0;
      s3_tags <= 1'b0;
      s3_cancel <= 1'b0;
      s3_update <= 1'b0;
      s3_alloc <= 1'b0;
      s3_attach <= 1'b0;
      s3_request_in <= 1'b0;
      s3_retry_trk <= 1'b0;
      s3_retry_scrub <= 1'b0;
      s3_skip_scrub <= 1'b0;
      s3_from_rq <= 1'b0;
      s3_drop_seen <= 1'b0;
    end
    else begin
      s3_op <= s2_pass;
      s3_tags <= s2_tags;
      s3_cancel <= cancel;
      s3_update <= req_hit | evict_commit;
      s3_alloc <= req_alloc;
      s3_attach <= req_attach;
      s3_request_in <= s2_req;
      s3_retry_trk <= (s2_fill | s2_evict) & cancel;
      s3_retry_scrub <= s2_scrub & cancel;
      s3_skip_scrub <= scrub_skip;
      s3_from_rq <= s2_req & s2_from_rq;
      s3_drop_seen <= s2_valid & s2_dropped;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_line <= s2_line;
      for (int w = 0; w < 4; w++) begin
        s3_tag_word[w] <= tag_rdata[w][26:0];
        s3_tag_mismatch[w] <= tag_rdata[w][26:21] != tag_encode(tag_rdata[w][20:0]);
      end
      s3_way <= s2_req ? hit_way : s2_way;
      s3_id <= s2_id;
      s3_slot <= s2_slot;
      s3_cw <= s2_early ? op_late_cw : s2_cw;
      s3_cw_parity <= s2_early ? op_late_cw_parity : s2_cw_parity;
      s3_seq <= s2_seq;
      s3_age <= (s2_age == 3'd7) ? 3'd7 : s2_age + 3'd1;
      s3_hit <= req_hit;
      s3_set_dirty <= way_dirty & ~s2_drop_mask;
      s3_victim <= victim_dirty;
      s3_fill_dirty <= s2_fill_dirty;
      s3_near3 <= s2_near3;
      s3_set_valid <= way_valid & ~s2_drop_mask;
      s3_drop_way <= s5_way;
      s3_set_plru <= set_plru;
      s3_victim_tag <= tag_rdata[s2_way][20:0];
      s3_alloc_way <= victim_way;
      s3_rq_index <= s2_rq_index;
    end
  end

  // ---------------------------------------------------------------------
  // Cycle 3: the tag stage's outcome takes effect here, from registers. A
  // tag repair cancels the operation, which then replays or is retried. A
  // drop in the same set, now or in the tag stage, cancels it too unless it
  // is a request that hit another way: that hit still holds, and a read
  // behind it must not wait for a replay.

  logic s3_request;
  logic s3_go;
  logic op_go;
  logic s3_trk_kind;
  logic s3_req_commit;
  logic s3_req_replay;
  logic [3:0] s3_onehot;
  logic s3_drop_now;
  logic s3_dropped;
  logic [1:0] s3_dropped_way;
  logic s3_kept;
  logic [3:0] s3_drop_mask;

  assign s3_repair = s3_tags & !s3_cancel & ctrl_parity & (|(s3_tag_mismatch & s3_set_valid));
  assign s3_valid = s3_op | s3_repair;
  assign s3_drop_now = drop_q & s3_near3;
  assign s3_dropped = s3_drop_now | s3_drop_seen;
  assign s3_dropped_way = s3_drop_seen ? s3_drop_way : s5_way;
  assign s3_kept = s3_hit & (s3_way != s3_dropped_way);
  assign s3_drop_mask = s3_drop_now ? s5_onehot : 4'b0000;
  assign cancel3 = s3_dropped & !s3_kept & (s3_kind != OP_META);
  assign s3_go = s3_valid & !cancel3;
  assign op_go = s3_go & s3_op & !s3_repair;
  assign s3_request = s3_op & !s3_repair & ((s3_kind == OP_READ) | (s3_kind == OP_WRITE));
  assign s3_trk_kind = (s3_kind == OP_FILL) | (s3_kind == OP_EVICT);
  assign s3_req_commit = s3_request_in & s3_op & !s3_repair & !cancel3;
  assign s3_req_replay = s3_request_in & !s3_req_commit;

  // state updates of a hit or an eviction, applied at the end of cycle 3
  assign s3_onehot = 4'b0001 << s3_way;

  always_comb begin
    s3_dirty_next = s3_set_dirty;
    if (s3_hit && (s3_kind == OP_WRITE)) begin
      s3_dirty_next = s3_dirty_next | s3_onehot;
    end
    if (s3_kind == OP_EVICT) begin
      s3_dirty_next = s3_dirty_next & ~s3_onehot;
    end
  end

  assign s3_plru_next = plru_touch(s3_set_plru, s3_way);

  // tracker allocation or attach of a miss
  assign trk_alloc = s3_alloc & op_go;
  assign trk_attach = s3_attach & op_go;
  assign trk_alloc_way = s3_alloc_way;
  assign trk_req_line = s3_line[29:3];
  assign trk_req.write = s3_kind == OP_WRITE;
  assign trk_req.word = s3_line[2:0];
  assign trk_req.id = s3_id;
  assign trk_req.slot = s3_slot;
  assign trk_req.cw = s3_cw;
  assign trk_req.cw_parity = s3_cw_parity;

  assign l1_op_retry = s3_trk_kind & (s3_retry_trk | (s3_valid & (s3_repair | cancel3)));
  assign l1_op_commit = op_go & s3_trk_kind;
  assign l1_op_victim = s3_victim;
  assign l1_op_victim_line = {s3_victim_tag, s3_set};
  assign scrub_l1_retry = (s3_kind == OP_SCRUB) & (s3_retry_scrub | (s3_valid & (s3_repair | cancel3)));

  // The repair itself is worked out in cycle 3 from the registered tag
  // words, so the tag stage only decides that one is needed.
  logic [3:0] s3_tag_bad;
  logic [3:0] s3_tag_lost;
  logic [20:0] s3_tag_fixed [4];
  logic [1:0] s3_repair_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_decode_t decoded;
      decoded = tag_decode(s3_tag_word[w][20:0], s3_tag_word[w][26:21], 21);
      s3_tag_fixed[w] = decoded.tag;
      s3_tag_lost[w] = decoded.uncorrectable;
      s3_tag_bad[w] = s3_set_valid[w] & (decoded.single | decoded.uncorrectable);
    end
  end

  assign s3_repair_way = first4(s3_tag_bad);

  // ---------------------------------------------------------------------
  // Data read (cycle 3)

  logic [3:0] data_rd_ce;
  logic par_rd_ce;
  logic s3_word_access;
  logic s3_row_access;
  logic [7:0] s3_row;
  logic [7:0] s4_row;

  assign s3_word_access = s3_op & !s3_repair & s3_hit;
  assign s3_row_access = s3_op & !s3_repair & (((s3_kind == OP_FILL) & s3_victim) | ((s3_kind == OP_EVICT) & s3_victim) | (s3_kind == OP_SCRUB));
  assign s3_row = {s3_set, s3_way};
  assign s4_row = {s4_set, s4_way};
  assign par_rd_ce = s3_word_access | s3_row_access;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      data_rd_ce[k] = s3_row_access | (s3_word_access & (s3_line[2:1] == 2'(k)));
    end
  end

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_go;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (s3_valid) begin
      s4_kind <= s3_repair ? OP_REPAIR : s3_kind;
      s4_set_valid <= s3_set_valid & ~s3_drop_mask;
      s4_set_dirty <= (s3_apply ? s3_dirty_next : s3_set_dirty) & ~s3_drop_mask;
      s4_set_plru_q <= (s3_apply & s3_hit) ? s3_plru_next : s3_set_plru;
      s4_fix_tag <= s3_tag_fixed[s3_repair_way];
      s4_line <= s3_line;
      s4_way <= s3_repair ? s3_repair_way : s3_way;
      s4_id <= s3_id;
      s4_slot <= s3_slot;
      s4_cw <= s3_cw;
      s4_cw_parity <= s3_cw_parity;
      s4_seq <= s3_seq;
      s4_age <= (s3_age == 3'd7) ? 3'd7 : s3_age + 3'd1;
      s4_hit <= s3_hit & !s3_repair;
      s4_dirty <= s3_set_dirty[s3_repair ? s3_repair_way : s3_way];
      s4_victim <= s3_repair ? s3_tag_lost[s3_repair_way] : s3_victim;
      s4_fill_dirty <= s3_fill_dirty;
    end
  end

  // ---------------------------------------------------------------------
  // Data write and parity check (cycle 4)

  logic [127:0] data_rdata [4];
  logic [63:0] par_rdata;
  logic [511:0] row_rdata;
  logic [1:0] s4_macro;
  logic [127:0] word_row;
  logic [63:0] read_word;
  logic [63:0] kept_word;
  logic [7:0] read_word_parity;
  logic [7:0] kept_word_parity;
  logic word_parity_error;
  logic kept_parity_error;
  logic row_parity_error;
  logic parity_error;
  logic s4_read;
  logic s4_write;
  logic s4_write_hit;
  logic s4_meta;
  logic s4_fill;
  logic s4_evict;
  logic s4_scrub;
  logic s4_repair;

  assign row_rdata = {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};
  assign s4_macro = s4_line[2:1];
  assign word_row = data_rdata[s4_macro];
  assign read_word = s4_line[0] ? word_row[127:64] : word_row[63:0];
  assign kept_word = s4_line[0] ? word_row[63:0] : word_row[127:64];
  assign read_word_parity = par_rdata[8*s4_line[2:0] +: 8];
  assign kept_word_parity = par_rdata[8*{s4_line[2:1], !s4_line[0]} +: 8];

  assign s4_read = s4_valid & (s4_kind == OP_READ) & s4_hit;
  assign s4_write = s4_valid & (s4_kind == OP_WRITE);
  assign s4_write_hit = s4_write & s4_hit;
  assign s4_meta = s4_valid & (s4_kind == OP_META);
  assign s4_fill = s4_valid & (s4_kind == OP_FILL);
  assign s4_evict = s4_valid & (s4_kind == OP_EVICT);
  assign s4_scrub = s4_valid & (s4_kind == OP_SCRUB);
  assign s4_repair = s4_valid & (s4_kind == OP_REPAIR);

  // parity checks: the word a read hit takes, the word a write hit keeps,
  // the whole row of a scrub read
  assign word_parity_error = s4_read & ctrl_parity & (parity64(read_word) != read_word_parity);
  assign kept_parity_error = s4_write_hit & ctrl_parity & (parity64(kept_word) != kept_word_parity);
  assign row_parity_error = s4_scrub & ctrl_parity & (parity512(row_rdata) != par_rdata);
  assign parity_error = word_parity_error | kept_parity_error | row_parity_error;



  // Table write of a read hit or a metadata-region read. A read that drops
  // its line writes its entry too; it writes it again before its command
  // goes east, and the write enable stays clear of the parity check.
  assign cwt_wr_valid = s4_read | s4_meta;
  assign cwt_wr_slot = s4_slot;
  assign cwt_wr_cw = s4_meta ? 64'h0 : read_word;
  assign cwt_wr_status = s4_meta ? STATUS_METADATA : (word_parity_error ? STATUS_UNCORRECTABLE : STATUS_OK);

  // write-hit merge with predicted parity
  logic [127:0] merged_row;
  logic [63:0] merged_parity;
  logic merge_error;

  always_comb begin
    merged_row = word_row;
    merged_parity = par_rdata;
    if (s4_line[0]) begin
      merged_row[127:64] = s4_cw;
    end
    else begin
      merged_row[63:0] = s4_cw;
    end
    // constant-offset selects only: a variable-offset part-select write
    // becomes a negative shift in Yosys' netlist, which Verilator
    // simulates wrongly
    for (int k = 0; k < 8; k++) begin
      if (s4_line[2:0] == 3'(k)) begin
        merged_parity[8*k +: 8] = s4_cw_parity;
      end
    end
  end

  assign merge_error = s4_write_hit & ctrl_parity & (parity64(s4_cw) != s4_cw_parity);

  // macro writes
  logic [3:0] data_we;
  logic par_we;
  logic [127:0] data_wdata [4];
  logic [63:0] par_wdata;
  logic [3:0] data_ce;
  logic [7:0] data_addr [4];
  logic par_ce;
  logic [7:0] par_addr;

  // injected flips
  logic inj_data;
  logic inj_par;
  logic inj_tag;
  logic [127:0] data_flip;
  logic [63:0] par_flip;
  logic [27:0] tag_flip;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      data_we[k] = s4_fill | (s4_write_hit & (s4_macro == 2'(k)));
    end
  end

  assign par_we = s4_fill | s4_write_hit;

  // The injection settings are copied beside the write paths on the free
  // clock, so that no decode from the register unit sits on them. A copy
  // clears when its flip is applied, ahead of the register's own arm.
  logic arm_data;
  logic arm_par;
  logic arm_tag;
  logic [8:0] arm_bit;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      arm_data <= 1'b0;
      arm_par <= 1'b0;
      arm_tag <= 1'b0;
      arm_bit <= 9'd0;
    end
    else begin
      arm_data <= inj_arm & (inj_target == 3'd0) & !inj_applied;
      arm_par <= inj_arm & (inj_target == 3'd1) & (inj_bit < 9'd64) & !inj_applied;
      arm_tag <= inj_arm & (inj_target == 3'd2) & (inj_bit < 9'd28) & !inj_applied;
      arm_bit <= inj_bit;
    end
  end

  assign inj_data = arm_data & data_we[arm_bit[8:7]];
  assign inj_par = arm_par & par_we;
  assign inj_tag = arm_tag & (|tag_we);
  assign inj_applied = inj_data | inj_par | inj_tag;
  assign data_flip = inj_data ? (128'd1 << arm_bit[6:0]) : 128'd0;
  assign par_flip = inj_par ? (64'd1 << arm_bit[5:0]) : 64'd0;
  assign tag_flip = inj_tag ? (28'd1 << arm_bit[4:0]) : 28'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      data_wdata[k] = s4_fill ? fill_line[128*k +: 128] : merged_row;
      if (arm_bit[8:7] == 2'(k)) begin
        data_wdata[k] = data_wdata[k] ^ data_flip;
      end
      data_ce[k] = data_rd_ce[k] | data_we[k];
      data_addr[k] = data_we[k] ? s4_row : s3_row;
    end
  end

  assign par_wdata = (s4_fill ? fill_parity : merged_parity) ^ par_flip;
  assign par_ce = par_rd_ce | par_we;
  assign par_addr = par_we ? s4_row : s3_row;

  // Tag writes of a fill or a tag repair in cycle 4, with the head empty.
  // A repair whose cycle 4 the front end's request took writes in cycle 5.
  logic repair_late;
  logic s5_tag_write;
  logic [20:0] s5_fix_tag;

  assign repair_late = s4_repair & !s4_victim & take_fe;

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      s5_tag_write <= 1'b0;
    end
    else begin
      s5_tag_write <= repair_late;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (s4_repair) begin
      s5_fix_tag <= s4_fix_tag;
    end
  end

  assign tag_wdata = l1_tag_word(s5_tag_write ? s5_fix_tag : (s4_repair ? s4_fix_tag : s4_line[29:9])) ^ tag_flip;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_we[w] = ((s4_fill | (s4_repair & !s4_victim & !take_fe)) & (s4_way == 2'(w)))
                | (s5_tag_write & (s5_way == 2'(w)));
      tag_ce[w] = head_tag_read | tag_we[w];
      tag_addr[w] = s5_tag_write ? s5_set : (tag_we[w] ? s4_set : head_set);
    end
  end

  // victim row into the writeback buffer
  assign l1_wb_capture = (s4_fill | s4_evict) & s4_victim;
  assign l1_wb_line = row_rdata;
  assign l1_wb_parity = par_rdata;
  assign l1_op_done = s4_fill | s4_evict;
  assign scrub_l1_done = (s3_skip_scrub & !s3_repair) | s4_scrub;

  // ---------------------------------------------------------------------
  // Macros

  mdc_sram_256x128 u_data0 (
    .clk(gclk_req),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(data_wdata[0]),
    .rdata(data_rdata[0])
  );

  mdc_sram_256x128 u_data1 (
    .clk(gclk_req),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(data_wdata[1]),
    .rdata(data_rdata[1])
  );

  mdc_sram_256x128 u_data2 (
    .clk(gclk_req),
    .ce(data_ce[2]),
    .we(data_we[2]),
    .addr(data_addr[2]),
    .wdata(data_wdata[2]),
    .rdata(data_rdata[2])
  );

  mdc_sram_256x128 u_data3 (
    .clk(gclk_req),
    .ce(data_ce[3]),
    .we(data_we[3]),
    .addr(data_addr[3]),
    .wdata(data_wdata[3]),
    .rdata(data_rdata[3])
  );

  mdc_sram_256x64 u_parity (
    .clk(gclk_req),
    .ce(par_ce),
    .we(par_we),
    .addr(par_addr),
    .wdata(par_wdata),
    .rdata(par_rdata)
  );

  mdc_sram_64x28 u_tag0 (
    .clk(gclk_req),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(tag_addr[0]),
    .wdata(tag_wdata),
    .rdata(tag_rdata[0])
  );

  mdc_sram_64x28 u_tag1 (
    .clk(gclk_req),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(tag_addr[1]),
    .wdata(tag_wdata),
    .rdata(tag_rdata[1])
  );

  mdc_sram_64x28 u_tag2 (
    .clk(gclk_req),
    .ce(tag_ce[2]),
    .we(tag_we[2]),
    .addr(tag_addr[2]),
    .wdata(tag_wdata),
    .rdata(tag_rdata[2])
  );

  mdc_sram_64x28 u_tag3 (
    .clk(gclk_req),
    .ce(tag_ce[3]),
    .we(tag_we[3]),
    .addr(tag_addr[3]),
    .wdata(tag_wdata),
    .rdata(tag_rdata[3])
  );

  // ---------------------------------------------------------------------
  // Valid, dirty and PLRU updates: cycle 3 applies the tag stage's hits
  // and evictions, cycle 4 fills and uncorrectable tags, cycle 5 drops.
  // A hit in another way that a drop of its set leaves in cycle 3 is
  // applied with the drop.

  logic s4_update;
  logic s4_invalidate;
  logic [3:0] s4_onehot;
  logic [3:0] s4_valid_next;
  logic [3:0] s4_dirty_next;
  logic [2:0] s4_plru_next;
  logic [3:0] s5_drop_dirty;

  // An operation carries its set's bits down from the head, because no one
  // else changes them while it is in cycles 3 to 5. A drop meanwhile either
  // cancels it or clears the dropped way from the bits that it carries.
  assign s3_apply = s3_update & op_go;
  assign s4_invalidate = s4_repair & s4_victim;
  assign s4_update = s4_fill | s4_invalidate;
  assign s5_onehot = 4'b0001 << s5_way;
  assign s4_onehot = 4'b0001 << s4_way;
  assign s4_valid_next = s4_fill ? (s4_set_valid | s4_onehot) : (s4_set_valid & ~s4_onehot);
  assign s4_dirty_next = (s4_set_dirty & ~s4_onehot) | ((s4_fill & s4_fill_dirty) ? s4_onehot : 4'b0000);
  assign s4_plru_next = s4_fill ? plru_touch(s4_set_plru_q, s4_way) : s4_set_plru_q;
  assign s5_drop_dirty = ((s3_apply & (s3_set == s5_set)) ? s3_dirty_next : s5_set_dirty) & ~s5_onehot;

  for (genvar s = 0; s < 64; s++) begin : g_set
    always_ff @(posedge gclk_req) begin
      if (rst_clk) begin
        valid_q[s] <= 4'b0000;
        dirty_q[s] <= 4'b0000;
        plru_q[s] <= 3'b000;
      end
      else if (s5_drop && (s5_set == 6'(s))) begin
        valid_q[s] <= s5_set_valid & ~s5_onehot;
        dirty_q[s] <= s5_drop_dirty;
        if (s3_apply && s3_hit && (s3_set == 6'(s))) begin
          plru_q[s] <= s3_plru_next;
        end
      end
      else if (s4_update && (s4_set == 6'(s))) begin
        valid_q[s] <= s4_valid_next;
        dirty_q[s] <= s4_dirty_next;
        plru_q[s] <= s4_plru_next;
      end
      else if (s3_apply && (s3_set == 6'(s))) begin
        dirty_q[s] <= s3_dirty_next;
        if (s3_hit) begin
          plru_q[s] <= s3_plru_next;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Cycle 5: the command of a read or write goes into the data-command
  // queue, and a request that dropped its line goes back to the replay
  // queue. Both come from registers, away from the parity check.

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      s5_valid <= 1'b0;
      s5_command <= 1'b0;
      s5_retryable <= 1'b0;
      s5_error <= 1'b0;
      s5_dirty <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid;
      s5_command <= s4_read | s4_write | s4_meta;
      s5_retryable <= s4_read | s4_write_hit;
      s5_error <= parity_error;
      s5_dirty <= s4_dirty;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (s4_valid) begin
      s5_write <= s4_write;
      s5_set_valid <= s4_set_valid;
      s5_set_dirty <= s4_set_dirty;
      s5_line <= s4_line;
      s5_way <= s4_way;
      s5_id <= s4_id;
      s5_slot <= s4_slot;
      s5_cw <= s4_cw;
      s5_cw_parity <= s4_cw_parity;
      s5_seq <= s4_seq;
    end
  end

  // A parity error in a clean line drops it. The request that found it
  // replays and refetches the line, and sends no command.
  assign s5_drop = s5_error & !s5_dirty;
  assign s5_replay = s5_retryable & s5_drop;
  assign s5_push = s5_command & !s5_replay;
  assign drop_q = s5_drop;

  // ---------------------------------------------------------------------
  // Replay queue updates. A request replays in cycle 3, when the tag stage
  // could not take it or a drop cancels it, or in cycle 5 when it dropped
  // its own line. Both can push in one cycle, the older (cycle 5) first.

  logic s3_requeue;
  logic [REPLAY_DEPTH-1:0] rq_free;
  logic push_first;
  logic push_second;
  logic [1:0] first_slot;
  logic [1:0] second_slot;

  // a request from the front end goes into the queue; one from the queue
  // leaves it once committed, or stays for another try
  assign s3_push = !s3_from_rq & s3_req_replay;
  assign s3_release = s3_from_rq & s3_req_commit;
  assign s3_requeue = s3_from_rq & s3_req_replay;

  always_comb begin
    rq_free = ~rq_valid;
    if (s3_release) begin
      rq_free[s3_rq_index] = 1'b1;
    end
  end

  assign push_first = s5_replay | s3_push;
  assign push_second = s5_replay & s3_push;

  // Order of a pushed request against the entries that stay, by check line
  // and sequence number; the first push is from cycle 5 when both come.
  logic [29:0] first_line;
  logic [2:0] first_seq;
  logic [REPLAY_DEPTH-1:0] rq_stays;
  logic [REPLAY_DEPTH-1:0] first_same;
  logic [REPLAY_DEPTH-1:0] first_older;
  logic [REPLAY_DEPTH-1:0] second_same;
  logic [REPLAY_DEPTH-1:0] second_older;
  logic pair_same;
  logic pair_older;

  assign first_line = s5_replay ? s5_line : s3_line;
  assign first_seq = s5_replay ? s5_seq : s3_seq;
  assign pair_same = s5_line[29:3] == s3_line[29:3];
  assign pair_older = (3'(s5_seq - s3_seq) & 3'b100) != 3'b000;

  always_comb begin
    for (int j = 0; j < REPLAY_DEPTH; j++) begin
      rq_stays[j] = rq_valid[j] & !(s3_release && (s3_rq_index == 2'(j)));
      first_same[j] = rq_stays[j] & (rq_line[j][29:3] == first_line[29:3]);
      first_older[j] = (3'(rq_seq[j] - first_seq) & 3'b100) != 3'b000;
      second_same[j] = rq_stays[j] & (rq_line[j][29:3] == s3_line[29:3]);
      second_older[j] = (3'(rq_seq[j] - s3_seq) & 3'b100) != 3'b000;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      rq_turn <= 2'd0;
      for (int i = 0; i < REPLAY_DEPTH; i++) begin
        rq_wait[i] <= '0;
      end
    end
    else begin
      if (take_rq) begin
        rq_turn <= (rq_pick == 2'(REPLAY_DEPTH - 1)) ? 2'd0 : rq_pick + 2'd1;
      end
      for (int i = 0; i < REPLAY_DEPTH; i++) begin
        for (int j = 0; j < REPLAY_DEPTH; j++) begin
          if (s3_release && (s3_rq_index == 2'(j))) begin
            rq_wait[i][j] <= 1'b0;
          end
        end
      end
      if (push_first) begin
        for (int j = 0; j < REPLAY_DEPTH; j++) begin
          rq_wait[first_slot][j] <= first_same[j] & first_older[j];
          if (first_slot != 2'(j)) begin
            rq_wait[j][first_slot] <= first_same[j] & !first_older[j];
          end
        end
      end
      if (push_second) begin
        for (int j = 0; j < REPLAY_DEPTH; j++) begin
          rq_wait[second_slot][j] <= second_same[j] & second_older[j];
          if (second_slot != 2'(j)) begin
            rq_wait[j][second_slot] <= second_same[j] & !second_older[j];
          end
        end
        rq_wait[second_slot][first_slot] <= pair_same & pair_older;
        rq_wait[first_slot][second_slot] <= pair_same & !pair_older;
      end
    end
  end

  // the two lowest free entries
  always_comb begin
    first_slot = 2'd0;
    second_slot = 2'd0;
    for (int i = REPLAY_DEPTH - 1; i >= 0; i--) begin
      if (rq_free[i]) begin
        second_slot = first_slot;
        first_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      rq_valid <= '0;
      rq_issued <= '0;
    end
    else begin
      if (take_rq) begin
        rq_issued[rq_pick] <= 1'b1;
      end
      if (s3_release) begin
        rq_valid[s3_rq_index] <= 1'b0;
        rq_issued[s3_rq_index] <= 1'b0;
      end
      if (s3_requeue) begin
        rq_issued[s3_rq_index] <= 1'b0;
      end
      if (push_first) begin
        rq_valid[first_slot] <= 1'b1;
        rq_issued[first_slot] <= 1'b0;
      end
      if (push_second) begin
        rq_valid[second_slot] <= 1'b1;
        rq_issued[second_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk_req) begin
    if (push_first) begin
      if (s5_replay) begin
        rq_write[first_slot] <= s5_write;
        rq_line[first_slot] <= s5_line;
        rq_id[first_slot] <= s5_id;
        rq_slot[first_slot] <= s5_slot;
        rq_cw[first_slot] <= s5_cw;
        rq_cw_parity[first_slot] <= s5_cw_parity;
        rq_seq[first_slot] <= s5_seq;
      end
      else begin
        rq_write[first_slot] <= s3_kind == OP_WRITE;
        rq_line[first_slot] <= s3_line;
        rq_id[first_slot] <= s3_id;
        rq_slot[first_slot] <= s3_slot;
        rq_cw[first_slot] <= s3_cw;
        rq_cw_parity[first_slot] <= s3_cw_parity;
        rq_seq[first_slot] <= s3_seq;
      end
    end
    if (push_second) begin
      rq_write[second_slot] <= s3_kind == OP_WRITE;
      rq_line[second_slot] <= s3_line;
      rq_id[second_slot] <= s3_id;
      rq_slot[second_slot] <= s3_slot;
      rq_cw[second_slot] <= s3_cw;
      rq_cw_parity[second_slot] <= s3_cw_parity;
      rq_seq[second_slot] <= s3_seq;
    end
  end

  // ---------------------------------------------------------------------
  // Data-command queue: pipeline commands in cycle 5, then the tracker's.
  // A read command passes the empty queue straight to the east unit in
  // cycle 5, which keeps a hit's read-to-response loop within the round
  // trip plus ten cycles that the check-word table is sized for. Writes
  // hold no table entry and always queue.

  logic l1_push;
  logic l1_enqueue;
  logic queued;
  logic passing;
  logic pop;
  logic [1:0] push_count;
  logic [2:0] second_ptr;

  assign l1_push = s5_push;
  assign queued = dq_count != 4'd0;
  assign passing = l1_push & !s5_write & !queued;
  assign l1_enqueue = l1_push & !(passing & dcmd_ready);
  assign pop = queued & dcmd_ready;
  assign push_count = 2'(l1_enqueue) + 2'(trk_dcmd_push);
  assign second_ptr = l1_enqueue ? dq_wr_ptr + 3'd1 : dq_wr_ptr;

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      dq_rd_ptr <= 3'd0;
      dq_wr_ptr <= 3'd0;
      dq_count <= 4'd0;
    end
    else begin
      dq_wr_ptr <= dq_wr_ptr + 3'(push_count);
      if (pop) begin
        dq_rd_ptr <= dq_rd_ptr + 3'd1;
      end
      dq_count <= dq_count + 4'(push_count) - 4'(pop);
    end
  end

  always_ff @(posedge gclk_req) begin
    if (l1_enqueue) begin
      dq_write[dq_wr_ptr] <= s5_write;
      dq_line[dq_wr_ptr] <= s5_line;
      dq_id[dq_wr_ptr] <= s5_id;
      dq_slot[dq_wr_ptr] <= s5_slot[1:0];
    end
    if (trk_dcmd_push) begin
      dq_write[second_ptr] <= 1'b0;
      dq_line[second_ptr] <= trk_dcmd_line;
      dq_id[second_ptr] <= trk_dcmd_id;
      dq_slot[second_ptr] <= 2'd0;
    end
  end

  assign dcmd_valid = queued | passing;
  assign dcmd_write = queued & dq_write[dq_rd_ptr];
  assign dcmd_line = queued ? dq_line[dq_rd_ptr] : s5_line;
  assign dcmd_id = queued ? dq_id[dq_rd_ptr] : s5_id;
  assign dcmd_slot = dq_slot[dq_rd_ptr];
  assign dcmd_credit = dq_count <= 4'd2;
  assign dcmd_soon = s4_read | s4_write | s4_meta;

  // ---------------------------------------------------------------------
  // Flush walk: the first dirty line, found in two registered steps

  logic [63:0] set_dirty;
  logic [5:0] first_set;

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      set_dirty <= '0;
    end
    else begin
      for (int s = 0; s < 64; s++) begin
        set_dirty[s] <= |(valid_q[s] & dirty_q[s]);
      end
    end
  end

  always_comb begin
    first_set = 6'd0;
    for (int s = 63; s >= 0; s--) begin
      if (set_dirty[s]) begin
        first_set = 6'(s);
      end
    end
  end

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      l1_dirty_any <= 1'b0;
      l1_dirty_set <= 6'd0;
      l1_dirty_way <= 2'd0;
    end
    else begin
      l1_dirty_any <= |set_dirty;
      l1_dirty_set <= first_set;
      l1_dirty_way <= first4(valid_q[first_set] & dirty_q[first_set]);
    end
  end

  assign l1_busy = s2_valid | s3_valid | s4_valid | s5_valid | rq_any | (dq_count != 4'd0);
  assign scrub_row_valid = valid_q[scrub_check_row[7:2]][scrub_check_row[1:0]];

  // ---------------------------------------------------------------------
  // Counters

  logic lost_line;

  assign lost_line = (parity_error | (s4_repair & s4_victim)) & s4_dirty;

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      cnt_parity <= 1'b0;
      cnt_merge <= 1'b0;
      cnt_tag <= 1'b0;
      cnt_lost <= 1'b0;
    end
    else begin
      cnt_parity <= parity_error;
      cnt_merge <= merge_error;
      cnt_tag <= s4_repair;
      cnt_lost <= lost_line;
    end
  end

  // ---------------------------------------------------------------------
  // Clock-gate enables, registered at the source

  logic en_req_next;
  logic en_ret_next;

  assign l1_wake_trk = take_fe | take_rq | s2_req | s3_request;
  assign en_req_next = take_any | s2_valid | s3_valid | s4_valid | s5_valid | rq_any | (dq_count != 4'd0) | trk_active | scrub_wake;
  assign en_ret_next = (s3_op & !s3_repair & ((s3_kind == OP_META) | ((s3_kind == OP_READ) & s3_hit))) | trk_cwt_next;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      en_req_core <= 1'b1;
      en_ret_core <= 1'b1;
    end
    else begin
      en_req_core <= en_req_next;
      en_ret_core <= en_ret_next;
    end
  end

  // ---------------------------------------------------------------------
  // Assertions

`ifndef SYNTHESIS
  // Assertions judge only after a reset was applied (random power-up state
  // before the first reset is not checked).
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_clk) begin
      reset_seen <= 1'b1;
    end
  end

  // Every read hit has its check word in the table by its cycle 4, counted
  // from acceptance (age 1 at the head, saturating at 7). Left out, by
  // table slot, are reads that found their check line absent in a tag
  // stage, cancelled or not, reads in flight when their check line was
  // dropped, and reads that read a tag error in their set. A read's marks
  // clear when the front end hands it to the head.
  logic [63:0] read_excused;

  always @(posedge gclk_req) begin
    if (rst_clk) begin
      read_excused <= '0;
    end
    else begin
      if (take_fe && !op_write && !op_meta) begin
        read_excused[op_slot] <= 1'b0;
      end
      if (s2_live && (s2_kind == OP_READ) && !hit) begin
        read_excused[s2_slot] <= 1'b1;
      end
      if (s3_tags && ctrl_parity && (|(s3_tag_mismatch & s3_set_valid)) && (s3_kind == OP_READ)) begin
        read_excused[s3_slot] <= 1'b1;
      end
      if (s5_drop) begin
        if (op_valid && !op_write && !op_meta && (op_line[29:3] == s5_line[29:3])) begin
          read_excused[op_slot] <= 1'b1;
        end
        if (s2_valid && (s2_kind == OP_READ) && (s2_line[29:3] == s5_line[29:3])) begin
          read_excused[s2_slot] <= 1'b1;
        end
        if (s3_valid && (s3_kind == OP_READ) && (s3_line[29:3] == s5_line[29:3])) begin
          read_excused[s3_slot] <= 1'b1;
        end
        if (s5_retryable && !s5_write) begin
          read_excused[s5_slot] <= 1'b1;
        end
        for (int i = 0; i < REPLAY_DEPTH; i++) begin
          if (rq_valid[i] && !rq_write[i] && (rq_line[i][29:3] == s5_line[29:3])) begin
            read_excused[rq_slot[i]] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk_req) begin
    if (reset_seen && !rst_clk && cwt_wr_valid && s4_read && !read_excused[s4_slot]) begin
      hit_check_word_by_cycle_4: assert (s4_age <= 3'd4)
        else $error("read hit id %0d: check word written at age %0d", s4_id, s4_age);
    end
  end

  // A read held back for the order of its check line must be one that
  // misses or is cancelled anyway, or its check word would be late.
  logic s2_order;
  logic s2_set_conflict;

  always @(posedge gclk_req) begin
    if (take_any) begin
      s2_order <= take_fe & order_hold;
      s2_set_conflict <= head_conflict;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (reset_seen && !rst_clk && s2_live && s2_order && (s2_kind == OP_READ)) begin
      order_hold_not_on_a_hit: assert (!hit || s2_set_conflict || (s2_dropped && way_hit[s5_way]))
        else $error("read id %0d held for the order of its check line although it hits", s2_id);
    end
  end

  always_ff @(posedge gclk_req) begin
    if (reset_seen && !rst_clk) begin
      assert (!(s4_update && s3_apply));
      assert (!(s2_live && (s4_update || s3_apply) && (s2_set == (s4_update ? s4_set : s3_set)) && !cancel && (s2_kind != OP_META)));
      assert (!(push_second && ($countones(rq_free) < 2)));
      assert (!(push_first && !(|rq_free)));
      assert (dq_count + 4'(push_count) <= 4'(QUEUE_DEPTH));
    end
  end

  // The set bits that an operation carries down from the head equal the
  // arrays in cycles 3 and 4, and in cycle 5 when it drops its line. A
  // metadata read uses none and is not replayed, so it is left out.
  always_ff @(posedge gclk_req) begin
    if (reset_seen && !rst_clk) begin
      carried_bits_cycle_3: assert (!(s3_valid && (s3_kind != OP_META) && ((s3_set_valid != valid_q[s3_set]) || (s3_set_dirty != dirty_q[s3_set]))))
        else $error("set %0d in cycle 3 carries valid %b dirty %b, the arrays hold %b %b", s3_set, s3_set_valid, s3_set_dirty, valid_q[s3_set], dirty_q[s3_set]);
      carried_bits_cycle_4: assert (!(s4_valid && (s4_kind != OP_META) && ((s4_set_valid != valid_q[s4_set]) || (s4_set_dirty != dirty_q[s4_set]))))
        else $error("set %0d in cycle 4 carries valid %b dirty %b, the arrays hold %b %b", s4_set, s4_set_valid, s4_set_dirty, valid_q[s4_set], dirty_q[s4_set]);
      carried_bits_drop: assert (!(s5_drop && ((s5_set_valid != valid_q[s5_set]) || (s5_set_dirty != dirty_q[s5_set]))))
        else $error("set %0d dropped with valid %b dirty %b carried, the arrays hold %b %b", s5_set, s5_set_valid, s5_set_dirty, valid_q[s5_set], dirty_q[s5_set]);
    end
  end
`endif

endmodule
