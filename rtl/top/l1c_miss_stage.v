module l1c_miss_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bank_l2_valid,
  input  wire         bank_l2_write,
  input  wire [29:0]  bank_l2_tag,
  input  wire [5:0]   bank_l2_set,
  input  wire [2:0]   bank_l2_offset,
  input  wire [7:0]   bank_l2_byte_en,
  input  wire [63:0]  bank_l2_wdata,
  input  wire [1:0]   bank_l2_mshr,
  output reg          bank_l2_grant,
  input  wire         take_next,
  output reg          entry_valid,
  output wire [113:0] entry_taken
);

  // The router's choice is registered here as well as in the router, so
  // that each stage gates its own entry and only data crosses the die to
  // the router's merge (run T5: the registered choice fanned out from the
  // router to all eight stages and the data came back in the same cycle).
  reg          take;
  reg  [113:0] entry;

  // The bank shows a granted head for two more cycles, so it is not granted
  // again until then. The entry is free for the copy when it is empty or
  // the router takes it in this cycle.
  reg  granted_last;
  wire free = ~entry_valid | take;
  wire grant_next = bank_l2_valid & ~bank_l2_grant & ~granted_last & free;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_l2_grant <= 1'b0;
      granted_last <= 1'b0;
      entry_valid <= 1'b0;
      take <= 1'b0;
    end else begin
      bank_l2_grant <= grant_next;
      take <= take_next;
      granted_last <= bank_l2_grant;
      entry_valid <= bank_l2_grant | (entry_valid & ~take);
    end
  end

  // copy of the granted head
  wire entry_clk;

  l1c_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (bank_l2_grant | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry <= {bank_l2_write, bank_l2_tag, bank_l2_set, bank_l2_offset, bank_l2_byte_en, bank_l2_wdata, bank_l2_mshr};
  end

  assign entry_taken = entry & {114{take}};

endmodule
