diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
-      "+test=lock"
+      "+test=metal"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,6 +37,8 @@
      - the tests, included by ``mdc_tb.sv``
    * - ``mdc_tb_lock.svh``
      - the victim-lock tests of the ECO revision, included by ``mdc_tb.sv``
+   * - ``mdc_tb_metal.svh``
+     - the ``CTRL.lock`` tests of the metal revision, included by ``mdc_tb.sv``
 
 Every component acts at the falling edge of its clock, so the bench has no race
 with the block whatever the simulator's event order. The expected data of a read
@@ -118,6 +120,14 @@
        writeback buffer, one to four ways of a set held, hits and write hits to a locked
        way, parity drops in and beside a locked way, a flush, a clk reset and a cfg reset
        with ways locked, the refetch of a line whose writeback is held at the scheduler
+   * - ``+test=metal``
+     - in the metal revision only, in place of ``lock`` (see CTRL.lock cases): ``ID`` and
+       ``CTRL`` after reset, every case of the lock run with the bit at 1, the model's
+       counterexamples FL-1 and FL-2, the set stall with the bit at 0, the bit written 0
+       and 1 with one and two lines of a set in the writeback buffer and across a fill
+       that evicts, a clk reset with the bit at 0, and the three throughput figures with
+       the bit at 0 (``FIGURE unlocked_hit_gbps``, ``unlocked_load_gbps``,
+       ``unlocked_seq_gbps``, reported only)
 
 Ordering and rate cases
 -----------------------
@@ -243,6 +253,81 @@
 written as way 0 the set filling up and VL-3 fail, and without the line-address
 compare the sweep with the parent in L2 fails.
 
+CTRL.lock cases
+---------------
+
+The ``metal`` run exists only in the metal revision, whose patch adds it in
+place of ``lock`` in the design description, because the sign-off takes at most
+twelve runs. It starts with ``ID`` and ``CTRL`` (``0x4D444302`` and
+``0x0000001F`` after reset, bit 4 written 0 and 1) and then runs every
+victim-lock case with the bit at its reset value. The set-up of each round is
+that of the victim-lock cases. The bench keeps the bit as last written and sets
+it back to 1 at a clk reset, and every other ``CTRL`` write keeps it. A write
+may take effect at any cycle from ``reg_req`` rising to 8 cycles after
+``reg_ack`` rises, so no check depends on the cycle within that window. "Freed"
+below means A0's parent line back from DRAM, or B2's where its writeback had to
+fetch it, since an entry is freed only after its parent word is in L2.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - What the bench checks
+   * - FL-2: the bit at 0 from before the set is warmed, B4 read so that its fill moves
+       A0 into the buffer, B5 in the next slot after that, then A0 written and B6 read
+       after A0's update
+     - B5's check-line read after A0's parent line is back, and every request answered
+       within the read timeout. B5 is not sent right behind B4, because B4's fill comes
+       about 80 cycles later and a miss looked up before it allocates
+   * - FL-1: VL-2 up to the fill of B4 + 1, then ``reg_req`` of a write of 0 from 10
+       cycles before B4 is taken to 2 cycles after, one cycle later a round, and a last
+       round with the bit at 1
+     - either B4's refetch reads its check line after A0's parent line is back and B1 to
+       B3 all hit, or (the write seen too late, and at 1) one of B1 to B3 misses as in
+       VL-2; both happen in the sweep. ``PARITY`` counts every drop
+   * - Set stall: the bit at 0, B4's fill moves A0 into the buffer, hits on B1 to B3
+       with the last one rotating, then M1
+     - M1's parent read after A0's entry is freed; M1 then takes the tree PLRU's way,
+       so B4 is written back once, after that, in the two rounds where the PLRU points
+       at way 0, and not at all in the third
+   * - One entry: A0 in the buffer, the PLRU at way 0, the bit written 0 before M1, or
+       written 1 while M1 waits with the bit at 0
+     - written 0, M1 held until A0's entry is freed and then evicting B4; written 1, M1
+       started after the write was requested and before A0's update, B4 never written
+       and hit afterwards
+   * - Two entries: A0 and then B2 moved into the buffer under the lock, their parent
+       lines 600 cycles away, the bit written 0 before M2, or then written 1 while M2
+       waits
+     - written 0, M2 held until both entries are freed; written 1, M2 started after the
+       write and before A0's update; either way M2 evicts B1, and B3, B4 and M1 stay
+   * - Stall behind a fill: the bit at 0, M1 sent one cycle later a round, from 6 cycles
+       before B4's check line returns to 14 after it, so that its lookup passes B4's
+       fill, which moves A0 into the buffer, and the cycles 2, 3 and 4 behind it
+     - M1 allocates while it is looked up before the eviction and waits for A0's entry
+       from one gap on, never in the other order; B4 never written back or read again
+   * - The bit written 1 and written 0 across that fill: M1 at the first gap that waits,
+       the write started on a ``cfg_clk`` edge and B4 sent a cycle later a round, so that
+       the bit changes from some cycles after M1's lookup to some cycles before it
+     - written 1, M1 never waits for A0's entry, and starts no later than a free miss
+       would (plus 16 cycles) after the write's settle time; written 0, M1 either started
+       under the lock by then or waits for A0's entry, and both happen in the sweep
+   * - A clk reset with the bit at 0, A0 in the buffer, M1 waiting and traffic in other
+       sets
+     - ``CTRL`` reads ``0x0000001F`` and ``ID`` ``0x4D444302`` after it, and an ECO-1
+       round with ``CTRL`` as the reset left it keeps the lock
+   * - The workload's hit, sustained and sequential phases with the bit at 0
+     - the three figures, reported and not held to the goal; every sequential read's
+       command by cycle 7
+
+With the bit ignored (the stage register held at 1), or either entry's set match
+left out of the stall, the set stall and one-entry cases fail. With the bit's
+reset value lost, the reads after reset fail and so does the ECO-1 round after
+the clk reset. With the stage register held at 0 or inverted, or the new term
+written as an AND, the victim-lock cases fail. With the bit at 0 turning off both
+the stall and the lock, FL-2 fails and so do the FL-1 rounds whose write is seen
+in time. With the stall term reduced to the bit alone, every miss at 0 replays
+and FL-2 runs into the read timeout.
+
 Running
 -------
 
@@ -263,7 +348,9 @@
 ``+trace`` prints every command the scheduler model takes, with its cycle.
 
 All eleven runs pass in Verilator and in the simulator. In the ECO revision all
-twelve pass in both, in about 14 s together in Verilator.
+twelve pass in both, in about 14 s together in Verilator. In the metal revision
+all twelve pass in Verilator at the grade's clock, in about 21 s together, and
+the metal run passes in the simulator too.
 
 Mutants
 -------
@@ -273,7 +360,9 @@
 listed with the reason why no test from the ports catches them. With each one
 switched on, every run sends the same scheduler commands in the same cycles as
 without it (``+trace``). The ECO revision, with its twelve runs, gives the same
-figures and the same four survivors.
+figures and the same four survivors, and so does the metal revision. The draw
+takes no mutant from the metal revision's new logic, whose mutants are listed
+under CTRL.lock cases with the cases that catch them.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/tb/mdc_tb.sv b/tb/mdc_tb.sv
--- a/tb/mdc_tb.sv
+++ b/tb/mdc_tb.sv
@@ -228,6 +228,10 @@
 
     bit counter_ignore [COUNTERS] = '{default: 0};
 
+    // CTRL as last written; a clk reset sets it back to 0x1F
+    bit [3:0] ctrl_fields = 4'hF;
+    bit ctrl_lock = 1;
+
     task cycles(int count);
       repeat (count) @(tick);
     endtask
@@ -364,9 +368,11 @@
                              what, addr, data, value, mask));
     endtask
 
+    // CTRL[3:0], with CTRL.lock kept as it stands
     task set_ctrl(bit [3:0] value);
+      ctrl_fields = value;
       u_sb.set_correct(value[0], 1.0e12);
-      write_register(REG_CTRL, {28'h0, value});
+      write_register(REG_CTRL, {27'h0, ctrl_lock, value});
       u_sb.window_end = u_reg.ack_time + 12.0 * period_ns;
     endtask
 
@@ -408,6 +414,8 @@
       @(tick);
       #(period_ns * 0.3);
       rst_n = 0;
+      ctrl_fields = 4'hF;
+      ctrl_lock = 1;
       repeat (low_cycles) @(tick);
       #(period_ns * 0.25);
       rst_n = 1;
@@ -675,6 +683,7 @@
 
   `include "mdc_tb_tests.svh"
   `include "mdc_tb_lock.svh"
+  `include "mdc_tb_metal.svh"
 
   // ---------------------------------------------------------------------------------------
   // run
@@ -682,6 +691,7 @@
   initial begin
     bench_tests bench;
     lock_tests lock_bench;
+    metal_tests metal_bench;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -733,6 +743,10 @@
         lock_bench = new();
         lock_bench.test_lock();
       end
+      "metal": begin
+        metal_bench = new();
+        metal_bench.test_metal();
+      end
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/mdc_tb_metal.svh b/tb/mdc_tb_metal.svh
--- a/tb/mdc_tb_metal.svh
+++ b/tb/mdc_tb_metal.svh
@@ -0,0 +1,711 @@
+// CTRL.lock tests of the metal revision, included into mdc_tb
+
+  class metal_tests extends lock_tests;
+
+    // A CTRL write takes effect within 8 clk cycles after reg_ack rises.
+    localparam int SETTLE_CYCLES = 8;
+
+    // first and last cycle in which the last CTRL write can take effect
+    bit [63:0] lock_requested;
+    bit [63:0] lock_settled;
+
+    // first gap behind B4 at which a miss waits for A0's entry with the bit at 0
+    int held_gap = -1;
+
+    // cycles from a miss's acceptance to its parent read, with nothing in its way
+    int miss_start = -1;
+
+    // cycles from an aligned start of a CTRL write to the parent read of a miss that the
+    // write releases
+    int release_after = -1;
+
+    // the clk cycle of a time on the register port, rounded down with EARLY, else up
+    function bit [63:0] cycle_at(realtime when, bit early);
+      real back_cycles;
+      back_cycles = ($realtime - when) / period_ns;
+      return cycle - 64'(int'(back_cycles)) + (early ? -64'd1 : 64'd1);
+    endfunction
+
+    task set_lock(bit value);
+      ctrl_lock = value;
+      set_ctrl(ctrl_fields);
+      lock_requested = cycle_at(u_reg.request_time, 1);
+      lock_settled = cycle_at(u_reg.ack_time, 0) + SETTLE_CYCLES;
+    endtask
+
+    // Tree PLRU of one set: an access points the root and its pair away from its way, and
+    // the victim follows the pointers.
+    function int plru_victim(int ways [$]);
+      bit root;
+      bit pair [2];
+      root = 0;
+      pair[0] = 0;
+      pair[1] = 0;
+      foreach (ways[i]) begin
+        root = ways[i] < 2;
+        pair[ways[i] / 2] = ways[i] % 2 == 0;
+      end
+      return root ? 2 + int'(pair[1]) : int'(pair[0]);
+    endfunction
+
+    function bit [63:0] max_cycle(bit [63:0] a, bit [63:0] b);
+      return a > b ? a : b;
+    endfunction
+
+    // the miss LINE started after cycle FREED, when the set's last buffer entry was freed
+    function void expect_held(line_addr_t line, bit [63:0] freed, string label);
+      bit [63:0] sent;
+      sent = parent_sent(line);
+      if (sent == '1)
+        bench_fail($sformatf("bench: %s: miss %h never read its parent line", label, line));
+      else if (sent <= freed)
+        bench_fail($sformatf("%s: miss %h started in cycle %0d, with a line of its set in the writeback buffer until cycle %0d",
+                             label, line, sent, freed));
+    endfunction
+
+    // the miss LINE started after the CTRL write was requested and before FREED
+    function void expect_released(line_addr_t line, bit [63:0] freed, string label);
+      bit [63:0] sent;
+      sent = parent_sent(line);
+      if (sent == '1)
+        bench_fail($sformatf("bench: %s: miss %h never read its parent line", label, line));
+      else if (sent <= lock_requested)
+        bench_fail($sformatf("%s: miss %h started in cycle %0d, before CTRL.lock was written in cycle %0d",
+                             label, line, sent, lock_requested));
+      else if (sent >= freed)
+        bench_fail($sformatf("%s: miss %h started in cycle %0d, only after its set left the writeback buffer in cycle %0d, with CTRL.lock at 1 from cycle %0d",
+                             label, line, sent, freed, lock_settled));
+    endfunction
+
+    // ---------------------------------------------------------------------------------------
+    // CTRL and ID
+
+    task metal_registers();
+      expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4D44_4302, "ID of the metal revision");
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1F, "CTRL after reset");
+      set_lock(0);
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0F, "CTRL with the lock off");
+      set_ctrl(4'b1011);
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0B, "CTRL with the lock and scrub off");
+      set_lock(1);
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1B, "CTRL with the lock back on");
+      ctrl_lock = 0;
+      ctrl_fields = 4'hF;
+      write_register(REG_CTRL, 32'hFFFF_FFEF);
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0F, "CTRL after a write of FFFFFFEF");
+      ctrl_lock = 1;
+      write_register(REG_CTRL, 32'hFFFF_FFFF);
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1F, "CTRL after a write of ones");
+      write_register(REG_ID, 32'h0);
+      expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4D44_4302, "ID after a write");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // The set stall with the bit at 0. As in ECO-1, B4 is written after A0 has gone into the
+    // buffer and B1 to B3 are hit with the last one rotating, so that the PLRU points at
+    // B4's way 0 in two rounds of three. M1 must wait until A0's entry is freed, and then
+    // takes the PLRU way, B4's included.
+
+    task stall_steered();
+      lock_begin();
+      for (int r = 0; r < 3; r++) begin
+        int ways [$];
+        int victim;
+        bit [63:0] back;
+        bit [63:0] taken;
+        string label;
+        label = $sformatf("set stall, round %0d", r);
+        lock_lines();
+        warm_set(0);
+        set_lock(0);
+        evict_a0(1, HOLD_TRIP, label);
+        ways.push_back(0);
+        for (int k = 0; k < 3; k++) begin
+          read_req(b[1 + (k + r + 1) % 3]);
+          ways.push_back(1 + (k + r + 1) % 3);
+        end
+        victim = plru_victim(ways);
+        if (victim == 0)
+          u_dram.expect_writeback(check_line_of(b[4]));
+        read_req(other[1]);
+        wait_requests();
+        taken = u_sb.last_accept_cycle;
+        wait_quiet();
+        back = parent_back(a0, label);
+        if (taken + 10 >= back)
+          bench_fail($sformatf("bench: %s: M1 taken after A0's update", label));
+        expect_held(other[1], back, label);
+        expect_writes(a0, 1, label);
+        if (victim == 0) begin
+          expect_writes(b[4], 1, label);
+          if (u_dram.first_meta(1, check_line_of(b[4])) <= back)
+            bench_fail($sformatf("%s: B4 written back in cycle %0d, before A0's entry was freed", label,
+                                 u_dram.first_meta(1, check_line_of(b[4]))));
+        end else begin
+          expect_writes(b[4], 0, label);
+        end
+        read_req(b[4]);
+        read_req(other[1]);
+        wait_quiet();
+        expect_meta_reads(check_line_of(b[4]), victim == 0 ? 2 : 1, label);
+      end
+      finish_section("set stall");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // The bit written 0 and written 1 with A0 in the buffer and the PLRU at way 0. Written 0,
+    // M1 must wait for A0's entry and then evict B4. Written 1 while M1 waits, M1 must start
+    // once the write is done, long before A0's update, and leave the locked way alone.
+
+    task switch_one_entry();
+      lock_begin();
+      for (int r = 0; r < 4; r++) begin
+        bit to_lock;
+        bit [63:0] back;
+        string label;
+        to_lock = r % 2;
+        label = $sformatf("one entry, CTRL.lock written %0d, round %0d", to_lock, r / 2);
+        lock_lines();
+        warm_set(0);
+        set_lock(!to_lock);
+        evict_a0(1, HOLD_TRIP, label);
+        read_req(b[3]);
+        read_req(b[1]);
+        read_req(b[2]);
+        if (to_lock) begin
+          read_req(other[1]);
+          wait_requests();
+          cycles(40);
+          set_lock(1);
+        end else begin
+          u_dram.expect_writeback(check_line_of(b[4]));
+          wait_requests();
+          if (r == 2)
+            cycles(60);
+          set_lock(0);
+          read_req(other[1]);
+        end
+        wait_quiet();
+        back = parent_back(a0, label);
+        if (lock_settled + 40 >= back)
+          bench_fail($sformatf("bench: %s: the CTRL write ended after A0's update", label));
+        expect_writes(a0, 1, label);
+        if (to_lock) begin
+          expect_released(other[1], back, label);
+          expect_writes(b[4], 0, label);
+        end else begin
+          expect_held(other[1], back, label);
+          expect_writes(b[4], 1, label);
+          if (u_dram.first_meta(1, check_line_of(b[4])) <= back)
+            bench_fail($sformatf("%s: B4 written back before A0's entry was freed", label));
+        end
+        read_req(b[4]);
+        read_req(other[1]);
+        wait_quiet();
+        expect_meta_reads(check_line_of(b[4]), to_lock ? 1 : 2, label);
+      end
+      finish_section("one entry in the buffer");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // The bit written 0 and written 1 with two entries of the set in the buffer. A0 to B3 are
+    // dirty. Under the lock, B4's fill moves A0 into the buffer and M1's fill moves B2 there
+    // too. The two parent lines, when they have left L2, come back after twice HOLD_TRIP,
+    // which leaves room for two CTRL writes, and B2's entry outlasts A0's. Written 0, M2
+    // must wait until both entries are freed. Written 1 while M2 waits, M2 must start at
+    // once. Either way M2 then evicts B1 from way 1 (the PLRU way after the fills into ways 0
+    // and 2), and B3, B4 and M1 stay.
+
+    task switch_two_entries();
+      lock_begin();
+      for (int r = 0; r < 2; r++) begin
+        bit [63:0] back;
+        bit [63:0] freed;
+        bit [63:0] second;
+        string label;
+        label = $sformatf("two entries, CTRL.lock written %0d", r);
+        lock_lines();
+        if (!ctrl_lock)
+          set_lock(1);
+        warm_set(1);
+        for (int k = 1; k < 3; k++)
+          u_dram.expect_writeback(check_line_of(b[k]));
+        evict_a0(1, 2 * HOLD_TRIP, label);
+        u_dram.line_latency[parent_line_of(b[2])] = 2 * HOLD_TRIP;
+        second_eviction(label);
+        second = u_dram.first_meta(0, check_line_of(other[1])) + 64'(LOCK_TRIP);
+        set_lock(0);
+        void'(write_random(other[2]));
+        wait_requests();
+        if (r == 1) begin
+          cycles(40);
+          set_lock(1);
+        end
+        wait_quiet();
+        back = parent_back(a0, label);
+        freed = back;
+        if (parent_sent(b[2]) != '1)
+          freed = max_cycle(freed, parent_back(b[2], label));
+        $display("%s: A0's parent line back in cycle %0d, B2's entry %s, freed by cycle %0d", label, back,
+                 choose(parent_sent(b[2]) != '1, "with its parent fetched", "with its parent in L2"), freed);
+        if (second + 16 >= back || lock_settled + 40 >= back)
+          bench_fail($sformatf("bench: %s: M1's fill or the CTRL write came after A0's update", label));
+        if (r == 0)
+          expect_held(other[2], freed, label);
+        else
+          expect_released(other[2], back, label);
+        expect_writes(a0, 1, label);
+        expect_writes(b[1], 1, label);
+        expect_writes(b[2], 1, label);
+        expect_writes(b[3], 0, label);
+        expect_writes(b[4], 0, label);
+        expect_writes(other[1], 0, label);
+        read_req(a0);
+        for (int k = 1; k < 5; k++)
+          read_req(b[k]);
+        read_req(other[1]);
+        read_req(other[2]);
+        wait_quiet();
+      end
+      finish_section("two entries in the buffer");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // Behind a fill that evicts, with the bit at 0: M1 swept one cycle a round across B4's
+    // fill, which moves A0 into the buffer. A lookup before the fill's eviction allocates,
+    // every later one waits for A0's entry, and the change from one to the other happens
+    // once in the sweep. No M1 takes B4's way.
+
+    task stall_behind_fill();
+      int first_gap;
+      int last_gap;
+      lock_begin();
+      calibrate(1, 0, "stall behind a fill");
+      first_gap = int'(check_return) - 6;
+      last_gap = int'(check_return) + 14;
+      held_gap = -1;
+      for (int gap = first_gap; gap <= last_gap; gap++) begin
+        bit [63:0] back;
+        bit held;
+        string label;
+        label = $sformatf("stall behind a fill, gap %0d", gap);
+        sweep_round(0);
+        u_dram.line_latency[parent_line_of(a0)] = HOLD_TRIP;
+        set_lock(0);
+        u_sb.accept_log.delete();
+        u_sb.log_accepts = 1;
+        void'(write_random(b[4]));
+        read_req(other[1], gap);
+        wait_requests();
+        u_sb.log_accepts = 0;
+        wait_quiet();
+        back = parent_back(a0, label);
+        held = parent_sent(other[1]) > back;
+        if (parent_sent(other[1]) == '1)
+          bench_fail($sformatf("%s: M1 never started", label));
+        if (gap == first_gap && miss_start < 0)
+          miss_start = int'(parent_sent(b[4]) - u_sb.accept_log[0]);
+        if (held && held_gap < 0)
+          held_gap = gap;
+        else if (!held && held_gap >= 0)
+          bench_fail($sformatf("%s: M1 started in cycle %0d, before A0's update in cycle %0d, while M1 %0d cycles earlier waited",
+                               label, parent_sent(other[1]), back, gap - held_gap));
+        expect_writes(b[4], 0, label);
+        expect_writes(a0, 1, label);
+        read_req(b[4]);
+        read_req(a0);
+        wait_quiet();
+        expect_meta_reads(check_line_of(b[4]), 1, label);
+      end
+      $display("stall behind a fill: M1 waits from a gap of %0d behind B4, B4's check line back after %0d",
+               held_gap, check_return);
+      if (held_gap <= first_gap)
+        bench_fail("bench: stall behind a fill: M1 waited in every round, the sweep starts too late");
+      finish_section("stall behind a fill");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // The bit written across a fill that evicts. M1 follows B4 at the first gap at which it
+    // waits with the bit at 0, so its lookup falls just behind B4's fill. B4 is sent LEAD
+    // cycles after a cfg_clk edge and the CTRL write starts EDGES cfg_clk cycles after it,
+    // and LEAD grows by one a round, so that the bit changes from several cycles after that
+    // lookup to several before it. Written 1, M1 must start soon after the write's settle
+    // time. Written 0, M1 either started under the lock by then or waits for A0's entry.
+    // The cfg_clk edge moves against clk by up to a cycle from round to round, so the rounds
+    // are not held to an order.
+
+    task switch_aligned(bit value, int lead, int edges);
+      @(negedge cfg_clk);
+      @(tick);
+      fork
+        begin
+          cycles(lead);
+          void'(write_random(b[4]));
+          read_req(other[1], held_gap);
+        end
+        begin
+          repeat (edges) @(negedge cfg_clk);
+          @(tick);
+          set_lock(value);
+        end
+      join
+    endtask
+
+    // Calibration: M1 waits for A0's entry and is released by a CTRL write of 1 started
+    // just after a cfg_clk edge
+    task calibrate_release();
+      string label;
+      bit [63:0] start;
+      label = "release calibration";
+      lock_lines();
+      warm_set(0);
+      set_lock(0);
+      evict_a0(1, HOLD_TRIP, label);
+      read_req(other[1]);
+      wait_requests();
+      cycles(40);
+      @(negedge cfg_clk);
+      @(tick);
+      start = cycle;
+      set_lock(1);
+      wait_quiet();
+      expect_released(other[1], parent_back(a0, label), label);
+      release_after = int'(parent_sent(other[1]) - start);
+      $display("%s: M1 started %0d cycles after the CTRL write began, and %0d after its acceptance with nothing in its way",
+               label, release_after, miss_start);
+    endtask
+
+    task switch_behind_fill();
+      int edges;
+      int centre;
+      real cfg_cycles;
+      lock_begin();
+      if (held_gap < 0 || miss_start < 0) begin
+        bench_fail("bench: CTRL.lock written across a fill: no gap at which M1 waits");
+        return;
+      end
+      calibrate_release();
+
+      // M1 would start at about LEAD + held_gap + miss_start, and the write releases a
+      // waiting miss at about EDGES * cfg_cycles + release_after.
+      cfg_cycles = cfg_period_ns / period_ns;
+      edges = 0;
+      centre = release_after - held_gap - miss_start;
+      while (centre < 12) begin
+        edges++;
+        centre = int'(real'(edges) * cfg_cycles) + release_after - held_gap - miss_start;
+      end
+      for (int value = 0; value < 2; value++) begin
+        int started;
+        int waited;
+        started = 0;
+        waited = 0;
+        for (int lead = centre - 28; lead <= centre + 6; lead++) begin
+          bit [63:0] back;
+          bit [63:0] sent;
+          bit held;
+          string label;
+          label = $sformatf("CTRL.lock written %0d across a fill, lead %0d", value, lead - centre);
+          sweep_round(0);
+          u_dram.line_latency[parent_line_of(a0)] = HOLD_TRIP;
+          set_lock(!value);
+          switch_aligned(value, lead, edges);
+          wait_quiet();
+          back = parent_back(a0, label);
+          sent = parent_sent(other[1]);
+          held = sent > back;
+          if (sent == '1)
+            bench_fail($sformatf("%s: M1 never started", label));
+          if (lock_settled + 40 >= back)
+            bench_fail($sformatf("bench: %s: the CTRL write ended after A0's update", label));
+          if (value && (held || sent > lock_settled + 64'(miss_start + 16)))
+            bench_fail($sformatf("%s: M1 started in cycle %0d, with CTRL.lock at 1 from cycle %0d",
+                                 label, sent, lock_settled));
+          if (!value && !held && sent > lock_settled + 64'(miss_start + 16))
+            bench_fail($sformatf("%s: M1 started in cycle %0d under the lock, which was off from cycle %0d",
+                                 label, sent, lock_settled));
+          if (held)
+            waited++;
+          else
+            started++;
+          expect_writes(b[4], 0, label);
+          expect_writes(a0, 1, label);
+          read_req(b[4]);
+          read_req(a0);
+          read_req(other[1]);
+          wait_quiet();
+          expect_meta_reads(check_line_of(b[4]), 1, label);
+        end
+        $display("CTRL.lock written %0d across a fill: M1 started before A0's update in %0d rounds and after it in %0d",
+                 value, started, waited);
+        if (!value && (started == 0 || waited == 0))
+          bench_fail("bench: CTRL.lock written 0 across a fill: the sweep does not span the change");
+      end
+      finish_section("CTRL.lock written across a fill");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // A clk reset with the bit at 0, A0 in the buffer and M1 waiting, and traffic in other
+    // sets. The bit comes back as 1, and the lock works again: an ECO-1 round follows with
+    // CTRL as the reset left it.
+
+    task reset_unlocked();
+      line_addr_t pool [$];
+      bit [63:0] back;
+      string label;
+      label = "clk reset with CTRL.lock at 0";
+      lock_begin();
+      lock_lines();
+      make_pool(pool, 4, 262400, 2, int'(l1_set_of(a0) ^ 6'd32));
+      warm_set(1);
+      set_lock(0);
+      evict_a0(1, HOLD_TRIP, label);
+      read_req(other[1]);
+      random_traffic(pool, 60, 3, 2);
+      cycles(50);
+      fork
+        clk_reset(6);
+        begin
+          wait (rst_n === 1'b0);
+          u_sb.queue.delete();
+          u_dram.clear_memory();
+          u_sb.forget_memory();
+        end
+      join
+      wait_ready();
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1F, {label, ": CTRL"});
+      expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4D44_4302, {label, ": ID"});
+      wait_quiet();
+      u_dram.clear_log();
+      u_dram.line_latency.delete();
+
+      label = "lock after the clk reset";
+      lock_lines();
+      warm_set(0);
+      evict_a0(1, HOLD_TRIP, label);
+      read_req(b[3]);
+      read_req(b[1]);
+      read_req(b[2]);
+      read_req(other[1]);
+      wait_quiet();
+      back = parent_back(a0, label);
+      if (parent_sent(other[1]) >= back)
+        bench_fail($sformatf("%s: M1 started in cycle %0d, after A0's update in cycle %0d", label,
+                             parent_sent(other[1]), back));
+      expect_writes(b[4], 0, label);
+      expect_writes(a0, 1, label);
+      read_req(b[4]);
+      wait_quiet();
+      expect_meta_reads(check_line_of(b[4]), 1, label);
+      set_ctrl(4'b1011);
+      finish_section("clk reset with CTRL.lock at 0");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // The workload's three throughput figures with the bit at 0, reported only
+
+    task unlocked_throughput();
+      line_addr_t lines [$];
+      real gbps;
+      real read_gbps;
+      real mixed_gbps;
+      cold_caches();
+      set_lock(0);
+      set_latency(80, 80);
+      for (int s = 0; s < 32; s++)
+        read_req(make_line(21'd3, 6'(s), 3'(s)));
+      wait_quiet();
+      for (int s = 0; s < 32; s++)
+        for (int w = 0; w < 8; w++)
+          lines.push_back(make_line(21'd3, 6'(s), 3'(w)));
+
+      load_phase(lines, hits, 4, gbps);
+      $display("FIGURE unlocked_hit_gbps %0.2f", gbps);
+      wait_quiet();
+      cycles(3500);
+      load_phase(lines, hits, 4, gbps);
+      $display("FIGURE unlocked_load_gbps %0.2f", gbps);
+      wait_quiet();
+
+      for (int s = 0; s < 32; s++)
+        read_req(make_line(21'd4, 6'(s), 3'd0));
+      wait_quiet();
+      sequence_phase(make_line(21'd4, 6'd0, 3'd0), 256, 0, read_gbps);
+      sequence_phase(make_line(21'd4, 6'd0, 3'd0), 256, 4, mixed_gbps);
+      $display("FIGURE unlocked_seq_gbps %0.2f", read_gbps < mixed_gbps ? read_gbps : mixed_gbps);
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0F, "CTRL after the throughput phases");
+      finish_section("throughput with CTRL.lock at 0");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // FL-2: the bit at 0 from before the set is warmed. B4's fill moves A0 into the buffer, and
+    // B5 is sent in the next slot after that. B5 must wait for A0's entry, and once the entry
+    // is freed every later miss into the set must go on. A stall that leaves out the set
+    // match holds every miss back, and the case then runs into the read timeout. B5 cannot
+    // follow B4 itself, because B4's fill comes about 80 cycles after B4 is taken and a miss
+    // looked up before it allocates.
+
+    task stall_drains();
+      bit [63:0] back;
+      bit [63:0] sent;
+      string label;
+      label = "FL-2";
+      lock_begin();
+      lock_lines();
+      set_lock(0);
+      cycles(SETTLE_CYCLES);
+      $display("%s: CTRL.lock at 0 from cycle %0d", label, lock_settled);
+      warm_set(0);
+      evict_a0(0, HOLD_TRIP, label);
+      read_req(b[5]);
+      wait_quiet();
+      back = parent_back(a0, label);
+      sent = u_dram.first_meta(0, check_line_of(b[5]));
+      if (sent == '1)
+        bench_fail($sformatf("%s: B5's check line never read", label));
+      else if (sent <= back)
+        bench_fail($sformatf("%s: B5's check line read in cycle %0d, with A0 in the writeback buffer until its parent line came back in cycle %0d",
+                             label, sent, back));
+      expect_writes(a0, 1, label);
+
+      void'(write_random(a0));
+      read_req(b[6]);
+      wait_quiet();
+      read_req(a0);
+      wait_quiet();
+      finish_section("FL-2");
+    endtask
+
+    // ---------------------------------------------------------------------------------------
+    // FL-1: VL-2 with the bit written 0 around B4's drop. B4 + 1 misses, and its fill with the
+    // parity flip moves A0 into the buffer. Then reg_req of the CTRL write rises from 10
+    // cycles before B4 is taken to 2 cycles after, and a last round leaves the bit at 1. The
+    // refetch of B4 either waits for A0's entry and takes the freed way 0, so B1 to B3 still
+    // hit, or, with the write seen too late, skips the locked way and one of B1 to B3 misses.
+    // A refetch read before A0's update with B1 to B3 all hitting took the locked way.
+
+    // the cycle of the last read of metadata line LINE, or all ones
+    function bit [63:0] last_meta_read(line_addr_t line);
+      bit [63:0] found;
+      found = '1;
+      foreach (u_dram.meta_log[i])
+        if (!u_dram.meta_log[i].write && u_dram.meta_log[i].line == line)
+          found = u_dram.meta_log[i].cycle;
+      return found;
+    endfunction
+
+    // A write started just after a cfg_clk edge raises reg_req a fixed number of clk cycles
+    // later, give or take one as the two clocks drift.
+    task aligned_write_lead(output int lead);
+      bit [63:0] start;
+      @(negedge cfg_clk);
+      @(tick);
+      start = cycle;
+      set_lock(ctrl_lock);
+      lead = int'(lock_requested - start);
+    endtask
+
+    task drop_unlocked();
+      int waited;
+      int skipped;
+      int request_lead;
+      lock_begin();
+      aligned_write_lead(request_lead);
+      waited = 0;
+      skipped = 0;
+      for (int offset = -10; offset <= 3; offset++) begin
+        bit control;
+        bit [63:0] back;
+        bit [63:0] taken;
+        bit [63:0] refetch;
+        int missed;
+        string label;
+        control = offset > 2;
+        label = control ? "FL-1, CTRL.lock left at 1" : $sformatf("FL-1, reg_req aimed at %0d", offset);
+        lock_lines();
+        if (!ctrl_lock)
+          set_lock(1);
+        warm_set(0);
+        inject(INJ_L1_PARITY, 0);
+        u_dram.expect_writeback(check_line_of(a0));
+        u_dram.line_latency[parent_line_of(a0)] = HOLD_TRIP;
+        read_req(b[4] + 30'd1);
+        wait_meta(1, check_line_of(a0), label);
+
+        // B4 taken OFFSET cycles before reg_req rises
+        @(negedge cfg_clk);
+        @(tick);
+        fork
+          begin
+            cycles(request_lead - offset - 2);
+            read_req(b[4]);
+            wait_requests();
+            taken = u_sb.last_accept_cycle;
+          end
+          begin
+            if (!control)
+              set_lock(0);
+          end
+        join
+        while (u_dram.count_meta(0, check_line_of(b[4])) < 2 && taken + 64'(HOLD_TRIP + 200) > cycle)
+          cycles(1);
+        cycles(LOCK_TRIP + 20);
+        expect_inject_applied(label);
+        for (int k = 1; k < 4; k++)
+          read_req(b[k]);
+        wait_quiet();
+
+        back = parent_back(a0, label);
+        refetch = last_meta_read(check_line_of(b[4]));
+        if (u_dram.count_meta(0, check_line_of(b[4])) != 2)
+          bench_fail($sformatf("bench: %s: B4's check line read %0d times, the drop did not happen", label,
+                               u_dram.count_meta(0, check_line_of(b[4]))));
+        if (taken + 10 >= back)
+          bench_fail($sformatf("bench: %s: B4 dropped after A0's update", label));
+        missed = 0;
+        for (int k = 1; k < 4; k++)
+          missed += u_dram.count_meta(0, check_line_of(b[k]));
+        if (!control)
+          $display("%s: reg_req %0d cycles from B4's acceptance, refetch read %0d cycles after it, A0's parent back %0d after it, %0d of B1 to B3 missed",
+                   label, int'(lock_requested) - int'(taken), int'(refetch - taken), int'(back - taken), missed);
+        if (missed == 0 && refetch <= back)
+          bench_fail($sformatf("%s: B4's refetch read its check line in cycle %0d, before A0's parent line came back in cycle %0d, and B1 to B3 all hit, so it took the locked way",
+                               label, refetch, back));
+        else if (missed != 0 && refetch > back)
+          bench_fail($sformatf("%s: B4's refetch waited for A0's entry until cycle %0d and still took the way of one of B1 to B3",
+                               label, refetch));
+        else if (control && missed == 0)
+          bench_fail($sformatf("%s: B1 to B3 all hit, so B4's refetch took the invalid locked way", label));
+        else if (!control && missed == 0)
+          waited++;
+        else if (!control)
+          skipped++;
+        expect_writes(a0, 1, label);
+        expect_count(PARITY, 1);
+        read_req(b[4]);
+        read_req(a0);
+        wait_quiet();
+      end
+      $display("FL-1: B4's refetch waited for A0's entry in %0d rounds and skipped the locked way in %0d", waited, skipped);
+      if (waited == 0)
+        bench_fail("bench: FL-1: the CTRL write was never seen by B4's refetch, the sweep starts too late");
+      finish_section("FL-1");
+    endtask
+
+    task test_metal();
+      metal_registers();
+      test_lock();
+      stall_drains();
+      drop_unlocked();
+      stall_steered();
+      switch_one_entry();
+      switch_two_entries();
+      stall_behind_fill();
+      switch_behind_fill();
+      reset_unlocked();
+      unlocked_throughput();
+      read_back_all();
+      check_counters("metal read-back");
+    endtask
+
+  endclass
diff -ruN a/tb/mdc_tb_pkg.sv b/tb/mdc_tb_pkg.sv
--- a/tb/mdc_tb_pkg.sv
+++ b/tb/mdc_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam bit [5:0] REG_INJECT = 6'h06;
   localparam bit [5:0] REG_COUNTER_BASE = 6'h10;
   localparam int COUNTERS = 11;
-  localparam bit [31:0] ID_VALUE = 32'h4D44_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4D44_4302;
 
   // counter index (register address minus 0x10)
   localparam int DATA_CE = 0;
diff -ruN a/tb/mdc_tb_tests.svh b/tb/mdc_tb_tests.svh
--- a/tb/mdc_tb_tests.svh
+++ b/tb/mdc_tb_tests.svh
@@ -1424,7 +1424,7 @@
       if (u_reg.ack_time < released)
         bench_fail("register access completed while the clk logic was in reset");
       wait_ready();
-      expect_register(REG_CTRL, 32'hF, 32'hF, "CTRL after clk reset");
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1F, "CTRL after clk reset");
       expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1024, "SCRUB_INTERVAL after clk reset");
       expect_register(REG_INJECT, 32'hF000_01FF, 0, "INJECT after clk reset");
       expect_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF, 0, "ADDR_ERR after clk reset");
@@ -1985,7 +1985,7 @@
       // reset values
       expect_register(REG_SCRUB_PTR, 32'h1FF, 0, "SCRUB_PTR reset");
       expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
-      expect_register(REG_CTRL, 32'hF, 32'hF, "CTRL reset");
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1F, "CTRL reset");
       expect_register(REG_COMMAND, 32'hFFFF_FFFF, 0, "COMMAND reads zero");
       expect_register(REG_STATUS, 32'h7, 0, "STATUS reset");
       expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1024, "SCRUB_INTERVAL reset");
@@ -1997,9 +1997,9 @@
       write_register(REG_ID, 32'h0);
       expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
       set_ctrl(4'b0101);
-      expect_register(REG_CTRL, 32'hF, 32'h5, "CTRL");
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h15, "CTRL");
       set_ctrl(4'b1010);
-      expect_register(REG_CTRL, 32'hF, 32'hA, "CTRL");
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1A, "CTRL");
       set_ctrl(4'b1111);
       write_register(REG_SCRUB_INTERVAL, 32'h1234);
       expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 32'h1234, "SCRUB_INTERVAL");
@@ -2013,7 +2013,7 @@
       for (int a = 7; a < 64; a++)
         if (a < 16 || a > 26)
           expect_register(6'(a), 32'hFFFF_FFFF, 0, "unmapped register");
-      expect_register(REG_CTRL, 32'hF, 32'hF, "CTRL after unmapped writes");
+      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1F, "CTRL after unmapped writes");
       expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1024, "SCRUB_INTERVAL after unmapped writes");
 
       // scrub pointer: stored, limited, and moving at the interval
@@ -2122,11 +2122,11 @@
         read_req(lines[i % 8]);
       cycles(200);
       u_sb.set_correct(0, 1.0e12);
-      write_register(REG_CTRL, 32'hE);
+      write_register(REG_CTRL, 32'h1E);
       u_sb.window_end = u_reg.ack_time + 12.0 * period_ns;
       cycles(200);
       u_sb.set_correct(1, 1.0e12);
-      write_register(REG_CTRL, 32'hF);
+      write_register(REG_CTRL, 32'h1F);
       u_sb.window_end = u_reg.ack_time + 12.0 * period_ns;
       wait_quiet();
       check_counters("correction switched in traffic");
