  // PF_CTRL with the throttle off
  function automatic bit [31:0] pf_fixed(int degree, bit insert_lru);
    return {26'd0, insert_lru, 3'(degree), 1'b0, 1'b1};
  endfunction

  // loads of one page, each alone in its cycle so that the prefetcher trains on it
  task automatic train(int tag, int set_group, int indices [$]);
    int unsigned serial;
    foreach (indices[i]) begin
      serial = issue(i % 4, 1'b0, page_line(tag, set_group, indices[i]), 8'h00, 64'd0, 1'b0, 0, 1'b1);
      wait_answer(serial);
      cycles(2);
    end
  endtask

  // line reads since a point that no demand load asked for
  function automatic void prefetch_reads(int first_read, bit [41:0] demanded [$], ref bit [41:0] found [$]);
    bit asked;
    found.delete();
    for (int i = first_read; i < l2.read_log.size(); i++) begin
      asked = 1'b0;
      foreach (demanded[k]) begin
        if (line_of(demanded[k]) == l2.read_log[i].line) begin
          asked = 1'b1;
        end
      end
      if (!asked) begin
        found.push_back(l2.read_log[i].line);
      end
    end
  endfunction

  // a stride through one page with a fixed degree prefetches exactly the
  // lines that follow the trigger inside the page
  task automatic stride_case(int degree, int tag, int set_group, int indices [$], int expected [$], string what);
    bit [41:0] demanded [$];
    bit [41:0] found [$];
    bit [41:0] wanted [$];
    int        first_read;
    write_register(REG_PF_CTRL, pf_fixed(degree, 1'b0));
    first_read = l2.read_log.size();
    foreach (indices[i]) begin
      demanded.push_back(page_line(tag, set_group, indices[i]));
    end
    train(tag, set_group, indices);
    wait_quiet();
    prefetch_reads(first_read, demanded, found);
    foreach (expected[i]) begin
      wanted.push_back(page_line(tag, set_group, expected[i]));
    end
    found.sort();
    wanted.sort();
    if (found != wanted) begin
      fail($sformatf("%s: %0d prefetches, expected %0d (lines %p, expected %p)", what, found.size(), wanted.size(),
                     found, wanted));
    end
  endtask

  // insertion: three demand lines and one prefetched line fill a set, and the
  // next demand miss in that set evicts the prefetched line only at LRU
  task automatic insertion_case(bit insert_lru, int tag, int bank);
    bit [41:0]   prefetched;
    longint      since;
    int          set;
    int unsigned serial;
    set = 8 * 5 + 3;
    write_register(REG_PF_CTRL, PF_OFF);
    for (int t = 0; t < 3; t++) begin
      serial = load(t, line_at(tag + t, set, bank));
      wait_answer(serial);
    end
    wait_quiet();
    write_register(REG_PF_CTRL, pf_fixed(1, insert_lru));
    train(tag + 8, 5, '{bank, bank + 8, bank + 16});
    wait_quiet();
    cycles(50);
    write_register(REG_PF_CTRL, PF_OFF);
    prefetched = page_line(tag + 8, 5, bank + 24);
    if (l2.reads_of(prefetched, 0) != 1) begin
      fail($sformatf("insertion case: %h was not prefetched", prefetched));
      return;
    end
    void'(load(3, line_at(tag + 3, set, bank)));
    wait_quiet();
    since = edge_number;
    void'(load(0, prefetched));
    wait_quiet();
    if (insert_lru && l2.reads_of(prefetched, since) != 1) begin
      fail("a prefetched line inserted at LRU was kept by the next demand miss in its set");
    end
    if (!insert_lru && l2.reads_of(prefetched, since) != 0) begin
      fail("a prefetched line inserted at MRU was evicted by the next demand miss in its set");
    end
  endtask

  // The most prefetch reads of one bank outstanding at once, and the longest
  // wait from a demand miss to its line read.
  function automatic void miss_entries(int first_read, longint since, int unsigned serials [$],
                                       bit [41:0] demanded [$], ref int most, ref int longest);
    int     busy [8];
    bit     asked [int];
    longint fill;
    most = 0;
    longest = 0;
    for (int i = first_read; i < l2.read_log.size(); i++) begin
      foreach (demanded[k]) begin
        if (line_of(demanded[k]) == l2.read_log[i].line) begin
          asked[i] = 1'b1;
          if (int'(l2.read_log[i].clock_edge - scoreboard.taken[serials[k]]) > longest) begin
            longest = int'(l2.read_log[i].clock_edge - scoreboard.taken[serials[k]]);
          end
        end
      end
    end
    for (longint e = since; e < edge_number; e++) begin
      for (int b = 0; b < 8; b++) begin
        busy[b] = 0;
      end
      for (int i = first_read; i < l2.read_log.size(); i++) begin
        fill = l2.last_fill(l2.read_log[i].line, l2.read_log[i].clock_edge, NEVER);
        if (!asked.exists(i) && l2.read_log[i].clock_edge <= e && (fill < 0 || fill > e)) begin
          busy[bank_of(l2.read_log[i].line)]++;
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (busy[b] > most) begin
          most = busy[b];
        end
      end
    end
  endfunction

  // A prefetch fill evicts one of four demand lines in an even set, and the
  // four are loaded again. With second_eviction a fresh demand line is
  // loaded first, so that the other entry of the shadow row is written
  // before the first victim misses. Counts the prefetched line as kept
  // when a load of it needs no line read.
  task automatic polluting_round(int tag, int bank, int set, bit second_eviction, ref int kept_lines);
    bit [41:0]   victims [$];
    bit [41:0]   line;
    longint      since;
    int unsigned serial;
    shadow_setup(tag, bank, set, victims);
    if (second_eviction) begin
      serial = load(1, line_at(tag + 8, set, bank));
      wait_answer(serial);
    end
    foreach (victims[i]) begin
      serial = load(0, victims[i]);
      wait_answer(serial);
    end
    line = page_line(tag + 16, set / 8, 8 * (set % 8) + bank);
    since = edge_number;
    serial = load(0, line);
    wait_answer(serial);
    wait_quiet();
    if (l2.reads_of(line, since) == 0) begin
      kept_lines++;
    end
  endtask

  // Two polluting prefetches in an even set whose shadow row has seen no
  // eviction yet, so that both victims are written into entry 0. Their
  // partial tags are complements of each other, so every bit of the entry
  // must be written for both misses to count. With ways 0 to 3 filled in
  // order, the first prefetch replaces the first line, and once that line
  // is back the second prefetch replaces the second.
  task automatic pollution_twice(int tag, int bank, int set, ref int kept_lines);
    bit [41:0]   victims [$];
    bit [41:0]   prefetched [$];
    bit [41:0]   line;
    longint      since;
    int unsigned serial;
    victims.push_back(line_at(tag, set, bank));
    victims.push_back(line_at(tag ^ 30'h3F_FFFF, set, bank));
    victims.push_back(line_at(tag + 2, set, bank));
    victims.push_back(line_at(tag + 3, set, bank));
    foreach (victims[t]) begin
      serial = load(t, victims[t]);
      wait_answer(serial);
    end
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      write_register(REG_PF_CTRL, 32'h0000_0009);
      for (int k = 0; k < 3; k++) begin
        serial = load(0, page_line(tag + 16 + round, set / 8, 8 * (set % 8 - 4 + k) + bank));
        wait_answer(serial);
      end
      wait_quiet();
      write_register(REG_PF_CTRL, PF_OFF);
      line = page_line(tag + 16 + round, set / 8, 8 * (set % 8) + bank);
      if (l2.reads_of(line, 0) != 1) begin
        fail($sformatf("the stride in bank %0d did not prefetch %h into set %0d", bank, line, set));
      end
      prefetched.push_back(line);
      since = edge_number;
      serial = load(0, victims[round]);
      wait_answer(serial);
      wait_quiet();
      expect_reads(victims[round], since, 1, "the victim of a polluting prefetch");
    end
    foreach (prefetched[i]) begin
      since = edge_number;
      serial = load(0, prefetched[i]);
      wait_answer(serial);
      wait_quiet();
      if (l2.reads_of(prefetched[i], since) == 0) begin
        kept_lines++;
      end
    end
  endtask

  // A prefetch fill evicts one of four demand lines in an even set while
  // the four are loaded in turn, one a cycle, so that the victim misses
  // while the fill is still installing over it. Its eviction counts once.
  // Beat 1 of the prefetch fill is held until the loads are queued.
  task automatic pollution_during_fill(int tag, int bank, int set, ref int kept_lines);
    bit [41:0]   victims [$];
    bit [41:0]   line;
    longint      since;
    longint      start;
    int unsigned serial;
    int          waited;
    for (int t = 0; t < 4; t++) begin
      victims.push_back(line_at(tag + t + (t << 23), set, bank));
      serial = load(t, victims[t]);
      wait_answer(serial);
    end
    wait_quiet();
    line = page_line(tag + 16, set / 8, 8 * (set % 8) + bank);
    l2.hold_beat1[line] = 1'b1;
    write_register(REG_PF_CTRL, 32'h0000_0009);
    for (int k = 0; k < 3; k++) begin
      serial = load(0, page_line(tag + 16, set / 8, 8 * (set % 8 - 4 + k) + bank));
      wait_answer(serial);
    end
    write_register(REG_PF_CTRL, PF_OFF);
    for (waited = 0; waited < 400 && !l2.beat0_edge.exists(line); waited++) begin
      @(sampled);
    end
    start = edge_number + 2;
    for (int k = 0; k < 24; k++) begin
      void'(load(0, victims[k % 4] + 42'(k / 4 % 2), 1'b0, start + k));
    end
    cycles(6);
    l2.hold_beat1.delete(line);
    wait_quiet();
    if (l2.reads_of(line, 0) != 1 || l2.last_fill(line, start, NEVER) < 0) begin
      fail($sformatf("the prefetch of %h into set %0d did not land among the loads", line, set));
    end
    since = edge_number;
    serial = load(0, line);
    wait_answer(serial);
    wait_quiet();
    if (l2.reads_of(line, since) == 0) begin
      kept_lines++;
    end
  endtask

  // Two demand lines fill ways 0 and 1 of a set, and a negative stride of
  // eight lines from three sets higher in its page prefetches into way 2.
  // The prefetched line is then hit twice, which is one use. The set
  // number modulo 8 must be 4 or less.
  task automatic way_two_prefetch(int tag, int bank, int set);
    bit [41:0]   line;
    int unsigned serial;
    write_register(REG_PF_CTRL, PF_OFF);
    for (int t = 0; t < 2; t++) begin
      serial = load(t, line_at(tag + t, set, bank));
      wait_answer(serial);
    end
    wait_quiet();
    write_register(REG_PF_CTRL, pf_fixed(1, 1'b0));
    train(tag + 16, set / 8, '{8 * (set % 8 + 3) + bank, 8 * (set % 8 + 2) + bank, 8 * (set % 8 + 1) + bank});
    wait_quiet();
    write_register(REG_PF_CTRL, PF_OFF);
    line = page_line(tag + 16, set / 8, 8 * (set % 8) + bank);
    if (l2.reads_of(line, 0) != 1) begin
      fail($sformatf("the negative stride did not prefetch %h into set %0d of bank %0d", line, set, bank));
    end
    for (int i = 0; i < 2; i++) begin
      serial = load(i, random_word(line));
      wait_answer(serial);
      cycles(5);
    end
  endtask

  // one interval with exactly known events, between two checked interval ends
  task automatic exact_interval_start(bit [41:0] filler [$], string what);
    finish_interval(filler);
    check_throttle(what);
  endtask

  task automatic test_prefetch_throttle();
    bit [41:0]   filler [$];
    bit [41:0]   victims [$];
    bit [41:0]   lines [$];
    bit [41:0]   line;
    bit [41:0]   word;
    bit [63:0]   old_value;
    int unsigned serials [$];
    int unsigned serial;
    int unsigned merged;
    longint      since;
    longint      start;
    int          first_read;
    int          most;
    int          longest;
    int          kept_lines;
    int          way_two_banks [5] = '{2, 3, 4, 5, 7};

    write_register(REG_PF_CTRL, PF_OFF);
    resident_pages(30'h0_9000, 0, filler);
    warm_lines(filler);
    write_register(REG_PF_INTERVAL, 32'd1024);
    ref_model.expect_events(0, 0, 0);
    finish_interval(filler);
    check_throttle("first interval, no prefetches");

    // degree and stride with the throttle off
    stride_case(0, 30'h0_9100, 2, '{0, 1, 2}, '{}, "degree 0");
    stride_case(1, 30'h0_9101, 3, '{0, 1, 2}, '{3}, "degree 1");
    stride_case(2, 30'h0_9102, 4, '{0, 1, 2}, '{3, 4}, "degree 2");
    stride_case(3, 30'h0_9103, 2, '{40, 37, 34}, '{31, 28, 25}, "degree 3, negative stride");
    stride_case(4, 30'h0_9104, 3, '{8, 9, 10}, '{11, 12, 13, 14}, "degree 4");
    stride_case(7, 30'h0_9105, 4, '{56, 58, 60}, '{62}, "degree field 7 at the end of a page");
    lines.delete();
    for (int i = 3; i < 7; i++) begin
      lines.push_back(page_line(30'h0_9106, 2, i));
    end
    write_register(REG_PF_CTRL, PF_OFF);
    warm_lines(lines);
    stride_case(4, 30'h0_9106, 2, '{0, 1, 2}, '{}, "lines already present");

    // insertion position of a prefetch fill
    insertion_case(1'b0, 30'h0_9110, 1);
    insertion_case(1'b1, 30'h0_9120, 6);

    // used: two prefetched lines referenced
    write_register(REG_PF_CTRL, pf_fixed(2, 1'b0));
    exact_interval_start(filler, "before the used interval");
    ref_model.expect_events(2, 0, 0);
    train(30'h0_9200, 6, '{0, 1, 2});
    wait_quiet();
    train(30'h0_9200, 6, '{3, 4});
    wait_quiet();
    finish_interval(filler);
    check_throttle("two prefetched lines used");

    // the two used lines, in set 48 of banks 3 and 4, are evicted with no event
    ref_model.expect_events(0, 0, 0);
    for (int t = 0; t < 16; t++) begin
      serial = load(t % 4, line_at(30'h0_9250 + t / 2, 48, 3 + t % 2));
      wait_answer(serial);
    end
    finish_interval(filler);
    check_throttle("two used prefetched lines evicted");

    // pollution: in every bank a prefetch fill evicted a demand line that
    // misses again, so the count of eight sets bit 3
    finish_interval(filler);
    check_throttle("before the pollution interval");
    kept_lines = 0;
    for (int b = 0; b < 8; b++) begin
      shadow_setup(30'h0_9300 + 32 * b, b, 12, victims);
      write_register(REG_PF_CTRL, pf_fixed(2, 1'b0));
      foreach (victims[i]) begin
        serial = load(0, victims[i]);
        wait_answer(serial);
      end
      line = page_line(30'h0_9310 + 32 * b, 1, 32 + b);
      since = edge_number;
      serial = load(0, line);
      wait_answer(serial);
      wait_quiet();
      if (l2.reads_of(line, since) == 0) begin
        kept_lines++;
      end
    end
    $display("pollution interval: %0d of 8 prefetched lines kept", kept_lines);
    ref_model.expect_events(kept_lines, 8 - kept_lines, 8);
    finish_interval(filler);
    check_throttle("a polluting prefetch in every bank");

    // unused: the prefetched line in odd set 11 of bank 3 is evicted unreferenced
    line = page_line(30'h0_9310 + 32 * 3, 1, 27);
    if (l2.reads_of(line, 0) != 1) begin
      fail($sformatf("%h was not prefetched", line));
    end
    ref_model.expect_events(0, 1, 0);
    for (int t = 0; t < 8; t++) begin
      serial = load(t % 4, line_at(30'h0_9400 + t, 11, 3));
      wait_answer(serial);
    end
    finish_interval(filler);
    check_throttle("one prefetched line evicted unused");

    // pollution in shadow rows 15, 31 and 26, the last two after a demand
    // eviction has written the other entry of their row, twice in entry 0
    // of row 14, and in row 18 while the prefetch fill installs
    kept_lines = 0;
    polluting_round(30'h0_9800, 2, 30, 1'b0, kept_lines);
    polluting_round(30'h0_9840, 5, 62, 1'b1, kept_lines);
    polluting_round(30'h0_9880, 2, 52, 1'b1, kept_lines);
    pollution_twice(30'h0_9A00, 7, 28, kept_lines);
    pollution_during_fill(30'h0_9A40, 6, 36, kept_lines);
    ref_model.expect_events(kept_lines, 6 - kept_lines, 6);
    finish_interval(filler);
    check_throttle("polluting prefetches in sets 28, 30, 36, 52 and 62");

    // way 2: prefetched lines in set 41 of bank 0 and set 57 of bank 7 hit
    // twice are used once each, and demand lines in set 43 give no event
    // when hit once or evicted unreferenced; a load merged into a prefetch
    // whose read is out is that prefetch's one use
    ref_model.expect_events(3, 0, 0);
    way_two_prefetch(30'h0_9900, 0, 41);
    way_two_prefetch(30'h0_9960, 7, 57);
    foreach (way_two_banks[i]) begin
      for (int t = 0; t < 3; t++) begin
        serial = load(t, line_at(30'h0_9920 + t, 43, way_two_banks[i]));
        wait_answer(serial);
      end
    end
    wait_quiet();
    start = edge_number + 2;
    for (int i = 0; i < 3; i++) begin
      void'(load(0, random_word(line_at(30'h0_9922, 43, way_two_banks[i])), 1'b0, start + i));
    end
    wait_quiet();

    // with ways 0 to 3 filled in order, the fifth line replaces way 0 and
    // the sixth way 2
    for (int i = 3; i < 5; i++) begin
      for (int t = 3; t < 6; t++) begin
        serial = load(t % 4, line_at(30'h0_9920 + t, 43, way_two_banks[i]));
        wait_answer(serial);
      end
    end
    wait_quiet();

    lines.delete();
    for (int i = 0; i < 3; i++) begin
      lines.push_back(page_line(30'h0_9930, 4, i));
    end
    warm_lines(lines);
    l2.latency_min = 150;
    l2.latency_max = 150;
    write_register(REG_PF_CTRL, pf_fixed(1, 1'b0));
    since = edge_number;
    train(30'h0_9930, 4, '{0, 1, 2});
    write_register(REG_PF_CTRL, PF_OFF);
    line = page_line(30'h0_9930, 4, 3);
    for (int i = 0; i < 100 && l2.reads_of(line, since) == 0; i++) begin
      @(sampled);
    end
    if (l2.reads_of(line, since) != 1 || l2.last_fill(line, since, NEVER) >= 0) begin
      fail($sformatf("%h was not prefetched, or its fill came before the merge", line));
    end
    void'(load(0, random_word(line)));
    wait_quiet();
    expect_reads(line, since, 1, "a load merged into a prefetch");
    l2.latency_min = 12;
    l2.latency_max = 24;
    finish_interval(filler);
    check_throttle("way 2 of sets 41 and 43");

    // the throttle in force: degree falls to 0, rises from 0, rises with a zero
    // up threshold and stops at 4
    write_register(REG_PF_CTRL, PF_ON);
    write_register(REG_PF_POLLUTION_THRESHOLD, 32'd0);
    for (int i = 0; i < 4; i++) begin
      ref_model.expect_events(0, 0, 0);
      finish_interval(filler);
      check_throttle("pollution threshold 0");
    end
    write_register(REG_PF_POLLUTION_THRESHOLD, 32'd16);
    ref_model.expect_events(0, 0, 0);
    finish_interval(filler);
    check_throttle("rise from degree 0");
    write_register(REG_PF_UP_THRESHOLD, 32'd0);
    for (int i = 0; i < 4; i++) begin
      ref_model.expect_events(0, 0, 0);
      finish_interval(filler);
      check_throttle("up threshold 0");
    end
    write_register(REG_PF_UP_THRESHOLD, 32'd16);

    // degree 4 with a long L2 round trip: prefetches hold at most three miss
    // entries of a bank, and a demand miss still gets its line read at once
    write_register(REG_PF_CTRL, PF_OFF);
    lines.delete();
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 3; i++) begin
        lines.push_back(page_line(30'h0_9500 + k, 7, 8 * (k % 8) + i));
      end
    end
    warm_lines(lines);
    write_register(REG_PF_CTRL, pf_fixed(4, 1'b0));
    l2.latency_min = 200;
    l2.latency_max = 240;
    first_read = l2.read_log.size();
    since = edge_number;
    for (int k = 0; k < 16; k++) begin
      train(30'h0_9500 + k, 7, '{8 * (k % 8), 8 * (k % 8) + 1, 8 * (k % 8) + 2});
    end
    lines.delete();
    serials.delete();
    for (int b = 3; b < 7; b++) begin
      lines.push_back(line_at(30'h0_9600 + b, 60, b));
      serials.push_back(load(b % 4, lines[$]));
    end
    wait_quiet();
    miss_entries(first_read, since, serials, lines, most, longest);
    if (most != 3) begin
      fail($sformatf("degree 4 with a long round trip: at most %0d prefetch reads of one bank outstanding, expected 3",
                     most));
    end
    if (longest > 40) begin
      fail($sformatf("a demand miss waited %0d cycles for its line read behind prefetches", longest));
    end

    // A load merges into a prefetch whose read waits behind a store, and
    // stores to that line follow: the load returns the data from before them.
    l2.latency_min = 12;
    l2.latency_max = 20;
    write_register(REG_PF_CTRL, PF_OFF);
    lines.delete();
    for (int i = 0; i < 3; i++) begin
      lines.push_back(page_line(30'h0_9700, 5, 4 + 8 * i));
    end
    warm_lines(lines);
    write_register(REG_PF_CTRL, pf_fixed(1, 1'b0));
    l2.miss_block = 1'b1;
    void'(store(1, line_at(30'h0_9701, 44, 4), 8'hFF, 64'h5555_AAAA_5555_AAAA));
    train(30'h0_9700, 5, '{4, 12, 20});
    line = page_line(30'h0_9700, 5, 28);
    word = line + 42'd5;
    old_value = initial_word(word);
    merged = load(0, word);
    cycles(12);
    for (int i = 0; i < 3; i++) begin
      void'(store(0, word, 8'hFF, {$urandom, $urandom}));
      void'(store(2, word, 8'h0F, {$urandom, $urandom}));
    end
    serial = load(0, word);
    cycles(30);
    l2.miss_block = 1'b0;
    wait_quiet();
    expect_word(merged, word, old_value, "load merged into a queued prefetch, stores after it");
    expect_reads(line, 0, 2, "load merged into a queued prefetch, stores after it");

    // intervals of 1,024 accesses from each port alone
    write_register(REG_PF_CTRL, PF_OFF);
    interval_ports(filler);
    write_register(REG_PF_CTRL, PF_ON);
  endtask

  // Demand accesses from one port alone, so that each port's accepts must
  // count once each: on each port in turn, accesses up to one short of the
  // interval's end leave PF_INTERVALS where it was, and one more ends the
  // interval. Every eighth access is a store to a line that is not
  // resident, so stores count as well, and the access that ends the
  // interval is a store on ports 1 and 3.
  task automatic interval_from_port(int port, bit [41:0] filler [$], int tag);
    int        left;
    int        ends_at_start;
    bit [31:0] value;
    bit [41:0] word;
    left = ref_model.interval_length - ref_model.access_count;
    ends_at_start = ref_model.intervals;
    for (int i = 0; i < left; i++) begin
      while (lsu.pending() > 16) begin
        @(sampled);
      end
      if (i == left - 1) begin
        wait_quiet();
        cycles(10);
        if (ref_model.intervals != ends_at_start || ref_model.access_count != ref_model.interval_length - 1) begin
          fail($sformatf("port %0d alone: the bench reached %0d of %0d accesses in interval %0d", port,
                         ref_model.access_count, ref_model.interval_length, ref_model.intervals));
        end
        read_register(REG_PF_INTERVALS, value);
        if (value != 32'(ends_at_start)) begin
          fail($sformatf("port %0d alone: PF_INTERVALS is %0d one access before the interval's end, expected %0d",
                         port, value, ends_at_start));
        end
      end
      if (i % 8 == 7 || (i == left - 1 && port % 2 == 1)) begin
        word = word_address(tag + i / 512, (i / 8) % 64, $urandom_range(7, 0), $urandom_range(3, 0),
                            $urandom_range(1, 0));
        void'(store(port, word, 8'($urandom), {$urandom, $urandom}));
      end else begin
        void'(load(port, random_word(filler[$urandom_range(filler.size() - 1, 0)])));
      end
    end
    wait_quiet();
    cycles(10);
    if (ref_model.intervals != ends_at_start + 1) begin
      fail($sformatf("port %0d alone: the bench counted %0d interval ends, expected 1", port,
                     ref_model.intervals - ends_at_start));
    end
    read_register(REG_PF_INTERVALS, value);
    if (value != 32'(ends_at_start + 1)) begin
      fail($sformatf("port %0d alone: PF_INTERVALS is %0d after the interval's last access, expected %0d", port,
                     value, ends_at_start + 1));
    end
    check_throttle($sformatf("an interval ended by port %0d alone", port));
  endtask

  // port 3 ends the running interval from where it stands; each later
  // interval is a whole one from one port
  task automatic interval_ports(bit [41:0] filler [$]);
    int ports [4] = '{3, 2, 1, 0};
    foreach (ports[i]) begin
      interval_from_port(ports[i], filler, 30'h0_9B00 + 4 * i);
    end
  endtask
