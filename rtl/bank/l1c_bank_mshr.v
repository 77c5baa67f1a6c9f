module l1c_bank_mshr (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         s1_valid,
  input  wire         s1_load,
  input  wire [29:0]  s1_tag,
  input  wire [5:0]   s1_set,
  input  wire [11:0]  s1_id,
  input  wire [1:0]   s1_chunk,

  output wire [3:0]   match,
  output wire [3:0]   filling,
  output wire [3:0]   poisoned,
  output wire [3:0]   full,
  output wire [3:0]   prefetch,
  output wire [3:0]   read_pending,
  output wire [1:0]   miss_entry,
  output wire         free_one,
  output wire         free_two,

  input  wire         allocate,
  input  wire         probe_allocate,
  input  wire         merge,
  input  wire         poison,
  input  wire [3:0]   read_taken,

  input  wire         fill_begin,
  input  wire [1:0]   fill_entry,
  input  wire         retire,
  input  wire [1:0]   retire_entry,

  output wire [119:0] line_tag,
  output wire [23:0]  line_set,
  output wire [223:0] targets,
  output wire [11:0]  target_count
);

  wire [3:0] valid;

  // lowest free entry
  wire [3:0] free = ~valid;
  wire [3:0] candidate;

  assign candidate[0] = free[0];
  assign candidate[1] = free[1] & ~free[0];
  assign candidate[2] = free[2] & ~free[1] & ~free[0];
  assign candidate[3] = free[3] & ~free[2] & ~free[1] & ~free[0];

  assign free_one = |free;
  assign free_two = (free[0] & (free[1] | free[2] | free[3])) | (free[1] & (free[2] | free[3])) | (free[2] & free[3]);

  wire new_entry = allocate | probe_allocate;

  // entry named in a line read, the matched one for a merge and the lowest free one otherwise
  wire [1:0] match_index = {match[3] | match[2], match[3] | match[1]};
  wire [1:0] candidate_index = {candidate[3] | candidate[2], candidate[3] | candidate[1]};

  assign miss_entry = (|match) ? match_index : candidate_index;

  genvar m;
  genvar k;
  generate
    for (m = 0; m < 4; m = m + 1) begin : entry
      reg         is_valid;
      reg         is_filling;
      reg         is_poisoned;
      reg         is_prefetch;
      reg         is_read_pending;
      reg  [29:0] tag;
      reg  [5:0]  set;
      reg  [2:0]  count;
      wire        address_clk;

      // the lowest free entry takes every tag-stage address, and only an allocation makes it valid
      l1c_clock_gate u_address_gate (
        .clk         (clk),
        .enable      ((s1_valid & candidate[m]) | reset),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
      );

      always @(posedge address_clk) begin
        tag <= s1_tag;
        set <= s1_set;
      end

      assign valid[m] = is_valid;
      assign filling[m] = is_filling;
      assign poisoned[m] = is_poisoned;
      assign prefetch[m] = is_prefetch;
      assign read_pending[m] = is_read_pending;
      assign match[m] = valid[m] & (tag == s1_tag) & (set == s1_set);
      assign full[m] = (count == 3'd4);
      assign line_tag[m*30 +: 30] = tag;
      assign line_set[m*6 +: 6] = set;
      assign target_count[m*3 +: 3] = count;

      wire here_new = new_entry & candidate[m];
      wire here_merge = merge & match[m];
      wire here_fill = fill_begin & (fill_entry == m);
      wire here_retire = retire & (retire_entry == m);

      always @(posedge clk) begin
        if (reset) begin
          is_valid <= 1'b0;
          is_filling <= 1'b0;
          is_poisoned <= 1'b0;
          is_prefetch <= 1'b0;
          is_read_pending <= 1'b0;
          count <= 3'd0;
        end else if (here_new) begin
          is_valid <= 1'b1;
          is_filling <= 1'b0;
          is_poisoned <= 1'b0;
          is_prefetch <= probe_allocate;
          is_read_pending <= probe_allocate;
          count <= probe_allocate ? 3'd0 : 3'd1;
        end else begin
          if (here_retire) begin
            is_valid <= 1'b0;
          end
          if (here_fill) begin
            is_filling <= 1'b1;
          end
          if (poison & match[m]) begin
            is_poisoned <= 1'b1;
          end
          if (here_merge) begin
            is_prefetch <= 1'b0;
            count <= count + 3'd1;
          end
          if (here_merge | read_taken[m]) begin
            is_read_pending <= 1'b0;
          end
        end
      end

      // merged loads, the first one written on allocation
      for (k = 0; k < 4; k = k + 1) begin : target
        reg  [13:0] data;
        wire        target_clk;
        wire        target_load = s1_load & ((match[m] & (count == k)) | (candidate[m] & (k == 0)));

        l1c_clock_gate u_target_gate (
          .clk         (clk),
          .enable      (target_load | reset),
          .test_enable (scan_en),
          .gated_clk   (target_clk)
        );

        always @(posedge target_clk) begin
          data <= {s1_id, s1_chunk};
        end

        assign targets[(m*4+k)*14 +: 14] = data;
      end
    end
  endgenerate

endmodule
