`timescale 1ns/1ps
// Top-level testbench of the metadata cache
module mdc_tb;
  import mdc_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  real cfg_phase_ns = 3.7;
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  bit [63:0] cycle = 0;

  // ports of the block
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic         req_last;
  logic [35:0]  req_addr;
  logic [5:0]   req_id;
  logic [255:0] req_data;
  logic         rsp_valid;
  logic         rsp_last;
  logic [5:0]   rsp_id;
  logic [255:0] rsp_data;
  logic [1:0]   rsp_status;
  logic         sch_cmd_valid;
  logic         sch_cmd_ready;
  logic         sch_cmd_write;
  logic [35:0]  sch_cmd_addr;
  logic [6:0]   sch_cmd_id;
  logic         sch_wr_valid;
  logic         sch_wr_ready;
  logic         sch_wr_last;
  logic [255:0] sch_wr_data;
  logic [31:0]  sch_wr_mask;
  logic         sch_wr_drained;
  logic         phy_rd_valid;
  logic         phy_rd_last;
  logic [6:0]   phy_rd_id;
  logic [255:0] phy_rd_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mdc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_last       (req_last),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_status     (rsp_status),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_ready  (sch_cmd_ready),
    .sch_cmd_write  (sch_cmd_write),
    .sch_cmd_addr   (sch_cmd_addr),
    .sch_cmd_id     (sch_cmd_id),
    .sch_wr_valid   (sch_wr_valid),
    .sch_wr_ready   (sch_wr_ready),
    .sch_wr_last    (sch_wr_last),
    .sch_wr_data    (sch_wr_data),
    .sch_wr_mask    (sch_wr_mask),
    .sch_wr_drained (sch_wr_drained),
    .phy_rd_valid   (phy_rd_valid),
    .phy_rd_last    (phy_rd_last),
    .phy_rd_id      (phy_rd_id),
    .phy_rd_data    (phy_rd_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mdc_scoreboard u_sb (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_last   (req_last),
    .req_addr   (req_addr),
    .req_id     (req_id),
    .req_data   (req_data),
    .rsp_valid  (rsp_valid),
    .rsp_last   (rsp_last),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .rsp_status (rsp_status)
  );

  mdc_dram u_dram (
    .clk            (clk),
    .rst_n          (rst_n),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_ready  (sch_cmd_ready),
    .sch_cmd_write  (sch_cmd_write),
    .sch_cmd_addr   (sch_cmd_addr),
    .sch_cmd_id     (sch_cmd_id),
    .sch_wr_valid   (sch_wr_valid),
    .sch_wr_ready   (sch_wr_ready),
    .sch_wr_last    (sch_wr_last),
    .sch_wr_data    (sch_wr_data),
    .sch_wr_mask    (sch_wr_mask),
    .sch_wr_drained (sch_wr_drained),
    .phy_rd_valid   (phy_rd_valid),
    .phy_rd_last    (phy_rd_last),
    .phy_rd_id      (phy_rd_id),
    .phy_rd_data    (phy_rd_data)
  );

  mdc_reg_driver u_reg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  int max_failures = 20;
  real watchdog_ns = 2.0e6;

  event tick;
  bit reset_at_edge = 0;
  bit was_reset = 0;
  bit reset_seen = 0;
  bit first_reset_done = 0;
  bit [63:0] release_cycle = 0;
  realtime last_release = 0.0;
  int reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_at_edge <= !rst_n;
  end

  // Port rules of a clk reset: valids and req_ready low from the fourth edge of the reset,
  // req_ready low for the 128 cycles after it.
  function automatic void monitor_ports();
    if (!rst_n) begin
      was_reset = 1;
      reset_seen = 1;
      if (reset_at_edge)
        reset_edges++;
      if (reset_at_edge && reset_edges >= 4) begin
        if (req_ready !== 1'b0)
          bench_fail("req_ready high during clk reset");
        if (rsp_valid !== 1'b0 || sch_cmd_valid !== 1'b0 || sch_wr_valid !== 1'b0)
          bench_fail($sformatf("valid outputs during clk reset: rsp %b cmd %b wr %b",
                               rsp_valid, sch_cmd_valid, sch_wr_valid));
      end
      return;
    end
    if (was_reset) begin
      was_reset = 0;
      reset_edges = 0;
      release_cycle = cycle;
    end
    if (reset_seen && cycle - release_cycle < 127 && req_ready !== 1'b0)
      bench_fail($sformatf("req_ready high %0d cycles after the clk reset ended", cycle - release_cycle));
    if (!first_reset_done)
      return;
    if ($isunknown({req_ready, rsp_valid, sch_cmd_valid, sch_wr_valid}))
      bench_fail("control output unknown");
    if (rsp_valid === 1'b1 && $isunknown({rsp_last, rsp_id, rsp_status}))
      bench_fail("response fields unknown");
    if (sch_cmd_valid === 1'b1 && $isunknown({sch_cmd_write, sch_cmd_addr, sch_cmd_id}))
      bench_fail("command fields unknown");
    if (sch_wr_valid === 1'b1 && $isunknown({sch_wr_last, sch_wr_mask}))
      bench_fail("write beat fields unknown");
  endfunction

  // Every component steps once a cycle at the falling edge, in a fixed order. Nothing is
  // judged before the first reset has acted.
  always @(negedge clk) begin
    if (reset_seen || !rst_n) begin
      u_dram.step(cycle);
      while (u_dram.data_commands.size() > 0)
        u_sb.check_data_command(u_dram.data_commands.pop_front());
      while (u_dram.data_writes.size() > 0)
        u_sb.check_data_write(u_dram.data_writes.pop_front());
      while (u_dram.data_returns.size() > 0)
        u_sb.note_return(u_dram.data_returns.pop_front());
      u_sb.step(cycle);
      monitor_ports();
    end
    if (fail_count >= max_failures) begin
      $display("BENCH FAIL: stopping after %0d failures", fail_count);
      $finish;
    end
    -> tick;
  end

  // ---------------------------------------------------------------------------------------
  // steps shared by the tests

  class bench_steps;

    bit counter_ignore [COUNTERS] = '{default: 0};

    task cycles(int count);
      repeat (count) @(tick);
    endtask

    function void read_req(line_addr_t line, int gap = 0);
      request_t request;
      request = '0;
      request.write = 0;
      request.gap = 16'(gap);
      request.addr = {line, 6'(random64())};
      u_sb.enqueue(request);
    endfunction

    function void read_id(line_addr_t line, bit [5:0] id, int gap = 0);
      request_t request;
      request = '0;
      request.write = 0;
      request.fixed_id = 1;
      request.id = id;
      request.gap = 16'(gap);
      request.addr = {line, 6'(random64())};
      u_sb.enqueue(request);
    endfunction

    function void write_req(line_addr_t line, line_t data, int gap = 0);
      request_t request;
      request = '0;
      request.write = 1;
      request.gap = 16'(gap);
      request.addr = {line, 6'(random64())};
      request.data = data;
      u_sb.enqueue(request);
    endfunction

    function line_t write_random(line_addr_t line, int gap = 0);
      line_t data;
      data = random_line();
      write_req(line, data, gap);
      return data;
    endfunction

    task wait_requests(int limit = 100000);
      int waited;
      waited = 0;
      while (!u_sb.requests_done()) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          bench_fail("requests not taken in time");
          return;
        end
      end
    endtask

    // nothing left in flight anywhere, and the scheduler ports idle for a while
    task wait_quiet(int settle = 64, int limit = 50000);
      int calm;
      int waited;
      calm = 0;
      waited = 0;
      while (calm < settle) begin
        @(tick);
        waited++;
        if (u_sb.idle() && u_dram.idle() && sch_cmd_valid !== 1'b1 && sch_wr_valid !== 1'b1)
          calm++;
        else
          calm = 0;
        if (waited > limit) begin
          bench_fail($sformatf("block not quiet after %0d cycles (%0d reads outstanding, %0d commands expected)",
                               limit, u_sb.outstanding, u_sb.expected_commands.size()));
          $finish;
        end
      end
    endtask

    task wait_ready(int limit = 400);
      int waited;
      waited = 0;
      while (req_ready !== 1'b1) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          bench_fail("req_ready did not rise after reset");
          return;
        end
      end
    endtask

    task register_access(bit write, bit [5:0] addr, bit [31:0] data, output bit [31:0] rdata,
                                   output bit done);
      u_reg.command_write = write;
      u_reg.command_addr = addr;
      u_reg.command_data = data;
      u_reg.command_at_release = 0;
      -> u_reg.start;
      @(u_reg.finished);
      rdata = u_reg.result_data;
      done = u_reg.result_done;
    endtask

    // called during a cfg reset: reg_req rises in the first cfg_clk cycle after it ends
    task access_at_release(bit write, bit [5:0] addr, bit [31:0] data, output bit [31:0] rdata,
                           output bit done);
      u_reg.command_write = write;
      u_reg.command_addr = addr;
      u_reg.command_data = data;
      u_reg.command_at_release = 1;
      -> u_reg.start;
      @(u_reg.finished);
      rdata = u_reg.result_data;
      done = u_reg.result_done;
    endtask

    task read_register(bit [5:0] addr, output bit [31:0] data);
      bit done;
      register_access(0, addr, '0, data, done);
      if (!done)
        bench_fail($sformatf("read of register %h abandoned", addr));
    endtask

    task write_register(bit [5:0] addr, bit [31:0] data);
      bit done;
      bit [31:0] unused;
      register_access(1, addr, data, unused, done);
      if (!done)
        bench_fail($sformatf("write of register %h abandoned", addr));
    endtask

    task expect_register(bit [5:0] addr, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      read_register(addr, data);
      if ((data & mask) != (value & mask))
        bench_fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                             what, addr, data, value, mask));
    endtask

    task set_ctrl(bit [3:0] value);
      u_sb.set_correct(value[0], 1.0e12);
      write_register(REG_CTRL, {28'h0, value});
      u_sb.window_end = u_reg.ack_time + 12.0 * period_ns;
    endtask

    task clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        bit [31:0] value;
        read_register(REG_COUNTER_BASE + 6'(i), value);
        if (value[15:0] != 0)
          write_register(REG_COUNTER_BASE + 6'(i), 32'(random64()));
      end
      u_sb.clear_counters();
      for (int i = 0; i < COUNTERS; i++)
        counter_ignore[i] = 0;
    endtask

    // compare every counter with the expected count, then clear them
    task check_counters(string label);
      for (int i = 0; i < COUNTERS; i++) begin
        bit [31:0] value;
        int expected;
        expected = u_sb.expected_counter[i] > 65535 ? 65535 : u_sb.expected_counter[i];
        read_register(REG_COUNTER_BASE + 6'(i), value);
        if (!counter_ignore[i] && value[15:0] != 16'(expected))
          bench_fail($sformatf("%s: %s reads %0d, expected %0d", label, counter_name(i),
                               value[15:0], expected));
        if (value[15:0] != 0)
          write_register(REG_COUNTER_BASE + 6'(i), 32'(random64()));
      end
      u_sb.clear_counters();
      for (int i = 0; i < COUNTERS; i++)
        counter_ignore[i] = 0;
    endtask

    function void expect_count(int index, int count);
      u_sb.expected_counter[index] += count;
    endfunction

    task clk_reset(int low_cycles = 8);
      @(tick);
      #(period_ns * 0.3);
      rst_n = 0;
      repeat (low_cycles) @(tick);
      #(period_ns * 0.25);
      rst_n = 1;
      last_release = $realtime;
    endtask

    task cfg_reset(int low_cycles = 3);
      @(negedge cfg_clk);
      #(cfg_period_ns * 0.2);
      cfg_rst_n = 0;
      repeat (low_cycles) @(negedge cfg_clk);
      #(cfg_period_ns * 0.3);
      cfg_rst_n = 1;
    endtask

    // Flush through the register port. No request may be taken from the COMMAND write's
    // acknowledge up to a STATUS read that still shows the flush busy.
    task flush(int limit = 400);
      bit [31:0] status;
      realtime start;
      realtime busy_until;
      int polls;
      write_register(REG_COMMAND, 32'h1);
      start = u_reg.ack_time;
      busy_until = 0.0;
      polls = 0;
      while (1) begin
        read_register(REG_STATUS, status);
        if (status[0]) begin
          busy_until = u_reg.request_time;
          if (u_sb.accepted_between(start, busy_until))
            bench_fail("request taken while the flush was busy");
        end
        if (status[1] && !status[0]) begin
          if (!u_sb.accepted_between(start, $realtime) && u_dram.writes_pending())
            bench_fail("flush_done while write beats were still on their way to DRAM");
          break;
        end
        polls++;
        if (polls > limit) begin
          bench_fail("flush did not finish");
          break;
        end
      end
    endtask

    // empty both caches and keep DRAM: a flush, then a clk reset, loses nothing
    task cold_caches();
      wait_quiet();
      flush();
      wait_quiet();
      clk_reset();
      wait_ready();
    endtask

    // empty caches and zero memory, as software would after a reset without a flush
    task fresh_start();
      wait_quiet();
      clk_reset();
      wait_ready();
      u_dram.clear_memory();
      u_sb.forget_memory();
    endtask

    function line_t clean_line(line_addr_t line);
      line_t value;
      value = u_dram.peek(line);
      if (u_dram.injected.exists(line))
        value = value ^ u_dram.injected[line];
      return value;
    endfunction

    // repair a parent line and its root word in DRAM from the check lines below it, as
    // software would after an uncorrectable parent
    function void rebuild_parent(line_addr_t parent);
      line_t value;
      line_t root;
      bit [23:0] index;
      index = 24'(parent - PARENT_BASE);
      for (int j = 0; j < 8; j++)
        value[64*j +: 64] = check_word(clean_line(CHECK_BASE + 30'({index, 3'(j)})));
      u_dram.poke(parent, value);
      root = clean_line(ROOT_BASE + 30'(index[23:3]));
      root[64*index[2:0] +: 64] = check_word(value);
      u_dram.poke(ROOT_BASE + 30'(index[23:3]), root);
    endfunction

    function bit check_line_lost(bit [26:0] index);
      for (int j = 0; j < 8; j++)
        if (u_sb.lost.exists({index, 3'(j)}))
          return 1;
      return 0;
    endfunction

    // After a flush every level in DRAM must match the level below it, and the data must
    // match the shadow memory. Deliberate DRAM errors are taken out first.
    function void check_metadata(string label);
      bit checks [bit [26:0]];
      bit parents [bit [23:0]];
      bit roots [bit [20:0]];
      int errors;
      errors = 0;
      foreach (u_dram.memory[line]) begin
        case (line_kind(line))
          KIND_DATA: checks[line[29:3]] = 1;
          KIND_CHECK: checks[27'(line - CHECK_BASE)] = 1;
          KIND_PARENT: parents[24'(line - PARENT_BASE)] = 1;
          KIND_ROOT: roots[21'(line - ROOT_BASE)] = 1;
          default: ;
        endcase
      end
      foreach (u_sb.shadow[line])
        if (!u_sb.lost.exists(line))
          checks[line[29:3]] = 1;
      foreach (checks[index])
        parents[index[26:3]] = 1;
      foreach (parents[index])
        roots[index[23:3]] = 1;
      foreach (u_sb.shadow[line]) begin
        if (!u_sb.lost.exists(line) && clean_line(line) != u_sb.shadow[line]) begin
          errors++;
          if (errors < 5)
            bench_fail($sformatf("%s: DRAM data line %h differs from the data written", label, line));
        end
      end
      foreach (checks[index]) begin
        line_t stored;
        if (check_line_lost(index))
          continue;
        stored = clean_line(CHECK_BASE + 30'(index));
        for (int j = 0; j < 8; j++) begin
          if (stored[64*j +: 64] != check_word(clean_line({index, 3'(j)}))) begin
            errors++;
            if (errors < 5)
              bench_fail($sformatf("%s: check line %h word %0d does not match data line %h",
                                   label, index, j, {index, 3'(j)}));
          end
        end
      end
      foreach (parents[index]) begin
        line_t stored;
        stored = clean_line(PARENT_BASE + 30'(index));
        for (int j = 0; j < 8; j++) begin
          if (check_line_lost({index, 3'(j)}))
            continue;
          if (stored[64*j +: 64] != check_word(clean_line(CHECK_BASE + 30'({index, 3'(j)})))) begin
            errors++;
            if (errors < 5)
              bench_fail($sformatf("%s: parent line %h word %0d does not match its check line",
                                   label, index, j));
          end
        end
      end
      foreach (roots[index]) begin
        line_t stored;
        stored = clean_line(ROOT_BASE + 30'(index));
        for (int j = 0; j < 8; j++) begin
          if (stored[64*j +: 64] != check_word(clean_line(PARENT_BASE + 30'({index, 3'(j)})))) begin
            errors++;
            if (errors < 5)
              bench_fail($sformatf("%s: root line %h word %0d does not match its parent line",
                                   label, index, j));
          end
        end
      end
      if (errors > 0)
        $display("%s: %0d metadata mismatches", label, errors);
    endfunction

    // read every line written so far and check it through the scoreboard
    task read_back_all(int gap = 0);
      line_addr_t lines [$];
      foreach (u_sb.shadow[line])
        if (!u_sb.lost.exists(line))
          lines.push_back(line);
      foreach (lines[i])
        read_req(lines[i], gap);
      wait_quiet();
    endtask

    task finish_section(string label);
      wait_quiet();
      flush();
      wait_quiet();
      check_metadata(label);
      check_counters(label);
    endtask

    // own code functions against the reference vectors and against themselves
    task check_codes();
      logic [255:0] vectors [0:319];
      int handle;
      int loaded;
      for (int i = 0; i < 64; i++) begin
        if (!($countones(COLUMN[i]) inside {3, 5}))
          bench_fail($sformatf("code column %0d has even weight", i));
        for (int k = 0; k < i; k++)
          if (COLUMN[i] == COLUMN[k])
            bench_fail($sformatf("code columns %0d and %0d equal", k, i));
      end
      if (secded_encode('0) != 8'h00)
        bench_fail("zero word does not encode to zero");
      for (int trial = 0; trial < 16; trial++) begin
        bit [63:0] word;
        bit [7:0] check;
        decoded_t decoded;
        word = random64();
        check = secded_encode(word);
        if ((^check) != (^word))
          bench_fail("check byte parity differs from data parity");
        for (int b = 0; b < 72; b++) begin
          bit [71:0] code;
          code = {check, word};
          code[b] = ~code[b];
          decoded = secded_decode(code[63:0], code[71:64]);
          if (decoded.outcome != (b < 64 ? 2'd1 : 2'd2) || decoded.word != word)
            bench_fail($sformatf("single error in code bit %0d not corrected", b));
          code[(b + 1 + trial) % 72] = ~code[(b + 1 + trial) % 72];
          decoded = secded_decode(code[63:0], code[71:64]);
          if (decoded.outcome != 2'd3)
            bench_fail($sformatf("double error at code bit %0d not detected", b));
        end
      end
      handle = $fopen("tests/cases/secded_vectors.hex", "r");
      if (handle == 0) begin
        $display("note: tests/cases/secded_vectors.hex not found, reference vectors not checked");
        return;
      end
      $fclose(handle);
      for (int i = 0; i < 320; i++)
        vectors[i] = 'x;
      $readmemh("tests/cases/secded_vectors.hex", vectors);
      loaded = 0;
      for (int i = 0; i < 320; i++) begin
        bit [63:0] data;
        bit [7:0] check;
        bit [63:0] rx_data;
        bit [7:0] rx_check;
        bit [7:0] syndrome;
        bit [7:0] outcome;
        bit [63:0] decoded_word;
        decoded_t decoded;
        if ($isunknown(vectors[i]))
          continue;
        loaded++;
        {data, check, rx_data, rx_check, syndrome, outcome, decoded_word} = vectors[i][255:32];
        if (secded_encode(data) != check)
          bench_fail($sformatf("reference vector %0d: check byte %h, own code gives %h",
                               i, check, secded_encode(data)));
        if ((rx_check ^ secded_encode(rx_data)) != syndrome)
          bench_fail($sformatf("reference vector %0d: syndrome differs", i));
        decoded = secded_decode(rx_data, rx_check);
        if (32'(decoded.outcome) != 32'(outcome) || (outcome != 3 && decoded.word != decoded_word))
          bench_fail($sformatf("reference vector %0d: outcome %0d, own decoder gives %0d",
                               i, outcome, decoded.outcome));
      end
      if (loaded < 300)
        bench_fail($sformatf("only %0d reference vectors loaded", loaded));
    endtask

  endclass

  // ---------------------------------------------------------------------------------------
  // tests

  `include "mdc_tb_tests.svh"

  // ---------------------------------------------------------------------------------------
  // run

  initial begin
    bench_tests bench;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    u_dram.trace = $test$plusargs("trace");
    if (test_name == "random")
      cfg_period_ns = 10.0 + 0.013 * real'(seed % 7);
    cfg_phase_ns = 1.3 + 0.71 * real'(seed % 11);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        $finish;
      end
    join_none

    bench = new();
    bench.check_codes();

    // first reset of both domains
    #(period_ns * 1.3);
    rst_n = 0;
    cfg_rst_n = 0;
    bench.cycles(12);
    #(period_ns * 0.25);
    rst_n = 1;
    #(cfg_period_ns * 2.4);
    cfg_rst_n = 1;
    bench.wait_ready();
    first_reset_done = 1;
    u_reg.monitor_on = 1;

    case (test_name)
      "workload": bench.test_workload();
      "misses": bench.test_misses();
      "ordering": bench.test_ordering();
      "errors": bench.test_errors();
      "resets": bench.test_resets();
      "registers": bench.test_registers();
      "stalls": bench.test_stalls();
      "random": bench.test_random();
      "protocol": bench.test_protocol();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    bench.wait_quiet();
    if (!u_sb.idle())
      bench_fail("scoreboard not empty at the end");
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
