module l1c_bank_request #(
  parameter DEPTH = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        req_valid,
  input  wire        req_prefetch,
  input  wire        req_write,
  input  wire [29:0] req_tag,
  input  wire [5:0]  req_set,
  input  wire [2:0]  req_offset,
  input  wire [7:0]  req_byte_en,
  input  wire [63:0] req_wdata,
  input  wire [11:0] req_id,
  input  wire        req_gap,
  output reg         req_credit,

  output wire        demand_valid,
  output wire        demand_write,
  output wire [29:0] demand_tag,
  output wire [5:0]  demand_set,
  output wire [2:0]  demand_offset,
  output wire [7:0]  demand_byte_en,
  output wire [63:0] demand_wdata,
  output wire [11:0] demand_id,
  input  wire        demand_take,

  output reg         probe_valid,
  output reg  [29:0] probe_tag,
  output reg  [5:0]  probe_set,
  input  wire        probe_take,

  output reg         gap
);

  localparam WIDTH = 124;
  localparam [31:0] LAST_INDEX = DEPTH - 1;
  localparam [31:0] DEPTH_COUNT = DEPTH;
  localparam [3:0]  LAST = LAST_INDEX[3:0];
  localparam [4:0]  CREDITS = DEPTH_COUNT[4:0];

  // input register
  reg             in_valid;
  reg             in_prefetch;
  reg [WIDTH-1:0] in_entry;

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      gap <= 1'b0;
    end else begin
      in_valid <= req_valid;
      gap <= req_gap;
    end
  end

  always @(posedge clk) begin
    in_prefetch <= req_prefetch;
    in_entry <= {req_write, req_tag, req_set, req_offset, req_byte_en, req_wdata, req_id};
  end

  wire in_demand = in_valid & ~in_prefetch;
  wire in_probe = in_valid & in_prefetch;

  // queue entries, stored by field so that each read is a plain multiplexer
  reg  [3:0]        head;
  reg  [3:0]        tail;
  reg  [4:0]        count;
  wire [31*DEPTH-1:0] entry_upper;
  wire [6*DEPTH-1:0]  entry_set;
  wire [87*DEPTH-1:0] entry_lower;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire            entry_clk;
      wire            entry_load = in_demand & (tail == i);
      reg [WIDTH-1:0] data;

      l1c_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= in_entry;
      end

      assign entry_upper[i*31 +: 31] = data[123:93];
      assign entry_set[i*6 +: 6] = data[92:87];
      assign entry_lower[i*87 +: 87] = data[86:0];
    end
  endgenerate

  // head or bypass
  wire             empty = (count == 5'd0);
  wire [30:0]      selected_high = empty ? in_entry[123:93] : entry_upper[head*31 +: 31];
  wire [86:0]      selected_low = empty ? in_entry[86:0] : entry_lower[head*87 +: 87];

  wire [3:0] head_next = (head == LAST) ? 4'd0 : head + 4'd1;
  wire [3:0] tail_next = (tail == LAST) ? 4'd0 : tail + 4'd1;

  // the set of the head entry is kept in its own register, so the issue select and the
  // line-state read behind it start from a flop instead of the wide head multiplexer
  reg  [5:0] head_set;
  wire [5:0] in_set = in_entry[92:87];
  wire [5:0] stay_set = (in_demand & (head == tail)) ? in_set : entry_set[head*6 +: 6];
  wire [5:0] move_set = (in_demand & (head_next == tail)) ? in_set : entry_set[head_next*6 +: 6];

  always @(posedge clk) begin
    head_set <= demand_take ? move_set : stay_set;
  end

  assign demand_valid = ~empty | in_demand;
  assign demand_write = selected_high[30];
  assign demand_tag = selected_high[29:0];
  assign demand_set = empty ? in_set : head_set;
  assign demand_offset = selected_low[86:84];
  assign demand_byte_en = selected_low[83:76];
  assign demand_wdata = selected_low[75:12];
  assign demand_id = selected_low[11:0];

  // demand_take comes late in the cycle, so it only picks between precomputed values
  wire [4:0] count_keep = count + {4'd0, in_demand};
  wire [4:0] count_take = count_keep - 5'd1;

  always @(posedge clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      if (in_demand) begin
        tail <= tail_next;
      end
      if (demand_take) begin
        head <= head_next;
      end
      count <= demand_take ? count_take : count_keep;
    end
  end

  // credits, one per entry after reset and one per request that leaves
  reg  [4:0] credit_backlog;
  wire       backlog = (credit_backlog != 5'd0);
  wire [4:0] backlog_spent = backlog ? credit_backlog - 5'd1 : 5'd0;

  always @(posedge clk) begin
    if (reset) begin
      credit_backlog <= CREDITS;
      req_credit <= 1'b0;
    end else begin
      credit_backlog <= demand_take ? credit_backlog : backlog_spent;
      req_credit <= backlog | demand_take;
    end
  end

  // probe register
  wire probe_clk;

  l1c_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (in_probe | reset),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always @(posedge probe_clk) begin
    probe_tag <= in_entry[122:93];
    probe_set <= in_entry[92:87];
  end

  always @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else if (in_probe) begin
      probe_valid <= 1'b1;
    end else if (probe_take) begin
      probe_valid <= 1'b0;
    end
  end

endmodule
