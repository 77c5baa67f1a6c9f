module l1c_bank_shadow (
  input  wire       clk,
  input  wire       reset,

  input  wire [4:0] lookup_row,
  output wire [1:0] lookup_valid,
  input  wire [1:0] clear,

  input  wire [4:0] write_row,
  output wire [1:0] write_entry,
  input  wire       write,
  input  wire       commit,
  input  wire       drop
);

  // entry valid bits and row pointers are flops because nothing clears the sram
  wire [63:0] valid;
  wire [31:0] pointer;

  assign lookup_valid = valid[lookup_row*2 +: 2];
  assign write_entry = write ? (pointer[write_row] ? 2'b10 : 2'b01) : 2'b00;

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : row
      reg  [1:0] valid_bits;
      reg        pointer_bit;
      wire       at_lookup = (lookup_row == r);
      wire       at_commit = commit & (write_row == r);
      wire [1:0] cleared = at_lookup ? clear : 2'b00;
      wire [1:0] written = at_commit ? (pointer_bit ? 2'b10 : 2'b01) : 2'b00;
      wire       at_drop = drop & (write_row == r);
      wire [1:0] dropped = at_drop ? (pointer_bit ? 2'b01 : 2'b10) : 2'b00;

      assign valid[r*2 +: 2] = valid_bits;
      assign pointer[r] = pointer_bit;

      always @(posedge clk) begin
        if (reset) begin
          valid_bits <= 2'b00;
          pointer_bit <= 1'b0;
        end else begin
          valid_bits <= (valid_bits & ~cleared & ~dropped) | written;
          pointer_bit <= pointer_bit ^ at_commit;
        end
      end
    end
  endgenerate

endmodule
