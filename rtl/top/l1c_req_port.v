module l1c_req_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        open,
  input  wire        withhold,
  input  wire        lsu_valid,
  output reg         lsu_ready,
  input  wire        lsu_write,
  input  wire [41:0] lsu_addr,
  input  wire [7:0]  lsu_byte_en,
  input  wire [63:0] lsu_wdata,
  input  wire [11:0] lsu_id,
  output wire        accept,
  output reg         head_valid,
  output wire        head_write,
  output wire [41:0] head_addr,
  output wire [7:0]  head_byte_en,
  output wire [63:0] head_wdata,
  output wire [11:0] head_id,
  output wire [7:0]  head_bank,
  input  wire        head_pop,
  output reg         load_accepted,
  output wire [38:0] accepted_line
);

  reg  [134:0] main_entry;
  reg  [134:0] skid_entry;
  reg          skid_valid;
  reg          into_skid;

  // the bank is decoded on entry to keep it off the crossbar path
  wire [7:0]   bank = 8'h01 << lsu_addr[5:3];
  wire [134:0] incoming = {bank, lsu_write, lsu_addr, lsu_byte_en, lsu_wdata, lsu_id};

  assign accept = lsu_valid & lsu_ready;

  // entry moves
  wire main_load = (~head_valid | head_pop) & (accept | skid_valid);
  wire skid_load = accept & head_valid & (~head_pop | skid_valid);
  wire main_valid_next = main_load | (head_valid & ~head_pop);
  wire skid_valid_next = skid_load | (skid_valid & ~head_pop);

  always @(posedge clk) begin
    if (!rst_n) begin
      load_accepted <= 1'b0;
      into_skid <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      lsu_ready <= 1'b0;
    end else begin
      load_accepted <= accept & ~lsu_write;
      into_skid <= skid_load;
      head_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      lsu_ready <= open & ~withhold & ~(main_valid_next & skid_valid_next);
    end
  end

  // entry data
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

  // line address of the load taken at the last edge, for the prefetcher
  assign accepted_line = into_skid ? skid_entry[125:87] : main_entry[125:87];

  assign head_bank = main_entry[134:127];
  assign head_write = main_entry[126];
  assign head_addr = main_entry[125:84];
  assign head_byte_en = main_entry[83:76];
  assign head_wdata = main_entry[75:12];
  assign head_id = main_entry[11:0];

endmodule
