`timescale 1ns/1ps

module l1c_scoreboard (
  input wire [7:0]    rsp_valid,
  input wire [95:0]   rsp_id,
  input wire [1023:0] rsp_data
);

  import l1c_tb_pkg::*;

  localparam int FIXED_LATENCY = 8;
  localparam int FORWARD_BOUND = 160;

  request_t outstanding [int unsigned];
  int unsigned by_id [bit [11:0]];
  longint      answered [int unsigned];
  longint      taken [int unsigned];
  bit [127:0]  answered_data [int unsigned];

  // limits, set by the tests
  int answer_limit = 2000;

  // counts
  int unsigned responses_total;
  int unsigned fixed_checked;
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
    by_id[request.id] = request.serial;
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
    for (int b = 0; b < 8; b++) begin
      if (rsp_valid[b] === 1'b1) begin
        lane(b, rsp_id[12*b +: 12], rsp_data[128*b +: 128], clock_edge);
      end
    end

    // every request is answered in bounded time
    foreach (outstanding[serial]) begin
      if (clock_edge - outstanding[serial].accept_edge == answer_limit) begin
        fail($sformatf("no response after %0d cycles: %s", answer_limit, describe(outstanding[serial])));
      end
    end
  endfunction

  function automatic void lane(int b, bit [11:0] id, bit [127:0] data, longint clock_edge);
    request_t request;
    int unsigned serial;
    int latency;
    string message;
    longint fill_edge;
    if ($isunknown(id)) begin
      fail($sformatf("lane %0d identifier unknown at edge %0d", b, clock_edge));
      return;
    end
    if (!by_id.exists(id)) begin
      fail($sformatf("lane %0d response with identifier %h at edge %0d matches no outstanding request", b, id, clock_edge));
      return;
    end
    serial = by_id[id];
    request = outstanding[serial];
    outstanding.delete(serial);
    by_id.delete(id);
    answered[serial] = clock_edge;
    answered_data[serial] = data;
    responses_total++;
    if (log_lanes) begin
      lane_ports[b].push_back(request.port);
      lane_edges[b].push_back(clock_edge);
    end
    l1c_tb.lsu.release_port(request.port);
    latency = int'(clock_edge - request.accept_edge);

    if (bank_of(request.addr) != b) begin
      fail($sformatf("response on lane %0d at edge %0d for %s", b, clock_edge, describe(request)));
      return;
    end
    if (latency < FIXED_LATENCY) begin
      fail($sformatf("response after %0d cycles at edge %0d, earlier than a hit, for %s", latency, clock_edge,
                     describe(request)));
    end
    if (request.expect_fixed && request.conflict_free) begin
      fixed_checked++;
      if (latency < fixed_latency_min) begin
        fixed_latency_min = latency;
      end
      if (latency > fixed_latency_max) begin
        fixed_latency_max = latency;
      end
      if (latency != FIXED_LATENCY) begin
        fail($sformatf("conflict-free request answered after %0d cycles, expected %0d: %s",
                       latency, FIXED_LATENCY, describe(request)));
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
    fill_edge = l1c_tb.l2.last_fill(line_of(request.addr), request.accept_edge, clock_edge);
    if (fill_edge >= 0) begin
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
