  function automatic bit [41:0] line_at(int tag, int set, int bank);
    return word_address(tag, set, bank, 0, 0);
  endfunction

  function automatic void expect_reads(bit [41:0] line, longint since, int count, string what);
    if (l2.reads_of(line, since) != count) begin
      fail($sformatf("%s: %0d line reads of %h, expected %0d", what, l2.reads_of(line, since), line, count));
    end
  endfunction

  // loads from all four ports merge into one miss; a fifth waits for the fill
  task automatic merge_case(bit [41:0] line);
    longint      since;
    longint      fill;
    int unsigned serials [5];
    since = edge_number;
    for (int p = 0; p < 4; p++) begin
      serials[p] = load(p, {line[41:3], 2'(p), 1'(p % 2)});
    end
    serials[4] = load(0, {line[41:3], 3'd5});
    wait_quiet();
    expect_reads(line, since, 1, "four merged loads and a fifth");
    fill = l2.last_fill(line, since, NEVER);
    for (int i = 0; i < 5; i++) begin
      if (answer_edge(serials[i]) <= fill) begin
        fail($sformatf("load %0d to missing line %h answered at edge %0d, before its fill ended at %0d", i, line,
                       answer_edge(serials[i]), fill));
      end
    end
  endtask

  task automatic test_misses_fills();
    bit [41:0]   lines [$];
    longint      since;
    int          first_read;
    int          inversions;
    int          low_before;
    longint      fill_edge [$];

    write_register(REG_PF_CTRL, PF_OFF);

    // one miss in every bank
    since = edge_number;
    for (int b = 0; b < 8; b++) begin
      lines.push_back(line_at(30'h0_2000 + b, 5, b));
      void'(load(b % 4, {lines[b][41:3], 2'(b % 4), 1'(b % 2)}));
    end
    wait_quiet();
    foreach (lines[i]) begin
      expect_reads(lines[i], since, 1, "single miss");
    end

    // the filled lines hit
    foreach (lines[i]) begin
      void'(load(i % 4, {lines[i][41:3], 3'($urandom)}, 1'b1));
    end
    wait_quiet();
    foreach (lines[i]) begin
      expect_reads(lines[i], since, 1, "hit after the fill");
    end

    // merged loads, with a round trip long enough for all five to meet the miss
    l2.latency_min = 60;
    l2.latency_max = 60;
    merge_case(line_at(30'h0_2100, 9, 0));
    merge_case(line_at(30'h0_2101, 17, 3));
    merge_case(line_at(30'h0_2102, 40, 6));

    // fills out of order, all 32 miss entries busy
    l2.latency_min = 10;
    l2.latency_max = 90;
    l2.reorder = 1'b1;
    first_read = l2.read_log.size();
    lines.delete();
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        lines.push_back(line_at(30'h0_2200 + k, 20 + k, b));
      end
    end
    lines.shuffle();
    foreach (lines[i]) begin
      void'(load(i % 4, {lines[i][41:3], 3'($urandom)}));
    end
    wait_quiet();
    inversions = 0;
    for (int i = first_read; i < l2.read_log.size(); i++) begin
      fill_edge.push_back(l2.last_fill(l2.read_log[i].line, l2.read_log[i].clock_edge, NEVER));
    end
    for (int i = 1; i < fill_edge.size(); i++) begin
      if (fill_edge[i] < fill_edge[i - 1]) begin
        inversions++;
      end
    end
    if (l2.read_log.size() - first_read != 32 || inversions == 0) begin
      fail($sformatf("out-of-order phase: %0d line reads, %0d fills out of order", l2.read_log.size() - first_read,
                     inversions));
    end

    // back-to-back fills into two banks, with idle cycles between beats
    l2.reorder = 1'b0;
    l2.latency_min = 2;
    l2.latency_max = 4;
    l2.beat_gap_percent = 50;
    low_before = l2.fill_ready_low_cycles;
    lines.delete();
    for (int k = 0; k < 8; k++) begin
      lines.push_back(line_at(30'h0_2300 + k, 30 + k, 0));
      lines.push_back(line_at(30'h0_2300 + k, 30 + k, 5));
    end
    foreach (lines[i]) begin
      void'(load(i % 4, {lines[i][41:3], 3'($urandom)}));
    end
    wait_quiet();
    if (l2.fill_ready_low_cycles == low_before) begin
      fail("back-to-back fills never met a low l2_fill_ready");
    end

    // the miss channel held off most cycles
    l2.beat_gap_percent = 0;
    l2.miss_ready_percent = 25;
    l2.latency_min = 8;
    l2.latency_max = 30;
    since = edge_number;
    lines.delete();
    for (int k = 0; k < 24; k++) begin
      lines.push_back(line_at(30'h0_2400 + k, 48 + k % 8, k % 8));
    end
    foreach (lines[i]) begin
      void'(load($urandom_range(3, 0), {lines[i][41:3], 3'($urandom)}));
    end
    wait_quiet();
    foreach (lines[i]) begin
      expect_reads(lines[i], since, 1, "miss under L2 back-pressure");
    end
    l2.miss_ready_percent = 100;

    merge_beside_fill(4);
    l2.latency_min = 8;
    l2.latency_max = 30;
    victim_loads(1);
    victim_loads(2);
    victim_loads(7);

    replacement_sweep();
  endtask

  // Three misses of one bank take miss entries 0 to 2, and the fill of
  // entry 0 comes long before the others. A load of entry 2's line after
  // beat 0 of that fill merges, so the hits behind it in its bank keep the
  // fixed latency.
  task automatic merge_beside_fill(int bank);
    bit [41:0]   resident [$];
    bit [41:0]   lines [$];
    int          entry [3];
    int          waited;
    int unsigned checked;
    longint      since;
    longint      start;

    for (int k = 0; k < 4; k++) begin
      resident.push_back(line_at(30'h0_2600 + k, 1, bank));
    end
    warm_lines(resident);
    for (int k = 0; k < 3; k++) begin
      lines.push_back(line_at(30'h0_2700 + k, 2 + k, bank));
    end
    since = edge_number;
    l2.latency_min = 20;
    l2.latency_max = 20;
    void'(load(0, lines[0]));
    for (waited = 0; waited < 100 && l2.reads_of(lines[0], since) == 0; waited++) begin
      @(sampled);
    end
    l2.latency_min = 200;
    l2.latency_max = 200;
    void'(load(1, lines[1]));
    void'(load(2, lines[2]));
    for (waited = 0; waited < 100 && !(l2.beat0_edge.exists(lines[0]) && l2.beat0_edge[lines[0]] >= since); waited++) begin
      @(sampled);
    end

    // the identifiers at L2 name the miss entries
    for (int k = 0; k < 3; k++) begin
      entry[k] = -1;
      for (int i = l2.read_log.size() - 1; i >= 0 && l2.read_log[i].clock_edge >= since; i--) begin
        if (l2.read_log[i].line == lines[k]) begin
          entry[k] = int'(l2.read_log[i].id[1:0]);
        end
      end
    end
    if (entry[0] != 0 || entry[1] != 1 || entry[2] != 2 || l2.reads_of(lines[0], since) != 1
        || l2.last_fill(lines[2], since, NEVER) >= 0) begin
      fail($sformatf("merge beside a fill: entries %0d %0d %0d before beat 0 of entry 0's fill", entry[0], entry[1],
                     entry[2]));
    end

    void'(load(0, lines[2] + 42'd3));
    checked = scoreboard.fixed_checked;
    start = edge_number + 4;
    for (int step = 0; step < 24; step++) begin
      void'(load(3, random_word(resident[step % 4]), 1'b1, start + 3 * step));
    end
    wait_quiet();
    expect_all_fixed(checked, 24, "hits behind a load merged into entry 2 while entry 0 fills");
    expect_reads(lines[2], since, 1, "a load merged into entry 2 while entry 0 fills");
  endtask

  // The four lines of a full set are loaded in turn, one a cycle, while the
  // fill of a fifth line in that set is written. Whichever of them is the
  // victim, its loads while the chunks are written must return its own
  // data. Beat 1 of the fill is held until the loads are queued.
  task automatic victim_loads(int bank);
    bit [41:0]   lines [$];
    bit [41:0]   fresh;
    int unsigned serial;
    int unsigned first;
    int unsigned last;
    int          waited;
    longint      since;
    longint      start;
    longint      beat1;

    for (int t = 0; t < 4; t++) begin
      lines.push_back(line_at(30'h0_2800 + t, 19, bank));
      serial = load(t, lines[t]);
      wait_answer(serial);
    end
    wait_quiet();
    fresh = line_at(30'h0_2804, 19, bank);
    l2.hold_beat1[fresh] = 1'b1;
    since = edge_number;
    void'(load(1, fresh));
    for (waited = 0; waited < 100 && !(l2.beat0_edge.exists(fresh) && l2.beat0_edge[fresh] >= since); waited++) begin
      @(sampled);
    end
    start = edge_number + 2;
    for (int k = 0; k < 20; k++) begin
      serial = load(0, lines[k % 4] + 42'(k / 4 % 2), 1'b0, start + k);
      if (k == 0) begin
        first = serial;
      end
      last = serial;
    end
    cycles(6);
    l2.hold_beat1.delete(fresh);
    wait_quiet();
    beat1 = l2.last_fill(fresh, since, NEVER);
    if (beat1 < 0 || !done(first) || !done(last) || scoreboard.taken[first] > beat1 - 2
        || scoreboard.taken[last] < beat1 + 8) begin
      fail($sformatf("victim loads in bank %0d do not span beat 1 of the fill at edge %0d", bank, beat1));
    end
  endtask

  // set s of bank s mod 8, so that every set number is filled once
  function automatic bit [41:0] sweep_line(int tag, int set);
    return line_at(30'h0_2500 + tag, set, set % 8);
  endfunction

  task automatic sweep_loads(int tag);
    for (int set = 0; set < 64; set++) begin
      void'(load(set % 4, sweep_line(tag, set) + 42'($urandom_range(7, 0))));
    end
    wait_quiet();
  endtask

  // Every set is filled. In four rounds the last two lines accessed in a set
  // (a line loaded again and a fresh line, then two fresh lines) must
  // survive the next miss there, which holds for any pseudo-LRU tree.
  task automatic replacement_sweep();
    longint since;
    int     reads [64];
    int     tag;
    for (int way = 0; way < 4; way++) begin
      sweep_loads(way);
    end
    for (int round = 0; round < 4; round++) begin
      tag = 4 + 5 * round;
      since = edge_number;
      sweep_loads(round);
      for (int set = 0; set < 64; set++) begin
        reads[set] = l2.reads_of(sweep_line(round, set), since);
      end
      sweep_loads(tag);
      sweep_loads(tag + 1);
      sweep_loads(round);
      sweep_loads(tag);
      for (int set = 0; set < 64; set++) begin
        expect_reads(sweep_line(round, set), since, reads[set], "a line loaded again, then two misses in its set");
        expect_reads(sweep_line(tag, set), since, 1, "a fresh line, then a miss in its set");
      end
      since = edge_number;
      sweep_loads(tag + 2);
      sweep_loads(tag + 3);
      sweep_loads(tag + 4);
      sweep_loads(tag + 2);
      sweep_loads(tag + 3);
      for (int set = 0; set < 64; set++) begin
        expect_reads(sweep_line(tag + 2, set), since, 1, "two fresh lines, then a miss in their set");
        expect_reads(sweep_line(tag + 3, set), since, 1, "two fresh lines, then a miss in their set");
      end
    end
  endtask
