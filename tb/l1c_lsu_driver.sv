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

  // Crossbar model: the requests that each port holds, oldest first, and a
  // rotating pointer per bank as the crossbar keeps it. It gives every
  // request the edge at which the crossbar register takes it, on the
  // assumption that no bank stalls. The scoreboard judges the stalls.
  int unsigned waiting [4][$];
  int          waiting_bank [4][$];
  int          pointer [8];
  int          held_count [4];
  longint      grant_edge [$];
  bit          turn_unknown [$];
  int unsigned gaps_seen = 0;
  int unsigned gaps_unsure = 0;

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
    clear_model();
  end

  function automatic void clear_model();
    for (int p = 0; p < 4; p++) begin
      waiting[p].delete();
      waiting_bank[p].delete();
      held_count[p] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      pointer[b] = 0;
    end
  endfunction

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

  // a core reset cancels what the ports hold
  function automatic void cancel_all();
    clear_model();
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
    bit gap;
    for (int p = 0; p < 4; p++) begin
      if (!in_reset && $isunknown(req_ready[p])) begin
        fail($sformatf("lsu_req_ready[%0d] is unknown at edge %0d", p, clock_edge));
      end
      if (presenting[p] && req_ready[p] === 1'b1) begin
        request_t request;
        request = queue[p].pop_front();
        request.accept_edge = clock_edge;
        request.grant_edge = NEVER;
        request.shared_bank = 1'b0;
        request.turn_unknown = 1'b0;
        request.may_block = 1'b0;
        if (request.blocking) begin
          held_back[p] = 1'b1;
        end
        accepted.push_back(request);
      end
    end

    // another port sending to the same bank in the same cycle
    foreach (accepted[i]) begin
      foreach (accepted[j]) begin
        if (i != j && bank_of(accepted[i].addr) == bank_of(accepted[j].addr)) begin
          accepted[i].shared_bank = 1'b1;
        end
      end
    end

    // A gap is a cycle with ready low on all four ports although a port
    // had room. The crossbar then passes nothing in the next cycle. With
    // every port full the bench cannot tell a gap, so the turns of the
    // requests still waiting become unknown.
    gap = 1'b0;
    if (!in_reset && req_ready === 4'd0) begin
      for (int p = 0; p < 4; p++) begin
        if (held_count[p] < 2) begin
          gap = 1'b1;
        end
      end
      if (gap) begin
        gaps_seen++;
      end else begin
        gaps_unsure++;
        for (int p = 0; p < 4; p++) begin
          foreach (waiting[p][k]) begin
            turn_unknown[waiting[p][k]] = 1'b1;
          end
        end
      end
    end

    foreach (accepted[i]) begin
      waiting[accepted[i].port].push_back(accepted[i].serial);
      waiting_bank[accepted[i].port].push_back(bank_of(accepted[i].addr));
      while (grant_edge.size() <= accepted[i].serial) begin
        grant_edge.push_back(NEVER);
        turn_unknown.push_back(1'b1);
      end
      turn_unknown[accepted[i].serial] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      held_count[p] = waiting[p].size();
    end

    // one grant per bank among the port heads, in rotating order
    if (!gap) begin
      int  head_bank [4];
      bit  granted [4];
      for (int p = 0; p < 4; p++) begin
        head_bank[p] = (waiting[p].size() != 0) ? waiting_bank[p][0] : -1;
        granted[p] = 1'b0;
      end
      for (int b = 0; b < 8; b++) begin
        for (int step = 0; step < 4; step++) begin
          int p;
          p = (pointer[b] + step) % 4;
          if (head_bank[p] == b) begin
            granted[p] = 1'b1;
            pointer[b] = (p + 1) % 4;
            break;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (granted[p]) begin
          grant_edge[waiting[p][0]] = clock_edge + 1;
          void'(waiting[p].pop_front());
          void'(waiting_bank[p].pop_front());
        end
      end
    end
  endfunction

endmodule
