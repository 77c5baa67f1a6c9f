module l1c_bank_l2_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         slot_load,
  input  wire         enqueue,
  input  wire         entry_write,
  input  wire [29:0]  entry_tag,
  input  wire [5:0]   entry_set,
  input  wire [2:0]   entry_offset,
  input  wire [7:0]   entry_byte_en,
  input  wire [63:0]  entry_wdata,
  input  wire [1:0]   entry_mshr,
  output wire         room,

  input  wire [3:0]   read_pending,
  input  wire [119:0] line_tag,
  input  wire [23:0]  line_set,
  output wire [3:0]   read_taken,

  input  wire         l2_grant,
  output reg          l2_valid,
  output reg          l2_write,
  output reg  [29:0]  l2_tag,
  output reg  [5:0]   l2_set,
  output reg  [2:0]   l2_offset,
  output reg  [7:0]   l2_byte_en,
  output reg  [63:0]  l2_wdata,
  output reg  [1:0]   l2_mshr
);

  localparam WIDTH = 114;

  // demand line reads and stores, in order
  reg  [1:0]       head;
  reg  [1:0]       tail;
  reg  [2:0]       count;
  wire [WIDTH*4-1:0] entries;
  wire [WIDTH-1:0] new_entry = {entry_write, entry_tag, entry_set, entry_offset, entry_byte_en, entry_wdata, entry_mshr};

  assign room = (count != 3'd4);

  // the free tail entry takes the tag-stage request, and only an enqueue moves the tail past it
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      l1c_clock_gate u_gate (
        .clk         (clk),
        .enable      ((slot_load & room & (tail == i)) | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= new_entry;
      end

      assign entries[i*WIDTH +: WIDTH] = data;
    end
  endgenerate

  // prefetch reads wait in their miss entries and go only when no demand entry is queued
  wire [3:0] prefetch_select;

  assign prefetch_select[0] = read_pending[0];
  assign prefetch_select[1] = read_pending[1] & ~read_pending[0];
  assign prefetch_select[2] = read_pending[2] & ~read_pending[1] & ~read_pending[0];
  assign prefetch_select[3] = read_pending[3] & ~read_pending[2] & ~read_pending[1] & ~read_pending[0];

  reg grant;

  wire head_free = ~l2_valid | grant;
  wire load_demand = head_free & (count != 3'd0);
  wire load_prefetch = head_free & (count == 3'd0) & (|read_pending);

  assign read_taken = load_prefetch ? prefetch_select : 4'd0;

  wire [1:0] prefetch_entry = {prefetch_select[3] | prefetch_select[2], prefetch_select[3] | prefetch_select[1]};
  wire [WIDTH-1:0] demand_head = entries[head*WIDTH +: WIDTH];
  wire [WIDTH-1:0] prefetch_head = {1'b0, line_tag[prefetch_entry*30 +: 30], line_set[prefetch_entry*6 +: 6], 75'd0, prefetch_entry};
  wire [WIDTH-1:0] next_head = load_demand ? demand_head : prefetch_head;

  always @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      grant <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      if (enqueue) begin
        tail <= tail + 2'd1;
      end
      if (load_demand) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, enqueue} - {2'd0, load_demand};
      grant <= l2_grant;
      l2_valid <= load_demand | load_prefetch | (l2_valid & ~grant);
    end
  end

  // head register
  wire head_clk;

  l1c_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_demand | load_prefetch | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    l2_write <= next_head[113];
    l2_tag <= next_head[112:83];
    l2_set <= next_head[82:77];
    l2_offset <= next_head[76:74];
    l2_byte_en <= next_head[73:66];
    l2_wdata <= next_head[65:2];
    l2_mshr <= next_head[1:0];
  end

endmodule
