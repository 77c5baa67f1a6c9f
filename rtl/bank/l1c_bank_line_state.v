module l1c_bank_line_state (
  input  wire       clk,
  input  wire       reset,

  input  wire [5:0] issue_set,
  input  wire [5:0] lookup_set,
  output wire [3:0] lookup_valid,
  output wire [3:0] lookup_prefetched,
  output wire [3:0] lookup_referenced,
  output wire       lookup_in_fill_set,
  input  wire [3:0] hit_way,
  input  wire [3:0] invalidate_way,

  input  wire [5:0] fill_set,
  input  wire [5:0] fill_next_set,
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

  // an install is applied first and a hit second, so a hit in the same cycle ends as most recent
  function [2:0] lru_update;
    input [2:0] current;
    input [3:0] touched;
    input [3:0] inserted;
    input       at_lru;
    begin
      lru_update = current;
      if (inserted[0] | inserted[1]) begin
        lru_update[0] = ~at_lru;
        lru_update[1] = at_lru ? inserted[1] : inserted[0];
      end
      if (inserted[2] | inserted[3]) begin
        lru_update[0] = at_lru;
        lru_update[2] = at_lru ? inserted[3] : inserted[2];
      end
      if (touched[0] | touched[1]) begin
        lru_update[0] = 1'b1;
        lru_update[1] = touched[0];
      end
      if (touched[2] | touched[3]) begin
        lru_update[0] = 1'b0;
        lru_update[2] = touched[2];
      end
    end
  endfunction

  // both read ports work from copies taken one cycle ahead, with the updates of the edge in between
  reg [3:0] issue_valid;
  reg [3:0] issue_prefetched;
  reg [3:0] issue_referenced;
  reg       issue_again;
  reg       issue_fill_again;
  reg [3:0] fill_copy_valid;
  reg [3:0] fill_copy_prefetched;
  reg [3:0] fill_copy_referenced;
  reg [2:0] fill_copy_lru;
  reg       fill_again;
  reg       last_install_prefetched;
  reg [3:0] last_hit;
  reg [3:0] last_invalidate;
  reg [3:0] last_evict;
  reg [3:0] last_install;

  always @(posedge clk) begin
    issue_valid <= valid[issue_set*4 +: 4];
    issue_prefetched <= prefetched[issue_set*4 +: 4];
    issue_referenced <= referenced[issue_set*4 +: 4];
    issue_again <= (issue_set == lookup_set);
    issue_fill_again <= (issue_set == fill_set);
    fill_copy_valid <= valid[fill_next_set*4 +: 4];
    fill_copy_prefetched <= prefetched[fill_next_set*4 +: 4];
    fill_copy_referenced <= referenced[fill_next_set*4 +: 4];
    fill_copy_lru <= lru[fill_next_set*3 +: 3];
    fill_again <= (fill_next_set == lookup_set);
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

  // tag-stage port
  wire [3:0] recent_hit = issue_again ? last_hit : 4'd0;
  wire [3:0] recent_clear = (issue_again ? last_invalidate : 4'd0) | (issue_fill_again ? last_evict : 4'd0);
  wire [3:0] recent_install = issue_fill_again ? last_install : 4'd0;

  assign lookup_valid = (issue_valid & ~recent_clear) | recent_install;
  assign lookup_in_fill_set = issue_fill_again;
  assign lookup_referenced = (issue_referenced | recent_hit) & ~recent_install;
  assign lookup_prefetched = (issue_prefetched & ~recent_install) | (last_install_prefetched ? recent_install : 4'd0);

  // fill port, corrected for the tag stage alone because the previous fill ends several
  // cycles before the next one can start
  wire [3:0] fill_port_hit = fill_again ? last_hit : 4'd0;
  wire [3:0] fill_port_clear = fill_again ? last_invalidate : 4'd0;

  assign fill_valid = fill_copy_valid & ~fill_port_clear;
  assign fill_prefetched = fill_copy_prefetched;
  assign fill_referenced = fill_copy_referenced | fill_port_hit;
  assign fill_lru = lru_update(fill_copy_lru, fill_port_hit, 4'd0, 1'b0);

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

      wire [2:0] lru_next = lru_update(lru_bits, lookup_hit, fill_install, install_lru);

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
