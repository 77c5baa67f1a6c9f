  // four pages of one set group fill all four ways of eight sets in every bank
  function automatic void resident_pages(int first_tag, int set_group, ref bit [41:0] lines [$]);
    lines.delete();
    for (int page = 0; page < 4; page++) begin
      for (int index = 0; index < 64; index++) begin
        lines.push_back(group_line(first_tag + page, set_group, index));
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
    int          latency_max;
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
    $display("FIGURE workload_end_ns %0d", int'($realtime / 1ns));

    in_window = 0;
    latency_max = 0;
    foreach (serials[i]) begin
      if (answer_edge(serials[i]) >= start + 8 && answer_edge(serials[i]) < start + 8 + length) begin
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

  task automatic test_fill_under_hits();
    fail("fill_under_hits is not written");
  endtask

  task automatic test_forward_bound();
    fail("forward_bound is not written");
  endtask
