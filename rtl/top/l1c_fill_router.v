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
  output wire [7:0]   fill_mshr,
  output wire [3:0]   fill_beat,
  output wire [1023:0] fill_data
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

  // The fill bus has a copy of its register for each bank column (banks c and
  // c + 4), so that each copy sits by its column and the wire from the input
  // register, which has the whole cycle, takes most of the way. With one register
  // in the south strip by the fill pins, the bus to u_bank4 ran 660 um and missed
  // setup by 142 ps on the routed top. The copies load the same beat in the same
  // cycle; each is a module of its own, so that synthesis does not merge them.
  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_copy
      wire [258:0] route;

      l1c_fill_copy u_copy (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (send),
        .beat    (entry[258:0]),
        .route   (route)
      );

      assign fill_mshr[2*column+1:2*column] = route[258:257];
      assign fill_beat[column] = route[256];
      assign fill_data[256*column+255:256*column] = route[255:0];
    end
  endgenerate

endmodule

// one copy of the fill bus register, loaded with each beat that leaves
(* keep_hierarchy *)
module l1c_fill_copy (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load,
  input  wire [258:0] beat,
  output reg  [258:0] route
);

  wire route_clk;

  l1c_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always @(posedge route_clk) begin
    route <= beat;
  end

endmodule
