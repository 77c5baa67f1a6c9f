module l1c_miss_router (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   stage_valid,
  input  wire [7:0]   stage_loading,
  input  wire [911:0] stage_entry,
  output wire [7:0]   take_next,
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

  reg        copying;
  reg  [7:0] take;
  reg  [7:0] after_last;
  reg  [2:0] take_bank;
  reg  [1:0] count;

  // Arbitration over the bank stages from the bank after the last one
  // taken, where the queue must hold everything already taken. A stage that
  // copies a head at this edge can be taken in the next cycle.
  wire       room = ({1'b0, count} + {2'b00, copying}) <= 3'd2;
  wire [7:0] eligible = (stage_valid & ~take) | stage_loading;
  wire [7:0] later = eligible & after_last;
  wire [7:0] pick = (|later) ? first_one(later) : first_one(eligible);
  assign take_next = room ? pick : 8'h00;

  always @(posedge clk) begin
    if (!rst_n) begin
      take <= 8'h00;
      copying <= 1'b0;
      after_last <= 8'h00;
      take_bank <= 3'd0;
    end else begin
      take <= take_next;
      copying <= |take_next;
      if (|take_next) begin
        after_last <= above(take_next);
        take_bank <= encode(take_next);
      end
    end
  end

  // copy of the stage taken, with the bank number inserted; each stage
  // gives its entry only when it is taken, so the merge is an OR
  reg [113:0] head;
  integer     source;

  always @(*) begin
    head = 114'd0;
    for (source = 0; source < 8; source = source + 1) begin
      head = head | stage_entry[114*source+113 -: 114];
    end
  end

  wire [119:0] incoming = {head[113:77], take_bank, head[76:2], take_bank, head[1:0]};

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
