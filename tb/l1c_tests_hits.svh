  // four pages of one set group fill all four ways of eight sets in every bank
  function automatic void resident_pages(int first_tag, int set_group, ref bit [41:0] lines [$]);
    lines.delete();
    for (int page = 0; page < 4; page++) begin
      for (int index = 0; index < 64; index++) begin
        lines.push_back(page_line(first_tag + page, set_group, index));
      end
    end
  endfunction

  function automatic bit [41:0] random_word(bit [41:0] line);
    return {line[41:3], 3'($urandom)};
  endfunction

  // a resident line of one bank, from the pages of resident_pages
  function automatic bit [41:0] resident_in_bank(int first_tag, int set_group, int bank);
    return word_address(first_tag + $urandom_range(3, 0), set_group * 8 + $urandom_range(7, 0), bank,
                        $urandom_range(3, 0), $urandom_range(1, 0));
  endfunction

  // droop alert changes at phases unrelated to either clock
  task automatic droop_changes(int count);
    for (int i = 0; i < count; i++) begin
      #(($urandom_range(60000, 25000) + $urandom_range(999, 0) / 1000.0) * 1ps);
      l1c_sensor_pkg::droop_level = !l1c_sensor_pkg::droop_level;
    end
  endtask

  // four conflict-free hits a cycle: port p takes bank (step + 2p) mod 8
  task automatic hit_stream(int first_tag, int set_group, int length, longint start, ref int unsigned serials [$]);
    for (int step = 0; step < length; step++) begin
      while (lsu.pending() > 256) begin
        @(sampled);
      end
      for (int p = 0; p < 4; p++) begin
        serials.push_back(load(p, resident_in_bank(first_tag, set_group, (step + 2 * p) % 8), 1'b1, start + step));
      end
    end
  endtask

  task automatic test_workload();
    bit [41:0]   lines [$];
    int unsigned serials [$];
    longint      start;
    int          length;
    int          in_window;
    real         rate;

    write_register(REG_PF_CTRL, PF_OFF);
    resident_pages(30'h0_1000, 1, lines);
    warm_lines(lines);

    fork
      droop_changes(12);
    join_none

    length = 3000;
    start = edge_number + 20;
    scoreboard.clear_counts();
    $display("FIGURE workload_start_ns %0d", int'($realtime / 1ns) + 20 * period_ps / 1000);
    hit_stream(30'h0_1000, 1, length, start, serials);
    wait_quiet();
    $display("FIGURE workload_end_ns %0d",
             int'($realtime / 1ns) - int'(edge_number - start - length - scoreboard.FIXED_LATENCY) * period_ps / 1000);

    in_window = 0;
    foreach (serials[i]) begin
      if (answer_edge(serials[i]) >= start + scoreboard.FIXED_LATENCY
          && answer_edge(serials[i]) < start + scoreboard.FIXED_LATENCY + length) begin
        in_window++;
      end
    end
    rate = real'(in_window) / real'(length);
    if (scoreboard.fixed_checked != serials.size()) begin
      fail($sformatf("%0d of %0d workload hits were conflict-free at their ports", scoreboard.fixed_checked,
                     serials.size()));
    end
    if (rate < 3.9) begin
      fail($sformatf("%0.3f hit responses per cycle, below 3.9", rate));
    end
    $display("FIGURE hit_responses_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", scoreboard.fixed_latency_max);

    for (int i = 0; i < 100 && sensor_monitor.droop_measured < 12; i++) begin
      cycles(20);
      sensor_monitor.droop_check(1'b0);
    end
    if (sensor_monitor.droop_measured < 12) begin
      fail($sformatf("only %0d droop alert changes measured", sensor_monitor.droop_measured));
    end
    $display("FIGURE droop_alert_latency_cycles %0d", sensor_monitor.droop_worst);
  endtask

  function automatic void expect_all_fixed(int unsigned checked_before, int issued, string what);
    if (scoreboard.fixed_checked - checked_before != issued) begin
      fail($sformatf("%s: %0d of %0d hits were checked at the fixed latency", what,
                     scoreboard.fixed_checked - checked_before, issued));
    end
  endfunction

  // every cycle one hit to bank 0, the other ports on three other banks;
  // misses and stride triggers take bank 0's slot now and then
  task automatic test_fill_under_hits();
    bit [41:0]   lines [$];
    bit [41:0]   filled [$];
    bit [41:0]   line;
    bit [41:0]   trigger;
    int          hits;
    int          misses;
    int          prefetches;
    int          first_read;
    int unsigned checked;
    longint      start;
    bit          demanded [bit [41:0]];

    write_register(REG_PF_CTRL, PF_OFF);
    resident_pages(30'h0_5000, 0, lines);
    warm_lines(lines);
    l2.latency_min = 14;
    l2.latency_max = 40;

    // demand fills under a one-bank hit stream
    checked = scoreboard.fixed_checked;
    hits = 0;
    misses = 0;
    start = edge_number + 10;
    for (int step = 0; step < 600; step++) begin
      while (lsu.pending() > 64) begin
        @(sampled);
      end
      if (step % 37 == 5) begin
        line = line_at(30'h0_5100 + misses, 8 + misses % 8, 0);
        filled.push_back(line);
        demanded[line] = 1'b1;
        void'(load(step % 4, {line[41:3], 3'($urandom)}, 1'b0, start + step));
        misses++;
      end else begin
        void'(load(step % 4, resident_in_bank(30'h0_5000, 0, 0), 1'b1, start + step));
        hits++;
      end
      for (int k = 1; k < 4; k++) begin
        void'(load((step + k) % 4, resident_in_bank(30'h0_5000, 0, (step + 2 * k) % 7 + 1), 1'b1, start + step));
        hits++;
      end
    end
    wait_quiet();
    expect_all_fixed(checked, hits, "hits beside demand fills");

    // prefetch fills: three trigger loads, each alone in its cycle, train the
    // prefetcher on a stride of eight lines, which stays in bank 0. The
    // trigger lines are made resident first, because three trigger misses
    // would leave one free miss entry and the bank drops a prefetch then.
    // The hit stream starts once the last trigger is answered.
    lines.delete();
    for (int group = 0; group < 4; group++) begin
      for (int step = 0; step < 3; step++) begin
        lines.push_back(page_line(30'h0_5200 + group, 2, 8 * step));
      end
    end
    warm_lines(lines);
    write_register(REG_PF_CTRL, 32'h0000_0009);
    first_read = l2.read_log.size();
    checked = scoreboard.fixed_checked;
    hits = 0;
    for (int group = 0; group < 4; group++) begin
      int unsigned last_trigger;
      while (lsu.pending() != 0) begin
        @(sampled);
      end
      start = edge_number + 4;
      for (int step = 0; step < 3; step++) begin
        trigger = page_line(30'h0_5200 + group, 2, 8 * step);
        demanded[trigger] = 1'b1;
        last_trigger = load(step % 4, trigger, 1'b0, start + step);
      end
      wait_answer(last_trigger);
      start = edge_number + 4;
      for (int step = 0; step < 150; step++) begin
        while (lsu.pending() > 64) begin
          @(sampled);
        end
        if (step % 4 != 3) begin
          void'(load(step % 4, resident_in_bank(30'h0_5000, 0, 0), 1'b1, start + step));
          hits++;
        end
        for (int k = 1; k < 4; k++) begin
          void'(load((step + k) % 4, resident_in_bank(30'h0_5000, 0, (step + 2 * k) % 7 + 1), 1'b1, start + step));
          hits++;
        end
      end
    end
    wait_quiet();
    expect_all_fixed(checked, hits, "hits beside prefetch fills");
    prefetches = 0;
    for (int i = first_read; i < l2.read_log.size(); i++) begin
      if (!demanded.exists(l2.read_log[i].line)) begin
        prefetches++;
        filled.push_back(l2.read_log[i].line);
        if (bank_of(l2.read_log[i].line) != 0) begin
          fail($sformatf("prefetch of %h outside bank 0", l2.read_log[i].line));
        end
      end
    end
    if (prefetches < 4) begin
      fail($sformatf("only %0d prefetch fills landed under the hit stream", prefetches));
    end
    write_register(REG_PF_CTRL, PF_OFF);

    // every filled line is installed with its data
    first_read = l2.read_log.size();
    checked = scoreboard.fixed_checked;
    foreach (filled[i]) begin
      void'(load(i % 4, {filled[i][41:3], 3'($urandom)}, 1'b1, edge_number + 2 + i));
    end
    wait_quiet();
    expect_all_fixed(checked, filled.size(), "loads of filled lines");
    if (l2.read_log.size() != first_read) begin
      fail($sformatf("%0d filled lines were not installed", l2.read_log.size() - first_read));
    end

    prefetch_under_stream();
  endtask

  // A prefetch fill, which has no target to forward, lands in the full even
  // set 28 of bank 0 while bank 0 takes a demand request every cycle, so its
  // read of the victim's tag finds no free issue cycle until its bank asks
  // for a gap. The specification bounds the install at 47 cycles after beat
  // 1 reaches the bank, two cycles after L2 hands it over. A load of the line
  // accepted after that, in the same stream, must hit.
  task automatic prefetch_under_stream();
    localparam int INSTALL_BOUND = 49;
    bit [41:0]   lines [$];
    bit [41:0]   prefetched;
    int unsigned serial;
    int unsigned checked;
    int          hits;
    int          waited;
    int          check_step;
    longint      since;
    longint      start;
    longint      beat1;

    for (int t = 0; t < 4; t++) begin
      lines.push_back(line_at(30'h0_5300 + t, 28, 0));
    end
    for (int k = 1; k < 4; k++) begin
      lines.push_back(page_line(30'h0_5400, 3, 8 * k));
    end
    warm_lines(lines);
    l2.latency_min = 60;
    l2.latency_max = 60;
    write_register(REG_PF_CTRL, pf_fixed(1, 1'b0));
    prefetched = page_line(30'h0_5400, 3, 32);
    since = edge_number;
    start = edge_number + 4;
    for (int k = 1; k < 4; k++) begin
      serial = load(0, page_line(30'h0_5400, 3, 8 * k), 1'b0, start + k);
    end
    wait_answer(serial);
    for (waited = 0; waited < 100 && l2.reads_of(prefetched, since) == 0; waited++) begin
      @(sampled);
    end
    write_register(REG_PF_CTRL, PF_OFF);

    checked = scoreboard.fixed_checked;
    hits = 0;
    check_step = -1;
    beat1 = -1;
    start = edge_number + 2;
    for (int step = 0; step < 400 && (check_step < 0 || step < check_step + 20); step++) begin
      while (lsu.pending() > 4) begin
        @(sampled);
      end
      beat1 = l2.last_fill(prefetched, since, NEVER);
      if (check_step < 0 && beat1 >= 0 && start + step >= beat1 + INSTALL_BOUND) begin
        check_step = step;
        void'(load(0, random_word(prefetched), 1'b1, start + step));
      end else begin
        void'(load(0, resident_in_bank(30'h0_5000, 0, 0), 1'b1, start + step));
      end
      hits++;
    end
    wait_quiet();
    expect_all_fixed(checked, hits, "a prefetch fill under a one-bank stream");
    if (l2.reads_of(prefetched, since) != 1 || check_step < 0 || beat1 < start + 10) begin
      fail($sformatf("prefetch of %h: %0d line reads, beat 1 at edge %0d, hit stream from edge %0d", prefetched,
                     l2.reads_of(prefetched, since), beat1, start));
    end
    l2.latency_min = 14;
    l2.latency_max = 40;
  endtask

  // four ports hitting banks 0 to 3 every cycle, one of them sending a miss
  // to banks 4 to 7 now and then
  task automatic hits_low_banks(int length, int miss_every, int miss_tag, ref int hits);
    longint start;
    bit [41:0] line;
    int misses;
    start = edge_number + 4;
    misses = 0;
    for (int step = 0; step < length; step++) begin
      while (lsu.pending() > 64) begin
        @(sampled);
      end
      for (int p = 0; p < 4; p++) begin
        if (miss_every != 0 && step % miss_every == 0 && p == step / miss_every % 4) begin
          line = line_at(miss_tag + misses / 32, 8 + misses % 8, 4 + misses / 8 % 4);
          void'(load(p, {line[41:3], 3'($urandom)}, 1'b0, start + step));
          misses++;
        end else begin
          void'(load(p, resident_in_bank(30'h0_6000, 0, (p + step) % 4), 1'b1, start + step));
          hits++;
        end
      end
    end
  endtask

  // The bursts have left the ports, so the hits behind them queue behind
  // nothing, and their line reads are out, so the bench knows them as misses.
  task automatic ports_drained();
    while (lsu.pending() != 0 || lsu.waiting[0].size() + lsu.waiting[1].size() + lsu.waiting[2].size()
           + lsu.waiting[3].size() != 0) begin
      @(sampled);
    end
    cycles(60);
  endtask

  // four lines in flight in one bank, each with a load from every port
  task automatic forward_burst(int bank, int tag, int first_set);
    bit [41:0] line;
    for (int k = 0; k < 4; k++) begin
      line = line_at(tag + k, first_set + k, bank);
      for (int p = 0; p < 4; p++) begin
        void'(load(p, {line[41:3], 2'(p), 1'(k % 2)}));
      end
    end
  endtask

  task automatic test_forward_bound();
    bit [41:0]   lines [$];
    bit [41:0]   line;
    int          hits;
    int unsigned checked;
    int unsigned forwards;
    int          gaps;
    longint      start;

    write_register(REG_PF_CTRL, PF_OFF);
    resident_pages(30'h0_6000, 0, lines);
    warm_lines(lines);

    // misses in idle banks under a full-rate hit stream
    l2.latency_min = 20;
    l2.latency_max = 40;
    checked = scoreboard.fixed_checked;
    hits = 0;
    hits_low_banks(800, 16, 30'h0_6100, hits);
    wait_quiet();
    expect_all_fixed(checked, hits, "hits beside forwards of other banks");

    // The bench takes a miss entry as busy for ENTRY_HOLD cycles after its
    // fill, so the bursts start once that has passed: no burst load can
    // then wait for an entry, and the turns of the requests behind the
    // bursts stay known.
    cycles(ENTRY_HOLD);

    // eight lanes backed up: 128 forwards from every bank, then the hit stream
    l2.latency_min = 40;
    l2.latency_max = 90;
    l2.reorder = 1'b1;
    for (int b = 0; b < 8; b++) begin
      forward_burst(b, 30'h0_6200 + 4 * b, 16);
    end
    ports_drained();
    checked = scoreboard.fixed_checked;
    hits = 0;
    gaps = 0;
    fork
      hits_low_banks(700, 0, 0, hits);
      for (int i = 0; i < 900; i++) begin
        cycles(1);
        if (lsu_req_ready == 4'h0) begin
          gaps++;
        end
      end
    join
    wait_quiet();
    expect_all_fixed(checked, hits, "hits to banks whose forwards wait");
    if (gaps == 0) begin
      fail("no gap was made for the eight-lane backlog");
    end
    $display("eight-lane backlog: %0d cycles with lsu_req_ready low on all ports", gaps);

    // one port hitting bank 2 every cycle while bank 2 has forwards to send
    l2.reorder = 1'b0;
    l2.latency_min = 20;
    l2.latency_max = 30;
    forward_burst(2, 30'h0_6300, 24);
    ports_drained();
    checked = scoreboard.fixed_checked;
    start = edge_number + 20;
    for (int step = 0; step < 500; step++) begin
      while (lsu.pending() > 64) begin
        @(sampled);
      end
      void'(load(0, resident_in_bank(30'h0_6000, 0, 2), 1'b1, start + step));
    end
    wait_quiet();
    expect_all_fixed(checked, 500, "one port hitting a bank with forwards");

    // Each bank in turn has one forward to send while it takes a hit every
    // cycle and three other banks take the other three, so the forward
    // leaves only through a gap that its own bank asks for.
    cycles(ENTRY_HOLD);
    forwards = scoreboard.forwards_checked;
    for (int b = 0; b < 8; b++) begin
      line = line_at(30'h0_6400 + b, 48, b);
      void'(load(b % 4, {line[41:3], 3'($urandom)}));
      start = edge_number + 2;
      for (int step = 0; step < 240; step++) begin
        int other;
        while (lsu.pending() > 64) begin
          @(sampled);
        end
        other = 0;
        for (int p = 0; p < 4; p++) begin
          if (p == b % 4) begin
            void'(load(p, resident_in_bank(30'h0_6000, 0, b), 1'b1, start + step));
          end else begin
            void'(load(p, resident_in_bank(30'h0_6000, 0, (b + 1 + (other + step) % 3) % 8), 1'b1, start + step));
            other++;
          end
        end
      end
      wait_quiet();
    end
    if (scoreboard.forwards_checked - forwards != 8) begin
      fail($sformatf("%0d of 8 forwards under a full hit stream were checked against the bound",
                     scoreboard.forwards_checked - forwards));
    end
  endtask
