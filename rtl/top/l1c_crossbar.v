module l1c_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         gap_slot,
  input  wire [3:0]   head_valid,
  input  wire [3:0]   head_write,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [167:0] head_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0]  head_byte_en,
  input  wire [255:0] head_wdata,
  input  wire [47:0]  head_id,
  input  wire [31:0]  head_bank,
  output wire [3:0]   head_pop,
  input  wire         probe_valid,
  input  wire [2:0]   probe_bank,
  input  wire [29:0]  probe_tag,
  input  wire [5:0]   probe_set,
  output wire         probe_accept,
  input  wire [7:0]   bank_req_credit,
  output wire [7:0]   req_valid,
  output wire [7:0]   req_prefetch,
  output wire [7:0]   req_write,
  output wire [239:0] req_tag,
  output wire [47:0]  req_set,
  output wire [23:0]  req_offset,
  output wire [63:0]  req_byte_en,
  output wire [511:0] req_wdata,
  output wire [95:0]  req_id,
  output wire [7:0]   req_gap,
  output wire [7:0]   demand_sent,
  output reg          open
);

  function [3:0] rotate_pick;
    input [3:0] request;
    input [1:0] start;
    integer step;
    reg [1:0] index;
    reg found;
    begin
      rotate_pick = 4'b0000;
      found = 1'b0;
      for (step = 0; step < 4; step = step + 1) begin
        index = start + step[1:0];
        if (request[index] && !found) begin
          rotate_pick[index] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  // port heads as bank requests
  wire [123:0] head_request [0:3];

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_head
      assign head_request[port] = {head_write[port],
                                   head_addr[42*port+41:42*port+12],
                                   head_addr[42*port+11:42*port+6],
                                   head_addr[42*port+2:42*port],
                                   head_byte_en[8*port+7:8*port],
                                   head_wdata[64*port+63:64*port],
                                   head_id[12*port+11:12*port]};
    end
  endgenerate

  wire [123:0] probe_request = {1'b0, probe_tag, probe_set, 3'b000, 8'h00, 64'h0, 12'h000};

  wire [3:0] grant [0:7];
  wire [7:0] probe_here;
  wire [7:0] started;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      reg  [4:0]   credits;
      reg          has_credit;
      reg          first_credit;
      reg  [1:0]   pointer;
      reg          valid;
      reg          prefetch;
      reg          gap;
      reg  [123:0] request;
      wire [3:0]   wanted;
      wire         won;
      wire         load;
      wire         request_clk;
      reg  [123:0] selected;
      integer      source;

      assign wanted[0] = head_valid[0] & head_bank[bank];
      assign wanted[1] = head_valid[1] & head_bank[8+bank];
      assign wanted[2] = head_valid[2] & head_bank[16+bank];
      assign wanted[3] = head_valid[3] & head_bank[24+bank];

      // a demand request needs a credit, and a probe takes the slot only
      // when no port wins it. The returned credit is used in the cycle it
      // arrives, because a register here would make the loop five cycles
      // and a four-entry bank queue could no longer take one request a cycle.
      wire [4:0] credits_next = credits + {4'd0, bank_req_credit[bank]} - {4'd0, won};

      assign grant[bank] = (gap_slot || !has_credit) ? 4'b0000 : rotate_pick(wanted, pointer);
      assign won = (|wanted) & has_credit & ~gap_slot;
      assign probe_here[bank] = probe_valid & (probe_bank == bank) & ~gap_slot & ~won;
      assign load = won | probe_here[bank];

      always @(*) begin
        selected = probe_here[bank] ? probe_request : 124'd0;
        for (source = 0; source < 4; source = source + 1) begin
          if (grant[bank][source]) begin
            selected = selected | head_request[source];
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 5'd0;
          has_credit <= 1'b0;
          first_credit <= 1'b0;
          pointer <= 2'd0;
          valid <= 1'b0;
          prefetch <= 1'b0;
          gap <= 1'b0;
        end else begin
          credits <= credits_next;
          has_credit <= (credits_next != 5'd0);
          first_credit <= first_credit | bank_req_credit[bank];
          if (grant[bank][0]) begin
            pointer <= 2'd1;
          end
          if (grant[bank][1]) begin
            pointer <= 2'd2;
          end
          if (grant[bank][2]) begin
            pointer <= 2'd3;
          end
          if (grant[bank][3]) begin
            pointer <= 2'd0;
          end
          valid <= load;
          prefetch <= probe_here[bank];
          gap <= gap_slot;
        end
      end

      l1c_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
      );

      always @(posedge request_clk) begin
        request <= selected;
      end

      assign req_write[bank] = request[123];
      assign req_tag[30*bank+29:30*bank] = request[122:93];
      assign req_set[6*bank+5:6*bank] = request[92:87];
      assign req_offset[3*bank+2:3*bank] = request[86:84];
      assign req_byte_en[8*bank+7:8*bank] = request[83:76];
      assign req_wdata[64*bank+63:64*bank] = request[75:12];
      assign req_id[12*bank+11:12*bank] = request[11:0];
      assign started[bank] = first_credit;
      assign req_valid[bank] = valid;
      assign req_prefetch[bank] = prefetch;
      assign req_gap[bank] = gap;
      assign demand_sent[bank] = valid & ~prefetch;
    end
  endgenerate

  assign head_pop[0] = grant[0][0] | grant[1][0] | grant[2][0] | grant[3][0] | grant[4][0] | grant[5][0] | grant[6][0] | grant[7][0];
  assign head_pop[1] = grant[0][1] | grant[1][1] | grant[2][1] | grant[3][1] | grant[4][1] | grant[5][1] | grant[6][1] | grant[7][1];
  assign head_pop[2] = grant[0][2] | grant[1][2] | grant[2][2] | grant[3][2] | grant[4][2] | grant[5][2] | grant[6][2] | grant[7][2];
  assign head_pop[3] = grant[0][3] | grant[1][3] | grant[2][3] | grant[3][3] | grant[4][3] | grant[5][3] | grant[6][3] | grant[7][3];
  assign probe_accept = |probe_here;

  // the ports open once every bank has returned its first credit, so that
  // the first request after a reset finds a credit in its bank
  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= &started;
    end
  end

endmodule
