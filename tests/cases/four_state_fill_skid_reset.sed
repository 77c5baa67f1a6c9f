# file: rtl/top/l1c_fill_router.v
# The valid flag of the fill skid entry loses its reset.
/if (!rst_n) begin/,/end else begin/{
  /skid_valid <= 1'b0;/d
}
