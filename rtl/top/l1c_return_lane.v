module l1c_return_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bank_rsp_valid,
  input  wire         bank_rsp_forward,
  input  wire [11:0]  bank_rsp_id,
  input  wire [127:0] bank_rsp_data,
  output reg          rsp_stall,
  output reg          fwd_credit,
  input  wire         take_hit,
  input  wire         take_fwd,
  output reg          lsu_valid,
  output reg  [11:0]  lsu_id,
  output reg  [127:0] lsu_data
);

  wire [139:0] incoming = {bank_rsp_id, bank_rsp_data};
  wire         push = bank_rsp_valid & ~bank_rsp_forward;

  // return register and hit skid as one five-entry queue: the limiter
  // takes a hit two edges after the lane has taken it, so two entries are
  // held at a sustained hit a cycle, and three more can arrive before the
  // bank obeys the stall
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [2:0]   count;
  wire [699:0] entries;
  wire [2:0]   count_next = count + {2'b00, push} - {2'b00, take_hit};

  function [2:0] after;
    input [2:0] pointer;
    begin
      after = (pointer == 3'd4) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  genvar slot;
  generate
    for (slot = 0; slot < 5; slot = slot + 1) begin : g_entry
      reg  [139:0] data;
      wire         entry_clk;

      l1c_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push & (write_pointer == slot)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= incoming;
      end

      assign entries[140*slot+139:140*slot] = data;
    end
  endgenerate

  reg [139:0] head;

  always @(*) begin
    case (read_pointer)
      3'd0: head = entries[139:0];
      3'd1: head = entries[279:140];
      3'd2: head = entries[419:280];
      3'd3: head = entries[559:420];
      default: head = entries[699:560];
    endcase
  end

  // forward register
  reg [139:0] forward;
  wire        forward_clk;
  wire        fwd_arrive = bank_rsp_valid & bank_rsp_forward;

  l1c_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (fwd_arrive | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always @(posedge forward_clk) begin
    forward <= incoming;
  end

  // the stall is raised while three entries are held, because two more
  // hits can reach the queue before the bank obeys it
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      rsp_stall <= 1'b0;
      fwd_credit <= 1'b0;
      lsu_valid <= 1'b0;
    end else begin
      write_pointer <= push ? after(write_pointer) : write_pointer;
      read_pointer <= take_hit ? after(read_pointer) : read_pointer;
      count <= count_next;
      rsp_stall <= (count_next >= 3'd3);
      fwd_credit <= take_fwd;
      lsu_valid <= take_hit | take_fwd;
    end
  end

  // port output register
  wire output_clk;

  l1c_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_hit | take_fwd | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    lsu_id <= take_fwd ? forward[139:128] : head[139:128];
    lsu_data <= take_fwd ? forward[127:0] : head[127:0];
  end

endmodule
