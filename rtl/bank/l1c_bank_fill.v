module l1c_bank_fill (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         fill_valid,
  input  wire [1:0]   fill_mshr,
  input  wire         fill_beat,
  input  wire [255:0] fill_data,
  output reg          fill_credit,
  input  wire         insert_lru,

  output wire         begin_fill,
  output wire [1:0]   begin_entry,
  output wire         retire,
  output wire [1:0]   retire_entry,
  input  wire [119:0] line_tag,
  input  wire [23:0]  line_set,
  input  wire [223:0] targets,
  input  wire [11:0]  target_count,
  input  wire [3:0]   poisoned,
  input  wire [3:0]   prefetch,
  input  wire [3:0]   poison_now,

  output wire [5:0]   state_set,
  output wire [5:0]   state_next_set,
  input  wire [3:0]   state_valid,
  input  wire [3:0]   state_prefetched,
  input  wire [3:0]   state_referenced,
  input  wire [2:0]   state_lru,
  output wire [3:0]   evict_way,
  output wire [3:0]   install_way,
  output wire         install_prefetched,
  output wire         install_lru,

  input  wire [5:0]   lookup_set,
  input  wire         lookup_in_fill_set,
  input  wire [3:0]   hit_way,
  input  wire [3:0]   invalidate_way,
  output reg          ev_unused,

  output wire         chunk_request,
  output wire [1:0]   chunk_way,
  output wire [7:0]   chunk_row,
  output wire [127:0] chunk_data,
  output wire         chunk_denied,

  output wire         tag_read_request,
  output wire [5:0]   tag_read_set,
  input  wire         tag_read_grant,
  input  wire [21:0]  way0_tag,
  input  wire [21:0]  way1_tag,
  input  wire [21:0]  way2_tag,
  input  wire [21:0]  way3_tag,
  output wire [3:0]   tag_write_way,
  output wire [5:0]   tag_write_row,
  output wire [29:0]  tag_write_data,

  output wire         shadow_write,
  output wire [4:0]   shadow_row,
  output wire [22:0]  shadow_data,
  output reg          shadow_commit,
  output wire         shadow_drop,
  output wire [3:0]   pending_way,
  input  wire         reclaim,

  output wire         forward_valid,
  output wire [11:0]  forward_id,
  output wire [127:0] forward_data,
  input  wire         forward_take
);

  // fill input, data straight into the line buffer
  reg         in_valid;
  reg  [1:0]  in_mshr;
  reg         in_beat;
  reg         lru_insert;
  reg [255:0] beat_low;
  reg [255:0] beat_high;
  wire        low_clk;
  wire        high_clk;

  l1c_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((fill_valid & ~fill_beat) | reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  l1c_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((fill_valid & fill_beat) | reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always @(posedge low_clk) begin
    beat_low <= fill_data;
  end

  always @(posedge high_clk) begin
    beat_high <= fill_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid;
    end
  end

  always @(posedge clk) begin
    in_mshr <= fill_mshr;
    in_beat <= fill_beat;
    lru_insert <= insert_lru;
  end

  wire [511:0] line = {beat_high, beat_low};
  wire         beat0 = in_valid & ~in_beat;
  wire         start = in_valid & in_beat;

  assign begin_fill = beat0;
  assign begin_entry = in_mshr;

  // line address and miss entry, taken at beat 0
  reg [1:0]  fill_line_entry;
  reg [5:0]  fill_line_set;
  reg [29:0] fill_line_tag;

  always @(posedge clk) begin
    if (reset) begin
      fill_line_entry <= 2'd0;
      fill_line_set <= 6'd0;
    end else if (beat0) begin
      fill_line_entry <= in_mshr;
      fill_line_set <= line_set[in_mshr*6 +: 6];
    end
  end

  always @(posedge clk) begin
    if (beat0) begin
      fill_line_tag <= line_tag[in_mshr*30 +: 30];
    end
  end

  assign state_set = fill_line_set;
  assign state_next_set = beat0 ? line_set[in_mshr*6 +: 6] : fill_line_set;

  // victim: the lowest invalid way, else the pseudo-lru way
  reg [1:0] victim_select;

  always @(*) begin
    if (~state_valid[0]) begin
      victim_select = 2'd0;
    end else if (~state_valid[1]) begin
      victim_select = 2'd1;
    end else if (~state_valid[2]) begin
      victim_select = 2'd2;
    end else if (~state_valid[3]) begin
      victim_select = 2'd3;
    end else if (state_lru[0]) begin
      victim_select = state_lru[2] ? 2'd3 : 2'd2;
    end else begin
      victim_select = state_lru[1] ? 2'd1 : 2'd0;
    end
  end

  // tag-stage hits on the victim in the same cycle count as done before the eviction
  wire same_set = (lookup_set == fill_line_set);
  wire victim_invalidated = same_set & invalidate_way[victim_select];
  wire victim_hit = same_set & hit_way[victim_select];
  wire victim_valid = state_valid[victim_select] & ~victim_invalidated;
  wire victim_unused = victim_valid & state_prefetched[victim_select] & ~state_referenced[victim_select] & ~victim_hit;

  wire start_install = start & ~poisoned[fill_line_entry];
  wire start_shadow = start_install & ~fill_line_set[0] & victim_valid;

  assign evict_way = start_install ? (4'd1 << victim_select) : 4'd0;

  // install steps
  reg         holding;
  reg         installing;
  reg  [1:0]  victim;
  reg  [2:0]  chunk_count;
  reg         read_pending;
  reg         read_capture;
  reg         shadow_needed;
  reg  [21:0] victim_tag;
  reg         tag_written;
  reg         line_prefetch;

  assign chunk_request = installing & (chunk_count != 3'd4);
  assign chunk_denied = chunk_request & hit_way[victim];

  wire chunk_written = chunk_request & ~hit_way[victim];

  assign chunk_way = victim;
  assign chunk_row = {fill_line_set, chunk_count[1:0]};
  assign chunk_data = line[chunk_count[1:0]*128 +: 128];

  assign tag_read_request = read_pending;
  assign tag_read_set = fill_line_set;

  reg [21:0] read_tag;

  always @(*) begin
    case (victim)
      2'd0: read_tag = way0_tag[21:0];
      2'd1: read_tag = way1_tag[21:0];
      2'd2: read_tag = way2_tag[21:0];
      default: read_tag = way3_tag[21:0];
    endcase
  end

  wire tag_step = installing & (chunk_count == 3'd4) & ~read_pending & ~read_capture & ~tag_written;
  wire done_step = installing & tag_written;
  wire keep = ~poisoned[fill_line_entry] & ~poison_now[fill_line_entry];

  assign tag_write_way = (tag_step & ~poisoned[fill_line_entry]) ? (4'd1 << victim) : 4'd0;
  assign tag_write_row = fill_line_set;
  assign tag_write_data = fill_line_tag;

  assign shadow_write = tag_step & shadow_needed;
  assign shadow_row = fill_line_set[5:1];
  assign shadow_data = {line_prefetch, victim_tag};

  assign install_way = (done_step & keep) ? (4'd1 << victim) : 4'd0;
  assign install_prefetched = line_prefetch;
  assign install_lru = line_prefetch & lru_insert;

  assign retire = (start & poisoned[fill_line_entry]) | done_step;
  assign retire_entry = fill_line_entry;

  always @(posedge clk) begin
    if (reset) begin
      installing <= 1'b0;
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      tag_written <= 1'b0;
      shadow_commit <= 1'b0;
      ev_unused <= 1'b0;
    end else begin
      if (start) begin
        installing <= start_install;
        read_pending <= start_shadow;
      end else begin
        if (done_step) begin
          installing <= 1'b0;
        end
        if (tag_read_grant) begin
          read_pending <= 1'b0;
        end
      end
      read_capture <= tag_read_grant;
      tag_written <= tag_step | (tag_written & ~done_step);
      shadow_commit <= shadow_write;
      ev_unused <= start_install & victim_unused;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      victim <= victim_select;
      chunk_count <= 3'd0;
      shadow_needed <= start_shadow;
      line_prefetch <= prefetch[fill_line_entry];
    end else if (chunk_written) begin
      chunk_count <= chunk_count + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (read_capture) begin
      victim_tag <= read_tag;
    end
  end

  // the evicted line's tag stays readable in the tag sram until its shadow entry can be
  // read, so the tag stage matches a demand miss on it against the victim way, and the
  // entry of an eviction counted that way is dropped at the edge after its commit
  reg reclaimed;
  reg committed;

  assign pending_way = (installing & shadow_needed & lookup_in_fill_set) ? (4'd1 << victim) : 4'd0;
  assign shadow_drop = reclaimed & committed;

  always @(posedge clk) begin
    if (reset) begin
      reclaimed <= 1'b0;
      committed <= 1'b0;
    end else begin
      committed <= shadow_commit;
      if (start) begin
        reclaimed <= 1'b0;
      end else if (reclaim) begin
        reclaimed <= 1'b1;
      end
    end
  end

  // forwards to the merged loads, each staged in the forward register for one cycle or more
  reg  [55:0]  target_list;
  reg  [2:0]   target_total;
  reg  [2:0]   staged_count;
  reg          stage_valid;
  reg  [11:0]  stage_id;
  reg  [127:0] stage_data;
  wire [13:0]  target = target_list[staged_count[1:0]*14 +: 14];
  wire         unstaged = (staged_count != target_total);
  wire         stage_load = unstaged & (~stage_valid | forward_take);
  wire         stage_clk;

  assign forward_valid = stage_valid;
  assign forward_id = stage_id;
  assign forward_data = stage_data;

  always @(posedge clk) begin
    if (start) begin
      target_list <= targets[fill_line_entry*56 +: 56];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      target_total <= 3'd0;
      staged_count <= 3'd0;
      stage_valid <= 1'b0;
    end else begin
      if (start) begin
        target_total <= target_count[fill_line_entry*3 +: 3];
        staged_count <= 3'd0;
      end else if (stage_load) begin
        staged_count <= staged_count + 3'd1;
      end
      stage_valid <= stage_load | (stage_valid & ~forward_take);
    end
  end

  l1c_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_id <= target[13:2];
    stage_data <= line[target[1:0]*128 +: 128];
  end

  // the buffer is free once every target has moved to the forward register
  reg  initial_credit;
  wire release_buffer = holding & ~installing & ~unstaged;

  always @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      initial_credit <= 1'b1;
      fill_credit <= 1'b0;
    end else begin
      holding <= start | (holding & ~release_buffer);
      initial_credit <= 1'b0;
      fill_credit <= initial_credit | release_buffer;
    end
  end

endmodule
