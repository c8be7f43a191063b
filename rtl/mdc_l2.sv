// L2 parent cache: 64 sets of two ways, each parent word in a data macro of
// its own beside a parity macro, with valid, dirty and LRU bits in
// flip-flops. One operation runs at a time in four steps: tag read, compare
// and victim choice, data read, then data write or parity check. A lookup
// reads one parent word, an update writes one word with a read-modify-write
// of the parity row, an install writes a whole line and hands a dirty victim
// to the root writeback, and flush and scrub steps read a whole row. A tag
// error found in the compare step is repaired first, and the tags are read
// again before the operation goes on.
module mdc_l2
  import mdc_pkg::*;
  import mdc_core_pkg::*;
(
  input logic clk,
  input logic gclk_trk,
  input logic rst_clk,
  input logic ctrl_parity,

  // tracker port; word data and install line held until the response
  input logic req_valid,
  input logic [2:0] req_op,
  input logic [23:0] req_parent,
  input logic [2:0] req_word,
  input logic [6:0] req_row,
  input logic [63:0] req_word_data,
  input logic [511:0] install_line,
  input logic install_dirty,
  output logic req_take,
  output logic resp_valid,
  output logic resp_hit,
  output logic resp_bad,
  output logic resp_retry,
  output logic [63:0] resp_word,

  // victim to the root writeback
  output logic victim_capture,
  output logic [23:0] victim_parent,
  output logic [511:0] victim_line,
  output logic [63:0] victim_parity,

  // parent lines with a child update pending
  input logic [1:0] pin_valid,
  input logic [1:0][23:0] pin_parent,

  // scrub reads
  input logic scrub_valid,
  input logic [6:0] scrub_row,
  output logic scrub_take,
  output logic scrub_done,
  input logic [6:0] scrub_check_row,
  output logic scrub_row_valid,

  // flush walk
  output logic dirty_any,
  output logic [6:0] dirty_row,

  // error injection
  input logic inj_arm,
  input logic [2:0] inj_target,
  input logic [8:0] inj_bit,
  output logic inj_applied,

  // counter increments
  output logic cnt_parity,
  output logic cnt_lost,
  output logic cnt_tag,

  output logic busy
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_TAG = 3'd1;
  localparam logic [2:0] ST_DATA = 3'd2;
  localparam logic [2:0] ST_RESULT = 3'd3;
  localparam logic [2:0] ST_REPAIR = 3'd4;
  localparam logic [2:0] ST_RETAG = 3'd5;
  localparam logic [2:0] ST_CHECK = 3'd6;

  logic [1:0] valid_q [64];
  logic [1:0] dirty_q [64];
  logic lru_q [64];

  logic [2:0] state;
  logic [2:0] op;
  logic [23:0] parent;
  logic [2:0] word;
  logic way;
  logic line_dirty;
  logic row_read;
  logic [17:0] victim_tag;
  logic victim_valid;
  logic repair_way_q;
  logic repair_lost;
  logic repair_dirty;
  logic [17:0] repair_tag;

  logic [5:0] set;
  logic [6:0] row;

  assign set = parent[5:0];
  assign row = {set, way};

  // ---------------------------------------------------------------------
  // Take an operation, tracker first

  logic take_trk;
  logic take_scrub;
  logic [5:0] take_set;

  assign take_trk = (state == ST_IDLE) & req_valid;
  assign take_scrub = (state == ST_IDLE) & !req_valid & scrub_valid;
  assign req_take = take_trk;
  assign scrub_take = take_scrub;

  always_comb begin
    if (take_scrub) begin
      take_set = scrub_row[6:1];
    end
    else if ((req_op == L2_FLUSH) || (req_op == L2_SCRUB)) begin
      take_set = req_row[6:1];
    end
    else begin
      take_set = req_parent[5:0];
    end
  end

  // ---------------------------------------------------------------------
  // Tag compare and victim choice

  logic [27:0] tag_rdata [2];
  logic [1:0] way_valid;
  logic [1:0] way_dirty;
  logic set_lru;
  logic [1:0] tag_bad;
  logic [1:0] tag_lost;
  logic [17:0] tag_fixed [2];
  logic [1:0] way_hit;
  logic [1:0] pinned;
  logic in_tag;
  logic tag_fix;
  logic repair_way;

  assign in_tag = state == ST_TAG;
  assign way_valid = valid_q[set];
  assign way_dirty = dirty_q[set];
  assign set_lru = lru_q[set];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_decode_t decoded;
      decoded = tag_decode({3'b000, tag_rdata[w][17:0]}, tag_rdata[w][23:18], 18);
      tag_fixed[w] = decoded.tag[17:0];
      tag_bad[w] = in_tag & way_valid[w] & ctrl_parity & (decoded.single | decoded.uncorrectable);
      tag_lost[w] = decoded.uncorrectable;
      way_hit[w] = way_valid[w] & (tag_rdata[w][17:0] == parent[23:6]);
      pinned[w] = way_valid[w] & ((pin_valid[0] & (pin_parent[0] == {tag_rdata[w][17:0], set})) | (pin_valid[1] & (pin_parent[1] == {tag_rdata[w][17:0], set})));
    end
  end

  assign tag_fix = |tag_bad;
  assign repair_way = !tag_bad[0];

  // install victim: an empty way, else the LRU way, never a pinned one
  logic install_way;
  logic install_blocked;

  always_comb begin
    install_blocked = 1'b0;
    if (!way_valid[0]) begin
      install_way = 1'b0;
    end
    else if (!way_valid[1]) begin
      install_way = 1'b1;
    end
    else if (!pinned[set_lru]) begin
      install_way = set_lru;
    end
    else if (!pinned[!set_lru]) begin
      install_way = !set_lru;
    end
    else begin
      install_way = set_lru;
      install_blocked = 1'b1;
    end
  end

  // outcome of the tag step
  logic tag_done;
  logic tag_to_data;
  logic next_way;
  logic hit;

  assign hit = |way_hit;

  always_comb begin
    tag_done = 1'b0;
    tag_to_data = 1'b0;
    next_way = way;
    case (op)
      L2_LOOKUP, L2_UPDATE: begin
        next_way = way_hit[1];
        tag_to_data = hit;
        tag_done = !hit;
      end
      L2_INSTALL: begin
        next_way = install_way;
        tag_to_data = !hit & !install_blocked;
        tag_done = hit | install_blocked;
      end
      L2_FLUSH: begin
        tag_to_data = way_valid[way] & way_dirty[way];
        tag_done = !(way_valid[way] & way_dirty[way]);
      end
      default: begin
        tag_to_data = way_valid[way];
        tag_done = !way_valid[way];
      end
    endcase
    if (tag_fix) begin
      tag_to_data = 1'b0;
      tag_done = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Sequencer

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      state <= ST_IDLE;
      op <= L2_LOOKUP;
    end
    else begin
      case (state)
        ST_IDLE: begin
          if (take_trk || take_scrub) begin
            state <= ST_TAG;
            op <= take_scrub ? L2_SCRUB : req_op;
          end
        end
        ST_TAG: begin
          if (tag_fix) begin
            state <= ST_REPAIR;
          end
          else begin
            state <= tag_to_data ? ST_DATA : ST_IDLE;
          end
        end
        ST_DATA: begin
          state <= ST_RESULT;
        end
        ST_REPAIR: begin
          state <= ST_RETAG;
        end
        ST_RETAG: begin
          state <= ST_TAG;
        end
        ST_RESULT: begin
          state <= ((op == L2_LOOKUP) || (op == L2_SCRUB)) ? ST_CHECK : ST_IDLE;
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (take_trk || take_scrub) begin
      if (take_scrub) begin
        parent <= {18'd0, scrub_row[6:1]};
        way <= scrub_row[0];
      end
      else begin
        parent <= ((req_op == L2_FLUSH) || (req_op == L2_SCRUB)) ? {18'd0, req_row[6:1]} : req_parent;
        way <= req_row[0];
      end
      word <= req_word;
    end
    else if (in_tag && tag_fix) begin
      repair_way_q <= repair_way;
      repair_lost <= tag_lost[repair_way];
      repair_dirty <= way_dirty[repair_way];
      repair_tag <= tag_fixed[repair_way];
    end
    else if (in_tag) begin
      way <= next_way;
      line_dirty <= way_dirty[next_way];
      row_read <= (op != L2_INSTALL) | (way_valid[next_way] & way_dirty[next_way]);
      victim_valid <= way_valid[next_way];
      victim_tag <= tag_rdata[next_way][17:0];
    end
  end

  assign busy = state != ST_IDLE;

  // ---------------------------------------------------------------------
  // Data read and result

  logic [63:0] data_rdata [8];
  logic [63:0] par_rdata;
  logic [511:0] row_rdata;
  logic in_data;
  logic in_result;
  logic [7:0] data_rd_ce;
  logic par_rd_ce;

  assign in_data = state == ST_DATA;
  assign in_result = state == ST_RESULT;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_rdata[64*k +: 64] = data_rdata[k];
      data_rd_ce[k] = in_data & (((op == L2_LOOKUP) & (word == 3'(k))) | (((op == L2_INSTALL) | (op == L2_FLUSH) | (op == L2_SCRUB)) & row_read));
    end
  end

  assign par_rd_ce = in_data & ((op == L2_LOOKUP) | (op == L2_UPDATE) | row_read);

  logic [63:0] read_word;
  logic word_error;
  logic row_error;
  logic result_lookup;
  logic result_update;
  logic result_install;
  logic result_flush;
  logic result_scrub;
  logic drop;

  assign result_lookup = in_result & (op == L2_LOOKUP);
  assign result_update = in_result & (op == L2_UPDATE);
  // A writeback allocated after the victim was chosen can pin it; the
  // install then gives up and is retried.
  logic victim_pinned;
  logic install_pinned;

  assign victim_pinned = (pin_valid[0] & (pin_parent[0] == victim_parent)) | (pin_valid[1] & (pin_parent[1] == victim_parent));
  assign install_pinned = in_result & (op == L2_INSTALL) & victim_valid & victim_pinned;
  assign result_install = in_result & (op == L2_INSTALL) & !install_pinned;
  assign result_flush = in_result & (op == L2_FLUSH);
  assign result_scrub = in_result & (op == L2_SCRUB);

  assign read_word = data_rdata[word];
  assign word_error = result_lookup & ctrl_parity & (parity64(read_word) != par_rdata[8*word +: 8]);
  assign row_error = result_scrub & ctrl_parity & (parity512(row_rdata) != par_rdata);

  // The parity outcome is registered and acted on in the next step.
  logic check_error;
  logic in_check;
  logic check_lookup;
  logic check_scrub;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      check_error <= 1'b0;
    end
    else begin
      check_error <= word_error | row_error;
    end
  end

  assign in_check = state == ST_CHECK;
  assign check_lookup = in_check & (op == L2_LOOKUP);
  assign check_scrub = in_check & (op == L2_SCRUB);
  assign drop = in_check & check_error & !line_dirty;

  // responses to the tracker
  logic tag_resp;

  assign tag_resp = in_tag & tag_done & (op != L2_SCRUB);
  // responses are registered, a cycle after the step that decides them
  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_bad <= 1'b0;
      resp_retry <= 1'b0;
    end
    else begin
      resp_valid <= tag_resp | (in_result & (op != L2_SCRUB) & (op != L2_LOOKUP)) | check_lookup;
      resp_hit <= (in_result & (op != L2_SCRUB) & (op != L2_LOOKUP)) | (check_lookup & !drop);
      resp_bad <= check_lookup & check_error & line_dirty;
      resp_retry <= (tag_resp & (op == L2_INSTALL) & install_blocked & !hit) | install_pinned;
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (result_lookup) begin
      resp_word <= read_word;
    end
  end
  assign scrub_done = (in_tag & tag_done & (op == L2_SCRUB)) | check_scrub;

  // victim row to the root writeback
  assign victim_capture = (result_install & row_read) | result_flush;
  assign victim_parent = {victim_tag, set};
  assign victim_line = row_rdata;
  assign victim_parity = par_rdata;

  // ---------------------------------------------------------------------
  // Writes

  logic [7:0] data_we;
  logic par_we;
  logic [63:0] data_wdata [8];
  logic [63:0] par_wdata;
  logic [63:0] install_parity;
  logic [63:0] update_parity;
  logic [1:0] tag_we;
  logic [27:0] tag_wdata;

  assign install_parity = parity512(install_line);

  always_comb begin
    update_parity = par_rdata;
    for (int k = 0; k < 8; k++) begin
      if (word == 3'(k)) begin
        update_parity[8*k +: 8] = parity64(req_word_data);
      end
    end
  end

  // injected flips
  logic inj_data;
  logic inj_par;
  logic inj_tag;
  logic [63:0] data_flip;
  logic [63:0] par_flip;
  logic [27:0] tag_flip;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      data_we[k] = result_install | (result_update & (word == 3'(k)));
    end
  end

  assign par_we = result_install | result_update;
  logic in_repair;
  logic repair_write;

  assign in_repair = state == ST_REPAIR;
  assign repair_write = in_repair & !repair_lost;
  assign tag_we[0] = (result_install & !way) | (repair_write & !repair_way_q);
  assign tag_we[1] = (result_install & way) | (repair_write & repair_way_q);

  // injection settings copied beside the write paths, as in L1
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
      arm_data <= inj_arm & (inj_target == 3'd3) & !inj_applied;
      arm_par <= inj_arm & (inj_target == 3'd4) & (inj_bit < 9'd64) & !inj_applied;
      arm_tag <= inj_arm & (inj_target == 3'd5) & (inj_bit < 9'd28) & !inj_applied;
      arm_bit <= inj_bit;
    end
  end

  assign inj_data = arm_data & data_we[arm_bit[8:6]];
  assign inj_par = arm_par & par_we;
  assign inj_tag = arm_tag & (|tag_we);
  assign inj_applied = inj_data | inj_par | inj_tag;
  assign data_flip = inj_data ? (64'd1 << arm_bit[5:0]) : 64'd0;
  assign par_flip = inj_par ? (64'd1 << arm_bit[5:0]) : 64'd0;
  assign tag_flip = inj_tag ? (28'd1 << arm_bit[4:0]) : 28'd0;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      data_wdata[k] = result_install ? install_line[64*k +: 64] : req_word_data;
      if (arm_bit[8:6] == 3'(k)) begin
        data_wdata[k] = data_wdata[k] ^ data_flip;
      end
    end
  end

  assign par_wdata = (result_install ? install_parity : update_parity) ^ par_flip;
  assign tag_wdata = l2_tag_word(in_repair ? repair_tag : parent[23:6]) ^ tag_flip;

  // ---------------------------------------------------------------------
  // Macros

  logic [7:0] data_ce;
  logic par_ce;
  logic [1:0] tag_ce;
  logic [5:0] tag_addr;

  assign data_ce = data_rd_ce | data_we;
  assign par_ce = par_rd_ce | par_we;
  assign tag_ce = {2{take_trk | take_scrub | (state == ST_RETAG)}} | tag_we;
  assign tag_addr = (take_trk | take_scrub) ? take_set : set;

  mdc_sram_128x64 u_data0 (.clk(gclk_trk), .ce(data_ce[0]), .we(data_we[0]), .addr(row), .wdata(data_wdata[0]), .rdata(data_rdata[0]));
  mdc_sram_128x64 u_data1 (.clk(gclk_trk), .ce(data_ce[1]), .we(data_we[1]), .addr(row), .wdata(data_wdata[1]), .rdata(data_rdata[1]));
  mdc_sram_128x64 u_data2 (.clk(gclk_trk), .ce(data_ce[2]), .we(data_we[2]), .addr(row), .wdata(data_wdata[2]), .rdata(data_rdata[2]));
  mdc_sram_128x64 u_data3 (.clk(gclk_trk), .ce(data_ce[3]), .we(data_we[3]), .addr(row), .wdata(data_wdata[3]), .rdata(data_rdata[3]));
  mdc_sram_128x64 u_data4 (.clk(gclk_trk), .ce(data_ce[4]), .we(data_we[4]), .addr(row), .wdata(data_wdata[4]), .rdata(data_rdata[4]));
  mdc_sram_128x64 u_data5 (.clk(gclk_trk), .ce(data_ce[5]), .we(data_we[5]), .addr(row), .wdata(data_wdata[5]), .rdata(data_rdata[5]));
  mdc_sram_128x64 u_data6 (.clk(gclk_trk), .ce(data_ce[6]), .we(data_we[6]), .addr(row), .wdata(data_wdata[6]), .rdata(data_rdata[6]));
  mdc_sram_128x64 u_data7 (.clk(gclk_trk), .ce(data_ce[7]), .we(data_we[7]), .addr(row), .wdata(data_wdata[7]), .rdata(data_rdata[7]));
  mdc_sram_128x64 u_parity (.clk(gclk_trk), .ce(par_ce), .we(par_we), .addr(row), .wdata(par_wdata), .rdata(par_rdata));
  mdc_sram_64x28 u_tag0 (.clk(gclk_trk), .ce(tag_ce[0]), .we(tag_we[0]), .addr(tag_addr), .wdata(tag_wdata), .rdata(tag_rdata[0]));
  mdc_sram_64x28 u_tag1 (.clk(gclk_trk), .ce(tag_ce[1]), .we(tag_we[1]), .addr(tag_addr), .wdata(tag_wdata), .rdata(tag_rdata[1]));

  // ---------------------------------------------------------------------
  // Valid, dirty and LRU

  logic repair_update;
  logic result_update_state;
  logic [1:0] way_onehot;
  logic [1:0] repair_onehot;
  logic [1:0] valid_next;
  logic [1:0] dirty_next;
  logic lru_next;

  assign repair_update = in_repair & repair_lost;
  assign repair_onehot = repair_way_q ? 2'b10 : 2'b01;
  assign result_update_state = check_lookup | result_update | result_install | result_flush | drop;
  assign way_onehot = way ? 2'b10 : 2'b01;

  always_comb begin
    valid_next = way_valid;
    dirty_next = way_dirty;
    lru_next = set_lru;
    if (repair_update) begin
      valid_next = way_valid & ~repair_onehot;
      dirty_next = way_dirty & ~repair_onehot;
    end
    else if (drop) begin
      valid_next = way_valid & ~way_onehot;
      dirty_next = way_dirty & ~way_onehot;
    end
    else if (result_install) begin
      valid_next = way_valid | way_onehot;
      dirty_next = install_dirty ? (way_dirty | way_onehot) : (way_dirty & ~way_onehot);
      lru_next = !way;
    end
    else if (result_update) begin
      dirty_next = way_dirty | way_onehot;
      lru_next = !way;
    end
    else if (result_flush) begin
      dirty_next = way_dirty & ~way_onehot;
    end
    else if (check_lookup) begin
      lru_next = !way;
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_set
    always_ff @(posedge gclk_trk) begin
      if (rst_clk) begin
        valid_q[s] <= 2'b00;
        dirty_q[s] <= 2'b00;
        lru_q[s] <= 1'b0;
      end
      else if ((repair_update || result_update_state) && (set == 6'(s))) begin
        valid_q[s] <= valid_next;
        dirty_q[s] <= dirty_next;
        lru_q[s] <= lru_next;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Flush walk and scrub check

  logic any_dirty;
  logic [6:0] first_row;

  always_comb begin
    any_dirty = 1'b0;
    first_row = 7'd0;
    for (int r = 127; r >= 0; r--) begin
      if (valid_q[r / 2][r % 2] && dirty_q[r / 2][r % 2]) begin
        any_dirty = 1'b1;
        first_row = 7'(r);
      end
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      dirty_any <= 1'b0;
      dirty_row <= 7'd0;
    end
    else begin
      dirty_any <= any_dirty;
      dirty_row <= first_row;
    end
  end

  assign scrub_row_valid = valid_q[scrub_check_row[6:1]][scrub_check_row[0]];

  // ---------------------------------------------------------------------
  // Counters

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      cnt_parity <= 1'b0;
      cnt_lost <= 1'b0;
      cnt_tag <= 1'b0;
    end
    else begin
      cnt_parity <= in_check & check_error;
      cnt_lost <= (in_check & check_error & line_dirty) | (repair_update & repair_dirty);
      cnt_tag <= in_repair;
    end
  end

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

  // no parent is evicted while a child update is pending
  always_ff @(posedge gclk_trk) begin
    if (reset_seen && !rst_clk && result_install && victim_valid) begin
      assert (!victim_pinned);
    end
  end
`endif

endmodule
