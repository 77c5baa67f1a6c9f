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

  // input register and skid
  reg  [261:0] main_entry;
  reg  [261:0] skid_entry;
  reg          main_valid;
  reg          skid_valid;
  reg          started;
  wire [261:0] incoming = {l2_fill_id, l2_fill_beat, l2_fill_data};
  wire         accept = l2_fill_valid & l2_fill_ready;

  // beat 0 waits for its bank's credit and beat 1 follows it
  reg  [7:0] credit;
  reg  [7:0] credit_in;
  wire [2:0] head_bank = main_entry[261:259];
  wire       head_beat = main_entry[256];
  wire       send = main_valid & (head_beat | credit[head_bank]);
  wire [7:0] target = send ? (8'h01 << head_bank) : 8'h00;
  wire [7:0] spent = head_beat ? 8'h00 : target;

  wire main_load = (~main_valid | send) & (accept | skid_valid);
  wire skid_load = accept & main_valid & (~send | skid_valid);
  wire main_valid_next = main_load | (main_valid & ~send);
  wire skid_valid_next = skid_load | (skid_valid & ~send);

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      l2_fill_ready <= 1'b0;
      credit <= 8'h00;
      credit_in <= 8'h00;
      fill_valid <= 8'h00;
    end else begin
      started <= 1'b1;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      l2_fill_ready <= started & ~(main_valid_next & skid_valid_next);
      credit_in <= bank_fill_credit;
      credit <= (credit | credit_in) & ~spent;
      fill_valid <= target;
    end
  end

  wire main_clk;
  wire skid_clk;

  l1c_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  l1c_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    main_entry <= skid_valid ? skid_entry : incoming;
  end

  always @(posedge skid_clk) begin
    skid_entry <= incoming;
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
    route <= main_entry[258:0];
  end

  assign fill_mshr = route[258:257];
  assign fill_beat = route[256];
  assign fill_data = route[255:0];

endmodule
