# file: rtl/bank/l1c_bank_shadow.v
# The shadow entry valid bits lose their reset, as if they were still kept in
# the SRAM that nothing clears.
/if (reset) begin/,/end else begin/{
  /valid_bits <= 2'b00;/d
}
