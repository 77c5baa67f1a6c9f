module l1c_bank_line_state (
  input  wire       clk,
  input  wire       reset,

  input  wire [5:0] issue_set,
  input  wire [5:0] lookup_set,
  output wire [3:0] lookup_valid,
  output wire [3:0] lookup_prefetched,
  output wire [3:0] lookup_referenced,
  input  wire [3:0] hit_way,
  input  wire [3:0] invalidate_way,

  input  wire [5:0] fill_set,
  output wire [3:0] fill_valid,
  output wire [3:0] fill_prefetched,
  output wire [3:0] fill_referenced,
  output wire [2:0] fill_lru,
  input  wire [3:0] evict_way,
  input  wire [3:0] install_way,
  input  wire       install_prefetched,
  input  wire       install_lru
);

  // lru bit 0 points at the half that holds the victim (1 for ways 2 and 3),
  // bit 1 at the victim among ways 0 and 1, bit 2 at the victim among ways 2 and 3
  wire [255:0] valid;
  wire [255:0] prefetched;
  wire [255:0] referenced;
  wire [191:0] lru;

  // the tag stage reads a copy taken in the issue cycle, so only the updates made at the edge
  // between issue and tag stage are applied to it here
  reg [3:0] issue_valid;
  reg [3:0] issue_prefetched;
  reg [3:0] issue_referenced;
  reg [5:0] last_lookup_set;
  reg [3:0] last_hit;
  reg [3:0] last_invalidate;
  reg [5:0] last_fill_set;
  reg [3:0] last_evict;
  reg [3:0] last_install;
  reg       last_install_prefetched;

  always @(posedge clk) begin
    issue_valid <= valid[issue_set*4 +: 4];
    issue_prefetched <= prefetched[issue_set*4 +: 4];
    issue_referenced <= referenced[issue_set*4 +: 4];
    last_lookup_set <= lookup_set;
    last_fill_set <= fill_set;
    last_install_prefetched <= install_prefetched;
  end

  always @(posedge clk) begin
    if (reset) begin
      last_hit <= 4'd0;
      last_invalidate <= 4'd0;
      last_evict <= 4'd0;
      last_install <= 4'd0;
    end else begin
      last_hit <= hit_way;
      last_invalidate <= invalidate_way;
      last_evict <= evict_way;
      last_install <= install_way;
    end
  end

  wire       lookup_again = (last_lookup_set == lookup_set);
  wire       fill_again = (last_fill_set == lookup_set);
  wire [3:0] recent_hit = lookup_again ? last_hit : 4'd0;
  wire [3:0] recent_clear = (lookup_again ? last_invalidate : 4'd0) | (fill_again ? last_evict : 4'd0);
  wire [3:0] recent_install = fill_again ? last_install : 4'd0;

  assign lookup_valid = (issue_valid & ~recent_clear) | recent_install;
  assign lookup_referenced = (issue_referenced | recent_hit) & ~recent_install;
  assign lookup_prefetched = (issue_prefetched & ~recent_install) | (last_install_prefetched ? recent_install : 4'd0);

  assign fill_valid = valid[fill_set*4 +: 4];
  assign fill_prefetched = prefetched[fill_set*4 +: 4];
  assign fill_referenced = referenced[fill_set*4 +: 4];
  assign fill_lru = lru[fill_set*3 +: 3];

  wire hit_low = hit_way[0] | hit_way[1];
  wire hit_high = hit_way[2] | hit_way[3];
  wire install_low = install_way[0] | install_way[1];
  wire install_high = install_way[2] | install_way[3];
  wire install_mru = ~install_lru;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : line
      reg [3:0] valid_bits;
      reg [3:0] prefetched_bits;
      reg [3:0] referenced_bits;
      reg [2:0] lru_bits;

      assign valid[s*4 +: 4] = valid_bits;
      assign prefetched[s*4 +: 4] = prefetched_bits;
      assign referenced[s*4 +: 4] = referenced_bits;
      assign lru[s*3 +: 3] = lru_bits;

      wire at_lookup = (lookup_set == s);
      wire at_fill = (fill_set == s);

      wire [3:0] lookup_hit = at_lookup ? hit_way : 4'd0;
      wire [3:0] lookup_clear = at_lookup ? invalidate_way : 4'd0;
      wire [3:0] fill_clear = at_fill ? evict_way : 4'd0;
      wire [3:0] fill_install = at_fill ? install_way : 4'd0;

      wire [3:0] valid_next = (valid_bits & ~lookup_clear & ~fill_clear) | fill_install;
      wire [3:0] referenced_next = (referenced_bits | lookup_hit) & ~fill_install;
      wire [3:0] prefetched_next = (prefetched_bits & ~fill_install) | (install_prefetched ? fill_install : 4'd0);

      // the install is applied first and the hit second, so a hit in the same cycle ends as most recent
      wire touch_low = at_lookup & hit_low;
      wire touch_high = at_lookup & hit_high;
      wire insert_low = at_fill & install_low;
      wire insert_high = at_fill & install_high;

      reg [2:0] lru_next;

      always @(*) begin
        lru_next = lru_bits;
        if (insert_low) begin
          lru_next[0] = install_mru;
          lru_next[1] = install_mru ? install_way[0] : install_way[1];
        end
        if (insert_high) begin
          lru_next[0] = install_lru;
          lru_next[2] = install_mru ? install_way[2] : install_way[3];
        end
        if (touch_low) begin
          lru_next[0] = 1'b1;
          lru_next[1] = hit_way[0];
        end
        if (touch_high) begin
          lru_next[0] = 1'b0;
          lru_next[2] = hit_way[2];
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          valid_bits <= 4'd0;
          prefetched_bits <= 4'd0;
          referenced_bits <= 4'd0;
          lru_bits <= 3'd0;
        end else begin
          valid_bits <= valid_next;
          prefetched_bits <= prefetched_next;
          referenced_bits <= referenced_next;
          lru_bits <= lru_next;
        end
      end
    end
  endgenerate

endmodule
