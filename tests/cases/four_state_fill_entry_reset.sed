# file: rtl/top/l1c_fill_router.v
# The valid flag of the fill input register loses its reset.
/if (!rst_n) begin/,/end else begin/{
  /entry_valid <= 1'b0;/d
}
