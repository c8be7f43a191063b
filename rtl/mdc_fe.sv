// Front end of the metadata cache. Request beats are registered at the pins;
// a read reserves a check-word table entry, and a write is collected from its
// two beats into a write-buffer slot while eight encoders make its check word.
// Requests are offered to the L1 head in order of acceptance, straight from
// the pin registers when nothing is queued; a write is offered with its first
// beat, so that it takes the same head slot as a read, and its check word
// follows a cycle later with the second beat. A data return looks up its check
// word by ID, is corrected by four decoders and leaves on the rsp_ registers
// two cycles after it reaches the PHY pin registers.
module mdc_fe
  import mdc_pkg::*;
(
  input logic clk,
  input logic gclk_req,
  input logic gclk_ret,
  input logic rst_clk,

  // request port
  input logic req_valid,
  output logic req_ready,
  input logic req_write,
  input logic req_last,
  input logic [35:6] req_addr,
  input logic [5:0] req_id,
  input logic [255:0] req_data,

  // response port
  output logic rsp_valid,
  output logic rsp_last,
  output logic [5:0] rsp_id,
  output logic [255:0] rsp_data,
  output logic [1:0] rsp_status,

  // operation offered to the L1 head
  output logic op_valid,
  output logic op_write,
  output logic op_meta,
  output logic [29:0] op_line,
  output logic [5:0] op_id,
  output logic [5:0] op_slot,
  output logic [63:0] op_cw,
  output logic [7:0] op_cw_parity,
  output logic [2:0] op_age,
  output logic op_early,
  input logic op_take,
  output logic op_confirm,
  output logic [63:0] op_late_cw,
  output logic [7:0] op_late_cw_parity,
  input logic head_want,

  // check-word table writes
  input logic cwt_wr_valid,
  input logic [5:0] cwt_wr_slot,
  input logic [63:0] cwt_wr_cw,
  input logic [1:0] cwt_wr_status,
  input logic cwt_fill_valid,
  input logic [5:0] cwt_fill_slot,
  input logic [63:0] cwt_fill_cw,
  input logic [1:0] cwt_fill_status,

  // data commands east
  input logic dcmd_valid,
  input logic dcmd_write,
  input logic [5:0] dcmd_id,
  input logic [1:0] dcmd_slot,
  input logic dcmd_ready,
  output logic [511:0] wbuf_line,

  // data returns
  input logic dret_valid,
  input logic dret_last,
  input logic [5:0] dret_id,
  input logic [255:0] dret_data,

  // registers and counters
  input logic ctrl_correct,
  input logic flush_busy,
  output logic fe_idle,
  output logic quiet,
  output logic [2:0] cnt_data_ce,
  output logic [2:0] cnt_data_ue,
  output logic [1:0] cnt_addr,

  // clock-gate enables
  output logic en_req_fe,
  output logic en_ret_fe
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------
  // Request pin registers

  logic beat_valid;
  logic beat_write;
  logic beat_last;
  logic [35:6] beat_addr;
  logic [5:0] beat_id;
  logic [255:0] beat_data;
  logic ready_prev;

  // The wide registers load only with a beat, so that an idle bus costs no
  // power behind its pins.
  always_ff @(posedge clk) begin
    beat_valid <= req_valid;
    beat_write <= req_write;
    beat_last <= req_last;
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      beat_addr <= req_addr;
      beat_id <= req_id;
      beat_data <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      ready_prev <= 1'b0;
    end
    else begin
      ready_prev <= req_ready;
    end
  end

  logic taken;
  logic read_beat;
  logic first_beat;
  logic second_beat;
  logic beat_meta;

  assign taken = beat_valid & ready_prev;
  assign read_beat = taken & !beat_write;
  assign first_beat = taken & beat_write & !beat_last;
  assign second_beat = taken & beat_write & beat_last;
  assign beat_meta = is_metadata(beat_addr);

  // four encoders and word parities of the beat in the pin registers
  logic [31:0] beat_check;
  logic [3:0] beat_parity;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_check[8*k +: 8] = hsiao_encode(beat_data[64*k +: 64]);
      beat_parity[k] = ^beat_data[64*k +: 64];
    end
  end

  // ---------------------------------------------------------------------
  // Write buffer and write assembly

  logic [511:0] wbuf_data [WBUF_SLOTS];
  logic [WBUF_SLOTS-1:0] wbuf_valid;
  logic [WBUF_SLOTS-1:0] wbuf_valid_next;
  logic [1:0] wbuf_free_slot;
  logic wbuf_release;

  logic [29:0] assembly_line;
  logic [5:0] assembly_id;
  logic assembly_meta;
  logic [255:0] assembly_data;
  logic [31:0] assembly_check;
  logic [3:0] assembly_parity;

  always_comb begin
    wbuf_free_slot = 2'd0;
    for (int s = WBUF_SLOTS - 1; s >= 0; s--) begin
      if (!wbuf_valid[s]) begin
        wbuf_free_slot = 2'(s);
      end
    end
  end

  assign wbuf_release = dcmd_valid & dcmd_ready & dcmd_write;

  // A write taken at the head with its first beat has its slot fixed then.
  logic early_taken;
  logic [1:0] early_slot;
  logic [1:0] write_slot;

  assign write_slot = early_taken ? early_slot : wbuf_free_slot;

  always_comb begin
    wbuf_valid_next = wbuf_valid;
    if (wbuf_release) begin
      wbuf_valid_next[dcmd_slot] = 1'b0;
    end
    if (second_beat && !assembly_meta) begin
      wbuf_valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      wbuf_valid <= '0;
    end
    else begin
      wbuf_valid <= wbuf_valid_next;
    end
  end

  // A slot is taken only with the second beat, so that a write holds it
  // for as short a time as possible; the first beat waits here.
  always_ff @(posedge gclk_req) begin
    if (first_beat) begin
      assembly_line <= beat_addr;
      assembly_id <= beat_id;
      assembly_meta <= beat_meta;
      assembly_data <= beat_data;
      assembly_check <= beat_check;
      assembly_parity <= beat_parity;
    end
    if (second_beat && !assembly_meta) begin
      wbuf_data[write_slot] <= {beat_data, assembly_data};
    end
  end

  assign wbuf_line = wbuf_data[dcmd_slot];

  // ---------------------------------------------------------------------
  // Operation arriving from the pin registers

  logic [5:0] free_slot;
  logic incoming_valid;
  logic incoming_write;
  logic incoming_meta;
  logic [29:0] incoming_line;
  logic [5:0] incoming_id;
  logic [5:0] incoming_slot;
  logic [63:0] incoming_cw;
  logic [7:0] incoming_parity;

  assign incoming_valid = read_beat | (second_beat & !assembly_meta & !early_taken);
  assign incoming_write = beat_write;
  assign incoming_meta = !beat_write & beat_meta;
  assign incoming_line = beat_write ? assembly_line : beat_addr;
  assign incoming_id = beat_write ? assembly_id : beat_id;
  assign incoming_slot = beat_write ? {4'b0000, wbuf_free_slot} : free_slot;
  assign incoming_cw = {beat_check, assembly_check};
  assign incoming_parity = {beat_parity, assembly_parity};

  // ---------------------------------------------------------------------
  // Request queue, entry 0 at the head

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_meta;
  logic [29:0] queue_line [QUEUE_DEPTH];
  logic [5:0] queue_id [QUEUE_DEPTH];
  logic [5:0] queue_slot [QUEUE_DEPTH];
  logic [63:0] queue_cw [QUEUE_DEPTH];
  logic [7:0] queue_parity [QUEUE_DEPTH];
  logic [2:0] queue_age [QUEUE_DEPTH];

  logic pop;
  logic bypass;
  logic push;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] load;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;

  assign pop = queue_valid[0] & op_take;
  assign bypass = !queue_valid[0] & op_take;
  assign push = incoming_valid & !bypass;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == QUEUE_DEPTH - 1) begin
        shifted_valid[i] = queue_valid[i] & !pop;
      end
      else begin
        shifted_valid[i] = pop ? queue_valid[i+1] : queue_valid[i];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push & !shifted_valid[0];
      end
      else begin
        load[i] = push & !shifted_valid[i] & shifted_valid[i-1];
      end
    end
    queue_valid_next = shifted_valid | load;
  end

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      queue_valid <= '0;
    end
    else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge gclk_req) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (load[i]) begin
        queue_write[i] <= incoming_write;
        queue_meta[i] <= incoming_meta;
        queue_line[i] <= incoming_line;
        queue_id[i] <= incoming_id;
        queue_slot[i] <= incoming_slot;
        queue_cw[i] <= incoming_cw;
        queue_parity[i] <= incoming_parity;
        queue_age[i] <= 3'd2;
      end
      else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_write[i] <= queue_write[i+1];
        queue_meta[i] <= queue_meta[i+1];
        queue_line[i] <= queue_line[i+1];
        queue_id[i] <= queue_id[i+1];
        queue_slot[i] <= queue_slot[i+1];
        queue_cw[i] <= queue_cw[i+1];
        queue_parity[i] <= queue_parity[i+1];
        queue_age[i] <= (queue_age[i+1] == 3'd7) ? 3'd7 : queue_age[i+1] + 3'd1;
      end
      else begin
        queue_age[i] <= (queue_age[i] == 3'd7) ? 3'd7 : queue_age[i] + 3'd1;
      end
    end
  end

  // A write's first beat is offered only while req_ready lets its second
  // beat be taken at the end of this cycle. The head drops the write in its
  // tag stage if that beat did not come, and the write is offered again
  // with its second beat.
  logic early_offer;

  assign early_offer = first_beat & !beat_meta & !queue_valid[0] & req_ready & !(&wbuf_valid);

  always_ff @(posedge gclk_req) begin
    if (rst_clk) begin
      early_taken <= 1'b0;
    end
    else begin
      early_taken <= early_offer & op_take;
    end
  end

  always_ff @(posedge gclk_req) begin
    if (early_offer) begin
      early_slot <= wbuf_free_slot;
    end
  end

  assign op_confirm = early_taken & second_beat;
  assign op_late_cw = incoming_cw;
  assign op_late_cw_parity = incoming_parity;

  // head offer
  assign op_valid = queue_valid[0] | incoming_valid | early_offer;
  assign op_early = !queue_valid[0] & early_offer;
  assign op_write = queue_valid[0] ? queue_write[0] : (early_offer | incoming_write);
  assign op_meta = queue_valid[0] ? queue_meta[0] : incoming_meta;
  assign op_line = queue_valid[0] ? queue_line[0] : (early_offer ? beat_addr : incoming_line);
  assign op_id = queue_valid[0] ? queue_id[0] : (early_offer ? beat_id : incoming_id);
  assign op_slot = queue_valid[0] ? queue_slot[0] : (early_offer ? {4'b0000, wbuf_free_slot} : incoming_slot);
  assign op_cw = queue_valid[0] ? queue_cw[0] : incoming_cw;
  assign op_cw_parity = queue_valid[0] ? queue_parity[0] : incoming_parity;
  assign op_age = queue_valid[0] ? queue_age[0] : 3'd1;

  // ---------------------------------------------------------------------
  // Check-word table

  logic [CWT_ENTRIES-1:0] cwt_valid;
  logic [CWT_ENTRIES-1:0] cwt_valid_next;
  logic [CWT_ENTRIES-1:0] cwt_meta;
  logic [CWT_ENTRIES-1:0] cwt_written;
  logic [5:0] cwt_id [CWT_ENTRIES];
  logic [1:0] cwt_status [CWT_ENTRIES];
  logic [63:0] cwt_cw [CWT_ENTRIES];

  logic [CWT_ENTRIES-1:0] reserve;
  logic [CWT_ENTRIES-1:0] match;
  logic [CWT_ENTRIES-1:0] release_entry;
  logic [CWT_ENTRIES-1:0] wr_entry;
  logic [CWT_ENTRIES-1:0] fill_entry;
  logic [5:0] free_slot_next;
  logic [5:0] cwt_count;
  logic [5:0] cwt_count_next;

  always_comb begin
    for (int e = 0; e < CWT_ENTRIES; e++) begin
      reserve[e] = read_beat & (free_slot == 6'(e));
      match[e] = cwt_valid[e] & (cwt_id[e] == dret_id);
      release_entry[e] = dret_valid & dret_last & match[e];
      wr_entry[e] = cwt_wr_valid & (cwt_wr_slot == 6'(e));
      fill_entry[e] = cwt_fill_valid & (cwt_fill_slot == 6'(e));
    end
    cwt_valid_next = (cwt_valid & ~release_entry) | reserve;
    cwt_count_next = cwt_count + {5'd0, read_beat} - {5'd0, |release_entry};
  end

  // The lowest free entry is found a cycle ahead, counting the entry being
  // reserved now. Entries released in this cycle are seen a cycle later.
  always_comb begin
    free_slot_next = 6'd0;
    for (int e = CWT_ENTRIES - 1; e >= 0; e--) begin
      if (!cwt_valid[e] && !reserve[e]) begin
        free_slot_next = 6'(e);
      end
    end
  end

  always_ff @(posedge gclk_ret) begin
    if (rst_clk) begin
      cwt_valid <= '0;
      cwt_count <= 6'd0;
      free_slot <= 6'd0;
    end
    else begin
      cwt_valid <= cwt_valid_next;
      cwt_count <= cwt_count_next;
      free_slot <= free_slot_next;
    end
  end

  always_ff @(posedge gclk_ret) begin
    for (int e = 0; e < CWT_ENTRIES; e++) begin
      if (reserve[e]) begin
        cwt_id[e] <= beat_id;
        cwt_meta[e] <= beat_meta;
        cwt_written[e] <= 1'b0;
        cwt_status[e] <= STATUS_OK;
      end
      else if (wr_entry[e]) begin
        cwt_written[e] <= 1'b1;
        cwt_status[e] <= cwt_wr_status;
        cwt_cw[e] <= cwt_wr_cw;
      end
      else if (fill_entry[e]) begin
        cwt_written[e] <= 1'b1;
        cwt_status[e] <= cwt_fill_status;
        cwt_cw[e] <= cwt_fill_cw;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Return path: look-up and encode, then correct

  logic hit;
  logic [31:0] looked_up_check;
  logic [1:0] looked_up_status;
  logic looked_up_meta;
  logic [31:0] return_check;

  always_comb begin
    looked_up_check = '0;
    looked_up_status = '0;
    looked_up_meta = 1'b0;
    for (int e = 0; e < CWT_ENTRIES; e++) begin
      looked_up_check |= {32{match[e]}} & (dret_last ? cwt_cw[e][63:32] : cwt_cw[e][31:0]);
      looked_up_status |= {2{match[e]}} & cwt_status[e];
      looked_up_meta |= match[e] & cwt_meta[e];
    end
    hit = |match;
    for (int k = 0; k < 4; k++) begin
      return_check[8*k +: 8] = hsiao_encode(dret_data[64*k +: 64]);
    end
  end

  logic ret_valid;
  logic ret_last;
  logic [5:0] ret_id;
  logic [255:0] ret_data;
  logic [31:0] ret_stored;
  logic [31:0] ret_check;
  logic [1:0] ret_status;
  logic ret_meta;

  always_ff @(posedge gclk_ret) begin
    if (rst_clk) begin
      ret_valid <= 1'b0;
    end
    else begin
      ret_valid <= dret_valid & hit;
    end
  end

  always_ff @(posedge gclk_ret) begin
    ret_last <= dret_last;
    ret_id <= dret_id;
    ret_data <= dret_data;
    ret_stored <= looked_up_check;
    ret_check <= return_check;
    ret_status <= looked_up_status;
    ret_meta <= looked_up_meta;
  end

  // four decoders
  decode_t word_result [4];
  logic [255:0] corrected;
  logic [3:0] word_single;
  logic [3:0] word_uncorrectable;
  logic [2:0] single_count;
  logic [2:0] uncorrectable_count;

  always_comb begin
    single_count = 3'd0;
    uncorrectable_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      word_result[k] = hsiao_correct(ret_data[64*k +: 64], ret_stored[8*k +: 8] ^ ret_check[8*k +: 8]);
      corrected[64*k +: 64] = word_result[k].data;
      word_single[k] = word_result[k].single;
      word_uncorrectable[k] = word_result[k].uncorrectable;
      single_count = single_count + {2'b00, word_single[k]};
      uncorrectable_count = uncorrectable_count + {2'b00, word_uncorrectable[k]};
    end
  end

  logic checked;
  logic [1:0] beat_status;
  logic [255:0] beat_out;

  // Lost check words and metadata-region reads are not decoded or counted.
  always_comb begin
    checked = !ret_meta && (ret_status != STATUS_UNCORRECTABLE);
    if (ret_meta) begin
      beat_status = STATUS_METADATA;
      beat_out = '0;
    end
    else if (ret_status == STATUS_UNCORRECTABLE) begin
      beat_status = STATUS_UNCORRECTABLE;
      beat_out = ret_data;
    end
    else begin
      if (|word_uncorrectable) begin
        beat_status = STATUS_UNCORRECTABLE;
      end
      else if (|word_single) begin
        beat_status = STATUS_CORRECTED;
      end
      else begin
        beat_status = STATUS_OK;
      end
      beat_out = ctrl_correct ? corrected : ret_data;
    end
  end

  // response pin registers, zero between beats
  always_ff @(posedge clk) begin
    if (rst_clk) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      rsp_id <= '0;
      rsp_status <= '0;
      cnt_data_ce <= '0;
      cnt_data_ue <= '0;
    end
    else begin
      rsp_valid <= ret_valid;
      rsp_last <= ret_valid & ret_last;
      rsp_id <= ret_valid ? ret_id : 6'd0;
      rsp_status <= ret_valid ? beat_status : 2'b00;
      cnt_data_ce <= (ret_valid && checked) ? single_count : 3'd0;
      cnt_data_ue <= (ret_valid && checked) ? uncorrectable_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= ret_valid ? beat_out : '0;
  end

  // ---------------------------------------------------------------------
  // Quiet period, request ready, counters and gate enables

  logic [7:0] quiet_count;
  logic quiet_next;

  assign quiet = quiet_count != 8'(QUIET_CYCLES);
  assign quiet_next = quiet && (quiet_count != 8'(QUIET_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      quiet_count <= 8'd0;
    end
    else if (quiet) begin
      quiet_count <= quiet_count + 8'd1;
    end
  end

  // A request is taken only when it can reach the head in the cycle after,
  // so that a read hit's check word is never late: nothing may be queued,
  // and ready drops while the head is wanted for a fill, a scrub read or a
  // replay, which then take the cycles that ready leaves free. The one pin
  // term drops ready for the cycle after a beat is taken that will be
  // offered to the head in the next cycle (a read, or a second write beat
  // whose write did not go to the head with its first), which paces
  // requests at the head's rate of one every two cycles and still lets the
  // two beats of a write pass on consecutive cycles.
  logic room;
  logic offer_taken_now;
  logic ready_next;
  logic req_busy;
  logic ret_busy;

  assign room = !(|queue_valid_next)
              & ((cwt_count + {5'd0, read_beat}) < 6'(CWT_ENTRIES))
              & !(&wbuf_valid_next);
  assign offer_taken_now = req_valid & req_ready & (!req_write | (req_last & !(early_offer & op_take)));
  assign ready_next = room & !quiet_next & !flush_busy & !offer_taken_now & !head_want;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      req_ready <= 1'b0;
      fe_idle <= 1'b0;
      cnt_addr <= 2'd0;
      req_busy <= 1'b0;
      ret_busy <= 1'b0;
    end
    else begin
      req_ready <= ready_next;
      fe_idle <= !req_ready && !(|queue_valid_next) && !(|wbuf_valid_next);
      cnt_addr <= {1'b0, (read_beat & beat_meta) | (second_beat & assembly_meta)};
      req_busy <= (|queue_valid_next) | (|wbuf_valid_next);
      ret_busy <= (|cwt_valid_next) | dret_valid;
    end
  end

  // A beat in the pin registers opens both gates for its own cycle, since
  // no register can know of it a cycle earlier.
  assign en_req_fe = req_busy | beat_valid;
  assign en_ret_fe = ret_busy | (beat_valid & !beat_write);

  // ---------------------------------------------------------------------
  // Assertions

  logic read_command;
  logic read_command_ready;

  always_comb begin
    read_command = dcmd_valid & dcmd_ready & !dcmd_write;
    read_command_ready = 1'b0;
    for (int e = 0; e < CWT_ENTRIES; e++) begin
      read_command_ready |= cwt_valid[e] & (cwt_id[e] == dcmd_id) & (cwt_written[e] | cwt_meta[e]);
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

  // The cycle in which each read hit's check word reaches the table, counted
  // from acceptance, printed for the run's log whenever a new worst is seen.
  // The L1's assertion holds it to cycle 4 apart from the reads it leaves out.
  longint cycle_count = 0;
  longint reserved_at [CWT_ENTRIES];
  longint hit_worst = 4;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (read_beat) begin
      reserved_at[free_slot] <= cycle_count;
    end
    if (reset_seen && !rst_clk && cwt_wr_valid && (cwt_wr_status != STATUS_METADATA)
        && (cycle_count - reserved_at[cwt_wr_slot] + 1 > hit_worst)) begin
      hit_worst = cycle_count - reserved_at[cwt_wr_slot] + 1;
      $display("read hit id %0d: check word in the table in cycle %0d after acceptance",
               cwt_id[cwt_wr_slot], hit_worst);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst_clk) begin
      no_read_before_check_word: assert (!read_command || read_command_ready);
      no_queue_overflow: assert (!push || !(&queue_valid) || pop);
      no_reserve_of_busy_entry: assert (!read_beat || !cwt_valid[free_slot]);
      no_write_buffer_overflow: assert (!(second_beat && !assembly_meta) || !wbuf_valid[write_slot]);
      no_table_overflow: assert (!read_beat || (cwt_count != 6'(CWT_ENTRIES)));
      request_gate_open: assert (en_req_fe || !((queue_valid_next != queue_valid) || (wbuf_valid_next != wbuf_valid)
                                                || first_beat || second_beat || op_valid));
      return_gate_open: assert (en_ret_fe || !((cwt_valid_next != cwt_valid) || cwt_wr_valid || cwt_fill_valid
                                               || (dret_valid && hit) || ret_valid));
    end
  end
`endif

endmodule
