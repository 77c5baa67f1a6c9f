  // a word from a small pool, so that requests meet on lines and words
  function automatic bit [41:0] pool_word();
    int tag;
    int set;
    set = $urandom_range(5, 0) * 11;
    tag = (set == 0) ? $urandom_range(5, 0) : $urandom_range(2, 0);
    return word_address(30'h0_A000 + tag, set, $urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(1, 0));
  endfunction

  task automatic random_registers(int count);
    bit [31:0] value;
    bit [7:0]  numbers [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h10, 8'h11, 8'h12, 8'h20};
    for (int i = 0; i < count; i++) begin
      cycles($urandom_range(40, 5));
      if ($urandom_range(3, 0) == 0) begin
        write_register(REG_SENSOR_TRIM, $urandom);
      end else begin
        read_register(numbers[$urandom_range(numbers.size() - 1, 0)], value);
      end
    end
  endtask

  task automatic test_random();
    bit [41:0] word;
    longint    start;

    l2.latency_min = 8;
    l2.latency_max = 80;
    l2.reorder = 1'b1;
    l2.miss_ready_percent = 70;
    l2.beat_gap_percent = 30;
    l2.fill_idle_percent = 20;
    lsu.idle_percent = 10;
    regs.idle_percent = 30;
    write_register(REG_PF_CTRL, {26'd0, 1'b1, 3'd3, 1'b0, 1'b1});
    fork
      random_registers(30);
      droop_changes(10);
    join_none
    start = edge_number + 4;
    for (int i = 0; i < 3200; i++) begin
      while (lsu.pending() > 32) begin
        @(sampled);
      end
      word = pool_word();
      if ($urandom_range(3, 0) == 0) begin
        void'(store($urandom_range(3, 0), word, 8'($urandom), {$urandom, $urandom}, 1'b0, start + i / 3));
      end else begin
        void'(load($urandom_range(3, 0), word, 1'b0, start + i / 3));
      end
    end
    wait_quiet();
    lsu.idle_percent = 0;
    regs.idle_percent = 0;
    l2.miss_ready_percent = 100;
    l2.fill_idle_percent = 0;
    l2.beat_gap_percent = 0;
  endtask
