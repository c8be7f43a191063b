diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=stalls",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=lock"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,8 +23,8 @@
        back-pressure on commands and write beats, round trip and reordering of returns,
        write drain behind ``sch_wr_drained`` with a delay for each kind of line and, on
        request, the flag as late as the interface allows, deliberate bit errors, old
-       returns kept across a clk reset on request, and a check that no check line is
-       read while the test expects its writeback
+       returns kept across a clk reset on request, a round trip of its own for a chosen
+       line, and a check that no check line is read while the test expects its writeback
    * - ``mdc_scoreboard.sv``
      - request driver, shadow memory, expected command order per data line, response
        checker (data, status, counts of corrected and uncorrectable words)
@@ -35,6 +35,8 @@
      - clocks, resets, port rules of a reset, the block, shared test steps
    * - ``mdc_tb_tests.svh``
      - the tests, included by ``mdc_tb.sv``
+   * - ``mdc_tb_lock.svh``
+     - the victim-lock tests of the ECO revision, included by ``mdc_tb.sv``
 
 Every component acts at the falling edge of its clock, so the bench has no race
 with the block whatever the simulator's event order. The expected data of a read
@@ -109,6 +111,13 @@
      - random traffic over a footprint with set and parent conflicts, random round trips,
        back-pressure and single-bit DRAM data errors, then a flush, the DRAM check and a
        read-back (seeds 1, 2 and 3)
+   * - ``+test=lock``
+     - the victim lock, in the ECO revision only (see Victim-lock cases): the PLRU
+       steered at a locked way, refetch sweeps across an evicting fill and the parent
+       update, a miss two cycles behind that fill, two evictions of one set in the
+       writeback buffer, one to four ways of a set held, hits and write hits to a locked
+       way, parity drops in and beside a locked way, a flush, a clk reset and a cfg reset
+       with ways locked, the refetch of a line whose writeback is held at the scheduler
 
 Ordering and rate cases
 -----------------------
@@ -163,6 +172,77 @@
        address 0, all hits: each stream taken at 32 GB/s or more (``FIGURE seq_gbps``
        is the lower of the two), and every read's command by cycle 7, so no replay
 
+Victim-lock cases
+-----------------
+
+The ``lock`` run exists only in the ECO revision, whose patch adds it with its
+file and its entry in the design description. Every base run passes there
+unchanged, since no base test waits on the set stall that the ECO removes.
+
+The lock changes only which way a miss takes, so the bench sees it in which
+check line is written back or read again, and in when a miss starts its own
+DRAM reads. Each round uses the lines of *Protocol and pipeline models*,
+section Cases for the victim lock, in a set that has been empty since the last
+cold start: A0 and B1 to B3 fill ways 0 to 3, A0 is written and the hits on
+B1 to B3 leave the PLRU at way 0. Their parent lines share an L2 set of two
+ways, so A0's parent has left L2 and A0's parent update waits for a round trip
+of the DRAM model, 300 cycles where a case needs the lock held long. B4's fill
+then moves A0 into the writeback buffer and locks way 0. The misses M1 to M4
+have their parents in other L2 sets. "Before the update" below means before
+A0's parent line has come back from DRAM.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - What the bench checks
+   * - ECO-1: B4 written, then hits on B1 to B3 with the last one rotating, so that
+       in two of three rounds the PLRU points at way 0, then M1 before the update;
+       control rounds send M1 after the update
+     - B4's check line never written back or read again; M1's parent read before the
+       update, so M1 was not held by the writeback; in the control rounds M1 evicts B4
+       at least once (twice, by the tree PLRU)
+   * - VL-1: a read of A0 swept one cycle a round from before B4's check line returns
+       to 20 cycles past the update, once with A0's parent fetched and once with it
+       kept in L2 by a read of the sibling
+     - no read of A0's check line before its write (DRAM model), at most one read after
+       it and none before the update, exactly one when A0 is read after the write; data
+       and status. Only the pass with the parent in L2 fails when the line-address
+       compare is taken out, because with the parent fetched the refetch waits for that
+       same fetch
+   * - ECO-5: M1 swept in the same way, with B4 written
+     - B4 never written back or read again, A0 written once
+   * - A set filling up: A0 to B3 dirty, M1's fill moves B2 into the buffer beside A0,
+       hits steer the PLRU at way 0 or way 2, then M2, M3 and M4 are written
+     - M1's check line back before the update, so both evictions wait together; M1 to
+       M3 start before the update and M4 after it; B1, B2, B3 and A0 written once; of
+       B4 and M1, in the locked ways, exactly one written, after the update
+   * - Two writes and three reads of B4's check line, which hits in the locked way 0,
+       before the update
+     - every command by cycle 7, so nothing is replayed; B4's check line read only for
+       B4's own miss
+   * - VL-2: parity bit 0 flipped in B4's fill into way 0, B4 dropped before the
+       update, then B1 to B3 read
+     - at least one of B1 to B3 read from DRAM, so B4's refetch did not take the
+       invalid locked way; ``PARITY`` counts the drop
+   * - VL-3: A0 dropped from way 0 while B1's eviction locks way 1
+     - B2, B3 and B4 still hit, so the refetch took the invalid way 0
+   * - A flush right after B4's fill, with one and with two ways locked
+     - the flush check, A0 and B4 (and B2 and M1 with two ways locked) written back
+       once, DRAM consistent at every level
+   * - A clk reset and a cfg reset with two ways locked and traffic in other sets
+     - after the clk reset, a request and a register access offered in its first cycle,
+       and four new lines that fill the set and then all hit; after the cfg reset, a
+       register access in its first cycle, and M2 started before the update
+   * - M1, then A0, read after B4's fill, with commands or write beats held at the
+       scheduler for 300 cycles from B4's check-line read
+     - exactly one read of A0's check line, never before the write or the update
+
+With the way field ignored (the lock forced to zero, the set stall still out of
+the allocation) the ECO-1 case, the set filling up and VL-2 fail. With the field
+written as way 0 the set filling up and VL-3 fail, and without the line-address
+compare the sweep with the parent in L2 fails.
+
 Running
 -------
 
@@ -182,7 +262,8 @@
 
 ``+trace`` prints every command the scheduler model takes, with its cycle.
 
-All eleven runs pass in Verilator and in the simulator.
+All eleven runs pass in Verilator and in the simulator. In the ECO revision all
+twelve pass in both, in about 14 s together in Verilator.
 
 Mutants
 -------
@@ -191,7 +272,8 @@
 of 20 in control logic, against bars of 26 and 14. The four that survive are
 listed with the reason why no test from the ports catches them. With each one
 switched on, every run sends the same scheduler commands in the same cycles as
-without it (``+trace``).
+without it (``+trace``). The ECO revision, with its twelve runs, gives the same
+figures and the same four survivors.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/tb/mdc_dram.sv b/tb/mdc_dram.sv
--- a/tb/mdc_dram.sv
+++ b/tb/mdc_dram.sv
@@ -37,6 +37,9 @@
   bit keep_reads_on_reset = 0;
   bit trace = 0;
 
+  // round trips of single lines, in place of the range above
+  int line_latency [line_addr_t];
+
   typedef struct packed {
     bit [63:0] seq;
     bit [6:0] id;
@@ -403,7 +406,7 @@
       read.seq = seq;
       read.id = sch_cmd_id;
       read.line = line;
-      read.due = now + 64'(pick_latency());
+      read.due = now + 64'(line_latency.exists(line) ? line_latency[line] : pick_latency());
       read.ready = 0;
       read.data = '0;
       read.injected = '0;
diff -ruN a/tb/mdc_tb.sv b/tb/mdc_tb.sv
--- a/tb/mdc_tb.sv
+++ b/tb/mdc_tb.sv
@@ -674,12 +674,14 @@
   // tests
 
   `include "mdc_tb_tests.svh"
+  `include "mdc_tb_lock.svh"
 
   // ---------------------------------------------------------------------------------------
   // run
 
   initial begin
     bench_tests bench;
+    lock_tests lock_bench;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -727,6 +729,10 @@
       "stalls": bench.test_stalls();
       "random": bench.test_random();
       "protocol": bench.test_protocol();
+      "lock": begin
+        lock_bench = new();
+        lock_bench.test_lock();
+      end
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/mdc_tb_lock.svh b/tb/mdc_tb_lock.svh
--- a/tb/mdc_tb_lock.svh
+++ b/tb/mdc_tb_lock.svh
@@ -0,0 +1,696 @@
+// Victim-lock tests of the ECO revision, included into mdc_tb
+
+  class lock_tests extends bench_tests;
+
+    // Every round has a set of its own, empty since the last cold start, so that A0 and B1
+    // to B3 fill ways 0 to 3 in that order. A0 to B6 share an L2 set that no other round
+    // uses, and the misses M1 to M4 (other[1] to other[4]) have their parents in other L2
+    // sets. The sibling, under A0's parent line in the next set, takes that set too. A0's
+    // parent line comes back after LOCK_TRIP cycles, or HOLD_TRIP where a case needs a long
+    // lock.
+    localparam int LOCK_TRIP = 20;
+    localparam int HOLD_TRIP = 300;
+
+    int lock_round = 0;
+    bit set_taken [64];
+
+    task lock_begin();
+      cold_caches();
+      set_ctrl(4'b1011);
+      set_latency(LOCK_TRIP, LOCK_TRIP);
+      u_dram.line_latency.delete();
+      u_dram.clear_log();
+      for (int s = 0; s < 64; s++)
+        set_taken[s] = 0;
+    endtask
+
+    task lock_lines(bit with_sibling = 0);
+      bit [20:0] base;
+      int set;
+      set = -1;
+      for (int s = 0; s < 64 && set < 0; s += 1 + int'(with_sibling))
+        if (!set_taken[s] && !(with_sibling && set_taken[s + 1]))
+          set = s;
+      if (set < 0) begin
+        lock_begin();
+        set = 0;
+      end
+      set_taken[set] = 1;
+      if (with_sibling)
+        set_taken[set + 1] = 1;
+      base = 21'(8192 + 128 * lock_round + lock_round % 8);
+      a0 = make_line(base, 6'(set), 3'd0);
+      a1 = make_line(base, 6'(set), 3'd1);
+      sibling = make_line(base, 6'(set + 1), 3'd0);
+      for (int k = 1; k < 7; k++)
+        b[k] = make_line(base + 21'(8 * k), 6'(set), 3'd0);
+      for (int k = 1; k < 5; k++)
+        other[k] = make_line(base + 21'(k), 6'(set), 3'd0);
+      lock_round++;
+    endtask
+
+    // A0 and B1 to B3 fill ways 0 to 3, then A0 is written and B1 to B3 are read or written
+    // in that order, so the PLRU points at way 0. The four parents share an L2 set of two
+    // ways, so A0's and B1's parent lines have left L2.
+    task warm_set(bit all_dirty);
+      read_req(a0);
+      for (int k = 1; k < 4; k++)
+        read_req(b[k]);
+      wait_quiet();
+      void'(write_random(a0));
+      for (int k = 1; k < 4; k++) begin
+        if (all_dirty)
+          void'(write_random(b[k]));
+        else
+          read_req(b[k]);
+      end
+      wait_quiet();
+      u_dram.clear_log();
+    endtask
+
+    // until the scheduler has taken a read of LINE, or both beats of a write to it
+    task wait_meta(bit write, line_addr_t line, string label, int limit = 3000);
+      int waited;
+      waited = 0;
+      while (u_dram.count_meta(write, line) == 0 && waited < limit) begin
+        @(tick);
+        waited++;
+      end
+      if (u_dram.count_meta(write, line) == 0)
+        bench_fail($sformatf("bench: %s: no %s of metadata line %h", label,
+                             choose(write, "write", "read"), line));
+    endtask
+
+    // B4 misses, and its fill moves A0 into the writeback buffer and locks way 0 until A0's
+    // parent line, fetched again, has come back and taken A0's parent word
+    task evict_a0(bit write_b4, int parent_trip, string label);
+      u_dram.expect_writeback(check_line_of(a0));
+      u_dram.line_latency[parent_line_of(a0)] = parent_trip;
+      if (write_b4)
+        void'(write_random(b[4]));
+      else
+        read_req(b[4]);
+      wait_meta(1, check_line_of(a0), label);
+    endtask
+
+    // With A0 to B3 dirty and A0 in the buffer, M1 is written and its fill moves B2 into the
+    // buffer too, locking way 2 beside way 0
+    task second_eviction(string label);
+      void'(write_random(other[1]));
+      wait_meta(0, check_line_of(other[1]), label);
+      cycles(LOCK_TRIP + 16);
+    endtask
+
+    // the cycle in which LINE's parent line came back from DRAM during the round
+    function bit [63:0] parent_back(line_addr_t line, string label);
+      bit [63:0] sent;
+      line_addr_t parent;
+      parent = parent_line_of(line);
+      sent = u_dram.first_meta(0, parent);
+      if (sent == '1) begin
+        bench_fail($sformatf("bench: %s: parent line of %h never fetched, it stayed in L2", label, line));
+        return '1;
+      end
+      return sent + 64'(u_dram.line_latency.exists(parent) ? u_dram.line_latency[parent] : LOCK_TRIP);
+    endfunction
+
+    function bit [63:0] parent_sent(line_addr_t line);
+      return u_dram.first_meta(0, parent_line_of(line));
+    endfunction
+
+    function void expect_writes(line_addr_t line, int count, string label);
+      int seen;
+      seen = u_dram.count_meta(1, check_line_of(line));
+      if (seen != count)
+        bench_fail($sformatf("%s: check line of %h written %0d times, expected %0d", label, line,
+                             seen, count));
+    endfunction
+
+    // Once A0 has left, its check line is read again at most once, and never before BACK,
+    // when A0's parent line is back. A read of A0 taken after the write must refetch it. The
+    // log starts after warm_set, so every read of the check line in it is a refetch.
+    function void check_refetch(bit [63:0] read_taken, bit [63:0] back, string label);
+      bit [63:0] written;
+      int after;
+      written = u_dram.first_meta(1, check_line_of(a0));
+      if (written == '1) begin
+        bench_fail($sformatf("%s: check line of A0 %h never written back", label, a0));
+        return;
+      end
+      after = 0;
+      foreach (u_dram.meta_log[i]) begin
+        if (u_dram.meta_log[i].write || u_dram.meta_log[i].line != check_line_of(a0))
+          continue;
+        after++;
+        if (u_dram.meta_log[i].cycle <= back)
+          bench_fail($sformatf("%s: check line of A0 read again in cycle %0d, its parent line back only in cycle %0d",
+                               label, u_dram.meta_log[i].cycle, back));
+      end
+      if (after > 1)
+        bench_fail($sformatf("%s: check line of A0 read %0d times after its writeback", label, after));
+      if (read_taken > written && after != 1)
+        bench_fail($sformatf("%s: A0 read after its writeback, but its check line read %0d times since",
+                             label, after));
+    endfunction
+
+    // ---------------------------------------------------------------------------------------
+    // ECO-1: the PLRU steered at the locked way
+    //
+    // B4 is written, so its eviction shows as a write of its check line. After B4's fill, B1
+    // to B3 are hit with the last one rotating; in two of three orders the PLRU then points
+    // at way 0, which B4 holds. M1 misses while A0's parent update is pending and must not
+    // take way 0. The control rounds send M1 only after A0's update is done, when way 0 is
+    // free to go.
+
+    task steered_victim();
+      int control_evictions;
+      lock_begin();
+      control_evictions = 0;
+      for (int r = 0; r < 6; r++) begin
+        bit control;
+        bit [63:0] back;
+        string label;
+        control = r >= 3;
+        label = $sformatf("steered victim, %s round %0d", choose(control, "control", "locked"), r % 3);
+        lock_lines();
+        warm_set(0);
+        evict_a0(1, control ? LOCK_TRIP : HOLD_TRIP, label);
+        if (control)
+          wait_quiet();
+        for (int k = 0; k < 3; k++)
+          read_req(b[1 + (k + r + 1) % 3]);
+        read_req(other[1]);
+        wait_quiet();
+        read_req(b[4]);
+        wait_quiet();
+        back = parent_back(a0, label);
+        if (control) begin
+          if (u_dram.count_meta(1, check_line_of(b[4])) != 0)
+            control_evictions++;
+          continue;
+        end
+        if (parent_sent(other[1]) >= back)
+          bench_fail($sformatf("%s: M1 allocated in cycle %0d or later, after A0's parent line came back in cycle %0d",
+                               label, parent_sent(other[1]), back));
+        expect_writes(b[4], 0, label);
+        expect_meta_reads(check_line_of(b[4]), 1, label);
+        expect_writes(a0, 1, label);
+      end
+      $display("steered victim: M1 evicted B4 in %0d of 3 control rounds", control_evictions);
+      if (control_evictions == 0)
+        bench_fail("bench: steered victim: the PLRU never pointed at way 0 in the control rounds");
+      finish_section("steered victim");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // Sweeps over B4's fill and A0's writeback, one cycle a round, from before B4's check
+    // line returns to past the end of A0's parent update. A round of calibration gives the
+    // cycles of B4's check-line return and of the update's end after B4 is taken, and the
+    // rounds repeat them exactly. The update ends when A0's parent line comes back from
+    // DRAM, or, with the parent line kept in L2 by a read of the sibling, soon after A0's
+    // check-line write.
+
+    bit [63:0] check_return;
+    bit [63:0] update_end;
+
+    task sweep_round(bit parent_cached);
+      lock_lines(parent_cached);
+      warm_set(0);
+      if (parent_cached) begin
+        read_req(sibling);
+        wait_quiet();
+        u_dram.clear_log();
+      end
+      u_dram.expect_writeback(check_line_of(a0));
+      u_dram.line_latency[parent_line_of(a0)] = LOCK_TRIP;
+    endtask
+
+    function bit [63:0] update_seen(bit parent_cached, string label);
+      if (!parent_cached)
+        return parent_back(a0, label);
+      if (u_dram.count_meta(0, parent_line_of(a0)) != 0)
+        bench_fail($sformatf("bench: %s: A0's parent line fetched, it was not kept in L2", label));
+      return u_dram.first_meta(1, check_line_of(a0));
+    endfunction
+
+    task calibrate(bit write_b4, bit parent_cached, string label);
+      sweep_round(parent_cached);
+      u_sb.accept_log.delete();
+      u_sb.log_accepts = 1;
+      if (write_b4)
+        void'(write_random(b[4]));
+      else
+        read_req(b[4]);
+      wait_quiet();
+      u_sb.log_accepts = 0;
+      check_return = u_dram.first_meta(0, check_line_of(b[4])) + 64'(LOCK_TRIP) - u_sb.accept_log[0];
+      update_end = update_seen(parent_cached, label) - u_sb.accept_log[0];
+      $display("%s: B4's check line back %0d cycles after B4 is taken, A0's %s %0d",
+               label, check_return, choose(parent_cached, "check line written", "parent line back"),
+               update_end);
+    endtask
+
+    // VL-1: a read of A0 swept so that its head cycle falls 2 and 4 cycles after that of
+    // B4's fill (the head is empty in between, in the fill's cycle 4), and in every slot
+    // after that up to past the end of A0's parent update
+    task refetch_sweep(bit parent_cached);
+      string name;
+      int low;
+      int high;
+      name = $sformatf("refetch sweep, parent %s", choose(parent_cached, "in L2", "fetched"));
+      lock_begin();
+      calibrate(0, parent_cached, name);
+      low = 1 << 30;
+      high = -(1 << 30);
+      for (int gap = int'(check_return) - 6; gap <= int'(update_end) + 20; gap++) begin
+        string label;
+        int offset;
+        label = $sformatf("%s, gap %0d", name, gap);
+        sweep_round(parent_cached);
+        u_sb.accept_log.delete();
+        u_sb.log_accepts = 1;
+        read_req(b[4]);
+        read_req(a0, gap);
+        wait_requests();
+        u_sb.log_accepts = 0;
+        wait_quiet();
+        if (u_sb.accept_log.size() != 2) begin
+          bench_fail($sformatf("bench: %s: %0d requests taken", label, u_sb.accept_log.size()));
+          continue;
+        end
+        offset = int'(u_sb.accept_log[1] - u_sb.accept_log[0]);
+        if (offset < low)
+          low = offset;
+        if (offset > high)
+          high = offset;
+        check_refetch(u_sb.accept_log[1], parent_cached ? 64'd0 : update_seen(0, label), label);
+        if (parent_cached)
+          void'(update_seen(1, label));
+      end
+      $display("%s: A0 read %0d to %0d cycles after B4", name, low, high);
+      if (low > int'(check_return) - 2 || high < int'(update_end) + 20)
+        bench_fail($sformatf("bench: %s does not span B4's fill to A0's parent update", name));
+      finish_section(name);
+    endtask
+
+    // ECO-5: M1 swept in the same way, so that one round meets the fill's cycle 3 with its
+    // lookup. B4 is written, and M1 must never take its way.
+    task miss_behind_fill();
+      lock_begin();
+      calibrate(1, 0, "miss behind a fill");
+      for (int gap = int'(check_return) - 6; gap <= int'(update_end) + 20; gap++) begin
+        string label;
+        label = $sformatf("miss behind a fill, gap %0d", gap);
+        sweep_round(0);
+        void'(write_random(b[4]));
+        read_req(other[1], gap);
+        wait_quiet();
+        expect_writes(b[4], 0, label);
+        expect_writes(a0, 1, label);
+        read_req(b[4]);
+        read_req(a0);
+        wait_quiet();
+        expect_meta_reads(check_line_of(b[4]), 1, label);
+      end
+      finish_section("miss behind a fill");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // A set filling up. A0 to B3 are dirty. B4's fill moves A0 into the buffer, then M1's
+    // fill moves B2 there too, so two evictions of the set wait together and ways 0 and 2
+    // are locked. Hits on B1 and B3 steer the PLRU at way 0 or way 2. M2 and M3 must take
+    // ways 1 and 3, whose lines B1 and B3 go; their fills wait for room in the buffer. M4
+    // then finds every way locked or reserved and waits until A0's entry is freed.
+
+    task set_fills_up();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        bit [63:0] back;
+        bit [63:0] second;
+        bit [63:0] late;
+        string label;
+        label = $sformatf("set fills up, round %0d", r);
+        lock_lines();
+        warm_set(1);
+        u_dram.expect_writeback(check_line_of(a0));
+        for (int k = 1; k < 4; k++)
+          u_dram.expect_writeback(check_line_of(b[k]));
+        evict_a0(1, HOLD_TRIP, label);
+
+        second_eviction(label);
+        second = u_dram.first_meta(0, check_line_of(other[1])) + 64'(LOCK_TRIP);
+        u_dram.expect_writeback(check_line_of(b[4]));
+        u_dram.expect_writeback(check_line_of(other[1]));
+
+        // two, three and four ways held
+        read_req(b[r == 0 ? 1 : 3]);
+        read_req(b[r == 0 ? 3 : 1]);
+        void'(write_random(other[2]));
+        void'(write_random(other[3]));
+        void'(write_random(other[4]));
+        wait_quiet();
+
+        back = parent_back(a0, label);
+        if (second + 16 >= back)
+          bench_fail($sformatf("bench: %s: M1's check line back in cycle %0d, A0's parent line already in cycle %0d",
+                               label, second, back));
+        for (int k = 1; k < 4; k++)
+          if (parent_sent(other[k]) >= back)
+            bench_fail($sformatf("%s: M%0d allocated in cycle %0d or later, after A0's parent line came back in cycle %0d",
+                                 label, k, parent_sent(other[k]), back));
+        if (parent_sent(other[4]) <= back)
+          bench_fail($sformatf("%s: M4 allocated in cycle %0d, with every way locked or reserved until A0's parent line came back in cycle %0d",
+                               label, parent_sent(other[4]), back));
+        expect_writes(a0, 1, label);
+        for (int k = 1; k < 4; k++)
+          expect_writes(b[k], 1, label);
+        late = u_dram.first_meta(1, check_line_of(b[4]));
+        if (u_dram.first_meta(1, check_line_of(other[1])) < late)
+          late = u_dram.first_meta(1, check_line_of(other[1]));
+        if (u_dram.count_meta(1, check_line_of(b[4])) + u_dram.count_meta(1, check_line_of(other[1])) != 1)
+          bench_fail($sformatf("%s: B4 and M1, in the locked ways, written back %0d and %0d times, expected one in all",
+                               label, u_dram.count_meta(1, check_line_of(b[4])),
+                               u_dram.count_meta(1, check_line_of(other[1]))));
+        else if (late <= back)
+          bench_fail($sformatf("%s: a line of a locked way written back in cycle %0d, before A0's parent line came back",
+                               label, late));
+        read_req(a0);
+        for (int k = 1; k < 5; k++) begin
+          read_req(b[k]);
+          read_req(other[k]);
+        end
+        wait_quiet();
+      end
+      finish_section("set fills up");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // hits and write hits to the locked way while A0's update is pending
+
+    task locked_way_hits();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        bit [63:0] first_seq;
+        bit [63:0] taken;
+        bit [63:0] back;
+        string label;
+        label = $sformatf("hits to the locked way, round %0d", r);
+        lock_lines();
+        warm_set(0);
+        evict_a0(r == 1, HOLD_TRIP, label);
+        first_seq = u_sb.accept_seq + 1;
+        void'(write_random(b[4]));
+        read_req(b[4]);
+        void'(write_random(b[4] + 30'd3));
+        read_req(b[4] + 30'd3);
+        read_req(b[4] + 30'd5);
+        wait_requests();
+        taken = u_sb.last_accept_cycle;
+        wait_quiet();
+        back = parent_back(a0, label);
+        if (taken + 10 >= back)
+          bench_fail($sformatf("bench: %s: the hits came after A0's update", label));
+        for (int i = 0; i < 5; i++)
+          if (!u_sb.command_delay_of.exists(first_seq + 64'(i)) || u_sb.command_delay_of[first_seq + 64'(i)] > SEQ_COMMAND_CYCLES)
+            bench_fail($sformatf("%s: request %0d to B4's check line, which hits in the locked way, sent its command late",
+                                 label, i));
+        expect_meta_reads(check_line_of(b[4]), 1, label);
+        expect_writes(b[4], 0, label);
+      end
+      finish_section("hits to the locked way");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // parity drops in and beside a locked way
+
+    // VL-2: B4, clean in the locked way 0, is dropped, and its refetch must take another way
+    task drop_in_locked_way();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        bit [63:0] back;
+        bit [63:0] taken;
+        int missed;
+        string label;
+        label = $sformatf("VL-2 round %0d", r);
+        lock_lines();
+        warm_set(0);
+        inject(INJ_L1_PARITY, 0);
+        u_dram.expect_writeback(check_line_of(a0));
+        u_dram.line_latency[parent_line_of(a0)] = HOLD_TRIP;
+        read_req(b[4] + 30'd1);
+        wait_meta(1, check_line_of(a0), label);
+        read_req(b[4]);
+        wait_requests();
+        taken = u_sb.last_accept_cycle;
+        while (u_dram.count_meta(0, check_line_of(b[4])) < 2 && u_sb.last_accept_cycle + 400 > cycle)
+          cycles(1);
+        cycles(LOCK_TRIP + 20);
+        expect_inject_applied(label);
+        for (int k = 1; k < 4; k++)
+          read_req(b[k]);
+        wait_quiet();
+        back = parent_back(a0, label);
+        if (u_dram.count_meta(0, check_line_of(b[4])) != 2)
+          bench_fail($sformatf("bench: %s: B4's check line read %0d times, the drop did not happen", label,
+                               u_dram.count_meta(0, check_line_of(b[4]))));
+        if (taken + 10 >= back)
+          bench_fail($sformatf("bench: %s: B4 dropped after A0's update", label));
+        missed = 0;
+        for (int k = 1; k < 4; k++)
+          missed += u_dram.count_meta(0, check_line_of(b[k]));
+        if (missed == 0)
+          bench_fail($sformatf("%s: B1 to B3 all hit, so B4's refetch took the invalid locked way", label));
+        expect_count(PARITY, 1);
+        read_req(b[4]);
+        read_req(a0);
+        wait_quiet();
+      end
+      finish_section("VL-2");
+    endtask
+
+    // VL-3: A0, clean in way 0 and not locked, is dropped while way 1 is locked, and its
+    // refetch takes the invalid way 0, so B2 to B4 stay
+    task drop_beside_locked_way();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        bit [63:0] back;
+        bit [63:0] taken;
+        string label;
+        label = $sformatf("VL-3 round %0d", r);
+        lock_lines();
+        inject(INJ_L1_PARITY, 0);
+        read_req(a1);
+        wait_quiet();
+        expect_inject_applied(label);
+        for (int k = 1; k < 4; k++)
+          read_req(b[k]);
+        wait_quiet();
+        void'(write_random(b[1]));
+        read_req(a1);
+        read_req(b[2]);
+        read_req(b[3]);
+        wait_quiet();
+        u_dram.clear_log();
+        u_dram.expect_writeback(check_line_of(b[1]));
+        u_dram.line_latency[parent_line_of(b[1])] = HOLD_TRIP;
+        read_req(b[4]);
+        wait_meta(1, check_line_of(b[1]), label);
+        read_req(a0);
+        wait_requests();
+        taken = u_sb.last_accept_cycle;
+        wait_meta(0, check_line_of(a0), label);
+        cycles(LOCK_TRIP + 20);
+        for (int k = 2; k < 5; k++)
+          read_req(b[k]);
+        wait_quiet();
+        back = parent_back(b[1], label);
+        if (taken + 10 >= back)
+          bench_fail($sformatf("bench: %s: A0 dropped after B1's update", label));
+        expect_meta_reads(check_line_of(b[2]), 0, label);
+        expect_meta_reads(check_line_of(b[3]), 0, label);
+        expect_meta_reads(check_line_of(b[4]), 1, label);
+        expect_count(PARITY, 1);
+      end
+      finish_section("VL-3");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // flush with one and with two ways locked
+
+    task flush_locked();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        string label;
+        label = $sformatf("flush with %0d ways locked", r + 1);
+        lock_lines();
+        warm_set(r == 1);
+        evict_a0(1, HOLD_TRIP, label);
+        if (r == 1)
+          second_eviction(label);
+        flush();
+        wait_quiet();
+        check_metadata(label);
+        expect_writes(a0, 1, label);
+        expect_writes(b[4], 1, label);
+        if (r == 1) begin
+          expect_writes(b[2], 1, label);
+          expect_writes(other[1], 1, label);
+        end
+        read_req(a0);
+        for (int k = 1; k < 5; k++)
+          read_req(b[k]);
+        read_req(other[1]);
+        wait_quiet();
+      end
+      finish_section("flush with ways locked");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // resets with two ways locked and traffic in other sets, and a request and a register
+    // access in the first cycle after each
+
+    task resets_locked();
+      line_addr_t pool [$];
+      bit [31:0] value;
+      bit done;
+      lock_begin();
+
+      // clk reset: the lines of the set are lost, and afterwards four new lines fill all
+      // four ways and then hit
+      for (int r = 0; r < 2; r++) begin
+        string label;
+        label = $sformatf("clk reset with ways locked, round %0d", r);
+        lock_lines();
+        make_pool(pool, 4, 262144 + 64 * r, 2, int'(l1_set_of(a0) ^ 6'd32));
+        warm_set(1);
+        evict_a0(1, HOLD_TRIP, label);
+        second_eviction(label);
+        random_traffic(pool, 60, 3, 2);
+        cycles(40 + 30 * r);
+        fork
+          clk_reset(6);
+          begin
+            wait (rst_n === 1'b0);
+            u_sb.queue.delete();
+            u_dram.clear_memory();
+            u_sb.forget_memory();
+            for (int k = 1; k < 5; k++)
+              read_req(b[k] + 30'd2);
+            wait (rst_n === 1'b1);
+            read_register(REG_ID, value);
+            if (value != ID_VALUE)
+              bench_fail($sformatf("%s: ID read in the first cycle after the reset gave %h", label, value));
+          end
+        join
+        wait_ready();
+        set_ctrl(4'b1011);
+        wait_quiet();
+        u_dram.clear_log();
+        for (int k = 1; k < 5; k++)
+          read_req(b[k] + 30'd4);
+        wait_quiet();
+        for (int k = 1; k < 5; k++)
+          expect_meta_reads(check_line_of(b[k]), 0, label);
+      end
+      finish_section("clk reset with ways locked");
+
+      // cfg reset: the block goes on, the locks clear as usual
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        string label;
+        label = $sformatf("cfg reset with ways locked, round %0d", r);
+        lock_lines();
+        make_pool(pool, 4, 262272 + 64 * r, 2, int'(l1_set_of(a0) ^ 6'd32));
+        warm_set(1);
+        evict_a0(1, HOLD_TRIP, label);
+        second_eviction(label);
+        read_req(b[1]);
+        read_req(b[3]);
+        void'(write_random(other[2]));
+        random_traffic(pool, 60, 3, 2);
+        fork
+          cfg_reset(3);
+          begin
+            wait (cfg_rst_n === 1'b0);
+            access_at_release(r == 0, r == 0 ? REG_SCRUB_INTERVAL : REG_ID, 1024, value, done);
+          end
+        join
+        if (!done)
+          bench_fail($sformatf("%s: access in the first cycle after the reset not completed", label));
+        else if (r == 1 && value != ID_VALUE)
+          bench_fail($sformatf("%s: ID read in the first cycle after the reset gave %h", label, value));
+        wait_quiet();
+        if (parent_sent(other[2]) >= parent_back(a0, label))
+          bench_fail($sformatf("%s: M2 allocated after A0's update", label));
+        expect_writes(a0, 1, label);
+        read_req(a0);
+        for (int k = 1; k < 5; k++)
+          read_req(b[k]);
+        read_req(other[1]);
+        read_req(other[2]);
+        wait_quiet();
+      end
+      finish_section("cfg reset with ways locked");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // The refetch of A0 while its check-line write is held at the scheduler: commands held
+    // (the write and A0's parent read wait in the block) or write beats held (the parent
+    // update ends, and the refetch is read behind the write). M1 misses into the set first.
+
+    task refetch_held();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        string label;
+        label = $sformatf("refetch behind a held writeback, %s held", choose(r == 0, "commands", "beats"));
+        lock_lines();
+        warm_set(0);
+        u_dram.expect_writeback(check_line_of(a0));
+        u_dram.line_latency[parent_line_of(a0)] = LOCK_TRIP;
+        read_req(b[4]);
+        wait_meta(0, check_line_of(b[4]), label);
+        if (r == 0)
+          u_dram.cmd_hold = 1;
+        else
+          u_dram.wr_hold = 1;
+        read_req(other[1], LOCK_TRIP + 16);
+        wait_requests();
+        u_sb.accept_log.delete();
+        u_sb.log_accepts = 1;
+        read_req(a0);
+        void'(write_random(a0 + 30'd2));
+        read_req(a0 + 30'd2);
+        cycles(300);
+        u_sb.log_accepts = 0;
+        u_dram.cmd_hold = 0;
+        u_dram.wr_hold = 0;
+        wait_quiet();
+        if (u_sb.accept_log.size() == 0) begin
+          bench_fail($sformatf("%s: the read of A0 was not taken", label));
+          continue;
+        end
+        check_refetch(u_sb.accept_log[0], parent_back(a0, label), label);
+        if (u_dram.count_meta(0, check_line_of(a0)) != 1)
+          bench_fail($sformatf("%s: check line of A0 read %0d times, expected one refetch", label,
+                               u_dram.count_meta(0, check_line_of(a0))));
+      end
+      finish_section("refetch behind a held writeback");
+    endtask
+
+    task test_lock();
+      steered_victim();
+      refetch_sweep(0);
+      refetch_sweep(1);
+      miss_behind_fill();
+      set_fills_up();
+      locked_way_hits();
+      drop_in_locked_way();
+      drop_beside_locked_way();
+      flush_locked();
+      resets_locked();
+      refetch_held();
+      read_back_all();
+      check_counters("lock read-back");
+    endtask
+
+  endclass
