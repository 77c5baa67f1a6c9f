module l1c_miss_router (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   bank_l2_valid,
  input  wire [7:0]   bank_l2_write,
  input  wire [239:0] bank_l2_tag,
  input  wire [47:0]  bank_l2_set,
  input  wire [23:0]  bank_l2_offset,
  input  wire [63:0]  bank_l2_byte_en,
  input  wire [511:0] bank_l2_wdata,
  input  wire [15:0]  bank_l2_mshr,
  output reg  [7:0]   bank_l2_grant,
  output reg          l2_miss_valid,
  input  wire         l2_miss_ready,
  output wire         l2_miss_write,
  output wire [41:0]  l2_miss_addr,
  output wire [7:0]   l2_miss_byte_en,
  output wire [63:0]  l2_miss_wdata,
  output wire [4:0]   l2_miss_id
);

  // lowest set bit
  function [7:0] first_one;
    input [7:0] request;
    integer k;
    reg seen;
    begin
      seen = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        first_one[k] = request[k] & ~seen;
        seen = seen | request[k];
      end
    end
  endfunction

  // bits above the one set
  function [7:0] above;
    input [7:0] one_hot;
    integer k;
    reg seen;
    begin
      seen = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        above[k] = seen;
        seen = seen | one_hot[k];
      end
    end
  endfunction

  function [2:0] encode;
    input [7:0] one_hot;
    integer k;
    begin
      encode = 3'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (one_hot[k]) begin
          encode = encode | k[2:0];
        end
      end
    end
  endfunction

  reg  [7:0] granted_last;
  reg        copying;
  reg  [7:0] after_last;
  reg  [2:0] grant_bank;
  reg  [1:0] count;

  // arbitration from the bank after the last one granted, where a granted
  // head is stale until the bank shows the next one and the queue must hold
  // everything already granted
  wire       room = ({1'b0, count} + {2'b00, copying}) <= 3'd2;
  wire [7:0] eligible = bank_l2_valid & ~bank_l2_grant & ~granted_last;
  wire [7:0] later = eligible & after_last;
  wire [7:0] pick = (|later) ? first_one(later) : first_one(eligible);
  wire [7:0] grant = room ? pick : 8'h00;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_l2_grant <= 8'h00;
      granted_last <= 8'h00;
      copying <= 1'b0;
      after_last <= 8'h00;
      grant_bank <= 3'd0;
    end else begin
      bank_l2_grant <= grant;
      granted_last <= bank_l2_grant;
      copying <= |grant;
      if (|grant) begin
        after_last <= above(grant);
        grant_bank <= encode(grant);
      end
    end
  end

  // copy of the granted head, with the bank number inserted
  reg [113:0] head;
  integer     source;

  always @(*) begin
    head = 114'd0;
    for (source = 0; source < 8; source = source + 1) begin
      if (bank_l2_grant[source]) begin
        head = head | {bank_l2_write[source],
                       bank_l2_tag[30*source+29 -: 30],
                       bank_l2_set[6*source+5 -: 6],
                       bank_l2_offset[3*source+2 -: 3],
                       bank_l2_byte_en[8*source+7 -: 8],
                       bank_l2_wdata[64*source+63 -: 64],
                       bank_l2_mshr[2*source+1 -: 2]};
      end
    end
  end

  wire [119:0] incoming = {head[113:77], grant_bank, head[76:2], grant_bank, head[1:0]};

  // output register and a two-entry skid
  reg  [119:0] out_entry;
  reg  [119:0] skid_first;
  reg  [119:0] skid_second;
  wire         pop = l2_miss_valid & l2_miss_ready;
  wire [1:0]   target = count - {1'b0, pop};
  wire         out_load = (pop & (count >= 2'd2)) | (copying & (target == 2'd0));
  wire         first_load = (pop & (count == 2'd3)) | (copying & (target == 2'd1));
  wire         second_load = copying & (target == 2'd2);
  wire [1:0]   count_next = count + {1'b0, copying} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      l2_miss_valid <= 1'b0;
    end else begin
      count <= count_next;
      l2_miss_valid <= (count_next != 2'd0);
    end
  end

  wire out_clk;
  wire first_clk;
  wire second_clk;

  l1c_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  l1c_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  l1c_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge out_clk) begin
    out_entry <= (pop & (count >= 2'd2)) ? skid_first : incoming;
  end

  always @(posedge first_clk) begin
    skid_first <= (pop & (count == 2'd3)) ? skid_second : incoming;
  end

  always @(posedge second_clk) begin
    skid_second <= incoming;
  end

  assign l2_miss_write = out_entry[119];
  assign l2_miss_addr = out_entry[118:77];
  assign l2_miss_byte_en = out_entry[76:69];
  assign l2_miss_wdata = out_entry[68:5];
  assign l2_miss_id = out_entry[4:0];

endmodule
