`timescale 1ns/1ps
// DRAM, scheduler and PHY model on the east side of the block
module mdc_dram
  import mdc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sch_cmd_valid,
  output logic         sch_cmd_ready,
  input  logic         sch_cmd_write,
  input  logic [35:0]  sch_cmd_addr,
  input  logic [6:0]   sch_cmd_id,
  input  logic         sch_wr_valid,
  output logic         sch_wr_ready,
  input  logic         sch_wr_last,
  input  logic [255:0] sch_wr_data,
  input  logic [31:0]  sch_wr_mask,
  output logic         sch_wr_drained,

  output logic         phy_rd_valid,
  output logic         phy_rd_last,
  output logic [6:0]   phy_rd_id,
  output logic [255:0] phy_rd_data
);

  // settings, changed by the tests between phases
  int cmd_ready_percent = 100;
  int wr_ready_percent = 100;
  bit cmd_hold = 0;
  bit wr_hold = 0;
  int latency_min = 20;
  int latency_max = 20;
  int drain_delay = 4;
  int kind_drain_delay [5] = '{default: -1};
  bit drained_lag = 0;
  bit keep_reads_on_reset = 0;
  bit trace = 0;

  typedef struct packed {
    bit [63:0] seq;
    bit [6:0] id;
    line_addr_t line;
    bit [63:0] due;
    bit ready;
    line_t data;
    line_t injected;
  } read_t;

  typedef struct packed {
    bit [63:0] seq;
    bit [6:0] id;
    line_addr_t line;
    int beats;
    bit [63:0] mask;
    line_t data;
  } write_t;

  typedef struct packed {
    bit [63:0] seq;
    line_addr_t line;
    bit [63:0] mask;
    line_t data;
    bit [63:0] drain_at;
  } pending_t;

  line_t memory [line_addr_t];
  line_t injected [line_addr_t];
  read_t reads [$];
  write_t writes [$];
  pending_t pending [$];

  // events for the scoreboard and the tests
  command_t data_commands [$];
  write_done_t data_writes [$];
  return_t data_returns [$];
  meta_event_t meta_log [$];

  // check lines whose writeback the test expects before any read of them
  bit writeback_due [line_addr_t];

  bit [63:0] now = 0;
  bit [63:0] seq = 0;
  bit drained_before = 1;
  bit [63:0] last_commit = 0;
  bit in_reset = 0;
  bit sending = 0;
  read_t current;

  // held-offer checks
  bit cmd_waiting = 0;
  bit [43:0] cmd_held = '0;
  bit wr_waiting = 0;
  bit [288:0] wr_held = '0;

  // a taken write command must see its first beat offered soon
  int beat_delay_limit = 8;
  bit [63:0] head_since = 0;
  bit head_offered = 0;
  bit head_reported = 0;

  // statistics
  int kind_reads [5] = '{default: 0};
  int kind_writes [5] = '{default: 0};
  int check_reads_open = 0;
  int check_reads_peak = 0;

  initial begin
    sch_cmd_ready = 0;
    sch_wr_ready = 0;
    sch_wr_drained = 1;
    phy_rd_valid = 0;
    phy_rd_last = 0;
    phy_rd_id = '0;
    phy_rd_data = '0;
  end

  function automatic line_t merge(line_t old_line, line_t new_line, bit [63:0] mask);
    /* verilator no_inline_task */
    line_t result;
    result = old_line;
    for (int i = 0; i < 64; i++)
      if (mask[i])
        result[8*i +: 8] = new_line[8*i +: 8];
    return result;
  endfunction

  // what a read sees now: DRAM plus every complete write still queued
  function automatic line_t view(line_addr_t line);
    line_t result;
    result = memory.exists(line) ? memory[line] : '0;
    foreach (pending[i])
      if (pending[i].line == line)
        result = merge(result, pending[i].data, pending[i].mask);
    return result;
  endfunction

  function automatic line_t peek(line_addr_t line);
    return view(line);
  endfunction

  function automatic bit line_busy(line_addr_t line);
    foreach (pending[i])
      if (pending[i].line == line)
        return 1;
    foreach (writes[i])
      if (writes[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic void poke(line_addr_t line, line_t data);
    if (line_busy(line))
      bench_fail($sformatf("bench: poke of line %h with a write queued", line));
    if (data == '0)
      memory.delete(line);
    else
      memory[line] = data;
    injected.delete(line);
  endfunction

  // a deliberate DRAM error, remembered so that the scoreboard can tell it from a wrong read
  function automatic void flip(line_addr_t line, int bit_index);
    line_t value;
    if (line_busy(line))
      bench_fail($sformatf("bench: flip in line %h with a write queued", line));
    value = memory.exists(line) ? memory[line] : '0;
    value[bit_index] = ~value[bit_index];
    memory[line] = value;
    if (!injected.exists(line))
      injected[line] = '0;
    injected[line][bit_index] = ~injected[line][bit_index];
  endfunction

  function automatic void clear_memory();
    memory.delete();
    injected.delete();
    pending.delete();
  endfunction

  function automatic bit writes_pending();
    return writes.size() != 0 || pending.size() != 0;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && pending.size() == 0 && !sending;
  endfunction

  function automatic void clear_log();
    meta_log.delete();
  endfunction

  function automatic void expect_writeback(line_addr_t line);
    writeback_due[line] = 1;
  endfunction

  function automatic bit writeback_outstanding(line_addr_t line);
    return writeback_due.exists(line);
  endfunction

  function automatic int count_meta(bit write, line_addr_t line);
    int count;
    count = 0;
    foreach (meta_log[i])
      if (meta_log[i].write == write && meta_log[i].line == line)
        count++;
    return count;
  endfunction

  function automatic int count_kind(bit write, int kind);
    int count;
    count = 0;
    foreach (meta_log[i])
      if (meta_log[i].write == write && meta_log[i].kind == 3'(kind))
        count++;
    return count;
  endfunction

  // first cycle of a logged command, or all ones
  function automatic bit [63:0] first_meta(bit write, line_addr_t line);
    foreach (meta_log[i])
      if (meta_log[i].write == write && meta_log[i].line == line)
        return meta_log[i].cycle;
    return '1;
  endfunction

  // last cycle of a logged command, or zero
  function automatic bit [63:0] last_meta(bit write, line_addr_t line);
    bit [63:0] cycle;
    cycle = 0;
    foreach (meta_log[i])
      if (meta_log[i].write == write && meta_log[i].line == line)
        cycle = meta_log[i].cycle;
    return cycle;
  endfunction

  function automatic int pick_latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + random_below(latency_max - latency_min + 1);
  endfunction

  function automatic void on_reset();
    writeback_due.delete();
    writes.delete();
    cmd_waiting = 0;
    wr_waiting = 0;
    if (!keep_reads_on_reset) begin
      reads.delete();
      pending.delete();
      sending = 0;
      check_reads_open = 0;
    end
  endfunction

  // write beats
  function automatic void take_beats(bit ready);
    if (wr_waiting && sch_wr_valid !== 1'b1)
      bench_fail("sch_wr_valid withdrawn before the beat was taken");
    if (wr_waiting && sch_wr_valid === 1'b1 && {sch_wr_last, sch_wr_data, sch_wr_mask} !== wr_held)
      bench_fail("write beat changed while offered");
    wr_waiting = 0;
    if (sch_wr_valid !== 1'b1)
      return;
    if (writes.size() == 0) begin
      bench_fail("write beat offered with no write command taken before it");
      return;
    end
    head_offered = 1;
    if (sch_wr_last !== (writes[0].beats == 1))
      bench_fail($sformatf("sch_wr_last %0d on beat %0d of the write to line %h",
                           sch_wr_last, writes[0].beats, writes[0].line));
    if (!ready) begin
      wr_waiting = 1;
      wr_held = {sch_wr_last, sch_wr_data, sch_wr_mask};
      return;
    end
    writes[0].data[256*writes[0].beats +: 256] = sch_wr_data;
    writes[0].mask[32*writes[0].beats +: 32] = sch_wr_mask;
    writes[0].beats++;
    if (writes[0].beats == 2) begin
      complete_write(writes.pop_front());
      head_since = now;
      head_offered = 0;
      head_reported = 0;
    end
  endfunction

  // The block holds both beats before it offers a write command, so the command at the
  // head of the write queue never waits long for its first beat.
  function automatic void check_beat_delay();
    if (writes.size() == 0 || head_offered || head_reported)
      return;
    if (now > head_since + 64'(beat_delay_limit)) begin
      bench_fail($sformatf("write command to line %h taken, no beat offered for %0d cycles",
                           writes[0].line, beat_delay_limit));
      head_reported = 1;
    end
  endfunction

  function automatic void complete_write(write_t write);
    pending_t entry;
    int kind;
    kind = line_kind(write.line);
    if (!write.id[6]) begin
      write_done_t done;
      if (write.mask != '1)
        bench_fail($sformatf("data write to line %h with mask %h", write.line, write.mask));
      done.id = write.id;
      done.line = write.line;
      done.mask = write.mask;
      done.data = write.data;
      data_writes.push_back(done);
    end else begin
      meta_event_t event_entry;
      if (kind == KIND_ROOT) begin
        bit legal;
        legal = 0;
        for (int w = 0; w < 8; w++)
          if (write.mask == (64'hFF << (8*w)))
            legal = 1;
        if (!legal)
          bench_fail($sformatf("root write to line %h with mask %h", write.line, write.mask));
      end else if (write.mask != '1) begin
        bench_fail($sformatf("metadata write to line %h with mask %h", write.line, write.mask));
      end
      event_entry.write = 1;
      event_entry.kind = 3'(kind);
      event_entry.line = write.line;
      event_entry.mask = write.mask;
      event_entry.cycle = now;
      meta_log.push_back(event_entry);
    end
    if (injected.exists(write.line)) begin
      for (int i = 0; i < 64; i++)
        if (write.mask[i])
          injected[write.line][8*i +: 8] = '0;
    end
    entry.seq = write.seq;
    entry.line = write.line;
    entry.mask = write.mask;
    entry.data = write.data;
    entry.drain_at = now + 64'(kind_drain_delay[kind] >= 0 ? kind_drain_delay[kind] : drain_delay);
    pending.push_back(entry);
  endfunction

  // commands
  function automatic void take_command(bit ready);
    line_addr_t line;
    int kind;
    if (cmd_waiting && sch_cmd_valid !== 1'b1)
      bench_fail("sch_cmd_valid withdrawn before the command was taken");
    if (cmd_waiting && sch_cmd_valid === 1'b1 && {sch_cmd_write, sch_cmd_addr, sch_cmd_id} !== cmd_held)
      bench_fail("command changed while offered");
    cmd_waiting = 0;
    if (sch_cmd_valid !== 1'b1)
      return;
    if (!ready) begin
      cmd_waiting = 1;
      cmd_held = {sch_cmd_write, sch_cmd_addr, sch_cmd_id};
      return;
    end
    line = sch_cmd_addr[35:6];
    kind = line_kind(line);
    if (sch_cmd_addr[5:0] != 6'd0)
      bench_fail($sformatf("command address %h not line aligned", sch_cmd_addr));
    if (sch_cmd_id[6] && (kind == KIND_DATA || kind == KIND_OTHER))
      bench_fail($sformatf("metadata command %h to address %h outside the tables",
                           sch_cmd_id, sch_cmd_addr));
    if (!sch_cmd_id[6] && sch_cmd_write && kind != KIND_DATA)
      bench_fail($sformatf("data write command to metadata address %h", sch_cmd_addr));
    if (writeback_due.exists(line)) begin
      if (sch_cmd_write)
        writeback_due.delete(line);
      else
        bench_fail($sformatf("check line %h read while its writeback is pending", line));
    end
    seq++;
    if (trace)
      $display("%0d: %s command id %h line %h", now, choose(sch_cmd_write, "write", "read"),
               sch_cmd_id, line);
    if (sch_cmd_write) begin
      write_t write;
      write.seq = seq;
      write.id = sch_cmd_id;
      write.line = line;
      write.beats = 0;
      write.mask = '0;
      write.data = '0;
      if (writes.size() == 0) begin
        head_since = now;
        head_offered = 0;
        head_reported = 0;
      end
      writes.push_back(write);
      kind_writes[sch_cmd_id[6] ? kind : KIND_DATA]++;
    end else begin
      read_t read;
      foreach (reads[i])
        if (reads[i].id == sch_cmd_id)
          bench_fail($sformatf("read command id %h while a read with that id is outstanding",
                               sch_cmd_id));
      read.seq = seq;
      read.id = sch_cmd_id;
      read.line = line;
      read.due = now + 64'(pick_latency());
      read.ready = 0;
      read.data = '0;
      read.injected = '0;
      reads.push_back(read);
      kind_reads[sch_cmd_id[6] ? kind : KIND_DATA]++;
      if (sch_cmd_id[6] && kind == KIND_CHECK) begin
        check_reads_open++;
        if (check_reads_open > check_reads_peak)
          check_reads_peak = check_reads_open;
      end
    end
    if (!sch_cmd_id[6]) begin
      command_t command;
      command.write = sch_cmd_write;
      command.id = sch_cmd_id;
      command.line = line;
      command.cycle = now;
      data_commands.push_back(command);
    end else if (!sch_cmd_write) begin
      meta_event_t event_entry;
      event_entry.write = 0;
      event_entry.kind = 3'(kind);
      event_entry.line = line;
      event_entry.mask = '0;
      event_entry.cycle = now;
      meta_log.push_back(event_entry);
    end
  endfunction

  // A read takes its data once every earlier write to its line is complete. Beats come in
  // command order, so no later write to the line can be complete by then.
  function automatic void resolve_reads();
    foreach (reads[i]) begin
      if (!reads[i].ready) begin
        bit blocked;
        blocked = 0;
        foreach (writes[j])
          if (writes[j].line == reads[i].line && writes[j].seq < reads[i].seq)
            blocked = 1;
        if (!blocked) begin
          reads[i].ready = 1;
          reads[i].data = view(reads[i].line);
          reads[i].injected = injected.exists(reads[i].line) ? injected[reads[i].line] : '0;
        end
      end
    end
  endfunction

  function automatic void drain();
    while (pending.size() > 0 && pending[0].drain_at <= now) begin
      pending_t entry;
      entry = pending.pop_front();
      last_commit = now;
      memory[entry.line] = merge(memory.exists(entry.line) ? memory[entry.line] : '0,
                                 entry.data, entry.mask);
    end
  endfunction

  function automatic void drive_return();
    if (sending) begin
      phy_rd_valid = 1;
      phy_rd_last = 1;
      phy_rd_id = current.id;
      phy_rd_data = current.data[511:256];
      sending = 0;
      return;
    end
    begin
      int best;
      best = -1;
      foreach (reads[i])
        if (reads[i].ready && reads[i].due <= now)
          if (best < 0 || reads[i].due < reads[best].due)
            best = i;
      if (best < 0) begin
        phy_rd_valid = 0;
        phy_rd_last = random_percent(50);
        phy_rd_id = 7'(random64());
        phy_rd_data = {random64(), random64(), random64(), random64()};
        return;
      end
      current = reads[best];
      reads.delete(best);
      if (current.id[6] && line_kind(current.line) == KIND_CHECK && check_reads_open > 0)
        check_reads_open--;
      if (!current.id[6]) begin
        return_t entry;
        entry.id = current.id;
        entry.line = current.line;
        entry.data = current.data;
        entry.injected = current.injected;
        data_returns.push_back(entry);
      end
      phy_rd_valid = 1;
      phy_rd_last = 0;
      phy_rd_id = current.id;
      phy_rd_data = current.data[255:0];
      sending = 1;
    end
  endfunction

  // With drained_lag the flag is as late as the interface allows: a taken command without
  // beats leaves it high, and it falls only in the cycle after the first beat is taken.
  function automatic void drive_drained();
    bit drained_now;
    if (drained_lag) begin
      drained_now = pending.size() == 0 && !(writes.size() > 0 && writes[0].beats > 0);
      sch_wr_drained = drained_before;
    end else begin
      drained_now = writes.size() == 0 && pending.size() == 0;
      sch_wr_drained = drained_now;
    end
    drained_before = drained_now;
  endfunction

  // one clk cycle, called at the falling edge: the outputs set here are sampled at the next
  // rising edge, and the block's outputs seen here are the ones it presents at that edge
  function automatic void step(bit [63:0] cycle);
    bit cmd_ready_next;
    bit wr_ready_next;
    now = cycle;
    if (!rst_n) begin
      if (!in_reset)
        on_reset();
      in_reset = 1;
      sch_cmd_ready = 0;
      sch_wr_ready = 0;
      drive_drained();
      if (keep_reads_on_reset) begin
        resolve_reads();
        drive_return();
      end else begin
        phy_rd_valid = 0;
        phy_rd_last = 0;
      end
      drain();
      return;
    end
    in_reset = 0;

    cmd_ready_next = !cmd_hold && random_percent(cmd_ready_percent);
    wr_ready_next = !wr_hold && random_percent(wr_ready_percent);
    take_beats(wr_ready_next);
    take_command(cmd_ready_next);
    check_beat_delay();
    sch_cmd_ready = cmd_ready_next;
    sch_wr_ready = wr_ready_next;
    drain();
    resolve_reads();
    drive_return();
    drive_drained();
  endfunction

endmodule
