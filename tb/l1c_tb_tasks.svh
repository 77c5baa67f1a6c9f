  task automatic cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic int unsigned issue(int port, bit write, bit [41:0] addr, bit [7:0] byte_en, bit [63:0] wdata,
                                        bit fixed, longint not_before = 0, bit blocking = 1'b0);
    request_t request;
    int       tries;
    tries = 0;
    while ((scoreboard.id_busy(next_id) || id_queued.exists(next_id)) && tries < 4096) begin
      next_id++;
      tries++;
    end
    if (tries == 4096) begin
      fail("bench ran out of request identifiers");
    end
    request.port = port;
    request.write = write;
    request.addr = addr;
    request.byte_en = write ? byte_en : 8'($urandom);
    request.wdata = write ? wdata : {$urandom, $urandom};
    request.id = next_id;
    request.expect_fixed = fixed;
    request.not_before = not_before;
    request.accept_edge = -1;
    request.blocking = blocking;
    request.serial = serial_count;
    serial_count++;
    id_queued[next_id] = 1'b1;
    next_id++;
    lsu.send(request);
    return request.serial;
  endfunction

  function automatic int unsigned load(int port, bit [41:0] addr, bit fixed = 1'b0, longint not_before = 0);
    return issue(port, 1'b0, addr, 8'h00, 64'd0, fixed, not_before);
  endfunction

  function automatic int unsigned store(int port, bit [41:0] addr, bit [7:0] byte_en, bit [63:0] wdata,
                                        bit fixed = 1'b0, longint not_before = 0);
    return issue(port, 1'b1, addr, byte_en, wdata, fixed, not_before);
  endfunction

  function automatic bit done(int unsigned serial);
    return scoreboard.answered.exists(serial);
  endfunction

  function automatic longint answer_edge(int unsigned serial);
    if (scoreboard.answered.exists(serial)) begin
      return scoreboard.answered[serial];
    end
    return -1;
  endfunction

  task automatic wait_answer(int unsigned serial, int limit = 3000);
    int waited = 0;
    while (!done(serial) && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (!done(serial)) begin
      fail($sformatf("request %0d not answered within %0d cycles", serial, limit));
    end
  endtask

  // no request queued or outstanding, and L2 idle
  task automatic wait_quiet(int limit = 4000);
    int waited = 0;
    while ((lsu.pending() != 0 || scoreboard.pending() != 0 || !l2.idle() || l2_miss_valid === 1'b1
            || regs.busy()) && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not quiet after %0d cycles: %0d requests queued, %0d outstanding, L2 %s", limit,
                     lsu.pending(), scoreboard.pending(), l2.idle() ? "idle" : "busy"));
    end

    // time for the last fill to be installed
    cycles(20);
  endtask

  task automatic register_transfer(bit write, bit [7:0] addr, bit [31:0] data, output reg_op_t result);
    reg_op_t op;
    int      waited;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.serial = serial_count;
    serial_count++;
    if (write && addr == REG_SENSOR_TRIM) begin
      trim_write_active = 1'b1;
    end
    regs.send(op);
    waited = 0;
    while (!regs.done.exists(op.serial) && waited < 2000) begin
      @(sampled);
      waited++;
    end
    if (!regs.done.exists(op.serial)) begin
      fail($sformatf("register %h transfer not finished after %0d cycles", addr, waited));
      result = op;
      return;
    end
    result = regs.done[op.serial];
    regs.done.delete(op.serial);
  endtask

  task automatic write_register(bit [7:0] addr, bit [31:0] data);
    reg_op_t result;
    register_transfer(1'b1, addr, data, result);
  endtask

  task automatic read_register(bit [7:0] addr, output bit [31:0] data);
    reg_op_t result;
    register_transfer(1'b0, addr, data, result);
    data = result.rdata;
  endtask

  // resets; each is held for the given number of its own clock cycles
  task automatic core_reset_pulse(int length);
    @(sampled);
    want_core_reset = 1'b1;
    cycles(length + 1);
    want_core_reset = 1'b0;
    while (core_in_reset) begin
      @(sampled);
    end
  endtask

  task automatic sensor_reset_pulse(int length, bit wait_end = 1'b1);
    want_sensor_reset = 1'b1;
    @(negedge sensor_rst_n);
    sensor_monitor.excuse($realtime - 120ns, $realtime + 1000us);
    trim_deadline = -1;

    repeat (length) @(posedge sensor_clk);
    want_sensor_reset = 1'b0;
    @(posedge sensor_rst_n);
    sensor_monitor.excuse_end[sensor_monitor.excuse_end.size() - 1] = $realtime + 80ns;
    trim_deadline = 1;
    trim_deadline_time = $realtime + 400ns;
    if (wait_end) begin
      #50ns;
      sensor_in_reset = 1'b0;
    end else begin
      fork
        begin
          #50ns;
          sensor_in_reset = 1'b0;
        end
      join_none
    end
  endtask

  task automatic warm_lines(bit [41:0] lines [$]);
    int port;
    foreach (lines[i]) begin
      port = bank_of(lines[i]) / 2;
      void'(load(port, lines[i]));
    end
    wait_quiet();
  endtask

  task automatic start_up();
    l1c_sensor_pkg::sample_interval = 20;
    cycles(8);
    fork
      begin
        want_core_reset = 1'b0;
      end
      begin
        repeat (5) @(posedge sensor_clk);
        want_sensor_reset = 1'b0;
        @(posedge sensor_rst_n);
        sensor_reset_high_time = $realtime;
        #50ns;
        sensor_in_reset = 1'b0;
      end
    join
    while (!checks_on) begin
      @(sampled);
    end
    #200ns;
    @(sampled);
    sensor_monitor.trim_start();
    sensor_monitor.droop_restart();
  endtask

  task automatic finish_run();
    wait_quiet(6000);
    check_l2_stores();
    cycles(300);
    sensor_monitor.samples_final();
    sensor_monitor.droop_check(1'b1);
    sensor_monitor.trim_final();
    if (scoreboard.fixed_checked != 0) begin
      $display("hits and stores with no conflict %0d, latency %0d to %0d cycles; %0d met a conflict",
               scoreboard.fixed_checked, scoreboard.fixed_latency_min, scoreboard.fixed_latency_max,
               scoreboard.fixed_excused);
    end
    $display("gaps seen %0d, cycles with every port full and ready low %0d", lsu.gaps_seen, lsu.gaps_unsure);
    $display("responses %0d, forwards checked %0d (worst %0d cycles after the fill), most lanes valid %0d",
             scoreboard.responses_total, scoreboard.forwards_checked, scoreboard.forward_latency_max,
             scoreboard.most_lanes);
    $display("L2 line reads %0d, stores %0d, fills %0d; samples shown %0d; droop changes %0d",
             l2.reads_total, l2.stores_total, l2.fills_total, sensor_monitor.samples_shown,
             sensor_monitor.droop_measured);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask
