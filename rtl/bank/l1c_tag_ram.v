module l1c_tag_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [5:0]  read_row,
  output wire [29:0] read_tag_even,
  output wire [29:0] read_tag_odd,
  input  wire [1:0]  write_way,
  input  wire [5:0]  write_row,
  input  wire [29:0] write_tag
);

  wire        ram_read = read_enable & ~scan_en;
  wire        ram_write = (|write_way) & ~scan_en;
  wire [63:0] ram_write_data = {4'd0, write_tag, write_tag};
  // bits 63:60 are spare, never written and never read
  wire [63:0] ram_write_mask = {4'd0, {30{write_way[1]}}, {30{write_way[0]}}};
  // verilator lint_off UNUSEDSIGNAL
  wire [63:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_read),
    .raddr_in  (read_row),
    .rdata_out (ram_read_data),
    .wclk      (clk),
    .wen_in    (ram_write),
    .waddr_in  (write_row),
    .wdata_in  (ram_write_data),
    .wmask_in  (ram_write_mask)
  );

  assign read_tag_even = ram_read_data[29:0];
  assign read_tag_odd = ram_read_data[59:30];

endmodule
