module l1c_bank #(
  parameter BANK_QUEUE_DEPTH = 4
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]   scan_out,

  input  wire         req_valid,
  input  wire         req_prefetch,
  input  wire         req_write,
  input  wire [29:0]  req_tag,
  input  wire [5:0]   req_set,
  input  wire [2:0]   req_offset,
  input  wire [7:0]   req_byte_en,
  input  wire [63:0]  req_wdata,
  input  wire [11:0]  req_id,
  input  wire         req_gap,
  output wire         req_credit,

  output wire         rsp_valid,
  output wire         rsp_forward,
  output wire [11:0]  rsp_id,
  output wire [127:0] rsp_data,
  input  wire         rsp_stall,
  input  wire         fwd_credit,
  output wire         gap_request,

  output wire         l2_valid,
  output wire         l2_write,
  output wire [29:0]  l2_tag,
  output wire [5:0]   l2_set,
  output wire [2:0]   l2_offset,
  output wire [7:0]   l2_byte_en,
  output wire [63:0]  l2_wdata,
  output wire [1:0]   l2_mshr,
  input  wire         l2_grant,

  input  wire         fill_valid,
  input  wire [1:0]   fill_mshr,
  input  wire         fill_beat,
  input  wire [255:0] fill_data,
  output wire         fill_credit,

  output reg          ev_used,
  output wire         ev_unused,
  output reg          ev_pollution,
  input  wire         insert_lru
);

  wire clk = core_clk;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // bank reset
  reg  reset_n;
  wire reset = ~reset_n;

  always @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // request entry
  wire        demand_valid;
  wire        demand_write;
  wire [29:0] demand_tag;
  wire [5:0]  demand_set;
  wire [2:0]  demand_offset;
  wire [7:0]  demand_byte_en;
  wire [63:0] demand_wdata;
  wire [11:0] demand_id;
  wire        demand_take;
  wire        probe_valid;
  wire [29:0] probe_tag;
  wire [5:0]  probe_set;
  wire        probe_take;
  wire        gap;

  l1c_bank_request #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_request (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_prefetch   (req_prefetch),
    .req_write      (req_write),
    .req_tag        (req_tag),
    .req_set        (req_set),
    .req_offset     (req_offset),
    .req_byte_en    (req_byte_en),
    .req_wdata      (req_wdata),
    .req_id         (req_id),
    .req_gap        (req_gap),
    .req_credit     (req_credit),
    .demand_valid   (demand_valid),
    .demand_write   (demand_write),
    .demand_tag     (demand_tag),
    .demand_set     (demand_set),
    .demand_offset  (demand_offset),
    .demand_byte_en (demand_byte_en),
    .demand_wdata   (demand_wdata),
    .demand_id      (demand_id),
    .demand_take    (demand_take),
    .probe_valid    (probe_valid),
    .probe_tag      (probe_tag),
    .probe_set      (probe_set),
    .probe_take     (probe_take),
    .gap            (gap)
  );

  // issue and tag-stage register
  wire        response_hold;
  wire        blocked;
  wire        fill_read_request;
  wire [5:0]  fill_read_set;
  wire        fill_read_grant;
  wire        tag_read_enable;
  wire [5:0]  tag_read_set;
  wire        shadow_read_enable;
  wire [4:0]  shadow_read_row;
  wire        s1_valid;
  wire        s1_probe;
  wire        s1_write;
  wire [29:0] s1_tag;
  wire [5:0]  s1_set;
  wire [2:0]  s1_offset;
  wire [7:0]  s1_byte_en;
  wire [63:0] s1_wdata;
  wire [11:0] s1_id;

  l1c_bank_issue u_issue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .gap                (gap),
    .response_hold      (response_hold),
    .blocked            (blocked),
    .demand_valid       (demand_valid),
    .demand_write       (demand_write),
    .demand_tag         (demand_tag),
    .demand_set         (demand_set),
    .demand_offset      (demand_offset),
    .demand_byte_en     (demand_byte_en),
    .demand_wdata       (demand_wdata),
    .demand_id          (demand_id),
    .demand_take        (demand_take),
    .probe_valid        (probe_valid),
    .probe_tag          (probe_tag),
    .probe_set          (probe_set),
    .probe_take         (probe_take),
    .fill_read_request  (fill_read_request),
    .fill_read_set      (fill_read_set),
    .fill_read_grant    (fill_read_grant),
    .tag_read_enable    (tag_read_enable),
    .tag_read_set       (tag_read_set),
    .shadow_read_enable (shadow_read_enable),
    .shadow_read_row    (shadow_read_row),
    .s1_valid           (s1_valid),
    .s1_probe           (s1_probe),
    .s1_write           (s1_write),
    .s1_tag             (s1_tag),
    .s1_set             (s1_set),
    .s1_offset          (s1_offset),
    .s1_byte_en         (s1_byte_en),
    .s1_wdata           (s1_wdata),
    .s1_id              (s1_id)
  );

  // tag and shadow srams
  wire [29:0] way0_tag;
  wire [29:0] way1_tag;
  wire [29:0] way2_tag;
  wire [29:0] way3_tag;
  wire [3:0]  tag_write_way;
  wire [5:0]  tag_write_row;
  wire [29:0] tag_write_data;

  l1c_tag_ram u_tag_ram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_row      (tag_read_set),
    .read_tag_even (way0_tag),
    .read_tag_odd  (way1_tag),
    .write_way     (tag_write_way[1:0]),
    .write_row     (tag_write_row),
    .write_tag     (tag_write_data)
  );

  l1c_tag_ram u_tag_ram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_row      (tag_read_set),
    .read_tag_even (way2_tag),
    .read_tag_odd  (way3_tag),
    .write_way     (tag_write_way[3:2]),
    .write_row     (tag_write_row),
    .write_tag     (tag_write_data)
  );

  wire [22:0] shadow_entry0;
  wire [22:0] shadow_entry1;
  wire [1:0]  shadow_write_entry;
  wire        shadow_write;
  wire [4:0]  shadow_write_row;
  wire [22:0] shadow_write_data;
  wire        shadow_commit;
  wire        shadow_drop;

  l1c_shadow_ram u_shadow_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_enable (shadow_read_enable),
    .read_row    (shadow_read_row),
    .read_entry0 (shadow_entry0),
    .read_entry1 (shadow_entry1),
    .write_entry (shadow_write_entry),
    .write_row   (shadow_write_row),
    .write_data  (shadow_write_data)
  );

  // tag stage
  wire [3:0]   line_valid;
  wire [3:0]   line_prefetched;
  wire [3:0]   line_referenced;
  wire [1:0]   shadow_valid;
  wire [1:0]   shadow_clear;
  wire [3:0]   pending_way;
  wire         lookup_in_fill_set;
  wire         install_prefetched;
  wire         reclaim;
  wire [3:0]   mshr_match;
  wire [3:0]   mshr_filling;
  wire [3:0]   mshr_poisoned;
  wire [3:0]   mshr_full;
  wire [3:0]   mshr_prefetch;
  wire [3:0]   mshr_read_pending;
  wire [1:0]   miss_entry;
  wire         mshr_free_one;
  wire         mshr_free_two;
  wire [3:0]   read_taken;
  wire         l2_room;
  wire [3:0]   hit_way;
  wire [3:0]   invalidate_way;
  wire         allocate;
  wire         probe_allocate;
  wire         merge;
  wire         poison;
  wire         enqueue;
  wire         response;
  wire         used;
  wire         pollution;

  l1c_bank_lookup u_lookup (
    .s1_valid          (s1_valid),
    .s1_probe          (s1_probe),
    .s1_write          (s1_write),
    .s1_tag            (s1_tag),
    .s1_odd_set        (s1_set[0]),
    .way0_tag          (way0_tag),
    .way1_tag          (way1_tag),
    .way2_tag          (way2_tag),
    .way3_tag          (way3_tag),
    .line_valid        (line_valid),
    .line_prefetched   (line_prefetched),
    .line_referenced   (line_referenced),
    .shadow_entry0     (shadow_entry0),
    .shadow_entry1     (shadow_entry1),
    .shadow_valid      (shadow_valid),
    .pending_way       (pending_way),
    .pending_prefetch  (install_prefetched),
    .mshr_match        (mshr_match),
    .mshr_filling      (mshr_filling),
    .mshr_poisoned     (mshr_poisoned),
    .mshr_full         (mshr_full),
    .mshr_prefetch     (mshr_prefetch),
    .mshr_read_waiting (mshr_read_pending & ~read_taken),
    .mshr_free_one     (mshr_free_one),
    .mshr_free_two     (mshr_free_two),
    .l2_room           (l2_room),
    .hit_way           (hit_way),
    .invalidate_way    (invalidate_way),
    .allocate          (allocate),
    .probe_allocate    (probe_allocate),
    .merge             (merge),
    .poison            (poison),
    .enqueue           (enqueue),
    .blocked           (blocked),
    .response          (response),
    .used              (used),
    .pollution         (pollution),
    .shadow_clear      (shadow_clear),
    .reclaim           (reclaim)
  );

  always @(posedge clk) begin
    if (reset) begin
      ev_used <= 1'b0;
      ev_pollution <= 1'b0;
    end else begin
      ev_used <= used;
      ev_pollution <= pollution;
    end
  end

  // line state
  wire [5:0] state_set;
  wire [5:0] state_next_set;
  wire [3:0] state_valid;
  wire [3:0] state_prefetched;
  wire [3:0] state_referenced;
  wire [2:0] state_lru;
  wire [3:0] evict_way;
  wire [3:0] install_way;
  wire       install_lru;

  l1c_bank_line_state u_line_state (
    .clk                (clk),
    .reset              (reset),
    .issue_set          (tag_read_set),
    .lookup_set         (s1_set),
    .lookup_valid       (line_valid),
    .lookup_prefetched  (line_prefetched),
    .lookup_referenced  (line_referenced),
    .lookup_in_fill_set (lookup_in_fill_set),
    .hit_way            (hit_way),
    .invalidate_way     (invalidate_way),
    .fill_set           (state_set),
    .fill_next_set      (state_next_set),
    .fill_valid         (state_valid),
    .fill_prefetched    (state_prefetched),
    .fill_referenced    (state_referenced),
    .fill_lru           (state_lru),
    .evict_way          (evict_way),
    .install_way        (install_way),
    .install_prefetched (install_prefetched),
    .install_lru        (install_lru)
  );

  l1c_bank_shadow u_shadow (
    .clk          (clk),
    .reset        (reset),
    .lookup_row   (s1_set[5:1]),
    .lookup_valid (shadow_valid),
    .clear        (shadow_clear),
    .write_row    (shadow_write_row),
    .write_entry  (shadow_write_entry),
    .write        (shadow_write),
    .commit       (shadow_commit),
    .drop         (shadow_drop)
  );

  // miss entries
  wire         fill_begin;
  wire [1:0]   fill_begin_entry;
  wire         retire;
  wire [1:0]   retire_entry;
  wire [119:0] mshr_line_tag;
  wire [23:0]  mshr_line_set;
  wire [223:0] mshr_targets;
  wire [11:0]  mshr_target_count;

  l1c_bank_mshr u_mshr (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_load        (s1_valid & ~s1_probe & ~s1_write),
    .s1_tag         (s1_tag),
    .s1_set         (s1_set),
    .s1_id          (s1_id),
    .s1_chunk       (s1_offset[2:1]),
    .match          (mshr_match),
    .filling        (mshr_filling),
    .poisoned       (mshr_poisoned),
    .full           (mshr_full),
    .prefetch       (mshr_prefetch),
    .read_pending   (mshr_read_pending),
    .miss_entry     (miss_entry),
    .free_one       (mshr_free_one),
    .free_two       (mshr_free_two),
    .allocate       (allocate),
    .probe_allocate (probe_allocate),
    .merge          (merge),
    .poison         (poison),
    .read_taken     (read_taken),
    .fill_begin     (fill_begin),
    .fill_entry     (fill_begin_entry),
    .retire         (retire),
    .retire_entry   (retire_entry),
    .line_tag       (mshr_line_tag),
    .line_set       (mshr_line_set),
    .targets        (mshr_targets),
    .target_count   (mshr_target_count)
  );

  // l2 request queue
  l1c_bank_l2_queue u_l2_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slot_load     (s1_valid & ~s1_probe),
    .enqueue       (enqueue),
    .entry_write   (s1_write),
    .entry_tag     (s1_tag),
    .entry_set     (s1_set),
    .entry_offset  (s1_write ? s1_offset : 3'd0),
    .entry_byte_en (s1_write ? s1_byte_en : 8'd0),
    .entry_wdata   (s1_write ? s1_wdata : 64'd0),
    .entry_mshr    (s1_write ? 2'd0 : miss_entry),
    .room          (l2_room),
    .read_pending  (mshr_read_pending),
    .line_tag      (mshr_line_tag),
    .line_set      (mshr_line_set),
    .read_taken    (read_taken),
    .l2_grant      (l2_grant),
    .l2_valid      (l2_valid),
    .l2_write      (l2_write),
    .l2_tag        (l2_tag),
    .l2_set        (l2_set),
    .l2_offset     (l2_offset),
    .l2_byte_en    (l2_byte_en),
    .l2_wdata      (l2_wdata),
    .l2_mshr       (l2_mshr)
  );

  // fill writer and forwards
  wire         chunk_request;
  wire [1:0]   chunk_way;
  wire [7:0]   chunk_row;
  wire [127:0] chunk_data;
  wire         chunk_denied;
  wire         forward_valid;
  wire [11:0]  forward_id;
  wire [127:0] forward_data;
  wire         forward_take;
  wire         forward_denied;

  l1c_bank_fill u_fill (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_mshr          (fill_mshr),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_credit        (fill_credit),
    .insert_lru         (insert_lru),
    .begin_fill         (fill_begin),
    .begin_entry        (fill_begin_entry),
    .retire             (retire),
    .retire_entry       (retire_entry),
    .line_tag           (mshr_line_tag),
    .line_set           (mshr_line_set),
    .targets            (mshr_targets),
    .target_count       (mshr_target_count),
    .poisoned           (mshr_poisoned),
    .prefetch           (mshr_prefetch),
    .poison_now         (poison ? mshr_match : 4'd0),
    .state_set          (state_set),
    .state_next_set     (state_next_set),
    .state_valid        (state_valid),
    .state_prefetched   (state_prefetched),
    .state_referenced   (state_referenced),
    .state_lru          (state_lru),
    .evict_way          (evict_way),
    .install_way        (install_way),
    .install_prefetched (install_prefetched),
    .install_lru        (install_lru),
    .lookup_set         (s1_set),
    .lookup_in_fill_set (lookup_in_fill_set),
    .hit_way            (hit_way),
    .invalidate_way     (invalidate_way),
    .ev_unused          (ev_unused),
    .chunk_request      (chunk_request),
    .chunk_way          (chunk_way),
    .chunk_row          (chunk_row),
    .chunk_data         (chunk_data),
    .chunk_denied       (chunk_denied),
    .tag_read_request   (fill_read_request),
    .tag_read_set       (fill_read_set),
    .tag_read_grant     (fill_read_grant),
    .way0_tag           (way0_tag[21:0]),
    .way1_tag           (way1_tag[21:0]),
    .way2_tag           (way2_tag[21:0]),
    .way3_tag           (way3_tag[21:0]),
    .tag_write_way      (tag_write_way),
    .tag_write_row      (tag_write_row),
    .tag_write_data     (tag_write_data),
    .shadow_write       (shadow_write),
    .shadow_row         (shadow_write_row),
    .shadow_data        (shadow_write_data),
    .shadow_commit      (shadow_commit),
    .shadow_drop        (shadow_drop),
    .pending_way        (pending_way),
    .reclaim            (reclaim),
    .forward_valid      (forward_valid),
    .forward_id         (forward_id),
    .forward_data       (forward_data),
    .forward_take       (forward_take)
  );

  // data srams, a hit read wins the port and the chunk write waits
  wire [511:0] way_data;
  wire [7:0]   hit_row = {s1_set, s1_offset[2:1]};

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way
      wire fill_here = chunk_request & (chunk_way == w);

      l1c_data_ram u_data_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (hit_way[w] | fill_here),
        .write      (fill_here & ~hit_way[w]),
        .row        (hit_way[w] ? hit_row : chunk_row),
        .write_data (chunk_data),
        .read_data  (way_data[w*128 +: 128])
      );
    end
  endgenerate

  // data stage and bank output register
  l1c_bank_response u_response (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .response       (response),
    .response_id    (s1_id),
    .response_way   (hit_way),
    .way0_data      (way_data[127:0]),
    .way1_data      (way_data[255:128]),
    .way2_data      (way_data[383:256]),
    .way3_data      (way_data[511:384]),
    .forward_valid  (forward_valid),
    .forward_id     (forward_id),
    .forward_data   (forward_data),
    .forward_take   (forward_take),
    .forward_denied (forward_denied),
    .response_hold  (response_hold),
    .rsp_stall      (rsp_stall),
    .fwd_credit     (fwd_credit),
    .rsp_valid      (rsp_valid),
    .rsp_forward    (rsp_forward),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data)
  );

  // gap requests
  l1c_bank_gap u_gap (
    .clk            (clk),
    .reset          (reset),
    .gap            (gap),
    .chunk_denied   (chunk_denied),
    .read_denied    (fill_read_request & ~fill_read_grant),
    .forward_denied (forward_denied),
    .gap_request    (gap_request)
  );

endmodule
