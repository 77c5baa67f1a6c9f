  // identifiers and serial numbers
  int unsigned serial_count = 0;
  bit [11:0]   next_id = 12'd0;
  bit          id_queued [bit [11:0]];

  // bank state that the latency rule needs: stores not yet at L2, the last
  // store to each line, and whether a prefetch can hold a miss entry
  int          stores_to_bank [8];
  longint      last_store_edge [bit [41:0]];
  bit          prefetch_possible = 1'b0;

  // A miss entry is taken as busy until this many cycles after beat 1 of
  // its fill. The interface states no retire time, and the forward bound is
  // the longest wait that it allows after beat 1.
  localparam int ENTRY_HOLD = 176;

  // stores since the last core reset, for the check against the L2 log
  request_t    stores_accepted [$];
  int          store_log_first = 0;

  // trim check after a reset
  longint      trim_deadline = -1;
  realtime     trim_deadline_time;
  bit          trim_write_active = 1'b0;

  // droop_seen as the bench expects it: set when the port shows the alert
  bit          droop_seen_expected = 1'b0;
  longint      droop_high_edge = -100;
  longint      droop_clear_edge = -100;
  longint      droop_change_edge = -100;
  bit          droop_last = 1'b0;

  function automatic bit output_quiet(longint clock_edge);
    return clock_edge >= core_reset_low_edge + 3
           && (core_reset_high_edge < core_reset_low_edge || clock_edge <= core_reset_high_edge + 2);
  endfunction

  function automatic void sample_edge(longint clock_edge);
    request_t accepted [$];
    reg_op_t  finished;
    bit       quiet;
    int       demand_count;

    // reset episodes
    if (core_rst_n === 1'b0 && core_reset_high_edge >= core_reset_low_edge) begin
      core_reset_low_edge = clock_edge;
      core_in_reset = 1'b1;
      core_reset_low_time = $realtime;
    end
    if (core_rst_n === 1'b1 && core_in_reset && core_reset_high_edge < core_reset_low_edge) begin
      core_reset_high_edge = clock_edge;
      core_reset_released();
    end
    if (core_in_reset && core_reset_high_edge >= core_reset_low_edge && clock_edge == core_reset_high_edge + 3) begin
      core_in_reset = 1'b0;
      if (!checks_on) begin
        checks_on = 1'b1;
      end
    end
    quiet = output_quiet(clock_edge);
    if (clock_edge == core_reset_low_edge + 3) begin
      core_reset_acted();
      first_reset_acted = 1'b1;
    end

    // control outputs are known, and at their reset values while quiet
    if (checks_on && ($isunknown(l2_miss_valid) || $isunknown(l2_fill_ready))) begin
      fail($sformatf("l2_miss_valid or l2_fill_ready unknown at edge %0d", clock_edge));
    end
    if (quiet && (lsu_req_ready !== 4'd0 || l2_miss_valid !== 1'b0 || l2_fill_ready !== 1'b0 || reg_ack !== 1'b0)) begin
      fail($sformatf("at edge %0d, %0d edges after core_rst_n fell, lsu_req_ready %b l2_miss_valid %b l2_fill_ready %b reg_ack %b (expected all low)",
                     clock_edge, clock_edge - core_reset_low_edge, lsu_req_ready, l2_miss_valid, l2_fill_ready, reg_ack));
    end

    // requests
    lsu.sample(clock_edge, !checks_on, accepted);
    demand_count = 0;
    foreach (accepted[i]) begin
      id_queued.delete(accepted[i].id);
      accepted[i].may_block = may_block(accepted[i], clock_edge);
      if (accepted[i].write) begin
        stores_to_bank[bank_of(accepted[i].addr)]++;
        last_store_edge[line_of(accepted[i].addr)] = clock_edge;
      end else if (ref_model.pf_enable && (ref_model.pf_throttle || ref_model.pf_degree != 0)) begin
        prefetch_possible = 1'b1;
      end
      scoreboard.accepted(accepted[i]);
      if (accepted[i].write) begin
        ref_model.store_accepted(accepted[i].serial, accepted[i].port, accepted[i].addr, accepted[i].byte_en,
                                 accepted[i].wdata, clock_edge);
        stores_accepted.push_back(accepted[i]);
      end
      demand_count++;
    end
    void'(ref_model.demand(demand_count, clock_edge));

    // responses, L2, registers, sensor
    // Before the first reset has acted the outputs come from the flops' power-up state,
    // which a gate-level run starts at random, so nothing is taken from them.
    if (first_reset_acted) begin
      scoreboard.sample(clock_edge, checks_on, quiet);
      l2.sample(clock_edge);
      if (regs.sample(clock_edge, checks_on, quiet, finished)) begin
        register_done(finished);
      end
    end
    sensor_monitor.sample(clock_edge, checks_on, quiet);
    droop_follow(clock_edge, quiet);
    if (clock_edge % 16 == 0) begin
      sensor_monitor.droop_check(1'b0);
    end
    if (trim_deadline >= 0 && $realtime >= trim_deadline_time && !trim_write_active) begin
      trim_deadline = -1;
      if (l1c_sensor_pkg::trim_pins != ref_model.trim) begin
        fail($sformatf("trim at the sensor is %h, 40 sensor cycles after a reset ended; the register holds %h",
                       l1c_sensor_pkg::trim_pins, ref_model.trim));
      end
    end
  endfunction

  // Whether a request may wait in its bank before its lookup: a load that
  // may find no free miss entry, its line's entry filling, poisoned or full,
  // or no room in the bank's L2 request queue, and a store that may find no
  // room there. Every count is an upper bound. A prefetch never takes the
  // last free entry, so it can leave a demand miss without one only when
  // another demand entry is busy.
  function automatic bit listed(bit [41:0] lines [$], bit [41:0] line);
    foreach (lines[i]) begin
      if (lines[i] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit may_block(request_t request, longint clock_edge);
    int        bank;
    bit [41:0] line;
    bit [41:0] busy_lines [$];
    bit        line_busy;
    int        same_line;
    int        queued;
    bit        id_seen [4];
    bank = bank_of(request.addr);
    id_seen = '{4{1'b0}};
    line = line_of(request.addr);
    line_busy = 1'b0;
    same_line = 0;

    // reads seen at L2 whose entry may still be busy; a read that reuses an
    // identifier shows that the entry's earlier read has retired
    for (int i = l2.fills.size() - 1; i >= 0; i--) begin
      if (l2.fills[i].read_edge < clock_edge - 4000) begin
        break;
      end
      if (bank_of(l2.fills[i].line) != bank || id_seen[l2.fills[i].id[1:0]]) begin
        continue;
      end
      id_seen[l2.fills[i].id[1:0]] = 1'b1;
      if (l2.fills[i].beat1_edge >= 0 && clock_edge - l2.fills[i].beat1_edge > ENTRY_HOLD) begin
        continue;
      end
      if (l2.fills[i].line == line) begin
        line_busy = 1'b1;
        if (!request.write && l2.fills[i].beat0_edge >= 0) begin
          return 1'b1;
        end
      end else if (!listed(busy_lines, l2.fills[i].line)) begin
        busy_lines.push_back(l2.fills[i].line);
      end
    end

    // loads in flight, each of which may hold an entry whose read is not out yet
    queued = stores_to_bank[bank] - l2.stores_of_bank[bank];
    foreach (scoreboard.outstanding[serial]) begin
      if (bank_of(scoreboard.outstanding[serial].addr) != bank || scoreboard.outstanding[serial].write) begin
        continue;
      end
      if (line_of(scoreboard.outstanding[serial].addr) == line) begin
        same_line++;
        line_busy = 1'b1;
      end else if (!listed(busy_lines, line_of(scoreboard.outstanding[serial].addr))) begin
        busy_lines.push_back(line_of(scoreboard.outstanding[serial].addr));
        queued++;
      end
    end

    if (queued >= 4) begin
      return 1'b1;
    end
    if (request.write) begin
      return 1'b0;
    end
    if (same_line >= 4) begin
      return 1'b1;
    end
    if (line_busy && last_store_edge.exists(line) && clock_edge - last_store_edge[line] < 4 * ENTRY_HOLD) begin
      return 1'b1;
    end
    return busy_lines.size() >= (prefetch_possible ? 1 : 4);
  endfunction

  function automatic void drive_edge(longint clock_edge);
    core_rst_n = !want_core_reset;
    lsu.drive(clock_edge);
    if (want_core_reset || core_in_reset) begin
      if (!regs.active) begin
        regs.req = 1'b0;
      end
    end else begin
      regs.drive(clock_edge);
    end
    l2.drive(clock_edge);
  endfunction

  // the edge from which every output is at its reset value
  function automatic void core_reset_acted();
    if (trim_write_active) begin
      sensor_monitor.trim_expected(regs.current.data[7:0]);
      trim_write_active = 1'b0;
    end
    scoreboard.cancel_all();
    lsu.cancel_all();
    l2.fills.delete();
    for (int b = 0; b < 8; b++) begin
      stores_to_bank[b] = l2.stores_of_bank[b];
    end
    last_store_edge.delete();
    prefetch_possible = 1'b0;
    ref_model.core_reset();
    sensor_monitor.core_reset();
    sensor_monitor.excuse(core_reset_low_time - 120ns, core_reset_low_time + 1000us);
    stores_accepted.delete();
    droop_seen_expected = 1'b0;
    if (checks_on) begin
      sensor_monitor.droop_restart();
    end
  endfunction

  function automatic void core_reset_released();
    ref_model.base = l2.mem;
    store_log_first = l2.store_log.size();
    sensor_monitor.excuse_end[sensor_monitor.excuse_end.size() - 1] = $realtime + 80ns;
    trim_deadline = 1;
    trim_deadline_time = $realtime + 400ns;
  endfunction

  // the register port
  function automatic void register_done(reg_op_t op);
    bit        known;
    bit [31:0] expected;
    string     message;
    if (op.write) begin
      ref_model.register_written(op.addr, op.data);
      if (op.addr == REG_SENSOR_TRIM) begin
        trim_write_active = 1'b0;
        if (l1c_sensor_pkg::trim_pins != op.data[7:0]) begin
          fail($sformatf("SENSOR_TRIM write of %h acknowledged at edge %0d while the sensor has %h", op.data[7:0],
                         op.end_edge, l1c_sensor_pkg::trim_pins));
        end
        sensor_monitor.trim_expected(op.data[7:0]);
      end
      if (op.addr == REG_SENSOR_STATUS && op.data[1]) begin
        droop_clear_edge = op.end_edge;
        droop_seen_expected = 1'b0;
      end
      return;
    end
    case (op.addr)
      REG_SENSOR_TEMP: message = sensor_monitor.temp_read(op.start_edge, op.end_edge, op.rdata);
      REG_SENSOR_STATUS: message = status_read(op);
      default: begin
        expected = ref_model.register_value(op.addr, known);
        message = "";

        // the throttle registers change a few cycles after an interval ends
        if (op.addr >= REG_PF_STATUS && op.addr <= REG_PF_INTERVALS
            && ref_model.last_end_edge >= op.start_edge - 10) begin
          known = 1'b0;
        end
        if (known && op.rdata != expected) begin
          message = $sformatf("register %h reads %h, expected %h", op.addr, op.rdata, expected);
        end
      end
    endcase
    if (message != "") begin
      fail($sformatf("%s (read ended at edge %0d)", message, op.end_edge));
    end
  endfunction

  // droop follows the port; droop_seen is set by it and cleared by W1C
  function automatic void droop_follow(longint clock_edge, bit quiet);
    if (!checks_on || quiet) begin
      droop_last = 1'b0;
      return;
    end
    if (sensor_droop_alert !== droop_last) begin
      droop_change_edge = clock_edge;
      droop_last = sensor_droop_alert;
    end
    if (sensor_droop_alert === 1'b1) begin
      droop_high_edge = clock_edge;
      droop_seen_expected = 1'b1;
    end
  endfunction

  function automatic string status_read(reg_op_t op);
    bit   reset_known;
    bit   reset_expected;
    string message;
    message = "";
    if (op.rdata[31:3] != 0) begin
      message = $sformatf("SENSOR_STATUS reads %h, unused bits set", op.rdata);
    end
    if (op.start_edge - droop_change_edge > 4 && op.rdata[0] != droop_last) begin
      message = {message, $sformatf(" SENSOR_STATUS.droop is %b, the port shows %b", op.rdata[0], droop_last)};
    end
    if (op.start_edge - droop_high_edge > 4 && op.start_edge - droop_clear_edge > 2
        && op.rdata[1] != droop_seen_expected) begin
      message = {message, $sformatf(" SENSOR_STATUS.droop_seen is %b, expected %b", op.rdata[1], droop_seen_expected)};
    end
    reset_known = 1'b0;
    reset_expected = 1'b0;
    if (sensor_in_reset && !sensor_rst_n && $realtime - sensor_reset_low_time > 40ns) begin
      reset_known = 1'b1;
      reset_expected = 1'b1;
    end else if (!sensor_in_reset && $realtime - sensor_reset_high_time > 40ns) begin
      reset_known = 1'b1;
    end
    if (reset_known && op.rdata[2] != reset_expected) begin
      message = {message, $sformatf(" SENSOR_STATUS.sensor_reset is %b, expected %b", op.rdata[2], reset_expected)};
    end
    return message;
  endfunction

  // every accepted store reached L2 once, in order for each port and bank
  function automatic void check_l2_stores();
    bit  used [int];
    int  last_index [32];
    int  found;
    int  stream;
    for (int i = 0; i < 32; i++) begin
      last_index[i] = -1;
    end
    if (l2.store_log.size() - store_log_first != stores_accepted.size()) begin
      fail($sformatf("%0d stores accepted since the last check, %0d reached L2", stores_accepted.size(),
                     l2.store_log.size() - store_log_first));
    end
    foreach (stores_accepted[i]) begin
      found = -1;
      for (int k = store_log_first; k < l2.store_log.size(); k++) begin
        if (!used.exists(k) && l2.store_log[k].addr == stores_accepted[i].addr
            && l2.store_log[k].byte_en == stores_accepted[i].byte_en
            && l2.store_log[k].wdata == stores_accepted[i].wdata) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("store never reached L2: %s", scoreboard.describe(stores_accepted[i])));
        continue;
      end
      used[found] = 1'b1;
      stream = stores_accepted[i].port * 8 + bank_of(stores_accepted[i].addr);
      if (found < last_index[stream]) begin
        fail($sformatf("stores of port %0d to one bank reached L2 out of order: %s", stores_accepted[i].port,
                       scoreboard.describe(stores_accepted[i])));
      end
      last_index[stream] = found;
    end
    stores_accepted.delete();
    store_log_first = l2.store_log.size();
  endfunction
