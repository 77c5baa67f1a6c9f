module l1c_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         gap_slot_next,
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
  wire [495:0] head_request;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_head
      assign head_request[124*port+123:124*port] = {head_write[port],
                                                    head_addr[42*port+41:42*port+12],
                                                    head_addr[42*port+11:42*port+6],
                                                    head_addr[42*port+2:42*port],
                                                    head_byte_en[8*port+7:8*port],
                                                    head_wdata[64*port+63:64*port],
                                                    head_id[12*port+11:12*port]};
    end
  endgenerate

  // arbitration and credits of every bank, kept beside the ports
  // Each bank's arbitration has a copy of the gap slot register, loaded from the
  // gap control's next slot, so that the slot is not one register broadcast to
  // every bank and column: from the one register it took 260 ps to reach bank 3's
  // arbitration on the routed top. Each copy is a module of its own, so that
  // synthesis does not merge them.
  wire [7:0] gap_slot;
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
      wire [3:0]   wanted;
      wire         won;

      l1c_gap_copy u_gap (
        .clk   (clk),
        .rst_n (rst_n),
        .next  (gap_slot_next),
        .slot  (gap_slot[bank])
      );

      assign wanted[0] = head_valid[0] & head_bank[bank];
      assign wanted[1] = head_valid[1] & head_bank[8+bank];
      assign wanted[2] = head_valid[2] & head_bank[16+bank];
      assign wanted[3] = head_valid[3] & head_bank[24+bank];

      // a demand request needs a credit, and a probe takes the slot only
      // when no port wins it. The returned credit is used in the cycle it
      // arrives, because a register here would make the loop five cycles
      // and a four-entry bank queue could no longer take one request a cycle.
      wire [4:0] credits_next = credits + {4'd0, bank_req_credit[bank]} - {4'd0, won};

      assign grant[bank] = (gap_slot[bank] || !has_credit) ? 4'b0000 : rotate_pick(wanted, pointer);
      assign won = (|wanted) & has_credit & ~gap_slot[bank];
      assign probe_here[bank] = probe_valid & (probe_bank == bank) & ~gap_slot[bank] & ~won;

      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 5'd0;
          has_credit <= 1'b0;
          first_credit <= 1'b0;
          pointer <= 2'd0;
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
        end
      end

      assign started[bank] = first_credit;
      assign demand_sent[bank] = req_valid[bank] & ~req_prefetch[bank];
    end
  endgenerate

  // The multiplexer and the crossbar registers of a column's two banks sit
  // beneath that column, so the request wiring is spread along the south
  // strip instead of meeting at the ports.
  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      localparam NEAR = column;
      localparam FAR = column + 4;

      l1c_crossbar_column u_column (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .head_request  (head_request),
        .probe_tag     (probe_tag),
        .probe_set     (probe_set),
        .grant         ({grant[FAR], grant[NEAR]}),
        .probe_here    ({probe_here[FAR], probe_here[NEAR]}),
        .gap_slot      ({gap_slot[FAR], gap_slot[NEAR]}),
        .req_valid     ({req_valid[FAR], req_valid[NEAR]}),
        .req_prefetch  ({req_prefetch[FAR], req_prefetch[NEAR]}),
        .req_write     ({req_write[FAR], req_write[NEAR]}),
        .req_tag       ({req_tag[30*FAR+29:30*FAR], req_tag[30*NEAR+29:30*NEAR]}),
        .req_set       ({req_set[6*FAR+5:6*FAR], req_set[6*NEAR+5:6*NEAR]}),
        .req_offset    ({req_offset[3*FAR+2:3*FAR], req_offset[3*NEAR+2:3*NEAR]}),
        .req_byte_en   ({req_byte_en[8*FAR+7:8*FAR], req_byte_en[8*NEAR+7:8*NEAR]}),
        .req_wdata     ({req_wdata[64*FAR+63:64*FAR], req_wdata[64*NEAR+63:64*NEAR]}),
        .req_id        ({req_id[12*FAR+11:12*FAR], req_id[12*NEAR+11:12*NEAR]}),
        .req_gap       ({req_gap[FAR], req_gap[NEAR]})
      );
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

// one copy of the gap slot register: high in the cycle after the gap control
// decides a gap
(* keep_hierarchy *)
module l1c_gap_copy (
  input  wire clk,
  input  wire rst_n,
  input  wire next,
  output reg  slot
);

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= next;
    end
  end

endmodule
