`timescale 1ns/1ps
// Request driver, shadow memory and response checker on the west side of the block
module mdc_scoreboard
  import mdc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic         req_last,
  output logic [35:0]  req_addr,
  output logic [5:0]   req_id,
  output logic [255:0] req_data,

  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic [5:0]   rsp_id,
  input  logic [255:0] rsp_data,
  input  logic [1:0]   rsp_status
);

  // settings
  int read_timeout = 6000;
  int offer_timeout = 30000;
  bit paused = 0;
  bit log_accepts = 0;

  typedef struct packed {
    bit write;
    bit [5:0] id;
    line_addr_t line;
    line_t data;
    bit [63:0] seq;
    bit [63:0] accept;
  } expect_t;

  request_t queue [$];
  line_t shadow [line_addr_t];
  bit lost [line_addr_t];
  expect_t expected_commands [$];
  expect_t expected_writes [$];
  int expected_counter [COUNTERS] = '{default: 0};
  bit [63:0] accept_log [$];
  int latency_of [bit [63:0]];
  int command_delay_of [bit [63:0]];

  bit [63:0] now = 0;
  bit in_reset = 0;

  // driver state
  bit offering = 0;
  request_t current;
  int beat = 0;
  int gap_left = 0;
  bit id_assigned = 0;
  bit [5:0] current_id = '0;
  bit [5:0] id_next = '0;
  bit [63:0] offer_start = 0;
  bit offer_reported = 0;
  bit [63:0] first_beat_cycle = 0;
  bit id_busy [64] = '{default: 0};

  // acceptance records
  bit [63:0] accept_seq = 0;
  bit [63:0] accepted = 0;
  bit [63:0] last_accept_cycle = 0;
  realtime accept_times [$];
  bit [63:0] last_read_seq = 0;
  int outstanding = 0;
  int outstanding_peak = 0;
  bit [63:0] last_response_cycle = 0;

  // outstanding reads by ID
  bit read_open [64] = '{default: 0};
  bit read_meta [64] = '{default: 0};
  bit read_lost [64] = '{default: 0};
  bit read_late [64] = '{default: 0};
  line_addr_t read_line [64];
  line_t read_expect [64];
  bit [63:0] read_accept [64];
  bit [63:0] read_seq [64];
  bit [1:0] read_first_status [64];

  // DRAM returns by ID
  bit raw_valid [64] = '{default: 0};
  line_addr_t raw_line [64];
  line_t raw_data [64];
  line_t raw_injected [64];

  // response state
  bit rsp_second = 0;
  bit [5:0] rsp_open = '0;

  // CTRL.correct as the block sees it; both values are accepted until window_end
  bit correct_now = 1;
  bit correct_old = 1;
  realtime window_end = 0.0;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_last = 0;
    req_addr = '0;
    req_id = '0;
    req_data = '0;
  end

  function automatic void enqueue(request_t request);
    queue.push_back(request);
  endfunction

  function automatic line_t shadow_of(line_addr_t line);
    return shadow.exists(line) ? shadow[line] : '0;
  endfunction

  function automatic bit idle();
    return (queue.size() == 0 || paused) && !offering && outstanding == 0 && expected_commands.size() == 0
        && expected_writes.size() == 0 && !rsp_second;
  endfunction

  function automatic bit requests_done();
    return queue.size() == 0 && !offering;
  endfunction

  function automatic bit accepted_between(realtime start, realtime finish);
    foreach (accept_times[i])
      if (accept_times[i] >= start && accept_times[i] <= finish)
        return 1;
    return 0;
  endfunction

  function automatic void set_correct(bit value, realtime finish);
    correct_old = correct_now;
    correct_now = value;
    window_end = finish;
  endfunction

  function automatic void clear_counters();
    for (int i = 0; i < COUNTERS; i++)
      expected_counter[i] = 0;
  endfunction

  function automatic void forget_memory();
    shadow.delete();
    lost.delete();
  endfunction

  // reset of the block: reads in flight get no response and queued commands are lost
  function automatic void on_reset();
    for (int i = 0; i < 64; i++) begin
      read_open[i] = 0;
      id_busy[i] = 0;
    end
    outstanding = 0;
    expected_commands.delete();
    expected_writes.delete();
    rsp_second = 0;
    clear_counters();
    correct_now = 1;
    correct_old = 1;
    window_end = 0.0;
    if (offering && current.write && beat == 1)
      offering = 0;
    if (offering && id_assigned && !current.write)
      id_busy[current_id] = 1;
  endfunction

  function automatic void drive_idle();
    req_valid = 0;
    req_write = random_percent(50);
    req_last = random_percent(50);
    req_addr = 36'(random64());
    req_id = 6'(random64());
    req_data = {random64(), random64(), random64(), random64()};
  endfunction

  function automatic bit assign_id();
    if (current.fixed_id) begin
      if (id_busy[current.id])
        return 0;
      current_id = current.id;
    end else begin
      bit found;
      found = 0;
      for (int i = 0; i < 64 && !found; i++) begin
        if (!id_busy[6'(id_next + 6'(i))]) begin
          current_id = 6'(id_next + 6'(i));
          found = 1;
        end
      end
      if (!found)
        return 0;
      id_next = current_id + 6'd1;
    end
    id_busy[current_id] = 1;
    return 1;
  endfunction

  function automatic void accept_write();
    line_addr_t line;
    accept_seq++;
    accepted++;
    line = current.addr[35:6];
    if (is_meta_line(line)) begin
      expected_counter[ADDR_ERR]++;
    end else begin
      expect_t entry;
      shadow[line] = current.data;
      entry.write = 1;
      entry.id = current_id;
      entry.line = line;
      entry.data = current.data;
      entry.seq = accept_seq;
      entry.accept = now + 1;
      expected_commands.push_back(entry);
    end
  endfunction

  function automatic void accept_read();
    line_addr_t line;
    expect_t entry;
    accept_seq++;
    accepted++;
    line = current.addr[35:6];
    read_open[current_id] = 1;
    read_line[current_id] = line;
    read_meta[current_id] = is_meta_line(line);
    read_lost[current_id] = lost.exists(line);
    read_late[current_id] = 0;
    read_expect[current_id] = is_meta_line(line) ? '0 : shadow_of(line);
    read_accept[current_id] = now + 1;
    read_seq[current_id] = accept_seq;
    raw_valid[current_id] = 0;
    last_read_seq = accept_seq;
    outstanding++;
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    if (outstanding > 48)
      bench_fail($sformatf("%0d reads outstanding, the check-word table holds 48", outstanding));
    if (is_meta_line(line))
      expected_counter[ADDR_ERR]++;
    entry.write = 0;
    entry.id = current_id;
    entry.line = line;
    entry.data = '0;
    entry.seq = accept_seq;
    entry.accept = now + 1;
    expected_commands.push_back(entry);
  endfunction

  // Decisions are taken at the falling edge: req_ready seen now is what the block presents
  // at the next rising edge, where the beat driven now is taken.
  function automatic void drive_request();
    if (!offering && queue.size() > 0 && !paused) begin
      current = queue.pop_front();
      offering = 1;
      beat = 0;
      gap_left = int'(current.gap);
      id_assigned = 0;
    end
    if (!offering) begin
      drive_idle();
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      drive_idle();
      return;
    end
    if (!id_assigned) begin
      if (current.write) begin
        current_id = current.fixed_id ? current.id : 6'(random64());
      end else if (!assign_id()) begin
        drive_idle();
        return;
      end
      id_assigned = 1;
      offer_start = now;
      offer_reported = 0;
    end
    req_valid = 1;
    req_write = current.write;
    req_last = !current.write || beat == 1;
    req_addr = beat == 0 ? current.addr : 36'(random64());
    req_id = beat == 0 ? current_id : 6'(random64());
    if (current.write)
      req_data = current.data[256*beat +: 256];
    else
      req_data = {random64(), random64(), random64(), random64()};
    if (req_ready !== 1'b1) begin
      if (!offer_reported && now - offer_start > 64'(offer_timeout)) begin
        bench_fail($sformatf("request to %h not taken for %0d cycles", current.addr, offer_timeout));
        offer_reported = 1;
      end
      return;
    end
    if (beat == 0)
      first_beat_cycle = now + 1;
    if (current.write && beat == 0) begin
      beat = 1;
      return;
    end
    if (log_accepts)
      accept_log.push_back(first_beat_cycle);
    last_accept_cycle = now + 1;
    accept_times.push_back($realtime);
    if (accept_times.size() > 64)
      void'(accept_times.pop_front());
    if (current.write)
      accept_write();
    else
      accept_read();
    offering = 0;
  endfunction

  function automatic void note_return(return_t entry);
    bit [5:0] id;
    id = entry.id[5:0];
    raw_valid[id] = 1;
    raw_line[id] = entry.line;
    raw_data[id] = entry.data;
    raw_injected[id] = entry.injected;
  endfunction

  function automatic void check_data_command(command_t command);
    int index;
    expect_t entry;
    index = -1;
    foreach (expected_commands[i])
      if (index < 0 && expected_commands[i].line == command.line)
        index = i;
    if (index < 0) begin
      bench_fail($sformatf("data %s command id %h to line %h matches no request",
                           choose(command.write, "write", "read"), command.id, command.line));
      return;
    end
    entry = expected_commands[index];
    if (entry.write != command.write || entry.id != command.id[5:0]) begin
      bench_fail($sformatf("data command to line %h out of order: got %s id %h, expected %s id %h",
                           command.line, choose(command.write, "write", "read"), command.id,
                           choose(entry.write, "write", "read"), entry.id));
      return;
    end
    expected_commands.delete(index);
    command_delay_of[entry.seq] = int'(command.cycle - entry.accept);
    if (entry.write)
      expected_writes.push_back(entry);
  endfunction

  function automatic void check_data_write(write_done_t done);
    expect_t entry;
    if (expected_writes.size() == 0) begin
      bench_fail($sformatf("data write beats for line %h with no write command", done.line));
      return;
    end
    entry = expected_writes.pop_front();
    if (done.line != entry.line || done.data != entry.data)
      bench_fail($sformatf("data write to line %h carries wrong data", done.line));
  endfunction

  // expected beat under one setting of CTRL.correct
  function automatic bit beat_matches(bit [5:0] id, int half, bit correct, logic [255:0] data,
                                      logic [1:0] status, output int ce_words,
                                      output int ue_words);
    bit [1:0] expected_status;
    bit match;
    ce_words = 0;
    ue_words = 0;
    match = 1;
    for (int w = 4*half; w < 4*half + 4; w++) begin
      bit [63:0] good;
      bit [63:0] raw;
      decoded_t decoded;
      good = read_expect[id][64*w +: 64];
      raw = raw_data[id][64*w +: 64];
      decoded = secded_decode(raw, secded_encode(good));
      if (decoded.outcome == 2'd3) begin
        ue_words++;
      end else begin
        if (decoded.outcome != 2'd0)
          ce_words++;
        if (data[64*(w - 4*half) +: 64] !== (correct ? decoded.word : raw))
          match = 0;
      end
    end
    expected_status = ue_words > 0 ? ST_UE : ce_words > 0 ? ST_CE : ST_OK;
    if (status !== expected_status)
      match = 0;
    return match;
  endfunction

  function automatic void check_beat(bit [5:0] id, int half);
    line_addr_t line;
    line = read_line[id];
    if (read_meta[id]) begin
      if (rsp_data !== '0 || rsp_status !== ST_META)
        bench_fail($sformatf("read %h of metadata address %h: beat %0d data %s status %b",
                             id, line_byte_addr(line), half, choose(rsp_data === '0, "zero", "nonzero"),
                             rsp_status));
      return;
    end
    // a read whose check word is lost returns the raw data, uncounted
    if (read_lost[id] || lost.exists(line)) begin
      if (rsp_status !== ST_UE)
        bench_fail($sformatf("read %h of line %h with a lost check word: beat %0d status %b",
                             id, line, half, rsp_status));
      if (raw_valid[id] && raw_line[id] == line && rsp_data !== raw_data[id][256*half +: 256])
        bench_fail($sformatf("read %h of line %h with a lost check word: beat %0d not raw data",
                             id, line, half));
      return;
    end
    if (!raw_valid[id] || raw_line[id] != line) begin
      bench_fail($sformatf("response for read %h of line %h without a DRAM read of that line",
                           id, line));
      return;
    end
    if (half == 0 && (raw_data[id] ^ raw_injected[id]) != read_expect[id]) begin
      bench_fail($sformatf("DRAM returned other data for read %h of line %h than the requests before it left",
                           id, line));
      return;
    end
    begin
      int ce_now;
      int ue_now;
      int ce_old;
      int ue_old;
      bit match_now;
      bit match_old;
      match_now = beat_matches(id, half, correct_now, rsp_data, rsp_status, ce_now, ue_now);
      match_old = beat_matches(id, half, correct_old, rsp_data, rsp_status, ce_old, ue_old);
      if (!match_now && !(match_old && $realtime < window_end))
        bench_fail($sformatf("read %h of line %h: beat %0d data %s, status %b (expected correct=%0d)",
                             id, line, half,
                             choose(rsp_data === read_expect[id][256*half +: 256], "as written", "wrong"),
                             rsp_status, correct_now));
      expected_counter[DATA_CE] += ce_now;
      expected_counter[DATA_UE] += ue_now;
    end
  endfunction

  function automatic void complete_read(bit [5:0] id);
    read_open[id] = 0;
    id_busy[id] = 0;
    raw_valid[id] = 0;
    outstanding--;
    latency_of[read_seq[id]] = int'(now - read_accept[id]);
    last_response_cycle = now;
  endfunction

  function automatic void monitor_response();
    if (rsp_second) begin
      rsp_second = 0;
      if (rsp_valid !== 1'b1) begin
        bench_fail($sformatf("second beat of the response to %h missing", rsp_open));
        complete_read(rsp_open);
        return;
      end
      if (rsp_last !== 1'b1 || rsp_id !== rsp_open)
        bench_fail($sformatf("second beat of the response to %h has last %b id %h",
                             rsp_open, rsp_last, rsp_id));
      else
        check_beat(rsp_open, 1);
      complete_read(rsp_open);
      return;
    end
    if (rsp_valid !== 1'b1)
      return;
    if (rsp_last !== 1'b0)
      bench_fail($sformatf("response to %h starts with rsp_last", rsp_id));
    if (!read_open[rsp_id]) begin
      bench_fail($sformatf("response with id %h, which has no read outstanding", rsp_id));
      return;
    end
    check_beat(rsp_id, 0);
    rsp_second = 1;
    rsp_open = rsp_id;
  endfunction

  function automatic void check_timeouts();
    for (int i = 0; i < 64; i++) begin
      if (read_open[i] && !read_late[i] && now > read_accept[i] + 64'(read_timeout)) begin
        bench_fail($sformatf("read %h of line %h without response for %0d cycles",
                             i, read_line[i], read_timeout));
        read_late[i] = 1;
      end
    end
  endfunction

  function automatic void step(bit [63:0] cycle);
    now = cycle;
    if (!rst_n) begin
      if (!in_reset)
        on_reset();
      in_reset = 1;
    end else begin
      in_reset = 0;
    end
    // The requester is reset with the channel, and beats the block still sends in the first
    // cycles of a reset are cut off.
    if (!rst_n) begin
      drive_idle();
      return;
    end
    monitor_response();
    drive_request();
    if (cycle[3:0] == 4'd0)
      check_timeouts();
  endfunction

endmodule
