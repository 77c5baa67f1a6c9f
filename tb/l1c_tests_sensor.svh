  function automatic void expect_register(bit [7:0] addr, bit [31:0] value, bit [31:0] expected, string what);
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    end
  endfunction

  // every register at its reset value, through the reference model
  task automatic read_all_registers();
    bit [31:0] value;
    bit [7:0]  numbers [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
                               8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h40, 8'h80, 8'hFF};
    foreach (numbers[i]) begin
      read_register(numbers[i], value);
    end
  endtask

  task automatic trim_burst(bit [7:0] values [$]);
    reg_op_t op;
    foreach (values[i]) begin
      op.write = 1'b1;
      op.addr = REG_SENSOR_TRIM;
      op.data = {24'($urandom), values[i]};
      op.serial = serial_count;
      serial_count++;
      regs.send(op);
    end
    trim_write_active = 1'b1;
    while (regs.busy()) begin
      @(sampled);
    end
    trim_write_active = 1'b0;
    regs.done.delete();
  endtask

  task automatic test_registers_sensor();
    bit [31:0] value;
    bit [7:0]  values [$];

    // reset values
    read_all_registers();

    // read and write, with unused bits set
    write_register(REG_PF_CTRL, 32'hFFFF_FFC1);
    read_register(REG_PF_CTRL, value);
    expect_register(REG_PF_CTRL, value, 32'h0000_0001, "PF_CTRL fields only");
    for (int degree = 0; degree < 8; degree++) begin
      write_register(REG_PF_CTRL, 32'h0000_0020 | (degree << 2));
      read_register(REG_PF_CTRL, value);
      read_register(REG_PF_STATUS, value);
    end
    write_register(REG_PF_INTERVAL, 32'd0);
    read_register(REG_PF_INTERVAL, value);
    expect_register(REG_PF_INTERVAL, value, 32'd1024, "PF_INTERVAL of 0");
    write_register(REG_PF_INTERVAL, 32'd1023);
    read_register(REG_PF_INTERVAL, value);
    write_register(REG_PF_INTERVAL, 32'd1025);
    read_register(REG_PF_INTERVAL, value);
    write_register(REG_PF_INTERVAL, 32'd16385);
    read_register(REG_PF_INTERVAL, value);
    expect_register(REG_PF_INTERVAL, value, 32'd16384, "PF_INTERVAL of 16385");
    write_register(REG_PF_INTERVAL, 32'hFFFF_FFFF);
    read_register(REG_PF_INTERVAL, value);
    write_register(REG_PF_INTERVAL, 32'd12345);
    read_register(REG_PF_INTERVAL, value);
    write_register(REG_PF_UP_THRESHOLD, 32'hABCD_5A5A);
    read_register(REG_PF_UP_THRESHOLD, value);
    write_register(REG_PF_POLLUTION_THRESHOLD, 32'h1234_A5A5);
    read_register(REG_PF_POLLUTION_THRESHOLD, value);
    write_register(REG_PF_UP_THRESHOLD, 32'd16);
    write_register(REG_PF_POLLUTION_THRESHOLD, 32'd16);
    write_register(REG_PF_INTERVAL, 32'd4096);
    write_register(REG_PF_CTRL, PF_ON);

    // read-only and unlisted registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_PF_STATUS, 32'hFFFF_FFFF);
    write_register(REG_PF_USED, 32'hFFFF_FFFF);
    write_register(REG_PF_INTERVALS, 32'hFFFF_FFFF);
    write_register(REG_SENSOR_TEMP, 32'hFFFF_FFFF);
    write_register(8'h0A, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'hFFFF_FFFF);
    read_all_registers();

    // SENSOR_TRIM: one write, then eight back to back with req held high
    write_register(REG_SENSOR_TRIM, 32'hFFFF_FF3C);
    read_register(REG_SENSOR_TRIM, value);
    expect_register(REG_SENSOR_TRIM, value, 32'h0000_003C, "SENSOR_TRIM");
    values = '{8'hC3, 8'h3C, 8'hFF, 8'h00, 8'h5A, 8'hA5, 8'h01, 8'hFE};
    trim_burst(values);
    read_register(REG_SENSOR_TRIM, value);
    expect_register(REG_SENSOR_TRIM, value, 32'h0000_00FE, "SENSOR_TRIM after a burst");
    values = '{8'h11, 8'h11, 8'h22};
    trim_burst(values);

    // trim writes between reads of other registers
    for (int i = 0; i < 4; i++) begin
      write_register(REG_SENSOR_TRIM, 32'($urandom));
      read_register(REG_PF_CTRL, value);
    end

    // samples as fast as no sample may be lost, read while they arrive
    l1c_sensor_pkg::sample_interval = 16;
    for (int i = 0; i < 300; i++) begin
      read_register(REG_SENSOR_TEMP, value);
    end
    l1c_sensor_pkg::sample_interval = 20;

    // droop alert and the sticky droop_seen, cleared by a write of bit 1
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h0, "SENSOR_STATUS before any alert");
    l1c_sensor_pkg::droop_level = 1'b1;
    cycles(12);
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h3, "SENSOR_STATUS with the alert high");
    write_register(REG_SENSOR_STATUS, 32'h2);
    cycles(4);
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h3, "SENSOR_STATUS cleared while the alert is high");
    l1c_sensor_pkg::droop_level = 1'b0;
    cycles(12);
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h2, "SENSOR_STATUS after the alert");
    write_register(REG_SENSOR_STATUS, 32'hFFFF_FFFD);
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h2, "SENSOR_STATUS after a write without bit 1");
    write_register(REG_SENSOR_STATUS, 32'h2);
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h0, "SENSOR_STATUS after W1C");
    droop_changes(8);
    cycles(20);
    l1c_sensor_pkg::droop_level = 1'b0;
    cycles(20);
  endtask

  // Alert pulses that rise and fall between two rising edges of core_clk, then
  // pulses across one edge. Each must show at the port and set droop_seen.
  task automatic test_droop_pulses();
    bit [31:0] value;
    int        starts [$] = '{476, 100, 55, 300, 150, 476, 200, 350, 800, 700};
    int        widths [$] = '{118, 600, 800, 115, 250, 400, 400, 300, 200, 1000};
    int        shown_before;
    read_register(REG_SENSOR_STATUS, value);
    expect_register(REG_SENSOR_STATUS, value, 32'h0, "SENSOR_STATUS before any alert");
    foreach (starts[i]) begin
      shown_before = sensor_monitor.droop_measured;
      @(posedge core_clk);
      #(starts[i] * 1ps);
      l1c_sensor_pkg::droop_level = 1'b1;
      #(widths[i] * 1ps);
      l1c_sensor_pkg::droop_level = 1'b0;
      cycles(12);
      sensor_monitor.droop_check(1'b0);
      if (sensor_monitor.droop_measured != shown_before + 2) begin
        fail($sformatf("a droop alert of %0d ps, %0d ps after an edge, made %0d changes of sensor_droop_alert, not 2",
                       widths[i], starts[i], sensor_monitor.droop_measured - shown_before));
      end
      read_register(REG_SENSOR_STATUS, value);
      expect_register(REG_SENSOR_STATUS, value, 32'h2,
                      $sformatf("SENSOR_STATUS after a droop alert of %0d ps, %0d ps after an edge", widths[i], starts[i]));
      write_register(REG_SENSOR_STATUS, 32'h2);
      read_register(REG_SENSOR_STATUS, value);
      expect_register(REG_SENSOR_STATUS, value, 32'h0, "SENSOR_STATUS after W1C");
    end
    $display("FIGURE droop_pulses_shown %0d", starts.size());
  endtask

  // throttle registers after an interval end, against the rule
  task automatic check_throttle(string what);
    bit [31:0] status;
    bit [31:0] used;
    bit [31:0] unused;
    bit [31:0] pollution;
    bit [31:0] completed;
    string     message;
    read_register(REG_PF_STATUS, status);
    read_register(REG_PF_USED, used);
    read_register(REG_PF_UNUSED, unused);
    read_register(REG_PF_POLLUTION, pollution);
    read_register(REG_PF_INTERVALS, completed);
    message = ref_model.throttle_check(status, used, unused, pollution, completed);
    if (message != "") begin
      fail($sformatf("%s: %s", what, message));
    end
  endtask

  // demand accesses until the running interval ends, as hits to resident lines
  task automatic finish_interval(bit [41:0] lines [$]);
    int unsigned ended;
    int          step;
    ended = ref_model.intervals;
    step = 0;
    while (ref_model.intervals == ended && step < 40000) begin
      while (lsu.pending() > 16) begin
        @(sampled);
      end
      for (int p = 0; p < 4; p++) begin
        void'(load(p, random_word(lines[(4 * step + p) % lines.size()])));
      end
      step++;
    end
    lsu.flush();
    wait_quiet();
    cycles(10);
  endtask

  // Four demand lines in an even set of one bank, then a stride of eight
  // lines in that bank whose prefetch lands in the set and evicts one of
  // them. The stride starts four sets lower in the same page, so the set
  // number modulo 8 must be 4 or 6.
  task automatic shadow_setup(int tag, int bank, int set, ref bit [41:0] victims [$]);
    bit [41:0] prefetched;
    int unsigned serial;
    victims.delete();
    write_register(REG_PF_CTRL, 32'h0000_0009);
    // the tags differ in their lowest and in their highest bits, whichever
    // 22 of the 30 bits the shadow directory keeps
    for (int t = 0; t < 4; t++) begin
      victims.push_back(line_at(tag + t + (t << 23), set, bank));
      serial = load(t, victims[t]);
      wait_answer(serial);
    end
    wait_quiet();
    for (int k = 0; k < 3; k++) begin
      serial = load(0, page_line(tag + 16, set / 8, 8 * (set % 8 - 4 + k) + bank));
      wait_answer(serial);
    end
    wait_quiet();
    prefetched = page_line(tag + 16, set / 8, 8 * (set % 8) + bank);
    if (l2.reads_of(prefetched, 0) != 1) begin
      fail($sformatf("the stride in bank %0d did not prefetch %h into set %0d", bank, prefetched, set));
    end
    write_register(REG_PF_CTRL, PF_OFF);
  endtask

  task automatic test_reset_core();
    bit [41:0]   victims [$];
    bit [41:0]   more_victims [$];
    bit [41:0]   lines [$];
    bit [41:0]   word;
    int unsigned first [4];
    longint      ready_edge;
    bit [3:0]    ready_ports;

    // shadow entries caused by a prefetch in rows 6 and 15, which the reset
    // must clear
    shadow_setup(30'h0_7000, 3, 12, victims);
    shadow_setup(30'h0_7040, 3, 30, more_victims);

    // a reset in mid-traffic, during a trim transfer
    write_register(REG_SENSOR_TRIM, 32'h3C);
    l2.latency_min = 30;
    l2.latency_max = 60;
    for (int i = 0; i < 120; i++) begin
      word = word_address(30'h0_7200 + i % 3, $urandom_range(63, 0), i % 8, $urandom_range(3, 0), i % 2);
      if (i % 5 == 0) begin
        void'(store(i % 4, word, 8'($urandom), {$urandom, $urandom}));
      end else begin
        void'(load(i % 4, word));
      end
    end
    cycles(40);
    begin
      reg_op_t op;
      op.write = 1'b1;
      op.addr = REG_SENSOR_TRIM;
      op.data = 32'h5A;
      op.serial = serial_count;
      serial_count++;
      trim_write_active = 1'b1;
      regs.send(op);
    end
    #25ns;
    @(sampled);
    lsu.flush();
    fork
      core_reset_pulse(4);
      begin
        while (!output_quiet(edge_number)) begin
          @(sampled);
        end
        for (int p = 0; p < 4; p++) begin
          first[p] = load(p, word_address(30'h0_7300, 2 * p, 2 * p, 1, 1));
        end
      end
    join
    regs.flush();
    ready_edge = -1;
    for (int i = 0; i < 50 && ready_edge < 0; i++) begin
      @(sampled);
      if (lsu_req_ready != 4'h0) begin
        ready_edge = edge_number;
        ready_ports = lsu_req_ready;
      end
    end
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      if (!done(first[p])) begin
        fail($sformatf("request waiting on port %0d through the reset was not answered", p));
      end else if (ready_ports[p] && scoreboard.taken[first[p]] != ready_edge) begin
        fail($sformatf("port %0d: request presented through the reset accepted at edge %0d, ready rose at %0d", p,
                       scoreboard.taken[first[p]], ready_edge));
      end
    end

    // registers and counts start again from their reset values
    read_all_registers();
    check_throttle("after a core reset");

    // The old shadow entries must not count: the victims miss again with no
    // pollution in the first interval after the reset.
    write_register(REG_PF_CTRL, PF_OFF);
    ref_model.expect_events(0, 0, 0);
    lines = victims;
    foreach (more_victims[i]) begin
      lines.push_back(more_victims[i]);
    end
    for (int b = 0; b < 8; b++) begin
      lines.push_back(line_at(30'h0_7400 + b, 20, b));
    end
    warm_lines(lines);
    finish_interval(lines);
    check_throttle("first interval after a core reset");

    // a longer reset with a fill cut between its beats
    l2.latency_min = 10;
    l2.latency_max = 20;
    word = line_at(30'h0_7500, 30, 6);
    l2.hold_beat1[word] = 1'b1;
    void'(load(1, word));
    for (int i = 0; i < 100 && !l2.beat0_edge.exists(word); i++) begin
      cycles(1);
    end
    for (int i = 0; i < 40; i++) begin
      void'(load(i % 4, word_address(30'h0_7600 + i, 40, i % 8, 0, 0)));
    end
    cycles(6);
    core_reset_pulse(8);
    l2.hold_beat1.delete(word);
    lsu.flush();
    cycles(4);
    lines.delete();
    for (int b = 0; b < 8; b++) begin
      lines.push_back(line_at(30'h0_7700 + b, 30, b));
    end
    lines.push_back(word);
    warm_lines(lines);
    foreach (lines[i]) begin
      void'(load(i % 4, random_word(lines[i])));
    end
    wait_quiet();
  endtask

  task automatic trim_send(bit [7:0] value, ref int unsigned serial);
    reg_op_t op;
    op.write = 1'b1;
    op.addr = REG_SENSOR_TRIM;
    op.data = {24'd0, value};
    op.serial = serial_count;
    serial = serial_count;
    serial_count++;
    trim_write_active = 1'b1;
    regs.send(op);
  endtask

  task automatic wait_register(int unsigned serial, ref reg_op_t result);
    for (int i = 0; i < 3000 && !regs.done.exists(serial); i++) begin
      @(sampled);
    end
    if (!regs.done.exists(serial)) begin
      fail("register transfer never finished");
      return;
    end
    result = regs.done[serial];
    regs.done.delete(serial);
    trim_write_active = 1'b0;
  endtask

  // core hits keep running through every sensor reset
  task automatic background_hits(bit [41:0] lines [$], int length);
    for (int step = 0; step < length; step++) begin
      while (lsu.pending() > 16) begin
        @(sampled);
      end
      void'(load(step % 4, random_word(lines[$urandom_range(lines.size() - 1, 0)])));
    end
  endtask

  task automatic test_reset_sensor();
    bit [41:0]   lines [$];
    bit [31:0]   value;
    int unsigned serial;
    reg_op_t     result;
    int          shown;
    realtime     released;

    for (int b = 0; b < 8; b++) begin
      lines.push_back(line_at(30'h0_8000 + b, 3, b));
    end
    warm_lines(lines);
    fork
      background_hits(lines, 2400);
    join_none

    // after one, two and three trim transfers
    for (int transfers = 1; transfers <= 3; transfers++) begin
      for (int k = 0; k < transfers; k++) begin
        write_register(REG_SENSOR_TRIM, 32'(8'h20 * transfers + k));
      end
      fork
        sensor_reset_pulse(5 + transfers);
        begin
          #70ns;
          @(sampled);
          read_register(REG_SENSOR_STATUS, value);
          if (!value[2]) begin
            fail("SENSOR_STATUS.sensor_reset low while the sensor domain is in reset");
          end
        end
      join
      shown = sensor_monitor.samples_shown;
      #600ns;
      if (sensor_monitor.samples_shown == shown) begin
        fail("no sample reached the port after a sensor reset");
      end
      read_register(REG_SENSOR_TRIM, value);
    end

    // a sensor reset in the middle of a trim transfer holds the write
    trim_send(8'h77, serial);
    #25ns;
    sensor_reset_pulse(6);
    released = sensor_reset_high_time;
    wait_register(serial, result);
    if (result.end_edge < 0 || $realtime < released) begin
      fail("a trim write cut by a sensor reset was not completed after it");
    end

    // a write that starts while the sensor domain is in reset waits for its end
    fork
      sensor_reset_pulse(10);
      begin
        #30ns;
        trim_send(8'h99, serial);
        wait_register(serial, result);
        if ($realtime < sensor_reset_high_time || !sensor_rst_n) begin
          fail("trim write acknowledged while the sensor domain was in reset");
        end
      end
    join

    // a write in the first core cycle after the sensor reset ends
    fork
      sensor_reset_pulse(4, 1'b0);
      begin
        @(posedge sensor_rst_n);
        @(sampled);
        trim_send(8'hE1, serial);
        wait_register(serial, result);
      end
    join
    #500ns;
    read_register(REG_SENSOR_TRIM, value);
    wait_quiet();
  endtask
