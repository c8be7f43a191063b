// Directed and random tests of the metadata cache, included into mdc_tb

  class bench_tests extends bench_steps;

    // ---------------------------------------------------------------------------------------
    // common steps

    bit [20:0] lines_l2_evictors [4] = '{21'd41, 21'd42, 21'd43, 21'd45};
    // A read hit's check word is ready in cycle 5 at the latest; its command then passes
    // the east queue and the pin register.
    localparam int SEQ_COMMAND_CYCLES = 7;
    localparam int MISS_UNDER_HITS_CYCLES = 500;
    int hits = 1500;

    task set_latency(int low, int high);
      u_dram.latency_min = low;
      u_dram.latency_max = high;
    endtask

    // The PHY's round trip of 80 ns in whole cycles of the clock under test: 80 at 1.0 ns,
    // 86 at 937.5 ps
    function automatic int round_trip_80ns();
      return int'($ceil(80.0 / period_ns));
    endfunction

    task inject(int target, int bit_index);
      write_register(REG_INJECT, {1'b1, 3'(target), 19'h0, 9'(bit_index)});
    endtask

    task expect_inject_applied(string label);
      expect_register(REG_INJECT, 32'h8000_0000, 32'h0, {label, ": INJECT still armed"});
    endtask

    function void expect_meta_reads(line_addr_t line, int count, string label);
      int seen;
      seen = u_dram.count_meta(0, line);
      if (seen != count)
        bench_fail($sformatf("%s: %0d reads of metadata line %h, expected %0d", label, seen, line, count));
    endfunction

    function void expect_kind(bit write, int kind, int count, string label);
      int seen;
      seen = u_dram.count_kind(write, kind);
      if (seen != count)
        bench_fail($sformatf("%s: %0d metadata %s of kind %0d, expected %0d", label, seen,
                             choose(write, "writes", "reads"), kind, count));
    endfunction

    function void mark_lost_check_line(line_addr_t line, bit value);
      for (int j = 0; j < 8; j++) begin
        if (value)
          u_sb.lost[{line[29:3], 3'(j)}] = 1;
        else
          u_sb.lost.delete({line[29:3], 3'(j)});
      end
    endfunction

    // ---------------------------------------------------------------------------------------
    // workload: sustained hits at the stated rate, idle and load windows, misses

    task load_phase(line_addr_t lines [$], int count, int write_in, output real gbps);
      int gaps;
      u_sb.accept_log.delete();
      u_sb.log_accepts = 1;
      for (int i = 0; i < count; i++) begin
        line_addr_t line;
        line = lines[random_below(lines.size())];
        if (random_below(write_in) == 0)
          void'(write_random(line));
        else
          read_req(line);
      end
      wait_requests();
      u_sb.log_accepts = 0;
      gaps = 0;
      for (int i = 1; i < count; i++) begin
        if (u_sb.accept_log[i] - u_sb.accept_log[i - 1] > 3) begin
          gaps++;
          if (gaps <= 3)
            $display("load: request %0d taken %0d cycles after the one before, at cycle %0d",
                     i, u_sb.accept_log[i] - u_sb.accept_log[i - 1], u_sb.accept_log[i]);
        end
      end
      gbps = 64.0 * real'(count)
           / (real'(u_sb.accept_log[count - 1] - u_sb.accept_log[0] + 2) * period_ns);
    endtask

    // Requests to consecutive data lines from FIRST, every WRITE_EVERY-th a write (0 for none).
    // Every read's command must reach the scheduler within SEQ_COMMAND_CYCLES of its
    // acceptance, which a replay would break.
    task sequence_phase(line_addr_t first, int count, int write_every, output real gbps);
      bit [63:0] first_seq;
      int late;
      int gaps;
      int worst;
      u_sb.accept_log.delete();
      u_sb.log_accepts = 1;
      first_seq = u_sb.accept_seq + 1;
      for (int i = 0; i < count; i++) begin
        if (write_every > 0 && i % write_every == write_every - 1)
          void'(write_random(first + line_addr_t'(i)));
        else
          read_req(first + line_addr_t'(i));
      end
      wait_requests();
      u_sb.log_accepts = 0;
      wait_quiet();
      late = 0;
      worst = 0;
      for (int i = 0; i < count; i++) begin
        bit [63:0] seq;
        seq = first_seq + 64'(i);
        if (write_every > 0 && i % write_every == write_every - 1)
          continue;
        if (!u_sb.command_delay_of.exists(seq)) begin
          bench_fail($sformatf("sequential read %0d: no command seen", i));
          continue;
        end
        if (u_sb.command_delay_of[seq] > worst)
          worst = u_sb.command_delay_of[seq];
        if (u_sb.command_delay_of[seq] > SEQ_COMMAND_CYCLES) begin
          late++;
          if (late <= 3)
            bench_fail($sformatf("sequential read %0d of line %h: command %0d cycles after acceptance",
                                 i, first + line_addr_t'(i), u_sb.command_delay_of[seq]));
        end
      end
      gaps = 0;
      for (int i = 1; i < count; i++) begin
        if (u_sb.accept_log[i] - u_sb.accept_log[i - 1] > 2) begin
          gaps++;
          if (gaps <= 3)
            $display("sequential: request %0d taken %0d cycles after the one before",
                     i, u_sb.accept_log[i] - u_sb.accept_log[i - 1]);
        end
      end
      gbps = 64.0 * real'(count)
           / (real'(u_sb.accept_log[count - 1] - u_sb.accept_log[0] + 2) * period_ns);
      $display("sequential: %0d requests%s, %0.2f GB/s, read commands at most %0d cycles after acceptance",
               count, write_every > 0 ? $sformatf(", one write in %0d", write_every) : "",
               gbps, worst);
    endtask

    task test_workload();
      line_addr_t lines [$];
      line_addr_t far [$];
      real gbps;
      bit [63:0] offered;
      void'($value$plusargs("hits=%d", hits));
      set_latency(round_trip_80ns(), round_trip_80ns());

      // warm-up misses
      for (int s = 0; s < 32; s++)
        read_req(make_line(21'd1, 6'(s), 3'(s)));
      for (int s = 0; s < 8; s++)
        void'(write_random(make_line(21'd1, 6'(s), 3'(s + 1))));
      wait_quiet();
      for (int s = 0; s < 32; s++)
        for (int w = 0; w < 8; w++)
          lines.push_back(make_line(21'd1, 6'(s), 3'(w)));

      // hit phase, three reads to one write, round trip 80 ns
      load_phase(lines, hits, 4, gbps);
      $display("FIGURE hit_gbps %0.2f", gbps);
      if (gbps < 32.0)
        bench_fail($sformatf("hit throughput %0.2f GB/s is below 32", gbps));
      wait_quiet();

      // idle: clocks running, no requests
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      cycles(3500);
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      // the first request after the idle must be taken at once
      offered = cycle;
      $display("FIGURE load_start_ns %0.1f", $realtime);
      load_phase(lines, hits, 4, gbps);
      $display("FIGURE load_end_ns %0.1f", $realtime);
      $display("FIGURE load_gbps %0.2f", gbps);
      if (u_sb.accept_log[0] > offered + 2)
        bench_fail($sformatf("first request after idle taken %0d cycles after it was offered",
                             u_sb.accept_log[0] - offered - 1));
      wait_quiet();

      // sequential hits: eight consecutive data lines share one check line and one set
      begin
        real read_gbps;
        real mixed_gbps;
        set_latency(round_trip_80ns(), round_trip_80ns());
        for (int s = 0; s < 32; s++)
          read_req(make_line(21'd0, 6'(s), 3'd0));
        wait_quiet();
        sequence_phase(make_line(21'd0, 6'd0, 3'd0), 256, 0, read_gbps);
        sequence_phase(make_line(21'd0, 6'd0, 3'd0), 256, 4, mixed_gbps);
        gbps = read_gbps < mixed_gbps ? read_gbps : mixed_gbps;
        $display("FIGURE seq_gbps %0.2f", gbps);
        if (gbps < 32.0)
          bench_fail($sformatf("sequential hit throughput %0.2f GB/s is below 32", gbps));
      end

      // miss phase over a footprint far larger than both caches
      set_latency(40, 80);
      for (int i = 0; i < 600; i++)
        far.push_back(make_line(21'(2 + random_below(40)), 6'(random64()), 3'(random64())));
      load_phase(far, 400, 4, gbps);
      $display("FIGURE miss_gbps %0.2f", gbps);
      finish_section("workload");
      read_back_all();
      check_counters("workload read-back");
    endtask

    // ---------------------------------------------------------------------------------------
    // misses, fills and evictions at both levels

    task test_misses();
      line_addr_t a;
      set_latency(30, 30);

      // L1 and L2 miss, then L2 hit, then L1 hit
      u_dram.clear_log();
      a = make_line(21'd5, 6'd3, 3'd2);
      read_req(a);
      wait_quiet();
      expect_kind(0, KIND_CHECK, 1, "cold read");
      expect_kind(0, KIND_PARENT, 1, "cold read");
      expect_kind(0, KIND_ROOT, 1, "cold read");
      read_req(make_line(21'd5, 6'd2, 3'd0));
      wait_quiet();
      expect_kind(0, KIND_CHECK, 2, "L2 hit");
      expect_kind(0, KIND_PARENT, 1, "L2 hit");
      read_req(make_line(21'd5, 6'd3, 3'd7));
      wait_quiet();
      expect_kind(0, KIND_CHECK, 2, "L1 hit");
      expect_kind(1, KIND_CHECK, 0, "clean lines");

      // clean victims and a flush of clean lines write nothing back
      for (int t = 0; t < 8; t++)
        read_req(make_line(21'(20 + t), 6'd11, 3'(t)));
      wait_quiet();
      flush();
      wait_quiet();
      expect_kind(1, KIND_CHECK, 0, "clean victims");
      expect_kind(1, KIND_PARENT, 0, "clean victims");
      expect_kind(1, KIND_ROOT, 0, "clean victims");

      // write misses and hits
      void'(write_random(make_line(21'd5, 6'd4, 3'd1)));
      void'(write_random(make_line(21'd5, 6'd5, 3'd7)));
      read_req(make_line(21'd5, 6'd4, 3'd1));
      read_req(make_line(21'd5, 6'd5, 3'd7));
      void'(write_random(make_line(21'd5, 6'd4, 3'd1)));
      read_req(make_line(21'd5, 6'd4, 3'd1));
      wait_quiet();

      // dirty L1 victim
      for (int t = 0; t < 4; t++)
        void'(write_random(make_line(21'(6 + t), 6'd9, 3'(t))));
      wait_quiet();
      u_dram.clear_log();
      read_req(make_line(21'd10, 6'd9, 3'd0));
      wait_quiet();
      expect_kind(1, KIND_CHECK, 1, "dirty L1 victim");
      read_req(make_line(21'd11, 6'd9, 3'd0));
      read_req(make_line(21'd12, 6'd9, 3'd0));
      wait_quiet();
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(6 + t), 6'd9, 3'(t)));
      wait_quiet();

      // write hits that clear bits, and a fill over a valid victim
      write_req(make_line(21'd13, 6'd10, 3'd2), '1);
      read_req(make_line(21'd13, 6'd10, 3'd2));
      write_req(make_line(21'd13, 6'd10, 3'd2), '0);
      read_req(make_line(21'd13, 6'd10, 3'd2));
      write_req(make_line(21'd13, 6'd10, 3'd3), {8{64'h8000_0000_0000_0001}});
      write_req(make_line(21'd13, 6'd10, 3'd3), {8{64'h0000_0000_0000_0001}});
      wait_quiet();
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(14 + t), 6'd10, 3'd0));
      wait_quiet();
      read_req(make_line(21'd13, 6'd10, 3'd2));
      read_req(make_line(21'd13, 6'd10, 3'd3));
      wait_quiet();
      finish_section("L1 misses");

      // dirty L2 victims with root words: three parents in one L2 set
      write_req(make_line(21'd16, 6'd16, 3'd0), random_line());
      write_req(make_line(21'd24, 6'd17, 3'd0), random_line());
      wait_quiet();
      foreach (lines_l2_evictors[i]) begin
        read_req(make_line(lines_l2_evictors[i], 6'd16, 3'd1));
        read_req(make_line(lines_l2_evictors[i], 6'd17, 3'd1));
      end
      wait_quiet();
      u_dram.clear_log();
      read_req(make_line(21'd32, 6'd18, 3'd0));
      wait_quiet();
      expect_kind(1, KIND_PARENT, 1, "dirty L2 victim");
      expect_kind(1, KIND_ROOT, 1, "dirty L2 victim");
      if (u_dram.count_meta(1, root_line_of(make_line(21'd16, 6'd16, 3'd0)))
          + u_dram.count_meta(1, root_line_of(make_line(21'd24, 6'd17, 3'd0))) != 1)
        bench_fail("root word written to another root line than the victim's");
      read_req(make_line(21'd16, 6'd16, 3'd0));
      read_req(make_line(21'd24, 6'd17, 3'd0));
      finish_section("L2 victims");
      read_back_all();

      // five write misses to one set, one every two cycles
      set_latency(100, 100);
      for (int t = 0; t < 5; t++)
        void'(write_random(make_line(21'(50 + t), 6'd40, 3'(t))));
      wait_quiet();
      for (int t = 0; t < 4; t++)
        void'(write_random(make_line(21'(55 + t), 6'd41, 3'(t))));
      wait_quiet();
      for (int t = 0; t < 5; t++)
        void'(write_random(make_line(21'(59 + t), 6'd41, 3'(t + 3))));
      wait_quiet();
      read_back_all();
      finish_section("five write misses");

      // Two misses under one parent line that is not cached, while a dirty sibling's
      // writeback fetches the same parent: one fetch, and the update is kept.
      set_latency(60, 60);
      void'(write_random(make_line(21'd300, 6'd19, 3'd2)));
      wait_quiet();
      for (int t = 1; t < 4; t++)
        read_req(make_line(21'(300 + 8 * t), 6'd19, 3'd0));
      wait_quiet();
      read_req(make_line(21'd332, 6'd19, 3'd0));
      read_req(make_line(21'd300, 6'd17, 3'd0));
      void'(write_random(make_line(21'd300, 6'd18, 3'd1)));
      wait_quiet();
      read_back_all();
      finish_section("one parent fetch");

      // the flush walk finds every pattern of dirty ways in a set
      for (int p = 1; p < 16; p++) begin
        for (int w = 0; w < 4; w++)
          read_req(make_line(21'(280 + w), 6'(32 + p), 3'd0));
        wait_quiet();
        for (int w = 0; w < 4; w++)
          if (p[w])
            void'(write_random(make_line(21'(280 + w), 6'(32 + p), 3'(w + 1))));
      end
      finish_section("flush walk");
      read_back_all();

      // hits walking the PLRU back to a way whose fill is pending
      set_latency(30, 30);
      for (int t = 0; t < 4; t++)
        void'(write_random(make_line(21'(70 + t), 6'd42, 3'(t))));
      wait_quiet();
      set_latency(200, 200);
      void'(write_random(make_line(21'd74, 6'd42, 3'd4)));
      for (int x = 0; x < 4; x++) begin
        for (int t = 0; t < 4; t++)
          if (t != x)
            read_req(make_line(21'(70 + t), 6'd42, 3'(t)));
        void'(write_random(make_line(21'(75 + x), 6'd42, 3'(x))));
      end
      wait_quiet();
      set_latency(30, 30);
      read_back_all();
      finish_section("PLRU back to a pending way");

      // In every set, after hits on A, B, C and D in that order, a tree PLRU never picks C
      // or D for the next miss, whichever ways the four fills took.
      set_latency(20, 20);
      for (int t = 0; t < 4; t++)
        for (int s = 0; s < 64; s++)
          read_req(make_line(21'(640 + t), 6'(s), 3'd0));
      wait_quiet();
      for (int s = 0; s < 64; s++)
        for (int t = 0; t < 4; t++)
          read_req(make_line(21'(640 + t), 6'(s), 3'd1));
      for (int s = 0; s < 64; s++)
        read_req(make_line(21'd644, 6'(s), 3'd0));
      wait_quiet();
      u_dram.clear_log();
      for (int s = 0; s < 64; s++)
        for (int t = 2; t < 4; t++)
          read_req(make_line(21'(640 + t), 6'(s), 3'd2));
      wait_quiet();
      for (int s = 0; s < 64; s++)
        for (int t = 2; t < 4; t++)
          expect_meta_reads(check_line_of(make_line(21'(640 + t), 6'(s), 3'd0)), 0,
                            $sformatf("replacement order in set %0d", s));
    endtask

    // ---------------------------------------------------------------------------------------
    // ordering

    // X hits set s in cycle 0, W writes D (also in set s) in cycles 2 and 3, and R reads D in
    // cycle 4. R must return W's data, and D's commands leave in acceptance order, which the
    // scoreboard checks.
    task write_behind_hit(line_addr_t x, line_addr_t d, string label);
      u_sb.accept_log.delete();
      u_sb.log_accepts = 1;
      read_req(x);
      void'(write_random(d));
      read_req(d);
      wait_requests();
      u_sb.log_accepts = 0;
      if (u_sb.accept_log[1] != u_sb.accept_log[0] + 2 || u_sb.accept_log[2] != u_sb.accept_log[0] + 4)
        bench_fail($sformatf("bench: %s: requests taken in cycles 0, %0d and %0d, not 0, 2 and 4",
                             label, u_sb.accept_log[1] - u_sb.accept_log[0],
                             u_sb.accept_log[2] - u_sb.accept_log[0]));
    endtask

    // A replayed write sends its command later than a hit does.
    function void expect_write_replayed(bit [63:0] write_seq, bit replays, string label);
      int delay;
      delay = u_sb.command_delay_of.exists(write_seq) ? u_sb.command_delay_of[write_seq] : -1;
      if (delay < 0)
        bench_fail($sformatf("%s: no command for the write", label));
      else if (replays && delay <= SEQ_COMMAND_CYCLES)
        bench_fail($sformatf("bench: %s: the write was not replayed (command after %0d cycles)",
                             label, delay));
      else if (!replays && delay > SEQ_COMMAND_CYCLES)
        bench_fail($sformatf("%s: write hit sent its command after %0d cycles", label, delay));
      else
        $display("%s: write command %0d cycles after acceptance", label, delay);
    endfunction

    // until the scheduler has taken the write command of a check line given to expect_writeback
    task wait_writeback(line_addr_t line, string label);
      int waited;
      waited = 0;
      while (u_dram.writeback_outstanding(line) && waited < 2000) begin
        @(tick);
        waited++;
      end
      if (u_dram.writeback_outstanding(line))
        bench_fail($sformatf("bench: %s: check line %h never written back", label, line));
    endtask

    task write_replay_cases();
      bit [63:0] write_seq;
      int depth;
      set_latency(30, 30);

      // no replay: W hits
      read_req(make_line(21'd700, 6'd47, 3'd0));
      wait_quiet();
      write_seq = u_sb.accept_seq + 2;
      write_behind_hit(make_line(21'd700, 6'd47, 3'd1), make_line(21'd700, 6'd47, 3'd4),
                       "write hit behind a hit");
      wait_quiet();
      expect_write_replayed(write_seq, 0, "write hit behind a hit");

      // the four ways of the set reserved by pending fills, X hitting one of them
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(701 + t), 6'd44, 3'd0));
      wait_quiet();
      set_latency(200, 200);
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(705 + t), 6'd44, 3'd0));
      wait_requests();
      cycles(20);
      write_seq = u_sb.accept_seq + 2;
      write_behind_hit(make_line(21'd701, 6'd44, 3'd1), make_line(21'd709, 6'd44, 3'd4),
                       "four ways reserved");
      wait_quiet();
      expect_write_replayed(write_seq, 1, "four ways reserved");

      // The tracker full. Its depth is a parameter, so it is counted first, as the check-line
      // reads in flight while more misses than any depth wait with their parents cached.
      set_latency(30, 30);
      read_req(make_line(21'd710, 6'd45, 3'd0));
      read_req(make_line(21'd711, 6'd48, 3'd0));
      read_req(make_line(21'd711, 6'd56, 3'd0));
      wait_quiet();
      set_latency(300, 300);
      for (int i = 0; i < 12; i++)
        read_req(make_line(21'd711, 6'(i < 7 ? 49 + i : 50 + i), 3'd0));
      cycles(150);
      depth = u_dram.check_reads_open;
      wait_quiet();
      for (int i = 0; i < depth; i++)
        read_req(make_line(21'd712, 6'(48 + i), 3'd0));
      wait_requests();
      cycles(20);
      write_seq = u_sb.accept_seq + 2;
      write_behind_hit(make_line(21'd710, 6'd45, 3'd1), make_line(21'd713, 6'd45, 3'd4),
                       $sformatf("tracker full at %0d", depth));
      wait_quiet();
      expect_write_replayed(write_seq, 1, $sformatf("tracker full at %0d", depth));

      // D's check line in the writeback buffer, its write beats held at the scheduler; the
      // hits on the other three lines leave D's line to the PLRU
      set_latency(30, 30);
      for (int t = 0; t < 4; t++)
        void'(write_random(make_line(21'(714 + t), 6'd46, 3'd0)));
      for (int t = 1; t < 4; t++)
        read_req(make_line(21'(714 + t), 6'd46, 3'd0));
      wait_quiet();
      u_dram.expect_writeback(check_line_of(make_line(21'd714, 6'd46, 3'd0)));
      u_dram.wr_hold = 1;
      read_req(make_line(21'd718, 6'd46, 3'd0));
      wait_writeback(check_line_of(make_line(21'd714, 6'd46, 3'd0)), "line in the writeback buffer");
      write_seq = u_sb.accept_seq + 2;
      write_behind_hit(make_line(21'd715, 6'd46, 3'd1), make_line(21'd714, 6'd46, 3'd4),
                       "line in the writeback buffer");
      cycles(300);
      u_dram.wr_hold = 0;
      wait_quiet();
      expect_write_replayed(write_seq, 1, "line in the writeback buffer");
      finish_section("write replayed behind a hit");
    endtask

    // V is dirty in L1 and its parent line has left L2, so V's writeback must fetch the
    // parent before it can update it. Four misses reserve every way of V's set, so V is
    // evicted when they fill, about 170 cycles after the last of them is taken at a round
    // trip of 40, and a read of V is swept from just before that eviction to past the
    // parent update. No read of V's check line may reach the scheduler before its write.
    task writeback_parent_cases();
      set_latency(40, 40);
      for (int r = 0; r < 15; r++) begin
        bit [20:0] base;
        line_addr_t v;
        base = 21'(800 + 32 * r);
        v = make_line(base, 6'd40, 3'd2);
        void'(write_random(v));
        wait_quiet();
        read_req(make_line(base + 21'd8, 6'd41, 3'd0));
        read_req(make_line(base + 21'd16, 6'd41, 3'd0));
        wait_quiet();
        u_dram.expect_writeback(check_line_of(v));
        for (int t = 1; t < 5; t++)
          read_req(make_line(base + 21'(t), 6'd40, 3'd0));
        read_req(v, 150 + 10 * r);
        wait_quiet();
        if (u_dram.writeback_outstanding(check_line_of(v)))
          bench_fail($sformatf("bench: writeback behind its parent: line %h was never evicted", v));
      end
      finish_section("writeback behind its parent");
    endtask

    task test_ordering();
      bit [20:0] resident [$];
      line_addr_t d;
      bit [63:0] miss_seq;
      set_latency(30, 30);

      // fills land among a stream of hits and write hits to the same set
      for (int t = 0; t < 4; t++) begin
        void'(write_random(make_line(21'(100 + t), 6'd12, 3'(t))));
        resident.push_back(21'(100 + t));
      end
      wait_quiet();
      for (int k = 0; k < 16; k++) begin
        line_addr_t miss;
        set_latency(24 + k % 8, 24 + k % 8);
        miss = make_line(21'(110 + k), 6'd12, 3'(k));
        if (k % 2 == 0)
          read_req(miss);
        else
          void'(write_random(miss));
        for (int j = 0; j < 30; j++) begin
          line_addr_t hit;
          hit = make_line(resident[random_below(4)], 6'd12, 3'(random64()));
          if (j % 3 == 2)
            void'(write_random(hit));
          else
            read_req(hit);
        end
        resident.push_back(21'(110 + k));
        void'(resident.pop_front());
        wait_quiet(16);
      end
      set_latency(30, 30);
      read_back_all();
      finish_section("fills among hits");

      // read miss then write to the same data line, and the other order
      d = make_line(21'd120, 6'd20, 3'd3);
      read_req(d);
      void'(write_random(d));
      read_req(d);
      wait_quiet();
      d = make_line(21'd121, 6'd20, 3'd5);
      void'(write_random(d));
      read_req(d);
      wait_quiet();
      d = make_line(21'd122, 6'd21, 3'd0);
      for (int i = 0; i < 6; i++) begin
        if (i % 2 == 0)
          read_req(d);
        else
          void'(write_random(d));
      end
      wait_quiet();
      for (int i = 0; i < 6; i++) begin
        if (i % 2 == 0)
          void'(write_random(d));
        else
          read_req(d);
      end
      wait_quiet();
      u_dram.cmd_ready_percent = 30;
      set_latency(100, 100);
      d = make_line(21'd123, 6'd21, 3'd6);
      read_req(d);
      void'(write_random(d));
      read_req(make_line(21'd123, 6'd21, 3'd1));
      void'(write_random(d));
      read_req(d);
      wait_quiet();
      u_dram.cmd_ready_percent = 100;

      // a write to another data line of a check line that a read waits for attaches at once,
      // so its command goes east in its cycle 5, long before the check line returns
      set_latency(200, 200);
      read_req(make_line(21'd124, 6'd21, 3'd0));
      miss_seq = u_sb.accept_seq + 2;
      void'(write_random(make_line(21'd124, 6'd21, 3'd3)));
      wait_quiet();
      if (!u_sb.command_delay_of.exists(miss_seq) || u_sb.command_delay_of[miss_seq] > 30)
        bench_fail("write behind a read of another data line waited for the read");
      set_latency(30, 30);
      finish_section("read and write of one line");

      // A write to a data line whose read miss has been applied while the fill still waits
      // for room in the writeback buffer: the read returns the old data, the next read the new.
      for (int t = 0; t < 4; t++)
        void'(write_random(make_line(21'(160 + t), 6'd26, 3'(t))));
      wait_quiet();
      u_dram.wr_hold = 1;
      read_req(make_line(21'd164, 6'd26, 3'd0));
      read_req(make_line(21'd165, 6'd26, 3'd0));
      cycles(100);
      d = make_line(21'd166, 6'd26, 3'd5);
      read_req(d);
      void'(write_random(d));
      read_req(d);
      cycles(400);
      u_dram.wr_hold = 0;
      wait_quiet();
      read_req(d);
      finish_section("late attach");

      // a write replayed in the tag stage while a younger read of its data line waits
      write_replay_cases();

      // a miss on a dirty check line held in the writeback buffer, whose write is held up
      // at the scheduler
      for (int variant = 0; variant < 2; variant++) begin
        bit [5:0] set;
        set = 6'(24 + variant);
        for (int t = 0; t < 4; t++)
          void'(write_random(make_line(21'(140 + t), set, 3'(t))));
        wait_quiet();
        for (int t = 0; t < 4; t++)
          u_dram.expect_writeback(check_line_of(make_line(21'(140 + t), set, 3'd0)));
        if (variant == 0)
          u_dram.wr_hold = 1;
        else
          u_dram.cmd_hold = 1;
        read_req(make_line(21'd144, set, 3'd0));
        cycles(60);
        for (int t = 0; t < 4; t++) begin
          read_req(make_line(21'(140 + t), set, 3'(t)));
          void'(write_random(make_line(21'(140 + t), set, 3'(t + 1))));
        end
        cycles(300);
        u_dram.wr_hold = 0;
        u_dram.cmd_hold = 0;
        wait_quiet();
        for (int t = 0; t < 4; t++)
          read_req(make_line(21'(140 + t), set, 3'(t + 1)));
        wait_quiet();
      end
      finish_section("writeback held at the scheduler");

      // a miss on a dirty check line whose writeback waits for its parent line
      writeback_parent_cases();

      // A read miss under a steady stream of read hits to other sets. The specification
      // gives no bound for the miss; it completes within MISS_UNDER_HITS_CYCLES here, while
      // the hits go on being taken well past its response.
      set_latency(80, 80);
      for (int s = 0; s < 8; s++)
        read_req(make_line(21'd150, 6'(30 + s), 3'd0));
      wait_quiet();
      u_sb.accept_log.delete();
      u_sb.log_accepts = 1;
      miss_seq = u_sb.accept_seq + 1;
      read_req(make_line(21'd151, 6'd40, 3'd2));
      for (int i = 0; i < 600; i++)
        read_req(make_line(21'd150, 6'(30 + random_below(8)), 3'(random64())));
      wait_requests();
      u_sb.log_accepts = 0;
      wait_quiet();
      if (!u_sb.latency_of.exists(miss_seq)) begin
        bench_fail("miss under hits: no response");
      end else begin
        bit [63:0] answered;
        int taken;
        answered = u_sb.accept_log[0] + 64'(u_sb.latency_of[miss_seq]);
        taken = 0;
        foreach (u_sb.accept_log[i])
          if (i > 0 && u_sb.accept_log[i] <= answered)
            taken++;
        $display("miss under hits: answered after %0d cycles, %0d hits taken meanwhile",
                 u_sb.latency_of[miss_seq], taken);
        if (u_sb.latency_of[miss_seq] > MISS_UNDER_HITS_CYCLES)
          bench_fail($sformatf("miss under hits: answered after %0d cycles, more than %0d",
                               u_sb.latency_of[miss_seq], MISS_UNDER_HITS_CYCLES));
        if (u_sb.accept_log[600] <= answered + 200)
          bench_fail("bench: miss under hits: the hit stream ended too soon after the miss");
        if (2 * taken < int'(answered - u_sb.accept_log[0]) - 40)
          bench_fail($sformatf("bench: miss under hits: only %0d hits taken in %0d cycles",
                               taken, answered - u_sb.accept_log[0]));
      end
      set_latency(30, 30);
      finish_section("miss under hits");
      read_back_all();
    endtask

    // ---------------------------------------------------------------------------------------
    // errors from DRAM and from the injection register

    // the scrub stays off so that it finds nothing behind a test's back
    task errors_cold();
      cold_caches();
      set_ctrl(4'b1011);
    endtask

    task test_errors();
      line_addr_t data [8];
      line_addr_t check;
      line_addr_t parent;
      line_addr_t root;
      line_t original;
      int root_word;
      set_latency(30, 30);

      // data under the check lines used below, written back and out of both caches
      for (int j = 0; j < 8; j++)
        data[j] = make_line(21'd200, 6'd1, 3'(j));
      for (int t = 0; t < 10; t++)
        for (int j = 0; j < 8; j++)
          void'(write_random(make_line(21'(t == 0 ? 200 : 209 + t), 6'(t == 0 ? 1 : 4 + t), 3'(j))));
      errors_cold();
      check_metadata("errors setup");

      // single and double errors in data
      u_dram.flip(data[0], 5);
      u_dram.flip(data[1], 64*5 + 63);
      u_dram.flip(data[2], 64*1 + 17);
      u_dram.flip(data[2], 64*6 + 2);
      read_req(data[0]);
      read_req(data[1]);
      read_req(data[2]);
      wait_quiet();
      check_counters("data single errors");
      set_ctrl(4'b1010);
      read_req(data[0]);
      read_req(data[2]);
      wait_quiet();
      set_ctrl(4'b1011);
      check_counters("correction off");
      u_dram.flip(data[3], 64*2 + 1);
      u_dram.flip(data[3], 64*2 + 40);
      u_dram.flip(data[3], 64*7 + 9);
      read_req(data[3]);
      wait_quiet();
      if (u_sb.expected_counter[DATA_UE] != 1 || u_sb.expected_counter[DATA_CE] != 1)
        bench_fail("bench: data double error not set up");
      check_counters("data double error");
      for (int j = 0; j < 4; j++)
        u_dram.poke(data[j], u_sb.shadow_of(data[j]));

      // check line: single errors in two words, then a double error in one word
      check = check_line_of(data[0]);
      original = u_dram.peek(check);
      errors_cold();
      u_dram.flip(check, 3);
      u_dram.flip(check, 64*4 + 10);
      read_req(data[0]);
      read_req(data[4]);
      wait_quiet();
      expect_count(CL_CE, 2);
      check_counters("check line single errors");
      u_dram.poke(check, original);
      errors_cold();
      u_dram.flip(check, 64*2 + 0);
      u_dram.flip(check, 64*2 + 1);
      mark_lost_check_line(data[0], 1);
      read_req(data[2]);
      wait_quiet();
      read_req(data[0]);
      wait_quiet();
      void'(write_random(data[5]));
      wait_quiet();
      expect_count(CL_UE, 3);
      check_counters("check line double error");
      u_dram.poke(check, original);
      mark_lost_check_line(data[0], 0);
      u_sb.lost[data[5]] = 1;
      void'(write_random(data[5]));
      wait_quiet();
      u_sb.lost.delete(data[5]);
      for (int j = 0; j < 8; j++)
        read_req(data[j]);
      finish_section("check line repaired");

      // uncorrectable fills release their ways: five in one set, then the set still fills
      for (int t = 0; t < 5; t++) begin
        line_addr_t bad;
        bad = make_line(21'(230 + t), 6'd30, 3'd0);
        u_dram.flip(check_line_of(bad), 5);
        u_dram.flip(check_line_of(bad), 6);
        mark_lost_check_line(bad, 1);
        read_req(bad);
      end
      wait_quiet();
      expect_count(CL_UE, 5);
      check_counters("uncorrectable fills");
      for (int t = 0; t < 5; t++) begin
        u_dram.poke(check_line_of(make_line(21'(230 + t), 6'd30, 3'd0)), '0);
        mark_lost_check_line(make_line(21'(230 + t), 6'd30, 3'd0), 0);
      end
      for (int t = 0; t < 5; t++)
        read_req(make_line(21'(230 + t), 6'd30, 3'(t)));
      wait_quiet();

      // a dirty writeback whose parent line is uncorrectable: the check line is still
      // written, the parent update is dropped, PL_UE and LOST count
      begin
        line_addr_t dirty;
        dirty = make_line(21'd240, 6'd31, 3'd0);
        void'(write_random(dirty));
        wait_quiet();
        read_req(make_line(21'd248, 6'd24, 3'd0));
        read_req(make_line(21'd256, 6'd25, 3'd0));
        wait_quiet();
        u_dram.flip(parent_line_of(dirty), 64*7 + 10);
        u_dram.flip(parent_line_of(dirty), 64*7 + 11);
        u_dram.clear_log();
        for (int t = 0; t < 4; t++)
          read_req(make_line(21'(241 + t), 6'd31, 3'd1));
        wait_quiet();
        expect_meta_reads(check_line_of(dirty), 0, "writeback under a bad parent");
        if (u_dram.count_meta(1, check_line_of(dirty)) != 1)
          bench_fail("check line not written back under an uncorrectable parent");
        expect_count(PL_UE, 1);
        expect_count(LOST, 1);
        check_counters("writeback under a bad parent");
        rebuild_parent(parent_line_of(dirty));
        read_req(dirty);
        finish_section("writeback under a bad parent");
      end

      // parent line: single errors in two words, then a double error in the child's word
      parent = parent_line_of(data[0]);
      original = u_dram.peek(parent);
      errors_cold();
      u_dram.flip(parent, 64*1 + 7);
      u_dram.flip(parent, 64*6 + 30);
      read_req(data[0]);
      wait_quiet();
      expect_count(PL_CE, 2);
      check_counters("parent line single errors");
      u_dram.poke(parent, original);
      errors_cold();
      u_dram.flip(parent, 64*1 + 0);
      u_dram.flip(parent, 64*1 + 1);
      mark_lost_check_line(data[0], 1);
      read_req(data[0]);
      wait_quiet();
      expect_count(PL_UE, 1);
      check_counters("parent line double error");
      u_dram.poke(parent, original);
      mark_lost_check_line(data[0], 0);

      // root word: a single error, then a double error in one check byte
      root = root_line_of(data[0]);
      root_word = int'(data[0][8:6]);
      original = u_dram.peek(root);
      errors_cold();
      u_dram.flip(root, 64*root_word + 8*3 + 2);
      read_req(data[0]);
      wait_quiet();
      expect_count(PL_CE, 1);
      check_counters("root word single error");
      u_dram.poke(root, original);
      errors_cold();
      u_dram.flip(root, 64*root_word + 8*5 + 1);
      u_dram.flip(root, 64*root_word + 8*5 + 6);
      mark_lost_check_line(data[0], 1);
      read_req(data[0]);
      wait_quiet();
      expect_count(PL_UE, 1);
      check_counters("root word double error");
      u_dram.poke(root, original);
      mark_lost_check_line(data[0], 0);
      errors_cold();
      read_req(data[0]);
      finish_section("DRAM errors");

      test_injection();
    endtask

    task test_injection();
      line_addr_t line;
      set_latency(30, 30);
      errors_cold();

      // parity error in a clean line, then a read of that word and a write hit beside it
      inject(INJ_L1_PARITY, 8*3 + 2);
      u_dram.clear_log();
      read_req(make_line(21'd210, 6'd5, 3'd0));
      wait_quiet();
      expect_inject_applied("clean parity");
      read_req(make_line(21'd210, 6'd5, 3'd1));
      read_req(make_line(21'd210, 6'd5, 3'd3));
      void'(write_random(make_line(21'd210, 6'd5, 3'd4)));
      read_req(make_line(21'd210, 6'd5, 3'd4));
      read_req(make_line(21'd210, 6'd5, 3'd3));
      wait_quiet();
      expect_meta_reads(check_line_of(make_line(21'd210, 6'd5, 3'd0)), 2, "clean parity refetch");
      expect_count(PARITY, 1);
      check_counters("clean line parity");

      // a read that drops its line and a write of the same data line right behind it replay
      // oldest first: the read returns the data from before the write
      line = make_line(21'd210, 6'd13, 3'd6);
      inject(INJ_L1_PARITY, 8*6 + 1);
      read_req(make_line(21'd210, 6'd13, 3'd0));
      wait_quiet();
      expect_inject_applied("replay order");
      read_req(line);
      void'(write_random(line));
      read_req(line);
      wait_quiet();
      expect_count(PARITY, 1);
      check_counters("replay order");

      // A read that drops its line and a read of the same data line right behind it replay
      // in one cycle, and their commands must keep acceptance order. Each round takes three
      // requests, so the eight rounds meet every value of a three-bit order count.
      for (int r = 0; r < 8; r++) begin
        line = make_line(21'd210, 6'(48 + r), 3'd6);
        inject(INJ_L1_PARITY, 8*6 + r);
        read_req(make_line(21'd210, 6'(48 + r), 3'd0));
        wait_quiet();
        expect_inject_applied("two reads behind a drop");
        read_req(line);
        read_req(line);
        wait_quiet();
        expect_count(PARITY, 1);
      end
      check_counters("two reads behind a drop");

      // A read R drops its line and a write W of the same data line, taken three cycles
      // later, replays apart from it. Four pending fills hold every way of the set, so both
      // wait in the replay queue until one lands, and R must go first: it returns the data
      // from before W. Each round takes nine requests, so the eight rounds meet every value
      // of the three-bit order count.
      for (int r = 0; r < 8; r++) begin
        bit [20:0] base;
        base = 21'(217 + 8 * r);
        line = make_line(base, 6'(16 + r), 3'd6);
        set_latency(30, 30);
        inject(INJ_L1_PARITY, 8*6 + r);
        read_req(make_line(base, 6'(16 + r), 3'd0));
        wait_quiet();
        expect_inject_applied("write replayed apart from a drop");
        read_req(make_line(base, 6'(16 + r), 3'd1));
        wait_quiet();
        set_latency(200, 200);
        for (int t = 1; t < 5; t++)
          read_req(make_line(base + 21'(t), 6'(16 + r), 3'd0));
        wait_requests();
        cycles(20);
        read_req(line);
        void'(write_random(line));
        read_req(line);
        wait_quiet();
        expect_count(PARITY, 1);
      end
      set_latency(30, 30);
      check_counters("write replayed apart from a drop");

      // A drop is no access for the replacement state. After A, B, C and D in that order, the
      // last a read of D that drops its line and refetches it, a tree PLRU never picks C, the
      // second most recent line, for the next miss. D fills second so that it pairs with A
      // if the ways fill in order.
      begin
        line_addr_t lines [4];
        for (int t = 0; t < 4; t++)
          lines[t] = make_line(21'(290 + t), 6'd57, 3'd0);
        read_req(lines[0]);
        wait_quiet();
        inject(INJ_L1_PARITY, 8*2);
        read_req(lines[3]);
        wait_quiet();
        expect_inject_applied("replacement after a drop");
        read_req(lines[1]);
        read_req(lines[2]);
        wait_quiet();
        u_dram.clear_log();
        for (int t = 0; t < 4; t++)
          read_req(lines[t] + 30'd2);
        wait_quiet();
        expect_meta_reads(check_line_of(lines[3]), 1, "replacement after a drop");
        read_req(make_line(21'd294, 6'd57, 3'd0));
        wait_quiet();
        read_req(lines[2] + 30'd1);
        read_req(lines[3] + 30'd1);
        wait_quiet();
        expect_meta_reads(check_line_of(lines[2]), 0, "second most recent line kept");
        expect_meta_reads(check_line_of(lines[3]), 1, "most recent line kept");
        expect_count(PARITY, 1);
        check_counters("replacement after a drop");
      end

      // parity error in a dirty line: its reads report the check word lost, the line stays
      line = make_line(21'd211, 6'd6, 3'd2);
      void'(write_random(line));
      wait_quiet();
      inject(INJ_L1_DATA, 64*2 + 5);
      void'(write_random(line));
      wait_quiet();
      expect_inject_applied("dirty parity");
      u_sb.lost[line] = 1;
      read_req(line);
      read_req(make_line(21'd211, 6'd6, 3'd3));
      read_req(make_line(21'd211, 6'd6, 3'd5));
      wait_quiet();
      u_dram.clear_log();
      void'(write_random(line));
      wait_quiet();
      u_sb.lost.delete(line);
      read_req(line);
      read_req(make_line(21'd211, 6'd6, 3'd3));
      wait_quiet();
      expect_meta_reads(check_line_of(line), 0, "dirty line kept");
      expect_count(PARITY, 1);
      expect_count(LOST, 1);
      check_counters("dirty line parity");

      // A word corrupted by a fill, then a write hit to the other word of its row: the kept
      // word's old parity fails, so the clean line is dropped and the write replays into a
      // refetched line. MERGE counts only the new word against its prediction.
      line = make_line(21'd212, 6'd7, 3'd5);
      inject(INJ_L1_DATA, 64*4 + 9);
      u_dram.clear_log();
      read_req(make_line(21'd212, 6'd7, 3'd0));
      wait_quiet();
      expect_inject_applied("kept word, clean");
      void'(write_random(line));
      read_req(line);
      read_req(make_line(21'd212, 6'd7, 3'd4));
      wait_quiet();
      expect_meta_reads(check_line_of(line), 2, "kept word, clean line refetched");
      expect_count(PARITY, 1);
      check_counters("kept word, clean");

      // the same in a dirty line: counted as lost, the merge goes on, the word stays bad
      line = make_line(21'd212, 6'd7, 3'd2);
      inject(INJ_L1_DATA, 64*2 + 33);
      void'(write_random(line));
      wait_quiet();
      expect_inject_applied("kept word, dirty");
      void'(write_random(make_line(21'd212, 6'd7, 3'd3)));
      wait_quiet();
      u_sb.lost[line] = 1;
      read_req(line);
      wait_quiet();
      void'(write_random(line));
      wait_quiet();
      u_sb.lost.delete(line);
      read_req(line);
      read_req(make_line(21'd212, 6'd7, 3'd3));
      wait_quiet();
      expect_count(PARITY, 2);
      expect_count(LOST, 2);
      check_counters("kept word, dirty");

      // An applied flip leaves the later writes of its macro alone, while INJECT still
      // holds the bit: fills and write hits of that macro's words read back clean.
      for (int m = 0; m < 4; m++) begin
        inject(INJ_L1_DATA, 128 * m + 64 + 7);
        read_req(make_line(21'd296, 6'(m), 3'd0));
        wait_quiet();
        expect_inject_applied("writes after a flip");
        read_req(make_line(21'd296, 6'(m), 3'(2 * m + 1)));
        for (int t = 0; t < 4; t++)
          read_req(make_line(21'(297 + t), 6'(m), 3'(2 * m)));
        wait_quiet();
        for (int t = 0; t < 4; t++) begin
          line = make_line(21'(297 + t), 6'(m), 3'(2 * m));
          read_req(line);
          void'(write_random(line + 30'd1));
          read_req(line + 30'd1);
        end
        wait_quiet();
        expect_count(PARITY, 1);
      end
      check_counters("writes after a flip");

      // single tag errors are corrected in place: no refetch and nothing lost
      inject(INJ_L1_TAG, 21);
      u_dram.clear_log();
      read_req(make_line(21'd213, 6'd8, 3'd0));
      wait_quiet();
      expect_inject_applied("tag check bit");
      read_req(make_line(21'd213, 6'd8, 3'd1));
      read_req(make_line(21'd213, 6'd8, 3'd2));
      wait_quiet();
      expect_meta_reads(check_line_of(make_line(21'd213, 6'd8, 3'd0)), 1, "tag check bit");
      inject(INJ_L1_TAG, 4);
      read_req(make_line(21'd214, 6'd9, 3'd0));
      wait_quiet();
      expect_inject_applied("tag bit");
      read_req(make_line(21'd214, 6'd9, 3'd1));
      read_req(make_line(21'd214, 6'd9, 3'd2));
      wait_quiet();
      expect_meta_reads(check_line_of(make_line(21'd214, 6'd9, 3'd0)), 1, "tag bit");
      expect_count(TAG, 2);
      check_counters("tag errors");

      // a single error in a check bit and in a tag bit of each way, every one repaired in place
      for (int round = 0; round < 2; round++) begin
        u_dram.clear_log();
        for (int w = 0; w < 4; w++) begin
          line = make_line(21'(260 + 4 * round + w), 6'(26 + round), 3'd0);
          inject(INJ_L1_TAG, round == 0 ? 21 + w : 3 + 5 * w);
          read_req(line);
          wait_quiet();
          expect_inject_applied("tag error by way");
          read_req(make_line(21'(260 + 4 * round + w), 6'(26 + round), 3'd1));
          wait_quiet();
          expect_meta_reads(check_line_of(line), 1, "tag error by way");
        end
      end
      expect_count(TAG, 8);
      check_counters("tag errors by way");

      // a drop in one set leaves the dirty lines of every other set alone
      for (int s = 1; s < 64; s++)
        void'(write_random(make_line(21'd270, 6'(s), 3'(s))));
      wait_quiet();
      inject(INJ_L1_PARITY, 8*2 + 4);
      read_req(make_line(21'd271, 6'd0, 3'd0));
      wait_quiet();
      expect_inject_applied("drop among dirty sets");
      read_req(make_line(21'd271, 6'd0, 3'd2));
      void'(write_random(make_line(21'd270, 6'd1, 3'd5)));
      wait_quiet();
      expect_count(PARITY, 1);
      finish_section("drop among dirty sets");

      // a tag error in a dirty line, found by another request to its set
      line = make_line(21'd215, 6'd10, 3'd0);
      inject(INJ_L1_TAG, 20);
      void'(write_random(line));
      wait_quiet();
      expect_inject_applied("dirty tag");
      u_dram.clear_log();
      read_req(make_line(21'd216, 6'd10, 3'd0));
      read_req(line);
      wait_quiet();
      expect_meta_reads(check_line_of(line), 0, "dirty tag");
      expect_count(TAG, 1);
      check_counters("dirty tag");

      // L2 data, parity and tag, each found by the lookup of another child
      errors_cold();
      inject(INJ_L2_DATA, 64*5 + 7);
      u_dram.clear_log();
      read_req(make_line(21'd217, 6'd11, 3'd0));
      wait_quiet();
      expect_inject_applied("L2 data");
      read_req(make_line(21'd217, 6'd13, 3'd0));
      wait_quiet();
      expect_meta_reads(parent_line_of(make_line(21'd217, 6'd11, 3'd0)), 2, "L2 data refetch");
      inject(INJ_L2_PARITY, 8*6 + 3);
      read_req(make_line(21'd218, 6'd11, 3'd0));
      wait_quiet();
      expect_inject_applied("L2 parity");
      read_req(make_line(21'd218, 6'd14, 3'd0));
      wait_quiet();
      expect_meta_reads(parent_line_of(make_line(21'd218, 6'd11, 3'd0)), 2, "L2 parity refetch");
      expect_count(PARITY, 2);
      inject(INJ_L2_TAG, 18);
      read_req(make_line(21'd219, 6'd11, 3'd0));
      wait_quiet();
      expect_inject_applied("L2 tag");
      read_req(make_line(21'd219, 6'd12, 3'd0));
      wait_quiet();
      expect_meta_reads(parent_line_of(make_line(21'd219, 6'd11, 3'd0)), 1, "L2 tag corrected");
      expect_count(TAG, 1);
      check_counters("L2 injection");

      // an L2 tag error in the second way, found by the next lookup in its set
      errors_cold();
      read_req(make_line(21'd944, 6'd8, 3'd0));
      wait_quiet();
      inject(INJ_L2_TAG, 3);
      read_req(make_line(21'd952, 6'd8, 3'd0));
      wait_quiet();
      expect_inject_applied("L2 tag, second way");
      u_dram.clear_log();
      read_req(make_line(21'd944, 6'd9, 3'd0));
      read_req(make_line(21'd952, 6'd9, 3'd0));
      wait_quiet();
      expect_meta_reads(parent_line_of(make_line(21'd944, 6'd9, 3'd0)), 0, "L2 tag, second way");
      expect_meta_reads(parent_line_of(make_line(21'd952, 6'd9, 3'd0)), 0, "L2 tag, second way");
      expect_count(TAG, 1);
      check_counters("L2 tag, second way");

      // a tag error written by one fill is found by the next fill to its set, which retries
      read_req(make_line(21'd941, 6'd59, 3'd0));
      read_req(make_line(21'd942, 6'd59, 3'd0));
      wait_quiet();
      inject(INJ_L1_TAG, 4);
      read_req(make_line(21'd941, 6'd58, 3'd0));
      read_req(make_line(21'd942, 6'd58, 3'd0));
      wait_quiet();
      expect_inject_applied("fill behind a bad tag");
      u_dram.clear_log();
      read_req(make_line(21'd941, 6'd58, 3'd1));
      read_req(make_line(21'd942, 6'd58, 3'd1));
      wait_quiet();
      expect_meta_reads(check_line_of(make_line(21'd941, 6'd58, 3'd0)), 0, "fill behind a bad tag");
      expect_meta_reads(check_line_of(make_line(21'd942, 6'd58, 3'd0)), 0, "fill behind a bad tag");
      expect_count(TAG, 1);
      check_counters("fill behind a bad tag");

      // A parity error in a parent word of a dirty L2 line makes the child fill uncorrectable.
      // The flip lands on the parent update of an evicted dirty child, so the evicting
      // misses find their parents in L2 and write no L2 data macro before it.
      errors_cold();
      line = make_line(21'd225, 6'd22, 3'd0);
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(226 + t), 6'd16, 3'd0));
      void'(write_random(line));
      wait_quiet();
      inject(INJ_L2_DATA, 64*6 + 12);
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(226 + t), 6'd22, 3'd0));
      wait_quiet();
      expect_inject_applied("dirty parent word");
      mark_lost_check_line(line, 1);
      read_req(line);
      wait_quiet();
      expect_count(PARITY, 1);
      expect_count(LOST, 1);
      counter_ignore[CL_UE] = 1;
      counter_ignore[PL_UE] = 1;
      check_counters("dirty parent word");
      clk_reset();
      wait_ready();
      set_ctrl(4'b1011);
      rebuild_parent(parent_line_of(line));
      mark_lost_check_line(line, 0);
      read_req(line);
      wait_quiet();
      check_metadata("dirty parent word rebuilt");

      // the scrub finds a parity error in a clean L1 line, a clean L2 line and a dirty L1 line
      inject(INJ_L1_PARITY, 0);
      read_req(make_line(21'd220, 6'd15, 3'd0));
      wait_quiet();
      expect_inject_applied("scrub L1");
      write_register(REG_SCRUB_PTR, 15 * 4);
      write_register(REG_SCRUB_INTERVAL, 16);
      set_ctrl(4'b1111);
      cycles(300);
      set_ctrl(4'b1011);
      expect_count(PARITY, 1);
      check_counters("scrub L1");
      u_dram.clear_log();
      read_req(make_line(21'd220, 6'd15, 3'd0));
      wait_quiet();
      expect_meta_reads(check_line_of(make_line(21'd220, 6'd15, 3'd0)), 1, "scrub dropped L1 line");

      inject(INJ_L2_PARITY, 8*2);
      read_req(make_line(21'd221, 6'd16, 3'd0));
      wait_quiet();
      expect_inject_applied("scrub L2");
      write_register(REG_SCRUB_PTR, 256 + int'(l2_set_of(make_line(21'd221, 6'd16, 3'd0))) * 2);
      set_ctrl(4'b1111);
      cycles(200);
      set_ctrl(4'b1011);
      expect_count(PARITY, 1);
      check_counters("scrub L2");
      u_dram.clear_log();
      read_req(make_line(21'd221, 6'd18, 3'd0));
      wait_quiet();
      expect_meta_reads(parent_line_of(make_line(21'd221, 6'd16, 3'd0)), 1, "scrub dropped L2 line");

      line = make_line(21'd222, 6'd19, 3'd1);
      inject(INJ_L1_PARITY, 8);
      void'(write_random(line));
      wait_quiet();
      expect_inject_applied("scrub dirty");
      write_register(REG_SCRUB_PTR, 19 * 4);
      set_ctrl(4'b1111);
      cycles(200);
      set_ctrl(4'b1011);
      write_register(REG_SCRUB_INTERVAL, 1024);
      expect_count(PARITY, 1);
      expect_count(LOST, 1);
      check_counters("scrub dirty");
      void'(write_random(line));
      wait_quiet();

      // Scrub reads meeting fills in their L1 set and lookups in L2. The scrub pointer is set
      // to the set of a miss while its check line is on its way, and the miss is swept over
      // the scrub interval of 16 cycles.
      set_latency(40, 40);
      for (int t = 0; t < 4; t++)
        read_req(make_line(21'(960 + t), 6'd60, 3'd0));
      wait_quiet();
      write_register(REG_SCRUB_INTERVAL, 16);
      set_ctrl(4'b1111);
      for (int k = 0; k < 24; k++) begin
        read_req(make_line(21'(964 + k), 6'd61, 3'd0));
        wait_quiet();
        read_req(make_line(21'(964 + k), 6'd60, 3'd0), k);
        write_register(REG_SCRUB_PTR, 60 * 4);
        wait_quiet();
      end
      set_latency(30, 30);
      write_register(REG_SCRUB_PTR, 256);
      for (int i = 0; i < 40; i++)
        read_req(make_line(21'(976 + 8 * (i % 2)), 6'(i / 2), 3'd0), i % 3);
      wait_quiet();
      set_ctrl(4'b1011);
      write_register(REG_SCRUB_INTERVAL, 1024);
      check_counters("scrub among fills and lookups");

      // parity checking off: nothing dropped or counted, then on again
      line = make_line(21'd223, 6'd20, 3'd0);
      set_ctrl(4'b1001);
      inject(INJ_L1_PARITY, 3);
      u_dram.clear_log();
      read_req(line);
      wait_quiet();
      expect_inject_applied("parity off");
      read_req(line);
      wait_quiet();
      expect_meta_reads(check_line_of(line), 1, "parity off");
      check_counters("parity off");
      set_ctrl(4'b1011);
      read_req(line);
      wait_quiet();
      expect_meta_reads(check_line_of(line), 2, "parity on again");
      expect_count(PARITY, 1);
      check_counters("parity on again");

      // tag checking is off with parity checking, and finds the error once it is on
      line = make_line(21'd224, 6'd21, 3'd0);
      set_ctrl(4'b1001);
      inject(INJ_L1_TAG, 22);
      read_req(line);
      wait_quiet();
      expect_inject_applied("tag check off");
      read_req(line);
      wait_quiet();
      check_counters("tag check off");
      set_ctrl(4'b1011);
      u_dram.clear_log();
      read_req(line);
      read_req(make_line(21'd224, 6'd21, 3'd1));
      wait_quiet();
      expect_meta_reads(check_line_of(line), 0, "tag check on again");
      expect_count(TAG, 1);
      check_counters("tag check on again");
      finish_section("injection");
      read_back_all();
    endtask

    // ---------------------------------------------------------------------------------------
    // resets

    function void random_traffic(line_addr_t pool [$], int count, int write_in, int gap_max);
      for (int i = 0; i < count; i++) begin
        line_addr_t line;
        int gap;
        line = pool[random_below(pool.size())];
        gap = random_percent(70) ? 0 : random_below(gap_max + 1);
        if (random_below(write_in) == 0)
          void'(write_random(line, gap));
        else
          read_req(line, gap);
      end
    endfunction

    function void make_pool(output line_addr_t pool [$], input int tags, int tag_base, int sets,
                                      int set_base);
      pool.delete();
      for (int t = 0; t < tags; t++)
        for (int s = 0; s < sets; s++)
          for (int w = 0; w < 8; w++)
            pool.push_back(make_line(21'(tag_base + 8 * t), 6'(set_base + s), 3'(w)));
    endfunction

    task test_resets();
      line_addr_t pool [$];
      bit [31:0] value;
      bit done;
      realtime released;
      set_latency(20, 60);
      make_pool(pool, 6, 300, 3, 0);

      // clk reset alone in mid-traffic, with a register access waiting through it
      write_register(REG_SCRUB_INTERVAL, 77);
      write_register(REG_INJECT, 32'hF000_0011);
      write_req(make_line(21'h1C_0000, 6'd0, 3'd0), random_line());
      random_traffic(pool, 400, 3, 4);
      cycles(300);
      fork
        clk_reset(10);
        begin
          cycles(3);
          read_register(REG_ID, value);
          if (value != ID_VALUE)
            bench_fail($sformatf("ID read through a clk reset gave %h", value));
        end
      join
      released = last_release;
      u_dram.clear_memory();
      u_sb.forget_memory();
      if (u_reg.ack_time < released)
        bench_fail("register access completed while the clk logic was in reset");
      wait_ready();
      expect_register(REG_CTRL, 32'hF, 32'hF, "CTRL after clk reset");
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1024, "SCRUB_INTERVAL after clk reset");
      expect_register(REG_INJECT, 32'hF000_01FF, 0, "INJECT after clk reset");
      expect_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF, 0, "ADDR_ERR after clk reset");
      wait_quiet();
      read_back_all();

      // a register access in the first cycle after a clk reset, and STATUS.quiet
      fork
        clk_reset(6);
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          read_register(REG_STATUS, value);
          if (!value[2] && u_reg.ack_time < last_release + 128.0 * period_ns)
            bench_fail("STATUS.quiet not set during the quiet period");
        end
      join
      wait_ready();
      expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS after the quiet period");
      u_dram.clear_memory();
      u_sb.forget_memory();

      // cfg reset alone in mid-traffic, during a register access
      write_register(REG_SCRUB_INTERVAL, 300);
      write_req(make_line(21'h1C_0000, 6'd1, 3'd0), random_line());
      write_req(make_line(21'h1C_0000, 6'd2, 3'd0), random_line());
      read_req(make_line(21'h1C_0000, 6'd3, 3'd0));
      wait_quiet();
      random_traffic(pool, 400, 3, 4);
      cycles(100);
      fork
        register_access(0, REG_SCRUB_INTERVAL, 0, value, done);
        begin
          wait (reg_req === 1'b1);
          #(cfg_period_ns * 1.3);
          cfg_reset(4);
        end
      join
      if (done)
        bench_fail("register access finished across a cfg reset");
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 300, "SCRUB_INTERVAL across a cfg reset");
      expect_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF, 3, "ADDR_ERR across a cfg reset");
      fork
        register_access(1, REG_SCRUB_INTERVAL, 500, value, done);
        begin
          wait (reg_req === 1'b1);
          cfg_reset(3);
        end
      join
      read_register(REG_SCRUB_INTERVAL, value);
      if (value[15:0] != 300 && value[15:0] != 500)
        bench_fail($sformatf("SCRUB_INTERVAL %0d after a write abandoned by cfg reset", value[15:0]));

      // Accesses raised in the first cfg_clk cycle after a cfg reset ends, while the port is
      // still in reset. They are taken at the third rising edge, and the register driver
      // fails any reg_ack before the sixth.
      for (int i = 0; i < 2; i++) begin
        fork
          cfg_reset(3);
          begin
            wait (cfg_rst_n === 1'b0);
            if (i == 0)
              access_at_release(1, REG_SCRUB_INTERVAL, 300, value, done);
            else
              access_at_release(0, REG_ID, 0, value, done);
          end
        join
        if (u_reg.request_edge != 1)
          bench_fail($sformatf("bench: reg_req raised at rising edge %0d after the cfg reset, not 1",
                               u_reg.request_edge));
        if (!done)
          bench_fail("access in the first cycle after a cfg reset not completed");
        else if (i == 1 && value != ID_VALUE)
          bench_fail($sformatf("ID read in the first cycle after a cfg reset gave %h", value));
      end
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 300, "SCRUB_INTERVAL written after a cfg reset");
      wait_quiet();
      write_register(REG_SCRUB_INTERVAL, 1024);
      check_counters("cfg reset");
      read_back_all();

      // two clk resets within one round trip, the scheduler returning old reads
      set_latency(100, 100);
      u_dram.keep_reads_on_reset = 1;
      for (int i = 0; i < 24; i++)
        read_req(make_line(21'(400 + i), 6'(i), 3'(i)));
      for (int i = 0; i < 24; i++)
        read_req(pool[i]);
      cycles(70);
      clk_reset(4);
      u_dram.clear_memory();
      u_sb.forget_memory();
      cycles(30);
      clk_reset(4);
      u_dram.clear_memory();
      u_sb.forget_memory();
      u_sb.queue.delete();
      wait_ready();
      if (!u_dram.idle())
        bench_fail("bench: old reads still outstanding after the quiet period");
      for (int i = 0; i < 48; i++)
        read_id(make_line(21'(430 + i % 8), 6'(i), 3'(i)), 6'(i));
      for (int i = 0; i < 16; i++)
        void'(write_random(pool[i]));
      for (int i = 0; i < 16; i++)
        read_req(pool[i]);
      wait_quiet();
      u_dram.keep_reads_on_reset = 0;
      finish_section("two resets in one round trip");

      // flush with writes held in the scheduler, then a reset right after it
      set_latency(20, 60);
      u_dram.drain_delay = 150;
      for (int i = 0; i < 160; i++) begin
        line_addr_t line;
        line = make_line(21'(8 * random_below(6) + 500), 6'(random_below(16)), 3'(random64()));
        if (random_percent(70))
          void'(write_random(line));
        else
          read_req(line);
      end
      wait_requests();
      write_register(REG_COMMAND, 32'h1);
      flush();
      if (u_sb.expected_commands.size() != 0)
        bench_fail("data commands still waiting when the flush finished");
      expect_register(REG_STATUS, 32'h3, 32'h2, "a flush command while one runs is ignored");
      clk_reset(4);
      wait_ready();
      u_dram.drain_delay = 4;
      wait_quiet();
      check_metadata("flush then reset");
      read_back_all();
      check_counters("flush then reset");

      // A flush of one dirty line, then a reset. The scheduler commits root-word writes 300
      // cycles after it takes them and lowers sch_wr_drained as late as the interface
      // allows. A read offered during the flush is taken once the flush ends, which must be
      // after the last write is in DRAM.
      set_latency(20, 20);
      u_dram.drain_delay = 1;
      u_dram.kind_drain_delay[KIND_ROOT] = 300;
      u_dram.drained_lag = 1;
      for (int r = 0; r < 3; r++) begin
        line_addr_t line;
        line = make_line(21'(530 + 8 * r), 6'(44 + r), 3'(r));
        void'(write_random(line));
        wait_quiet();
        write_register(REG_COMMAND, 32'h1);
        read_req(line);
        flush();
        wait_requests();
        if (u_dram.writes_pending() || u_sb.last_accept_cycle <= u_dram.last_commit)
          bench_fail($sformatf("flush ended by cycle %0d, before the last write reached DRAM",
                               u_sb.last_accept_cycle));
        clk_reset(4);
        wait_ready();
        wait_quiet();
        check_metadata("flush of one line then reset");
      end
      u_dram.kind_drain_delay[KIND_ROOT] = -1;
      u_dram.drained_lag = 0;
      u_dram.drain_delay = 4;
      check_counters("flush of one line then reset");

      // a flush that starts while a write miss is still in the tracker, then a reset
      set_latency(100, 100);
      void'(write_random(make_line(21'd520, 6'd40, 3'd3)));
      wait_requests();
      flush();
      clk_reset(4);
      wait_ready();
      set_latency(20, 60);
      wait_quiet();
      check_metadata("flush with a miss in flight");
      read_req(make_line(21'd520, 6'd40, 3'd3));
      wait_quiet();

      // A dirty line V leaves L1 as a flush starts: the miss whose victim it is comes one cycle
      // later in each round, from well before the flush command to after it. Either way V's
      // check line and that of W, dirty in the next set, are written exactly once, and the
      // metadata in DRAM matches the data.
      set_latency(20, 20);
      begin
        int ahead;
        int behind;
        ahead = 0;
        behind = 0;
        for (int r = 0; r < 40; r++) begin
          bit [20:0] base;
          line_addr_t v;
          line_addr_t w;
          line_addr_t x;
          base = 21'(1100 + 8 * r);
          v = make_line(base, 6'd52, 3'd1);
          w = make_line(base, 6'd53, 3'd2);
          x = make_line(base + 21'd4, 6'd52, 3'd0);
          void'(write_random(v));
          wait_quiet();
          for (int t = 1; t < 4; t++)
            read_req(make_line(base + 21'(t), 6'd52, 3'd0));
          void'(write_random(w));
          wait_quiet();
          u_dram.clear_log();
          fork
            flush();
            read_req(x, 5 + r);
          join
          wait_quiet();
          if (u_dram.count_meta(1, check_line_of(v)) != 1 || u_dram.count_meta(1, check_line_of(w)) != 1)
            bench_fail($sformatf("dirty line leaving at a flush, round %0d: %0d writes of V's check line and %0d of W's, not one each",
                                 r, u_dram.count_meta(1, check_line_of(v)),
                                 u_dram.count_meta(1, check_line_of(w))));
          if (u_dram.first_meta(0, check_line_of(x)) < u_dram.first_meta(1, check_line_of(w)))
            ahead++;
          else
            behind++;
          read_req(v);
          read_req(w);
          wait_quiet();
        end
        check_metadata("dirty line leaving at a flush");
        if (ahead == 0 || behind == 0)
          bench_fail($sformatf("bench: the miss came before the flush walk in %0d rounds and after it in %0d",
                               ahead, behind));
        $display("dirty line leaving at a flush: miss before the walk in %0d rounds, after it in %0d",
                 ahead, behind);
      end

      // requests offered during a flush are held off while it runs
      random_traffic(pool, 300, 2, 6);
      cycles(150);
      flush();
      wait_quiet();
      u_dram.drain_delay = 4;
      finish_section("flush during traffic");
    endtask

    // ---------------------------------------------------------------------------------------
    // cases from the protocol and pipeline models
    //
    // Each repetition has lines of its own: A0 in an even L1 set, A0 + 0x40 beside it, a
    // sibling check line under A0's parent in the next set, and B1 to B6 in A0's set with
    // their parents in A0's L2 set. A window is swept by moving a request or a DRAM return
    // one step per repetition.

    int case_number = 0;
    line_addr_t a0;
    line_addr_t a1;
    line_addr_t sibling;
    line_addr_t b [7];
    line_addr_t other [5];

    function void case_lines(int repetition);
      bit [20:0] base;
      bit [5:0] set;
      base = 21'(1024 * case_number + 64 * repetition + 512);
      set = 6'((2 * repetition) % 64);
      a0 = make_line(base, set, 3'd0);
      a1 = make_line(base, set, 3'd1);
      sibling = make_line(base, set ^ 6'd1, 3'd0);
      for (int k = 1; k < 7; k++)
        b[k] = make_line(base + 21'(8 * k), set, 3'd0);
      // check lines of A0's set whose parents fall in other L2 sets
      for (int k = 1; k < 5; k++)
        other[k] = make_line(base + 21'(k), set, 3'd0);
    endfunction

    task case_begin();
      cold_caches();
      set_ctrl(4'b1011);
      set_latency(20, 20);
      u_dram.clear_log();
    endtask

    task case_end(string label);
      finish_section(label);
      case_number++;
    endtask

    // a dirty check line read again from DRAM is read after its writeback
    function void expect_write_before_refetch(line_addr_t line, string label);
      bit [63:0] written;
      if (u_dram.count_meta(0, check_line_of(line)) < 2)
        return;
      written = u_dram.first_meta(1, check_line_of(line));
      if (written == '1)
        bench_fail($sformatf("%s: check line of %h read again but never written back", label, line));
      else if (u_dram.last_meta(0, check_line_of(line)) < written)
        bench_fail($sformatf("%s: check line of %h read again before its writeback", label, line));
    endfunction

    task test_protocol();
      // M1: the scrub drops A0's parent line while A0's writeback updates it
      case_begin();
      for (int r = 0; r < 5; r++) begin
        case_lines(r);
        inject(INJ_L2_PARITY, 8 * int'(a0[5:3]));
        void'(write_random(a0));
        wait_quiet();
        for (int k = 1; k < 4; k++)
          read_req(other[k]);
        wait_quiet();
        write_register(REG_SCRUB_INTERVAL, 16);
        write_register(REG_SCRUB_PTR, 256 + 2 * int'(l2_set_of(a0)));
        set_ctrl(4'b1111);
        read_req(other[4], 10 * r);
        cycles(150);
        set_ctrl(4'b1011);
        read_req(a0);
        wait_quiet();
      end
      write_register(REG_SCRUB_INTERVAL, 1024);
      counter_ignore[PARITY] = 1;
      counter_ignore[LOST] = 1;
      case_end("M1");

      // M2: a read of B1 swept across B4's fill, with a tag error in A0's way
      case_begin();
      for (int r = 0; r < 8; r++) begin
        case_lines(r);
        set_latency(20, 20);
        inject(INJ_L1_TAG, 5);
        read_req(a0);
        wait_quiet();
        for (int k = 1; k < 4; k++)
          read_req(b[k]);
        wait_quiet();
        u_dram.clear_log();
        set_latency(60, 60);
        read_req(b[4]);
        read_req(b[1], 54 + 2 * r);
        wait_quiet();
        set_latency(20, 20);
        read_req(b[4]);
        read_req(a0);
        wait_quiet();
        expect_meta_reads(check_line_of(b[4]), 1, "M2");
      end
      counter_ignore[TAG] = 1;
      case_end("M2");

      // M3, and the drop with a write in the tag stage: a read hit drops A0, a write of A0
      // follows one to six cycles later
      case_begin();
      for (int r = 0; r < 6; r++) begin
        case_lines(r);
        inject(INJ_L1_PARITY, 0);
        read_req(a0);
        wait_quiet();
        read_req(a0);
        void'(write_random(a0, r));
        read_req(a0);
        wait_quiet();
        expect_count(PARITY, 1);
      end
      case_end("M3");

      // M4: A0 + 0x40 misses, a write and a read of A0 follow, A0's check line returns
      // around the write's cycle 5
      case_begin();
      for (int r = 0; r < 8; r++) begin
        case_lines(r);
        set_latency(1 + r, 1 + r);
        read_req(a1);
        void'(write_random(a0));
        read_req(a0);
        wait_quiet();
      end
      case_end("M4");

      // M5 and late attach: a read of A0 + 0x40 swept across A0's check-line return
      case_begin();
      for (int r = 0; r < 8; r++) begin
        case_lines(r);
        set_latency(30, 30);
        u_dram.clear_log();
        read_req(a0);
        read_req(a1, 28 + 2 * r);
        wait_quiet();
        expect_meta_reads(check_line_of(a0), 1, "M5");
      end
      case_end("M5");

      // M6: B1's parent is written back from the L2 victim register while B1 misses again
      case_begin();
      for (int r = 0; r < 6; r++) begin
        case_lines(r);
        void'(write_random(b[1]));
        wait_quiet();
        for (int k = 2; k < 5; k++)
          read_req(b[k]);
        read_req(a0);
        wait_quiet();
        read_req(b[5]);
        read_req(b[6]);
        read_req(b[1], 4 * r);
        wait_quiet();
      end
      case_end("M6");

      // M7: as M3, with B1's fill entering the head in the cycles after the drop
      case_begin();
      for (int r = 0; r < 6; r++) begin
        case_lines(r);
        inject(INJ_L1_PARITY, 0);
        read_req(a0);
        wait_quiet();
        set_latency(4 + 4 * r, 4 + 4 * r);
        read_req(b[1]);
        read_req(a0, 6);
        void'(write_random(a0));
        read_req(a0);
        wait_quiet();
        set_latency(20, 20);
        expect_count(PARITY, 1);
      end
      case_end("M7");

      // set stall and address compare: A0 evicted dirty, then read at each of ten slots
      case_begin();
      for (int r = 0; r < 10; r++) begin
        case_lines(r);
        void'(write_random(a0));
        for (int k = 1; k < 5; k++)
          read_req(b[k]);
        read_req(a0, 2 * r);
        wait_quiet();
        expect_write_before_refetch(a0, "set stall");
      end
      case_end("set stall");

      // L2 victim select and install wait: B5 and B6 swept across A0's parent update
      case_begin();
      for (int r = 0; r < 6; r++) begin
        case_lines(r);
        void'(write_random(a0));
        for (int k = 1; k < 5; k++)
          read_req(b[k]);
        read_req(b[5], 4 * r);
        read_req(b[6]);
        wait_quiet();
        read_req(a0);
        wait_quiet();
      end
      case_end("L2 install wait");

      // one fetch per parent line, and a write behind a read of its data line
      case_begin();
      for (int r = 0; r < 4; r++) begin
        case_lines(r);
        u_dram.clear_log();
        read_req(a0);
        read_req(sibling, r);
        wait_quiet();
        expect_meta_reads(parent_line_of(a0), 1, "one fetch per parent");
        expect_meta_reads(root_line_of(a0), 1, "one fetch per parent");
        read_req(a1);
        void'(write_random(a1, r));
        read_req(a1);
        wait_quiet();
      end
      case_end("one fetch per parent");

      // L2 victim register: dirty parents evicted, then a writeback whose parent is missing
      case_begin();
      case_lines(0);
      void'(write_random(b[1]));
      void'(write_random(b[2]));
      for (int k = 3; k < 7; k++)
        read_req(b[k]);
      wait_quiet();
      void'(write_random(a0));
      for (int k = 1; k < 5; k++)
        read_req(b[k]);
      wait_quiet();
      case_end("L2 victim register");

      // the victim's dirty bit is read afresh when the delayed fill arrives
      case_begin();
      case_lines(0);
      read_req(a0);
      for (int k = 1; k < 4; k++)
        read_req(b[k]);
      wait_quiet();
      set_latency(40, 40);
      read_req(b[4]);
      void'(write_random(a0, 4));
      wait_quiet();
      set_latency(20, 20);
      read_req(a0);
      wait_quiet();
      expect_write_before_refetch(a0, "victim dirty afresh");
      case_end("victim dirty afresh");

      // set match: reads and writes of A0 and B1 swept across B4's fill of A0's way
      case_begin();
      for (int r = 0; r < 8; r++) begin
        case_lines(r);
        read_req(a0);
        for (int k = 1; k < 4; k++)
          read_req(b[k]);
        wait_quiet();
        set_latency(30, 30);
        read_req(b[4]);
        void'(write_random(a0, 26 + 2 * r));
        read_req(b[1]);
        read_req(a0);
        void'(write_random(b[1]));
        wait_quiet();
        set_latency(20, 20);
      end
      case_end("set match");

      // the head stays empty in a fill's cycle 4
      case_begin();
      for (int r = 0; r < 6; r++) begin
        case_lines(r);
        u_dram.clear_log();
        read_req(a0);
        read_req(a1, 20 + 2 * r);
        wait_quiet();
        expect_meta_reads(check_line_of(a0), 1, "empty head");
      end
      case_end("empty head");
    endtask

    // ---------------------------------------------------------------------------------------
    // registers

    task scrub_pointer_after(int start, int interval, int wait_cycles, bit running);
      bit [31:0] value;
      realtime written;
      realtime low_time;
      realtime high_time;
      int low;
      int high;
      int moved;
      write_register(REG_SCRUB_PTR, start);
      written = u_reg.ack_time;
      low_time = u_reg.request_time;
      cycles(wait_cycles);
      read_register(REG_SCRUB_PTR, value);
      high_time = u_reg.ack_time;
      low = running ? int'((u_reg.request_time - written) / period_ns) / interval - 2 : 0;
      high = running ? int'((high_time - low_time) / period_ns) / interval + 2 : 0;
      moved = (int'(value[8:0]) - start + 384) % 384;
      if (moved < low || moved > high)
        bench_fail($sformatf("scrub pointer moved %0d rows from %0d at interval %0d, expected %0d to %0d",
                             moved, start, interval, low < 0 ? 0 : low, high));
    endtask

    task test_registers();
      bit [31:0] value;
      line_addr_t lines [8];
      set_latency(20, 20);

      // reset values
      expect_register(REG_SCRUB_PTR, 32'h1FF, 0, "SCRUB_PTR reset");
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      expect_register(REG_CTRL, 32'hF, 32'hF, "CTRL reset");
      expect_register(REG_COMMAND, 32'hFFFF_FFFF, 0, "COMMAND reads zero");
      expect_register(REG_STATUS, 32'h7, 0, "STATUS reset");
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1024, "SCRUB_INTERVAL reset");
      expect_register(REG_INJECT, 32'hF000_01FF, 0, "INJECT reset");
      for (int i = 0; i < COUNTERS; i++)
        expect_register(REG_COUNTER_BASE + 6'(i), 32'hFFFF, 0, {counter_name(i), " reset"});

      // read-write fields
      write_register(REG_ID, 32'h0);
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      set_ctrl(4'b0101);
      expect_register(REG_CTRL, 32'hF, 32'h5, "CTRL");
      set_ctrl(4'b1010);
      expect_register(REG_CTRL, 32'hF, 32'hA, "CTRL");
      set_ctrl(4'b1111);
      write_register(REG_SCRUB_INTERVAL, 32'h1234);
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 32'h1234, "SCRUB_INTERVAL");
      write_register(REG_SCRUB_INTERVAL, 32'hFFFF_ABCD);
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 32'hABCD, "SCRUB_INTERVAL");
      write_register(REG_SCRUB_INTERVAL, 1024);

      // unmapped addresses read zero and ignore writes
      write_register(6'h08, 32'hFFFF_FFFF);
      write_register(6'h3F, 32'hFFFF_FFFF);
      for (int a = 7; a < 64; a++)
        if (a < 16 || a > 26)
          expect_register(6'(a), 32'hFFFF_FFFF, 0, "unmapped register");
      expect_register(REG_CTRL, 32'hF, 32'hF, "CTRL after unmapped writes");
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1024, "SCRUB_INTERVAL after unmapped writes");

      // scrub pointer: stored, limited, and moving at the interval
      set_ctrl(4'b1011);
      write_register(REG_SCRUB_PTR, 100);
      expect_register(REG_SCRUB_PTR, 32'h1FF, 100, "SCRUB_PTR");
      write_register(REG_SCRUB_PTR, 383);
      expect_register(REG_SCRUB_PTR, 32'h1FF, 383, "SCRUB_PTR");
      write_register(REG_SCRUB_PTR, 384);
      expect_register(REG_SCRUB_PTR, 32'h1FF, 0, "SCRUB_PTR of 384");
      write_register(REG_SCRUB_PTR, 511);
      expect_register(REG_SCRUB_PTR, 32'h1FF, 0, "SCRUB_PTR of 511");
      scrub_pointer_after(50, 16, 400, 0);
      for (int s = 0; s < 16; s++)
        for (int t = 0; t < 4; t++)
          read_req(make_line(21'(260 + 8 * t), 6'(s), 3'd0));
      for (int k = 0; k < 2; k++)
        for (int s = 32; s < 64; s += 8)
          read_req(make_line(21'(271 + 8 * k), 6'(s), 3'd0));
      wait_quiet();
      set_ctrl(4'b1111);
      write_register(REG_SCRUB_INTERVAL, 16);
      scrub_pointer_after(0, 16, 480, 1);
      scrub_pointer_after(376, 16, 320, 1);
      write_register(REG_SCRUB_INTERVAL, 1);
      expect_register(REG_SCRUB_INTERVAL, 32'hFFFF, 1, "SCRUB_INTERVAL of 1");
      scrub_pointer_after(0, 16, 480, 1);
      write_register(REG_SCRUB_INTERVAL, 0);
      scrub_pointer_after(0, 16, 320, 1);
      write_register(REG_SCRUB_INTERVAL, 200);
      scrub_pointer_after(0, 200, 800, 1);
      write_register(REG_SCRUB_INTERVAL, 1024);

      // injection arming
      write_register(REG_INJECT, 32'hF000_01AB);
      expect_register(REG_INJECT, 32'hF000_01FF, 32'hF000_01AB, "INJECT with target 7");
      read_req(make_line(21'd261, 6'd0, 3'd0));
      wait_quiet();
      expect_register(REG_INJECT, 32'hF000_01FF, 32'hF000_01AB, "INJECT target 7 never applied");
      write_register(REG_INJECT, 32'hE000_0055);
      read_req(make_line(21'd261, 6'd1, 3'd0));
      wait_quiet();
      expect_register(REG_INJECT, 32'hF000_01FF, 32'hE000_0055, "INJECT target 6 never applied");
      write_register(REG_INJECT, 32'h1000_0003);
      expect_register(REG_INJECT, 32'hF000_01FF, 32'h1000_0003, "INJECT disarmed");
      read_req(make_line(21'd261, 6'd2, 3'd0));
      wait_quiet();
      read_req(make_line(21'd261, 6'd2, 3'd0));
      wait_quiet();
      write_register(REG_INJECT, 32'h9000_0003);
      write_register(REG_INJECT, 32'hC000_000A);
      expect_register(REG_INJECT, 32'hF000_01FF, 32'hC000_000A, "INJECT armed twice");
      u_dram.clear_log();
      read_req(make_line(21'd262, 6'd0, 3'd0));
      wait_quiet();
      expect_inject_applied("armed twice");
      read_req(make_line(21'd262, 6'd0, 3'd0));
      wait_quiet();
      read_req(make_line(21'd262, 6'd1, 3'd0));
      wait_quiet();
      expect_meta_reads(parent_line_of(make_line(21'd262, 6'd0, 3'd0)), 2, "second INJECT setting");
      expect_count(PARITY, 1);
      check_counters("injection arming");

      // ADDR_ERR and clearing by any write
      write_req(make_line(21'h1F_FFFF, 6'd5, 3'd1), random_line());
      read_req(make_line(21'h1C_0010, 6'd5, 3'd1));
      write_req(make_line(21'h1E_0000, 6'd0, 3'd0), random_line());
      wait_quiet();
      expect_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF, 3, "ADDR_ERR");
      write_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'h0);
      expect_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF, 0, "ADDR_ERR cleared by 0");
      write_req(make_line(21'h1F_0000, 6'd5, 3'd1), random_line());
      wait_quiet();
      write_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF_FFFF);
      expect_register(REG_COUNTER_BASE + 6'(ADDR_ERR), 32'hFFFF, 0, "ADDR_ERR cleared by ones");
      u_sb.clear_counters();

      // clock gating off under traffic
      set_ctrl(4'b0111);
      begin
        line_addr_t pool [$];
        make_pool(pool, 5, 270, 2, 8);
        random_traffic(pool, 300, 3, 3);
      end
      wait_quiet();
      set_ctrl(4'b1111);

      // DATA_CE and DATA_UE saturate; correction switched off and on during traffic
      for (int j = 0; j < 8; j++) begin
        lines[j] = make_line(21'd280, 6'd2, 3'(j));
        void'(write_random(lines[j]));
      end
      cold_caches();
      for (int j = 0; j < 8; j++) begin
        for (int w = 0; w < 4; w++)
          u_dram.flip(lines[j], 64*w + random_below(64));
        for (int w = 4; w < 8; w++) begin
          int first;
          first = random_below(64);
          u_dram.flip(lines[j], 64*w + first);
          u_dram.flip(lines[j], 64*w + (first + 1 + random_below(63)) % 64);
        end
      end
      for (int i = 0; i < 400; i++)
        read_req(lines[i % 8]);
      cycles(200);
      u_sb.set_correct(0, 1.0e12);
      write_register(REG_CTRL, 32'hE);
      u_sb.window_end = u_reg.ack_time + 12.0 * period_ns;
      cycles(200);
      u_sb.set_correct(1, 1.0e12);
      write_register(REG_CTRL, 32'hF);
      u_sb.window_end = u_reg.ack_time + 12.0 * period_ns;
      wait_quiet();
      check_counters("correction switched in traffic");
      for (int i = 0; i < 16400; i++)
        read_req(lines[i % 8]);
      cycles(3000);
      begin
        int low;
        int high;
        low = u_sb.expected_counter[DATA_CE];
        read_register(REG_COUNTER_BASE + 6'(DATA_CE), value);
        high = u_sb.expected_counter[DATA_CE] + 8;
        if (int'(value[15:0]) < low || int'(value[15:0]) > high)
          bench_fail($sformatf("DATA_CE read in traffic gave %0d, expected %0d to %0d",
                               value[15:0], low, high));
      end
      wait_quiet();
      if (u_sb.expected_counter[DATA_CE] < 65535 || u_sb.expected_counter[DATA_UE] < 65535)
        bench_fail("bench: counters not driven to saturation");
      check_counters("saturation");
      expect_register(REG_COUNTER_BASE + 6'(DATA_CE), 32'hFFFF, 0, "DATA_CE cleared");
      expect_register(REG_COUNTER_BASE + 6'(DATA_UE), 32'hFFFF, 0, "DATA_UE cleared");
      for (int j = 0; j < 8; j++)
        u_dram.poke(lines[j], u_sb.shadow_of(lines[j]));
      finish_section("registers");
    endtask

    // ---------------------------------------------------------------------------------------
    // stalls

    task test_stalls();
      line_addr_t pool [$];
      bit [63:0] accepted;
      bit [63:0] answered;
      int waited;

      // check-word table full: 48 reads outstanding, the next taken after a response leaves
      set_latency(20, 20);
      for (int s = 0; s < 8; s++)
        read_req(make_line(21'd250, 6'(s), 3'd0));
      wait_quiet();
      set_latency(400, 400);
      u_sb.outstanding_peak = 0;
      for (int i = 0; i < 60; i++)
        read_req(make_line(21'd250, 6'(i % 8), 3'(i / 8)));
      waited = 0;
      while (u_sb.outstanding < 48 && waited < 2000) begin
        @(tick);
        waited++;
      end
      accepted = u_sb.accepted;
      answered = u_sb.last_response_cycle;
      cycles(50);
      if (u_sb.accepted != accepted)
        bench_fail("request taken while the check-word table was full");
      while (u_sb.last_response_cycle == answered && waited < 4000) begin
        @(tick);
        waited++;
      end
      answered = u_sb.last_response_cycle;
      while (u_sb.accepted == accepted && waited < 4000) begin
        @(tick);
        waited++;
      end
      if (u_sb.last_accept_cycle > answered + 8)
        bench_fail($sformatf("next request taken %0d cycles after the table freed an entry",
                             u_sb.last_accept_cycle - answered));
      wait_quiet();
      if (u_sb.outstanding_peak != 48)
        bench_fail($sformatf("%0d reads outstanding at most, the table holds 48", u_sb.outstanding_peak));

      // tracker full: misses to distinct check lines with their parents cached
      set_latency(20, 20);
      for (int p = 0; p < 8; p++)
        read_req(make_line(21'd251, 6'(8 * p), 3'd0));
      wait_quiet();
      set_latency(300, 300);
      u_dram.check_reads_peak = 0;
      for (int i = 0; i < 20; i++)
        read_req(make_line(21'd251, 6'(8 * (i % 8) + 1 + i / 8), 3'(i)));
      wait_quiet();
      if (u_dram.check_reads_peak < 6 || u_dram.check_reads_peak > 12)
        bench_fail($sformatf("%0d check-line reads in flight at most, the tracker holds 6 to 12",
                             u_dram.check_reads_peak));
      else
        $display("tracker: %0d check-line reads in flight", u_dram.check_reads_peak);

      // more requests waiting for one check line than an entry holds
      set_latency(150, 150);
      for (int j = 0; j < 8; j++)
        read_req(make_line(21'd252, 6'd3, 3'(j)));
      void'(write_random(make_line(21'd252, 6'd3, 3'd1)));
      void'(write_random(make_line(21'd252, 6'd3, 3'd6)));
      read_req(make_line(21'd252, 6'd3, 3'd1));
      wait_quiet();
      finish_section("table and tracker");

      // Both ways of an L2 set held by pending parent updates when a third parent line
      // arrives for that set: its install waits until one is done. The writebacks are held
      // behind two data writes whose beats the scheduler does not take.
      set_latency(20, 20);
      void'(write_random(make_line(21'd904, 6'd48, 3'd0)));
      void'(write_random(make_line(21'd912, 6'd49, 3'd0)));
      wait_quiet();
      u_dram.wr_hold = 1;
      void'(write_random(make_line(21'd930, 6'd10, 3'd0)));
      void'(write_random(make_line(21'd930, 6'd10, 3'd1)));
      for (int t = 1; t < 5; t++) begin
        read_req(make_line(21'(904 + t), 6'd48, 3'd0));
        read_req(make_line(21'(912 + t), 6'd49, 3'd0));
      end
      cycles(200);
      read_req(make_line(21'd920, 6'd50, 3'd0));
      cycles(300);
      u_dram.wr_hold = 0;
      wait_quiet();
      read_req(make_line(21'd904, 6'd48, 3'd0));
      read_req(make_line(21'd912, 6'd49, 3'd0));
      finish_section("L2 set pinned by two updates");

      // scheduler back-pressure on commands and write beats, dirty victims queueing
      set_latency(20, 80);
      make_pool(pool, 6, 600, 4, 0);
      u_dram.cmd_ready_percent = 25;
      u_dram.wr_ready_percent = 25;
      random_traffic(pool, 400, 2, 2);
      wait_quiet();
      u_dram.cmd_ready_percent = 100;
      u_dram.wr_ready_percent = 100;
      random_traffic(pool, 300, 2, 2);
      cycles(150);
      u_dram.cmd_hold = 1;
      cycles(300);
      u_dram.cmd_hold = 0;
      cycles(100);
      u_dram.wr_hold = 1;
      cycles(300);
      u_dram.wr_hold = 0;
      wait_quiet();
      finish_section("back-pressure");

      // long round trips, returns out of order
      set_latency(150, 350);
      random_traffic(pool, 200, 3, 2);
      wait_quiet();

      // data commands to one data line leave in acceptance order
      set_latency(10, 100);
      u_dram.cmd_ready_percent = 30;
      pool.delete();
      for (int i = 0; i < 4; i++)
        pool.push_back(make_line(21'(610 + 8 * (i % 2)), 6'd5, 3'(i)));
      random_traffic(pool, 200, 2, 1);
      wait_quiet();
      u_dram.cmd_ready_percent = 100;
      set_latency(20, 40);
      finish_section("stalls");
      read_back_all();
    endtask

    // ---------------------------------------------------------------------------------------
    // random traffic

    task test_random();
      line_addr_t pool [$];
      int tags;
      int sets;
      int write_in;
      int chunks;
      tags = 4 + random_below(5);
      sets = 2 + random_below(5);
      write_in = 2 + random_below(3);
      u_dram.latency_min = 10 + random_below(40);
      u_dram.latency_max = u_dram.latency_min + random_below(150);
      u_dram.cmd_ready_percent = 50 + random_below(51);
      u_dram.wr_ready_percent = 50 + random_below(51);
      u_dram.drain_delay = 1 + random_below(60);
      for (int t = 0; t < tags; t++) begin
        bit [20:0] tag;
        bit [5:0] set;
        tag = 21'(8 * (t + 1) + (random_percent(25) ? random_below(8) : 0) + 64 * random_below(4));
        for (int s = 0; s < sets; s++) begin
          set = 6'(8 * random_below(8) + s);
          for (int w = 0; w < 8; w++)
            pool.push_back(make_line(tag, set, 3'(w)));
        end
      end
      $display("random: seed %0d, %0d lines, writes one in %0d, round trip %0d to %0d, ready %0d%% %0d%%",
               seed, pool.size(), write_in, u_dram.latency_min, u_dram.latency_max,
               u_dram.cmd_ready_percent, u_dram.wr_ready_percent);
      chunks = 25;
      for (int c = 0; c < chunks; c++) begin
        random_traffic(pool, 100, write_in, 12);
        if (random_percent(20)) begin
          if (random_percent(50))
            write_req({3'b111, 27'(random64())}, random_line());
          else
            read_req({3'b111, 27'(random64())});
        end
        cycles(50 + random_below(150));
        // single-bit DRAM errors in data words that hold none yet
        for (int f = 0; f < 2; f++) begin
          line_addr_t line;
          int word;
          line = pool[random_below(pool.size())];
          word = random_below(8);
          if (!u_dram.line_busy(line)
              && !(u_dram.injected.exists(line) && u_dram.injected[line][64*word +: 64] != 0))
            u_dram.flip(line, 64*word + random_below(64));
        end
        if (random_percent(10)) begin
          u_dram.cmd_hold = 1;
          cycles(random_below(200));
          u_dram.cmd_hold = 0;
        end
        // a counter read in traffic lies between the counts at its request and its acknowledge
        if (c % 8 == 5) begin
          bit [31:0] value;
          int low;
          low = u_sb.expected_counter[DATA_CE];
          read_register(REG_COUNTER_BASE + 6'(DATA_CE), value);
          if (int'(value[15:0]) < low || int'(value[15:0]) > u_sb.expected_counter[DATA_CE] + 8)
            bench_fail($sformatf("DATA_CE read in traffic gave %0d, expected %0d to %0d",
                                 value[15:0], low, u_sb.expected_counter[DATA_CE] + 8));
        end
        // halfway, a flush and a clk reset that loses nothing
        if (c == chunks / 2 && seed % 2 == 1) begin
          u_sb.paused = 1;
          wait_quiet();
          flush();
          wait_quiet();
          clk_reset();
          wait_ready();
          u_sb.paused = 0;
        end
      end
      wait_quiet();
      flush();
      wait_quiet();
      check_metadata("random");
      read_back_all();
      counter_ignore[CL_CE] = 1;
      counter_ignore[PL_CE] = 1;
      check_counters("random");
    endtask

  endclass
