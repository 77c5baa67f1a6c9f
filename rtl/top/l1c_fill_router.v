module l1c_fill_router (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         l2_fill_valid,
  output reg          l2_fill_ready,
  input  wire [4:0]   l2_fill_id,
  input  wire         l2_fill_beat,
  input  wire [255:0] l2_fill_data,
  input  wire [7:0]   bank_fill_credit,
  output reg  [7:0]   fill_valid,
  output wire [1:0]   fill_mshr,
  output wire         fill_beat,
  output wire [255:0] fill_data
);

  // input register
  reg  [261:0] entry;
  reg          entry_valid;
  reg          started;
  wire [261:0] incoming = {l2_fill_id, l2_fill_beat, l2_fill_data};
  wire         accept = l2_fill_valid & l2_fill_ready;

  // beat 0 waits for its bank's credit and beat 1 follows it
  reg  [7:0] credit;
  reg  [7:0] credit_in;
  wire [2:0] head_bank = entry[261:259];
  wire       head_beat = entry[256];
  wire       send = entry_valid & (head_beat | credit[head_bank]);
  wire [7:0] target = send ? (8'h01 << head_bank) : 8'h00;
  wire [7:0] spent = head_beat ? 8'h00 : target;
  wire [7:0] credit_next = (credit | credit_in) & ~spent;

  // ready is low while the register holds a beat 0 without its bank's credit, so beat 1
  // is taken only when its fill holds the credit, and the forward bound, which counts
  // from beat 1, never takes in the wait for the previous fill of that bank. The taken
  // beat and the held one are judged apart and picked last, to keep the port path short.
  wire entry_valid_next = accept | (entry_valid & ~send);
  wire waiting_taken = ~l2_fill_beat & ~credit_next[l2_fill_id[4:2]];
  wire waiting_held = entry_valid & ~send & ~head_beat & ~credit_next[head_bank];
  wire waiting = accept ? waiting_taken : waiting_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      entry_valid <= 1'b0;
      l2_fill_ready <= 1'b0;
      credit <= 8'h00;
      credit_in <= 8'h00;
      fill_valid <= 8'h00;
    end else begin
      started <= 1'b1;
      entry_valid <= entry_valid_next;
      l2_fill_ready <= started & ~waiting;
      credit_in <= bank_fill_credit;
      credit <= credit_next;
      fill_valid <= target;
    end
  end

  // a beat is taken only while the register is empty or leaving
  wire entry_clk;

  l1c_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry <= incoming;
  end

  // one fill bus for every bank, with a valid for each
  reg  [258:0] route;
  wire         route_clk;

  l1c_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always @(posedge route_clk) begin
    route <= entry[258:0];
  end

  assign fill_mshr = route[258:257];
  assign fill_beat = route[256];
  assign fill_data = route[255:0];

endmodule
