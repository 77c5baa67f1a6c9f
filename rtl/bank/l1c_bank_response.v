module l1c_bank_response (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         response,
  input  wire [11:0]  response_id,
  input  wire [3:0]   response_way,
  input  wire [127:0] way0_data,
  input  wire [127:0] way1_data,
  input  wire [127:0] way2_data,
  input  wire [127:0] way3_data,

  input  wire         forward_valid,
  input  wire [11:0]  forward_id,
  input  wire [127:0] forward_data,
  output wire         forward_take,
  output wire         forward_denied,

  output wire         response_hold,
  input  wire         rsp_stall,
  input  wire         fwd_credit,

  output reg          rsp_valid,
  output reg          rsp_forward,
  output reg  [11:0]  rsp_id,
  output reg  [127:0] rsp_data
);

  // data stage
  reg        s2_valid;
  reg [11:0] s2_id;
  reg [3:0]  s2_way;

  always @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= response;
    end
  end

  always @(posedge clk) begin
    s2_id <= response_id;
    s2_way <= response_way;
  end

  // a store acknowledgement selects no way and carries zero data
  wire [127:0] s2_data = ({128{s2_way[0]}} & way0_data) | ({128{s2_way[1]}} & way1_data) | ({128{s2_way[2]}} & way2_data) | ({128{s2_way[3]}} & way3_data);

  // captured stall and forward credit
  reg stall;
  reg credit_return;
  reg credit;

  always @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      stall <= rsp_stall;
      credit_return <= fwd_credit;
    end
  end

  // response buffer, two entries
  reg  [1:0]   buffer_count;
  reg          read_slot;
  reg          write_slot;
  reg  [139:0] buffer0;
  reg  [139:0] buffer1;
  wire         buffer_empty = (buffer_count == 2'd0);
  wire [139:0] buffer_head = read_slot ? buffer1 : buffer0;

  wire send_buffer = ~stall & ~buffer_empty;
  wire send_direct = ~stall & buffer_empty & s2_valid;
  wire push = s2_valid & (stall | ~buffer_empty);
  wire send_hit = send_buffer | send_direct;

  assign response_hold = stall | ~buffer_empty;

  wire buffer0_clk;
  wire buffer1_clk;

  l1c_clock_gate u_buffer0_gate (
    .clk         (clk),
    .enable      ((push & ~write_slot) | reset),
    .test_enable (scan_en),
    .gated_clk   (buffer0_clk)
  );

  l1c_clock_gate u_buffer1_gate (
    .clk         (clk),
    .enable      ((push & write_slot) | reset),
    .test_enable (scan_en),
    .gated_clk   (buffer1_clk)
  );

  always @(posedge buffer0_clk) begin
    buffer0 <= {s2_id, s2_data};
  end

  always @(posedge buffer1_clk) begin
    buffer1 <= {s2_id, s2_data};
  end

  always @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, send_buffer};
      read_slot <= read_slot ^ send_buffer;
      write_slot <= write_slot ^ push;
    end
  end

  // forwards take only a cycle that no hit or acknowledgement needs
  wire send_forward = ~send_hit & forward_valid & credit;

  assign forward_take = send_forward;
  assign forward_denied = send_hit & forward_valid & credit;

  always @(posedge clk) begin
    if (reset) begin
      credit <= 1'b1;
    end else begin
      credit <= (credit & ~send_forward) | credit_return;
    end
  end

  // bank output register
  wire         load_output = send_hit | send_forward;
  wire [139:0] output_next = send_buffer ? buffer_head : send_direct ? {s2_id, s2_data} : {forward_id, forward_data};
  wire         output_clk;

  l1c_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    rsp_id <= output_next[139:128];
    rsp_data <= output_next[127:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_forward <= 1'b0;
    end else begin
      rsp_valid <= load_output;
      rsp_forward <= send_forward;
    end
  end

endmodule
