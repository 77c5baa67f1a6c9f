module l1c_shadow_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [4:0]  read_row,
  output wire [22:0] read_entry0,
  output wire [22:0] read_entry1,
  input  wire [1:0]  write_entry,
  input  wire [4:0]  write_row,
  input  wire [22:0] write_data
);

  wire        ram_read = read_enable & ~scan_en;
  wire        ram_write = (|write_entry) & ~scan_en;
  wire [45:0] ram_write_data = {write_data, write_data};
  wire [45:0] ram_write_mask = {{23{write_entry[1]}}, {23{write_entry[0]}}};
  wire [45:0] ram_read_data;

  fakeregfile_32x46 u_ram (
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

  assign read_entry0 = ram_read_data[22:0];
  assign read_entry1 = ram_read_data[45:23];

endmodule
