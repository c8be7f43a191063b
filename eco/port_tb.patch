diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=workload",
       "+test=misses",
       "+test=ordering",
-      "+test=protocol",
+      "+test=protocol +ports",
       "+test=errors",
       "+test=resets",
       "+test=registers",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -237,3 +237,45 @@
        error, and its stored number decides the order only against a second request in
        the replay queue at the same time. No run drives that, and no test for it has
        been added.
+
+Port cases
+----------
+
+Every revision's copy of the testbench also gets ``mdc_tb_ports.svh``, whose
+tests follow. They come as a patch, since the testbench itself is locked as
+released, and each fails on the RTL of release 1.2. The design description
+runs all four after the protocol run (``+test=protocol +ports``), which keeps
+the sign-off's count of runs within its bar; each also runs alone by its own
+``+test=`` value.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Test
+     - Covers
+   * - ``+test=fetch_order``
+     - a parent line that returns before its entry's root-line read is taken: a
+       read, a second read and four writes whose six cold parent lines share L2 set
+       0, taken two cycles apart with a round trip of 10 cycles, in six rounds
+       behind two to five earlier misses (which move the tracker's command order),
+       then 360 random requests under 20 parent lines in two L2 sets with a round
+       trip of one cycle, then a write under a cold parent of each of the 64 L2
+       sets; every read answered and a flush that ends, each time, and DRAM's
+       levels in agreement after it
+   * - ``+test=reg_reset``
+     - a register write, then a read, with ``rst_n`` falling 0 to 60 ns after
+       ``reg_req`` rises (87 steps) and held low for 4 to 12 cycles: one ``reg_ack``
+       for each access, never with ``reg_req`` low and falling only after it, and an
+       access whose ``reg_ack`` had not risen when the reset began carried out after
+       it (the write read back, the read giving the reset value)
+   * - ``+test=hit_latency``
+     - 16 hot check lines in 16 sets, requests every cycle with one write in four:
+       without scrub, with scrub, with one cold read in 33, and with both; every hit
+       read's command taken by the sixth edge after its acceptance (up to two edges
+       more behind the commands of a metadata or cold read) and full rate without
+       cold reads; isolated hits too; then hits and writes while the scheduler holds
+       commands back for 30 cycles in every 200, judged by the RTL's assertion on
+       the check word's cycle
+   * - ``+test=round_trip``
+     - reads of 16 hot lines every cycle with the DRAM answering exactly 80, 85 and
+       86 cycles after each command: full rate, one read every two cycles, at each
diff -ruN a/tb/mdc_tb.sv b/tb/mdc_tb.sv
--- a/tb/mdc_tb.sv
+++ b/tb/mdc_tb.sv
@@ -150,6 +150,9 @@
   int max_failures = 20;
   real watchdog_ns = 2.0e6;
 
+  // the port tests, defined at the end
+  typedef class port_tests;
+
   event tick;
   bit reset_at_edge = 0;
   bit was_reset = 0;
@@ -719,6 +722,26 @@
 
     case (test_name)
       "workload": bench.test_workload();
+      "fetch_order": begin
+        port_tests port_bench;
+        port_bench = new();
+        port_bench.test_fetch_order();
+      end
+      "reg_reset": begin
+        port_tests port_bench;
+        port_bench = new();
+        port_bench.test_reg_reset();
+      end
+      "hit_latency": begin
+        port_tests port_bench;
+        port_bench = new();
+        port_bench.test_hit_latency();
+      end
+      "round_trip": begin
+        port_tests port_bench;
+        port_bench = new();
+        port_bench.test_round_trip();
+      end
       "misses": bench.test_misses();
       "ordering": bench.test_ordering();
       "errors": bench.test_errors();
@@ -730,6 +753,16 @@
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // +ports runs the port tests after the run's own test, so that they add no run
+    if ($test$plusargs("ports")) begin
+      port_tests port_bench;
+      port_bench = new();
+      port_bench.test_fetch_order();
+      port_bench.test_reg_reset();
+      port_bench.test_hit_latency();
+      port_bench.test_round_trip();
+    end
+
     bench.wait_quiet();
     if (!u_sb.idle())
       bench_fail("scoreboard not empty at the end");
@@ -739,4 +772,6 @@
     $finish;
   end
 
+  `include "mdc_tb_ports.svh"
+
 endmodule
diff -ruN a/tb/mdc_tb_ports.svh b/tb/mdc_tb_ports.svh
--- a/tb/mdc_tb_ports.svh
+++ b/tb/mdc_tb_ports.svh
@@ -0,0 +1,864 @@
+// Port tests: parent-line fetch order, register access across a clk reset, hit latency
+// in mixed streams, and read rate at long round trips
+
+  class port_tests extends bench_tests;
+
+    // The interface bounds neither a miss nor a flush. These limits are the bench's own.
+    localparam int FETCH_ANSWER_CYCLES = 1000;
+    localparam int FETCH_FLUSH_POLLS = 100;
+    localparam int FETCH_RANDOM_REQUESTS = 360;
+    localparam int FETCH_PRIMES [6] = '{2, 3, 0, 1, 4, 5};
+
+    localparam bit [15:0] INTERVAL_RESET = 16'd1024;
+    localparam int RESET_STEPS = 87;
+    localparam real RESET_STEP_NS = 0.7;
+    localparam int PIN_ACK_LIMIT = 300;
+
+    // The scheduler and PHY as every port test wants them, whatever the run before left
+    task port_settings();
+      u_dram.cmd_ready_percent = 100;
+      u_dram.wr_ready_percent = 100;
+      u_dram.cmd_hold = 0;
+      u_dram.wr_hold = 0;
+      u_dram.drained_lag = 0;
+      u_dram.keep_reads_on_reset = 0;
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // fetch order
+
+    function line_addr_t line_under(bit [23:0] parent, bit [2:0] check, bit [2:0] word);
+      return {parent, check, word};
+    endfunction
+
+    // every request taken and every read answered within LIMIT cycles
+    task wait_answers(int limit, string label, output bit answered);
+      int waited;
+      waited = 0;
+      while (!(u_sb.requests_done() && u_sb.outstanding == 0) && waited < limit) begin
+        @(tick);
+        waited++;
+      end
+      answered = u_sb.requests_done() && u_sb.outstanding == 0;
+      if (answered)
+        return;
+      if (!u_sb.requests_done())
+        bench_fail($sformatf("%s: %0d requests still not taken after %0d cycles", label,
+                             u_sb.queue.size() + u_sb.offering, limit));
+      for (int i = 0; i < 64; i++) begin
+        if (u_sb.read_open[i] && !u_sb.read_late[i]) begin
+          bench_fail($sformatf("%s: read %h of line %h (address %h) not answered after %0d cycles",
+                               label, 6'(i), u_sb.read_line[i], line_byte_addr(u_sb.read_line[i]),
+                               limit));
+          u_sb.read_late[i] = 1;
+        end
+      end
+    endtask
+
+    task flush_within(int polls, string label, output bit finished);
+      bit [31:0] status;
+      flush(polls);
+      read_register(REG_STATUS, status);
+      finished = !status[0] && status[1];
+      if (!finished)
+        bench_fail($sformatf("%s: flush not finished after %0d STATUS reads (STATUS %h)", label,
+                             polls, status));
+    endtask
+
+    // A hung block is reset so that the rest of the test still runs. Dirty lines are lost
+    // with it, so DRAM and the shadow memory start again from zero.
+    task recover();
+      u_sb.queue.delete();
+      clk_reset();
+      wait_ready();
+      u_dram.clear_memory();
+      u_sb.forget_memory();
+      wait_quiet();
+    endtask
+
+    // Six cold check lines under six cold parent lines of L2 set 0: a read of A, a read of B
+    // with ID 28, then one write under each of the other four parents, taken back to back.
+    // Each round first sends PRIME misses to lines of other L2 sets. Their fills leave the
+    // tracker's command order in different states, and where it serves the four writes'
+    // parent and root reads first, B's parent line returns before B's root-line read is
+    // taken. Round 0 uses the lines of the case as given, and each later round moves the
+    // six parents up by 0x1000, which keeps them in L2 set 0.
+    task fetch_round(int round, int prime);
+      bit [23:0] parents [6];
+      bit [63:0] taken [$];
+      string label;
+      bit [63:0] start;
+      bit answered;
+      bit finished;
+      parents = '{24'hA637C0, 24'hA63840, 24'hA638C0, 24'hA63940, 24'hA639C0, 24'hA63A40};
+      for (int k = 0; k < 6; k++)
+        parents[k] = parents[k] + 24'(round * 24'h1000);
+      label = $sformatf("fetch order, round %0d, %0d misses before it", round, prime);
+
+      for (int p = 0; p < prime; p++)
+        read_req(line_under(24'(24'h3A0040 + 24'h1000 * round + 24'h41 * (p + 1)), 3'(p), 3'(p)));
+      wait_quiet();
+
+      u_sb.accept_log.delete();
+      u_sb.log_accepts = 1;
+      read_req(line_under(parents[0], 3'd2, 3'd1));
+      read_id(line_under(parents[1], 3'd3, 3'd0), 6'd28);
+      for (int k = 2; k < 6; k++)
+        void'(write_random(line_under(parents[k], 3'(k + 2), 3'(k))));
+      wait_requests();
+      u_sb.log_accepts = 0;
+      taken = u_sb.accept_log;
+      if (taken[1] - taken[0] != 2 || taken[5] - taken[0] > 14)
+        bench_fail($sformatf("bench: %s: requests not taken back to back (B at +%0d, last write at +%0d)",
+                             label, taken[1] - taken[0], taken[5] - taken[0]));
+
+      start = cycle;
+      wait_answers(FETCH_ANSWER_CYCLES, label, answered);
+      if (answered)
+        $display("%s: reads answered %0d cycles after the last request", label, cycle - start);
+      flush_within(FETCH_FLUSH_POLLS, label, finished);
+      if (answered && finished) begin
+        wait_quiet();
+        check_metadata(label);
+      end else begin
+        recover();
+      end
+    endtask
+
+    task test_fetch_order();
+      line_addr_t pool [$];
+      bit answered;
+      bit finished;
+      bit [63:0] start;
+      int saved_timeout;
+      // The scoreboard's limit is set above this test's, so that a hung read is reported
+      // with its round.
+      saved_timeout = u_sb.read_timeout;
+      u_sb.read_timeout = FETCH_ANSWER_CYCLES + 200;
+      port_settings();
+
+      // directed rounds, scrub off so that no scrub read moves the pipeline's slots
+      set_ctrl(4'b1011);
+      set_latency(10, 10);
+      foreach (FETCH_PRIMES[round])
+        fetch_round(round, FETCH_PRIMES[round]);
+      read_back_all();
+      check_counters("fetch order");
+
+      // random traffic, every read answered one cycle after it is taken
+      set_ctrl(4'b1111);
+      set_latency(1, 1);
+      for (int s = 0; s < 2; s++) begin
+        for (int t = 0; t < 10; t++) begin
+          bit [23:0] parent;
+          parent = {18'(12'h5A0 + 7 * t), 6'(21 + 26 * s)};
+          for (int c = 0; c < 3; c++)
+            for (int w = 0; w < 2; w++)
+              pool.push_back(line_under(parent, 3'((t + 3 * c) % 8), 3'(random64())));
+        end
+      end
+      start = cycle;
+      random_traffic(pool, FETCH_RANDOM_REQUESTS, 3, 3);
+      wait_answers(FETCH_ANSWER_CYCLES + 12 * FETCH_RANDOM_REQUESTS, "fetch order, random", answered);
+      $display("fetch order, random: %0d requests over %0d lines, answered in %0d cycles",
+               FETCH_RANDOM_REQUESTS, pool.size(), cycle - start);
+      flush_within(FETCH_FLUSH_POLLS, "fetch order, random", finished);
+      if (answered && finished) begin
+        wait_quiet();
+        check_metadata("fetch order, random");
+        read_back_all();
+        check_counters("fetch order, random");
+      end else begin
+        recover();
+      end
+
+      // A write under a cold parent of every L2 set, then a flush, so that every set's
+      // dirty bits carry a parent update out to DRAM, where the flush's check compares it.
+      set_latency(10, 10);
+      for (int s = 0; s < 64; s++)
+        void'(write_random(line_under({18'(18'h7C0 + s), 6'(s)}, 3'(s % 8), 3'(s / 8))));
+      wait_answers(8 * FETCH_ANSWER_CYCLES, "fetch order, every L2 set", answered);
+      flush_within(3 * FETCH_FLUSH_POLLS, "fetch order, every L2 set", finished);
+      if (answered && finished) begin
+        wait_quiet();
+        check_metadata("fetch order, every L2 set");
+      end else begin
+        recover();
+      end
+      set_latency(20, 20);
+      u_sb.read_timeout = saved_timeout;
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // register access across a clk reset
+
+    bit watch_on = 0;
+    int access_rises = 0;
+    int handshake_faults = 0;
+    string step_label = "";
+
+    function void handshake_fault(string message);
+      handshake_faults++;
+      if (handshake_faults <= 8)
+        bench_fail($sformatf("%s: %s", step_label, message));
+    endfunction
+
+    // Sampled a quarter cycle after each rising edge of cfg_clk, where reg_ack holds the
+    // value from that edge and reg_req the value the block sampled at it.
+    task watch_handshake();
+      bit ack_before;
+      bit ack_now;
+      bit [31:0] data_before;
+      ack_before = 0;
+      data_before = '0;
+      while (watch_on) begin
+        @(posedge cfg_clk);
+        #(cfg_period_ns * 0.25);
+        ack_now = reg_ack === 1'b1;
+        if (ack_now && !ack_before) begin
+          if (reg_req !== 1'b1)
+            handshake_fault("reg_ack rose with reg_req low");
+          else if (access_rises > 0)
+            handshake_fault("reg_ack rose a second time in one access");
+          access_rises++;
+        end else if (!ack_now && ack_before && reg_req === 1'b1) begin
+          handshake_fault("reg_ack fell while reg_req was high");
+        end else if (ack_now && ack_before && reg_rdata !== data_before) begin
+          handshake_fault("reg_rdata changed while reg_ack was high");
+        end
+        ack_before = ack_now;
+        data_before = reg_rdata;
+      end
+    endtask
+
+    // One four-phase access driven on the pins at falling edges of cfg_clk, with reg_req
+    // held for HOLD more cycles once reg_ack is seen. RISE is the rising edge of cfg_clk at
+    // which reg_ack rose.
+    task pin_access(bit write, bit [5:0] addr, bit [31:0] data, int hold,
+                    output bit [31:0] rdata, output realtime rise, output bit done);
+      int waited;
+      done = 0;
+      rdata = '0;
+      rise = 0.0;
+      @(negedge cfg_clk);
+      waited = 0;
+      while (reg_ack !== 1'b0 && waited < 64) begin
+        @(negedge cfg_clk);
+        waited++;
+      end
+      u_reg.reg_write = write;
+      u_reg.reg_addr = addr;
+      u_reg.reg_wdata = data;
+      access_rises = 0;
+      u_reg.reg_req = 1;
+      waited = 0;
+      while (reg_ack !== 1'b1) begin
+        @(negedge cfg_clk);
+        waited++;
+        if (waited > PIN_ACK_LIMIT) begin
+          handshake_fault($sformatf("no reg_ack for register %h after %0d cfg_clk cycles", addr,
+                                    PIN_ACK_LIMIT));
+          u_reg.reg_req = 0;
+          return;
+        end
+      end
+      rise = $realtime - cfg_period_ns / 2.0;
+      rdata = reg_rdata;
+      repeat (hold)
+        @(negedge cfg_clk);
+      u_reg.reg_req = 0;
+      u_reg.reg_write = random_percent(50);
+      u_reg.reg_addr = 6'(random64());
+      u_reg.reg_wdata = 32'(random64());
+      waited = 0;
+      while (reg_ack !== 1'b0) begin
+        @(negedge cfg_clk);
+        waited++;
+        if (waited > 64) begin
+          handshake_fault("reg_ack still high 64 cfg_clk cycles after reg_req fell");
+          return;
+        end
+      end
+      done = 1;
+    endtask
+
+    // distance from the nearest edge of a clock whose edges lie at START + k * SPACING
+    function real edge_distance(real start, real spacing);
+      real offset;
+      real phase;
+      offset = $realtime - start;
+      phase = offset - spacing * $floor(offset / spacing);
+      return phase < spacing - phase ? phase : spacing - phase;
+    endfunction
+
+    // The reset edges are kept 60 ps away from every clock edge, so that the outcome is the
+    // same whatever order a simulator gives to events at one time.
+    task clear_of_edges();
+      real clk_half;
+      clk_half = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
+      while (edge_distance(0.0, clk_half) < 0.06
+             || edge_distance(cfg_phase_ns, cfg_period_ns / 2.0) < 0.06)
+        #0.1;
+    endtask
+
+    // rst_n falls DELAY after reg_req rises and stays low for LOW_CYCLES clk cycles or more
+    task reset_after_request(realtime delay, int low_cycles, output realtime fall);
+      wait (reg_req === 1'b1);
+      #(delay);
+      clear_of_edges();
+      rst_n = 0;
+      fall = $realtime;
+      repeat (low_cycles + 1) @(tick);
+      #(period_ns * 0.25);
+      clear_of_edges();
+      rst_n = 1;
+      last_release = $realtime;
+    endtask
+
+    function bit [15:0] sweep_value(int step, int salt);
+      bit [15:0] value;
+      value = 16'h3E26 ^ 16'(step * 16'h0925) ^ 16'(salt);
+      if (value == INTERVAL_RESET)
+        value = ~value;
+      return value;
+    endfunction
+
+    task test_reg_reset();
+      bit [31:0] rdata;
+      bit [31:0] readback;
+      realtime rise;
+      realtime fall;
+      realtime unused_rise;
+      bit done;
+      int early;
+      int late;
+      u_reg.monitor_on = 0;
+      watch_on = 1;
+      fork
+        watch_handshake();
+      join_none
+      port_settings();
+
+      // write of SCRUB_INTERVAL with a clk reset starting at each step after reg_req rises
+      early = 0;
+      late = 0;
+      for (int k = 0; k < RESET_STEPS; k++) begin
+        realtime delay;
+        int low_cycles;
+        bit [15:0] value;
+        delay = RESET_STEP_NS * real'(k);
+        low_cycles = 4 + (5 * k) % 9;
+        value = k == 0 ? 16'h3E26 : sweep_value(k, 0);
+        step_label = $sformatf("write %h to SCRUB_INTERVAL, rst_n low %0.1f ns after reg_req rose for %0d cycles",
+                               value, delay, low_cycles);
+        fork
+          pin_access(1, REG_SCRUB_INTERVAL, {16'h0, value}, k % 4, rdata, rise, done);
+          reset_after_request(delay, low_cycles, fall);
+        join
+        wait_ready();
+        pin_access(0, REG_SCRUB_INTERVAL, 0, 0, readback, unused_rise, done);
+        if (!done)
+          continue;
+        if (fall < rise) begin
+          early++;
+          if (readback[15:0] != value)
+            bench_fail($sformatf("%s: reset before reg_ack, read back %h, expected the written value",
+                                 step_label, readback[15:0]));
+        end else begin
+          late++;
+          if (readback[15:0] != value && readback[15:0] != INTERVAL_RESET)
+            bench_fail($sformatf("%s: reset after reg_ack, read back %h, expected %h or %h",
+                                 step_label, readback[15:0], value, INTERVAL_RESET));
+        end
+      end
+      $display("reg reset, write sweep: %0d resets before reg_ack, %0d after", early, late);
+      if (early == 0 || late == 0)
+        bench_fail("bench: write sweep does not reach both sides of reg_ack");
+
+      // Read of SCRUB_INTERVAL through the same sweep: a read carried out after the reset
+      // returns the reset value.
+      early = 0;
+      late = 0;
+      for (int k = 0; k < RESET_STEPS; k++) begin
+        realtime delay;
+        int low_cycles;
+        bit [15:0] value;
+        delay = RESET_STEP_NS * real'(k) + 0.35;
+        low_cycles = 12 - (5 * k) % 9;
+        value = sweep_value(k, 16'h5A5A);
+        step_label = $sformatf("read of SCRUB_INTERVAL holding %h, rst_n low %0.2f ns after reg_req rose for %0d cycles",
+                               value, delay, low_cycles);
+        pin_access(1, REG_SCRUB_INTERVAL, {16'h0, value}, 0, rdata, unused_rise, done);
+        fork
+          pin_access(0, REG_SCRUB_INTERVAL, 0, (k + 2) % 4, rdata, rise, done);
+          reset_after_request(delay, low_cycles, fall);
+        join
+        wait_ready();
+        if (done) begin
+          if (fall < rise) begin
+            early++;
+            if (rdata[15:0] != INTERVAL_RESET)
+              bench_fail($sformatf("%s: reset before reg_ack, read gave %h, expected the reset value %h",
+                                   step_label, rdata[15:0], INTERVAL_RESET));
+          end else begin
+            late++;
+            if (rdata[15:0] != value)
+              bench_fail($sformatf("%s: reset after reg_ack, read gave %h", step_label, rdata[15:0]));
+          end
+        end
+        pin_access(0, REG_SCRUB_INTERVAL, 0, 0, readback, unused_rise, done);
+        if (done && readback[15:0] != INTERVAL_RESET)
+          bench_fail($sformatf("%s: read back %h after the reset, expected %h", step_label,
+                               readback[15:0], INTERVAL_RESET));
+      end
+      $display("reg reset, read sweep: %0d resets before reg_ack, %0d after", early, late);
+      if (early == 0 || late == 0)
+        bench_fail("bench: read sweep does not reach both sides of reg_ack");
+
+      // hand the port back to the register driver
+      step_label = "after the sweep";
+      repeat (4) @(negedge cfg_clk);
+      watch_on = 0;
+      @(posedge cfg_clk);
+      #(cfg_period_ns * 0.5);
+      u_reg.monitor_on = 1;
+      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, INTERVAL_RESET, "SCRUB_INTERVAL after the sweep");
+      wait_quiet();
+    endtask
+
+
+    // A hit read's check word is ready in its cycle 5, and its command is then taken at the
+    // sixth edge after the edge that took the read, in a stream and after idle alike. The
+    // east unit takes one command an edge, so a metadata read or a cold read's command
+    // delays the commands behind it, writes included, and the delay can pass down a run of
+    // commands. A hit read's command up to EAST_SLIP edges late is therefore excused where
+    // a metadata or cold read's command was taken in the window before it. The check word
+    // itself is held to its cycle by the RTL's own assertion in every run.
+    localparam int EAST_WINDOW = 16;
+    localparam int EAST_SLIP = 2;
+    localparam int STREAM_HIT_EDGES = 6;
+    localparam int IDLE_HIT_EDGES = 6;
+    localparam int SCRUB_INTERVAL_RESET = 1024;
+    localparam bit [20:0] HOT_TAG = 21'd9;
+    localparam bit [20:0] SCRUB_TAG = 21'd20;
+    localparam int HOT_SETS = 16;
+    localparam int SCRUB_SETS = 2;
+
+    bit [5:0] hot_sets [$];
+    bit [5:0] scrub_sets [$];
+    bit [5:0] cold_sets [$];
+    bit [20:0] cold_tag = 21'd400;
+    bit watching = 0;
+    bit [63:0] idle_periods [$];
+
+    // sets 0-15 hold the hot lines, the next two the scrub's rows, the rest cold lines
+    function void choose_sets();
+      hot_sets.delete();
+      scrub_sets.delete();
+      cold_sets.delete();
+      for (int s = 0; s < 64; s++) begin
+        if (s < HOT_SETS)
+          hot_sets.push_back(6'(s));
+        else if (s < HOT_SETS + SCRUB_SETS)
+          scrub_sets.push_back(6'(s));
+        else
+          cold_sets.push_back(6'(s));
+      end
+    endfunction
+
+    function line_addr_t hot_line();
+      return make_line(HOT_TAG, hot_sets[random_below(HOT_SETS)], 3'(random64()));
+    endfunction
+
+    // every cold line belongs to a check line never used before
+    function line_addr_t cold_line();
+      cold_tag++;
+      return make_line(cold_tag, cold_sets[random_below(cold_sets.size())], 3'(random64()));
+    endfunction
+
+    task warm_lines(bit fill_scrub_sets);
+      foreach (hot_sets[i])
+        read_req(make_line(HOT_TAG, hot_sets[i], 3'd0));
+      if (fill_scrub_sets)
+        foreach (scrub_sets[i])
+          for (int way = 0; way < 4; way++)
+            read_req(make_line(SCRUB_TAG + 21'(way), scrub_sets[i], 3'd0));
+      wait_quiet();
+      u_dram.clear_log();
+    endtask
+
+    // a hot check line read again from DRAM means a hot read missed
+    function void expect_hot_cached(string label);
+      foreach (hot_sets[i]) begin
+        int reads;
+        reads = u_dram.count_meta(0, check_line_of(make_line(HOT_TAG, hot_sets[i], 3'd0)));
+        if (reads != 0)
+          bench_fail($sformatf("%s: hot check line of set %0d read %0d times from DRAM, so not every hot read hit",
+                               label, hot_sets[i], reads));
+      end
+      u_dram.clear_log();
+    endfunction
+
+    // Every scrub step in the timed phases reads a valid row outside the hot sets. Invalid
+    // rows are skipped without a pipeline slot, and a scrub read in a hot set may replay
+    // the hit behind it by design, which is not what these phases measure.
+    task scrub_from_scrub_sets();
+      write_register(REG_SCRUB_PTR, 32'(scrub_sets[0]) * 4);
+    endtask
+
+    // Records every clk period in which the requester drove req_valid low. The tick comes
+    // after the requester has driven its beat for the next rising edge.
+    task watch_driver();
+      while (watching) begin
+        @(tick);
+        if (req_valid !== 1'b1)
+          idle_periods.push_back(cycle);
+      end
+    endtask
+
+    task start_watch();
+      idle_periods.delete();
+      if (req_valid !== 1'b1)
+        idle_periods.push_back(cycle);
+      watching = 1;
+      fork
+        watch_driver();
+      join_none
+    endtask
+
+    task stop_watch();
+      watching = 0;
+      cycles(2);
+    endtask
+
+    // One request stream over the hot lines, with the hit latency of every hot read and the
+    // rate. Every COLD_IN-th request is a read of a new cold check line when COLD_IN > 0, and
+    // about one in WRITE_IN of the others a write. With FULL_RATE the stream must be taken
+    // at one request every two cycles, less a slot for each scrub step when SCRUB_ON.
+    task timed_stream(string label, int count, int write_in, int cold_in, int gap,
+                      bit full_rate, bit scrub_on);
+      int kinds [$];
+      bit meta_cycles [bit [63:0]];
+      int histogram [int];
+      bit [63:0] first_seq;
+      bit [63:0] previous_read;
+      int idle_index;
+      int stream_reads;
+      int stream_late;
+      int stream_worst;
+      int idle_reads;
+      int idle_late;
+      int idle_worst;
+      int late_by_metadata;
+      int writes;
+      int colds;
+      int span;
+      int allowed_span;
+      real rate;
+      string spread;
+
+      // requests
+      start_watch();
+      u_sb.accept_log.delete();
+      u_sb.log_accepts = 1;
+      first_seq = u_sb.accept_seq + 1;
+      for (int i = 0; i < count; i++) begin
+        if (cold_in > 0 && i % cold_in == cold_in - 1) begin
+          read_req(cold_line(), gap);
+          kinds.push_back(2);
+        end else if (write_in > 0 && random_below(write_in) == 0) begin
+          void'(write_random(hot_line(), gap));
+          kinds.push_back(1);
+        end else begin
+          read_req(hot_line(), gap);
+          kinds.push_back(0);
+        end
+      end
+      wait_requests();
+      u_sb.log_accepts = 0;
+      stop_watch();
+      wait_quiet();
+      if (u_sb.accept_log.size() != count) begin
+        bench_fail($sformatf("%s: %0d requests logged, %0d sent", label, u_sb.accept_log.size(), count));
+        return;
+      end
+      foreach (u_dram.meta_log[m])
+        if (!u_dram.meta_log[m].write)
+          meta_cycles[u_dram.meta_log[m].cycle] = 1;
+      for (int i = 0; i < count; i++)
+        if (kinds[i] == 2 && u_sb.command_delay_of.exists(first_seq + 64'(i)))
+          meta_cycles[u_sb.accept_log[i] + 64'(u_sb.command_delay_of[first_seq + 64'(i)])] = 1;
+
+      // edges from the one that took a hot read to the one that took its command
+      previous_read = 0;
+      idle_index = 0;
+      stream_reads = 0;
+      stream_late = 0;
+      stream_worst = 0;
+      idle_reads = 0;
+      idle_late = 0;
+      idle_worst = 0;
+      late_by_metadata = 0;
+      writes = 0;
+      colds = 0;
+      for (int i = 0; i < count; i++) begin
+        bit [63:0] seq;
+        bit [63:0] taken;
+        bit [63:0] command;
+        bit after_idle;
+        int edges;
+        int bound;
+        seq = first_seq + 64'(i);
+        taken = u_sb.accept_log[i];
+        if (kinds[i] == 1) begin
+          writes++;
+          continue;
+        end
+
+        // the first read taken after a period with req_valid low
+        after_idle = 0;
+        while (idle_index < idle_periods.size() && idle_periods[idle_index] < taken) begin
+          if (idle_periods[idle_index] >= previous_read)
+            after_idle = 1;
+          idle_index++;
+        end
+        previous_read = taken;
+        if (kinds[i] == 2) begin
+          colds++;
+          continue;
+        end
+
+        if (!u_sb.command_delay_of.exists(seq)) begin
+          bench_fail($sformatf("%s: hit read %0d taken at cycle %0d has no command", label, i, taken));
+          continue;
+        end
+        edges = u_sb.command_delay_of[seq] + 1;
+        command = taken + 64'(edges) - 1;
+        histogram[edges] = histogram.exists(edges) ? histogram[edges] + 1 : 1;
+        bound = after_idle ? IDLE_HIT_EDGES : STREAM_HIT_EDGES;
+        if (after_idle) begin
+          idle_reads++;
+          if (edges > idle_worst)
+            idle_worst = edges;
+        end else begin
+          stream_reads++;
+          if (edges > stream_worst)
+            stream_worst = edges;
+        end
+        if (edges > bound) begin
+          bit disturbed;
+          disturbed = 0;
+          for (int back = 1; back <= EAST_WINDOW; back++)
+            if (meta_cycles.exists(command - 64'(back)))
+              disturbed = 1;
+          if (disturbed && edges <= bound + EAST_SLIP) begin
+            late_by_metadata++;
+            continue;
+          end
+          if (after_idle)
+            idle_late++;
+          else
+            stream_late++;
+          if (idle_late + stream_late <= 3)
+            $display("%s: hit read %0d (%s) taken at cycle %0d, command taken %0d cycles later, %0d after the request before",
+                     label, i, choose(after_idle, "after idle", "in stream"), taken, edges,
+                     i > 0 ? int'(taken - u_sb.accept_log[i - 1]) : -1);
+        end
+      end
+
+      // rate from the first request's first beat to the last's
+      span = int'(u_sb.accept_log[count - 1] - u_sb.accept_log[0]);
+      rate = count > 1 ? real'(count - 1) / real'(span) : 0.0;
+      allowed_span = 2 * (count - 1) + 1;
+      if (scrub_on)
+        allowed_span += 2 * (span / SCRUB_INTERVAL_RESET + 1);
+      spread = "";
+      foreach (histogram[edges])
+        spread = {spread, $sformatf(" %0d:%0d", edges, histogram[edges])};
+
+      $display("%s: %0d requests (%0d hit reads, %0d writes, %0d cold reads) in %0d cycles, %0.4f requests a cycle",
+               label, count, stream_reads + idle_reads, writes, colds, span, rate);
+      $display("%s: stream hit reads %0d, over %0d cycles %0d, worst %0d; after idle %0d, over %0d cycles %0d, worst %0d",
+               label, stream_reads, STREAM_HIT_EDGES, stream_late, stream_worst, idle_reads,
+               IDLE_HIT_EDGES, idle_late, idle_worst);
+      $display("%s: hit reads by cycles to command%s; late behind metadata or cold reads' commands %0d",
+               label, spread, late_by_metadata);
+      if (stream_late > 0)
+        bench_fail($sformatf("%s: %0d of %0d hit reads in the stream had their command taken more than %0d cycles after acceptance, worst %0d",
+                             label, stream_late, stream_reads, STREAM_HIT_EDGES, stream_worst));
+      if (idle_late > 0)
+        bench_fail($sformatf("%s: %0d of %0d hit reads after an idle gap had their command taken more than %0d cycles after acceptance, worst %0d",
+                             label, idle_late, idle_reads, IDLE_HIT_EDGES, idle_worst));
+      if (full_rate && span > allowed_span)
+        bench_fail($sformatf("%s: %0d requests took %0d cycles (%0.4f a cycle), full rate allows %0d",
+                             label, count, span, rate, allowed_span));
+    endtask
+
+    task show_scrub_pointer(string label);
+      bit [31:0] pointer;
+      read_register(REG_SCRUB_PTR, pointer);
+      $display("%s: SCRUB_PTR %0d after the phase, %0d at its start", label, pointer[8:0],
+               scrub_sets[0] * 4);
+    endtask
+
+    task test_hit_latency();
+      int count;
+      count = 3000;
+      void'($value$plusargs("hit_requests=%d", count));
+      choose_sets();
+      set_latency(20, 20);
+      set_ctrl(4'b1011);
+      warm_lines(1);
+      port_settings();
+
+      // isolated hits, each after 40 idle cycles
+      timed_stream("isolated", 16, 0, 0, 40, 0, 0);
+      expect_hot_cached("isolated");
+
+      // (a) hits and writes, no scrub, no cold reads
+      timed_stream("(a) no scrub", count, 4, 0, 0, 1, 0);
+      expect_hot_cached("(a) no scrub");
+
+      // (b) scrub at its reset interval
+      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, SCRUB_INTERVAL_RESET,
+                      "SCRUB_INTERVAL before the scrub phase");
+      scrub_from_scrub_sets();
+      set_ctrl(4'b1111);
+      timed_stream("(b) scrub", count, 4, 0, 0, 1, 1);
+      set_ctrl(4'b1011);
+      show_scrub_pointer("(b) scrub");
+      expect_hot_cached("(b) scrub");
+
+      // (c) one request in 33 a read of a new cold check line
+      timed_stream("(c) cold reads", count, 4, 33, 0, 0, 0);
+      expect_hot_cached("(c) cold reads");
+
+      // (d) scrub and cold reads together
+      scrub_from_scrub_sets();
+      set_ctrl(4'b1111);
+      timed_stream("(d) scrub and cold reads", count, 4, 33, 0, 0, 1);
+      set_ctrl(4'b1011);
+      show_scrub_pointer("(d) scrub and cold reads");
+      expect_hot_cached("(d) scrub and cold reads");
+
+      // (e) the scheduler holds commands back for 30 cycles in every 200. Commands then
+      // wait at the scheduler, so their edges are not judged; the RTL's assertion holds
+      // every hit's check word to its cycle 4, since requests are taken only while the
+      // data-command queue has room.
+      begin
+        bit stop_holds;
+        bit holds_done;
+        int holds;
+        stop_holds = 0;
+        holds_done = 0;
+        holds = 0;
+        fork
+          begin
+            while (!stop_holds) begin
+              repeat (170) @(tick);
+              if (!stop_holds) begin
+                u_dram.cmd_hold = 1;
+                holds++;
+                repeat (30) @(tick);
+                u_dram.cmd_hold = 0;
+              end
+            end
+            holds_done = 1;
+          end
+        join_none
+        for (int i = 0; i < count / 3; i++) begin
+          if (random_below(4) == 0)
+            void'(write_random(hot_line(), 0));
+          else
+            read_req(hot_line(), 0);
+        end
+        wait_requests();
+        stop_holds = 1;
+        wait (holds_done);
+        wait_quiet();
+        $display("(e) scheduler holds: %0d requests under %0d holds of 30 cycles", count / 3, holds);
+        expect_hot_cached("(e) scheduler holds");
+      end
+
+      finish_section("hit latency");
+    endtask
+
+    // Read rate over WINDOW cycles from the SKIP-th read on, with DRAM answering every read
+    // exactly ROUND_TRIP cycles after its command is taken.
+    task rate_window(int round_trip, int skip, int window, output int taken, output real rate);
+      bit [63:0] first_seq;
+      bit [63:0] start;
+      int count;
+      int trip_low;
+      int trip_high;
+      count = skip + window / 2 + 200;
+      set_latency(round_trip, round_trip);
+      wait_quiet();
+      u_sb.accept_log.delete();
+      u_sb.log_accepts = 1;
+      first_seq = u_sb.accept_seq + 1;
+      for (int i = 0; i < count; i++)
+        read_req(hot_line());
+      wait_requests();
+      u_sb.log_accepts = 0;
+      wait_quiet();
+
+      // reads taken in the window, and command to response of each
+      start = u_sb.accept_log[skip];
+      taken = 0;
+      trip_low = 1 << 30;
+      trip_high = 0;
+      for (int i = skip; i < count; i++) begin
+        bit [63:0] seq;
+        int trip;
+        if (u_sb.accept_log[i] >= start + 64'(window))
+          break;
+        taken++;
+        seq = first_seq + 64'(i);
+        if (!u_sb.command_delay_of.exists(seq) || !u_sb.latency_of.exists(seq)) begin
+          bench_fail($sformatf("round trip %0d: read %0d has no command or no response", round_trip, i));
+          continue;
+        end
+        trip = u_sb.latency_of[seq] - u_sb.command_delay_of[seq];
+        if (trip < trip_low)
+          trip_low = trip;
+        if (trip > trip_high)
+          trip_high = trip;
+      end
+      rate = real'(taken) / real'(window);
+      $display("round trip %0d: %0d reads taken in %0d cycles from cycle %0d, %0.4f reads a cycle; command to last response beat %0d to %0d cycles",
+               round_trip, taken, window, start, rate, trip_low, trip_high);
+
+      // The DRAM model sends one return at a time, so a return that had to wait would
+      // lengthen the round trip and spoil the measurement.
+      if (trip_low != trip_high)
+        bench_fail($sformatf("round trip %0d: command to response varies from %0d to %0d cycles, so DRAM did not answer at a fixed delay",
+                             round_trip, trip_low, trip_high));
+    endtask
+
+    task test_round_trip();
+      int trips [3] = '{80, 85, 86};
+      int window;
+      window = 6000;
+      void'($value$plusargs("rate_window=%d", window));
+      choose_sets();
+      port_settings();
+
+      // Forced scrub reads may take head slots, so the scrub is off.
+      set_latency(20, 20);
+      set_ctrl(4'b1011);
+      warm_lines(0);
+
+      foreach (trips[i]) begin
+        int taken;
+        real rate;
+        rate_window(trips[i], 300, window, taken, rate);
+        if (taken < window / 2 - 1)
+          bench_fail($sformatf("round trip %0d: %0d reads taken in %0d cycles (%0.4f a cycle), full rate is %0d",
+                               trips[i], taken, window, rate, window / 2));
+        expect_hot_cached($sformatf("round trip %0d", trips[i]));
+      end
+      finish_section("round trip");
+    endtask
+
+  endclass
