module l1c_bank_lookup (
  input  wire        s1_valid,
  input  wire        s1_probe,
  input  wire        s1_write,
  input  wire [29:0] s1_tag,
  input  wire        s1_odd_set,

  input  wire [29:0] way0_tag,
  input  wire [29:0] way1_tag,
  input  wire [29:0] way2_tag,
  input  wire [29:0] way3_tag,
  input  wire [3:0]  line_valid,
  input  wire [3:0]  line_prefetched,
  input  wire [3:0]  line_referenced,

  input  wire [22:0] shadow_entry0,
  input  wire [22:0] shadow_entry1,
  input  wire [1:0]  shadow_valid,
  input  wire [3:0]  pending_way,
  input  wire        pending_prefetch,

  input  wire [3:0]  mshr_match,
  input  wire [3:0]  mshr_filling,
  input  wire [3:0]  mshr_poisoned,
  input  wire [3:0]  mshr_full,
  input  wire [3:0]  mshr_prefetch,
  input  wire [3:0]  mshr_read_waiting,
  input  wire        mshr_free_one,
  input  wire        mshr_free_two,
  input  wire        l2_room,

  output wire [3:0]  hit_way,
  output wire [3:0]  invalidate_way,
  output wire        allocate,
  output wire        probe_allocate,
  output wire        merge,
  output wire        poison,
  output wire        enqueue,
  output wire        blocked,
  output wire        response,
  output wire        used,
  output wire        pollution,
  output wire [1:0]  shadow_clear,
  output wire        reclaim
);

  // tag compare
  wire [3:0] tag_equal;

  assign tag_equal[0] = (way0_tag == s1_tag);
  assign tag_equal[1] = (way1_tag == s1_tag);
  assign tag_equal[2] = (way2_tag == s1_tag);
  assign tag_equal[3] = (way3_tag == s1_tag);

  wire [3:0] way_hit = tag_equal & line_valid;
  wire       hit = |way_hit;

  wire load = s1_valid & ~s1_probe & ~s1_write;
  wire store = s1_valid & ~s1_probe & s1_write;
  wire probe = s1_valid & s1_probe;

  wire load_hit = load & hit;

  assign hit_way = load ? way_hit : 4'd0;

  // miss entries
  wire matched = |mshr_match;
  wire matched_filling = |(mshr_match & mshr_filling);
  wire matched_poisoned = |(mshr_match & mshr_poisoned);
  wire matched_full = |(mshr_match & mshr_full);
  wire matched_prefetch = |(mshr_match & mshr_prefetch);
  wire matched_read_waiting = |(mshr_match & mshr_read_waiting);

  wire load_miss = load & ~hit;
  wire merge_possible = matched & ~matched_filling & ~matched_poisoned & ~matched_full;

  // a merge into a prefetch whose read is still waiting sends that read as a demand read now
  assign merge = load_miss & merge_possible & (~matched_read_waiting | l2_room);
  assign allocate = load_miss & ~matched & mshr_free_one & l2_room;
  assign probe_allocate = probe & ~hit & ~matched & mshr_free_two;

  wire store_pass = store & l2_room;

  assign invalidate_way = store_pass ? way_hit : 4'd0;
  assign poison = store_pass & matched;

  assign enqueue = store_pass | allocate | (merge & matched_read_waiting);
  assign blocked = (load_miss & ~merge & ~allocate) | (store & ~l2_room);
  assign response = load_hit | store_pass;

  // events
  wire first_reference = |(way_hit & line_prefetched & ~line_referenced);

  assign used = (load_hit & first_reference) | (merge & matched_prefetch);

  wire [1:0] shadow_match;

  assign shadow_match[0] = shadow_valid[0] & (shadow_entry0[21:0] == s1_tag[21:0]);
  assign shadow_match[1] = shadow_valid[1] & (shadow_entry1[21:0] == s1_tag[21:0]);

  wire       shadow_check = allocate & ~s1_odd_set;
  wire [1:0] shadow_cause = {shadow_entry1[22], shadow_entry0[22]};

  // a victim that the fill writer is installing over has no readable shadow entry yet,
  // but its old tag is still in the tag sram, so a miss on it is matched here instead
  wire pending_match = |(tag_equal & pending_way);

  assign shadow_clear = shadow_check ? shadow_match : 2'd0;
  assign reclaim = shadow_check & pending_match;
  assign pollution = shadow_check & ((|(shadow_match & shadow_cause)) | (pending_match & pending_prefetch));

endmodule
