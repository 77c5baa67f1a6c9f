module l1c_data_ram (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   row,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire ram_enable = enable & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
