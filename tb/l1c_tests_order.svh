  // the word of a load response
  function automatic bit [63:0] answered_word(int unsigned serial, bit [41:0] addr);
    if (!scoreboard.answered_data.exists(serial)) begin
      return 64'd0;
    end
    return scoreboard.answered_data[serial][64*addr[0] +: 64];
  endfunction

  function automatic void expect_word(int unsigned serial, bit [41:0] addr, bit [63:0] value, string what);
    if (!done(serial)) begin
      fail($sformatf("%s: load of %h not answered", what, addr));
    end else if (answered_word(serial, addr) != value) begin
      fail($sformatf("%s: load of %h returned %h, expected %h", what, addr, answered_word(serial, addr), value));
    end
  endfunction

  function automatic bit [63:0] merge_bytes(bit [63:0] old_value, bit [63:0] new_value, bit [7:0] byte_en);
    bit [63:0] value;
    value = old_value;
    for (int i = 0; i < 8; i++) begin
      if (byte_en[i]) begin
        value[8*i +: 8] = new_value[8*i +: 8];
      end
    end
    return value;
  endfunction

  task automatic test_stores();
    bit [41:0]   line;
    bit [41:0]   word;
    bit [63:0]   value;
    bit [63:0]   old_value;
    longint      since;
    int unsigned first;
    int unsigned second;
    int unsigned merged;
    int unsigned after;
    bit [41:0]   lines [$];

    write_register(REG_PF_CTRL, PF_OFF);

    // a store that hits invalidates the line, and the next load reads it again
    line = line_at(30'h0_3000, 2, 1);
    word = line + 42'd3;
    void'(load(0, line));
    wait_quiet();
    since = edge_number;
    value = 64'hA5A5_0001_C3C3_0001;
    void'(store(1, word, 8'hFF, value, 1'b1));
    first = load(1, word);
    wait_quiet();
    expect_word(first, word, value, "load after a store that hit");
    expect_reads(line, since, 1, "load after a store that hit");
    first = load(2, word, 1'b1);
    wait_quiet();
    expect_reads(line, since, 1, "second load after a store that hit");

    // a store that misses allocates nothing
    line = line_at(30'h0_3001, 3, 2);
    word = line + 42'd6;
    since = edge_number;
    value = 64'h1122_3344_5566_7788;
    void'(store(2, word, 8'h0F, value, 1'b1));
    wait_quiet();
    expect_reads(line, since, 0, "store miss");
    first = load(3, word);
    wait_quiet();
    expect_word(first, word, merge_bytes(initial_word(word), value, 8'h0F), "load after a store miss");

    // a store meets an outstanding line read: merged loads get the old data,
    // the line is not installed, and a load after the store reads it again
    l2.latency_min = 80;
    l2.latency_max = 80;
    line = line_at(30'h0_3002, 4, 0);
    word = line + 42'd1;
    old_value = initial_word(word);
    value = 64'hDEAD_0000_BEEF_0002;
    since = edge_number;
    first = load(0, word);
    merged = load(1, word, 1'b0, edge_number + 2);
    void'(store(2, word, 8'hFF, value, 1'b0, edge_number + 12));
    after = load(2, word, 1'b0, edge_number + 12);
    second = load(3, line + 42'd7, 1'b0, edge_number + 30);
    wait_quiet();
    expect_word(first, word, old_value, "load merged before a store");
    expect_word(merged, word, old_value, "second load merged before a store");
    expect_word(after, word, value, "load after a store to a line in flight");
    expect_reads(line, since, 2, "store to a line with an outstanding read");
    since = edge_number;
    void'(load(1, word, 1'b1));
    wait_quiet();
    expect_reads(line, since, 0, "load after the second fill");

    // a store meets a fill whose beat 1 is held
    l2.latency_min = 12;
    l2.latency_max = 12;
    line = line_at(30'h0_3003, 6, 4);
    word = line + 42'd4;
    old_value = initial_word(word);
    value = 64'h0BAD_F00D_0000_0004;
    since = edge_number;
    l2.hold_beat1[line] = 1'b1;
    first = load(0, word);
    for (int i = 0; i < 200 && !l2.beat0_edge.exists(line); i++) begin
      cycles(1);
    end
    if (!l2.beat0_edge.exists(line)) begin
      fail("beat 0 of the held fill never taken");
    end
    void'(store(1, word, 8'hFF, value));
    after = load(1, word);
    cycles(30);
    l2.hold_beat1.delete(line);
    wait_quiet();
    expect_word(first, word, old_value, "load merged before a store to a line being filled");
    expect_word(after, word, value, "load after a store to a line being filled");
    expect_reads(line, since, 2, "store during a fill");

    // one port: store, load, store, load to one word of a resident line
    line = line_at(30'h0_3004, 7, 6);
    word = line + 42'd2;
    void'(load(0, line));
    wait_quiet();
    value = 64'h0101_0202_0303_0404;
    void'(store(3, word, 8'hF0, value));
    first = load(3, word);
    void'(store(3, word, 8'h0F, ~value));
    second = load(3, word);
    wait_quiet();
    old_value = merge_bytes(initial_word(word), value, 8'hF0);
    expect_word(first, word, old_value, "same-port load after a partial store");
    expect_word(second, word, merge_bytes(old_value, ~value, 8'h0F), "same-port load after a second store");

    // cross-port races on one word in every bank; the reference model takes
    // either order and then holds later loads to it
    l2.latency_min = 10;
    l2.latency_max = 30;
    lines.delete();
    for (int b = 0; b < 8; b++) begin
      lines.push_back(line_at(30'h0_3010 + b, 10 + b, b));
    end
    warm_lines(lines);
    for (int round = 0; round < 6; round++) begin
      since = edge_number + 4;
      foreach (lines[b]) begin
        word = lines[b] + 42'(round % 8);
        void'(store((b + round) % 4, word, 8'($urandom) | 8'h01, {$urandom, $urandom}, 1'b0, since + b));
        void'(load((b + round + 1) % 4, word, 1'b0, since + b + round % 3));
        void'(load((b + round + 2) % 4, word, 1'b0, since + b + 9));
        void'(load((b + round) % 4, word, 1'b0, since + b + 1));
      end
      wait_quiet();
    end

    // stores at full rate into every bank with L2 holding off
    l2.miss_ready_percent = 30;
    for (int i = 0; i < 200; i++) begin
      word = word_address(30'h0_3100 + i % 5, $urandom_range(63, 0), i % 8, $urandom_range(3, 0), i % 2);
      void'(store(i % 4, word, 8'($urandom), {$urandom, $urandom}));
      if (i % 7 == 0) begin
        void'(load((i + 1) % 4, word));
      end
    end
    wait_quiet();
    l2.miss_ready_percent = 100;
    check_l2_stores();
  endtask

  // the responses of one lane while several ports stream to its bank
  function automatic void check_rotation(int bank, int skip, string what);
    int  count [4];
    int  total;
    longint first_edge;
    longint last_edge;
    total = scoreboard.lane_ports[bank].size();
    if (total < 2 * skip + 16) begin
      fail($sformatf("%s: only %0d responses on lane %0d", what, total, bank));
      return;
    end
    for (int start = skip; start + 8 <= total - skip; start++) begin
      for (int p = 0; p < 4; p++) begin
        count[p] = 0;
      end
      for (int k = start; k < start + 8; k++) begin
        count[scoreboard.lane_ports[bank][k]]++;
      end
      for (int p = 0; p < 4; p++) begin
        if (count[p] == 0) begin
          fail($sformatf("%s: port %0d got no turn in 8 responses of lane %0d from edge %0d", what, p, bank,
                         scoreboard.lane_edges[bank][start]));
          return;
        end
      end
    end
    first_edge = scoreboard.lane_edges[bank][skip];
    last_edge = scoreboard.lane_edges[bank][total - skip - 1];
    if (real'(total - 2 * skip - 1) / real'(last_edge - first_edge) < 0.95) begin
      fail($sformatf("%s: lane %0d answered %0d requests in %0d cycles, below one a cycle", what, bank,
                     total - 2 * skip - 1, last_edge - first_edge));
    end
  endfunction

  task automatic test_conflicts();
    bit [41:0] lines [$];
    bit [41:0] word;
    int        low_cycles;
    int        other_banks [5] = '{0, 1, 3, 4, 7};
    longint    start;

    write_register(REG_PF_CTRL, PF_OFF);
    resident_pages(30'h0_4000, 2, lines);
    warm_lines(lines);

    // all four ports to one bank, then to bank 0
    for (int round = 0; round < 2; round++) begin
      scoreboard.clear_counts();
      scoreboard.log_lanes = 1'b1;
      for (int i = 0; i < 160; i++) begin
        for (int p = 0; p < 4; p++) begin
          void'(load(p, resident_in_bank(30'h0_4000, 2, round == 0 ? 3 : 0)));
        end
      end
      wait_quiet();
      check_rotation(round == 0 ? 3 : 0, 8, "four ports to one bank");
    end

    // two pairs of ports on two banks, with stores among the loads
    scoreboard.clear_counts();
    for (int i = 0; i < 120; i++) begin
      for (int p = 0; p < 4; p++) begin
        word = resident_in_bank(30'h0_4000, 2, p < 2 ? 2 : 6);
        if (i % 10 == p) begin
          void'(store(p, word, 8'($urandom), {$urandom, $urandom}));
        end else begin
          void'(load(p, word));
        end
      end
    end
    wait_quiet();
    scoreboard.log_lanes = 1'b0;

    // a bank stalled by a load that waits for a miss entry fills its queue,
    // and the ports hold their requests
    l2.latency_min = 120;
    l2.latency_max = 140;
    low_cycles = 0;
    for (int k = 0; k < 6; k++) begin
      void'(load(k % 4, line_at(30'h0_4100 + k, 40 + k, 5)));
    end
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < 4; p++) begin
        void'(load(p, resident_in_bank(30'h0_4000, 2, 5)));
      end
    end
    for (int i = 0; i < 200; i++) begin
      cycles(1);
      if (lsu_req_ready != 4'hF) begin
        low_cycles++;
      end
    end
    wait_quiet();
    if (low_cycles < 20) begin
      fail($sformatf("a stalled bank held lsu_req_ready low on only %0d cycles", low_cycles));
    end

    // Bank 5 is blocked by a fifth miss with four hits queued behind it,
    // and it releases them while the four ports keep four other lanes busy
    // with hits on time, so its own lane has to hold them back. The stores
    // above have invalidated some lines of banks 2 and 6, which the hits
    // therefore leave out.
    l2.latency_min = 100;
    l2.latency_max = 100;
    for (int k = 0; k < 5; k++) begin
      void'(load(0, line_at(30'h0_4200 + k, 48 + k, 5)));
    end
    for (int i = 0; i < 4; i++) begin
      void'(load(0, resident_in_bank(30'h0_4000, 2, 5)));
    end
    start = edge_number + 8;
    for (int step = 0; step < 300; step++) begin
      while (lsu.pending() > 64) begin
        @(sampled);
      end
      for (int p = 0; p < 4; p++) begin
        void'(load(p, resident_in_bank(30'h0_4000, 2, other_banks[(step + p) % 5]), 1'b1, start + step));
      end
    end
    wait_quiet();
  endtask
