`timescale 1ns/1ps

module l1c_lsu_driver (
  output reg  [3:0]   req_valid,
  input  wire [3:0]   req_ready,
  output reg  [3:0]   req_write,
  output reg  [167:0] req_addr,
  output reg  [31:0]  req_byte_en,
  output reg  [255:0] req_wdata,
  output reg  [47:0]  req_id
);

  import l1c_tb_pkg::*;

  request_t queue [4][$];
  bit       presenting [4];
  bit       held_back [4];
  int       idle_percent = 0;

  // port fields at the last edge, for the conflict check
  bit        shown_valid [4];
  bit [41:0] shown_addr [4];

  // The crossbar passes one request per bank a cycle. A request can only be
  // conflict-free when every earlier request to its bank has had its turn,
  // and a gap cycle pushes the turns still waiting back by one.
  longint    last_turn [8];

  initial begin
    req_valid = 4'd0;
    req_write = 4'd0;
    req_addr = '0;
    req_byte_en = '0;
    req_wdata = '0;
    req_id = '0;
    for (int p = 0; p < 4; p++) begin
      presenting[p] = 1'b0;
      held_back[p] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      last_turn[b] = -1;
    end
  end

  function automatic void send(request_t request);
    queue[request.port].push_back(request);
  endfunction

  function automatic int pending();
    int count = 0;
    for (int p = 0; p < 4; p++) begin
      count += queue[p].size();
    end
    return count;
  endfunction

  // a blocking request keeps the rest of its port back until it is answered
  function automatic void release_port(int port);
    held_back[port] = 1'b0;
  endfunction

  function automatic void flush();
    for (int p = 0; p < 4; p++) begin
      queue[p].delete();
      held_back[p] = 1'b0;
      presenting[p] = 1'b0;
    end
  endfunction

  // idle ports show random fields, so nothing may depend on them
  function automatic void drive(longint clock_edge);
    for (int p = 0; p < 4; p++) begin
      presenting[p] = 1'b0;
      if (queue[p].size() != 0 && !held_back[p] && queue[p][0].not_before <= clock_edge
          && $urandom_range(99, 0) >= idle_percent) begin
        presenting[p] = 1'b1;
      end
      if (presenting[p]) begin
        req_valid[p] = 1'b1;
        req_write[p] = queue[p][0].write;
        req_addr[42*p +: 42] = queue[p][0].addr;
        req_byte_en[8*p +: 8] = queue[p][0].byte_en;
        req_wdata[64*p +: 64] = queue[p][0].wdata;
        req_id[12*p +: 12] = queue[p][0].id;
      end else begin
        req_valid[p] = 1'b0;
        req_write[p] = 1'($urandom);
        req_addr[42*p +: 42] = {10'($urandom), 32'($urandom)};
        req_byte_en[8*p +: 8] = 8'($urandom);
        req_wdata[64*p +: 64] = {$urandom, $urandom};
        req_id[12*p +: 12] = 12'($urandom);
      end
    end
  endfunction

  // requests taken at this edge, in port order
  function automatic void sample(longint clock_edge, bit in_reset, ref request_t accepted [$]);
    for (int p = 0; p < 4; p++) begin
      shown_valid[p] = presenting[p];
      shown_addr[p] = req_addr[42*p +: 42];
    end
    for (int p = 0; p < 4; p++) begin
      if (!in_reset && $isunknown(req_ready[p])) begin
        fail($sformatf("lsu_req_ready[%0d] is unknown at edge %0d", p, clock_edge));
      end
      if (presenting[p] && req_ready[p] === 1'b1) begin
        request_t request;
        request = queue[p].pop_front();
        request.accept_edge = clock_edge;
        request.conflict_free = last_turn[bank_of(request.addr)] < clock_edge;
        last_turn[bank_of(request.addr)] = (last_turn[bank_of(request.addr)] < clock_edge)
                                           ? clock_edge : last_turn[bank_of(request.addr)] + 1;
        for (int q = 0; q < 4; q++) begin
          if (q != p && shown_valid[q] && bank_of(shown_addr[q]) == bank_of(request.addr)) begin
            request.conflict_free = 1'b0;
          end
        end
        if (request.blocking) begin
          held_back[p] = 1'b1;
        end
        accepted.push_back(request);
      end
    end
  endfunction

endmodule
