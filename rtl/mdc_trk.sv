// Miss and eviction tracker. Each entry holds one missing check line and up
// to four requests waiting for it in order of acceptance, the check words of
// waiting writes in a shared pool. An entry looks up the parent word in L2;
// when L2 misses it fetches the parent and root lines into its own line
// register and has the codec verify and install the parent. It then reads
// the check line into that register, has the codec verify it, applies its
// requests to the line image and fills L1 through the head.
// Dirty L1 victims pass in order through a writeback buffer of two lines
// (parity check and re-encoding, check-line write, parent update in L2), and
// a dirty L2 victim leaves through the root writeback with its root word.
// The flush walk lives here too.
module mdc_trk
  import mdc_pkg::*;
  import mdc_core_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input logic clk,
  input logic gclk_req,
  input logic gclk_trk,
  input logic rst_clk,

  // lookup from the L1 head (cycle 1), answered in the tag stage (cycle 2)
  input logic [29:0] lk_line,
  input logic lk_write,
  output logic lk_attach_ok,
  output logic lk_alloc_ok,
  output logic [3:0] lk_reserved,
  input logic l1_alloc,
  input logic l1_attach,
  input logic [1:0] l1_alloc_way,
  input logic [26:0] l1_req_line,
  input wait_req_t l1_req,

  // fills and flush evictions offered to the L1 head
  output logic trk_op_valid,
  output logic trk_op_evict,
  output logic [5:0] trk_op_set,
  output logic [1:0] trk_op_way,
  output logic [20:0] trk_op_tag,
  output logic trk_op_dirty,
  input logic l1_op_take,
  input logic l1_op_retry,
  input logic l1_op_commit,
  input logic l1_op_victim,
  input logic [26:0] l1_op_victim_line,
  input logic l1_op_done,
  input logic l1_wb_capture,
  input logic [511:0] l1_wb_line,
  input logic [63:0] l1_wb_parity,

  // table writes and data commands of waiting reads
  output logic cwt_fill_valid,
  output logic [5:0] cwt_fill_slot,
  output logic [63:0] cwt_fill_cw,
  output logic [1:0] cwt_fill_status,
  output logic trk_dcmd_push,
  output logic [29:0] trk_dcmd_line,
  output logic [5:0] trk_dcmd_id,
  input logic dcmd_credit,

  // metadata commands and returns
  output logic mcmd_valid,
  output logic mcmd_write,
  output logic [29:0] mcmd_line,
  output logic [5:0] mcmd_tag,
  output logic [63:0] mcmd_mask,
  output logic [511:0] mcmd_data,
  input logic mcmd_ready,
  input logic mret_valid,
  input logic mret_last,
  input logic [5:0] mret_tag,
  input logic [255:0] mret_data,

  // codec
  output logic codec_start,
  output logic [1:0] codec_mode,
  output logic codec_force_ue,
  output logic [511:0] codec_src_line,
  output logic [63:0] codec_src_parity,
  output logic [63:0] codec_src_check,
  input logic codec_result_ue,
  input logic [63:0] codec_result_check,
  output logic codec_image_load,
  output logic codec_merge_valid,
  output logic [2:0] codec_merge_word,
  output logic [63:0] codec_merge_cw,
  output logic [7:0] codec_merge_cw_parity,
  input logic [511:0] codec_image_line,

  // L2 port
  output logic l2_req_valid,
  output logic [2:0] l2_req_op,
  output logic [23:0] l2_req_parent,
  output logic [2:0] l2_req_word,
  output logic [6:0] l2_req_row,
  output logic [63:0] l2_req_word_data,
  output logic [511:0] l2_install_line,
  output logic l2_install_dirty,
  input logic l2_req_take,
  input logic l2_resp_valid,
  input logic l2_resp_hit,
  input logic l2_resp_bad,
  input logic l2_resp_retry,
  input logic [63:0] l2_resp_word,
  input logic l2_victim_capture,
  input logic [23:0] l2_victim_parent,
  input logic [511:0] l2_victim_line,
  input logic [63:0] l2_victim_parity,
  output logic [1:0] pin_valid,
  output logic [1:0][23:0] pin_parent,
  input logic l2_dirty_any,
  input logic [6:0] l2_dirty_row,
  input logic l2_busy,

  // flush
  input logic flush_start,
  output logic flush_busy,
  input logic wr_drained,
  input logic l1_dirty_any,
  input logic [5:0] l1_dirty_set,
  input logic [1:0] l1_dirty_way,
  input logic l1_busy,
  input logic fe_op_valid,
  input logic fe_idle,

  output logic cnt_lost,

  // clock-gate enables
  input logic l1_wake_trk,
  input logic scrub_wake_trk,
  output logic en_trk,
  output logic trk_active,
  output logic trk_cwt_next
);

  function automatic int index_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int IW = index_bits(DEPTH);

  // pool of the check words of waiting writes
  localparam int POOL = DEPTH;
  localparam int PW = index_bits(POOL);

  // entry states
  localparam logic [3:0] E_LOOKUP = 4'd0;
  localparam logic [3:0] E_LWAIT = 4'd1;
  localparam logic [3:0] E_PMISS = 4'd2;
  localparam logic [3:0] E_PREAD = 4'd3;
  localparam logic [3:0] E_RREAD = 4'd4;
  localparam logic [3:0] E_PRET = 4'd5;
  localparam logic [3:0] E_PVER = 4'd6;
  localparam logic [3:0] E_PCODEC = 4'd7;
  localparam logic [3:0] E_ISSUE = 4'd8;
  localparam logic [3:0] E_RWAIT = 4'd9;
  localparam logic [3:0] E_READY = 4'd10;
  localparam logic [3:0] E_CODEC = 4'd11;

  // writeback states
  localparam logic [3:0] W_QUEUED = 4'd0;
  localparam logic [3:0] W_ENC = 4'd1;
  localparam logic [3:0] W_WRITE = 4'd2;
  localparam logic [3:0] W_UPD = 4'd3;
  localparam logic [3:0] W_UWAIT = 4'd4;
  localparam logic [3:0] W_PMISS = 4'd5;
  localparam logic [3:0] W_PREAD = 4'd6;
  localparam logic [3:0] W_RREAD = 4'd7;
  localparam logic [3:0] W_PRET = 4'd8;
  localparam logic [3:0] W_PVER = 4'd9;
  localparam logic [3:0] W_PCODEC = 4'd10;

  // root writeback states
  localparam logic [1:0] R_ENC = 2'd0;
  localparam logic [1:0] R_WLINE = 2'd1;
  localparam logic [1:0] R_WROOT = 2'd2;

  // codec jobs and their phases
  localparam logic [1:0] J_L2WB = 2'd0;
  localparam logic [1:0] J_WB = 2'd1;
  localparam logic [1:0] J_PF = 2'd2;
  localparam logic [1:0] J_FILL = 2'd3;
  localparam logic [2:0] J_V1 = 3'd0;
  localparam logic [2:0] J_V2 = 3'd1;
  localparam logic [2:0] J_APPLY = 3'd2;
  localparam logic [2:0] J_OFFER = 3'd3;
  localparam logic [2:0] J_FLIGHT = 3'd4;
  localparam logic [2:0] J_MERGE = 3'd5;
  localparam logic [2:0] J_INSTALL = 3'd6;
  localparam logic [2:0] J_IWAIT = 3'd7;

  // metadata command sources
  localparam logic [2:0] MK_CHECK = 3'd0;
  localparam logic [2:0] MK_PARENT = 3'd1;
  localparam logic [2:0] MK_ROOT = 3'd2;
  localparam logic [2:0] MK_WB = 3'd3;
  localparam logic [2:0] MK_RLINE = 3'd4;
  localparam logic [2:0] MK_RROOT = 3'd5;
  localparam logic [2:0] MK_WB_PARENT = 3'd6;
  localparam logic [2:0] MK_WB_ROOT = 3'd7;

  // metadata read tags: {2'b00, entry} check line, {2'b01, entry} parent
  // line, {2'b10, entry} root line, and two for the writeback buffer's head
  localparam logic [1:0] TK_CHECK = 2'b00;
  localparam logic [1:0] TK_PARENT = 2'b01;
  localparam logic [1:0] TK_ROOT = 2'b10;

  // L2 port owners
  localparam logic [1:0] LO_ENTRY = 2'd0;
  localparam logic [1:0] LO_WB = 2'd1;
  localparam logic [1:0] LO_PF = 2'd2;
  localparam logic [1:0] LO_FLUSH = 2'd3;

  // flush states
  localparam logic [2:0] F_IDLE = 3'd0;
  localparam logic [2:0] F_SETTLE = 3'd1;
  localparam logic [2:0] F_L1 = 3'd2;
  localparam logic [2:0] F_L2 = 3'd3;
  localparam logic [2:0] F_DRAIN = 3'd4;

  // A waiting request: a read keeps its ID and table slot, a write the pool
  // entry of its check word in the slot field.
  typedef struct packed {
    logic write;
    logic [2:0] word;
    logic [5:0] id;
    logic [5:0] slot;
  } waiting_t;

  // ---------------------------------------------------------------------
  // State

  // Entries. The line register takes the parent line and its root word
  // (in pword) when L2 misses, then the check line and its parent word.
  logic [DEPTH-1:0] e_valid;
  logic [3:0] e_state [DEPTH];
  logic [26:0] e_line [DEPTH];
  logic [1:0] e_way [DEPTH];
  logic [2:0] e_count [DEPTH];
  waiting_t e_req [DEPTH][4];
  logic [DEPTH-1:0] e_pbad;
  logic [2:0] e_got [DEPTH];
  logic [511:0] e_data [DEPTH];
  logic [63:0] e_pword [DEPTH];

  // check words of waiting writes
  logic [POOL-1:0] p_busy;
  logic [63:0] p_cw [POOL];
  logic [7:0] p_cw_parity [POOL];

  // Writeback buffer, processed in order from its head. The line register
  // takes the head's parent line (and w_par its root word) when the parent
  // update misses in L2.
  logic [1:0] w_valid;
  logic [3:0] w_state [2];
  logic [1:0] w_has_data;
  logic [26:0] w_line [2];
  logic [511:0] w_data [2];
  logic [63:0] w_par [2];
  logic [63:0] w_pword [2];
  logic [2:0] w_got;
  logic wb_head;
  logic [1:0] wb_count;
  logic wb_capture_slot;

  // root writeback of a dirty L2 victim
  logic r_valid;
  logic [1:0] r_state;
  logic [23:0] r_parent;
  logic [511:0] r_data;
  logic [63:0] r_par;
  logic [63:0] r_root;

  // codec job
  logic j_valid;
  logic [1:0] j_kind;
  logic [2:0] j_phase;
  logic [IW-1:0] j_entry;
  logic j_owner_wb;
  logic [2:0] j_step;
  logic j_ue;
  logic j_wrote;

  // operation offered to L1
  logic t_valid;
  logic t_flight;
  logic t_evict;
  logic [5:0] t_set;
  logic [1:0] t_way;
  logic [20:0] t_tag;

  // metadata command
  logic m_valid;
  logic [2:0] m_kind;
  logic [IW-1:0] m_entry;

  // L2 port
  logic l_valid;
  logic l_wait;
  logic [1:0] l_owner;
  logic [IW-1:0] l_entry;

  // flush
  logic flush_req;
  logic [2:0] f_state;
  logic [3:0] f_count;
  logic [1:0] f_gap;
  logic f_inflight;

  // fairness pointer among entries
  logic [IW-1:0] rr;

  // ---------------------------------------------------------------------
  // Helpers

  // first set bit at or after start, else the first set bit
  function automatic logic [IW:0] pick(input logic [DEPTH-1:0] mask, input logic [IW-1:0] start);
    logic found_high;
    logic found_any;
    logic [IW-1:0] high;
    logic [IW-1:0] any;
    found_high = 1'b0;
    found_any = 1'b0;
    high = '0;
    any = '0;
    for (int n = DEPTH - 1; n >= 0; n--) begin
      if (mask[n]) begin
        found_any = 1'b1;
        any = IW'(n);
        if (IW'(n) >= start) begin
          found_high = 1'b1;
          high = IW'(n);
        end
      end
    end
    return {found_any, found_high ? high : any};
  endfunction

  function automatic logic [IW:0] first(input logic [DEPTH-1:0] mask);
    logic found;
    logic [IW-1:0] index;
    found = 1'b0;
    index = '0;
    for (int n = DEPTH - 1; n >= 0; n--) begin
      if (mask[n]) begin
        found = 1'b1;
        index = IW'(n);
      end
    end
    return {found, index};
  endfunction

  // ---------------------------------------------------------------------
  // Lookup of a request at the head, registered for the tag stage. The
  // allocation or attach of the operation two cycles ahead is applied at
  // the end of this same cycle, so the lookup counts it in already.

  logic [DEPTH-1:0] lk_hit_entry;
  logic [DEPTH-1:0] lk_room;
  logic [DEPTH-1:0] lk_same_read;
  logic [DEPTH-1:0] lk_open;
  logic [3:0] lk_set_ways;
  logic [IW:0] lk_free;
  logic [IW:0] lk_match;
  logic lk_pool_free;
  logic [PW-1:0] lk_pool_index;
  logic lk_wb_line;
  logic lk_wb_set;
  logic [DEPTH-1:0] lk_pre_q;
  logic lk_alloc_ok_q;
  logic [3:0] lk_reserved_q;
  logic [IW-1:0] lk_entry_q;
  logic [PW-1:0] lk_pool_q;
  logic [IW-1:0] pend_entry;
  logic [PW-1:0] pend_pool;
  logic pend;
  logic [DEPTH-1:0] pend_onehot;
  logic [POOL-1:0] pend_pool_onehot;

  assign pend = l1_alloc | l1_attach;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pend_onehot[i] = pend & (pend_entry == IW'(i));
    end
    for (int n = 0; n < POOL; n++) begin
      pend_pool_onehot[n] = pend & l1_req.write & (pend_pool == PW'(n));
    end
  end

  always_comb begin
    lk_set_ways = 4'b0000;
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] count;
      count = e_count[i];
      if (pend_onehot[i]) begin
        count = l1_alloc ? 3'd1 : e_count[i] + 3'd1;
      end
      lk_hit_entry[i] = (e_valid[i] & (e_line[i] == lk_line[29:3])) | (pend_onehot[i] & l1_alloc & (l1_req_line == lk_line[29:3]));
      lk_room[i] = count != 3'd4;
      lk_same_read[i] = pend_onehot[i] & !l1_req.write & (l1_req.word == lk_line[2:0]);
      for (int k = 0; k < 4; k++) begin
        if (!(pend_onehot[i] && l1_alloc) && (3'(k) < e_count[i]) && !e_req[i][k].write && (e_req[i][k].word == lk_line[2:0])) begin
          lk_same_read[i] = 1'b1;
        end
      end
      if (e_valid[i] && (e_line[i][5:0] == lk_line[8:3])) begin
        lk_set_ways[e_way[i]] = 1'b1;
      end
    end
    if (l1_alloc && (l1_req_line[5:0] == lk_line[8:3])) begin
      lk_set_ways[l1_alloc_way] = 1'b1;
    end
  end

  assign lk_free = first(~e_valid & ~pend_onehot);

  always_comb begin
    lk_pool_free = 1'b0;
    lk_pool_index = '0;
    for (int n = POOL - 1; n >= 0; n--) begin
      if (!p_busy[n] && !pend_pool_onehot[n]) begin
        lk_pool_free = 1'b1;
        lk_pool_index = PW'(n);
      end
    end
  end

  assign lk_match = first(lk_hit_entry);
  assign lk_wb_line = (w_valid[0] & (w_line[0] == lk_line[29:3])) | (w_valid[1] & (w_line[1] == lk_line[29:3]));
  assign lk_wb_set = (w_valid[0] & (w_line[0][5:0] == lk_line[8:3])) | (w_valid[1] & (w_line[1][5:0] == lk_line[8:3]));

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      lk_pre_q <= '0;
      lk_alloc_ok_q <= 1'b0;
      lk_reserved_q <= 4'b0000;
      lk_entry_q <= '0;
      lk_pool_q <= '0;
      pend_entry <= '0;
      pend_pool <= '0;
    end
    else begin
      pend_entry <= lk_entry_q;
      pend_pool <= lk_pool_q;
      lk_pre_q <= lk_hit_entry & lk_room & ~(lk_same_read & {DEPTH{lk_write}}) & {DEPTH{!lk_write | lk_pool_free}};
      lk_alloc_ok_q <= !lk_match[IW] & lk_free[IW] & !lk_wb_line & !lk_wb_set & (!lk_write | lk_pool_free);
      lk_reserved_q <= lk_set_ways;
      lk_entry_q <= lk_match[IW] ? lk_match[IW-1:0] : lk_free[IW-1:0];
      lk_pool_q <= lk_pool_index;
    end
  end

  // An entry takes attaches until its codec job starts; the job reads the
  // waiting requests two cycles later, after the last attach has landed.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lk_open[i] = e_valid[i] & (e_state[i] != E_CODEC);
    end
  end

  assign lk_attach_ok = |(lk_pre_q & lk_open);
  assign lk_alloc_ok = lk_alloc_ok_q;
  assign lk_reserved = lk_reserved_q;

  // ---------------------------------------------------------------------
  // Entry wishes

  logic [DEPTH-1:0] want_lookup;
  logic [DEPTH-1:0] want_command;
  logic [DEPTH-1:0] want_verify;
  logic [DEPTH-1:0] want_codec;
  logic [DEPTH-1:0] fetching;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      want_lookup[i] = e_valid[i] & (e_state[i] == E_LOOKUP);
      want_command[i] = e_valid[i] & ((e_state[i] == E_PREAD) | (e_state[i] == E_RREAD) | (e_state[i] == E_ISSUE));
      want_verify[i] = e_valid[i] & (e_state[i] == E_PVER);
      want_codec[i] = e_valid[i] & (e_state[i] == E_READY);
      fetching[i] = e_valid[i] & (e_state[i] >= E_PREAD) & (e_state[i] <= E_PCODEC);
    end
  end

  logic wb_head_valid;
  logic [3:0] wb_head_state;
  logic [26:0] wb_head_line;
  logic wb_fetching;

  assign wb_head_valid = w_valid[wb_head];
  assign wb_head_state = w_state[wb_head];
  assign wb_head_line = w_line[wb_head];
  assign wb_fetching = wb_head_valid & (wb_head_state >= W_PREAD) & (wb_head_state <= W_PCODEC);

  // ---------------------------------------------------------------------
  // L2 port: writeback update, parent install, flush, then lookups

  logic f_l2_want;
  logic [IW:0] lookup_pick;
  logic l_choose;
  logic [1:0] l_choose_owner;
  logic install_want;

  assign lookup_pick = pick(want_lookup, rr);
  assign install_want = j_valid & (j_kind == J_PF) & (j_phase == J_INSTALL);

  always_comb begin
    l_choose = 1'b0;
    l_choose_owner = LO_ENTRY;
    if (!l_valid && !l_wait) begin
      if (wb_head_valid && (wb_head_state == W_UPD)) begin
        l_choose = 1'b1;
        l_choose_owner = LO_WB;
      end
      else if (install_want) begin
        l_choose = 1'b1;
        l_choose_owner = LO_PF;
      end
      else if (f_l2_want) begin
        l_choose = 1'b1;
        l_choose_owner = LO_FLUSH;
      end
      else if (lookup_pick[IW]) begin
        l_choose = 1'b1;
        l_choose_owner = LO_ENTRY;
      end
    end
  end

  logic l_resp_entry;
  logic l_resp_wb;
  logic l_resp_pf;
  logic l_resp_flush;

  assign l_resp_entry = l2_resp_valid & (l_owner == LO_ENTRY);
  assign l_resp_wb = l2_resp_valid & (l_owner == LO_WB);
  assign l_resp_pf = l2_resp_valid & (l_owner == LO_PF);
  assign l_resp_flush = l2_resp_valid & (l_owner == LO_FLUSH);

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      l_valid <= 1'b0;
      l_wait <= 1'b0;
      l_owner <= LO_ENTRY;
      l_entry <= '0;
    end
    else begin
      if (l_choose) begin
        l_valid <= 1'b1;
        l_owner <= l_choose_owner;
        l_entry <= lookup_pick[IW-1:0];
      end
      else if (l_valid && l2_req_take) begin
        l_valid <= 1'b0;
        l_wait <= 1'b1;
      end
      else if (l2_resp_valid) begin
        l_wait <= 1'b0;
      end
    end
  end

  // the parent line being installed
  logic [23:0] job_parent;

  assign job_parent = j_owner_wb ? wb_head_line[26:3] : e_line[j_entry][26:3];

  always_ff @(posedge gclk_trk) begin
    if (l_choose) begin
      case (l_choose_owner)
        LO_WB: begin
          l2_req_op <= L2_UPDATE;
          l2_req_parent <= wb_head_line[26:3];
          l2_req_word <= wb_head_line[2:0];
        end
        LO_PF: begin
          l2_req_op <= L2_INSTALL;
          l2_req_parent <= job_parent;
        end
        LO_FLUSH: begin
          l2_req_op <= L2_FLUSH;
          l2_req_row <= l2_dirty_row;
        end
        default: begin
          l2_req_op <= L2_LOOKUP;
          l2_req_parent <= e_line[lookup_pick[IW-1:0]][26:3];
          l2_req_word <= e_line[lookup_pick[IW-1:0]][2:0];
        end
      endcase
    end
  end

  assign l2_req_valid = l_valid;
  assign l2_req_word_data = w_pword[wb_head];
  assign l2_install_line = codec_image_line;
  assign l2_install_dirty = j_owner_wb;

  // pinned parents: every writeback still owes its parent an update
  assign pin_valid = w_valid;
  assign pin_parent[0] = w_line[0][26:3];
  assign pin_parent[1] = w_line[1][26:3];

  // ---------------------------------------------------------------------
  // Metadata commands: root writeback, the writeback buffer's head, then
  // the entries' reads. One command at a time, so that a source is never
  // picked twice.

  logic [IW:0] command_pick;
  logic m_choose;
  logic [2:0] m_choose_kind;
  logic m_taken;
  logic [3:0] command_state;

  assign command_pick = pick(want_command, rr);
  assign command_state = e_state[command_pick[IW-1:0]];
  assign m_taken = m_valid & mcmd_ready;

  always_comb begin
    m_choose = 1'b0;
    m_choose_kind = MK_CHECK;
    if (!m_valid) begin
      if (r_valid && (r_state == R_WLINE)) begin
        m_choose = 1'b1;
        m_choose_kind = MK_RLINE;
      end
      else if (r_valid && (r_state == R_WROOT)) begin
        m_choose = 1'b1;
        m_choose_kind = MK_RROOT;
      end
      else if (wb_head_valid && (wb_head_state == W_WRITE)) begin
        m_choose = 1'b1;
        m_choose_kind = MK_WB;
      end
      else if (wb_head_valid && (wb_head_state == W_PREAD)) begin
        m_choose = 1'b1;
        m_choose_kind = MK_WB_PARENT;
      end
      else if (wb_head_valid && (wb_head_state == W_RREAD)) begin
        m_choose = 1'b1;
        m_choose_kind = MK_WB_ROOT;
      end
      else if (command_pick[IW]) begin
        m_choose = 1'b1;
        if (command_state == E_PREAD) begin
          m_choose_kind = MK_PARENT;
        end
        else if (command_state == E_RREAD) begin
          m_choose_kind = MK_ROOT;
        end
        else begin
          m_choose_kind = MK_CHECK;
        end
      end
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      m_valid <= 1'b0;
      m_kind <= MK_CHECK;
      m_entry <= '0;
    end
    else begin
      if (m_choose) begin
        m_valid <= 1'b1;
        m_kind <= m_choose_kind;
        m_entry <= command_pick[IW-1:0];
      end
      else if (m_taken) begin
        m_valid <= 1'b0;
      end
    end
  end

  logic [26:0] command_line;

  assign command_line = e_line[command_pick[IW-1:0]];

  // Every metadata line lies in the top eighth of the address space, so only
  // its offset in that region is held.
  logic [26:0] mcmd_offset;

  assign mcmd_line = {3'b111, mcmd_offset};

  always_ff @(posedge gclk_trk) begin
    if (m_choose) begin
      mcmd_write <= 1'b0;
      mcmd_tag <= TAG_WRITE;
      mcmd_mask <= '1;
      case (m_choose_kind)
        MK_RLINE: begin
          mcmd_write <= 1'b1;
          mcmd_offset <= 27'(PARENT_LINE_BASE + {6'd0, r_parent});
        end
        MK_RROOT: begin
          mcmd_write <= 1'b1;
          mcmd_offset <= 27'(ROOT_LINE_BASE + {9'd0, r_parent[23:3]});
          mcmd_mask <= 64'hFF << {r_parent[2:0], 3'b000};
        end
        MK_WB: begin
          mcmd_write <= 1'b1;
          mcmd_offset <= 27'(CHECK_LINE_BASE + {3'd0, wb_head_line});
        end
        MK_WB_PARENT: begin
          mcmd_offset <= 27'(PARENT_LINE_BASE + {6'd0, wb_head_line[26:3]});
          mcmd_tag <= TAG_PARENT;
        end
        MK_WB_ROOT: begin
          mcmd_offset <= 27'(ROOT_LINE_BASE + {9'd0, wb_head_line[26:6]});
          mcmd_tag <= TAG_ROOT;
        end
        MK_PARENT: begin
          mcmd_offset <= 27'(PARENT_LINE_BASE + {6'd0, command_line[26:3]});
          mcmd_tag <= {TK_PARENT, 4'(command_pick[IW-1:0])};
        end
        MK_ROOT: begin
          mcmd_offset <= 27'(ROOT_LINE_BASE + {9'd0, command_line[26:6]});
          mcmd_tag <= {TK_ROOT, 4'(command_pick[IW-1:0])};
        end
        default: begin
          mcmd_offset <= 27'(CHECK_LINE_BASE + {3'd0, command_line});
          mcmd_tag <= {TK_CHECK, 4'(command_pick[IW-1:0])};
        end
      endcase
    end
  end

  assign mcmd_valid = m_valid;

  // the root word sits in every word of the line and the mask picks one
  always_comb begin
    case (m_kind)
      MK_WB: mcmd_data = w_data[wb_head];
      MK_RROOT: mcmd_data = {8{r_root}};
      default: mcmd_data = r_data;
    endcase
  end

  // ---------------------------------------------------------------------
  // Return beats, by tag

  logic [IW-1:0] return_entry;
  logic return_mine;
  logic return_check;
  logic return_parent;
  logic return_root;
  logic return_wb_parent;
  logic return_wb_root;

  assign return_entry = mret_tag[IW-1:0];
  assign return_mine = mret_valid & ((mret_tag[3:0] >> IW) == 4'd0) & (int'(return_entry) < DEPTH) & e_valid[return_entry];
  assign return_check = return_mine & (mret_tag[5:4] == TK_CHECK) & (e_state[return_entry] == E_RWAIT);
  // A parent line can come back before the entry's root-line read is taken,
  // so its beats are kept from the moment its own read is taken.
  assign return_parent = return_mine & (mret_tag[5:4] == TK_PARENT)
                       & ((e_state[return_entry] == E_RREAD) | (e_state[return_entry] == E_PRET));
  assign return_root = return_mine & (mret_tag[5:4] == TK_ROOT) & (e_state[return_entry] == E_PRET);
  assign return_wb_parent = mret_valid & (mret_tag == TAG_PARENT) & wb_head_valid
                          & ((wb_head_state == W_RREAD) | (wb_head_state == W_PRET));
  assign return_wb_root = mret_valid & (mret_tag == TAG_ROOT) & wb_head_valid & (wb_head_state == W_PRET);

  // ---------------------------------------------------------------------
  // Codec jobs: root writeback, writeback encode, parent verify and
  // install, then fills. A parent job holds the image from its verify to
  // the end of its install, and starts only while the root writeback is
  // free, so that a dirty L2 victim always has a place.

  logic [IW:0] codec_pick;
  logic [IW:0] verify_pick;
  logic j_choose;
  logic [1:0] j_choose_kind;
  logic j_choose_wb;
  logic [IW-1:0] j_choose_entry;
  logic evict_busy;
  logic j_v2;
  // J_V1 lasts two cycles: the codec registers the source line, then its
  // check bytes
  logic j_settled;
  logic j_end;
  logic fill_job;
  logic pf_job;
  logic pf_done;

  assign codec_pick = pick(want_codec, rr);
  assign verify_pick = first(want_verify);
  assign evict_busy = (t_valid | t_flight) & t_evict;
  assign fill_job = j_valid & (j_kind == J_FILL);
  assign pf_job = j_valid & (j_kind == J_PF);

  always_comb begin
    j_choose = 1'b0;
    j_choose_kind = J_FILL;
    j_choose_wb = 1'b0;
    j_choose_entry = codec_pick[IW-1:0];
    if (!j_valid) begin
      if (r_valid && (r_state == R_ENC)) begin
        j_choose = 1'b1;
        j_choose_kind = J_L2WB;
      end
      else if (wb_head_valid && (wb_head_state == W_ENC)) begin
        j_choose = 1'b1;
        j_choose_kind = J_WB;
        j_choose_wb = 1'b1;
      end
      else if (wb_head_valid && (wb_head_state == W_PVER) && !r_valid) begin
        j_choose = 1'b1;
        j_choose_kind = J_PF;
        j_choose_wb = 1'b1;
      end
      else if (verify_pick[IW] && !r_valid) begin
        j_choose = 1'b1;
        j_choose_kind = J_PF;
        j_choose_entry = verify_pick[IW-1:0];
      end
      else if (codec_pick[IW] && (wb_count != 2'd2) && !evict_busy) begin
        j_choose = 1'b1;
        j_choose_kind = J_FILL;
      end
    end
  end

  assign j_v2 = j_valid & (j_phase == J_V2);

  // applying the waiting requests of a fill, one a cycle
  waiting_t apply_req;
  logic [PW-1:0] apply_pool;
  logic apply_active;
  logic apply_done;
  logic apply_read;
  logic apply_write;
  logic apply_step;

  // The request to apply is read a cycle ahead.
  waiting_t next_req;
  logic [1:0] next_step;
  logic [63:0] apply_cw;
  logic [7:0] apply_cw_parity;

  assign next_step = (j_phase == J_V2) ? 2'd0 : (apply_step ? j_step[1:0] + 2'd1 : j_step[1:0]);
  assign next_req = e_req[j_entry][next_step];

  always_ff @(posedge gclk_trk) begin
    apply_req <= next_req;
  end

  assign apply_pool = apply_req.slot[PW-1:0];
  assign apply_cw = p_cw[apply_pool];
  assign apply_cw_parity = p_cw_parity[apply_pool];
  assign apply_active = fill_job & (j_phase == J_APPLY);
  assign apply_done = apply_active & (j_step == e_count[j_entry]);
  assign apply_read = apply_active & !apply_done & !apply_req.write & dcmd_credit;
  assign apply_write = apply_active & !apply_done & apply_req.write;
  assign apply_step = apply_read | apply_write;

  // a parent job ends after its install, or at once if the line is bad
  assign pf_done = (pf_job & j_v2 & codec_result_ue) | (pf_job & (j_phase == J_IWAIT) & l_resp_pf & !l2_resp_retry);
  assign j_end = (j_v2 & ((j_kind == J_L2WB) | (j_kind == J_WB))) | pf_done | (apply_done & j_ue) | (fill_job & (j_phase == J_FLIGHT) & l1_op_done);

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      j_valid <= 1'b0;
      j_kind <= J_FILL;
      j_phase <= J_V1;
      j_entry <= '0;
      j_owner_wb <= 1'b0;
      j_step <= 3'd0;
      j_ue <= 1'b0;
      j_wrote <= 1'b0;
      j_settled <= 1'b0;
    end
    else begin
      if (j_choose) begin
        j_valid <= 1'b1;
        j_kind <= j_choose_kind;
        j_phase <= J_V1;
        j_settled <= 1'b0;
        j_entry <= j_choose_entry;
        j_owner_wb <= j_choose_wb;
      end
      else if (j_end) begin
        j_valid <= 1'b0;
      end
      else if (j_valid) begin
        case (j_phase)
          J_V1: begin
            if (j_settled) begin
              j_phase <= J_V2;
            end
            j_settled <= 1'b1;
          end
          J_V2: begin
            if (j_kind == J_PF) begin
              j_phase <= j_owner_wb ? J_MERGE : J_INSTALL;
            end
            else begin
              j_phase <= J_APPLY;
            end
            j_step <= 3'd0;
            j_ue <= codec_result_ue;
            j_wrote <= 1'b0;
          end
          J_APPLY: begin
            if (apply_done) begin
              j_phase <= J_OFFER;
            end
            if (apply_step) begin
              j_step <= j_step + 3'd1;
            end
            if (apply_write && !j_ue) begin
              j_wrote <= 1'b1;
            end
          end
          J_OFFER: begin
            if (l1_op_take) begin
              j_phase <= J_FLIGHT;
            end
          end
          J_FLIGHT: begin
            if (l1_op_retry) begin
              j_phase <= J_OFFER;
            end
          end
          J_MERGE: begin
            j_phase <= J_INSTALL;
          end
          J_INSTALL: begin
            if (l_choose && (l_choose_owner == LO_PF)) begin
              j_phase <= J_IWAIT;
            end
          end
          default: begin
            if (l_resp_pf && l2_resp_retry) begin
              j_phase <= J_INSTALL;
            end
          end
        endcase
      end
    end
  end

  // Codec source, an AND-OR of the line registers under a one-hot select
  // registered with the job, so that no decode sits before the check-byte
  // trees. The select is kept once for each 64-bit word, because a single
  // copy driving all 576 bits took 300 ps of buffering ahead of the trees.
  logic [DEPTH-1:0] src_entry [8];
  logic [1:0] src_wb [8];
  logic [7:0] src_root;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      for (int k = 0; k < 8; k++) begin
        src_entry[k] <= '0;
        src_wb[k] <= 2'b00;
      end
      src_root <= 8'h00;
    end
    else if (j_choose) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < DEPTH; i++) begin
          src_entry[k][i] <= !j_choose_wb & ((j_choose_kind == J_FILL) | (j_choose_kind == J_PF)) & (j_choose_entry == IW'(i));
        end
        src_wb[k][0] <= j_choose_wb & !wb_head;
        src_wb[k][1] <= j_choose_wb & wb_head;
        src_root[k] <= j_choose_kind == J_L2WB;
      end
    end
  end

  // The check word is a fill's parent word, a parent line's root word, or
  // nothing for an encode; the parity goes with the lines that are encoded.
  always_comb begin
    codec_src_line = '0;
    codec_src_parity = '0;
    codec_src_check = 64'h0;
    codec_force_ue = 1'b0;
    for (int k = 0; k < 8; k++) begin
      codec_src_line[64*k +: 64] = {64{src_root[k]}} & r_data[64*k +: 64];
      codec_src_parity[8*k +: 8] = {8{src_root[k]}} & r_par[8*k +: 8];
      for (int n = 0; n < 2; n++) begin
        codec_src_line[64*k +: 64] = codec_src_line[64*k +: 64] | ({64{src_wb[k][n]}} & w_data[n][64*k +: 64]);
        codec_src_parity[8*k +: 8] = codec_src_parity[8*k +: 8] | ({8{src_wb[k][n]}} & w_par[n][8*k +: 8]);
        codec_src_check[8*k +: 8] = codec_src_check[8*k +: 8] | ({8{src_wb[k][n]}} & w_par[n][8*k +: 8]);
      end
      for (int i = 0; i < DEPTH; i++) begin
        codec_src_line[64*k +: 64] = codec_src_line[64*k +: 64] | ({64{src_entry[k][i]}} & e_data[i][64*k +: 64]);
        codec_src_check[8*k +: 8] = codec_src_check[8*k +: 8] | ({8{src_entry[k][i]}} & e_pword[i][8*k +: 8]);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      codec_force_ue = codec_force_ue | (src_entry[0][i] & e_pbad[i] & (j_kind == J_FILL));
    end
  end

  always_comb begin
    case (j_kind)
      J_L2WB: codec_mode = 2'd2;
      J_WB: codec_mode = 2'd2;
      J_PF: codec_mode = 2'd1;
      default: codec_mode = 2'd0;
    endcase
  end

  // A writeback's new parent word is merged into the verified parent line
  // in the step after V2.
  logic pf_merge;

  assign pf_merge = pf_job & (j_phase == J_MERGE);

  assign codec_start = j_valid & (j_phase == J_V1) & !j_settled;
  assign codec_image_load = j_v2 & ((j_kind == J_FILL) | ((j_kind == J_PF) & !codec_result_ue));
  assign codec_merge_valid = (apply_write & !j_ue) | pf_merge;
  assign codec_merge_word = pf_merge ? wb_head_line[2:0] : apply_req.word;
  assign codec_merge_cw = pf_merge ? w_pword[wb_head] : apply_cw;
  assign codec_merge_cw_parity = pf_merge ? parity64(w_pword[wb_head]) : apply_cw_parity;

  // table write, then the command, of each applied read
  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      cwt_fill_valid <= 1'b0;
      trk_dcmd_push <= 1'b0;
    end
    else begin
      cwt_fill_valid <= apply_read;
      trk_dcmd_push <= apply_read;
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (apply_read) begin
      cwt_fill_slot <= apply_req.slot;
      cwt_fill_cw <= j_ue ? 64'h0 : codec_image_line[64*apply_req.word +: 64];
      cwt_fill_status <= j_ue ? STATUS_UNCORRECTABLE : STATUS_OK;
      trk_dcmd_line <= {e_line[j_entry], apply_req.word};
      trk_dcmd_id <= apply_req.id;
    end
  end

  assign trk_cwt_next = apply_read;

  // ---------------------------------------------------------------------
  // Operation offered to L1: a fill, or an eviction of the flush walk

  logic f_offer;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      t_valid <= 1'b0;
      t_flight <= 1'b0;
      t_evict <= 1'b0;
      t_set <= 6'd0;
      t_way <= 2'd0;
    end
    else begin
      if (apply_done && !j_ue) begin
        t_valid <= 1'b1;
        t_evict <= 1'b0;
        t_set <= e_line[j_entry][5:0];
        t_way <= e_way[j_entry];
      end
      else if (f_offer) begin
        t_valid <= 1'b1;
        t_evict <= 1'b1;
        t_set <= l1_dirty_set;
        t_way <= l1_dirty_way;
      end
      else if (l1_op_take) begin
        t_valid <= 1'b0;
        t_flight <= 1'b1;
      end
      else if (l1_op_retry) begin
        t_valid <= 1'b1;
        t_flight <= 1'b0;
      end
      else if (l1_op_done) begin
        t_flight <= 1'b0;
      end
    end
  end

  assign trk_op_valid = t_valid;
  assign trk_op_evict = t_evict;
  always_ff @(posedge gclk_trk) begin
    if (apply_done) begin
      t_tag <= e_line[j_entry][26:6];
    end
  end

  assign trk_op_set = t_set;
  assign trk_op_way = t_way;
  assign trk_op_tag = t_tag;
  assign trk_op_dirty = j_wrote;

  // ---------------------------------------------------------------------
  // Parent fetch starts. One fetch runs for each parent line: a candidate
  // is chosen a cycle ahead and starts when no entry, no writeback and no
  // root writeback is busy with its parent, so that its reads also follow
  // any pending writes of that parent at the scheduler.

  logic [DEPTH-1:0] want_fetch;
  logic [IW:0] fetch_pick;
  logic cand_valid;
  logic cand_wb;
  logic [IW-1:0] cand_owner;
  logic [23:0] cand_parent;
  logic cand_waiting;
  logic cand_clash;
  logic fetch_start;
  logic fetch_start_wb;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      want_fetch[i] = e_valid[i] & (e_state[i] == E_PMISS);
    end
  end

  assign fetch_pick = pick(want_fetch, rr);

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      cand_valid <= 1'b0;
      cand_wb <= 1'b0;
    end
    else begin
      cand_valid <= (wb_head_valid & (wb_head_state == W_PMISS)) | fetch_pick[IW];
      cand_wb <= wb_head_valid & (wb_head_state == W_PMISS);
    end
  end

  always_ff @(posedge gclk_trk) begin
    cand_owner <= fetch_pick[IW-1:0];
    cand_parent <= (wb_head_valid & (wb_head_state == W_PMISS)) ? wb_head_line[26:3] : e_line[fetch_pick[IW-1:0]][26:3];
  end

  always_comb begin
    cand_clash = (wb_fetching & (wb_head_line[26:3] == cand_parent)) | (r_valid & (r_parent == cand_parent));
    for (int i = 0; i < DEPTH; i++) begin
      if (fetching[i] && (e_line[i][26:3] == cand_parent)) begin
        cand_clash = 1'b1;
      end
    end
  end

  assign cand_waiting = cand_wb ? (wb_head_valid & (wb_head_state == W_PMISS)) : (e_valid[cand_owner] & (e_state[cand_owner] == E_PMISS));
  assign fetch_start = cand_valid & cand_waiting & !cand_clash;
  assign fetch_start_wb = fetch_start & cand_wb;

  // ---------------------------------------------------------------------
  // Entries

  logic fill_end;
  logic pf_done_entry;
  logic pf_done_wb;

  assign fill_end = j_end & (j_kind == J_FILL);
  assign pf_done_entry = pf_done & !j_owner_wb;
  assign pf_done_wb = pf_done & j_owner_wb;

  // request as stored in an entry
  waiting_t stored_req;

  assign stored_req.write = l1_req.write;
  assign stored_req.word = l1_req.word;
  assign stored_req.id = l1_req.id;
  assign stored_req.slot = l1_req.write ? 6'(pend_pool) : l1_req.slot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic alloc_here;
    logic attach_here;
    logic return_here;
    logic parent_here;
    logic root_here;
    logic job_here;

    assign alloc_here = l1_alloc & (pend_entry == IW'(i));
    assign attach_here = l1_attach & (pend_entry == IW'(i));
    assign return_here = return_check & (return_entry == IW'(i));
    assign parent_here = return_parent & (return_entry == IW'(i));
    assign root_here = return_root & (return_entry == IW'(i));
    assign job_here = !j_owner_wb & (j_entry == IW'(i));

    always_ff @(posedge gclk_trk) begin
      if (rst_clk) begin
        e_valid[i] <= 1'b0;
        e_state[i] <= E_LOOKUP;
        e_count[i] <= 3'd0;
        e_pbad[i] <= 1'b0;
        e_got[i] <= 3'b000;
      end
      else if (alloc_here) begin
        e_valid[i] <= 1'b1;
        e_state[i] <= E_LOOKUP;
        e_count[i] <= 3'd1;
        e_pbad[i] <= 1'b0;
      end
      else if (e_valid[i]) begin
        if (attach_here) begin
          e_count[i] <= e_count[i] + 3'd1;
        end
        case (e_state[i])
          E_LOOKUP: begin
            if (l_choose && (l_choose_owner == LO_ENTRY) && (lookup_pick[IW-1:0] == IW'(i))) begin
              e_state[i] <= E_LWAIT;
            end
          end
          E_LWAIT: begin
            if (l_resp_entry && (l_entry == IW'(i))) begin
              if (l2_resp_hit && l2_resp_bad) begin
                e_pbad[i] <= 1'b1;
                e_state[i] <= E_READY;
              end
              else if (l2_resp_hit) begin
                e_state[i] <= E_ISSUE;
              end
              else begin
                e_state[i] <= E_PMISS;
              end
            end
          end
          E_PMISS: begin
            // Any finished install may have brought the parent in.
            if (pf_done) begin
              e_state[i] <= E_LOOKUP;
            end
            else if (fetch_start && !cand_wb && (cand_owner == IW'(i))) begin
              e_state[i] <= E_PREAD;
              e_got[i] <= 3'b000;
            end
          end
          E_PREAD: begin
            if (m_taken && (m_kind == MK_PARENT) && (m_entry == IW'(i))) begin
              e_state[i] <= E_RREAD;
            end
          end
          E_RREAD: begin
            if (parent_here) begin
              e_got[i][{1'b0, mret_last}] <= 1'b1;
            end
            if (m_taken && (m_kind == MK_ROOT) && (m_entry == IW'(i))) begin
              e_state[i] <= E_PRET;
            end
          end
          E_PRET: begin
            if (parent_here) begin
              e_got[i][{1'b0, mret_last}] <= 1'b1;
            end
            if (root_here && mret_last) begin
              e_got[i][2] <= 1'b1;
            end
            if (e_got[i] == 3'b111) begin
              e_state[i] <= E_PVER;
            end
          end
          E_PVER: begin
            if (j_choose && (j_choose_kind == J_PF) && !j_choose_wb && (j_choose_entry == IW'(i))) begin
              e_state[i] <= E_PCODEC;
            end
          end
          E_PCODEC: begin
            // After the install the lookup runs again and now hits.
            if (pf_done_entry && job_here) begin
              if (j_v2 && codec_result_ue) begin
                e_pbad[i] <= 1'b1;
                e_state[i] <= E_READY;
              end
              else begin
                e_state[i] <= E_LOOKUP;
              end
            end
          end
          E_ISSUE: begin
            if (m_taken && (m_kind == MK_CHECK) && (m_entry == IW'(i))) begin
              e_state[i] <= E_RWAIT;
            end
          end
          E_RWAIT: begin
            if (return_here && mret_last) begin
              e_state[i] <= E_READY;
            end
          end
          E_READY: begin
            if (j_choose && (j_choose_kind == J_FILL) && (j_choose_entry == IW'(i))) begin
              e_state[i] <= E_CODEC;
            end
          end
          default: begin
            if (fill_end && job_here) begin
              e_valid[i] <= 1'b0;
            end
          end
        endcase
      end
    end

    always_ff @(posedge gclk_trk) begin
      if (alloc_here) begin
        e_line[i] <= l1_req_line;
        e_way[i] <= l1_alloc_way;
        e_req[i][0] <= stored_req;
      end
      if (attach_here) begin
        e_req[i][e_count[i][1:0]] <= stored_req;
      end
      if (return_here || parent_here) begin
        if (mret_last) begin
          e_data[i][511:256] <= mret_data;
        end
        else begin
          e_data[i][255:0] <= mret_data;
        end
      end
      if (l_resp_entry && l2_resp_hit && (l_entry == IW'(i))) begin
        e_pword[i] <= l2_resp_word;
      end
      else if (root_here && (mret_last == e_line[i][5])) begin
        e_pword[i] <= mret_data[64*e_line[i][4:3] +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pool of waiting writes

  logic l1_write_store;

  assign l1_write_store = (l1_alloc | l1_attach) & l1_req.write;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      p_busy <= '0;
    end
    else begin
      if (l1_write_store) begin
        p_busy[pend_pool] <= 1'b1;
      end
      if (apply_write) begin
        p_busy[apply_pool] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (l1_write_store) begin
      p_cw[pend_pool] <= l1_req.cw;
      p_cw_parity[pend_pool] <= l1_req.cw_parity;
    end
  end

  // ---------------------------------------------------------------------
  // Writeback buffer

  logic wb_alloc;
  logic wb_alloc_slot;
  logic wb_pop;

  assign wb_alloc = l1_op_commit & l1_op_victim;
  assign wb_alloc_slot = wb_head ^ wb_count[0];
  assign wb_pop = (l_resp_wb & l2_resp_hit) | pf_done_wb;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      w_valid <= 2'b00;
      w_has_data <= 2'b00;
      w_state[0] <= W_QUEUED;
      w_state[1] <= W_QUEUED;
      w_got <= 3'b000;
      wb_head <= 1'b0;
      wb_count <= 2'd0;
      wb_capture_slot <= 1'b0;
    end
    else begin
      // head progress
      if (wb_head_valid) begin
        case (wb_head_state)
          W_QUEUED: begin
            if (w_has_data[wb_head]) begin
              w_state[wb_head] <= W_ENC;
            end
          end
          W_ENC: begin
            if (j_v2 && (j_kind == J_WB)) begin
              w_state[wb_head] <= W_WRITE;
            end
          end
          W_WRITE: begin
            if (m_taken && (m_kind == MK_WB)) begin
              w_state[wb_head] <= W_UPD;
            end
          end
          W_UPD: begin
            if (l_choose && (l_choose_owner == LO_WB)) begin
              w_state[wb_head] <= W_UWAIT;
            end
          end
          W_UWAIT: begin
            if (l_resp_wb && !l2_resp_hit) begin
              w_state[wb_head] <= W_PMISS;
            end
          end
          W_PMISS: begin
            if (pf_done) begin
              w_state[wb_head] <= W_UPD;
            end
            else if (fetch_start_wb) begin
              w_state[wb_head] <= W_PREAD;
              w_got <= 3'b000;
            end
          end
          W_PREAD: begin
            if (m_taken && (m_kind == MK_WB_PARENT)) begin
              w_state[wb_head] <= W_RREAD;
            end
          end
          W_RREAD: begin
            if (return_wb_parent) begin
              w_got[{1'b0, mret_last}] <= 1'b1;
            end
            if (m_taken && (m_kind == MK_WB_ROOT)) begin
              w_state[wb_head] <= W_PRET;
            end
          end
          W_PRET: begin
            if (return_wb_parent) begin
              w_got[{1'b0, mret_last}] <= 1'b1;
            end
            if (return_wb_root && mret_last) begin
              w_got[2] <= 1'b1;
            end
            if (w_got == 3'b111) begin
              w_state[wb_head] <= W_PVER;
            end
          end
          W_PVER: begin
            if (j_choose && (j_choose_kind == J_PF) && j_choose_wb) begin
              w_state[wb_head] <= W_PCODEC;
            end
          end
          default: begin
          end
        endcase
      end
      if (wb_pop) begin
        w_valid[wb_head] <= 1'b0;
        w_has_data[wb_head] <= 1'b0;
        wb_head <= !wb_head;
      end
      // a victim chosen in the tag stage, its row two cycles later
      if (wb_alloc) begin
        w_valid[wb_alloc_slot] <= 1'b1;
        w_has_data[wb_alloc_slot] <= 1'b0;
        w_state[wb_alloc_slot] <= W_QUEUED;
        wb_capture_slot <= wb_alloc_slot;
      end
      if (l1_wb_capture) begin
        w_has_data[wb_capture_slot] <= 1'b1;
      end
      wb_count <= wb_count + 2'(wb_alloc) - 2'(wb_pop);
    end
  end

  // The head's line register holds the victim until its check-line write
  // is taken, and then, if L2 misses, the parent line for the update.
  always_ff @(posedge gclk_trk) begin
    if (wb_alloc) begin
      w_line[wb_alloc_slot] <= l1_op_victim_line;
    end
    // A capture goes to a slot that is not fetching, so the two never meet
    // in one slot.
    for (int n = 0; n < 2; n++) begin
      if (l1_wb_capture && (wb_capture_slot == 1'(n))) begin
        w_data[n] <= l1_wb_line;
        w_par[n] <= l1_wb_parity;
      end
      else if (wb_head == 1'(n)) begin
        if (return_wb_parent) begin
          if (mret_last) begin
            w_data[n][511:256] <= mret_data;
          end
          else begin
            w_data[n][255:0] <= mret_data;
          end
        end
        if (return_wb_root && (mret_last == wb_head_line[5])) begin
          w_par[n] <= mret_data[64*wb_head_line[4:3] +: 64];
        end
      end
    end
    if (j_v2 && (j_kind == J_WB)) begin
      w_pword[wb_head] <= codec_result_check;
    end
  end

  // ---------------------------------------------------------------------
  // Root writeback of a dirty L2 victim

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      r_valid <= 1'b0;
      r_state <= R_ENC;
    end
    else begin
      if (l2_victim_capture) begin
        r_valid <= 1'b1;
        r_state <= R_ENC;
      end
      else if (r_valid) begin
        case (r_state)
          R_ENC: begin
            if (j_v2 && (j_kind == J_L2WB)) begin
              r_state <= R_WLINE;
            end
          end
          R_WLINE: begin
            if (m_taken && (m_kind == MK_RLINE)) begin
              r_state <= R_WROOT;
            end
          end
          default: begin
            if (m_taken && (m_kind == MK_RROOT)) begin
              r_valid <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (l2_victim_capture) begin
      r_parent <= l2_victim_parent;
      r_data <= l2_victim_line;
      r_par <= l2_victim_parity;
    end
    if (j_v2 && (j_kind == J_L2WB)) begin
      r_root <= codec_result_check;
    end
  end

  // ---------------------------------------------------------------------
  // Flush walk: wait until every request taken has finished, write back
  // dirty L1 lines, then dirty L2 lines, then wait for the scheduler to
  // drain.

  logic idle_all;
  logic f_done_l1;
  logic f_done_l2;

  assign idle_all = !(|e_valid) & (wb_count == 2'd0) & !j_valid & !r_valid & !t_valid & !t_flight & !l1_busy & !fe_op_valid & fe_idle & !l_valid & !l_wait & !l2_busy & !m_valid;
  assign f_offer = (f_state == F_L1) & !f_inflight & (f_gap == 2'd0) & l1_dirty_any & !fill_job & !t_valid & !t_flight & (wb_count != 2'd2);
  assign f_l2_want = (f_state == F_L2) & !f_inflight & (f_gap == 2'd0) & l2_dirty_any & !r_valid & !j_valid;
  assign f_done_l1 = t_evict & (l1_op_done | (t_flight & l1_op_retry));
  assign f_done_l2 = l_resp_flush;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      flush_req <= 1'b0;
    end
    else begin
      flush_req <= (flush_start & !flush_busy) | (flush_req & (f_state == F_IDLE));
    end
  end

  assign flush_busy = flush_req | (f_state != F_IDLE);

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      f_state <= F_IDLE;
      f_count <= 4'd0;
      f_gap <= 2'd0;
      f_inflight <= 1'b0;
    end
    else begin
      if (f_done_l1 || f_done_l2) begin
        f_gap <= 2'd3;
      end
      else if (f_gap != 2'd0) begin
        f_gap <= f_gap - 2'd1;
      end
      if (f_offer || (l_choose && (l_choose_owner == LO_FLUSH))) begin
        f_inflight <= 1'b1;
      end
      else if (f_done_l2 || (t_evict && l1_op_done)) begin
        f_inflight <= 1'b0;
      end
      case (f_state)
        F_IDLE: begin
          if (flush_req) begin
            f_state <= F_SETTLE;
            f_count <= 4'd0;
          end
        end
        F_SETTLE: begin
          if (idle_all) begin
            f_count <= f_count + 4'd1;
            if (f_count == 4'd7) begin
              f_state <= F_L1;
              f_count <= 4'd0;
            end
          end
          else begin
            f_count <= 4'd0;
          end
        end
        F_L1: begin
          if (idle_all && !l1_dirty_any && !f_inflight && (f_gap == 2'd0)) begin
            f_count <= f_count + 4'd1;
            if (f_count == 4'd7) begin
              f_state <= F_L2;
              f_count <= 4'd0;
            end
          end
          else begin
            f_count <= 4'd0;
          end
        end
        F_L2: begin
          if (idle_all && !l2_dirty_any && !f_inflight && (f_gap == 2'd0)) begin
            f_count <= f_count + 4'd1;
            if (f_count == 4'd7) begin
              f_state <= F_DRAIN;
              f_count <= 4'd0;
            end
          end
          else begin
            f_count <= 4'd0;
          end
        end
        default: begin
          if (m_valid || r_valid) begin
            f_count <= 4'd0;
          end
          else if (f_count != 4'd7) begin
            f_count <= f_count + 4'd1;
          end
          else if (wr_drained) begin
            f_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Fairness pointer, lost parent updates

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      rr <= '0;
      cnt_lost <= 1'b0;
    end
    else begin
      if (j_choose && (j_choose_kind == J_FILL)) begin
        rr <= (codec_pick[IW-1:0] == IW'(DEPTH - 1)) ? '0 : codec_pick[IW-1:0] + 1'b1;
      end
      cnt_lost <= pf_done_wb & j_v2 & codec_result_ue;
    end
  end

  // ---------------------------------------------------------------------
  // Clock-gate enable, registered at the source

  logic busy;

  assign busy = (|e_valid) | (|w_valid) | cand_valid | r_valid | j_valid | m_valid | l_valid | l_wait | (f_state != F_IDLE) | t_valid | t_flight | cwt_fill_valid | trk_dcmd_push | cnt_lost;
  assign trk_active = busy | flush_req;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      en_trk <= 1'b1;
    end
    else begin
      en_trk <= busy | flush_req | flush_start | l2_busy | l1_wake_trk | scrub_wake_trk;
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

  always_ff @(posedge gclk_trk) begin
    if (reset_seen && !rst_clk) begin
      assert (!(wb_alloc && (wb_count == 2'd2)));
      assert (!(l1_alloc && e_valid[pend_entry]));
      assert (!(l1_attach && (e_count[pend_entry] == 3'd4)));
      assert (!(l1_write_store && p_busy[pend_pool]));
    end
  end

  // Table reads past the last entry give x, and the equivalence proof takes
  // such an x as don't-care. These show that no such read is ever used.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst_clk) begin
      assert (int'(j_entry) < DEPTH);
      assert (!apply_write || (int'(apply_pool) < POOL));
    end
  end
`endif

endmodule
