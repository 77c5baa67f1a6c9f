`timescale 1ns/1ps

module l1c_scoreboard (
  input wire [7:0]    rsp_valid,
  input wire [95:0]   rsp_id,
  input wire [1023:0] rsp_data
);

  import l1c_tb_pkg::*;

  localparam int FIXED_LATENCY = 9;
  localparam int FORWARD_BOUND = 176;
  localparam int SCAN = 160;
  localparam int MERGE_LIMIT = 4;

  request_t outstanding [int unsigned];
  int unsigned bank_list [8][$];
  int unsigned port_last [4];
  bit          port_used [4];

  // Every accepted request by serial number, in flat arrays because the
  // conflict rule reads them many times a cycle. The serial of the port's
  // previous request is -1 for the first one, and the verdict is one of
  // the values below.
  localparam byte UNJUDGED = 0;
  localparam byte LATE = 1;
  localparam byte IN_TURN = 2;
  localparam byte SETTLED = 3;
  request_t    taken_request [$];
  longint      answer_at [$];
  int          bank_index [$];
  longint      previous_of [$];
  byte         verdict [$];
  longint      bounds_edge [$];
  longint      turn_memo [$];
  longint      lookup_memo [$];
  int unsigned open_list [$];
  longint      refreshed_edge = -1;

  int unsigned by_id [bit [11:0]];
  longint      answered [int unsigned];
  longint      taken [int unsigned];
  bit [127:0]  answered_data [int unsigned];

  // limits, set by the tests
  int answer_limit = 2000;

  // counts
  int unsigned responses_total;
  int unsigned fixed_checked;
  int unsigned fixed_excused;
  int          fixed_latency_min;
  int          fixed_latency_max;
  int          forward_latency_max;
  int unsigned forwards_checked;
  int          most_lanes;

  // responses of one lane, by port, for the rotation check
  int          lane_ports [8][$];
  longint      lane_edges [8][$];
  bit          log_lanes = 1'b0;

  initial begin
    clear_counts();
  end

  function automatic void clear_counts();
    responses_total = 0;
    fixed_checked = 0;
    fixed_excused = 0;
    fixed_latency_min = 1 << 30;
    fixed_latency_max = 0;
    forward_latency_max = 0;
    forwards_checked = 0;
    most_lanes = 0;
    for (int b = 0; b < 8; b++) begin
      lane_ports[b].delete();
      lane_edges[b].delete();
    end
  endfunction

  function automatic void accepted(request_t request);
    if (by_id.exists(request.id)) begin
      fail($sformatf("bench issued identifier %h twice", request.id));
    end
    outstanding[request.serial] = request;
    taken[request.serial] = request.accept_edge;
    while (taken_request.size() <= request.serial) begin
      taken_request.push_back(request);
      answer_at.push_back(-1);
      bank_index.push_back(0);
      previous_of.push_back(-1);
      verdict.push_back(UNJUDGED);
      bounds_edge.push_back(-1);
      turn_memo.push_back(NEVER);
      lookup_memo.push_back(NEVER);
    end
    taken_request[request.serial] = request;

    bank_index[request.serial] = bank_list[bank_of(request.addr)].size();
    bank_list[bank_of(request.addr)].push_back(request.serial);
    if (port_used[request.port]) begin
      previous_of[request.serial] = port_last[request.port];
    end
    port_last[request.port] = request.serial;
    port_used[request.port] = 1'b1;
    by_id[request.id] = request.serial;
    open_list.push_back(request.serial);
  endfunction

  function automatic int pending();
    return outstanding.size();
  endfunction

  function automatic bit id_busy(bit [11:0] id);
    return by_id.exists(id);
  endfunction

  function automatic string describe(request_t request);
    string kind;
    kind = "load";
    if (request.write) begin
      kind = "store";
    end
    return $sformatf("%s port %0d addr %h (bank %0d set %0d tag %h) id %h accepted at edge %0d",
                     kind, request.port, request.addr, bank_of(request.addr),
                     int'(request.addr[11:6]), request.addr[41:12], request.id, request.accept_edge);
  endfunction

  // a core reset cancels every accepted request
  function automatic void cancel_all();
    outstanding.delete();
    by_id.delete();
    for (int b = 0; b < 8; b++) begin
      bank_list[b].delete();
    end
    open_list.delete();
    for (int p = 0; p < 4; p++) begin
      port_used[p] = 1'b0;
    end
  endfunction

  function automatic void sample(longint clock_edge, bit checks_on, bit quiet);
    int lanes;
    lanes = 0;
    if (checks_on && $isunknown(rsp_valid)) begin
      fail($sformatf("lsu_rsp_valid is unknown (%b) at edge %0d", rsp_valid, clock_edge));
      return;
    end
    for (int b = 0; b < 8; b++) begin
      if (rsp_valid[b] === 1'b1) begin
        lanes++;
      end
    end
    if (lanes > most_lanes) begin
      most_lanes = lanes;
    end
    if (lanes > 4) begin
      fail($sformatf("%0d response lanes valid at edge %0d (at most 4)", lanes, clock_edge));
    end
    if (quiet && lanes != 0) begin
      fail($sformatf("response lanes %b valid at edge %0d while the core is in reset", rsp_valid, clock_edge));
      return;
    end
    // every answer of the edge is recorded before any is judged
    begin
      int          lanes_taken [$];
      int unsigned serials [$];
      int unsigned serial;
      for (int b = 0; b < 8; b++) begin
        if (rsp_valid[b] === 1'b1 && take(b, rsp_id[12*b +: 12], rsp_data[128*b +: 128], clock_edge, serial)) begin
          lanes_taken.push_back(b);
          serials.push_back(serial);
        end
      end
      foreach (serials[i]) begin
        lane(lanes_taken[i], serials[i], rsp_data[128*lanes_taken[i] +: 128], clock_edge);
      end
    end

    // every request is answered in bounded time
    foreach (outstanding[serial]) begin
      if (clock_edge - outstanding[serial].accept_edge == answer_limit) begin
        fail($sformatf("no response after %0d cycles: %s", answer_limit, describe(outstanding[serial])));
      end
    end
  endfunction


  // Conflict rule of Hyvinkaa-L1C interface, Ordering and latency. The
  // crossbar model in the LSU driver gives each request its turn. A bank
  // stall cannot be seen at the ports, so a request ahead in the bank that
  // may have waited, or whose late answer may have been held back, counts
  // as a conflict unless an answer shows that it had gone.
  function automatic bit on_time(int unsigned serial);
    return answer_at[serial] == taken_request[serial].accept_edge + FIXED_LATENCY;
  endfunction

  function automatic longint turn_of(int unsigned serial);
    return l1c_tb.lsu.turn_unknown[serial] ? NEVER : l1c_tb.lsu.grant_edge[serial];
  endfunction

  // a hit or a store acknowledgement: no fill of the line came between
  function automatic bit plain_answer(int unsigned serial);
    request_t request;
    request = taken_request[serial];
    return request.write || l1c_tb.l2.last_fill(line_of(request.addr), request.accept_edge, answer_at[serial] + 1) < 0;
  endfunction

  // a load whose line was read from L2 after it was taken, or was in flight
  function automatic bit missed(int unsigned serial);
    request_t request;
    request = taken_request[serial];
    if (request.write) begin
      return 1'b0;
    end
    for (int i = l1c_tb.l2.fills.size() - 1; i >= 0; i--) begin
      if (l1c_tb.l2.fills[i].line == line_of(request.addr)
          && (l1c_tb.l2.fills[i].beat1_edge < 0 || l1c_tb.l2.fills[i].beat1_edge > request.accept_edge)) begin
        return 1'b1;
      end
      if (l1c_tb.l2.fills[i].read_edge < request.accept_edge - 2000) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  // The edge of the first read of a load's line after the load was taken,
  // when no earlier load to the line was still unanswered then, so that the
  // read was allocated by this load.
  function automatic longint allocated_read(int unsigned serial);
    request_t  request;
    request_t  other;
    int        found;
    int        bank;
    bit [41:0] line;
    request = taken_request[serial];
    if (request.write) begin
      return NEVER;
    end
    line = line_of(request.addr);
    bank = bank_of(request.addr);
    found = -1;
    for (int i = l1c_tb.l2.fills.size() - 1; i >= 0; i--) begin
      if (l1c_tb.l2.fills[i].read_edge <= request.accept_edge) begin
        break;
      end
      if (l1c_tb.l2.fills[i].line == line) begin
        found = i;
      end
    end
    if (found < 0 || (answer_at[serial] >= 0 && answer_at[serial] < l1c_tb.l2.fills[found].read_edge)) begin
      return NEVER;
    end
    for (int k = bank_index[serial] - 1; k >= 0 && k >= bank_index[serial] - SCAN; k--) begin
      other = taken_request[bank_list[bank][k]];
      if (line_of(other.addr) == line && (answer_at[bank_list[bank][k]] < 0
          || answer_at[bank_list[bank][k]] >= l1c_tb.l2.fills[found].read_edge)) begin
        return NEVER;
      end
    end
    return l1c_tb.l2.fills[found].read_edge;
  endfunction

  // latest edges at which a request can have left its port and its bank's queue,
  // given whether the previous request of its port left the port late
  function automatic void bounds_given(int unsigned serial, bit previous_late, output longint turn_bound,
                                       output longint lookup_bound);
    request_t request;
    int       bank;
    longint   answer;
    longint   read_edge;
    request = taken_request[serial];
    turn_bound = NEVER;
    lookup_bound = NEVER;
    if (on_time(serial)) begin
      turn_bound = request.accept_edge + 1;
      lookup_bound = request.accept_edge + 3;
    end else begin
      // A request behind it in the bank that was answered on time shows that
      // it had been looked up, when its own port had nothing ahead of it.
      if (!judged(serial)) begin
        turn_bound = turn_of(serial);
        if (!request.may_block) begin
          lookup_bound = turn_bound + 2;
        end
      end
      if (lookup_bound == NEVER && turn_of(serial) != NEVER && !previous_late) begin
        bank = bank_of(request.addr);
        for (int k = bank_index[serial] + 1; k < bank_list[bank].size() && k < bank_index[serial] + SCAN
             && lookup_bound == NEVER; k++) begin
          if (on_time(bank_list[bank][k]) && taken_request[bank_list[bank][k]].accept_edge >= turn_of(serial)) begin
            turn_bound = turn_of(serial);
            lookup_bound = taken_request[bank_list[bank][k]].accept_edge + 2;
          end
        end
      end

      // the load that the line read was allocated for was looked up before it
      read_edge = allocated_read(serial);
      if (read_edge != NEVER) begin
        turn_bound = (read_edge - 3 < turn_bound) ? read_edge - 3 : turn_bound;
        lookup_bound = (read_edge - 1 < lookup_bound) ? read_edge - 1 : lookup_bound;
      end
      if (answer_at[serial] >= 0) begin
        answer = answer_at[serial];
        if (plain_answer(serial)) begin
          turn_bound = (answer - (FIXED_LATENCY - 1) < turn_bound) ? answer - (FIXED_LATENCY - 1) : turn_bound;
          lookup_bound = (answer - (FIXED_LATENCY - 3) < lookup_bound) ? answer - (FIXED_LATENCY - 3) : lookup_bound;
        end else begin
          turn_bound = (answer - (FIXED_LATENCY - 5) < turn_bound) ? answer - (FIXED_LATENCY - 5) : turn_bound;
          lookup_bound = (answer - (FIXED_LATENCY - 7) < lookup_bound) ? answer - (FIXED_LATENCY - 7) : lookup_bound;
        end
      end
    end
  endfunction

  // bounds_given needs the bounds of the previous request of the port, whose
  // own may need the one before it. The chain is walked down as far as it is
  // needed and evaluated back up, so that no function calls itself.
  function automatic bit needs_previous(int unsigned serial);
    return !on_time(serial) && turn_of(serial) != NEVER && (previous_of[serial] >= 0)
           && (judged(serial) || taken_request[serial].may_block);
  endfunction

  // Bounds are kept for the rest of the edge in which they were worked out,
  // so a walk stops at the first request of the chain that has them.
  function automatic void bounds(int unsigned serial, int depth, output longint turn_bound,
                                 output longint lookup_bound);
    int unsigned chain [$];
    bit          late;
    longint      now;
    now = l1c_tb.edge_number;
    chain.push_back(serial);
    while (bounds_edge[chain[chain.size() - 1]] != now && needs_previous(chain[chain.size() - 1])) begin
      chain.push_back(previous_of[chain[chain.size() - 1]]);
    end
    late = 1'b0;
    for (int i = chain.size() - 1; i >= 0; i--) begin
      if (bounds_edge[chain[i]] == now) begin
        turn_bound = turn_memo[chain[i]];
        lookup_bound = lookup_memo[chain[i]];
      end else begin
        bounds_given(chain[i], late, turn_bound, lookup_bound);
        bounds_edge[chain[i]] = now;
        turn_memo[chain[i]] = turn_bound;
        lookup_memo[chain[i]] = lookup_bound;
      end
      if (i > 0) begin
        late = turn_bound >= turn_of(chain[i - 1]);
      end
    end
  endfunction

  // the requests ahead in the bank of one that takes its turn at turn_edge
  function automatic bit bank_ahead(int unsigned serial, longint turn_edge, int depth);
    int       bank;
    longint   turn_bound;
    longint   lookup_bound;
    int unsigned other;
    bit       followed;
    bank = bank_of(taken_request[serial].addr);
    followed = (answer_at[serial] >= 0) && plain_answer(serial);
    for (int k = bank_index[serial] + 1; k < bank_list[bank].size() && k <= bank_index[serial] + 16 && !followed; k++) begin
      followed = on_time(bank_list[bank][k]) && taken_request[bank_list[bank][k]].accept_edge >= turn_edge;
    end
    for (int k = bank_index[serial] - 1; k >= 0 && k >= bank_index[serial] - SCAN; k--) begin
      other = bank_list[bank][k];
      if (on_time(other)) begin
        if (answer_at[other] < turn_edge) begin
          break;
        end
        continue;
      end

      // Taken earlier but passed by this one at the crossbar: it was still
      // waiting in its port, which is a conflict of the request judged, and
      // it delays nothing ahead of it.
      if (turn_of(other) != NEVER && turn_of(other) > turn_edge) begin
        if (depth == 0 && taken_request[other].accept_edge < taken_request[serial].accept_edge) begin
          return 1'b1;
        end
        continue;
      end

      // answered before the turn, so neither waiting nor held back then
      if ((answer_at[other] >= 0) && answer_at[other] < turn_edge) begin
        continue;
      end

      // still waiting in its port or in the bank
      bounds(other, depth, turn_bound, lookup_bound);
      if (turn_bound >= turn_edge || lookup_bound >= turn_edge + 2) begin
        return 1'b1;
      end

      // A late hit or acknowledgement held back from its lane. An unanswered
      // load ahead of a hit that has been answered is no hit, because hits
      // leave a bank in order.
      if (answer_at[other] >= 0) begin
        if (answer_at[other] >= turn_edge && plain_answer(other)) begin
          return 1'b1;
        end
      end else if (!followed && !missed(other)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the previous request of the port left it before this one's turn
  function automatic bit port_ahead(int unsigned serial, longint turn_edge, int depth);
    longint turn_bound;
    longint lookup_bound;
    if (previous_of[serial] < 0) begin
      return 1'b0;
    end
    bounds(previous_of[serial], depth, turn_bound, lookup_bound);
    return turn_bound >= turn_edge;
  endfunction

  // The turn that the crossbar model gives may be late. Requests are judged
  // in the order in which they were taken, each from the verdicts on the
  // ones before it, so the judgement needs no recursion.
  function automatic bit judged(int unsigned serial);
    return !on_time(serial) && verdict[serial] != IN_TURN && verdict[serial] != SETTLED;
  endfunction

  function automatic void judge(int unsigned serial);
    longint turn;
    bit     result;
    if (on_time(serial) || verdict[serial] == SETTLED) begin
      return;
    end
    turn = turn_of(serial);
    result = turn == NEVER || port_ahead(serial, turn, 0) || bank_ahead(serial, turn, 1);
    verdict[serial] = result ? LATE : (answer_at[serial] >= 0) ? SETTLED : IN_TURN;
    bounds_edge[serial] = -1;
  endfunction

  // A verdict rests on those of the requests taken before, and an answer
  // can change it, so every open request is judged again once an edge, in
  // the order in which they were taken. A request answered long ago keeps
  // its last verdict.
  function automatic void refresh();
    int unsigned kept [$];
    int unsigned serial;
    if (refreshed_edge == l1c_tb.edge_number) begin
      return;
    end
    refreshed_edge = l1c_tb.edge_number;
    foreach (open_list[i]) begin
      serial = open_list[i];
      judge(serial);
      if (!on_time(serial) && verdict[serial] != SETTLED
          && (answer_at[serial] < 0 || answer_at[serial] > refreshed_edge - 2 * SCAN)) begin
        kept.push_back(serial);
      end
    end
    open_list = kept;
  endfunction

  function automatic bit conflict(int unsigned serial);
    request_t request;
    request = taken_request[serial];
    refresh();
    if (request.shared_bank || turn_of(serial) != request.accept_edge + 1) begin
      return 1'b1;
    end
    return port_ahead(serial, request.accept_edge + 1, 0) || bank_ahead(serial, request.accept_edge + 1, 0);
  endfunction

  // The fill that a load was forwarded from. Only a load whose lookup is
  // known to come before beat 0 of its line's fill, with no store to the
  // line and room in the miss entry, is known to be one of its targets.
  function automatic int forward_fill(int unsigned serial);
    request_t request;
    longint   turn_bound;
    longint   lookup_bound;
    longint   previous_beat0;
    int       found;
    int       loads;
    bit [41:0] line;
    request = taken_request[serial];
    line = line_of(request.addr);
    if (plain_answer(serial)) begin
      return -1;
    end
    refresh();
    bounds(serial, 0, turn_bound, lookup_bound);
    if (lookup_bound == NEVER) begin
      return -1;
    end
    found = -1;
    previous_beat0 = -1;
    foreach (l1c_tb.l2.fills[i]) begin
      if (l1c_tb.l2.fills[i].line != line || l1c_tb.l2.fills[i].beat0_edge < 0) begin
        continue;
      end
      if (l1c_tb.l2.fills[i].beat0_edge <= lookup_bound) begin
        previous_beat0 = l1c_tb.l2.fills[i].beat0_edge;
      end else if (found < 0) begin
        found = i;
      end
    end
    if (found < 0 || l1c_tb.l2.fills[found].beat1_edge < 0 || l1c_tb.l2.fills[found].beat1_edge >= answer_at[serial]) begin
      return -1;
    end
    loads = 0;
    for (int k = bank_list[bank_of(request.addr)].size() - 1; k >= 0; k--) begin
      request_t other;
      other = taken_request[bank_list[bank_of(request.addr)][k]];
      if (other.accept_edge <= previous_beat0 || other.accept_edge < request.accept_edge - 4 * SCAN) begin
        break;
      end
      if (line_of(other.addr) == line && other.accept_edge <= lookup_bound) begin
        if (other.write) begin
          return -1;
        end
        loads++;
      end
    end
    return (loads <= MERGE_LIMIT) ? found : -1;
  endfunction

  function automatic bit take(int b, bit [11:0] id, bit [127:0] data, longint clock_edge, output int unsigned serial);
    request_t request;
    serial = 0;
    if ($isunknown(id)) begin
      fail($sformatf("lane %0d identifier unknown at edge %0d", b, clock_edge));
      return 1'b0;
    end
    if (!by_id.exists(id)) begin
      fail($sformatf("lane %0d response with identifier %h at edge %0d matches no outstanding request", b, id, clock_edge));
      return 1'b0;
    end
    serial = by_id[id];
    request = outstanding[serial];
    outstanding.delete(serial);
    by_id.delete(id);
    answered[serial] = clock_edge;
    answer_at[serial] = clock_edge;
    answered_data[serial] = data;
    responses_total++;
    if (log_lanes) begin
      lane_ports[b].push_back(request.port);
      lane_edges[b].push_back(clock_edge);
    end
    l1c_tb.lsu.release_port(request.port);
    return 1'b1;
  endfunction

  function automatic void lane(int b, int unsigned serial, bit [127:0] data, longint clock_edge);
    request_t request;
    int latency;
    string message;
    longint fill_edge;
    int     fill_index;
    request = taken_request[serial];
    latency = int'(clock_edge - request.accept_edge);

    if (bank_of(request.addr) != b) begin
      fail($sformatf("response on lane %0d at edge %0d for %s", b, clock_edge, describe(request)));
      return;
    end
    if (latency < FIXED_LATENCY) begin
      fail($sformatf("response after %0d cycles at edge %0d, earlier than a hit, for %s", latency, clock_edge,
                     describe(request)));
    end
    if (request.expect_fixed) begin
      if (conflict(serial)) begin
        fixed_excused++;
      end else begin
        fixed_checked++;
        if (latency < fixed_latency_min) begin
          fixed_latency_min = latency;
        end
        if (latency > fixed_latency_max) begin
          fixed_latency_max = latency;
        end
        if (latency != FIXED_LATENCY) begin
          fail($sformatf("request with no conflict answered after %0d cycles, expected %0d: %s", latency,
                         FIXED_LATENCY, describe(request)));
        end
      end
    end

    if (request.write) begin
      if (data !== 128'd0) begin
        fail($sformatf("store acknowledgement carries data %h at edge %0d: %s", data, clock_edge, describe(request)));
      end
      l1c_tb.ref_model.store_acknowledged(request.serial, clock_edge);
      return;
    end

    if ($isunknown(data)) begin
      fail($sformatf("load data unknown at edge %0d: %s", clock_edge, describe(request)));
      return;
    end
    message = l1c_tb.ref_model.check_load(request.port, request.addr, request.accept_edge, clock_edge, data);
    if (message != "") begin
      fail($sformatf("wrong data at edge %0d for %s: %s (data %h, ordered value %h)", clock_edge, describe(request),
                     message, data, l1c_tb.ref_model.ordered_chunk(request.addr)));
    end

    // forwards from a fill that ended after the request was accepted
    fill_index = forward_fill(serial);
    if (fill_index >= 0) begin
      fill_edge = l1c_tb.l2.fills[fill_index].beat1_edge;
      forwards_checked++;
      if (clock_edge - fill_edge > forward_latency_max) begin
        forward_latency_max = int'(clock_edge - fill_edge);
      end
      if (clock_edge - fill_edge > FORWARD_BOUND) begin
        fail($sformatf("forward at edge %0d, %0d cycles after beat 1 of its fill (bound %0d): %s", clock_edge,
                       clock_edge - fill_edge, FORWARD_BOUND, describe(request)));
      end
    end
  endfunction

endmodule
